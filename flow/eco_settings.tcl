source [file join [file dirname [info script]] settings.tcl]

# release 1.1 on the routed database of release 1.0
# The start is release 1.0's final stage. The ECO stages then work in a layout folder of their own, so that the
# stage procedures of the release read and write there.
set start_db $layout_dir/11_final.odb
set layout_dir [file join [file dirname $layout_dir] eco layout]
if {[info exists ::env(ECO_DIR)]} {
  set layout_dir $::env(ECO_DIR)
}
set eco_netlist [file join [file dirname $layout_dir] synth tbf.v]
set chain_file $layout_dir/start_chains.txt
set target_netlist $layout_dir/target.v
set eco_prefix eco_

# the scan flop after a scan input or a flop's output, through the buffers and inverter pairs that repair put on
# the shift path
proc next_in_chain {net} {
  set frontier [list [list $net 0]]
  set found {}
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "[$inst getName] takes an inverted scan input"
        }
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

# every chain as a list of flops, from its scan input to its scan output
proc read_chains {block} {
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set chain {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
      set next [next_in_chain $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "chain $index forks after [llength $chain] flops"
      }
      set flop [lindex $next 0]
      lappend chain $flop
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains $chain
  }
  return $chains
}
