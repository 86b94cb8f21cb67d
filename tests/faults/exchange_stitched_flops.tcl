# deliberate test bug: two flops of chain 5 trade places in the stitching of the final database, as a stitch that
# mixed up two instances would leave them, so that the netlist drawn from the database agrees with it but not with
# the chain record
set chain 5
set first 100
set second 300
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# the scan input that a net reaches through buffers and inverters
proc next_scan_input {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] scan inputs after [$net getName]"
  }
  return [lindex $found 0]
}

set scan_inputs {}
set scan_input [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
for {set position 0} {$position <= $second + 1} {incr position} {
  lappend scan_inputs $scan_input
  set scan_input [next_scan_input [[[$scan_input getInst] findITerm QN] getNet]]
}

# Each flop takes the other's scan input, and each successor the other's, so the two trade positions.
foreach {left right} [list $first $second [expr {$first + 1}] [expr {$second + 1}]] {
  set left_input [lindex $scan_inputs $left]
  set right_input [lindex $scan_inputs $right]
  set left_net [$left_input getNet]
  set right_net [$right_input getNet]
  $left_input disconnect
  $right_input disconnect
  $left_input connect $right_net
  $right_input connect $left_net
}
write_db $::env(FAULT_DB)
puts "exchange_stitched_flops: [[[lindex $scan_inputs $first] getInst] getName] and\
  [[[lindex $scan_inputs $second] getInst] getName] exchanged at positions $first and $second of chain $chain"
