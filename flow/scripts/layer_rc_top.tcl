# Top layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the power-only layers a resistance
# The kit leaves M8 and M9 without one, which stops the drop analysis. The value is the one
# that sign-off uses for them.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
