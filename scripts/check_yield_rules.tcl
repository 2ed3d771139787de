# Yield-rule report
#
# Run in openroad: openroad -exit -no_init scripts/check_yield_rules.tcl
# Environment: YIELD_DB (a .odb) or YIELD_DEF with YIELD_LEFS (technology LEF
# first), YIELD_LEVEL (a name for the report), YIELD_STAGE (placed or routed),
# YIELD_CLOCK_PORTS (the level's clock ports, every one a root),
# YIELD_BLOCK_CLOCK_PINS (MASTER/PIN of each clock port of the project's levels),
# YIELD_REPORT (output file).
# Exit status 0 only when every rule that the stage allows was evaluated and
# holds. A rule that cannot be evaluated counts as a failure.

set level [expr {[info exists ::env(YIELD_LEVEL)] ? $::env(YIELD_LEVEL) : "design"}]
set stage [expr {[info exists ::env(YIELD_STAGE)] ? $::env(YIELD_STAGE) : "routed"}]
set report_file [expr {[info exists ::env(YIELD_REPORT)] ? $::env(YIELD_REPORT) : ""}]

# Lower-layer wire allowed at each pin of a non-leaf clock net, for the via
# stack and the short jog that pin access needs.
set pin_access_um 0.30
set clock_min_layer M5
set reserve_layer M7
set reserve_every 4

set lines {}
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}
proc write_report {} {
  global lines report_file
  if {$report_file ne ""} {
    set out [open $report_file w]
    puts $out [join $lines "\n"]
    close $out
  }
}
proc fail_now {text} {
  say "ERROR: $text"
  say "YIELD RULES FAIL"
  write_report
  exit 1
}

# Load the design
if {[info exists ::env(YIELD_DB)]} {
  read_db $::env(YIELD_DB)
} elseif {[info exists ::env(YIELD_DEF)]} {
  if {![info exists ::env(YIELD_LEFS)]} {
    fail_now "YIELD_DEF needs YIELD_LEFS"
  }
  foreach lef $::env(YIELD_LEFS) {
    read_lef $lef
  }
  read_def $::env(YIELD_DEF)
} else {
  fail_now "give YIELD_DB or YIELD_DEF"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_now "no block in the database"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set spare_count 0
foreach inst [$block getInsts] {
  incr spare_count [string match spare_* [$inst getName]]
}
say "yield rules: level $level, stage $stage, [llength [$block getInsts]] instances, $spare_count of them spare cells"

set violations 0
set not_run 0

# Rule 1: clock nets from the root to the last buffer level on M5 and above

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      incr count
    }
  }
  return $count
}

# Wire shapes of a net as layer and box
# A via whose definition cannot be found is counted, so that the verdict fails rather than
# leaving that wire out.
set unparsed_shapes 0
proc wire_shapes {wire} {
  global unparsed_shapes
  set result {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          incr unparsed_shapes
          continue
        }
        set boxes [$via getBoxes]
        set left [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
        set bottom [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
        set dx [expr {[$shape xMin] - $left}]
        set dy [expr {[$shape yMin] - $bottom}]
        foreach box $boxes {
          set box_layer [$box getTechLayer]
          if {$box_layer ne "NULL"} {
            lappend result [list $box_layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] 0]
          }
        }
      } elseif {[$shape getTechLayer] eq "NULL"} {
        incr unparsed_shapes
      } else {
        lappend result [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getLength]]
      }
    }
  }
  return $result
}

proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} $name]
}

# Clock pins of hardened blocks
# A block that is one of the project's levels has its own tree behind its clock ports, so a net
# into such a pin lies above the last buffer level and is judged. SRAM clock pins stay leaves.
if {![info exists ::env(YIELD_BLOCK_CLOCK_PINS)] || [llength $::env(YIELD_BLOCK_CLOCK_PINS)] == 0} {
  fail_now "YIELD_BLOCK_CLOCK_PINS names no clock port of the project's levels"
}
set block_clock_pins $::env(YIELD_BLOCK_CLOCK_PINS)
proc is_block_clock_pin {iterm} {
  global block_clock_pins
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] && "[$master getName]/[[$iterm getMTerm] getName]" in $block_clock_pins}]
}
set hardened_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[is_block_clock_pin $iterm]} {
      lappend hardened_pins $iterm
    }
  }
}

