source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

# release 1.1 on the routed database of release 1.0
# The start is release 1.0's final stage. The ECO stages then work in a layout folder of their own, so that the
# stage procedures of the release read and write there.
set start_db $layout_dir/11_final.odb
set layout_dir [file join [file dirname $layout_dir] eco layout]
if {[info exists ::env(ECO_DIR)]} {
  set layout_dir $::env(ECO_DIR)
}
set eco_netlist [file join [file dirname $layout_dir] synth tbf.v]
set chain_file $layout_dir/start_chains.txt
set target_netlist $layout_dir/target.v
set eco_prefix eco_
