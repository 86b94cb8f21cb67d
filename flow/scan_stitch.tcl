source [file join [file dirname [info script]] settings.tcl]
load_stage 04_place

set block [ord::get_db_block]

# clock of each scan flop
# The clock pin is traced back through buffers, inverters and clock gates to the port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {clk_core clk_apb}} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Chains are shared out between the clocks by flop count, the clk_core chains first.
set core_count [llength [dict get $flops clk_core]]
set apb_count [llength [dict get $flops clk_apb]]
set apb_chains [expr {max(1, round($scan_chains * double($apb_count) / ($core_count + $apb_count)))}]
set core_chains [expr {$scan_chains - $apb_chains}]

# Each clock's flops are cut into as many upright stripes of equal count as it has chains. A chain climbs the west
# half of its stripe and comes back down the east half, so that it starts and ends near the scan pins on the south
# edge.
proc order_chains {members count} {
  set members [lsort -integer -index 1 $members]
  set total [llength $members]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach member [concat $up $down] {
      lappend order [lindex $member 0]
    }
    lappend chains $order
  }
  return $chains
}
set chains [concat [order_chains [dict get $flops clk_core] $core_chains] \
  [order_chains [dict get $flops clk_apb] $apb_chains]]

# A chain must not end on the first stage of a synchronizer, whose output would then reach a port.
proc first_stage {inst} {
  string match *_sync.meta* [$inst getName]
}
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position >= 0 && [first_stage [lindex $chain $position]]} {incr position -1} {}
  if {$position < 0} {
    error "a chain holds only synchronizer stages"
  }
  set tail [lindex $chain $position]
  set chain [linsert [lreplace $chain $position $position] end $tail]
  lappend ordered $chain
}

# stitching
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set report [open $layout_dir/scan_chains.txt w]
puts $report "chain clock flops first last"
set index 0
foreach chain $ordered {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The scan output leaves the tie-off of the netlist for the last flop's QN, and the tie-off goes once unused.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old_net ne "NULL"} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
          set unused 1
          foreach iterm [$input getITerms] {
            if {![$iterm isOutputSignal]} {
              set unused 0
            }
          }
          if {$unused && [llength [$input getBTerms]] == 0} {
            foreach iterm [$input getITerms] {
              odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $input
          }
        }
      }
      odb::dbNet_destroy $old_net
    }
  }

  set clock [expr {$index < $core_chains ? "clk_core" : "clk_apb"}]
  puts $report "$index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  incr index
}
close $report

# the tie that held SI low until now
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_tie_low still has [expr {[llength [$tie_net getITerms]] - 1}] loads"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

puts "scan: $core_count clk_core flops in $core_chains chains, $apb_count clk_apb flops in $apb_chains chains"

write_scan_record $layout_dir/scan_record.txt $ordered

save_stage 05_scan_stitch
