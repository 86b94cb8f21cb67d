# commands of the layout tool's own that the flow's scripts reach by these names

# The routed design takes on the new netlist: cells whose signal still serves stay, the rest come and go.
proc take_netlist {file} {
  update_netlist $file
}

proc repair_routed {args} {
  repair_routed_timing {*}$args
}

proc check_routed_wiring {} {
  set faults [check_wiring]
  if {$faults > 0} {
    error "$faults wiring faults"
  }
}
