# Scan chain stitching by clock net and location
#
# Sourced after the first global placement. The scan flops of each clock
# domain are grouped by the clock net that they hang on, ordered in a
# serpentine over columns of the core and cut into
# chains of nearly equal length. Chain i runs from scan_in[i] to scan_out[i].
# SCAN_CHAINS gives the number of chains. Each scan_out is gated by scan_en. A chain never ends on the first
# stage of a synchronizer, whose output must feed only its second stage.
# The chains of a hardened block join the top's chains as whole pieces of
# SCAN_BLOCK_CHAIN_LENGTH flops each.

set stitch_block [ord::get_db_block]
set stitch_chains $::env(SCAN_CHAINS)
set stitch_dbu [$stitch_block getDefUnits]
set stitch_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set stitch_enable_net [[$stitch_block findBTerm scan_en] getNet]
if {$stitch_gate_master eq "NULL" || $stitch_enable_net eq "NULL"} {
  error "scan_stitch: no AND2x2_ASAP7_75t_L master or no scan_en net"
}

proc stitch_clock_root {net depth} {
  if {$net eq "NULL" || $depth > 16} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach input {CLK A} {
      set pin [$driver findITerm $input]
      if {$pin ne "NULL"} {
        return [stitch_clock_root [$pin getNet] [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

# Remove the tie, buffers and inverters left driving a net that lost its last load
# Synthesis may put a buffer between a tie and a port, which would otherwise stay on the
# port net and fight the chain.
proc stitch_drop_unused {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      odb::dbNet_destroy $net
      return
    }
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      return
    }
    set driver [[lindex $iterms 0] getInst]
    if {![regexp {^(TIE|BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next_net
  }
}

# Collect scan flops by clock domain
set stitch_domains [dict create]
foreach inst [$stitch_block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set root [stitch_clock_root [[$inst findITerm CLK] getNet] 0]
  if {$root eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  dict lappend stitch_domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $leaf]
}

# Collect the chains of hardened blocks
# A block's chain enters a top chain as one piece of SCAN_BLOCK_CHAIN_LENGTH flops.
set stitch_segments [dict create]
foreach inst [$stitch_block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set root [expr {$clock_pin eq "NULL" ? "" : [stitch_clock_root [$clock_pin getNet] 0]}]
  if {$root eq ""} {
    error "scan_stitch: no clock port found for block [$inst getName]"
  }
  for {set chain 0} {[$inst findITerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    dict lappend stitch_segments $root [list $inst $chain]
  }
  if {![dict exists $stitch_domains $root]} {
    dict set stitch_domains $root {}
  }
}
set stitch_segment_length 0
if {[dict size $stitch_segments] > 0} {
  if {![info exists ::env(SCAN_BLOCK_CHAIN_LENGTH)]} {
    error "scan_stitch: blocks with scan chains need SCAN_BLOCK_CHAIN_LENGTH"
  }
  set stitch_segment_length $::env(SCAN_BLOCK_CHAIN_LENGTH)
}

# Weigh each domain by its flops and block pieces
set stitch_weights [dict create]
set stitch_total 0
foreach root [dict keys $stitch_domains] {
  set weight [llength [dict get $stitch_domains $root]]
  if {[dict exists $stitch_segments $root]} {
    incr weight [expr {[llength [dict get $stitch_segments $root]] * $stitch_segment_length}]
  }
  dict set stitch_weights $root $weight
  incr stitch_total $weight
}
if {$stitch_total == 0} {
  error "scan_stitch: no scan flops"
}

# Share the chains out between domains by size
# Every domain gets at least one chain, and the largest takes what rounding leaves over.
set stitch_roots [lsort [dict keys $stitch_domains]]
if {[llength $stitch_roots] > $stitch_chains} {
  error "scan_stitch: more clock domains than chains"
}
set stitch_shares [dict create]
set stitch_left $stitch_chains
set stitch_largest [lindex $stitch_roots 0]
foreach root $stitch_roots {
  set share [expr {max(1, round(double([dict get $stitch_weights $root]) * $stitch_chains / $stitch_total))}]
  dict set stitch_shares $root $share
  incr stitch_left -$share
  if {[dict get $stitch_weights $root] > [dict get $stitch_weights $stitch_largest]} {
    set stitch_largest $root
  }
}
dict incr stitch_shares $stitch_largest $stitch_left
if {[dict get $stitch_shares $stitch_largest] < 1} {
  error "scan_stitch: the chains cannot be shared out between the clock domains"
}
set stitch_plan {}
foreach root $stitch_roots {
  lappend stitch_plan $root [dict get $stitch_shares $root]
}

# Order each domain in serpentine columns and cut it
set core [$stitch_block getCoreArea]
set stitch_index 0
set stitch_report {}
foreach {root share} $stitch_plan {
  set flops [dict get $stitch_domains $root]
  set columns [expr {max(1, $share * 2)}]
  set column_width [expr {double([$core dx]) / $columns}]

  # Keep the flops of one clock net together
  # A hop between two gated branches sees their skew as hold, which the repair then pays for in
  # buffers. The flops on each gated or free clock net are taken as one group, the groups are
  # ordered in serpentine columns by their centres, and each group in the same way inside.
  set group_members [dict create]
  foreach flop $flops {
    dict lappend group_members [lindex $flop 3] $flop
  }
  set group_keys {}
  foreach leaf [lsort [dict keys $group_members]] {
    set members [dict get $group_members $leaf]
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    lappend group_keys [list $column [expr {$column % 2 == 0 ? $y : -$y}] $leaf]
  }
  set ordered {}
  set group_rank 0
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $group_keys]] {
    set keyed {}
    foreach flop [dict get $group_members [lindex $item 2]] {
      lassign $flop inst x y
      set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
      set key [expr {$column % 2 == 0 ? $y : -$y}]
      lappend keyed [list $column $key $inst]
    }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $flop 2]
    }
    incr group_rank
  }
  lappend stitch_report "$root: $group_rank clock nets"
  set count [llength $ordered]
  set segments [expr {[dict exists $stitch_segments $root] ? [dict get $stitch_segments $root] : {}}]

  # Give each chain its block pieces, then fill the shortest chains with flops to one level
  set bases {}
  for {set part 0} {$part < $share} {incr part} {
    lappend bases [expr {(($part + 1) * [llength $segments] / $share - $part * [llength $segments] / $share) * $stitch_segment_length}]
  }
  set level [tcl::mathfunc::min {*}$bases]
  while {1} {
    set needed 0
    foreach base $bases {
      incr needed [expr {max(0, $level + 1 - $base)}]
    }
    if {$needed > $count} {
      break
    }
    incr level
  }
  set own {}
  set spare $count
  foreach base $bases {
    lappend own [expr {max(0, $level - $base)}]
    incr spare [expr {-max(0, $level - $base)}]
  }
  for {set part 0} {$spare > 0} {set part [expr {($part + 1) % $share}]} {
    if {[lindex $bases $part] <= $level} {
      lset own $part [expr {[lindex $own $part] + 1}]
      incr spare -1
    }
  }

  # Start every chain that takes block pieces on an own flop
  # The pieces follow the own flops, so a chain without one would run from the edge's scan port
  # straight into a block again. The flop is taken from the chain that holds the most.
  for {set part 0} {$part < $share} {incr part} {
    if {[lindex $bases $part] > 0 && [lindex $own $part] == 0 && $count > 0} {
      set donor 0
      for {set other 1} {$other < $share} {incr other} {
        if {[lindex $own $other] > [lindex $own $donor]} {
          set donor $other
        }
      }
      if {[lindex $own $donor] < 2} {
        error "scan_stitch: too few own flops to start every chain with blocks on one"
      }
      lset own $donor [expr {[lindex $own $donor] - 1}]
      lset own $part 1
    }
  }

  set first 0
  for {set part 0} {$part < $share} {incr part} {
    set pieces [lrange $segments [expr {$part * [llength $segments] / $share}] [expr {($part + 1) * [llength $segments] / $share - 1}]]
    set chain [lrange $ordered $first [expr {$first + [lindex $own $part] - 1}]]
    incr first [lindex $own $part]

    # Move a synchronizer first stage away from the chain's end
    set tail [lindex $chain end]
    if {[llength $chain] > 1 && [regexp {stage1} [$tail getName]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }

    set scan_in [$stitch_block findBTerm "scan_in\[$stitch_index\]"]
    set scan_out [$stitch_block findBTerm "scan_out\[$stitch_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: no port scan_in/scan_out\[$stitch_index\]"
    }

    # Connect scan_in to the first flop
    set source_net [$scan_in getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $stitch_block "scan_in_$stitch_index"]
      $scan_in connect $source_net
    }

    foreach inst $chain {
      [$inst findITerm SI] connect $source_net
      set source_net [[$inst findITerm QN] getNet]
      if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $stitch_block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $source_net
      }
    }

    # Pass through the block pieces last, dropping the ties on their inputs
    # In func mode a scan path is timed where a flop or a port launches it, and a block's gated
    # scan_out launches nothing. With the pieces first, the path from the west edge's scan port
    # into the far lane missed setup under crosstalk; after the own flops it starts at a register
    # in the centre, and the long way back to the edge ends at the gated scan_out.
    foreach piece $pieces {
      lassign $piece inst chain_index
      set input [$inst findITerm "scan_in\[$chain_index\]"]
      set tie_net [$input getNet]
      $input disconnect
      stitch_drop_unused $tie_net
      $input connect $source_net
      set output [$inst findITerm "scan_out\[$chain_index\]"]
      set source_net [$output getNet]
      if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $stitch_block "[$inst getName]_scan_out_$chain_index"]
        $output connect $source_net
      }
    }

    # Drive scan_out from the last flop through an AND with scan_en
    # The gate holds scan_out low in functional mode, where the last flop of a
    # chain may hold data that no reset defines.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    stitch_drop_unused $old_net
    set gate [odb::dbInst_create $stitch_block $stitch_gate_master "scan_out_gate_$stitch_index"]
    [$gate findITerm A] connect $source_net
    [$gate findITerm B] connect $stitch_enable_net
    set out_net [odb::dbNet_create $stitch_block "scan_out_$stitch_index"]
    [$gate findITerm Y] connect $out_net
    $scan_out connect $out_net
    set length [expr {[llength $chain] + [llength $pieces] * $stitch_segment_length}]
    lappend stitch_report "chain $stitch_index: $root, $length flops, [llength $pieces] from blocks, [llength $chain] own"
    incr stitch_index
  }
}

# Connect the supplies of the new gates
global_connect

foreach line $stitch_report {
  puts "scan_stitch: $line"
}
puts "scan_stitch: $stitch_total flops in $stitch_index chains"
