set corners {SS FF}

# The kit has two RVT SIMPLE views at FF, and the platform times with the older one.
proc corner_views {corner} {
  global lib_dir macro_masters
  set views {}
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend views [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  # the macros have one typical view, the SDC derates it
  foreach macro $macro_masters {
    lappend views $lib_dir/$macro.lib
  }
  return $views
}

proc read_corners {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach view [corner_views $corner] {
      read_liberty -corner $corner $view
    }
  }
}

# Behind the tree the SDC counts port budgets from the registers' mean clock arrival, and scan_en stays free so
# that hold repair covers the shift paths as well.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  set ::scan_en_free 1
  read_constraints
  set_wire_rc -clock -layer M5
}

proc load_routed_stage {name} {
  global layout_dir
  read_corners
  read_db $layout_dir/$name.odb
  read_tree_constraints
}

# After a change on a routed database the router lays the nets left without wires and keeps the rest.
proc route_changed_nets {start stage} {
  global layout_dir signal_layers platform
  load_routed_stage $start
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
  set reports $layout_dir/$stage
  detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -skip_antennas -verbose 1
  check_routed_wiring
  save_stage $stage
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_stage $reports
}

# scan_mode is held at 0 by case analysis, so the timer gives its nets no slew and repair_design passes them by,
# while sign-off judges their slew all the same. The case is lifted for the repair.
proc repair_design_with_scan_mode {args} {
  unset_case_analysis [get_ports scan_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_mode]
}

proc report_stage {reports} {
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -format full_clock_expanded \
    > $reports.setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -format full_clock_expanded \
    > $reports.hold.rpt
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  uplevel #0 {source scripts/clock_report.tcl}
}
