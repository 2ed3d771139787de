# ECO 1 incremental routing and fill

source $::env(SCRIPTS_DIR)/util.tcl
set eco_dir $::env(ECO1_DIR)
# Both corners' libraries are read first, for the crosstalk repair after routing.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_dir/eco1_2_repair.odb
set block [ord::get_db_block]

proc read_names {file} {
  set names {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    lappend names [lindex [split $line " "] 0]
  }
  close $in
  return $names
}

# Find the nets to route anew
# Every net of a new cell, and every base net that gained or lost a pin, loses its wires.
set reroute [dict create]
foreach name [concat [read_names $eco_dir/added_cells.txt] [read_names $eco_dir/repair_cells.txt]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name [read_names $eco_dir/touched_nets.txt] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set reroute $name 1
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set out [open $eco_dir/rerouted_nets.txt w]
puts $out [join [lsort [dict keys $reroute]] "\n"]
close $out
puts "eco1_route: [dict size $reroute] nets to route, $destroyed of them had wires"

# Route globally with the base flow's layers
source_env_var_if_exists FASTROUTE_TCL
source [file join [file dirname [info script]] top_route_pre_grt.tcl]
global_route -congestion_report_file $eco_dir/congestion_route.rpt -verbose

# Route in detail
# Nets that kept their wires are taken as they are. The router may still push neighbours aside
# where a new wire needs the room.
set route_args [list -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the new wires and route again where that changed them
set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
set rounds 0
while {$antennas > 0 && $rounds < 3} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
  set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
  incr rounds
}
puts "eco1_route: $antennas antenna violations after $rounds repair rounds"
if {$antennas > 0} {
  error "eco1_route: antenna violations remain"
}

# Repair the ECO's cells under the crosstalk model
# The step lies in the tool layer (ECO1_XTALK_TCL). It sizes and buffers only the ECO's cells and
# their nets, routes what it changed and checks antennas again.
if {![env_var_exists_and_non_empty ECO1_XTALK_TCL]} {
  error "eco1_route: ECO1_XTALK_TCL names no crosstalk repair step"
}
source $::env(ECO1_XTALK_TCL)
set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
if {$antennas > 0} {
  error "eco1_route: antenna violations after the crosstalk repair"
}
write_db $eco_dir/eco1_3_route.odb

# Put the base fill back
# Each filler that no cell now covers returns under its own name and place, and the gaps that the
# new cells left are filled anew.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y spans} $rows {
  dict set rows $y [lsort -integer -index 0 $spans]
}
set restored 0
set dropped 0
set dropped_out [open $eco_dir/dropped_fillers.txt w]
set in [open $eco_dir/fillers.txt]
set db [ord::get_db]
while {[gets $in line] >= 0} {
  lassign [split $line " "] name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span span_min span_max
      if {$span_min >= $x_max} {
        break
      }
      if {$span_max > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    puts $dropped_out "$name $master_name"
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $in
close $dropped_out
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco1_route: $restored base fillers restored, $dropped under new cells"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
