# The router's window-aware crosstalk model, for reading (b) of the crosstalk timing
#
# Sourced by scripts/xtalk_timing.tcl after the constraints, in laypnr, with XT_AIM_COUPLING set
# to 1 or 2. Every factor of set_signoff_aim but the coupling is set to what the sign-off
# command's plain tables give: late and early data at 1, no stacked-input, port-growth, pin or
# cover terms. The fitted terms, which have no basis in the wires, are off; the crosstalk terms
# are on; the layout parts are off, so virtual clocks and ports stay as the constraints give
# them. At coupling 1 the model should then give sign-off's slack, and at 2 it differs from it
# by the coupling alone. The aim is kept in the database, so this runs only on copies that no
# flow stage reads.

set coupling $::env(XT_AIM_COUPLING)
if {$coupling ni {1 2}} {
  error "XT_AIM_COUPLING is $coupling, not 1 or 2"
}
set_signoff_parts -layout 0 -noise_cures 0 -fitted_terms 0 -crosstalk_terms 1
set_signoff_aim -share 1 -early 1 -coupling $coupling -stacks 0 -ports 0 -pins 0 -cover 1
puts "xtalk_aim: set_signoff_aim -share 1 -early 1 -coupling $coupling -stacks 0 -ports 0 -pins 0 -cover 1, fitted terms off, crosstalk terms on"
