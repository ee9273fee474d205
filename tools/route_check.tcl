# Last checks of the wiring for flow/droute.tcl, with the router's own commands
set markers [finish_route]
puts "router markers left: $markers"
set wiring_faults [check_wiring]
puts "wiring faults: $wiring_faults"
if {$markers > 0 || $wiring_faults > 0} {
  error "the routed design has $markers router markers and $wiring_faults wiring faults"
}
