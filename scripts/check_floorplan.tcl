# Floorplan and scan check

set failures 0
set checks 0

proc report {result name figure} {
  global failures checks
  incr checks
  if {$result ne "PASS"} {
    incr failures
  }
  puts [format "check_floorplan: %-4s %-14s %s" $result $name $figure]
}

proc verdict {pass} {
  return [expr {$pass ? "PASS" : "FAIL"}]
}

# Read the flow config, then the platform's defaults
# Only plain assignments are read, and conditionals are ignored. A value that names another
# variable is expanded from the ones already read or from the environment.
proc read_config {path values_name defaults} {
  upvar $values_name values
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$} $line -> name operator value]} {
      continue
    }
    if {($defaults || $operator eq "?=") && [info exists values($name)]} {
      continue
    }
    while {[regexp {\$\(([A-Za-z_][A-Za-z0-9_]*)\)} $value -> reference]} {
      if {[info exists values($reference)]} {
        set replacement $values($reference)
      } elseif {[info exists ::env($reference)]} {
        set replacement $::env($reference)
      } else {
        set replacement "<$reference>"
      }
      set value [string map [list "\$($reference)" $replacement] $value]
    }
    set values($name) [regsub -all {\s+} $value " "]
  }
}

foreach name {CHECK_DB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_floorplan: FAIL: $name is not set or names no file"
    exit 1
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set config(PLATFORM_DIR) $platform_dir
read_config $::env(CHECK_CONFIG) config 0
read_config $platform_dir/config.mk config 1

# Read the design
set database $::env(CHECK_DB)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  # Read the kit's LEFs, then the macro LEFs
  # CHECK_LEFS stands in where the config builds its list with make functions. A LEF is read only
  # once, because CHECK_LEFS may list the kit's LEFs as well.
  if {[info exists ::env(CHECK_LEFS)]} {
    set macro_lefs $::env(CHECK_LEFS)
  } elseif {[info exists config(ADDITIONAL_LEFS)]} {
    set macro_lefs $config(ADDITIONAL_LEFS)
  } else {
    set macro_lefs {}
  }
  set kit_lefs [concat $platform_dir/lef/asap7_tech_1x_201209.lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef]]
  set read_lefs {}
  foreach lef [concat $kit_lefs $macro_lefs] {
    set path [file normalize $lef]
    if {$path in $read_lefs} {
      continue
    }
    if {![file exists $path]} {
      puts "check_floorplan: FAIL: LEF $lef names no file"
      exit 1
    }
    read_lef $path
    lappend read_lefs $path
  }
  if {[catch {read_def $database} message]} {
    puts "check_floorplan: FAIL: $database could not be read ($message)"
    exit 1
  }
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set design [$block getName]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $design from $database, config $::env(CHECK_CONFIG)"
if {$design ni {pme_lane catawba_pme}} {
  puts "check_floorplan: FAIL: no rules for $design"
  exit 1
}
set is_lane [expr {$design eq "pme_lane"}]

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Sort instances into macros, cells and fill
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# Count signal wiring above the layer limit
# A database without signal wires is a placed one, so the clock tree and hold buffers are still to come.
set layer_limit [expr {$is_lane ? "M6" : "M7"}]
set limit_level [[$tech findLayer $layer_limit] getRoutingLevel]
set routed 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
      lappend high_nets [$net getName]
      break
    }
  }
}
set stage [expr {$routed > 0 ? "routed" : "placed"}]

# Check utilization
# The routed lane must land in the band. Growth is still to come on a placed lane, so only the
# ceiling is judged there.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
set band_low 49.0
set band_high 51.0
if {!$is_lane} {
  report PASS utilization "$figure, no limit at this level"
} elseif {$stage eq "routed"} {
  report [verdict [expr {$utilization >= $band_low && $utilization <= $band_high}]] utilization \
    "$figure, routed, band $band_low% to $band_high%"
} else {
  report [verdict [expr {$utilization <= $band_high}]] utilization \
    "$figure, placed, ceiling $band_high% (band $band_low% to $band_high% judged on the routed lane)"
}

