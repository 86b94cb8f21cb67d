source [file join [file dirname [info script]] spare_settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Cells and fill stay as they are.
route_changed_nets 12_spare_wire 13_spare_route
