# Crosstalk-sensitive nets of a routed level

proc fail {text} {
  puts "FAIL xtalk_nets: $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "no file $path"
  }
  return $path
}

proc run_or_fail {args} {
  if {[catch {uplevel 1 $args} message]} {
    fail "[lindex $args 0] [lindex $args end]: $message"
  }
}

# Settings
set level [setting XN_LEVEL]
set top [setting XN_TOP]
set netlist [need_file [setting XN_NETLIST]]
set def [need_file [setting XN_DEF]]
set spef [need_file [setting XN_SPEF]]
set sdc [need_file [setting XN_SDC]]
set lefs [lmap path [setting XN_LEFS] {need_file $path}]
set libraries [lmap path [setting XN_LIBS] {need_file $path}]
set out [file normalize [setting XN_OUT]]
set mode [setting XN_MODE func]
set reset_ports [setting XN_RESET_PORTS "rst_n preset_n"]
set reset_flops [setting XN_RESET_FLOPS "*reset.u_sync.stage2* lane_rst_n*"]
set lane_pattern [setting XN_LANES "u_lane*"]
puts "xtalk_nets: level $level, top $top, mode $mode"

# Keep the release untouched
# The output folder may not lie in the sign-off tree that holds the layouts read here.
set release [file normalize [file dirname [file dirname [file dirname $def]]]]
if {[string first "$release/" "$out/"] == 0} {
  fail "output folder $out lies inside $release"
}
file mkdir $out

# Check the parasitics for couplings
# A SPEF written with couplings grounded still reads, but every figure below would be zero.
set program {
  /^\*CAP/ { in_cap = 1; next }
  /^\*(RES|END|CONN|D_NET)/ { in_cap = 0 }
  in_cap && NF == 4 { couplings += 1 }
  in_cap && NF == 3 { grounded += 1 }
  END { printf "%d %d\n", couplings, grounded }
}
if {[catch {exec awk $program $spef} counts]} {
  fail "can't read $spef: $counts"
}
lassign $counts coupling_entries ground_entries
puts "xtalk_nets: [file tail $spef]: $coupling_entries coupling and $ground_entries ground capacitors"
if {$coupling_entries == 0} {
  fail "$spef holds no coupling capacitors"
}

# Read technology, libraries and layout
foreach lef $lefs {
  run_or_fail read_lef $lef
}
foreach library $libraries {
  run_or_fail read_liberty $library
}
run_or_fail read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $top} {
  fail "$def holds [$block getName], not $top"
}

# Compare the layout with the netlist
# Every cell of the netlist must stand in the DEF with the same master. The DEF adds only
# taps and fillers.
set handle [open $netlist]
set text [read $handle]
close $handle
set netlist_cells 0
set mismatches {}
foreach {line master name} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(} $text] {
  if {$master in {module input output inout wire assign}} {
    continue
  }
  incr netlist_cells
  set name [string trimleft $name "\\"]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    lappend mismatches $name
  }
}
unset text
if {$netlist_cells == 0} {
  fail "no cell found in $netlist"
}
if {[llength $mismatches]} {
  fail "[llength $mismatches] cells of the netlist differ in the DEF, such as [lindex $mismatches 0]"
}
set layout_cells [llength [$block getInsts]]
puts "xtalk_nets: $netlist_cells netlist cells found in the layout, which has $layout_cells with taps and fillers"

# Read constraints and parasitics
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
run_or_fail read_sdc $sdc
set_propagated_clock [all_clocks]
run_or_fail read_spef -keep_capacitive_coupling $spef
tee -variable text -quiet report_net_couplings
if {![regexp {(\d+) of (\d+) nets have their couplings listed} $text -> listed nets]} {
  fail "report_net_couplings gave no totals: [string trim $text]"
}
if {$listed == 0} {
  fail "no net has couplings after read_spef"
}
puts "xtalk_nets: $listed of $nets nets have couplings"

# Sort masters by kind
set kinds [dict create]
proc kind {master} {
  global kinds
  if {[dict exists $kinds $master]} {
    return [dict get $kinds $master]
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  set kind other
  if {$cell ne ""} {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
    } elseif {[get_property $cell is_clock_gate]} {
      set kind clock_gate
    }
  }
  dict set kinds $master $kind
  return $kind
}

proc output_nets {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      lappend result [$net getName]
    }
  }
  return $result
}

