source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_routed_stage 07_cts

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set reports $layout_dir/08_global_route

# pin access strips
# Each macro's signal pins lie on M4 at its pin edge, one M4 spacing from the ends of its own M4 supply stripes, so a
# via dropped onto a pin from M3 or M5 breaks spacing to a stripe. Blockages on M3 and M5 along every pin edge make
# the router enter the pins along M4. The pins face west at N and east at FN.
set strip_width 0.15
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$edge - [dbu $strip_width]}] [$box yMin] \
      [expr {$edge + [dbu $strip_width]}] [$box yMax]
  }
}

# Global route without accepting overflow, so that the stage stops on a design that detailed routing can't finish.
global_route -verbose -congestion_report_file $reports.congestion.rpt

# repair on routed estimates
estimate_parasitics -global_routing
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# Extracted wires load long nets more than the routed estimate does, so slew and load keep a margin here.
repair_design_with_scan_mode -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
puts "global route: [expr {[llength [$block getInsts]] - $cells_before}] cells from repair"

# reports
estimate_parasitics -global_routing
report_stage $reports

save_stage 08_global_route
