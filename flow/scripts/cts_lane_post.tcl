# Lane clock tree completion

source [file join [file dirname [info script]] padding.tcl]
set block [ord::get_db_block]

# Find the leaf nets of the ungated tree
# Only buffers are followed, so a leaf net carries the root's phase and no clock gate.
set leaf_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set has_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      set has_register 1
    }
  }
  if {$has_register} {
    lappend leaf_nets $net
  }
}
if {[llength $leaf_nets] == 0} {
  error "cts_lane_post: the clock tree has no leaf net with registers"
}

# Hang each SRAM on the register tree
# A buffer of the leaf buffers' kind is placed beside each macro's clock pins and fed from the net
# that feeds the nearest ungated leaf buffer. The macro is then clocked at the same level as the
# registers, without a long leaf wire across the lane.
set dbu [$block getDefUnits]
set leaf_buffers {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaf_buffers [$iterm getInst]
    }
  }
}
set sram_pins [dict create]
foreach entry $::lane_sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend sram_pins $inst_name $pin_name
}
set index 0
dict for {inst_name pin_names} $sram_pins {
  set macro [$block findInst $inst_name]
  set macro_box [$macro getBBox]
  set pin_box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Find the nearest leaf buffer
  set nearest NULL
  set nearest_distance 0
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set feed_net [[$nearest findITerm A] getNet]

  # Place the new buffer in the channel in front of the pins
  set gap [expr {int(3.0 * $dbu)}]
  if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMax] + $gap}]
  } else {
    set x [expr {[$macro_box xMin] - $gap - [[$nearest getMaster] getWidth]}]
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$index"]
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $sram_net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $sram_net
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts_lane_post: %s %s from %s, %.1f um from the nearest leaf buffer" $inst_name \
    [join $pin_names ,] [$feed_net getName] [expr {double($nearest_distance) / $dbu}]]
  incr index
}
global_connect

# Time with the built tree
# Port delays follow the mean clock arrival, so the constraints are read again now that the
# tree exists.
set ::clock_tree_built 1
source $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
