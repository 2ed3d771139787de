# Clock tree nets above the last buffer level

# Find the clock ports of the project's levels
# A hardened copy of a level carries its own tree behind its clock ports, so a net into such a
# pin lies above the last buffer level. Each level's name and clock ports are read through make
# from its configuration beside this one, with a clean environment so that this level's exported
# values do not stand in for another's.
set level_configs [glob -nocomplain [file join [file dirname [file dirname $::env(DESIGN_CONFIG)]] * config.mk]]
if {[llength $level_configs] == 0} {
  error "clock_tree_nets: no level configurations beside $::env(DESIGN_CONFIG)"
}
set ::level_clock_pins {}
foreach config $level_configs {
  set query [list env -i PATH=$::env(PATH) make -s --no-print-directory -f $config --eval {print-%: ; @echo $($*)}]
  set level_name [exec {*}$query print-DESIGN_NAME]
  foreach port [exec {*}$query print-CLOCK_PORTS] {
    lappend ::level_clock_pins $level_name/$port
  }
}
set ::level_clock_pins [lsort -unique $::level_clock_pins]
puts "clock_tree_nets: level clock pins $::level_clock_pins"

# Walk the trees from every clock port
# The router's clock range covers only nets that reach no clock pin of a register or macro. A net
# into a clock gate or a hardened level ends at a clock pin, so the router takes it for a leaf,
# and a net out of a gate was made by synthesis as a plain signal. Every net that feeds a buffer,
# inverter or clock gate of a tree, or a hardened level's clock pin, is therefore collected and
# held to the clock layers one by one. SRAM clock pins stay leaves.
set ::clock_tree_nets {}
set tree_block [ord::get_db_block]
set tree_visited [dict create]
set tree_frontier {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$tree_block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_tree_nets: no net on clock port $port"
  }
  lappend tree_frontier [$bterm getNet]
}
set block_feeds 0
while {[llength $tree_frontier] > 0} {
  set net [lindex $tree_frontier 0]
  set tree_frontier [lrange $tree_frontier 1 end]
  if {[dict exists $tree_visited [$net getName]]} {
    continue
  }
  dict set tree_visited [$net getName] 1
  set feeds_tree 0
  set feeds_block 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      if {"[$master getName]/[[$iterm getMTerm] getName]" in $::level_clock_pins} {
        set feeds_block 1
      }
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        set feeds_tree 1
        lappend tree_frontier [$output getNet]
      }
    }
  }
  if {$feeds_tree || $feeds_block} {
    lappend ::clock_tree_nets [$net getName]
  }
  incr block_feeds $feeds_block
}
puts "clock_tree_nets: [llength $::clock_tree_nets] nets above the last buffer level, $block_feeds of them into hardened level clock pins"

# Hold them to the clock layers
# The per-net layer rule is a command of the router, kept in the tool layer.
if {[llength $::clock_tree_nets] > 0} {
  if {![info exists ::env(CLOCK_NET_LAYERS_TCL)]} {
    error "clock_tree_nets: CLOCK_NET_LAYERS_TCL must name the script that holds ::clock_tree_nets to the clock layers"
  }
  source $::env(CLOCK_NET_LAYERS_TCL)
}
