# Crosstalk timing of one level, mode, corner and reading
#
# Readings of the coupling capacitance in the routed level's parasitics:
#   factor1  every coupling grounded at factor 1, as the sign-off command times it
#   bound    the window-free bound: couplings at factor 2 on the late side and 0 on the early
#            side, from two reads of the file (-max and -min)
#   aim1     the router's window-aware model at coupling factor 1 (its reference run)
#   aim2     the router's window-aware model at coupling factor 2
#   clockbound  the model at coupling 2 on every data net, and the nets of the clk and pclk trees
#            under the window-free bound
# Every reading sources the timer settings that XT_TIMER_TCL names, and the two aim readings the
# hook that XT_AIM_TCL names, both after the constraints.
# The script writes every endpoint under XT_DUMP_PS of slack to a table, the worst paths to a
# report and its figures as FIGURE lines. clockbound also writes the clock tree nets it traced and
# every failing path twice, as it stands and with the clock trees at factor 1. It stops on anything it can't read and fails on a
# file without couplings; the judgement against the rule is made over all runs by
# scripts/xtalk_summary.py.

proc stop {text} {
  puts "xtalk_timing: FAIL: $text"
  puts "XTALK TIMING FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc read_or_stop {args} {
  if {[catch {uplevel 1 $args} message]} {
    stop "[lindex $args 0] [lindex $args end]: $message"
  }
}

proc require_file {path} {
  if {![file isfile $path]} {
    stop "no file $path"
  }
  return $path
}

# Settings
set level [setting XT_LEVEL]
set top [setting XT_TOP]
set mode [setting XT_MODE]
set corner [setting XT_CORNER]
set reading [setting XT_READING]
set out [setting XT_OUT]
set dump_ps [setting XT_DUMP_PS 100]
set netlists [lmap path [setting XT_NETLISTS] {require_file $path}]
set spef [require_file [setting XT_SPEF]]
set lane_spef [setting XT_LANE_SPEF none]
set sdc [require_file [setting XT_SDC]]
set libraries [lmap path [setting XT_LIBS] {require_file $path}]
set lefs [lmap path [setting XT_LEFS none] {expr {$path eq "none" ? [continue] : [require_file $path]}}]
if {$corner ni {slow fast}} {
  stop "XT_CORNER is $corner, not slow or fast"
}
if {$reading ni {factor1 bound aim1 aim2 clockbound}} {
  stop "XT_READING is $reading, not factor1, bound, aim1, aim2 or clockbound"
}
if {$top ni {pme_lane catawba_pme}} {
  stop "XT_TOP is $top, not pme_lane or catawba_pme"
}
file mkdir $out
set tag ${mode}_${corner}_$reading
puts "xtalk_timing: level $level ($top), mode $mode, corner $corner, reading $reading"

# Couplings in the parasitics
# A file whose couplings were grounded at extraction would give the same slack at every
# factor, so each file read here must hold coupling capacitors. The sums are in the file's unit.
proc coupling_figures {path} {
  set program {
    /^\*C_UNIT/ { unit = $2 " " $3 }
    /^\*D_NET/ { total += $3 }
    /^\*CAP/ { in_cap = 1; next }
    /^\*(RES|END|CONN)/ { in_cap = 0 }
    in_cap && NF == 4 { couplings += 1; coupled += $4 }
    in_cap && NF == 3 { grounded += $3 }
    END { printf "%d %.6g %.6g %.6g %s\n", couplings, coupled, grounded, total, unit }
  }
  if {[catch {exec awk $program $path} result]} {
    stop "can't read $path: $result"
  }
  return $result
}
set spef_files [list $spef]
if {$lane_spef ne "none"} {
  lappend spef_files [require_file $lane_spef]
}
foreach path $spef_files {
  lassign [coupling_figures $path] count coupled grounded total
  # Each coupling capacitor stands once in each of its two nets.
  if {$count == 0 || $coupled <= 0} {
    stop "$path holds no coupling capacitance"
  }
  set share [expr {$coupled / ($coupled + $grounded)}]
  puts [format "xtalk_timing: %s: %d coupling entries, coupling share of wire capacitance %.1f%%" \
    [file tail $path] $count [expr {100 * $share}]]
  puts "FIGURE xt_coupling_entries_[file rootname [file tail $path]] $count"
  puts "FIGURE xt_coupling_share_pct [format %.2f [expr {100 * $share}]]"
}

