source [file join [file dirname [info script]] settings.tcl]
load_stage 05_scan_stitch

set_routing_layers -signal [join $signal_layers -]

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# placed timing at SS in func
estimate_parasitics -placement
set reports $layout_dir/06_detail_place
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -format full_clock_expanded \
  > $reports.setup.rpt
report_checks -path_delay max -group_path_count 200 -format end >> $reports.setup.rpt
report_worst_slack -max > $reports.summary.rpt
report_wns >> $reports.summary.rpt
report_tns >> $reports.summary.rpt
report_worst_slack -min >> $reports.summary.rpt
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 3 >> $reports.summary.rpt
report_checks -path_delay max -from [all_inputs] -format end -group_path_count 3 >> $reports.summary.rpt
report_worst_slack -max
report_wns
report_tns

save_stage 06_detail_place

# static drop with the placed cells, at the default activity, and the macros at their budget
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}
analyze_power_grid -net VDD
analyze_power_grid -net VSS

# Congestion from a global route of the placed design, which is not kept.
global_route -verbose -congestion_report_file $reports.congestion.rpt -allow_congestion
