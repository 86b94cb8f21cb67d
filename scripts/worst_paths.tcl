source flow/settings.tcl
source flow/corners.tcl

set final_dir build/tbf/final
if {[info exists ::env(FINAL_DIR)]} {
  set final_dir $::env(FINAL_DIR)
}
set spef_dir build/signoff/parasitics
if {[info exists ::env(SPEF_DIR)]} {
  set spef_dir $::env(SPEF_DIR)
}

# final database
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_corners

# Sign-off's own parasitics are used where it wrote them, otherwise the hand-off's, which are extracted the same way.
set spef_files [lmap corner $corners {file join $spef_dir $corner.spef}]
if {![file exists [lindex $spef_files 0]]} {
  set spef_files [lmap corner $corners {file join [file dirname $final_dir] handoff tbf.$corner.spef}]
}
foreach file $spef_files {
  if {![file exists $file]} {
    error "no parasitics: $file is missing, run make signoff or make handoff first"
  }
}
read_verilog $final_dir/tbf.v
link_design tbf
puts "parasitics: [join $spef_files {, }]"

proc read_parasitics {} {
  global corners spef_files
  foreach corner $corners file $spef_files {
    read_spef -corner $corner $file
  }
}

# constraints
# The SDC asks for clock arrivals, after which the timer keeps the nets' reduced models, so the parasitics are
# read before it for the arrivals and again after it for the paths, as sign-off does.
read_parasitics
read_tree_constraints
# The flow leaves scan_en free for hold repair. Sign-off's functional mode holds it low, and so does this report
# unless SCAN_EN_FREE is set.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# The SDC sets the 5% derates, which count early against late only in on-chip variation analysis.
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# classes
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}

proc pin_owner {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

proc rotation_kind {owner} {
  regexp {^u_fft\.u_rotate(\d)\.} $owner -> stage
  set kind [dict get {2 minus-j 5 minus-j 8 minus-j 3 "eighth turn" 6 "eighth turn" 4 twiddle 7 twiddle} $stage]
  if {[regexp {\.(re|im)_saved} $owner]} {
    append kind " csa"
  }
  return "$kind $stage"
}

proc unit_of {owner} {
  foreach {pattern unit} {
    {^u_fft\.u_stage\d}        "FFT butterflies"
    {^u_fft\.u_rotate\d}       "FFT rotations"
    {^u_fft\.}                 "FFT control"
    {^u_weight_gen\.u_slope}   "slope table"
    {^u_weight_gen\.}          "weight lanes"
    {^u_crossbar\.}            "crossbar"
    {^u_reorder\.}             "reorder"
    {^u_input_buffer\.}        "input buffer"
    {^u_(apb|regs)\.}          "APB registers"
    {^u_core_status\.}         "core status"
    {^u_reset_}                "reset synchronizers"
    {^u_lane\[}                "rotators"
    {^u_broadcast\.}           "broadcast"
    {_cdc\.|_sync\.}           "handshakes"
  } {
    if {[regexp $pattern $owner]} {
      return $unit
    }
  }
  return "top level"
}

# Every class a path belongs to, and with detail also the part of each class.
proc path_classes {end {detail 0}} {
  global macro_names
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start [pin_owner $start_pin]
  set finish [pin_owner $end_pin]
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $end $side]
    lappend clocks [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
  }
  lassign $clocks start_clock end_clock
  # a path into a scan input is a shift path, whatever logic its flops belong to
  set shift [regexp {/SI$} [get_full_name $end_pin]]
  set classes {}
  set parts {}

  if {$start eq "" || $finish eq ""} {
    lappend classes "port paths"
    set port [expr {$start eq "" ? "[lindex [split [get_full_name $start_pin] _] 0] in" \
      : "[lindex [split [get_full_name $end_pin] _] 0] out"}]
    lappend parts "port paths: $port"
  }
  set handshake {^u_(config|slope|status)_cdc\.|_sync\.}
  set crossing [expr {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock}]
  if {!$shift && ($crossing || [regexp $handshake $start] || [regexp $handshake $finish])} {
    lappend classes "crossings"
    lappend parts [expr {$crossing ? "crossings: $start_clock to $end_clock" : "crossings: handshake in $end_clock"}]
  }
  if {$finish in $macro_names} {
    lappend classes "macro inputs"
  }
  if {!$shift && [regexp {^u_fft\.u_rotate\d\.} $finish]} {
    lappend classes "FFT rotations"
    lappend parts "FFT rotations: [rotation_kind $finish]"
  }
  if {!$shift && [regexp {^u_lane\[\d+\]\.u_rotator\.} $finish]} {
    lappend classes "rotator trees"
  }
  if {!$shift && [regexp {^u_broadcast\.} $finish]} {
    lappend classes "broadcast copies"
  }
  if {$start in $macro_names} {
    lappend classes "other: macro outputs"
  }
  if {![llength $classes] && $shift} {
    lappend classes "other: scan chain in [unit_of $finish]"
  } elseif {![llength $classes]} {
    lappend classes "other: [unit_of $finish]"
  }
  if {$detail} {
    return [concat $classes $parts]
  }
  return $classes
}

# The late arrival of the launching edge at the clock pin that times the startpoint.
proc launch_arrival {start scene} {
  set clock_pins [get_pins -quiet -of_objects [$start instance] -filter "direction == input && is_clock == 1"]
  foreach pin $clock_pins {
    if {[llength $clock_pins] > 1 && ([catch {get_timing_edges -from $pin -to $start} arcs] || ![llength $arcs])} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene $pin]
    if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      return $late
    }
  }
  return ""
}