# Libraries, netlists and link
foreach lef $lefs {
  read_or_stop read_lef $lef
}
foreach library $libraries {
  read_or_stop read_liberty $library
}
foreach netlist $netlists {
  read_or_stop read_verilog $netlist
}
read_or_stop link_design $top
puts "xtalk_timing: read [llength $libraries] libraries and [llength $netlists] netlists"

# Lane copies of a flat run
set lanes {}
if {$lane_spef ne "none"} {
  set lanes [lsort [lmap inst [get_cells -quiet -filter "ref_name == pme_lane" *] {get_full_name $inst}]]
  if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    stop "lane copies found: [expr {$lanes eq {} ? "none" : $lanes}]"
  }
  foreach lane $lanes {
    if {![get_property [get_cells $lane] is_hierarchical]} {
      stop "$lane is not linked to the lane netlist"
    }
  }
}

# Clock tree nets
# The trace runs from the clock ports through buffers, inverters and the clock pin of a clock
# gate, and stops at every other cell. At a flat level it stops at the lanes' clock pins, and
# each lane is traced from its own port, in the names of the lane's file.
proc trace_clock_nets {seeds} {
  set found [dict create]
  set kinds [dict create]
  set queue $seeds
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $found $name]} {
      continue
    }
    dict set found $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![dict exists $kinds $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set kind sink
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          set kind buffer
        } elseif {$cell ne "" && [get_property $cell is_clock_gate]} {
          set kind gate
        }
        dict set kinds $master $kind
      }
      set kind [dict get $kinds $master]
      if {$kind eq "buffer" || ($kind eq "gate" && [get_property $pin is_clock])} {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend queue $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

set tree_nets [dict create]
if {$reading eq "clockbound"} {
  set seeds {}
  foreach port {clk pclk} {
    if {[llength [get_ports -quiet $port]]} {
      lappend seeds [get_nets -of_objects [get_ports $port]]
    }
  }
  if {![llength $seeds]} {
    stop "no clock port clk or pclk on $top"
  }
  dict set tree_nets $spef [lmap name [trace_clock_nets $seeds] {plain_name $name}]
  foreach lane $lanes {
    set lane_port [get_nets -quiet $lane/clk]
    if {$lane_port eq ""} {
      stop "$lane has no net clk"
    }
    set names [lmap name [trace_clock_nets [list $lane_port]] {plain_name [string range $name [string length $lane/] end]}]
    set names [lsort $names]
    if {[dict exists $tree_nets $lane_spef] && $names ne [dict get $tree_nets $lane_spef]} {
      stop "$lane has other clock nets than [lindex $lanes 0]"
    }
    dict set tree_nets $lane_spef $names
  }
  dict for {path names} $tree_nets {
    puts "xtalk_timing: [file tail $path]: [llength $names] clock tree nets traced"
  }
}

# Split a file into the clock tree's sections and the rest
# Both parts keep the header and the name map. Each clock net's coupling and total capacitance
# are returned in fF, and every traced net must have a section.
proc split_parasitics {path names stem} {
  set list_file $stem.nets
  set handle [open $list_file w]
  puts $handle [join $names "\n"]
  close $handle
  set program {
    BEGIN {
      while ((getline line < list) > 0) {
        if (line != "") { wanted[line] = 1 }
      }
      part = "head"
    }
    /^\*C_UNIT/ { scale = ($3 == "PF") ? 1000 * $2 : ($3 == "FF") ? $2 : 0 }
    /^\*NAME_MAP/ { part = "map" }
    /^\*PORTS/ { part = "ports" }
    part == "map" && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); names[$1] = name }
    /^\*D_NET / {
      name = ($2 in names) ? names[$2] : $2
      gsub(/\\/, "", name)
      part = (name in wanted) ? "clock" : "data"
      if (part == "clock") { seen[name] = 1; total[name] += $3 }
      in_cap = 0
    }
    part == "clock" && /^\*CAP/ { in_cap = 1 }
    part == "clock" && /^\*(RES|END|CONN)/ { in_cap = 0 }
    part == "clock" && in_cap && NF == 4 { coupled[name] += $4 }
    {
      if (part == "clock") { print > clock_file }
      else if (part == "data") { print > data_file }
      else { print > clock_file; print > data_file }
    }
    /^\*END/ { part = "between" }
    END {
      if (scale == 0) { print "UNIT unknown"; exit 1 }
      for (name in wanted) {
        if (name in seen) { printf "NET %s %.6g %.6g\n", name, scale * coupled[name], scale * total[name] }
        else { print "MISSING " name }
      }
    }
  }
  if {[catch {exec awk -v list=$list_file -v clock_file=$stem.clock.spef -v data_file=$stem.data.spef \
      $program $path} result]} {
    stop "can't split $path: $result"
  }
  set figures [dict create]
  set missing {}
  foreach line [split $result "\n"] {
    switch [lindex $line 0] {
      NET { dict set figures [lindex $line 1] [lrange $line 2 3] }
      MISSING { lappend missing [lindex $line 1] }
      default { stop "unparsed line from the split of $path: $line" }
    }
  }
  if {[llength $missing]} {
    stop "[llength $missing] clock tree nets have no section in $path, such as [lindex $missing 0]"
  }
  return [list $stem.data.spef $stem.clock.spef $figures]
}