# Find the side of a box within another
proc nearest_side {box outline} {
  set distances [dict create \
    west [expr {[$box xMin] - [$outline xMin]}] \
    east [expr {[$outline xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$outline yMin]}] \
    north [expr {[$outline yMax] - [$box yMax]}]]
  set best ""
  foreach side {west east south north} {
    if {$best eq "" || [dict get $distances $side] < [dict get $distances $best]} {
      set best $side
    }
  }
  return [list $best [dict get $distances $best]]
}

# Find the edge that carries a macro's signal pins
proc pin_side {inst} {
  set votes [dict create west 0 east 0 south 0 north 0]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    dict incr votes [lindex [nearest_side $pin $box] 0]
  }
  set best west
  foreach side {east south north} {
    if {[dict get $votes $side] > [dict get $votes $best]} {
      set best $side
    }
  }
  return $best
}

# Strip of a given depth in front of one side of a box
proc front_strip {box side depth} {
  switch $side {
    west {return [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]}
    east {return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]}
    south {return [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]}
    north {return [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]}
  }
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check macro placement
# Flush means within one row height of a core edge, since rows and sites snap the origin.
set flush_limit [expr {int(0.27 * $dbu)}]
if {[llength $macros] == 0} {
  report FAIL macros "no macros in $design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  lassign [nearest_side $box $core] edge gap
  set pins [pin_side $inst]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {$status in {FIRM LOCKED COVER}}]
  if {$is_lane} {
    set flush [expr {$inside && $fixed && $gap <= $flush_limit}]
    report [verdict $flush] macro-edge "$name [$inst getOrient] $status, [microns $gap] um from the core's $edge edge"
  } else {
    report [verdict [expr {$inside && $fixed}]] macro-place "$name [$inst getOrient] $status, [microns $gap] um from the core's $edge edge"
  }

  # Face a lane's pins to the centre
  if {[[$inst getMaster] getName] eq "pme_lane"} {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set toward [expr {$middle < ([$die xMin] + [$die xMax]) / 2.0 ? "east" : "west"}]
    report [verdict [expr {$pins eq $toward}]] macro-pins "$name pins on its $pins side, centre to the $toward"
    continue
  }

  # Face other pins to free core
  # A strip of 5 um in front of the pins must lie in the core and touch no other macro, to leave
  # room for the hold buffers on the SRAM inputs.
  set front [front_strip $box $pins [expr {int(5 * $dbu)}]]
  set blockers {}
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [box_list [$other getBBox]]]} {
      lappend blockers [$other getName]
    }
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < [$core xMin] || $fy0 < [$core yMin] || $fx1 > [$core xMax] || $fy1 > [$core yMax]} {
    lappend blockers "the core edge"
  }
  set figure "$name pins on its $pins side, 5 um in front [expr {[llength $blockers] == 0 ? "free" : "blocked by [join $blockers ", "]"}]"
  report [verdict [expr {[llength $blockers] == 0}]] macro-pins $figure
}

