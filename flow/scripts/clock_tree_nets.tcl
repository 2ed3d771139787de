# Clock tree nets above the last buffer level

# Find every net that feeds a tree cell
# The router's clock range covers only nets that reach no clock pin of a register or macro. A net
# into a clock gate ends at a clock pin, so the router takes it for a leaf, and a net out of a
# gate was made by synthesis as a plain signal. Every net that feeds a buffer, inverter or clock
# gate of a tree is therefore collected and held to the clock layers one by one.
set ::clock_tree_nets {}
set tree_block [ord::get_db_block]
set tree_visited [dict create]
set tree_frontier {}
foreach port $::env(CLOCK_PORTS) {
  lappend tree_frontier [[$tree_block findBTerm $port] getNet]
}
while {[llength $tree_frontier] > 0} {
  set net [lindex $tree_frontier 0]
  set tree_frontier [lrange $tree_frontier 1 end]
  if {[dict exists $tree_visited [$net getName]]} {
    continue
  }
  dict set tree_visited [$net getName] 1
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        set feeds_tree 1
        lappend tree_frontier [$output getNet]
      }
    }
  }
  if {$feeds_tree} {
    lappend ::clock_tree_nets [$net getName]
  }
}
puts "clock_tree_nets: [llength $::clock_tree_nets] nets above the last buffer level"

# Hold them to the clock layers
# The per-net layer rule is a command of the router, kept in the tool layer.
if {[llength $::clock_tree_nets] > 0} {
  if {![info exists ::env(CLOCK_NET_LAYERS_TCL)]} {
    error "clock_tree_nets: CLOCK_NET_LAYERS_TCL must name the script that holds ::clock_tree_nets to the clock layers"
  }
  source $::env(CLOCK_NET_LAYERS_TCL)
}
