source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The final stage takes the Vt-recovered database unless another stage is named.
set input_stage 10_vt_recovery
if {[info exists ::env(FINAL_INPUT)]} {
  set input_stage $::env(FINAL_INPUT)
}
load_routed_stage $input_stage

set block [ord::get_db_block]
set final_dir [file join [file dirname $layout_dir] final]
file mkdir $final_dir

# Every gap in the rows gets a filler of its neighbours' threshold voltage, so that the wells and implants run
# through. Decap cells are left out, because their metal would meet the routed wires. A metal-only change sets
# KEEP_FILL, since it adds no cell and must keep its start's fill as it is.
if {![info exists ::env(KEEP_FILL)]} {
  filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
check_placement -verbose
detailed_route -check_only -output_drc $layout_dir/11_final.drc.rpt
check_routed_wiring

save_stage 11_final
write_def $final_dir/tbf.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final_dir/tbf.v

# figures
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts [format "final: %d cells, %.1f um2 of cells, %d hold buffers" $cells $area $hold_buffers]