# Check keep-outs in front of macro pins
# The depth is the config's blockage halo, else its macro halo, on the axis that faces the pins.
if {[info exists config(MACRO_BLOCKAGE_HALO)]} {
  set halo_x $config(MACRO_BLOCKAGE_HALO)
  set halo_y $config(MACRO_BLOCKAGE_HALO)
} elseif {[info exists config(MACRO_PLACE_HALO)]} {
  lassign $config(MACRO_PLACE_HALO) halo_x halo_y
} else {
  set halo_x ""
}
if {$halo_x eq "" || ![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  report FAIL keep-out "the config sets no macro halo"
} else {
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [box_list [$blockage getBBox]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows [box_list [$row getBBox]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && [$inst isPlaced]} {
      lappend cells [list [$inst getName] [box_list [$inst getBBox]]]
    }
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "pme_lane"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set side [pin_side $inst]
    set depth [expr {$side in {west east} ? $halo_x : $halo_y}]
    set strip [front_strip $box $side [expr {int($depth * $dbu)}]]

    # Keep-out means a hard blockage, a halo or no rows
    # Cells inside are counted but not failed, because global placement may still overlap a blockage.
    set sources {}
    lassign $strip sx0 sy0 sx1 sy1
    foreach other $blockages {
      lassign $other bx0 by0 bx1 by1
      if {$bx0 <= $sx0 && $by0 <= $sy0 && $bx1 >= $sx1 && $by1 >= $sy1} {
        lappend sources blockage
        break
      }
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set width [dict get [list west [$halo xMin] south [$halo yMin] east [$halo xMax] north [$halo yMax]] $side]
      if {$width >= int($depth * $dbu)} {
        lappend sources halo
      }
    }
    set row_free 1
    foreach row $rows {
      if {[overlaps $strip $row]} {
        set row_free 0
        break
      }
    }
    if {$row_free} {
      lappend sources "no rows"
    }
    set intruders 0
    set first ""
    foreach cell $cells {
      if {[overlaps $strip [lindex $cell 1]]} {
        incr intruders
        if {$first eq ""} {
          set first [lindex $cell 0]
        }
      }
    }
    set kept [expr {[llength $sources] > 0}]
    set figure "$name $depth um on its $side side, kept by [expr {$kept ? [join $sources ", "] : "nothing"}], $intruders cells inside"
    if {$first ne ""} {
      append figure " (first $first)"
    }
    report [verdict $kept] keep-out $figure
  }
}

# Check pin edges
# Every signal pin is judged by the first rule that its name matches, and a pin that matches no
# rule fails. A rule gives the edge and the span along it that the pin's centre must lie in.
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set centre [expr {($die_x0 + $die_x1) / 2.0}]
set middle [expr {($die_y0 + $die_y1) / 2.0}]
set clock_reach [expr {2.0 * $dbu}]
if {$is_lane} {
  # Keep the control group within 10 um of the east edge's middle
  set control_reach [expr {10.0 * $dbu}]
  set quarter [expr {($die_y1 - $die_y0) / 4.0}]
  set pin_rules [list \
    {^li_} east $die_y0 [expr {$die_y0 + $quarter}] "south quarter" \
    {^lo_} east [expr {$die_y1 - $quarter}] $die_y1 "north quarter" \
    {^(ctl_|cfg_|rst_n$|scan_)} east [expr {$middle - $control_reach}] [expr {$middle + $control_reach}] "middle" \
    {^clk$} south [expr {$centre - $clock_reach}] [expr {$centre + $clock_reach}] "centre"]
} else {
  # Take the channel heights from the lanes
  set lane_y0 {}
  set lane_y1 {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "pme_lane"} {
      lappend lane_y0 [[$inst getBBox] yMin]
      lappend lane_y1 [[$inst getBBox] yMax]
    }
  }
  if {[llength $lane_y0] == 0} {
    report FAIL pin-edge "no pme_lane instance to take the channel heights from"
    set lane_y0 $die_y0
    set lane_y1 $die_y1
  }
  set south_channel [expr {[tcl::mathfunc::min {*}$lane_y0] - $die_y0}]
  set north_channel [expr {$die_y1 - [tcl::mathfunc::max {*}$lane_y1]}]
  set third [expr {($die_x1 - $die_x0) / 3.0}]
  set pin_rules [list \
    {^spec_} south [expr {$die_x0 + $third}] [expr {$die_x1 - $third}] "central third" \
    {^field_} north [expr {$die_x0 + $third}] [expr {$die_x1 - $third}] "central third" \
    {^clk$} south [expr {$centre - $clock_reach}] [expr {$centre + $clock_reach}] "centre" \
    {^(apb_|pclk$|preset_n$)} west $die_y0 [expr {$die_y0 + $south_channel}] "south channel" \
    {^(scan_|test_mode$|rst_n$)} west [expr {$die_y1 - $north_channel}] $die_y1 "north channel"]
}

# Sort the pins by rule
set judged [dict create]
set unmatched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach {pattern side low high span} $pin_rules {
    if {[regexp $pattern $name]} {
      set rule $pattern
      break
    }
  }
  if {$rule eq ""} {
    lappend unmatched $name
  } else {
    dict lappend judged $rule $bterm
  }
}

