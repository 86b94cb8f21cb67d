source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_routed_stage 09_detail_route

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set reports $layout_dir/10_eco
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

# slew and load on extracted wires
set cells_before [llength [$block getInsts]]
extract_parasitics -for_timing {*}$extraction
global_route -start_incremental
repair_design_with_scan_mode -slew_margin 5 -cap_margin 5
detailed_placement
global_route -end_incremental
detailed_route -skip_antennas

# last violations on extracted wires
# Each round reroutes what it changed and extracts again. The hold margin covers the step to sign-off's own
# extraction at FF.
repair_routed -setup_margin 10 -hold_margin 8 -extract_args $extraction -route_args {-skip_antennas}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Extraction drops the router's patches, so the route is closed again before the database is written.
detailed_route -skip_antennas -output_drc $reports.drc.rpt
check_routed_wiring
save_stage 10_eco

# routed timing
extract_parasitics -for_timing {*}$extraction
report_stage $reports
