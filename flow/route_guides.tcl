source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/08_global_route.odb
write_guides $layout_dir/08_global_route.guide
