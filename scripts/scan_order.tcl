set scan_db $::env(SCAN_DB)
set order_file $::env(SCAN_ORDER)
set chain_count 16
read_db $scan_db

set block [ord::get_db_block]

# The database escapes the brackets of bus names, the netlist and the test files do not.
proc plain_name {name} {
  regsub -all {\\(.)} $name {\1}
}

# scan inputs and scan outputs that a net reaches through buffers and inverters
proc chain_loads {net} {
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

# chains from scan_in to scan_out
set lines {}
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "scan_in\[$chain\] drives nothing"
  }
  set inversions 0
  set position 0
  set visited {}
  set previous "scan_in\[$chain\]"
  while {1} {
    set flops {}
    set outs {}
    foreach item [chain_loads $net] {
      if {[lindex $item 0] eq "flop"} {
        lappend flops $item
      } else {
        lappend outs $item
      }
    }
    if {$position > 0 && [llength $outs] > 0} {
      lassign [lindex $outs 0] kind index path_inversions
      if {[llength $outs] > 1 || [llength $flops] > 0 || $index != $chain} {
        error "scan chain $chain: [llength $outs] scan outputs and [llength $flops] scan inputs after $previous"
      }
      set polarity [expr {($inversions + $path_inversions) % 2 ? "inverted" : "true"}]
      lappend lines "$chain $position scan_out\[$chain\] $polarity"
      break
    }
    if {[llength $flops] != 1} {
      error "scan chain $chain: [llength $flops] scan inputs after $previous"
    }
    lassign [lindex $flops 0] kind inst path_inversions
    if {[dict exists $visited [$inst getId]]} {
      error "scan chain $chain loops back to [$inst getName]"
    }
    dict set visited [$inst getId] 1
    incr inversions $path_inversions
    lappend lines "$chain $position [plain_name [$inst getName]] [expr {$inversions % 2 ? "inverted" : "true"}]"

    # every scan flop of the kit has only QN
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan chain $chain: [$inst getName] drives nothing"
    }
    incr inversions
    incr position
    incr traced
    set previous [$inst getName]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$traced != $scan_flops} {
  error "the chains hold $traced of $scan_flops scan flops"
}

# written whole or not at all, so that make never takes a partial file
set handle [open $order_file.part w]
puts $handle "chain position instance polarity"
puts $handle [join $lines "\n"]
close $handle
file rename -force $order_file.part $order_file
puts "scan order: $traced flops in $chain_count chains from [file tail $scan_db]"