# Judge each rule's pins
foreach {pattern side low high span} $pin_rules {
  set pins [expr {[dict exists $judged $pattern] ? [dict get $judged $pattern] : {}}]
  set wrong {}
  foreach bterm $pins {
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [$bterm getBBox]
    lassign [nearest_side $box $die] found gap
    if {$side in {south north}} {
      set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } else {
      set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {$found ne $side || $gap > 0 || $position < $low || $position > $high} {
      lappend wrong "$name on the $found edge at [microns $position] um, [microns $gap] um inside"
    }
  }
  set figure "$pattern: [llength $pins] pins, [llength $wrong] off the $side edge's $span [microns $low] to [microns $high] um"
  if {[llength $wrong] > 0} {
    append figure " (first [lindex $wrong 0])"
  }
  report [verdict [expr {[llength $pins] > 0 && [llength $wrong] == 0}]] pin-edge $figure
}
set figure "[llength $unmatched] pins match no rule"
if {[llength $unmatched] > 0} {
  append figure " (first [lindex $unmatched 0])"
}
report [verdict [expr {[llength $unmatched] == 0}]] pin-edge $figure

# Check routing layers
set configured ""
if {[info exists config(MAX_ROUTING_LAYER)]} {
  set configured $config(MAX_ROUTING_LAYER)
}
set configured_layer [$tech findLayer $configured]
set configured_ok [expr {$configured_layer ne "NULL" && [$configured_layer getRoutingLevel] > 0 && [$configured_layer getRoutingLevel] <= $limit_level}]
report [verdict $configured_ok] layers "MAX_ROUTING_LAYER $configured, limit $layer_limit"

set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $limit_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set figure "[llength $high_pins] signal pins above $layer_limit"
if {[llength $high_pins] > 0} {
  append figure " (first [lindex $high_pins 0])"
}
report [verdict [expr {[llength $high_pins] == 0}]] layers $figure

if {$is_lane} {
  set supply_layers [lsort -unique $supply_layers]
  report [verdict [expr {$supply_layers eq "M6"}]] layers "supply pins on [expr {$supply_layers eq "" ? "no layer" : [join $supply_layers ", "]}], M6 required"
}

if {$routed == 0} {
  report PASS layers "no signal wires yet, pins and config checked"
} else {
  set figure "[llength $high_nets] of $routed routed nets above $layer_limit"
  if {[llength $high_nets] > 0} {
    append figure " (first [lindex $high_nets 0])"
  }
  report [verdict [expr {[llength $high_nets] == 0}]] layers $figure
}

# Check the scan flops
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF} $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
set figure "$scan_flops scan flops, [llength $plain_flops] without scan"
if {[llength $plain_flops] > 0} {
  append figure " (first [lindex $plain_flops 0])"
}
report [verdict [expr {$scan_flops > 0 && [llength $plain_flops] == 0}]] scan-flops $figure

# Trace each chain back from its output
# A hardened lane on the chain adds one of its own chains, whose lengths CHECK_LANE_CHAINS lists.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# Follow buffers and inverter pairs back to a port
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[lindex $driver 0] eq "port"} {
      return [expr {$inverted ? "" : [lindex $driver 1]}]
    }
    set inst [lindex $driver 1]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    set inst [lindex $driver 1]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set expected_chains [expr {$is_lane ? 8 : 16}]