set parts [dict create]
if {$reading eq "clockbound"} {
  set split_dir $out/${tag}_split
  file mkdir $split_dir
  set handle [open $out/${tag}_clock_nets.tsv w]
  puts $handle "# net\tfile\tcoupling_ff\ttotal_ff"
  dict for {path names} $tree_nets {
    set scope [expr {$path eq $spef ? "level" : "lane"}]
    lassign [split_parasitics $path $names $split_dir/$scope] data clock figures
    dict set parts $path [list $data $clock]
    set coupled 0.0
    foreach name [lsort [dict keys $figures]] {
      set pair [dict get $figures $name]
      puts $handle "$name\t$scope\t[lindex $pair 0]\t[lindex $pair 1]"
      set coupled [expr {$coupled + [lindex $pair 0]}]
    }
    puts [format "xtalk_timing: %s: %d clock tree nets with %.1f fF of coupling read under the bound" \
      [file tail $path] [dict size $figures] $coupled]
    puts "FIGURE xt_clock_tree_nets_$scope [dict size $figures]"
  }
  close $handle
}

# Parasitics
# factor1 reads the file once, as the sign-off command does. bound reads it as a late file with
# the couplings doubled and as an early file with them left out. The aim readings keep the
# couplings by pairs, which the router's model needs and its plain timing grounds at factor 1.
# clockbound reads the data part as the aim readings do, and the clock part first at factor 1, so
# that the constraints take their reference pins from the arrivals of (b), and then as bound does.
proc read_clock_tree {late early} {
  global parts spef lanes
  dict for {path files} $parts {
    set clock [lindex $files 1]
    set places [expr {$path eq $spef ? [list {}] : [lmap lane $lanes {list -path $lane}]}]
    foreach place $places {
      read_or_stop read_spef -max -coupling_reduction_factor $late {*}$place $clock
      read_or_stop read_spef -min -coupling_reduction_factor $early {*}$place $clock
    }
  }
}

proc read_parasitics {path args} {
  global reading parts
  switch $reading {
    factor1 { read_or_stop read_spef {*}$args $path }
    bound {
      read_or_stop read_spef -max -coupling_reduction_factor 2 {*}$args $path
      read_or_stop read_spef -min -coupling_reduction_factor 0 {*}$args $path
    }
    clockbound {
      lassign [dict get $parts $path] data clock
      read_or_stop read_spef -keep_capacitive_coupling {*}$args $data
      read_or_stop read_spef -max -coupling_reduction_factor 1 {*}$args $clock
      read_or_stop read_spef -min -coupling_reduction_factor 1 {*}$args $clock
    }
    default { read_or_stop read_spef -keep_capacitive_coupling {*}$args $path }
  }
}
read_parasitics $spef
foreach lane $lanes {
  read_parasitics $lane_spef -path $lane
}

