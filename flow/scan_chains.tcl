# scan inputs and scan outputs that a net reaches through buffers and inverters, with the inverters on the way
proc scan_loads {net} {
  set found {}
  set stack [list [list $net 0]]
  set seen {}
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] current inversions
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found [list out $index $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend stack [list $output [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    }
  }
  return $found
}

# Each chain is a pair: its flops from scan_in to scan_out, each with the count of inverters in front of its scan
# input, and the count in front of scan_out. The kit's scan flops have QN alone, so every flop inverts as well.
proc trace_chains {block} {
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$net eq "NULL"} {
      error "scan_in\[$index\] drives nothing"
    }
    set links {}
    set visited {}
    set previous "scan_in\[$index\]"
    while {1} {
      set flops {}
      set outs {}
      foreach load [scan_loads $net] {
        if {[lindex $load 0] eq "flop"} {
          lappend flops [lrange $load 1 2]
        } else {
          lappend outs [lrange $load 1 2]
        }
      }
      if {[llength $links] > 0 && [llength $outs] > 0} {
        lassign [lindex $outs 0] out out_inversions
        if {[llength $outs] > 1 || [llength $flops] > 0 || $out != $index} {
          error "scan chain $index: [llength $outs] scan outputs and [llength $flops] scan inputs after $previous"
        }
        break
      }
      if {[llength $flops] != 1} {
        error "scan chain $index: [llength $flops] scan inputs after $previous"
      }
      lassign [lindex $flops 0] inst inversions
      if {[dict exists $visited [$inst getId]]} {
        error "scan chain $index loops back to [$inst getName]"
      }
      dict set visited [$inst getId] 1
      lappend links [list $inst $inversions]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan chain $index: [$inst getName] drives nothing"
      }
      set previous [$inst getName]
    }
    lappend chains [list $links $out_inversions]
  }
  return $chains
}

# every chain as a list of flops, from its scan input to its scan output
# The flow stitches each QN straight to the next scan input, and repair adds only buffers and inverter pairs, so the
# chain record takes each polarity from the position. An odd count of inverters on the way is an error.
proc read_chains {block} {
  set chains {}
  set index 0
  foreach chain [trace_chains $block] {
    lassign $chain links out_inversions
    set flops {}
    foreach link $links {
      lassign $link flop inversions
      if {$inversions % 2} {
        error "[$flop getName] takes an inverted scan input"
      }
      lappend flops $flop
    }
    if {$out_inversions % 2} {
      error "scan_out\[$index\] is inverted from the last flop of its chain"
    }
    lappend chains $flops
    incr index
  }
  return $chains
}
