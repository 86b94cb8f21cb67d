source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_routed_stage 08_global_route

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set reports $layout_dir/09_detail_route

# The kit has no antenna rules, so the router has none to cure.
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -skip_antennas -verbose 1
check_routed_wiring

# The database is written before extraction, which drops the router's patches.
save_stage 09_detail_route

# routed timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $reports
