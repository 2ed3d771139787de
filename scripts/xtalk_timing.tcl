# Crosstalk timing of one level, mode, corner and reading
#
# Readings of the coupling capacitance in the routed level's parasitics:
#   factor1  every coupling grounded at factor 1, as the sign-off command times it
#   bound    the window-free bound: couplings at factor 2 on the late side and 0 on the early
#            side, from two reads of the file (-max and -min)
#   aim1     the router's window-aware model at coupling factor 1 (its reference run)
#   aim2     the router's window-aware model at coupling factor 2
# Every reading sources the timer settings that XT_TIMER_TCL names, and the two aim readings the
# hook that XT_AIM_TCL names, both after the constraints.
# The script writes every endpoint under XT_DUMP_PS of slack to a table, the worst paths to a
# report and its figures as FIGURE lines. It stops on anything it can't read and fails on a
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
if {$reading ni {factor1 bound aim1 aim2}} {
  stop "XT_READING is $reading, not factor1, bound, aim1 or aim2"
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

# Parasitics
# factor1 reads the file once, as the sign-off command does. bound reads it as a late file with
# the couplings doubled and as an early file with them left out. The aim readings keep the
# couplings by pairs, which the router's model needs and its plain timing grounds at factor 1.
proc read_parasitics {args} {
  global reading
  switch $reading {
    factor1 { read_or_stop read_spef {*}$args }
    bound {
      read_or_stop read_spef -max -coupling_reduction_factor 2 {*}$args
      read_or_stop read_spef -min -coupling_reduction_factor 0 {*}$args
    }
    default { read_or_stop read_spef -keep_capacitive_coupling {*}$args }
  }
}
read_parasitics $spef
foreach lane $lanes {
  read_parasitics -path $lane $lane_spef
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
if {$reading in {aim1 aim2}} {
  set ::env(XT_AIM_COUPLING) [string index $reading end]
  set hook [require_file [setting XT_AIM_TCL]]
  if {[catch {source $hook} message]} {
    stop "hook $hook: $message"
  }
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

puts "XTALK TIMING DONE $level $mode $corner $reading"
exit 0
