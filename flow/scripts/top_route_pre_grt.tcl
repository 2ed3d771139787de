# Top global route preparation

source [file join [file dirname [info script]] padding.tcl]

# Keep the clock trees on M5 to M7
# Both trees are held above M4 from the root to the last buffer level. Leaf nets stay free.
set_routing_layers -signal M2-M7 -clock M5-M7
source [file join [file dirname [info script]] clock_tree_nets.tcl]
