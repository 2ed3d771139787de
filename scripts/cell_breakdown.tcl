# Placed-cell breakdown

set level [expr {[info exists ::env(CELLS_LEVEL)] ? $::env(CELLS_LEVEL) : "design"}]
set report_file [expr {[info exists ::env(CELLS_REPORT)] ? $::env(CELLS_REPORT) : ""}]
set csv_file [expr {[info exists ::env(CELLS_CSV)] ? $::env(CELLS_CSV) : ""}]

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
  say "CELL BREAKDOWN FAIL"
  write_report
  exit 1
}

# Load the layout
if {![info exists ::env(CELLS_DEF)] || ![info exists ::env(CELLS_LEFS)]} {
  fail_now "give CELLS_DEF and CELLS_LEFS"
}
if {![info exists ::env(CELLS_NETLIST)]} {
  fail_now "give CELLS_NETLIST, the synthesized netlist of the level"
}
foreach file [concat $::env(CELLS_LEFS) $::env(CELLS_DEF) $::env(CELLS_NETLIST)] {
  if {![file readable $file]} {
    fail_now "cannot read $file"
  }
}
foreach lef $::env(CELLS_LEFS) {
  read_lef $lef
}
read_def $::env(CELLS_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_now "no block in the database"
}
set dbu [$block getDefUnits]
set instances [$block getInsts]
say "cell breakdown: level $level, [llength $instances] instances"

# Read the synthesized netlists
# Escapes differ between Verilog and DEF names, so both sides are compared without backslashes.
# An ECO level gives the base synthesis and its own, whose new flops keep their RTL names.
set netlist_master [dict create]
foreach netlist $::env(CELLS_NETLIST) {
  set before [dict size $netlist_master]
  set in [open $netlist r]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> cell name]} {
      dict set netlist_master [string map {\\ {}} $name] $cell
    }
  }
  close $in
  if {[dict size $netlist_master] == $before} {
    fail_now "no new instances found in $netlist"
  }
}
say "synthesized netlist: [dict size $netlist_master] instances"

# Master kinds
proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}
proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}
proc is_sequential {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]
}
proc is_memory {master} {
  return [expr {[$master isBlock] && [regexp {^fake(ram|regfile)} [$master getName]]}]
}

# Find the clock nets
# Every net from a clock port through buffers, inverters and clock gate outputs is a clock net.
set clock_ports [expr {[info exists ::env(CELLS_CLOCK_PORTS)] ? $::env(CELLS_CLOCK_PORTS) : "clk pclk"}]
set clock_nets [dict create]
set frontier {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
if {[llength $frontier] == 0} {
  fail_now "none of the clock ports $clock_ports is in the layout"
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {!([is_buffer $master_name] || [is_inverter $master_name] || ([regexp {^ICG} $master_name] && $pin eq "CLK"))} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [$out getNet]
      }
    }
  }
}
say "clock nets: [dict size $clock_nets] below $clock_ports"

# Name prefixes of cells added by the flow
set repair_ports {^(input|output)[0-9]+$}
set repair_repeaters {^(load_slew|max_cap|max_length|fanout|wire|rebuffer|split)[0-9]+$}
set repair_remapped {^(remap|clone)[0-9]+$}
set clock_names {^(clkbuf_|clkload|clkinv_|sram_clock_buffer_|store_clock_buffer_)|_clock_delay[0-9]*$}

# Classify every instance
set class_order {
  netlist_logic netlist_scan_flops netlist_flops netlist_clock_gates macros partitions
  scan_stitch
  hold_scan_si hold_sram hold_lane_port hold_functional hold_unresolved
  repair_port_buffers repair_repeaters repair_remapped tie_cells
  eco_cones clock_tree spare_cells
  taps fill decap unclassified
}
set uncounted {macros partitions taps fill decap}
foreach class $class_order {
  dict set count $class 0
  dict set area $class 0.0
}
set class_of [dict create]
set spare_kinds [dict create]
set hold_buffers {}
set unknown_prefixes [dict create]
set unplaced 0
set seen_netlist 0

