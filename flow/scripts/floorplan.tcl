# Macro placement

set block [ord::get_db_block]
set ::floorplan_dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $::floorplan_dbu}]
set core_y0 [expr {double([$core yMin]) / $::floorplan_dbu}]
set core_x1 [expr {double([$core xMax]) / $::floorplan_dbu}]
set core_y1 [expr {double([$core yMax]) / $::floorplan_dbu}]
set ::floorplan_site 0.054

# Place the one macro whose name matches a pattern
# Names are matched without the escapes that the database keeps before brackets. Each location
# is snapped down to the site grid, or to a coarser pitch where one is given, so that the cut
# rows beside the macro stay whole.
proc place_by_name {pattern x y orient {pitch {}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp -- $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected one"
  }
  set inst [lindex $found 0]
  if {$pitch eq {}} {
    set pitch $::floorplan_site
  }
  set x [expr {floor($x / $pitch + 1e-6) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

  # Move the macro onto the tracks of its horizontal pins
  # The router finds no access point on a pin between two tracks. The lane core starts 1.08 um
  # up, half an M4 pitch off the SRAM pins, so the macro moves by the remainder, toward the
  # inside of the core.
  set shift [pin_track_shift $inst]
  if {$shift != 0} {
    set y [expr {$y + $shift}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
  set box [$inst getBBox]
  puts [format "floorplan: %-45s %-4s %8.3f %8.3f to %8.3f %8.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $::floorplan_dbu}] [expr {double([$box yMin]) / $::floorplan_dbu}] \
    [expr {double([$box xMax]) / $::floorplan_dbu}] [expr {double([$box yMax]) / $::floorplan_dbu}]]
  return $inst
}

# Distance in um that puts a placed macro's horizontal pins on their tracks
proc pin_track_shift {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {($centre - $origin) % $step}]
    if {$offset == 0} {
      return 0
    }
    set core [$block getCoreArea]
    if {[[$inst getBBox] yMax] + $step - $offset > [$core yMax]} {
      return [expr {-double($offset) / $::floorplan_dbu}]
    }
    return [expr {double($step - $offset) / $::floorplan_dbu}]
  }
  return 0
}

proc master_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / $::floorplan_dbu}]
}

switch $::env(DESIGN_NAME) {
  pme_lane {
    # Field macros along the south edge
    # The native pins are on the west side, so MY turns them east, toward the pipeline and the bus
    # edge. The 10 um channel in front of each macro holds its hold buffers.
    set channel 10.0
    set x $core_x0
    foreach component {0 1 2} {
      set inst [place_by_name "^u_field_store\\.g_macro\\\[$component\\\]\\." $x $core_y0 MY]
      set field_x($component) [expr {double([[$inst getBBox] xMin]) / $::floorplan_dbu}]
      set x [expr {$field_x($component) + [master_width $inst] + $channel}]
    }

    # Keep the placer off the pin face of field macro 2
    # Its pins face the logic, and the M6 rows that cross all three macros drop to the logic
    # there too. The global router found that strip over capacity while cells stood in it. A
    # soft blockage leaves the tap cells and the repair's buffers free to stand there.
    set box [$inst getBBox]
    set strip [expr {int(4.0 * $::floorplan_dbu)}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] [$box xMax] [$box yMin] \
      [expr {[$box xMax] + $strip}] [$box yMax]]
    $blockage setSoft

    # Transpose macros along the north edge, above field macros 0 and 1
    # They stand on a 0.432 um grid, the common period of the sites and the M5 tracks, so that
    # the router reaches the pins of both banks alike. Off that grid the vias onto bank 0's M4
    # pins came too close to the ends of its supply bars. Each is rounded up onto the grid, so
    # that bank 0 stays inside the core. The region above field macro 2 is left to the logic.
    set pitch 0.432
    foreach bank {0 1} column {0 1} {
      set height [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getHeight]) / $::floorplan_dbu}]
      set x [expr {ceil($field_x($column) / $pitch - 1e-6) * $pitch}]
      place_by_name "^u_transpose\\.g_bank\\\[$bank\\\]\\." $x [expr {$core_y1 - $height}] MY $pitch
    }
  }

  catawba_pme {
    # Lanes from west to east
    # Lanes 2 and 3 are mirrored so that every lane's bus edge faces the central region. The
    # lane outline and the gaps are whole multiples of 1.728 um, the common pitch of the sites and
    # of the M1 to M7 tracks, so a mirrored lane keeps its pins on the top's tracks.
    set lane_gap 10.368
    set channel 11.904
    set centre_width 96.768
    set lane_width [expr {[[[ord::get_db] findMaster pme_lane] getWidth] / double($::floorplan_dbu)}]
    set x $core_x0
    foreach lane {0 1} {
      place_by_name "^u_lane$lane\$" $x [expr {$core_y0 + $channel}] R0
      set x [expr {$x + $lane_width + $lane_gap}]
    }
    set centre_x0 $x
    set centre_x1 [expr {$x + $centre_width}]
    set x [expr {$centre_x1 + $lane_gap}]
    foreach lane {2 3} {
      place_by_name "^u_lane$lane\$" $x [expr {$core_y0 + $channel}] MY
      set x [expr {$x + $lane_width + $lane_gap}]
    }

    # Spectrum store in the central region, just above the south channel
    # Store macros 0 and 1 face east, and macro 2 faces west across the ik stage.
    set store_y [expr {$core_y0 + $channel}]
    set store_channel 10.0
    set inst [place_by_name {^u_store\.g_macro\[0\]\.} $centre_x0 $store_y MY]
    set x [expr {$centre_x0 + [master_width $inst] + $store_channel}]
    set inst [place_by_name {^u_store\.g_macro\[1\]\.} $x $store_y MY]
    place_by_name {^u_store\.g_macro\[2\]\.} [expr {$centre_x1 - [master_width $inst]}] $store_y R0
  }

  default {
    error "floorplan: no macro plan for $::env(DESIGN_NAME)"
  }
}
