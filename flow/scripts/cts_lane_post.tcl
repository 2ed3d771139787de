# Lane clock tree completion

source [file join [file dirname [info script]] padding.tcl]
set block [ord::get_db_block]

# Find the leaf nets of the ungated tree
# Only buffers are followed, so a leaf net carries the root's phase and no clock gate. Idle spare
# flops are not counted: their leaves reach all over the lane, and the macros would otherwise be
# aligned to a spare's branch instead of the registers that read and write them.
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
    } elseif {[regexp {^(SDF|DFF)} [$master getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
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
# Each macro gets a BUFx12f of its own in front of its clock pins, so that the long wire carries
# only a buffer's input and the strong buffer drives the macro's clock pins (25 fF each) in about
# 30 ps. The macros' buffers are fed by one BUFx12f of their own, placed amid them and fed from
# the net three levels above the one that feeds the nearest ungated leaf buffer. The macros are
# then clocked about 10 ps ahead of the registers at FF, which gives their inputs part of the
# 50 ps of input hold that the macros need (run record "Lane run 9: placed-cell recovery"). Fed
# one level above, as in release 1.0, they were clocked 15 to 25 ps after the registers, and hold
# repair put 1,431 buffers on their inputs.
# The four arrangements before that are in the run record "Lane run 8: SRAM clocks and output
# buffers at their pins". A small buffer at each macro clocked the far transpose bank 130 ps
# late, and feeding the macros' buffers straight from a leaf's feed net made that net's own
# registers 20 ps later.
set sram_levels_up 3
set sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$sram_clock_master eq "NULL"} {
  error "cts_lane_post: no BUFx12f_ASAP7_75t_L master"
}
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
set sram_feeds [dict create]
dict for {inst_name pin_names} $sram_pins {
  set macro [$block findInst $inst_name]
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
  # Walk up the tree from the leaf's feed net
  set feed_net [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $sram_levels_up} {incr level} {
    set upper NULL
    foreach iterm [$feed_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq "NULL" || ![regexp {^BUF} [[$upper getMaster] getName]]} {
      error "cts_lane_post: no tree buffer $level levels above [$nearest getName]"
    }
    set feed_net [[$upper findITerm A] getNet]
  }

  # Place the new buffer in the channel in front of the pins
  set macro_box [$macro getBBox]
  set gap [expr {int(3.0 * $dbu)}]
  if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMax] + $gap}]
  } else {
    set x [expr {[$macro_box xMin] - $gap - [$sram_clock_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $sram_clock_master "sram_clock_buffer_$index"]
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $sram_net setSigType CLOCK
  dict lappend sram_feeds [$feed_net getName] $buffer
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

# One root buffer amid the macros' buffers for each feed net
set index 0
dict for {feed_name buffers} $sram_feeds {
  set sum_x 0
  set sum_y 0
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set root [odb::dbInst_create $block $sram_clock_master "sram_clock_root_$index"]
  set root_net [odb::dbNet_create $block "sram_clock_trunk_$index"]
  $root_net setSigType CLOCK
  [$root findITerm A] connect [$block findNet $feed_name]
  [$root findITerm Y] connect $root_net
  foreach buffer $buffers {
    [$buffer findITerm A] connect $root_net
  }
  $root setLocation [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}]
  $root setPlacementStatus PLACED
  puts "cts_lane_post: sram_clock_root_$index from $feed_name feeds [llength $buffers] macro clock buffers"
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
source [file join [file dirname [info script]] hold_cells.tcl]
detailed_placement
check_placement -verbose
