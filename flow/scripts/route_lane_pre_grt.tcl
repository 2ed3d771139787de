# Lane global route preparation

source [file join [file dirname [info script]] padding.tcl]

# Free more of M6 for global routing
# Rows of wires cross the field macros' edges on M6 between the power straps, and the platform's
# reserve left five edges there one track short. The detailed router has those tracks.
set_global_routing_layer_adjustment M6 0.05

# Keep the clock tree above M4
# Every clock net from the root to the last buffer level must run on M5 and M6. Leaf nets stay free.
source [file join [file dirname [info script]] clock_tree_nets.tcl]