# Walk each root
if {![info exists ::env(YIELD_CLOCK_PORTS)] || [llength $::env(YIELD_CLOCK_PORTS)] == 0} {
  fail_now "YIELD_CLOCK_PORTS names no clock port of level $level"
}
set clock_layer_level [[$tech findLayer $clock_min_layer] getRoutingLevel]
set reached_pins [dict create]
set visited [dict create]
foreach clock_port $::env(YIELD_CLOCK_PORTS) {
  set root_bterm [$block findBTerm $clock_port]
  if {$root_bterm eq "NULL"} {
    say "rule clock_layers: root $clock_port: NOT RUN, no such port"
    incr not_run
    continue
  }
  if {[$root_bterm getNet] eq "NULL"} {
    say "rule clock_layers: root $clock_port: NOT RUN, the port has no net"
    incr not_run
    continue
  }
  set nonleaf_nets {}
  set tree_cells [dict create]
  set block_pins 0
  set frontier [list [$root_bterm getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_block_clock_pin $iterm]} {
        set drives_tree 1
        dict set reached_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
        incr block_pins
        continue
      }
      if {![is_tree_cell $inst]} {
        continue
      }
      # Skip dummy loads, whose outputs drive nothing
      foreach out [$inst getITerms] {
        set out_net [$out getNet]
        if {[$out isOutputSignal] && $out_net ne "NULL" && [llength [$out_net getITerms]] > 1} {
          set drives_tree 1
          dict set tree_cells [$inst getName] 1
          lappend frontier $out_net
        }
      }
    }
    if {$drives_tree} {
      lappend nonleaf_nets $net
    }
  }

  if {[dict size $tree_cells] == 0 && $block_pins == 0} {
    if {$stage eq "placed"} {
      say "rule clock_layers: root $clock_port: NOT APPLICABLE at stage placed, no clock tree yet"
    } else {
      say "rule clock_layers: root $clock_port: NOT RUN, no clock tree below the port"
      incr not_run
    }
    continue
  }

  # Measure the wire below the clock layers
  set bad_nets 0
  set unrouted 0
  set low_total_um 0.0
  set worst_um 0.0
  set worst_net ""
  foreach net $nonleaf_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    set low_dbu 0
    foreach shape [wire_shapes $wire] {
      lassign $shape shape_layer x0 y0 x1 y1 length
      set routing_level [$shape_layer getRoutingLevel]
      if {$routing_level > 0 && $routing_level < $clock_layer_level} {
        incr low_dbu $length
      }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set low_um [expr {double($low_dbu) / $dbu}]
    set low_total_um [expr {$low_total_um + $low_um}]
    if {$low_um > $worst_um} {
      set worst_um $low_um
      set worst_net [$net getName]
    }
    if {$low_um > $pins * $pin_access_um} {
      incr bad_nets
      if {$bad_nets <= 10} {
        say "  clock net [$net getName]: [format %.2f $low_um] um below $clock_min_layer for $pins pins"
      }
    }
  }
  say "rule clock_layers: root $clock_port: [llength $nonleaf_nets] non-leaf clock nets, [dict size $tree_cells] tree cells,\
    $block_pins hardened block clock pins, $bad_nets over the pin allowance, $unrouted unrouted,\
    [format %.2f $low_total_um] um below $clock_min_layer, worst [format %.2f $worst_um] um ($worst_net)"
  if {$unrouted > 0 && $stage eq "routed"} {
    incr violations $unrouted
  }
  incr violations $bad_nets
}

# Hold every hardened clock pin to a root
set unreached 0
foreach iterm $hardened_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $reached_pins $name]} {
    incr unreached
    say "  hardened block clock pin $name: reached from no root"
  }
}
say "rule clock_layers: [llength $hardened_pins] hardened block clock pins, $unreached reached from no root"
incr violations $unreached

# Rule 2: one site of padding beside every cell with five or more signal pins

