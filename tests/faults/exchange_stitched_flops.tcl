# deliberate test bug: two flops of chain 5 trade places in the stitching of the final database, as a stitch that
# mixed up two instances would leave them, so that the netlist drawn from the database agrees with it but not with
# the chain record
set chain 5
set first 100
set second 300
source [file join [file dirname [info script]] .. .. flow eco_settings.tcl]
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set flops [lindex [read_chains $block] $chain]

# Each flop takes the other's scan input, and each successor the other's, so the two trade positions.
foreach {left right} [list $first $second [expr {$first + 1}] [expr {$second + 1}]] {
  set left_input [[lindex $flops $left] findITerm SI]
  set right_input [[lindex $flops $right] findITerm SI]
  set left_net [$left_input getNet]
  set right_net [$right_input getNet]
  $left_input disconnect
  $right_input disconnect
  $left_input connect $right_net
  $right_input connect $left_net
}
write_db $::env(FAULT_DB)
puts "exchange_stitched_flops: [[lindex $flops $first] getName] and [[lindex $flops $second] getName]\
  exchanged at positions $first and $second of chain $chain"
