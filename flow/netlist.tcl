source [file join [file dirname [info script]] settings.tcl]

set netlist_db $layout_dir/06_detail_place.odb
if {[info exists ::env(NETLIST_DB)]} {
  set netlist_db $::env(NETLIST_DB)
}
set netlist_out [file rootname $netlist_db]
if {[info exists ::env(NETLIST_OUT)]} {
  set netlist_out $::env(NETLIST_OUT)
}
read_db $netlist_db

set block [ord::get_db_block]

# Taps, fill and decap have no function and no model, so the netlists leave them out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist_out.v

# The equivalence check compares the netlist without the scan outputs, which the RTL ties low.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 16} {
  error "found $removed scan outputs, not 16"
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist_out.equiv.v
