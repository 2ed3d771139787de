# Top floorplan completion

# Move each lane whose vertical-layer pins miss the top's tracks
# The lane's clk pin is on M5, 0.012 um off the lane's own track origin. Mirrored about the y
# axis, it lands half an M5 pitch off the top's tracks, where the router finds no access point.
# Such a lane moves by that half pitch toward the central region, which keeps its gaps within
# 0.024 um of their planned width.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pme_lane"} {
    continue
  }
  set shift 0
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
          continue
        }
        set pin_box [$iterm getBBox]
        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
        set offset [expr {($centre - $origin) % $step}]
        if {$offset == 0} {
          continue
        }
        set lane_centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        set shift [expr {$lane_centre < $die_centre ? $step - $offset : -$offset}]
        puts "top_lane_tracks: [$inst getName]/[[$iterm getMTerm] getName] is [expr {double($offset) / $dbu}] um off the [$layer getName] tracks"
      }
    }
  }
  if {$shift == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [expr {double($x + $shift) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  puts [format "top_lane_tracks: %s moved by %.3f um" [$inst getName] [expr {double($shift) / $dbu}]]
}

# Keep logic out of the channels beside the lanes
# The outer lanes' buses and the APB bus run through the north and south channels and the
# gaps. Logic that the placer puts there takes the tracks at the channel corners, where global
# routing then overflows. Soft blockages keep the placer out and still let repair put its
# buffers there.
set lane_boxes {}
set store_boxes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    pme_lane { lappend lane_boxes [$inst getBBox] }
    fakeram_256x128 { lappend store_boxes [$inst getBBox] }
  }
}
if {[llength $lane_boxes] != 4 || [llength $store_boxes] == 0} {
  error "top_floorplan_post: expected four lanes and the store macros"
}

# Take the channels and the central region from the placed lanes and store
set channel [tcl::mathfunc::min {*}[lmap box $lane_boxes {expr {[$box yMin] - [$die yMin]}}]]
set lane_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lane_boxes]
set gap [expr {[[lindex $lane_boxes 1] xMin] - [[lindex $lane_boxes 0] xMax]}]
set centre_x0 [tcl::mathfunc::min {*}[lmap box $store_boxes {$box xMin}]]
set centre_x1 [tcl::mathfunc::max {*}[lmap box $store_boxes {$box xMax}]]
puts [format "top_floorplan_post: channel %.3f um, gap %.3f um, central region %.3f to %.3f um" \
  [expr {double($channel) / $dbu}] [expr {double($gap) / $dbu}] [expr {double($centre_x0) / $dbu}] [expr {double($centre_x1) / $dbu}]]
set blockages 0
foreach {x0 x1} [list [$die xMin] $centre_x0 $centre_x1 [$die xMax]] {
  foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $channel}] [expr {[$die yMax] - $channel}] [$die yMax]] {
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
    incr blockages
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pme_lane"} {
    continue
  }
  set box [$inst getBBox]
  foreach {x0 x1} [list [expr {[$box xMin] - $gap}] [$box xMin] [$box xMax] [expr {[$box xMax] + $gap}]] {
    set x0 [expr {max($x0, [$die xMin])}]
    set x1 [expr {min($x1, [$die xMax])}]
    if {$x1 > $x0} {
      [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]] setSoft
      incr blockages
    }
  }
}
puts "top_floorplan_post: $blockages soft placement blockages over the channels and gaps"