# Loaded nets without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set listing 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found\s+\d+\s+(partially\s+)?unannotated} $line]} {
    set listing 1
    continue
  }
  if {!$listing || $line eq ""} {
    continue
  }
  set port [get_ports -quiet $line]
  if {$port ne ""} {
    set net [get_nets -quiet $line]
  } else {
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
      stop "unparsed line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
puts "FIGURE xt_unannotated_nets $unannotated"
if {$unannotated > 5} {
  stop "$unannotated loaded nets have no parasitics"
}

# Constraints, as the sign-off command reads them after the tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_or_stop read_sdc $sdc
set_propagated_clock [all_clocks]
if {$lane_spef ne "none"} {
  # The top's constraints derate only the SRAMs that the top holds; the lane's derate its own.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}
set period [get_property [get_clocks clk] period]
if {$period < 100} {
  stop "clk has a period of $period, so the time unit is not picoseconds"
}
set timer [require_file [setting XT_TIMER_TCL]]
if {[catch {source $timer} message]} {
  stop "timer settings $timer: $message"
}
if {$reading in {aim1 aim2 clockbound}} {
  set ::env(XT_AIM_COUPLING) [expr {$reading eq "aim1" ? 1 : 2}]
  set hook [require_file [setting XT_AIM_TCL]]
  if {[catch {source $hook} message]} {
    stop "hook $hook: $message"
  }
}

# Worst slacks of clockbound with the clock tree at factor 1
# These must equal reading (b). The clock part is then read under the bound.
proc worst_slack {side} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1 -format end -digits 2]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} [string trim $line] -> slack]
        && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    stop "no [expr {$side eq "max" ? "setup" : "hold"}] path found"
  }
  return $worst
}

if {$reading eq "clockbound"} {
  set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
  foreach check $checks {
    set worst [worst_slack [expr {$check eq "setup" ? "max" : "min"}]]
    puts [format "xtalk_timing: %-5s worst %.2f ps with the clock tree at factor 1" $check $worst]
    puts "FIGURE xt_${check}_worst_clock1_ps [format %.2f $worst]"
  }
  read_clock_tree 2 0
  puts "xtalk_timing: clock tree read under the bound"
}

# Endpoint slacks
# Every endpoint under the dump limit is written, so that readings can be compared endpoint by
# endpoint. An unparsed line with a slack stops the run.
proc dump {check side} {
  global out tag dump_ps
  with_output_to_variable text [list report_checks -path_delay $side -slack_max $dump_ps \
    -group_path_count 10000000 -endpoint_path_count 1 -format end -digits 2]
  set worst [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> endpoint slack]} {
      if {[regexp {\((VIOLATED|MET)\)} $line]} {
        stop "unparsed line in the endpoint report: $line"
      }
      continue
    }
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  set handle [open $out/${tag}_$check.tsv w]
  puts $handle "# endpoint\tslack_ps ($check, every endpoint under $dump_ps ps)"
  dict for {endpoint slack} $worst {
    puts $handle "$endpoint\t$slack"
  }
  close $handle
  set wns 0.0
  set tns 0.0
  set failing 0
  set worst_slack ""
  dict for {endpoint slack} $worst {
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
    if {$slack < 0} {
      set wns [expr {min($wns, $slack)}]
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  if {$worst_slack eq ""} {
    # Nothing under the limit: the worst path is read on its own.
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1 -format end -digits 2]
    foreach line [split $text "\n"] {
      if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} [string trim $line] -> slack]
          && ($worst_slack eq "" || $slack < $worst_slack)} {
        set worst_slack $slack
      }
    }
    if {$worst_slack eq ""} {
      stop "no $check path found"
    }
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 2 > $out/${tag}_$check.rpt
  puts [format "xtalk_timing: %-5s worst %.2f ps  WNS %.2f ps  TNS %.2f ps  %d failing endpoints, %d listed" \
    $check $worst_slack $wns $tns $failing [dict size $worst]]
  puts "FIGURE xt_${check}_worst_ps [format %.2f $worst_slack]"
  puts "FIGURE xt_${check}_tns_ps [format %.2f $tns]"
  puts "FIGURE xt_${check}_failing $failing"
}

