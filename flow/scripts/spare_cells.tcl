# Spare cell clusters

# The hooks are sourced inside a procedure, so the stage runs in the global namespace, where its
# procedures find their settings.
namespace eval :: {
  set spare_block [ord::get_db_block]
  set spare_db [ord::get_db]
  set spare_dbu [$spare_block getDefUnits]
  set spare_clusters $::env(SPARE_CLUSTERS)
  set spare_clocks $::env(SPARE_CLOCKS)
  set spare_both_modules [expr {[info exists ::env(SPARE_BOTH_CLOCK_MODULES)] ? $::env(SPARE_BOTH_CLOCK_MODULES) : {}}]
  set spare_clusters_per_module 2

  # Cluster contents, in row order
  # Every flop stands between free sites, because it has five signal pins and the padding rule
  # keeps one site clear on each side. The sites stay empty or take fill, since no logic cell is
  # one site wide.
  set spare_gates {
    tiehi TIEHIx1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    inv INVx1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
  }
  set spare_gates_after {
    buf BUFx2_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    delay HB1xp67_ASAP7_75t_L
  }
  set spare_flop_master_name SDFHx1_ASAP7_75t_L

  proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $name"
    }
    return $master
  }

  proc spare_distance {x0 y0 x1 y1} {
    return [expr {hypot($x0 - $x1, $y0 - $y1)}]
  }

  # Find the ungated net of each clock
  # The search follows buffers and inverters from the port to the first net that reaches a
  # register's clock pin directly.
  proc spare_clock_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "spare_cells: no clock port $port"
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[regexp {^SDFH} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            return $net
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    error "spare_cells: no register hangs on an ungated net of $port"
  }

  set spare_clock_nets [dict create]
  foreach clock $spare_clocks {
    dict set spare_clock_nets $clock [spare_clock_net $spare_block $clock]
  }
  set spare_enable_term [$spare_block findBTerm scan_en]
  if {$spare_enable_term eq "NULL" || [$spare_enable_term getNet] eq "NULL"} {
    error "spare_cells: no scan_en net"
  }
  set spare_enable_net [$spare_enable_term getNet]

  # Collect the areas that the placer keeps free
  set spare_kept_out {}
  foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$spare_block getRegions] {
    foreach box [$region getBoundaries] {
      lappend spare_kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Collect the registers and their places
  # Registers that stand where the placer keeps out (the top's channels and gaps) are measured
  # but do not draw clusters there.
  set spare_registers {}
  set spare_placed_registers {}
  foreach inst [$spare_block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend spare_registers [list [$inst getName] $x $y]
    set kept_out 0
    foreach area $spare_kept_out {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set kept_out 1
        break
      }
    }
    if {!$kept_out} {
      lappend spare_placed_registers [list [$inst getName] $x $y]
    }
  }
  if {[llength $spare_placed_registers] == 0} {
    error "spare_cells: no registers"
  }
  puts "spare_cells: [llength $spare_registers] registers, [expr {[llength $spare_registers] - [llength $spare_placed_registers]}] of them where the placer keeps out"

  # Pick the medoid of a set of points
  proc spare_medoid {points} {
    set best ""
    set best_sum 0
    foreach point $points {
      set sum 0
      foreach other $points {
        set sum [expr {$sum + [spare_distance [lindex $point 1] [lindex $point 2] [lindex $other 1] [lindex $other 2]]}]
      }
      if {$best eq "" || $sum < $best_sum} {
        set best $point
        set best_sum $sum
      }
    }
    return $best
  }

  # Place two centres in each module that needs flops of both clocks
  # The module's registers are split in two about the medoid and its farthest register, and each
  # part's medoid becomes a centre.
  set spare_centres {}
  foreach module $spare_both_modules {
    set members {}
    foreach register $spare_placed_registers {
      if {[string first "${module}." [lindex $register 0]] == 0} {
        lappend members $register
      }
    }
    if {[llength $members] < $spare_clusters_per_module} {
      error "spare_cells: module $module has [llength $members] registers"
    }
    set first [spare_medoid $members]
    set far $first
    set far_distance -1
    foreach member $members {
      set distance [spare_distance [lindex $first 1] [lindex $first 2] [lindex $member 1] [lindex $member 2]]
      if {$distance > $far_distance} {
        set far $member
        set far_distance $distance
      }
    }
    set seeds [list $first $far]
    for {set round 0} {$round < 8} {incr round} {
      set parts [list {} {}]
      foreach member $members {
        set near 0
        if {[spare_distance {*}[lrange [lindex $seeds 1] 1 2] {*}[lrange $member 1 2]] < [spare_distance {*}[lrange [lindex $seeds 0] 1 2] {*}[lrange $member 1 2]]} {
          set near 1
        }
        lset parts $near [concat [lindex $parts $near] [list $member]]
      }
      for {set part 0} {$part < 2} {incr part} {
        if {[llength [lindex $parts $part]] > 0} {
          lset seeds $part [spare_medoid [lindex $parts $part]]
        }
      }
    }
    foreach seed $seeds {
      lappend spare_centres [list [lindex $seed 1] [lindex $seed 2] $spare_clocks $module]
    }
  }

  # Spread the other centres over the registers
  # Each new centre goes to the register farthest from every centre so far, which bounds the
  # distance from any register to its nearest cluster.
  set spare_nearest {}
  set sum_x 0
  set sum_y 0
  foreach register $spare_placed_registers {
    set sum_x [expr {$sum_x + [lindex $register 1]}]
    set sum_y [expr {$sum_y + [lindex $register 2]}]
  }
  if {[llength $spare_centres] == 0} {
    set mean_x [expr {$sum_x / [llength $spare_placed_registers]}]
    set mean_y [expr {$sum_y / [llength $spare_placed_registers]}]
    set start ""
    set start_distance 0
    foreach register $spare_placed_registers {
      set distance [spare_distance $mean_x $mean_y [lindex $register 1] [lindex $register 2]]
      if {$start eq "" || $distance < $start_distance} {
        set start $register
        set start_distance $distance
      }
    }
    lappend spare_centres [list [lindex $start 1] [lindex $start 2] [lindex $spare_clocks 0] ""]
  }
  foreach register $spare_placed_registers {
    set nearest ""
    foreach centre $spare_centres {
      set distance [spare_distance [lindex $centre 0] [lindex $centre 1] [lindex $register 1] [lindex $register 2]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend spare_nearest $nearest
  }
  while {[llength $spare_centres] < $spare_clusters} {
    set far_index 0
    for {set index 1} {$index < [llength $spare_placed_registers]} {incr index} {
      if {[lindex $spare_nearest $index] > [lindex $spare_nearest $far_index]} {
        set far_index $index
      }
    }
    set register [lindex $spare_placed_registers $far_index]
    lappend spare_centres [list [lindex $register 1] [lindex $register 2] [lindex $spare_clocks 0] ""]
    for {set index 0} {$index < [llength $spare_placed_registers]} {incr index} {
      set distance [spare_distance [lindex $register 1] [lindex $register 2] {*}[lrange [lindex $spare_placed_registers $index] 1 2]]
      if {$distance < [lindex $spare_nearest $index]} {
        lset spare_nearest $index $distance
      }
    }
  }

  # Collect the rows and what stands on them
  set spare_site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
  set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
  set spare_rows {}
  foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  }
  set spare_row_base [tcl::mathfunc::min {*}[lmap row $spare_rows {lindex $row 1}]]
  set spare_row_spans [dict create]
  set spare_obstacle_count 0

  # Note a box on every row that it covers
  proc spare_block_box {x0 y0 x1 y1} {
    global spare_row_base spare_row_height spare_row_spans spare_obstacle_count
    set first [expr {max(0, ($y0 - $spare_row_base) / $spare_row_height)}]
    set last [expr {($y1 - $spare_row_base + $spare_row_height - 1) / $spare_row_height - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend spare_row_spans [expr {$spare_row_base + $index * $spare_row_height}] [list $x0 $x1]
    }
    incr spare_obstacle_count
  }

  foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach area $spare_kept_out {
    spare_block_box {*}$area
  }
  puts "spare_cells: [llength $spare_rows] rows, $spare_obstacle_count fixed cells, blockages and region boxes"

  # Measure a cluster's width
  proc spare_cluster_width {clocks} {
    global spare_gates spare_gates_after spare_flop_master_name spare_site_width
    set width 0
    foreach {kind name} [concat $spare_gates $spare_gates_after] {
      incr width [[spare_master $name] getWidth]
    }
    incr width [expr {[llength $clocks] * ([[spare_master $spare_flop_master_name] getWidth] + 2 * $spare_site_width)}]
    return $width
  }

  # Find the free place of a cluster nearest its centre
  # A place is a stretch of one row, on the site grid, that overlaps no fixed cell, blockage,
  # region or earlier cluster. Rows are searched outwards from the centre until a place is found.
  proc spare_find_place {centre_x centre_y width} {
    global spare_rows spare_row_spans spare_row_height spare_site_width
    set best ""
    for {set window [expr {20 * $spare_row_height}]} {$best eq "" && $window < 400 * $spare_row_height} {set window [expr {$window * 2}]} {
      foreach row $spare_rows {
        lassign $row row_x0 row_y row_x1 orient
        if {abs($row_y + $spare_row_height / 2 - $centre_y) > $window} {
          continue
        }
        set blocked {}
        if {[dict exists $spare_row_spans $row_y]} {
          foreach span [dict get $spare_row_spans $row_y] {
            if {[lindex $span 1] > $row_x0 && [lindex $span 0] < $row_x1} {
              lappend blocked $span
            }
          }
        }
        set start $row_x0
        foreach span [concat [lsort -integer -index 0 $blocked] [list [list $row_x1 $row_x1]]] {
          lassign $span x0 x1
          set gap_end $x0
          if {$gap_end - $start >= $width} {
            set x [expr {max($start, min($gap_end - $width, int($centre_x - $width / 2)))}]
            set x [expr {$row_x0 + (($x - $row_x0 + $spare_site_width - 1) / $spare_site_width) * $spare_site_width}]
            if {$x + $width > $gap_end} {
              set x [expr {$x - $spare_site_width}]
            }
            if {$x >= $start && $x + $width <= $gap_end} {
              set distance [spare_distance [expr {$x + $width / 2}] [expr {$row_y + $spare_row_height / 2}] $centre_x $centre_y]
              if {$best eq "" || $distance < [lindex $best 3]} {
                set best [list $x $row_y $orient $distance]
              }
            }
          }
          set start [expr {max($start, $x1)}]
        }
      }
    }
    if {$best eq ""} {
      error "spare_cells: no free place near [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] um"
    }
    return $best
  }

  # Add a spare cell at the next place of its cluster
  proc spare_add {name master_name x y orient} {
    global spare_block
    set master [spare_master $master_name]
    set inst [odb::dbInst_create $spare_block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    return $inst
  }

  # Tie every input of a gate to one net
  proc spare_tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
  }

  # Build the clusters, or move them after the second placement
  # The first global placement has no pins yet, so the registers move once the pins pull them
  # outwards. The clusters made after it are therefore moved, whole, to the centres found on the
  # second placement, and legalization then moves the cells that they cover.
  # Gates and ties are kept from sizing, removal and buffering by dont_touch, which the database
  # keeps for every later stage. The flops stay free, because the tree builder must hang them on
  # the clock, and the chain stitching takes them like every other scan flop.
  set spare_moving [expr {[$spare_block findInst spare_00_tiehi] ne "NULL"}]
  set spare_report {}
  set spare_cells 0
  set spare_flops [dict create]
  set cluster 0
  foreach centre $spare_centres {
    lassign $centre centre_x centre_y clocks module
    set prefix [format "spare_%02d" $cluster]
    if {$spare_moving} {
      set members {}
      foreach inst [$spare_block getInsts] {
        if {[string match "${prefix}_*" [$inst getName]]} {
          lappend members $inst
        }
      }
      if {[llength $members] == 0} {
        error "spare_cells: cluster $prefix is missing"
      }
      set left [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
      set right [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
      lassign [spare_find_place $centre_x $centre_y [expr {$right - $left}]] x y orient distance
      set x0 $x
      foreach inst $members {
        set offset [expr {[[$inst getBBox] xMin] - $left}]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus LOCKED
        incr spare_cells
        if {[regexp {_flop_(.*)$} [$inst getName] -> clock]} {
          dict lappend spare_flops $clock [list [$inst getName] [expr {$x + $offset + [[$inst getMaster] getWidth] / 2}] [expr {$y + $spare_row_height / 2}]]
        }
      }
      set x [expr {$x + $right - $left}]
    } else {
      set width [spare_cluster_width $clocks]
      lassign [spare_find_place $centre_x $centre_y $width] x y orient distance
      set x0 $x

      set zero_net [odb::dbNet_create $spare_block "${prefix}_zero"]
      set one_net [odb::dbNet_create $spare_block "${prefix}_one"]
      set cells {}
      foreach {kind name} $spare_gates {
        set inst [spare_add "${prefix}_$kind" $name $x $y $orient]
        incr x [[$inst getMaster] getWidth]
        lappend cells $inst
      }
      incr x $spare_site_width
      foreach clock $clocks {
        set inst [spare_add "${prefix}_flop_$clock" $spare_flop_master_name $x $y $orient]
        dict lappend spare_flops $clock [list [$inst getName] [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + $spare_row_height / 2}]]
        incr x [expr {[[$inst getMaster] getWidth] + 2 * $spare_site_width}]
        [$inst findITerm D] connect $zero_net
        [$inst findITerm SE] connect $spare_enable_net
        [$inst findITerm CLK] connect [dict get $spare_clock_nets $clock]
        incr spare_cells
      }
      incr x -$spare_site_width
      foreach {kind name} $spare_gates_after {
        set inst [spare_add "${prefix}_$kind" $name $x $y $orient]
        incr x [[$inst getMaster] getWidth]
        lappend cells $inst
      }
      foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^TIEHI} $master_name]} {
          [$inst findITerm H] connect $one_net
        } elseif {[regexp {^TIELO} $master_name]} {
          [$inst findITerm L] connect $zero_net
        } else {
          spare_tie_inputs $inst $zero_net
        }
        $inst setDoNotTouch 1
        incr spare_cells
      }
      $zero_net setDoNotTouch 1
      $one_net setDoNotTouch 1
    }

    spare_block_box [expr {$x0 - 2 * $spare_site_width}] $y [expr {$x + 2 * $spare_site_width}] [expr {$y + $spare_row_height}]
    lappend spare_report [format "%s at %.3f %.3f um, %.1f um from its centre, flops %s%s" $prefix \
      [expr {double($x0) / $spare_dbu}] [expr {double($y) / $spare_dbu}] [expr {double($distance) / $spare_dbu}] \
      [join $clocks ","] [expr {$module eq "" ? "" : ", beside $module"}]]
    incr cluster
  }
  if {!$spare_moving} {
    global_connect
  }

  # Tell a chain's next scan input from a register's functional loads
  proc spare_chain_load {iterm} {
    set pin [[$iterm getMTerm] getName]
    set name [[$iterm getInst] getName]
    return [expr {$pin eq "SI" || [string match "scan_in*" $pin] || ([string match scan_out_gate_* $name] && $pin eq "A")}]
  }

  # Move each spare flop in its chain next to the nearest register of its clock net
  # The chains were stitched at the first placement, so a moved flop would otherwise keep scan
  # hops to its old neighbours, up to 220 um long in the lane. The flop leaves its place in the
  # chain, which closes behind it, and enters after the nearest register that hangs on the same
  # clock net, so no hop crosses between branches. A synchronizer's first stage keeps its
  # second stage as successor.
  if {$spare_moving} {
    set spliced 0
    set hop_total 0
    foreach clock [dict keys $spare_flops] {
      set clock_net [dict get $spare_clock_nets $clock]
      set neighbours {}
      foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
            && ![regexp {stage1} [$inst getName]] && [[$inst findITerm QN] getNet] ne "NULL"} {
          set box [$inst getBBox]
          lappend neighbours [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $neighbours] == 0} {
        error "spare_cells: no register on the clock net of $clock to chain the spare flops beside"
      }
      set taken [dict create]
      foreach flop [dict get $spare_flops $clock] {
        lassign $flop name x y
        set inst [$spare_block findInst $name]
        set feed [[$inst findITerm SI] getNet]
        set out [[$inst findITerm QN] getNet]
        if {$feed eq "NULL" || $out eq "NULL"} {
          error "spare_cells: $name is not in a scan chain"
        }

        # Close the chain behind the flop
        # A spare flop drives nothing but the next scan input.
        foreach iterm [$out getITerms] {
          if {[$iterm getInst] eq $inst} {
            continue
          }
          if {![spare_chain_load $iterm]} {
            error "spare_cells: $name drives [[$iterm getInst] getName] outside its chain"
          }
          $iterm connect $feed
        }
        if {[llength [$out getBTerms]] > 0} {
          error "spare_cells: $name drives a port"
        }

        # Enter after the nearest free register of the same clock net
        set best ""
        set best_distance 0
        foreach neighbour $neighbours {
          lassign $neighbour other other_x other_y
          if {[dict exists $taken [$other getName]]} {
            continue
          }
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
        dict set taken [$best getName] 1
        set before [[$best findITerm QN] getNet]
        foreach iterm [$before getITerms] {
          if {[spare_chain_load $iterm]} {
            $iterm connect $out
          }
        }
        [$inst findITerm SI] connect $before
        incr spliced
        set hop_total [expr {$hop_total + $best_distance}]
      }
    }
    lappend spare_report [format "%d spare flops moved in their chains, %.1f um on average from the register before them" \
      $spliced [expr {$spliced ? double($hop_total) / $spliced / $spare_dbu : 0.0}]]
  }

  # Report the distance from each register to its nearest spare flop of any clock
  set worst 0
  set worst_placed 0
  set total 0
  set placed_names [dict create]
  foreach register $spare_placed_registers {
    dict set placed_names [lindex $register 0] 1
  }
  foreach register $spare_registers {
    set nearest ""
    foreach clock $spare_clocks {
      foreach flop [dict get $spare_flops $clock] {
        set distance [spare_distance {*}[lrange $register 1 2] {*}[lrange $flop 1 2]]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    set total [expr {$total + $nearest}]
    set worst [expr {max($worst, $nearest)}]
    if {[dict exists $placed_names [lindex $register 0]]} {
      set worst_placed [expr {max($worst_placed, $nearest)}]
    }
  }
  lappend spare_report [format "registers to the nearest cluster: mean %.1f um, worst %.1f um, worst %.1f um outside the kept-out areas" \
    [expr {$total / [llength $spare_registers] / $spare_dbu}] [expr {$worst / $spare_dbu}] [expr {$worst_placed / $spare_dbu}]]

  # Report the flops of each clock nearest each module that needs both
  foreach module $spare_both_modules {
    set members {}
    foreach register $spare_registers {
      if {[string first "${module}." [lindex $register 0]] == 0} {
        lappend members $register
      }
    }
    set medoid [spare_medoid $members]
    foreach clock $spare_clocks {
      set ranked {}
      foreach flop [dict get $spare_flops $clock] {
        lappend ranked [list [lindex $flop 0] [spare_distance {*}[lrange $medoid 1 2] {*}[lrange $flop 1 2]]]
      }
      set ranked [lrange [lsort -real -index 1 $ranked] 0 2]
      lappend spare_report "$module, $clock flops nearest its medoid: [join [lmap item $ranked {format {%s %.1f um} [lindex $item 0] [expr {[lindex $item 1] / $spare_dbu}]}] {, }]"
    }
  }
  lappend spare_report "$cluster clusters, $spare_cells spare cells, [expr {$spare_moving ? "moved to the second placement" : "added after the first placement"}]"

  foreach line $spare_report {
    puts "spare_cells: $line"
  }
  if {[info exists ::env(REPORTS_DIR)]} {
    set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
    foreach line $spare_report {
      puts $report $line
    }
    close $report
  }
}
