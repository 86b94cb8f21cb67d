source [file join [file dirname [info script]] settings.tcl]
load_stage 05_scan_stitch

set_routing_layers -signal [join $signal_layers -]

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# supplies of the placed cells
check_power_grid -net VDD
check_power_grid -net VSS
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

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

# constraint gaps
# The spare flops' clock pins are tied low with the rest of their kit, so they alone may be listed as unclocked.
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports.check_setup.rpt
set gaps {}
set listed [open $reports.check_setup.rpt]
foreach line [split [read $listed] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[regexp [format {^\s+%sdffhqnx1_\d+/CLK$} $spare_prefix] $line]} {
    continue
  }
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    set header $line
    continue
  }
  if {[info exists header]} {
    lappend gaps $header
    unset header
  }
  lappend gaps $line
}
close $listed
if {[llength $gaps] > 0} {
  error "the constraints leave gaps, listed in $reports.check_setup.rpt"
}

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
