source [file join [file dirname [info script]] spare_settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_routed_stage 12_spare_wire

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set reports $layout_dir/13_spare_route

# The router lays the nets whose wires the wiring stage removed and keeps the rest. Cells and fill stay as they are.
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -skip_antennas -verbose 1
check_routed_wiring
save_stage 13_spare_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $reports
