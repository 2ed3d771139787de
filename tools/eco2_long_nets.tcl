# ECO 2 long net layers in laypnr

# Hold ECO 2's long rewired nets to M4 to M7
# set_net_routing is laypnr's own command. The global route, the estimates and the detailed route
# of the stage all keep to it.
if {[llength $::eco2_long_nets] > 0} {
  set_net_routing -layers M4-M7 [get_nets $::eco2_long_nets]
}
puts "eco2_long_nets: [llength $::eco2_long_nets] nets held to M4-M7"