proc input_nets {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend result [$net getName]
    }
  }
  return $result
}

# Follow nets forward from seeds
# Buffers and inverters are always passed. Clock gates are passed from CLK when gates is 1.
# A gate whose every input is already known, or lies in the side set, is passed too, which
# takes a reset through its test_mode bypass.
proc follow {seeds {gates 0} {side {}}} {
  global block
  set found [dict create]
  set queue $seeds
  while {[llength $queue]} {
    set queue [lassign $queue name]
    if {[dict exists $found $name]} {
      continue
    }
    dict set found $name 1
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind [[$inst getMaster] getName]]
      set pass 0
      if {$kind eq "buffer"} {
        set pass 1
      } elseif {$kind eq "clock_gate" && $gates && [[$iterm getMTerm] getName] eq "CLK"} {
        set pass 1
      } elseif {[llength $side] && $kind eq "other" && [[$inst getMaster] getType] eq "CORE"} {
        set pass 1
        foreach input [input_nets $inst] {
          if {![dict exists $found $input] && $input ni $side} {
            set pass 0
          }
        }
      }
      if {$pass} {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  return [dict keys $found]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  return [[$bterm getNet] getName]
}

set classes [dict create]
proc add_class {class names} {
  global classes
  foreach name $names {
    dict lappend classes $name $class
  }
  puts "xtalk_nets: class $class: [llength $names] nets"
  if {![llength $names]} {
    fail "class $class is empty"
  }
}

# Collect clock nets
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [port_net [get_full_name $source]]
    if {$net ne ""} {
      lappend clock_ports $net
    }
  }
}
set clock_nets [follow $clock_ports 1]
add_class clock $clock_nets

# Check against the layout's clock nets
set untraced {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getName] ni $clock_nets} {
    lappend untraced [$net getName]
  }
}
puts "xtalk_nets: nets marked CLOCK in the DEF but not traced from a clock port: [llength $untraced] [lrange $untraced 0 4]"

# Collect reset nets
set test_nets {}
if {[set net [port_net test_mode]] ne ""} {
  set test_nets [follow [list $net]]
}
set seeds {}
foreach port $reset_ports {
  if {[set net [port_net $port]] ne ""} {
    lappend seeds $net
  }
}
set synchronizers 0
foreach inst [$block getInsts] {
  foreach pattern $reset_flops {
    if {[string match $pattern [$inst getName]]} {
      incr synchronizers
      lappend seeds {*}[output_nets $inst]
    }
  }
}
if {$synchronizers == 0} {
  fail "no reset synchronizer flop matches $reset_flops"
}
add_class reset [follow $seeds 0 $test_nets]

# Collect scan enable nets
set net [port_net scan_en]
if {$net eq ""} {
  fail "no scan_en port"
}
add_class scan_en [follow [list $net]]

# Collect clock gate enables
set enables {}
foreach inst [$block getInsts] {
  if {[kind [[$inst getMaster] getName]] ne "clock_gate"} {
    continue
  }
  foreach pin {ENA SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "clock gate [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend enables [[$iterm getNet] getName]
    }
  }
}
add_class gate_enable [lsort -unique $enables]

# Collect SRAM controls
set sram_pins {
  fakeram_256x128 {clk ce_in we_in}
  fakeregfile_128x64 {rclk wclk wen_in ren_in}
}
set controls {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_pins $master]} {
    continue
  }
  foreach pin [dict get $sram_pins $master] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend controls [[$iterm getNet] getName]
    }
  }
}
add_class sram_control [lsort -unique $controls]

