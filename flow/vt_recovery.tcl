source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set input_db $layout_dir/10_eco.odb
if {[info exists ::env(VT_INPUT)]} {
  set input_db $::env(VT_INPUT)
}
set output_db $layout_dir/10_vt_recovery.odb
if {[info exists ::env(VT_OUTPUT)]} {
  set output_db $::env(VT_OUTPUT)
}
set slvt_max_share 0.28
set rvt_min_share 0.30
set batch_limit 2000

read_corners
read_db $input_db

# A routed database is timed behind its tree on extracted wires, a placed one with ideal clocks on estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_tree_constraints
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted"
} else {
  # scan_en stays free, so that the shift paths are timed for hold as well
  set ::scan_en_free 1
  read_constraints
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set db [ord::get_db]
set block [ord::get_db_block]

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> suffix]} {
    return $suffix
  }
  return {}
}

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[flavour $name] ne {} && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc mix {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [standard_cells] {
    dict incr counts [flavour [[$inst getMaster] getName]]
  }
  return $counts
}

proc mix_line {counts} {
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  format "SLVT %d (%.2f%%), LVT %d (%.2f%%), RVT %d (%.2f%%) of %d standard cells" \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] $total
}

proc slacks {} {
  global corners
  set figures [dict create]
  foreach corner $corners {
    dict set figures $corner setup [sta::worst_slack -max -corner $corner]
    dict set figures $corner setup_tns [sta::total_negative_slack -max -corner $corner]
    dict set figures $corner hold [sta::worst_slack -min -corner $corner]
    dict set figures $corner hold_tns [sta::total_negative_slack -min -corner $corner]
  }
  return $figures
}

proc slack_line {figures} {
  global corners
  set parts {}
  foreach corner $corners {
    lappend parts [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
      [dict get $figures $corner setup] [dict get $figures $corner setup_tns] \
      [dict get $figures $corner hold] [dict get $figures $corner hold_tns]]
  }
  join $parts ", "
}

# Every slack keeps the margins of the routed repair, which cover the step to sign-off's own extraction, and a
# slack that was already below them may not get worse.
set margins [dict create setup 10.0 setup_tns 0.0 hold 8.0 hold_tns 0.0]
set before_mix [mix]
set before_masters [dict create]
foreach inst [standard_cells] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
set before [slacks]
set floors [dict create]
foreach corner $corners {
  dict for {figure margin} $margins {
    dict set floors $corner $figure [expr {min($margin, [dict get $before $corner $figure]) - 0.01}]
  }
}
proc timing_kept {} {
  global floors corners
  set now [slacks]
  foreach corner $corners {
    foreach figure {setup setup_tns hold hold_tns} {
      if {[dict get $now $corner $figure] < [dict get $floors $corner $figure]} {
        return 0
      }
    }
  }
  return 1
}

# The clock network keeps its cells, so that skew and hold stay as the tree left them.
set clock_cells [dict create]
set frontier {}
foreach port {clk_core clk_apb} {
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    lappend frontier $net
  }
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}

# the same cell one threshold higher, on the same footprint
proc higher_master {master} {
  global db
  set name [$master getName]
  switch -- [flavour $name] {
    SL { set higher [$db findMaster [regsub {_SL$} $name _L]] }
    L { set higher [$db findMaster [regsub {_L$} $name _R]] }
    default { return NULL }
  }
  if {$higher eq "NULL" || [$higher getWidth] != [$master getWidth] || [$higher getHeight] != [$master getHeight]} {
    return NULL
  }
  return $higher
}

proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# A batch that costs a target is taken back and tried again in halves, and a single cell that costs one is kept.
set kept [dict create]
proc swap_batch {batch} {
  global kept
  set old {}
  foreach inst $batch {
    lappend old [$inst getMaster]
    $inst swapMaster [higher_master [$inst getMaster]]
  }
  if {[timing_kept]} {
    return [llength $batch]
  }
  foreach inst $batch master $old {
    $inst swapMaster $master
  }
  if {[llength $batch] == 1} {
    dict set kept [[lindex $batch 0] getName] 1
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  expr {[swap_batch [lrange $batch 0 [expr {$half - 1}]]] + [swap_batch [lrange $batch $half end]]}
}

proc share_line {counts} {
  global slvt_max_share rvt_min_share
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  set slvt [expr {100.0 * [dict get $counts SL] / $total}]
  set rvt [expr {100.0 * [dict get $counts R] / $total}]
  format "SLVT %.2f%% is %s %g%% and RVT %.2f%% is %s %g%%" \
    $slvt [compared $slvt [expr {100 * $slvt_max_share}]] [expr {100 * $slvt_max_share}] \
    $rvt [compared $rvt [expr {100 * $rvt_min_share}]] [expr {100 * $rvt_min_share}]
}

proc compared {value limit} {
  expr {$value < $limit ? "below" : $value > $limit ? "above" : "at"}
}

# recovery in slack order
# SLVT cells step up to LVT until the SLVT share is met, then LVT cells step up to RVT until the RVT share is.
set swaps [dict create SL 0 L 0]
set outcome {}
while {1} {
  set counts [mix]
  set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  set slvt_excess [expr {[dict get $counts SL] - int(floor($slvt_max_share * $total))}]
  set rvt_shortfall [expr {int(ceil($rvt_min_share * $total)) - [dict get $counts R]}]
  if {$slvt_excess > 0} {
    set from SL
    set needed $slvt_excess
  } elseif {$rvt_shortfall > 0} {
    set from L
    set needed $rvt_shortfall
  } elseif {[dict get $swaps SL] + [dict get $swaps L] == 0} {
    set outcome "nothing to raise: [share_line $counts]"
    break
  } else {
    break
  }

  set candidates {}
  foreach inst [standard_cells] {
    set name [$inst getName]
    if {[flavour [[$inst getMaster] getName]] ne $from || [dict exists $clock_cells $name]
        || [dict exists $kept $name] || [higher_master [$inst getMaster]] eq "NULL"} {
      continue
    }
    lappend candidates [list $inst [cell_slack $inst]]
  }
  # With no LVT cell left to raise, SLVT cells are raised to LVT first.
  if {[llength $candidates] == 0 && $from eq "L"} {
    foreach inst [standard_cells] {
      set name [$inst getName]
      if {[flavour [[$inst getMaster] getName]] eq "SL" && ![dict exists $clock_cells $name]
          && ![dict exists $kept $name] && [higher_master [$inst getMaster]] ne "NULL"} {
        lappend candidates [list $inst [cell_slack $inst]]
      }
    }
    set from SL
  }
  if {[llength $candidates] == 0} {
    set outcome "no cell left to raise: [share_line $counts]"
    puts "vt recovery: $outcome"
    break
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  set batch {}
  foreach candidate [lrange $candidates 0 [expr {min($needed, $batch_limit) - 1}]] {
    lappend batch [lindex $candidate 0]
  }
  set done [swap_batch $batch]
  dict incr swaps $from $done
  puts [format "vt recovery: %d of %d %s cells raised, slack of the last %.1f ps" $done [llength $batch] $from \
    [lindex [lindex $candidates [expr {[llength $batch] - 1}]] 1]]
}

# report
set after_mix [mix]
set after [slacks]
set total [expr {[dict get $after_mix SL] + [dict get $after_mix L] + [dict get $after_mix R]}]
set met [expr {[dict get $after_mix SL] <= $slvt_max_share * $total && [dict get $after_mix R] >= $rvt_min_share * $total}]

# Every cell whose master changed, as instance, old master and new master. A cell that was raised and then taken
# back is not listed.
set moved_file [file rootname $output_db].vt_moved.txt
set moved [open $moved_file w]
set moved_count 0
foreach inst [standard_cells] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $before_masters $name] ne $master} {
    puts $moved "$name [dict get $before_masters $name] $master"
    incr moved_count
  }
}
close $moved

set report [open [file rootname $output_db].vt.rpt w]
foreach channel [list stdout $report] {
  puts $channel "parasitics $parasitics, [dict size $clock_cells] clock network cells left alone"
  puts $channel "before: [mix_line $before_mix]"
  puts $channel "before: [slack_line $before]"
  if {$outcome ne {}} {
    puts $channel "vt recovery: $outcome"
  }
  puts $channel "raised SLVT to LVT [dict get $swaps SL], LVT to RVT [dict get $swaps L], [dict size $kept] cells kept"
  puts $channel "moved $moved_count cells, listed in [file tail $moved_file]"
  puts $channel "after: [mix_line $after_mix]"
  puts $channel "after: [slack_line $after]"
  puts $channel "vt recovery: targets [expr {$met ? "met" : "not met"}], [share_line $after_mix]"
}
close $report

write_db $output_db
write_def [file rootname $output_db].def