foreach inst $instances {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }

  if {[regexp {^FILLER} $master_name]} {
    set class fill
  } elseif {[regexp {^DECAP} $master_name]} {
    set class decap
  } elseif {[regexp {^TAPCELL} $master_name] || [$master getType] eq "CORE_WELLTAP"} {
    set class taps
  } elseif {[regexp {^spare_[0-9]+_([a-z0-9]+(_[a-z]+)?)$} $name -> spare_kind]} {
    set class spare_cells
    dict incr spare_kinds $spare_kind
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set class hold
    lappend hold_buffers $inst
  } elseif {[regexp {^scan_out_gate_[0-9]+$} $name]} {
    set class scan_stitch
  } elseif {[dict exists $netlist_master $name]} {
    incr seen_netlist
    set original [dict get $netlist_master $name]
    if {[$master isBlock]} {
      set class [expr {[is_memory $master] ? "macros" : "partitions"}]
    } elseif {[regexp {^ICG} $master_name]} {
      set class netlist_clock_gates
    } elseif {[regexp {^SDF} $master_name] && ![regexp {^SDF} $original]} {
      set class netlist_scan_flops
    } elseif {[is_sequential $master_name]} {
      set class netlist_flops
    } else {
      set class netlist_logic
    }
  } elseif {[regexp $clock_names $name]} {
    set class clock_tree
  } elseif {([is_buffer $master_name] || [is_inverter $master_name]) && [$inst findITerm A] ne "NULL"
            && [[$inst findITerm A] getNet] ne "NULL" && [dict exists $clock_nets [[[$inst findITerm A] getNet] getName]]} {
    set class clock_tree
  } elseif {[regexp {^TIE} $master_name] && [regexp {_[0-9]+$} $name]} {
    set class tie_cells
  } elseif {[regexp {^eco1_port_} $name]} {
    set class repair_port_buffers
  } elseif {[regexp {^eco1_} $name]} {
    set class eco_cones
  } elseif {[regexp $repair_ports $name]} {
    set class repair_port_buffers
  } elseif {[regexp $repair_repeaters $name]} {
    set class repair_repeaters
  } elseif {[regexp $repair_remapped $name]} {
    set class repair_remapped
  } else {
    set class unclassified
    regexp {^[A-Za-z]*} $name prefix
    dict lappend unknown_prefixes $prefix $name
  }
  dict set class_of [$inst getName] $class
  if {$class ne "hold"} {
    dict incr count $class
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set area $class [expr {[dict get $area $class] + $cell_area}]
  }
}
say "netlist instances placed: $seen_netlist of [dict size $netlist_master]"

# Classify the hold buffers by endpoint
# Each buffer is followed through buffers and logic to its endpoints. A buffer whose endpoints
# fall in several classes is counted once, under the first of SRAM input, lane port, functional
# and scan SI, so scan SI counts only the buffers that serve the shift path alone.
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[is_memory $master]} {
    return sram
  }
  if {[$master isBlock]} {
    return lane_port
  }
  if {[regexp {^SDF} $master_name] && $pin eq "SI"} {
    return scan_si
  }
  if {[is_sequential $master_name] && $pin ne "CLK"} {
    return functional
  }
  return logic
}

# Stop after logic_depth gates and count the buffer as functional.
set logic_depth 32
proc hold_sinks {start} {
  global logic_depth
  set kinds [dict create]
  set frontier {}
  foreach out [$start getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      lappend frontier [list [$out getNet] 0]
    }
  }
  set visited [dict create]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier end] net depth
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set kinds lane_port 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [sink_kind $iterm]
      if {$kind ne "logic"} {
        dict set kinds $kind 1
        continue
      }
      set next_depth [expr {[is_buffer [[$inst getMaster] getName]] ? $depth : $depth + 1}]
      if {$next_depth > $logic_depth} {
        dict set kinds logic 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [list [$out getNet] $next_depth]
        }
      }
    }
  }
  return [dict keys $kinds]
}

set priority {sram lane_port functional logic scan_si}
set mixed 0
set hold_logic 0
foreach inst $hold_buffers {
  set kinds [hold_sinks $inst]
  set class hold_unresolved
  foreach kind $priority {
    if {$kind in $kinds} {
      set class [expr {$kind eq "logic" ? "hold_functional" : "hold_$kind"}]
      break
    }
  }
  if {"logic" in $kinds} {
    incr hold_logic
  }
  if {[llength $kinds] > 1} {
    incr mixed
  }
  dict set class_of [$inst getName] $class
  dict incr count $class
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
}
say "hold buffers: [llength $hold_buffers], $mixed serving more than one class, $hold_logic past $logic_depth logic levels (counted as functional)"

# Trace each scan hop back to its launch
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_gate {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    return "none"
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      return [$driver_inst getName]
    }
    if {!([is_buffer $master_name] || [is_inverter $master_name])} {
      return "driven by [$driver_inst getName]"
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return "unresolved"
}

proc centre_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set hops {}
foreach inst $instances {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set net [$si getNet]
  set holds 0
  set scan_holds 0
  set buffers 0
  set launch "port"
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set launch [expr {[llength [$net getBTerms]] > 0 ? "port [[lindex [$net getBTerms] 0] getName]" : "undriven"}]
      break
    }
    set driver_inst [$driver getInst]
    if {![is_buffer [[$driver_inst getMaster] getName]]} {
      set launch $driver_inst
      break
    }
    incr buffers
    if {[regexp {^hold[0-9]+$} [$driver_inst getName]]} {
      incr holds
      if {[dict get $class_of [$driver_inst getName]] eq "hold_scan_si"} {
        incr scan_holds
      }
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  lappend hops [list $scan_holds $holds $buffers $launch $inst]
}

