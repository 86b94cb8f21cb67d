source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_routed_stage 13_eco_route

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set reports $layout_dir/14_eco_repair
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

# start cells stay as they are
# Repair may size and buffer only the ECO's own cells and nets, and every start cell is fixed in place, so that the
# paths that the change touched are mended by new cells alone.
set start_names [dict create]
set start_file [open $layout_dir/start_cells.txt]
while {[gets $start_file name] >= 0} {
  dict set start_names $name 1
}
close $start_file
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && ![$inst isFixed]} {
    lappend locked [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
puts "eco repair: [llength $locked] start cells fixed and untouchable"
set cells_before [llength [$block getInsts]]

# slew and load on extracted wires
extract_parasitics -for_timing {*}$extraction
global_route -start_incremental
repair_design_with_scan_mode -slew_margin 5 -cap_margin 5
detailed_placement
global_route -end_incremental
detailed_route -skip_antennas

# last violations on extracted wires, with the margins of the release's own repair
repair_routed -setup_margin 10 -hold_margin 8 -extract_args $extraction -route_args {-skip_antennas}
puts "eco repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

foreach entry $locked {
  lassign $entry inst status untouchable
  $inst setPlacementStatus $status
  $inst setDoNotTouch $untouchable
}

detailed_route -skip_antennas -output_drc $reports.drc.rpt
check_routed_wiring
save_stage 14_eco_repair

extract_parasitics -for_timing {*}$extraction
report_stage $reports
