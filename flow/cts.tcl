source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corners
read_db $layout_dir/06_detail_place.odb
set ::scan_en_free 1
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -]
set_wire_rc -clock -layer M5

# port buffers
# Every port that switches gets a buffer of its own. scan_mode is held by case analysis, which buffer_ports
# leaves out, so it gets its buffer by hand.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_mode_buffer -net_name scan_mode_buffered
detailed_placement

# clock trees
# Both clocks get trees of the kit's strong buffers. The clk_core tree takes the flops, the clock gates and the
# seven macros as its sinks, balanced together from the pin on the south edge.
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -max_skew 30 -apply_ndr root_only
set clock_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: $clock_cells clock tree cells"

# port budgets against the built tree
read_tree_constraints
estimate_parasitics -placement

# repair at both corners
# The hold margin covers the step from placement estimates to extracted wires, so that the routed database keeps
# hold at FF without a second round of buffers at the macro inputs.
set hold_margin 10
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 10
set setup_cells [expr {[llength [$block getInsts]] - $cells_before}]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
# Hold buffers land ahead of wide nets such as the write masks, so slew is mended and hold repaired once more.
repair_design
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts "cts: $setup_cells cells from setup repair, $hold_cells from hold repair, $hold_buffers hold buffers in all"
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $layout_dir/07_cts
report_stage $reports

save_stage 07_cts
