# ECO 2 wiring check

# Check the wiring of the routed layout
# The ECO's route script sources this file (ECO2_WIRING_TCL) once the changed nets are routed. The
# router's own check finds opens, dead ends and rings by metal alone.
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "eco2_wiring: $wiring_faults faults in the wiring"
}
puts "eco2_wiring: no fault in the wiring"
