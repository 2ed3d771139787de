# Clock net layers in laypnr

# Hold the listed tree nets to the clock layers
# set_net_routing is laypnr's own command. Ways into the pins may leave the range.
set clock_layers "$::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set_net_routing -layers $clock_layers [get_nets $::clock_tree_nets]
puts "clock_net_layers: [llength $::clock_tree_nets] nets held to $clock_layers"
