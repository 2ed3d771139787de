# Top clock tree completion

source [file join [file dirname [info script]] padding.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the leaf drivers of the ungated register tree
# The tree's buffers and inverters are followed from the port, never a clock gate. The phase of
# each net is kept, because the tree also uses inverters. A leaf that reaches only idle spare flops
# is no register leaf, so the store macros stay aligned to the registers that write them.
set leaf_buffers {}
set root_net [[$block findBTerm clk] getNet]
set inverted [dict create [$root_net getName] 0]
set frontier [list $root_net]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set driver NULL
  set reaches_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set flip [regexp {INV} [$master getName]]
        dict set inverted [[$output getNet] getName] [expr {[dict get $inverted [$net getName]] ^ $flip}]
        lappend frontier [$output getNet]
      }
    } elseif {[regexp {^SDF} [$master getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
      set reaches_register 1
    }
  }
  if {$reaches_register && $driver ne "NULL"} {
    lappend leaf_buffers $driver
  }
}
if {[llength $leaf_buffers] == 0} {
  error "top_cts_post: the register tree has no leaf driver"
}

# Hang each store macro on the register tree, ahead of its registers
# A buffer of the leaf kind is placed in front of the macro's clock pin. It is fed from two
# levels above the nearest leaf buffer, so the macro is clocked about 40 ps before the registers
# that write it. The macro inputs need about 50 ps of hold, which would otherwise take about
# five hold buffers on each of its 270 inputs, and its paths have over 300 ps of setup slack.
set store_levels_up 2
set index 0
foreach entry $::top_sram_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set pin [$macro findITerm $pin_name]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Find the nearest leaf buffer
  set nearest NULL
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  # Walk up the tree to a net of the leaves' phase
  # The tree also uses inverters, so the walk goes on past an inverted net.
  set leaf_phase [dict get $inverted [[[$nearest findITerm Y] getNet] getName]]
  set feed_net [[$nearest findITerm A] getNet]
  set level 1
  while {$level < $store_levels_up || [dict get $inverted [$feed_net getName]] != $leaf_phase} {
    set upper NULL
    foreach iterm [$feed_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [[$iterm getInst] findITerm A]
      }
    }
    if {$upper eq "NULL" || [$upper getNet] eq "NULL"} {
      error "top_cts_post: no net of the leaves' phase above [$nearest getName]"
    }
    set feed_net [$upper getNet]
    incr level
  }

  # Place the new buffer beside the pin, outside the macro's halo
  set master [$nearest getMaster]
  if {![regexp {^BUF} [$master getName]]} {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  }
  set macro_box [$macro getBBox]
  set gap [expr {int(3.0 * $dbu)}]
  if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMax] + $gap}]
  } else {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $master "store_clock_buffer_$index"]
  set store_net [odb::dbNet_create $block "store_clock_$index"]
  $store_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $store_net
  $pin connect $store_net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "top_cts_post: %s/%s from %s, %d levels above the nearest leaf, %.1f um from it" $inst_name \
    $pin_name [$feed_net getName] $level [expr {double($nearest_distance) / $dbu}]]
  incr index
}
global_connect

# Time with the built tree
# Port delays follow the mean clock arrival, so the constraints are read again now.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Leave the test inputs out of setup
# The flow times scan_en and test_mode from the clock edge with no budget, which also asks
# setup of the scan enable's tree into the gated scan outputs and of test_mode into the APB
# outputs against the crossing bound. A tester changes both only between shift and capture, so
# their setup paths are left out here. Hold from them stays timed and repaired.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Guard the stream ports' hold
# Flat, the mean clock arrival that the port delays count from takes in the lanes' registers,
# which lie a few picoseconds behind the top's port registers once routed. The flow repairs the
# stream ports against an arrival 10 ps off in the direction that hurts hold, so that they also
# hold when the engine is timed flat: earlier for the inputs and later for the outputs.
set_input_delay {*}[at_mean_arrival clk] -min -10 [get_ports {spec_valid spec_data[*] field_ready}]
set_output_delay {*}[at_mean_arrival clk] -min -10 [get_ports {spec_ready field_valid field_data[*]}]
estimate_parasitics -placement

# Report the core domain's spread with the lanes' own latency
# The lane views give their internal clock latency as clock tree path arcs, which the
# internal latency option adds at the lane clock pins.
report_clock_latency -clock clk -include_internal_latency
report_clock_skew -clock clk -include_internal_latency

# Repair on a trial global route
# The placement estimate prices every wire at the platform's average layer, about twice the
# resistance of the M4 to M7 routes that the long nets along the channels take. Hold repaired on
# it read short again after global routing, where 1,526 more buffers went in. Setup and hold are
# therefore repaired on the parasitics of a global route, which the routing stage makes again.
global_route
estimate_parasitics -global_routing
source [file join [file dirname [info script]] hold_cells.tcl]
detailed_placement
check_placement -verbose
