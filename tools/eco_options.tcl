# A metal-only ECO must add no cell, and laypnr's detailed route cures antennas with diodes or repeaters unless it
# is held to metal bridges.
set ::eco_route_options {-bridge_antennas}

# opens, dead ends and rings on the routed nets, by laypnr's own check
proc wiring_faults {} {
  return [check_wiring]
}