# Where the time of a path goes: arrival at the startpoint, cells and wires, and the setup time or output delay at
# the end. Nothing here may run a search of its own, because that frees the path.
proc path_parts {end} {
  set points [get_property $end points]
  set first [get_property [lindex $points 0] pin]
  set start [expr {[[lindex $points 0] arrival] * 1e12}]
  set cells 0
  set cell_time 0.0
  set wire_time 0.0
  set previous $start
  foreach point [lrange $points 1 end] {
    set time [expr {[$point arrival] * 1e12}]
    if {[[get_property $point pin] is_driver]} {
      incr cells
      set cell_time [expr {$cell_time + $time - $previous}]
    } else {
      set wire_time [expr {$wire_time + $time - $previous}]
    }
    set previous $time
  }
  set output_port [[get_property $end endpoint] is_top_level_port]
  return [list $first $start $cells $cell_time $wire_time [expr {[$end margin] * 1e12}] [$end is_path_delay] $output_port]
}

# The launching clock's arrival, the launch itself, and what limits the path.
proc path_limits {parts scene} {
  global macro_names
  lassign $parts first start cells cell_time wire_time margin path_delay output_port
  set input_port [$first is_top_level_port]
  set clock 0.0
  if {!$input_port} {
    set clock [launch_arrival $first $scene]
    if {$clock eq ""} {
      error "no launching clock arrival at [get_full_name $first]"
    }
  }
  set launch [expr {$start - $clock}]
  if {$input_port && $path_delay} {
    set limiter [format "max delay bound (input arrives at %.0f ps)" $start]
  } elseif {$input_port} {
    set limiter [format "port budget (input arrives at %.0f ps)" $start]
  } elseif {$output_port} {
    set limiter [format "port budget (output delay %.0f ps)" $margin]
  } elseif {[pin_owner $first] in $macro_names} {
    set limiter [format "macro clock-to-out (%.0f ps)" $launch]
  } elseif {$cells == 0} {
    set limiter "no logic (launch and setup only)"
  } elseif {$wire_time > 0.35 * ($cell_time + $wire_time)} {
    set limiter [format "wire (%.0f of %.0f ps)" $wire_time [expr {$cell_time + $wire_time}]]
  } else {
    set limiter [format "logic depth (%d cells, %.0f ps)" $cells $cell_time]
  }
  return [list $clock $launch $cells $cell_time $wire_time $margin $limiter]
}

proc endpoint_name {end} {
  return [get_full_name [get_property $end endpoint]]
}

proc worst_ends {count args} {
  set found {}
  set seen {}
  foreach end [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set name [endpoint_name $end]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    lappend found $end
    if {[llength $found] == $count} {
      break
    }
  }
  return $found
}

