source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set handoff_dir [file join [file dirname $layout_dir] handoff]
set corner $::env(HANDOFF_CORNER)

# One corner a session, since with several loaded every view takes the slow clock-to-output.
foreach view [corner_views $corner] {
  read_liberty $view
}
read_db $layout_dir/11_final.odb

# parasitics first, then the constraints, in the order that sign-off times them
read_spef $handoff_dir/tbf.$corner.spef
set ::clock_tree_built 1
read_sdc $handoff_dir/sdc/$::env(HANDOFF_SDC).views.sdc

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name tbf_$corner $handoff_dir/tbf.$corner.lib