# Find nets routed over a lane or an SRAM
# The DEF is read for this because the router keeps no shapes of a read wire in a form that a
# script can walk. Each path is cut into its segments, and a segment, via or patch that
# touches a block's footprint counts. Only the lanes make a class; SRAMs are noted for the cures.
set lanes {}
set rectangles {}
foreach inst [$block getInsts] {
  set lane [string match $lane_pattern [$inst getName]]
  if {$lane || [dict exists $sram_pins [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend rectangles [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {$lane} {
    lappend lanes [$inst getName]
  }
}
set over_lane [dict create]
set over_block [dict create]
if {[llength $rectangles]} {
  set program {
    BEGIN {
      count = split(rectangles, field, " ") / 5
      for (i = 0; i < count; i++) {
        lane[i] = field[5 * i + 1]
        x1[i] = field[5 * i + 2]; y1[i] = field[5 * i + 3]
        x2[i] = field[5 * i + 4]; y2[i] = field[5 * i + 5]
      }
    }
    function touch(ax, ay, bx, by,   i, lo, hi) {
      if (ax > bx) { t = ax; ax = bx; bx = t }
      if (ay > by) { t = ay; ay = by; by = t }
      for (i = 0; i < count; i++) {
        if (bx < x1[i] || ax > x2[i] || by < y1[i] || ay > y2[i]) continue
        lo = (ax > x1[i]) ? ax : x1[i]; hi = (bx < x2[i]) ? bx : x2[i]
        span = hi - lo
        lo = (ay > y1[i]) ? ay : y1[i]; hi = (by < y2[i]) ? by : y2[i]
        span += hi - lo
        inside[lane[i]] += span
        hit = 1
      }
    }
    function flush(   name, names) {
      if (hit) {
        names = ""
        for (name in inside) names = names (names == "" ? "" : ",") name
        total = 0
        for (name in inside) total += inside[name]
        printf "%s\t%s\t%d\n", net, names, total
      }
      delete inside
      hit = 0
    }
    /^NETS / { in_nets = 1; next }
    /^END NETS/ { flush(); in_nets = 0; next }
    !in_nets { next }
    $1 == "-" { flush(); net = $2; in_path = 0; next }
    {
      for (i = 1; i <= NF; i++) {
        if ($i == "ROUTED" || $i == "NEW" || $i == "FIXED" || $i == "COVER" || $i == "NOSHIELD") {
          in_path = 1; last = 0; i++; continue
        }
        if ($i == "+" || $i == ";") { in_path = 0; continue }
        if (!in_path) continue
        if ($i == "(") {
          x = ($(i + 1) == "*") ? px : $(i + 1)
          y = ($(i + 2) == "*") ? py : $(i + 2)
          if (last) touch(px, py, x, y); else touch(x, y, x, y)
          px = x; py = y; last = 1
          while ($i != ")" && i < NF) i++
          continue
        }
        if ($i == "RECT") {
          touch(px + $(i + 2), py + $(i + 3), px + $(i + 4), py + $(i + 5))
          i += 6
        }
      }
    }
  }
  if {[catch {exec awk -v "rectangles=$rectangles" $program $def} text]} {
    fail "can't read the wires of $def: $text"
  }
  set unknown 0
  foreach line [split $text "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength [set fields [split $line "\t"]]] != 3} {
      fail "unparsed line from the wire scan: $line"
    }
    lassign $fields name where length
    set name [string map {"\\" ""} $name]
    if {[$block findNet $name] eq "NULL"} {
      incr unknown
      continue
    }
    dict set over_block $name $where
    set crossed [lmap inst [split $where ,] {expr {[string match $lane_pattern $inst] ? $inst : [continue]}}]
    if {[llength $crossed]} {
      dict set over_lane $name [list [join [lsort $crossed] ,] [expr {$length / double([$block getDefUnits])}]]
    }
  }
  if {$unknown} {
    fail "$unknown nets of the wire scan are not in the design"
  }
  puts "xtalk_nets: [dict size $over_block] nets have wires over a lane or an SRAM"
}
if {[llength $lanes]} {
  add_class over_lane [dict keys $over_lane]
} else {
  puts "xtalk_nets: no instance matches $lane_pattern, so no net runs over a lane"
}

# Read the couplings of every sensitive net
set sensitive [lsort [dict keys $classes]]
tee -variable text -quiet [list report_net_couplings -digits 4 $sensitive]
set couplings [dict create]
set victim ""
foreach line [split $text "\n"] {
  if {[regexp {^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)$} $line -> victim wire coupled unnamed]} {
    dict set couplings $victim [dict create wire $wire coupled $coupled unnamed $unnamed aggressors {}]
  } elseif {[regexp {^  (\S+) ([0-9.]+)$} $line -> aggressor value] && $victim ne ""} {
    dict with couplings $victim {
      lappend aggressors [list $aggressor $value]
    }
  } elseif {[string trim $line] ne "" && ![regexp {nets have their couplings listed|^Wires have} $line]} {
    fail "unparsed line of report_net_couplings: $line"
  }
}
set missing [lmap name $sensitive {expr {[dict exists $couplings $name] ? [continue] : $name}}]
puts "xtalk_nets: couplings read for [dict size $couplings] of [llength $sensitive] sensitive nets"

# Describe the driver of a net
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [list [[$inst getMaster] getName] [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return {none -}
}

proc lane_pins {net} {
  global lane_pattern
  set pins {}
  foreach iterm [$net getITerms] {
    if {[string match $lane_pattern [[$iterm getInst] getName]]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Write the table of sensitive nets
set rows {}
set handle [open $out/${level}_nets.tsv w]
puts $handle [join {net classes driver_cell driver_pin total_fF wire_fF coupling_fF share aggressor_1 coupling_1_fF aggressor_2 coupling_2_fF aggressor_3 coupling_3_fF lanes lane_um lane_pins} "\t"]
foreach name $sensitive {
  set net [$block findNet $name]
  set total [get_property [get_nets $name] capacitance]
  if {[dict exists $couplings $name]} {
    set wire [dict get $couplings $name wire]
    set coupled [dict get $couplings $name coupled]
    set largest [lrange [lsort -real -decreasing -index 1 [dict get $couplings $name aggressors]] 0 2]
  } else {
    # A net with no wire, such as one that joins abutting pins, has no SPEF entry.
    set wire 0.0
    set coupled 0.0
    set largest {}
  }
  set share [expr {$total > 0 ? $coupled / $total : 0.0}]
  set fields [list $name [join [dict get $classes $name] ,] {*}[driver $net] \
    [format %.4f $total] $wire $coupled [format %.4f $share]]
  for {set i 0} {$i < 3} {incr i} {
    set pair [lindex $largest $i]
    lappend fields [expr {$pair eq "" ? "-" : [lindex $pair 0]}] [expr {$pair eq "" ? "-" : [lindex $pair 1]}]
  }
  if {[dict exists $over_lane $name]} {
    lassign [dict get $over_lane $name] where length
    lappend fields $where [format %.2f $length]
  } else {
    lappend fields - 0
  }
  set pins [lane_pins $net]
  lappend fields [expr {[llength $pins] ? [join $pins ,] : "-"}]
  puts $handle [join $fields "\t"]
  lappend rows [list $name [dict get $classes $name] $share [lindex $largest 0]]
}
close $handle
puts "xtalk_nets: wrote $out/${level}_nets.tsv, [llength $missing] nets without parasitics"

# Summarize by class
set handle [open $out/${level}_classes.tsv w]
puts $handle [join {class nets worst_share worst_net median_share largest_fF largest_victim largest_aggressor} "\t"]
foreach class {clock reset scan_en gate_enable sram_control over_lane} {
  set shares {}
  set worst {0 -}
  set largest {0 - -}
  foreach row $rows {
    lassign $row name names share pair
    if {$class ni $names} {
      continue
    }
    lappend shares $share
    if {$share > [lindex $worst 0]} {
      set worst [list $share $name]
    }
    if {$pair ne "" && [lindex $pair 1] > [lindex $largest 0]} {
      set largest [list [lindex $pair 1] $name [lindex $pair 0]]
    }
  }
  if {![llength $shares]} {
    continue
  }
  set shares [lsort -real $shares]
  set count [llength $shares]
  set middle [expr {$count / 2}]
  set median [expr {$count % 2 ? [lindex $shares $middle] : ([lindex $shares $middle-1] + [lindex $shares $middle]) / 2.0}]
  set fields [list $class $count [format %.3f [lindex $worst 0]] [lindex $worst 1] [format %.3f $median] {*}$largest]
  puts $handle [join $fields "\t"]
  puts [format "xtalk_nets: %-12s %5d nets  worst share %.3f (%s)  median %.3f  largest coupling %s fF (%s to %s)" \
    $class $count [lindex $worst 0] [lindex $worst 1] $median {*}$largest]
}
close $handle

# Record what the undo must restore
proc net_state {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return missing
  }
  set pins [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
  set masters [lsort -unique [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]]
  set wired [expr {[$net getWire] ne "NULL"}]
  return [list $pins $masters $wired [get_property [get_nets $name] capacitance]]
}

proc snapshot {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  return [list $masters $pins]
}

# Compare the netlist with a snapshot
# A new buffer marks the old net at its input or output, a new master marks the nets that the
# cell drives, and any other change of a net's pins counts as other.
proc changes {before} {
  global block
  lassign $before masters pins
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      foreach net [concat [input_nets $inst] [output_nets $inst]] {
        if {[dict exists $pins $net]} {
          dict set changed $net buffer 1
        }
      }
    } elseif {[dict get $masters $name] ne $master} {
      foreach net [output_nets $inst] {
        dict set changed $net resize 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins $name] && ![dict exists $changed $name] && [dict get $pins $name] != [llength [$net getITerms]]} {
      dict set changed $name other 1
    }
  }
  return $changed
}

proc repair {label} {
  tee -variable text [list repair_design]
  if {![regexp -line {^\s*final \|.*$} $text row]} {
    fail "no final row in the table of repair_design ($label)"
  }
  set cures 0
  regexp {RSZ-9972\] Found (\d+) net} $text -> cures
  puts "xtalk_nets: repair_design ($label): RSZ-9972 names $cures nets, table [string trim $row]"
  return $cures
}

set samples [lrange [concat [lrange $clock_nets 0 1] [lrange [dict keys $over_lane] 0 1] [lrange $sensitive 0 1]] 0 5]
set states [lmap name $samples {net_state $name}]
set cells_before [llength [$block getInsts]]

# Try the noise cures and undo them
# Fillers are removed inside the trial so that cures find room, as they would before filling.
begin_trial
remove_fillers
set_signoff_parts -layout 0 -noise_cures 1 -fitted_terms 0 -crosstalk_terms 1
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0 -cover 1
set before [snapshot]

# Repair limits alone
# A nested trial with the cures off tells slew, load and fanout repairs apart from cures.
begin_trial
set_signoff_parts -noise_cures 0
repair limits_only
set limits [changes $before]
end_trial -undo

# Repair with cures
set_signoff_parts -noise_cures 1
set reported [repair cures]
set cured [changes $before]
set cells_repaired [llength [$block getInsts]]
end_trial -undo

# Write the table of cures
set handle [open $out/${level}_cures.tsv w]
puts $handle [join {net change also_without_cures sensitive classes over_blocks driver_cell driver_pin} "\t"]
set noise_only 0
set noise_sensitive 0
set cured_over_block 0
foreach name [lsort [dict keys $cured]] {
  set change [join [dict keys [dict get $cured $name]] ,]
  set limit [expr {[dict exists $limits $name] ? "yes" : "no"}]
  set member [dict exists $classes $name]
  set net [$block findNet $name]
  set drive [expr {$net eq "NULL" ? {- -} : [driver $net]}]
  puts $handle [join [list $name $change $limit [expr {$member ? "yes" : "no"}] \
    [expr {$member ? [join [dict get $classes $name] ,] : "-"}] \
    [expr {[dict exists $over_block $name] ? [dict get $over_block $name] : "-"}] {*}$drive] "\t"]
  if {[dict exists $over_block $name]} {
    incr cured_over_block
  }
  if {$limit eq "no"} {
    incr noise_only
    incr noise_sensitive $member
  }
}
close $handle
set sensitive_cured [llength [lmap name [dict keys $cured] {expr {[dict exists $classes $name] ? $name : [continue]}}]]
puts "xtalk_nets: trial changed [dict size $cured] nets ($sensitive_cured sensitive), [expr {[dict size $cured] - $noise_only}] of them change with cures off too ([dict size $limits] in all)"
puts "xtalk_nets: nets changed only with cures on: $noise_only ($noise_sensitive sensitive), RSZ-9972 count $reported"
puts "xtalk_nets: $cured_over_block changed nets have wires over a lane or an SRAM"
puts "xtalk_nets: wrote $out/${level}_cures.tsv"

# Check the undo
set cells_after [llength [$block getInsts]]
puts "xtalk_nets: cells before the trial $cells_before, after repair $cells_repaired (fillers removed), after undo $cells_after"
if {$cells_after != $cells_before} {
  fail "the undo left $cells_after cells, not $cells_before"
}
foreach name $samples state $states {
  set now [net_state $name]
  set same [expr {$now eq $state}]
  puts [format "xtalk_nets: undo check %-40s pins %3d  wired %d  %.4f fF  %s" $name \
    [llength [lindex $now 0]] [lindex $now 2] [lindex $now 3] [expr {$same ? "same" : "CHANGED"}]]
  if {!$same} {
    fail "net $name differs after the undo"
  }
}

puts "XTALK NETS DONE $level"
exit 0
