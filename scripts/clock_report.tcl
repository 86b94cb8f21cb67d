# An arrival is the midpoint of its early and late times, so the derates do not count as skew.

proc clock_arrivals {pin scene} {
  # The command goes in as a list, because the timer evaluates the body in a frame of its own, where a braced
  # body finds neither the pin nor the scene.
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      dict set found $clock [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# the larger of the rise and fall slews, late
proc late_slew {pin scene} {
  with_output_to_variable text [list report_slews -scene $scene $pin]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew read at [get_full_name $pin] in $scene: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set macro_instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_instances [get_cells [$inst getName]]
  }
}
set macro_clock_pins {}
foreach macro $macro_instances {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
    }
  }
}
set macro_names [lmap macro $macro_instances {get_full_name $macro}]
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {$name ni $macro_names} {
    dict set register_pins $name $pin
  }
}

# registers that launch into each macro's data, address and enable pins
set launching {}
foreach macro $macro_instances {
  set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
  set names {}
  foreach cell [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $register_pins $name]} {
      lappend names $name
    }
  }
  dict set launching [get_full_name $macro] $names
}


puts "clock tree report"
set arrivals {}
foreach scene $::corners {
  set times {}
  dict for {name pin} $register_pins {
    set found [clock_arrivals $pin $scene]
    dict set arrivals $scene $name $found
    dict for {clock time} $found {
      dict lappend times $clock $time
    }
  }
  dict for {clock values} $times {
    lassign [spread $values] low high mean
    dict set means $scene $clock $mean
    puts [format "registers %-3s %-9s %5d pins  insertion %6.1f to %6.1f mean %6.1f ps  skew %5.1f ps" \
      $scene $clock [llength $values] $low $high $mean [expr {$high - $low}]]
  }
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_clock_pins] {
    set macro [get_full_name [get_cells -of_objects $pin]]
    set slew [late_slew $pin $scene]
    dict for {clock time} [clock_arrivals $pin $scene] {
      set offset [expr {$time - [dict get $means $scene $clock]}]
      set times {}
      foreach name [dict get $launching $macro] {
        set found [dict get $arrivals $scene $name]
        if {[dict exists $found $clock]} {
          lappend times [dict get $found $clock]
        }
      }
      if {![llength $times]} {
        error "no register on $clock launches into $macro"
      }
      set beside [expr {$time - [lindex [spread $times] 2]}]
      puts [format "macro     %-3s %-9s %-55s insertion %6.1f ps  %+6.1f ps from the registers' mean  slew %5.1f ps\
  %+6.1f ps from the mean of its %d launching registers" \
        $scene $clock [get_full_name $pin] $time $offset $slew $beside [llength $times]]
    }
  }
}

# macro input hold, worst of both corners
set macro_inputs 0
set failing 0
set worst 1e9
foreach macro $macro_instances {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    incr macro_inputs
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
}
puts [format "macro inputs %d timed for hold, %d failing, worst hold slack %.1f ps" $macro_inputs $failing $worst]

# port registers
# Each group is traced from its ports through the logic to the first registers, which are the ones that the port
# budgets count from. A clock gate on the way is no register and is left out.
set port_groups [list \
  "carrier in" [get_fanout -from [get_ports carrier_*] -endpoints_only -flat -only_cells] \
  "element out" [get_fanin -to [get_ports elem_*] -startpoints_only -flat -only_cells] \
  "apb in" [get_fanout -from [get_ports apb_* -filter "direction == input"] -endpoints_only -flat -only_cells] \
  "apb out" [get_fanin -to [get_ports {apb_prdata* apb_pready apb_pslverr}] -startpoints_only -flat -only_cells] \
  "scan in" [get_fanout -from [get_ports scan_in*] -endpoints_only -flat -only_cells] \
  "scan out" [get_fanin -to [get_ports scan_out*] -startpoints_only -flat -only_cells]]
foreach scene $::corners {
  foreach {group cells} $port_groups {
    set times {}
    foreach cell $cells {
      set name [get_full_name $cell]
      if {![dict exists $arrivals $scene $name]} {
        continue
      }
      dict for {clock time} [dict get $arrivals $scene $name] {
        dict lappend times $clock $time
      }
    }
    if {![dict size $times]} {
      error "port registers: no register found for $group"
    }
    dict for {clock values} $times {
      lassign [spread $values] low high mean
      set registers_mean [dict get $means $scene $clock]
      set offset [expr {max(abs($low - $registers_mean), abs($high - $registers_mean))}]
      puts [format "ports     %-3s %-9s %-11s %5d pins  insertion %6.1f to %6.1f mean %6.1f ps  skew %5.1f ps  at most %5.1f ps from the registers' mean" \
        $scene $clock $group [llength $values] $low $high $mean [expr {$high - $low}] $offset]
    }
  }
}
