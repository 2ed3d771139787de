# Lane global route preparation

source [file join [file dirname [info script]] padding.tcl]

# Free more of M6 for global routing
# Rows of wires cross the field macros' edges on M6 between the power straps, and the platform's
# reserve left five edges there one track short. The detailed router has those tracks.
set_global_routing_layer_adjustment M6 0.05

# Keep the clock tree above M4
# Every clock net from the root to the last buffer level must run on M5 and M6. The router's
# clock range covers only nets that reach no register, so the nets that feed tree buffers and
# clock gates are also held to it one by one. Leaf nets stay free.
set block [ord::get_db_block]
set tree_nets {}
set visited [dict create]
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set feeds_tree 1
        lappend frontier [$output getNet]
      }
    }
  }
  if {$feeds_tree} {
    lappend tree_nets [$net getName]
  }
}
set_net_routing -layers M5-M6 [get_nets $tree_nets]
puts "route_lane_pre_grt: [llength $tree_nets] clock tree nets held to M5 and M6"
