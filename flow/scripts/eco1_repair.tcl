# ECO 1 timing repair of the new cells

source $::env(SCRIPTS_DIR)/util.tcl
set eco_dir $::env(ECO1_DIR)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_dir/eco1_1_edit.odb
set block [ord::get_db_block]

# Time with the built tree
# The constraints are sourced as the base flow does once the tree is built, with its own
# additions: no setup from the test inputs, and a hold guard on the stream ports, which also
# covers the new marker ports. The guard is 10 ps on the outputs and 25 ps on the inputs: the
# engine's flat timing takes the stream inputs from a mean clock arrival about 12 ps earlier than
# the top alone does, and the ECO's cells on those paths must hold there too.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -min -25 [get_ports {spec_valid spec_first spec_data[*] field_ready}]
set_output_delay {*}[at_mean_arrival clk] -min -10 [get_ports {spec_ready field_valid field_first field_data[*]}]
write_sdc $eco_dir/eco1.sdc

# Read the new cells and touched nets
proc read_names {file} {
  set names {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    lappend names [lindex [split $line " "] 0]
  }
  close $in
  return $names
}
set added [read_names $eco_dir/added_cells.txt]
set touched [concat [read_names $eco_dir/touched_nets.txt] [read_names $eco_dir/changed_nets.txt]]

# Hold every other cell and net as it is
# Repair may then size the new cells and buffer the nets that they drive or read, and the base
# nets whose signal the ECO changed (those after a base gate that keeps its place but reads a new
# signal), and nothing else. The clock tree stays untouched.
set new_cells [dict create]
foreach name $added {
  dict set new_cells $name 1
}

# Note what the base already holds (spare cells, their tie nets and the port buffers)
set held_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
puts "eco1_repair: [llength $held_insts] cells and [llength $held_nets] nets held by the base"
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $new_cells [$inst getName]]}]
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
set open_nets 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    $net setDoNotTouch 0
    incr open_nets
  }
}
puts "eco1_repair: [llength $added] cells and $open_nets nets open to repair"

# Estimate the wires on a global route of every net
source_env_var_if_exists FASTROUTE_TCL
source [file join [file dirname [info script]] top_route_pre_grt.tcl]
global_route -congestion_report_file $eco_dir/congestion_repair.rpt -verbose
estimate_parasitics -global_routing

# Report the start
set hold_delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $hold_delay_cells
puts "eco1_repair: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew and load, then setup, then hold with the delay cells freed
set base_cells [dict create]
set base_locations [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] 1
  dict set base_locations [$inst getName] [$inst getLocation]
}
repair_design_helper
# Setup is repaired to 120 ps over the bar: this repair sees wires without coupling, and the
# crosstalk step after routing (reading (b) of the specification) finds up to about 150 ps more
# delay on the ECO's paths from the stream inputs, where it may only size and buffer the ECO's
# own cells and nets. With a margin of 60 ps the ECO top read -1.8 ps under (b) on the router's
# extraction, with 120 ps +5.9 ps (crosstalk run 7).
repair_timing_helper -setup -setup_margin 120
unset_dont_use $hold_delay_cells
repair_timing_helper -hold
set_dont_use $hold_delay_cells
puts "eco1_repair: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $eco_dir/repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $eco_dir/repair_hold.rpt

# Put back any base cell that the repair moved
# Timing repair may shift a held cell along its row, and the frozen placement keeps every base
# cell where it stood: on the top of release 1.3 it moved nine of them by one site.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_locations $name] && ![dict exists $new_cells $name]
      && [$inst getLocation] ne [dict get $base_locations $name]} {
    $inst setLocation {*}[dict get $base_locations $name]
    incr restored
  }
}
puts "eco1_repair: $restored base cells put back where they stood"

# Legalize the repair cells with every other cell locked
source [file join [file dirname [info script]] padding.tcl]
set repair_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend repair_cells [$inst getName]
    continue
  }
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  lappend locked [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Record the repair cells beside the cone cells
set out [open $eco_dir/repair_cells.txt w]
foreach name $repair_cells {
  puts $out "$name [[[$block findInst $name] getMaster] getName] repair"
}
close $out
puts "eco1_repair: [llength $repair_cells] repair cells added"

# Free the holds again, except the base's own
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
global_connect
write_db $eco_dir/eco1_2_repair.odb