if {$corner eq "slow"} {
  dump setup max
}
dump hold min

# Clock arrivals of clk
# The spread of the late and of the early arrival over every register and SRAM clock pin of clk,
# and the timer's skew between registers joined by paths.
set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}
set late {}
set early {}
set unclocked 0
foreach pin $sinks {
  set min [get_property $pin arrival_min_rise]
  set max [get_property $pin arrival_max_rise]
  if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6} {
    incr unclocked
    continue
  }
  lappend late $max
  lappend early $min
}
if {![llength $late]} {
  stop "no clock pins of clk found"
}
if {$unclocked} {
  stop "$unclocked clock pins of clk have no arrival"
}
set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
set mid_spread 0.0
set mids [lmap a $late b $early {expr {($a + $b) / 2.0}}]
set mid_spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
puts [format "xtalk_timing: clk arrivals at %d pins: late spread %.1f ps, early spread %.1f ps, midpoint spread %.1f ps, latest late %.1f ps, earliest early %.1f ps" \
  [llength $late] $late_spread $early_spread $mid_spread [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
puts "FIGURE xt_clk_late_spread_ps [format %.1f $late_spread]"
puts "FIGURE xt_clk_early_spread_ps [format %.1f $early_spread]"
puts "FIGURE xt_clk_mid_spread_ps [format %.1f $mid_spread]"
puts "FIGURE xt_clk_latest_late_ps [format %.2f [tcl::mathfunc::max {*}$late]]"
puts "FIGURE xt_clk_earliest_early_ps [format %.2f [tcl::mathfunc::min {*}$early]]"
foreach side {setup hold} {
  with_output_to_variable text [list report_clock_skew -$side -clocks clk -digits 2]
  set skew ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> a b c]} {
      set skew $line
    }
  }
  set handle [open $out/${tag}_skew_$side.rpt w]
  puts $handle $text
  close $handle
}

# Failing paths of clockbound, then the same paths under (b)
# Reading the clock part again at factor 1 turns the session back into reading (b), so each
# failing path is reported twice and the summary can take the change of its slack apart by clock
# net.
proc write_paths {side pairs path} {
  set handle [open $path w]
  foreach pair $pairs {
    lassign $pair start_pin start endpoint
    with_output_to_variable text [list report_checks -path_delay $side -from $start -to $endpoint \
      -format full_clock_expanded -fields {input_pins net} -digits 3]
    puts $handle "PATH [get_full_name $start_pin] [get_full_name $endpoint]"
    puts $handle $text
  }
  close $handle
}

if {$reading eq "clockbound"} {
  set path_limit [setting XT_PATH_LIMIT 3000]
  set pairs [dict create]
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    # Take misses from -0.005 ps down, which the endpoint table counts as failing at two digits.
    set ends [find_timing_paths -path_delay $side -slack_max -0.005 -group_path_count $path_limit \
      -endpoint_path_count 1]
    set found {}
    foreach end $ends {
      set start [get_property $end startpoint]
      set name [get_full_name $start]
      if {[string first / $name] < 0 && [llength [get_ports -quiet $name]]} {
        lappend found [list $start [get_ports $name] [get_property $end endpoint]]
      } else {
        lappend found [list $start [get_cells -of_objects $start] [get_property $end endpoint]]
      }
    }
    dict set pairs $check $found
    write_paths $side $found $out/${tag}_${check}_paths.rpt
    puts "xtalk_timing: $check: [llength $found] failing paths written"
    puts "FIGURE xt_${check}_paths [llength $found]"
  }

  read_clock_tree 1 1
  puts "xtalk_timing: clock tree read again at factor 1"
  foreach check $checks {
    write_paths [expr {$check eq "setup" ? "max" : "min"}] [dict get $pairs $check] $out/${tag}_${check}_paths_b.rpt
  }
  file delete -force $split_dir
}

puts "XTALK TIMING DONE $level $mode $corner $reading"
exit 0
