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
  -max_skew $tree_max_skew -apply_ndr root_only
set clock_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: $clock_cells clock tree cells"

# macro clock gates
# The tree builder sizes each macro clock gate down and hangs the macro pin on a buffer of its own behind it, which
# puts the pin after the registers that launch into the macro, and hold buffers at the macro inputs then make up for
# it. A release that names a gate cell takes the buffer out and has the gate, at that size and held there, drive
# the pin.
if {$macro_gate_cell ne {}} {
  set direct {}
  foreach gate [get_cells -hierarchical *.u_icg] {
    set gate_inst [$block findInst [get_full_name $gate]]
    set loads [lsearch -all -inline -not [[[$gate_inst findITerm GCLK] getNet] getITerms] [$gate_inst findITerm GCLK]]
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set threshold [lindex [split [[$gate_inst getMaster] getName] _] end]
        lappend direct [list [$gate_inst getName] [$buffer getName] ${macro_gate_cell}_ASAP7_75t_$threshold]
        break
      }
    }
  }
  foreach entry $direct {
    lassign $entry gate buffer cell
    remove_buffers [list $buffer]
    replace_cell $gate $cell
    set_dont_touch [get_cells $gate]
    puts "cts: $gate as $cell drives its macro pin, $buffer taken out"
  }
  detailed_placement
}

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
