source [file join [file dirname [info script]] eco_settings.tcl]
read_db $start_db

# scan chains of the start, which the new netlist keeps
set block [ord::get_db_block]
file mkdir $layout_dir
set out [open $chain_file w]
set total 0
set index 0
foreach chain [read_chains $block] {
  set position 0
  foreach flop $chain {
    puts $out "$index $position [$flop getName]"
    incr position
  }
  puts "chain $index: [llength $chain] flops"
  incr total [llength $chain]
  incr index
}
close $out
puts "eco chains: $total flops in $index chains of the start"
