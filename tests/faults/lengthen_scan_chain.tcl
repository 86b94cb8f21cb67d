# deliberate test bug: two flops of chain 1 are stitched into chain 0 of the final database, and the chain record is
# written anew from it, as a stitch that shared out the flops unevenly would leave both, so that only the bounds on
# chain length see it
set donor 1
set taker 0
set first 200
set position 100
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow scan_chains.tcl]
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set chains [read_chains $block]
set moved [lrange [lindex $chains $donor] $first [expr {$first + 1}]]
set after_gap [lindex $chains $donor [expr {$first + 2}]]
set after_insert [lindex $chains $taker $position]

# the donor closes over the gap
set gap_net [[[lindex $moved 0] findITerm SI] getNet]
[$after_gap findITerm SI] disconnect
[$after_gap findITerm SI] connect $gap_net

# the taker opens for the pair
set insert_net [[$after_insert findITerm SI] getNet]
[[lindex $moved 0] findITerm SI] disconnect
[[lindex $moved 0] findITerm SI] connect $insert_net
[$after_insert findITerm SI] disconnect
[$after_insert findITerm SI] connect [[[lindex $moved 1] findITerm QN] getNet]

write_db $::env(FAULT_DB)
set chains [read_chains $block]
write_scan_record [file join [file dirname $::env(FAULT_DB)] scan_record.txt] $chains
puts "lengthen_scan_chain: [[lindex $moved 0] getName] and [[lindex $moved 1] getName] moved from chain $donor to\
  chain $taker, now [llength [lindex $chains $donor]] and [llength [lindex $chains $taker]] flops"
