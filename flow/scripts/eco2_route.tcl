# ECO 2 metal-only routing

source $::env(SCRIPTS_DIR)/util.tcl
set eco_dir $::env(ECO2_DIR)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_dir/eco2_2_repair.odb
set block [ord::get_db_block]

proc read_names {file} {
  set names {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[llength $line] > 0} {
      lappend names [lindex $line 0]
    }
  }
  close $in
  return $names
}

# Record every cell as it stands
proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set before [cell_table $block]

# Find the nets to route anew
# Every net that gained or lost a pin in the rewiring or the repair loses its wires, so that no
# old wire still reaches a pin that now belongs to another net.
set reroute [dict create]
foreach name [read_names $eco_dir/touched_nets.txt] {
  dict set reroute $name 1
}
set in [open $eco_dir/repair_spares.txt]
while {[gets $in line] >= 0} {
  if {[llength $line] == 4} {
    dict set reroute [lindex $line 2] 1
    dict set reroute [lindex $line 3] 1
    set tie "spare_[lindex [split [lindex $line 0] _] 1]_zero"
    dict set reroute $tie 1
  }
}
close $in

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Route the changed nets globally, in an incremental session on the routed layout
source_env_var_if_exists FASTROUTE_TCL
source [file join [file dirname [info script]] top_route_pre_grt.tcl]
source [file join [file dirname [info script]] eco2_long_nets.tcl]
global_route -start_incremental
set destroyed [destroy_wires [dict keys $reroute]]
global_route -end_incremental
puts "eco2_route: [dict size $reroute] nets to route, $destroyed of them had wires"

# Route in detail, metal only
# The router's own antenna cure must keep to metal, because a diode or repeater would add a cell.
# The tool layer gives that option in DETAILED_ROUTE_ARGS. Where the router stops on a pin without
# access (DRT-1231) on a net that was not touched, that net's wires go too and the route is run
# again.
if {![env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  error "eco2_route: DETAILED_ROUTE_ARGS gives no metal-only antenna cure"
}
set route_args [list -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)]
set attempts 0
while {[catch {detailed_route {*}$route_args} message]} {
  incr attempts
  if {![string match *DRT-1231* $message] || $attempts > 3} {
    error "eco2_route: $message"
  }
  set more {}
  foreach word [regexp -all -inline {[^\s,;'"()]+} $message] {
    if {[$block findNet $word] ne "NULL"} {
      lappend more $word
    }
    set inst [$block findInst [lindex [split $word /] 0]]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend more [[$iterm getNet] getName]
        }
      }
    }
  }
  if {[llength $more] == 0} {
    error "eco2_route: DRT-1231 names no net of the design: $message"
  }
  foreach name $more {
    dict set reroute $name 1
  }
  global_route -start_incremental
  destroy_wires $more
  global_route -end_incremental
  puts "eco2_route: DRT-1231, [llength $more] more nets routed anew"
}

# Check the result
set unrouted {}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "eco2_route: [llength $unrouted] changed nets have no wires, such as [lrange $unrouted 0 4]"
}
set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
if {$antennas > 0} {
  error "eco2_route: $antennas antenna violations, which a metal-only change may not cure with cells"
}
if {![env_var_exists_and_non_empty ECO2_WIRING_TCL]} {
  error "eco2_route: ECO2_WIRING_TCL names no wiring check"
}
source $::env(ECO2_WIRING_TCL)
set after [cell_table $block]
if {$after ne $before} {
  error "eco2_route: the routing changed the cells"
}

set out [open $eco_dir/rerouted_nets.txt w]
puts $out [join [lsort [dict keys $reroute]] "\n"]
close $out
puts "eco2_route: [dict size $reroute] nets routed anew, [dict size $after] cells as they were"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
