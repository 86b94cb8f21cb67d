source [file join [file dirname [info script]] settings.tcl]
load_stage 03_scan_insert

set_routing_layers -signal [join $signal_layers -]
global_placement -timing_driven -density $placement_density

save_stage 04_place
