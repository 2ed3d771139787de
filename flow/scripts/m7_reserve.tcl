# Reserved M7 tracks

# Block every fourth M7 track of the die's grid
# These tracks carry chip nets between the two neighbours, so the engine may draw nothing on
# them. The obstruction is one wire wide and runs the whole height of the die.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
  error "m7_reserve: the die has no M7 tracks"
}
lassign [$grid getGridPatternX 0] ::m7_origin track_count ::m7_step
set ::m7_half_width [expr {[$layer getWidth] / 2}]
set reserved 0
for {set track 0} {$track < $track_count} {incr track 4} {
  set x [expr {$::m7_origin + $track * $::m7_step}]
  odb::dbObstruction_create $block $layer [expr {$x - $::m7_half_width}] [$die yMin] \
    [expr {$x + $::m7_half_width}] [$die yMax]
  incr reserved
}
set dbu [$block getDefUnits]
puts "m7_reserve: $reserved of $track_count M7 tracks reserved, every [expr {4.0 * $::m7_step / $dbu}] um from x [expr {double($::m7_origin) / $dbu}]"

# Check the supply wiring against them
# A supply wire or via may not overlap the wire footprint of any reserved track.
proc m7_clash {x0 x1} {
  set period [expr {4 * $::m7_step}]
  set first [expr {int(floor(double($x0 - $::m7_origin - $::m7_half_width) / $period))}]
  set last [expr {int(ceil(double($x1 - $::m7_origin + $::m7_half_width) / $period))}]
  for {set index $first} {$index <= $last} {incr index} {
    set x [expr {$::m7_origin + $index * $period}]
    if {$x0 < $x + $::m7_half_width && $x1 > $x - $::m7_half_width} {
      return 1
    }
  }
  return 0
}

set supply_shapes 0
set clashes 0
set off_track 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set is_via [$sbox isVia]
      if {$is_via} {
        set boxes [$sbox getViaBoxes]
      } else {
        set boxes [list $sbox]
      }
      foreach box $boxes {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        incr supply_shapes
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {!$is_via && (($centre - $::m7_origin) % $::m7_step != 0 || [$box getDX] != 2 * $::m7_half_width)} {
          incr off_track
        }
        if {[m7_clash [$box xMin] [$box xMax]]} {
          incr clashes
          if {$clashes <= 5} {
            puts "m7_reserve: [$net getName] on a reserved track at x [expr {double([$box xMin]) / $dbu}] y [expr {double([$box yMin]) / $dbu}]"
          }
        }
      }
    }
  }
}
puts "m7_reserve: $supply_shapes supply shapes on M7, $clashes on reserved tracks, $off_track lines off the track grid or wider than a track"
if {$clashes > 0 || $off_track > 0} {
  error "m7_reserve: supply wiring breaks the M7 track rule"
}