set rows [$block getRows]
if {[llength $rows] == 0} {
  say "rule padding: NOT RUN, no rows"
  incr not_run
} else {
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set by_row [dict create]
  set pin_counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    dict lappend by_row $y [list [$box xMin] [$box xMax] $inst]
    set mname [$master getName]
    if {![dict exists $pin_counts $mname]} {
      dict set pin_counts $mname [signal_pin_count $master]
    }
  }
  set checked 0
  set bad 0
  set spare_checked 0
  set spare_bad 0
  dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x0 x1 inst
      set master [$inst getMaster]
      if {[dict get $pin_counts [$master getName]] < 5} {
        continue
      }
      incr checked
      set spare [string match spare_* [$inst getName]]
      incr spare_checked $spare
      foreach side {left right} {
        set lo [expr {$side eq "left" ? $x0 - $site_width : $x1}]
        set hi [expr {$side eq "left" ? $x0 : $x1 + $site_width}]
        set step [expr {$side eq "left" ? -1 : 1}]
        set other [expr {$index + $step}]
        while {$other >= 0 && $other < $count} {
          lassign [lindex $cells $other] ox0 ox1 oinst
          if {$ox1 <= $lo || $ox0 >= $hi} {
            break
          }
          set omaster [$oinst getMaster]
          set filler [expr {[dict get $pin_counts [$omaster getName]] == 0 && ([$omaster getType] eq "CORE_SPACER" || [regexp -nocase {DECAP|FILL} [$omaster getName]])}]
          if {!$filler} {
            incr bad
            incr spare_bad $spare
            if {$bad <= 10} {
              say "  [$inst getName] ([$master getName]) has [$oinst getName] ([$omaster getName]) in its $side padding site"
            }
            break
          }
          incr other $step
        }
      }
    }
  }
  say "rule padding: $checked cells with five or more signal pins, $bad padding sites taken"
  say "rule padding: $spare_checked of them spare cells, $spare_bad of their padding sites taken"
  if {$checked == 0} {
    say "rule padding: NOT RUN, no cell with five or more signal pins is placed"
    incr not_run
  }
  incr violations $bad
}

# Rule 3: every fourth M7 track of the die kept free

set layer [$tech findLayer $reserve_layer]
set grid [$block findTrackGrid $layer]
if {$layer eq "NULL" || $grid eq "NULL"} {
  say "rule m7_tracks: NOT RUN, no $reserve_layer track grid"
  incr not_run
} else {
  set die [$block getDieArea]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set keep [expr {$width / 2 + $spacing}]
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index $reserve_every} {
    lappend reserved [lindex $tracks $index]
  }
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set boxes [$via getBoxes]
          set left [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
          set bottom [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
          set dx [expr {[$sbox xMin] - $left}]
          set dy [expr {[$sbox yMin] - $bottom}]
          foreach box $boxes {
            if {[$box getTechLayer] eq $layer} {
              lappend shapes [list [$net getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend shapes [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        lassign $shape shape_layer x0 y0 x1 y1 length
        if {$shape_layer eq $layer} {
          lappend shapes [list [$net getName] $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pbox [$bpin getBoxes] {
        if {[$pbox getTechLayer] eq $layer} {
          lappend shapes [list "pin [$bterm getName]" [$pbox xMin] [$pbox yMin] [$pbox xMax] [$pbox yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach obs [$master getObstructions] {
      if {[$obs getTechLayer] eq $layer} {
        set copy [odb::Rect]
        $copy init [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]
        $transform apply $copy
        lappend shapes [list "obstruction of [$inst getName]" [$copy xMin] [$copy yMin] [$copy xMax] [$copy yMax]]
      }
    }
  }
  set bad 0
  foreach shape $shapes {
    lassign $shape owner x0 y0 x1 y1
    set lo [expr {$vertical ? $x0 : $y0}]
    set hi [expr {$vertical ? $x1 : $y1}]
    foreach track $reserved {
      if {$hi > $track - $keep && $lo < $track + $keep} {
        incr bad
        if {$bad <= 10} {
          say "  $owner: $reserve_layer shape [expr {double($x0)/$dbu}] [expr {double($y0)/$dbu}] [expr {double($x1)/$dbu}] [expr {double($y1)/$dbu}] on reserved track at [expr {double($track)/$dbu}]"
        }
        break
      }
    }
  }
  say "rule m7_tracks: [llength $reserved] reserved tracks of [llength $tracks], [llength $shapes] $reserve_layer shapes, $bad on reserved tracks"
  incr violations $bad
}

# Verdict
if {$unparsed_shapes > 0} {
  say "wire shapes: $unparsed_shapes shapes without a layer or via definition, NOT RUN"
  incr not_run
}
say "violations: $violations, rules not run: $not_run"
if {$violations == 0 && $not_run == 0} {
  say "YIELD RULES PASS"
  set status 0
} else {
  say "YIELD RULES FAIL"
  set status 1
}
write_report
exit $status
