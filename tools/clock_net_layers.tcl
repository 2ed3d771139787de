# Clock net layers in laypnr

# Hold the listed tree nets to the clock layers
# set_net_routing is laypnr's own command. Ways into the pins may leave the range.
set clock_layers "$::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set clock_nets [get_nets $::clock_tree_nets]
if {[llength $clock_nets] != [llength $::clock_tree_nets]} {
  error "clock_net_layers: [llength $clock_nets] of [llength $::clock_tree_nets] tree nets found by name"
}
set_net_routing -layers $clock_layers $clock_nets
puts "clock_net_layers: [llength $clock_nets] nets held to $clock_layers"
