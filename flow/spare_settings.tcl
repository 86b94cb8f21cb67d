source [file join [file dirname [info script]] settings.tcl]

# release 1.2 on the routed database of release 1.1
# The start is release 1.1's final stage, fill included. The stages work in a layout folder of their own.
set start_db [file join [file dirname $layout_dir] eco layout 11_final.odb]
set layout_dir [file join [file dirname $layout_dir] metal layout]
if {[info exists ::env(METAL_DIR)]} {
  set layout_dir $::env(METAL_DIR)
}
set final_dir [file join [file dirname $layout_dir] final]
set spare_file eco/error_counters.spares