proc list_paths {title ends} {
  puts "\n$title"
  puts [format "%-3s %9s  %-58s %-58s %s" "" "slack ps" startpoint endpoint class]
  set rank 0
  foreach end $ends {
    puts [format "%-3d %9.1f  %-58s %-58s %s" [incr rank] [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [endpoint_name $end] [join [path_classes $end] " + "]]
  }
}

# worst paths
list_paths "setup, func, SS: ten worst endpoints" [worst_ends 10 -path_delay max -scenes SS]
foreach corner $corners {
  list_paths "hold, func, $corner: five worst endpoints" [worst_ends 5 -path_delay min -scenes $corner]
}

# worst setup path of each class
# Every endpoint's worst path is classed by its ends. Classes that a startpoint decides are searched from their
# starts as well, because an endpoint's worst path can hide them.
set searches [list {} [list -from [all_inputs -no_clocks]] [list -to [all_outputs]] \
  [list -from [get_clocks clk_apb] -to [get_clocks clk_core]] [list -from [get_clocks clk_core] -to [get_clocks clk_apb]] \
  [list -from [get_cells {u_*_cdc.* *_sync.*}]] [list -from [get_cells $macro_names]]]
# The timer frees its paths at every search, so each class keeps only the figures of its worst one.
set worst {}
foreach search $searches {
  foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 10000000 -endpoint_path_count 1 \
      -sort_by_slack {*}$search] {
    set slack [get_property $end slack]
    set classes [path_classes $end 1]
    foreach class $classes {
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack [get_full_name [get_property $end startpoint]] [endpoint_name $end] \
          [path_parts $end]]
      }
    }
  }
}

puts "\nsetup, func, SS: worst path of each class"
puts [format "%-34s %9s  %-58s %-58s %7s %6s %5s %6s %6s %7s  %s" class "slack ps" startpoint endpoint \
  clock launch depth logic wires margin limiter]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack startpoint endpoint parts
  puts [format "%-34s %9.1f  %-58s %-58s %7.1f %6.1f %5d %6.1f %6.1f %7.1f  %s" $class $slack $startpoint $endpoint \
    {*}[path_limits $parts SS]]
}
# A class without paths means that its instance names have moved.
foreach class {"FFT rotations" "rotator trees" "broadcast copies" "macro inputs" "port paths" "crossings"} {
  if {![dict exists $worst $class]} {
    error "no setup path in class $class"
  }
}

# worst slack of each class, setup and hold at both corners
set summary {}
foreach {delay corner} {max SS max FF min SS min FF} {
  foreach search $searches {
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 10000000 \
        -endpoint_path_count 1 -sort_by_slack {*}$search] {
      set slack [get_property $end slack]
      foreach class [path_classes $end] {
        set key [list $class $delay $corner]
        if {![dict exists $summary $key] || $slack < [dict get $summary $key]} {
          dict set summary $key $slack
        }
      }
    }
  }
}
puts "\nworst slack of each class, func, ps"
puts [format "%-34s %9s %9s %9s %9s" class "setup SS" "setup FF" "hold SS" "hold FF"]
foreach class [lsort -unique [lmap key [dict keys $summary] {lindex $key 0}]] {
  set row {}
  foreach {delay corner} {max SS max FF min SS min FF} {
    set key [list $class $delay $corner]
    lappend row [expr {[dict exists $summary $key] ? [format "%.1f" [dict get $summary $key]] : "-"}]
  }
  puts [format "%-34s %9s %9s %9s %9s" $class {*}$row]
}

# spares in use
# A spare whose output drives a net serves a metal-only change, and its paths are listed at both corners.
set used_spares {}
foreach pin [get_pins -quiet spare_*/Y] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend used_spares $pin
  }
}
puts "\nspares in use: [llength $used_spares], worst slack through each output, func, ps"
puts [format "%-24s %9s %9s %9s %9s  %s" spare "setup SS" "setup FF" "hold SS" "hold FF" "worst setup path at SS"]
foreach pin $used_spares {
  # The timer frees its paths at every search, so the worst setup path's ends are read at once.
  set row {}
  set ends_named ""
  foreach {delay corner} {max SS max FF min SS min FF} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -through $pin -group_path_count 1]
    lappend row [expr {[llength $ends] ? [format "%.1f" [get_property [lindex $ends 0] slack]] : "-"}]
    if {$delay eq "max" && $corner eq "SS" && [llength $ends]} {
      set end [lindex $ends 0]
      set ends_named "[get_full_name [get_property $end startpoint]] to [endpoint_name $end]"
    }
  }
  puts [format "%-24s %9s %9s %9s %9s  %s" [get_full_name [$pin instance]] {*}$row $ends_named]
}

# clock arrival at the port registers and macros
source scripts/clock_report.tcl
