source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
route_changed_nets 12_eco_patch 13_eco_route
