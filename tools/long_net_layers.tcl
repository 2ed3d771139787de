# Long net layers in laypnr

# Hold the outer lanes' nets to M4 to M7
# set_net_routing is laypnr's own command. The database keeps it, estimates and repairs price
# the nets on these layers, and the nets behind new repeaters take it over.
set_net_routing -layers M4-M7 [get_nets $::outer_lane_nets]
puts "long_net_layers: [llength $::outer_lane_nets] nets held to M4-M7"
