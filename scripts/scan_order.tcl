source [file join [file dirname [info script]] .. flow scan_chains.tcl]

set scan_db $::env(SCAN_DB)
set order_file $::env(SCAN_ORDER)
set chain_count 16
read_db $scan_db

set block [ord::get_db_block]

# The database escapes the brackets of bus names, the netlist and the test files do not.
proc plain_name {name} {
  regsub -all {\\(.)} $name {\1}
}

# chains from scan_in to scan_out, with the polarity at each scan input
set chains [trace_chains $block]
if {[llength $chains] != $chain_count} {
  error "the block has [llength $chains] scan chains, not $chain_count"
}
set lines {}
set traced 0
set chain 0
foreach traced_chain $chains {
  lassign $traced_chain links out_inversions
  set inversions 0
  set position 0
  foreach link $links {
    lassign $link inst path_inversions
    incr inversions $path_inversions
    lappend lines "$chain $position [plain_name [$inst getName]] [expr {$inversions % 2 ? "inverted" : "true"}]"
    incr inversions
    incr position
  }
  incr inversions $out_inversions
  lappend lines "$chain $position scan_out\[$chain\] [expr {$inversions % 2 ? "inverted" : "true"}]"
  incr traced $position
  incr chain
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
