# Layout figures of the engine

set failures {}

proc judge {pass name figure} {
  if {$pass} {
    puts [format "check_figures: PASS %-12s %s" $name $figure]
  } else {
    lappend ::failures $name
    puts [format "check_figures: FAIL %-12s %s" $name $figure]
  }
}

proc stop {text} {
  puts "check_figures: FAIL: $text"
  puts "FIGURES FAIL"
  exit 1
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the layout
if {![info exists ::env(FIGURES_DB)] || ![file isfile $::env(FIGURES_DB)]} {
  stop "FIGURES_DB is not set or names no file"
}
set database $::env(FIGURES_DB)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  if {![info exists ::env(FLOW_HOME)]} {
    stop "FLOW_HOME is not set"
  }
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
  }
  foreach lef [expr {[info exists ::env(FIGURES_LEFS)] ? $::env(FIGURES_LEFS) : {}}] {
    if {![file isfile $lef]} {
      stop "no LEF $lef"
    }
    read_lef $lef
  }
  read_def $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $database"
}
set dbu [$block getDefUnits]
set design [$block getName]
if {$design ni {pme_lane catawba_pme}} {
  stop "no rules for $design"
}

# Tell a routed layout from a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set stage [expr {$routed ? "routed" : "not routed"}]
puts "check_figures: $design from $database, $stage"

# Count cells by threshold
# Only cells with signal pins count, so taps, fill and decap are left out.
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
  set logic 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set logic 1
      break
    }
  }
  if {$logic} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
if {$cells == 0} {
  stop "no cells in $design"
}

switch $design {
  pme_lane {
    # Check lane utilization
    # Cells, taps and macros count against the core, and fill does not.
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set figure [format "%.1f%% on the %s lane (cells %.0f um2, macros %.0f um2, core %.0f um2), band 49%% to 51%%" \
      $utilization $stage $cell_area $macro_area $core_area]
    judge [expr {$routed && $utilization >= 49.0 && $utilization <= 51.0}] utilization $figure
    puts "FIGURE lane_utilization_pct [format %.1f $utilization]"

    # Report the lane's threshold mix
    # The limit binds the whole engine, so the top's check judges it with these counts.
    puts [format "check_figures: lane SLVT share %.1f%% (%d of %d cells)" \
      [expr {100.0 * $slvt_cells / $cells}] $slvt_cells $cells]
    puts "FIGURES_LANE_CELLS=\"$cells $slvt_cells\""
  }

  catawba_pme {
    # Check the SLVT share of the engine
    # The lane's own counts come from its check, once for each of the four copies.
    set placed_lanes {}
    set store {}
    foreach inst $macros {
      switch -glob [[$inst getMaster] getName] {
        pme_lane {lappend placed_lanes [list [[$inst getBBox] xMin] $inst]}
        fakeram* {lappend store $inst}
      }
    }
    set lanes [lmap entry [lsort -integer -index 0 $placed_lanes] {lindex $entry 1}]
    if {[llength $lanes] != 4} {
      stop "[llength $lanes] lane copies in the top, expected 4"
    }
    if {![info exists ::env(FIGURES_LANE_CELLS)] || [llength $::env(FIGURES_LANE_CELLS)] != 2} {
      stop "FIGURES_LANE_CELLS must give the lane's cell and SLVT counts from its own check"
    }
    lassign $::env(FIGURES_LANE_CELLS) lane_cells lane_slvt
    set engine_cells [expr {$cells + 4 * $lane_cells}]
    set engine_slvt [expr {$slvt_cells + 4 * $lane_slvt}]
    set share [expr {100.0 * $engine_slvt / $engine_cells}]
    set figure [format "%.1f%% (%d of %d cells, top %d of %d, each lane %d of %d), limit 35%%" \
      $share $engine_slvt $engine_cells $slvt_cells $cells $lane_slvt $lane_cells]
    judge [expr {$share <= 35.0}] slvt-share $figure
    puts "FIGURE slvt_share_pct [format %.1f $share]"

    # Find the central region
    # The spectrum store macros stand flush with its west and east edges.
    if {[llength $store] == 0} {
      stop "no spectrum store macros to mark the central region"
    }
    set centre_x0 [tcl::mathfunc::min {*}[lmap inst $store {[$inst getBBox] xMin}]]
    set centre_x1 [tcl::mathfunc::max {*}[lmap inst $store {[$inst getBBox] xMax}]]

    # Check the channels between partitions
    # Along the strip the gaps run lane 0, lane 1, the central region, lane 2, lane 3. Across it
    # each lane has a channel to the north and one to the south edge of the die.
    set channel_limit 12.0
    set edges {}
    foreach inst [lrange $lanes 0 1] {
      lappend edges [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
    lappend edges [list "central region" $centre_x0 $centre_x1]
    foreach inst [lrange $lanes 2 3] {
      lappend edges [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
    set widths {}
    foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
      set width [microns [expr {[lindex $east 1] - [lindex $west 2]}]]
      lappend widths [list "[lindex $west 0] to [lindex $east 0]" $width]
    }
    set die [$block getDieArea]
    foreach inst $lanes {
      set box [$inst getBBox]
      lappend widths [list "[$inst getName] to the north edge" [microns [expr {[$die yMax] - [$box yMax]}]]]
      lappend widths [list "[$inst getName] to the south edge" [microns [expr {[$box yMin] - [$die yMin]}]]]
    }
    set widest 0.0
    foreach entry $widths {
      lassign $entry name width
      judge [expr {$width > 0.0 && $width <= $channel_limit}] channel [format "%-32s %7.3f um, limit %.0f um" $name $width $channel_limit]
      set widest [expr {max($widest, $width)}]
    }
    puts "FIGURE channel_widest_um [format %.3f $widest]"
  }
}

# Verdict
if {[llength $failures]} {
  puts "FIGURES FAIL $design ([llength $failures] failed)"
  exit 1
}
puts "FIGURES PASS $design"
exit 0
