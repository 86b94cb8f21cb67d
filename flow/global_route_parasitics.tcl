source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set paths_dir [file join [file dirname $layout_dir] paths]
file mkdir $paths_dir

load_routed_stage 08_global_route
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# parasitics from the global routes
# The estimate is written as one file a corner, named after the corner alone as the path report reads them.
estimate_parasitics -global_routing -spef_file $paths_dir/tbf.spef
foreach corner $corners {
  file rename -force $paths_dir/tbf_$corner.spef $paths_dir/$corner.spef
}
write_verilog -remove_cells {TAPCELL* FILLER*} $paths_dir/tbf.v

report_worst_slack -max
report_worst_slack -min