# Compare hops within one clock gate and across two
foreach key {same different port} {
  dict set gate_hops $key 0
  dict set gate_with_holds $key 0
  dict set gate_holds $key 0
  dict set gate_scan_holds $key 0
}
foreach hop $hops {
  lassign $hop scan_holds holds buffers launch capture
  if {[string match "port *" $launch] || $launch eq "undriven" || [[$launch getMaster] isBlock]} {
    set key port
  } else {
    set key [expr {[clock_gate $launch] eq [clock_gate $capture] ? "same" : "different"}]
  }
  dict incr gate_hops $key
  dict incr gate_holds $key $holds
  dict incr gate_scan_holds $key $scan_holds
  if {$holds > 0} {
    dict incr gate_with_holds $key
  }
}
say ""
say [format "%-26s %8s %16s %10s %16s" "scan hops" hops "with hold bufs" "hold bufs" "scan-only holds"]
foreach {key label} {same "within one clock gate" different "across two clock gates" port "from a port or block"} {
  say [format "%-26s %8d %16d %10d %16d" $label [dict get $gate_hops $key] [dict get $gate_with_holds $key] \
    [dict get $gate_holds $key] [dict get $gate_scan_holds $key]]
}

# List the hops with the most scan-only hold buffers
set examples [expr {[info exists ::env(CELLS_EXAMPLES)] ? $::env(CELLS_EXAMPLES) : 10}]
if {$examples > 0} {
  say ""
  say [format "%5s %5s %5s %7s  %-44s %-44s %s" scan holds bufs dist_um launch capture "launch gate / capture gate"]
  set ranked [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $hops]]
  foreach hop [lrange $ranked 0 [expr {$examples - 1}]] {
    lassign $hop scan_holds holds buffers launch capture
    if {$scan_holds == 0} {
      break
    }
    if {[string match "port *" $launch] || $launch eq "undriven"} {
      set launch_name $launch
      set launch_gate "-"
      set distance "-"
    } elseif {[[$launch getMaster] isBlock]} {
      set launch_name [$launch getName]
      set launch_gate "-"
      set distance "-"
    } else {
      set launch_name [$launch getName]
      set launch_gate [clock_gate $launch]
      lassign [centre_um $launch] x0 y0
      lassign [centre_um $capture] x1 y1
      set distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    }
    set capture_gate [clock_gate $capture]
    set same [expr {$launch_gate eq "-" ? "from port or block" : ($launch_gate eq $capture_gate ? "same" : "different")}]
    say [format "%5d %5d %5d %7s  %-44s %-44s %s" $scan_holds $holds $buffers $distance $launch_name [$capture getName] "$same: $launch_gate / $capture_gate"]
  }
}

# Check the sums
set total 0
set placed_cells 0
foreach class $class_order {
  incr total [dict get $count $class]
  if {$class ni $uncounted} {
    incr placed_cells [dict get $count $class]
  }
}
set failures 0
if {$total != [llength $instances]} {
  say "ERROR: classes sum to $total, the layout has [llength $instances] instances"
  incr failures
}
if {$unplaced > 0} {
  say "ERROR: $unplaced instances are not placed"
  incr failures
}
if {[dict get $count unclassified] > 0} {
  say "ERROR: [dict get $count unclassified] instances unclassified, by name prefix:"
  dict for {prefix names} $unknown_prefixes {
    say "  '$prefix': [llength $names] (for example [lindex $names 0])"
  }
  incr failures
}
if {[dict get $count hold_unresolved] > 0} {
  say "ERROR: [dict get $count hold_unresolved] hold buffers reach no sink"
  incr failures
}

# Write the table and the CSV
say ""
say [format "%-22s %8s %12s %8s" class count area_um2 share]
foreach class $class_order {
  set share [expr {$class in $uncounted ? "-" : [format %.1f%% [expr {100.0 * [dict get $count $class] / max(1, $placed_cells)}]]}]
  say [format "%-22s %8d %12.1f %8s" $class [dict get $count $class] [dict get $area $class] $share]
}
say [format "%-22s %8d" "placed cells" $placed_cells]
say [format "%-22s %8d" "instances" $total]

# List the spare cells by kind
set spare_line {}
foreach kind [lsort [dict keys $spare_kinds]] {
  lappend spare_line "$kind [dict get $spare_kinds $kind]"
}
say "spare cells of $level by kind: [expr {[llength $spare_line] ? [join $spare_line {, }] : {none}}]"

if {$csv_file ne ""} {
  set out [open $csv_file w]
  puts $out "level,class,count,area_um2,placed_cell"
  foreach class $class_order {
    puts $out [format "%s,%s,%d,%.2f,%s" $level $class [dict get $count $class] [dict get $area $class] \
      [expr {$class in $uncounted ? "no" : "yes"}]]
  }
  close $out
}

if {$failures > 0} {
  say "CELL BREAKDOWN FAIL"
  write_report
  exit 1
}
say "CELL BREAKDOWN PASS"
write_report
exit 0