if {[info exists config(SCAN_CHAINS)]} {
  set expected_chains $config(SCAN_CHAINS)
}
set lane_chains {}
if {[info exists ::env(CHECK_LANE_CHAINS)]} {
  set lane_chains $::env(CHECK_LANE_CHAINS)
}
set domains [dict create]
set traced 0
set own_flops [dict create]
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set segments 0
  set own_count 0
  set problem ""
  set last ""
  set clock ""
  for {set step 0} {$step < 100000} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set problem "a net without a driver"
      break
    }
    if {[lindex $driver 0] eq "port"} {
      if {[lindex $driver 1] ne "scan_in\[$index\]"} {
        set problem "reaches [lindex $driver 1]"
      }
      break
    }
    lassign $driver kind inst pin
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^AND2} $master] && [source_port [[$inst findITerm B] getNet]] eq "scan_en"} {
      # Pass the gate that holds scan_out low in functional mode
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^SDF} $master]} {
      if {$last eq ""} {
        set last [$inst getName]
        set clock [clock_port [[$inst findITerm CLK] getNet]]
      }
      if {[dict exists $own_flops [$inst getName]]} {
        set problem "meets [$inst getName] a second time"
        break
      }
      dict set own_flops [$inst getName] $index
      incr length
      incr own_count
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> lane_chain]} {
      if {$lane_chain >= [llength $lane_chains]} {
        set problem "passes [$inst getName] chain $lane_chain, whose length CHECK_LANE_CHAINS does not give"
        break
      }
      incr length [lindex $lane_chains $lane_chain]
      incr segments
      if {$clock eq ""} {
        set clock [clock_port [[$inst findITerm clk] getNet]]
      }
      set net [[$inst findITerm "scan_in\[$lane_chain\]"] getNet]
    } else {
      set problem "reaches $master [$inst getName]"
      break
    }
  }
  if {$problem eq "" && $step >= 100000} {
    set problem "a loop"
  }

  # Keep a synchronizer's first stage off the chain's end
  if {$problem eq "" && [regexp {stage1} $last]} {
    set problem "ends on synchronizer stage $last"
  }
  if {$problem ne ""} {
    report FAIL scan-chain "chain $index: $problem after $length flops"
    continue
  }
  if {$clock eq ""} {
    report FAIL scan-chain "chain $index: no clock port found"
    continue
  }
  incr traced
  dict lappend domains $clock [list $index $length $segments $own_count]
}
report [verdict [expr {$index == $expected_chains && $traced == $expected_chains}]] scan-chains "$traced of $index chains traced, $expected_chains required"
set on_chain [dict size $own_flops]
report [verdict [expr {$on_chain == $scan_flops}]] scan-flops "$on_chain of $scan_flops scan flops on a chain"

# Compare chain lengths within each clock domain
# With lane chains on the top's chains, the best spread is found by sharing the lane chains
# evenly and filling the shortest chains with the top's own flops to one level.
if {[dict size $domains] == 0} {
  report FAIL scan-length "no chain traced"
}
set all_lengths {}
dict for {clock chains} $domains {
  set lengths [lmap chain $chains {lindex $chain 1}]
  set all_lengths [concat $all_lengths $lengths]
  set pieces 0
  set own 0
  foreach chain $chains {
    incr pieces [lindex $chain 2]
    incr own [lindex $chain 3]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set allowed 1
  if {$pieces > 0} {
    set lane_longest [tcl::mathfunc::max {*}$lane_chains]
    set lane_spread [expr {$lane_longest - [tcl::mathfunc::min {*}$lane_chains]}]
    set count [llength $chains]
    set bases {}
    for {set part 0} {$part < $count} {incr part} {
      lappend bases [expr {(($part + 1) * $pieces / $count - $part * $pieces / $count) * $lane_longest}]
    }
    set level [tcl::mathfunc::min {*}$bases]
    while {1} {
      set needed 0
      foreach base $bases {
        incr needed [expr {max(0, $level + 1 - $base)}]
      }
      if {$needed > $own} {
        break
      }
      incr level
    }
    set best [expr {max(0, [tcl::mathfunc::max {*}$bases] - $level)}]
    set most [expr {($pieces + $count - 1) / $count}]
    set allowed [expr {$best + 1 + $most * $lane_spread}]
  }
  report [verdict [expr {$longest - $shortest <= $allowed}]] scan-length "$clock: [llength $chains] chains of $shortest to $longest flops, spread [expr {$longest - $shortest}] of $allowed allowed"
}
if {$is_lane && [llength $all_lengths] > 0} {
  puts "check_floorplan: lane chain lengths for the top: CHECK_LANE_CHAINS=\"$all_lengths\""
}

puts "check_floorplan: [expr {$checks - $failures}] of $checks checks passed"
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
