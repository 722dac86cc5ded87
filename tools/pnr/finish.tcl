# Wiring check by metal

# Check the wires for opens, dead ends and rings
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  stop_flow "check_wiring finds $wiring_faults faults in the wiring"
}
