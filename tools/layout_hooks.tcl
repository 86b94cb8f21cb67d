# commands of the layout tool's own that the flow's scripts reach by these names

# The routed design takes on the new netlist: cells whose signal still serves stay, the rest come and go.
proc take_netlist {file} {
  update_netlist $file
}

proc repair_routed {args} {
  repair_routed_timing {*}$args
}

# A ring of wire that the router leaves on a net is opened by finish_route, which also mends the markers left, and
# the wiring is checked again. A route with no fault is left as it is.
proc check_routed_wiring {} {
  set faults [check_wiring -verbose]
  if {$faults > 0} {
    puts "wiring: $faults faults after routing, mended by finish_route"
    finish_route
    set faults [check_wiring -verbose]
  }
  if {$faults > 0} {
    error "$faults wiring faults"
  }
}
