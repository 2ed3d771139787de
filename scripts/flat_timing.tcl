# Flat timing of the engine

set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "flat_timing: FAIL: $text"
}

proc stop {text} {
  puts "flat_timing: FAIL: $text"
  puts "FLAT TIMING FAIL"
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

# Run a reader, and stop on anything that it can't parse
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

# Read the settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set clocks [setting FLAT_CLOCKS propagated]
set parasitics [setting FLAT_PARASITICS extracted]
set report_dir [setting FLAT_REPORTS build/flat]
set top_netlist [require_file [setting FLAT_TOP_NETLIST]]
set lane_netlist [require_file [setting FLAT_LANE_NETLIST]]
set top_spef [require_file [setting FLAT_TOP_SPEF]]
set lane_spef [require_file [setting FLAT_LANE_SPEF]]
set sdc [require_file [setting FLAT_SDC constraints/catawba_pme_$mode.sdc]]
if {$corner ni {slow fast}} {
  stop "FLAT_CORNER is $corner, not slow or fast"
}
if {$clocks ni {propagated ideal}} {
  stop "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
file mkdir $report_dir
set tag ${mode}_$corner
puts "flat_timing: mode $mode, corner $corner, $clocks clocks, $parasitics parasitics"
puts "flat_timing: top $top_netlist with $top_spef"
puts "flat_timing: lane $lane_netlist with $lane_spef"

# Read the corner's libraries
# Timing repair may pick any threshold, so all three are read. The SRAM views are typical
# only and serve both corners, with the 10% derate below.
set library_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {LVT SLVT RVT} {
  lappend libraries {*}[lsort [glob -nocomplain $library_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]]
}
if {[llength $libraries] < 15} {
  stop "found [llength $libraries] cell libraries for $process in $library_dir"
}
lappend libraries [require_file $library_dir/fakeram_256x128.lib]
lappend libraries [require_file $library_dir/fakeregfile_128x64.lib]
foreach library $libraries {
  read_or_stop read_liberty $library
}
puts "flat_timing: read [llength $libraries] libraries for $process"

# Link both levels
read_or_stop read_verilog $lane_netlist
read_or_stop read_verilog $top_netlist
read_or_stop link_design catawba_pme

# Find the lane copies
set lanes [lsort [lmap inst [get_cells -quiet -filter "ref_name == pme_lane" *] {get_full_name $inst}]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  stop "lane copies found: [expr {$lanes eq {} ? "none" : $lanes}]"
}
foreach lane $lanes {
  if {![get_property [get_cells $lane] is_hierarchical]} {
    stop "$lane is not linked to the lane netlist"
  }
}

# Check that every cell with pins has a library view
# Taps and fill have no pins, so they may stay empty boxes.
set first_of_master [dict create]
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![dict exists $first_of_master $master]} {
    dict set first_of_master $master $inst
  }
}
set unlinked {}
dict for {master inst} $first_of_master {
  if {[get_lib_cells -quiet */$master] eq "" && ![get_property $inst is_hierarchical]
      && [llength [get_pins -quiet -of_objects $inst]] > 0} {
    lappend unlinked $master
  }
}
if {[llength $unlinked]} {
  stop "no library view for [join $unlinked {, }]"
}
puts "flat_timing: linked catawba_pme with [join $lanes {, }], [dict size $first_of_master] masters"

# Check the SPEF headers
# A lane's file read over the top, or the top's read into a lane, would still annotate a few
# nets of the same name, so the level is taken from the file itself.
proc spef_design {path} {
  set handle [open $path]
  set design ""
  for {set count 0} {$count < 20 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
      break
    }
  }
  close $handle
  return $design
}
foreach {path level} [list $top_spef catawba_pme $lane_spef pme_lane] {
  set design [spef_design $path]
  if {$design ne $level} {
    stop "$path describes [expr {$design eq "" ? "no design" : $design}], not $level"
  }
}

# Read the parasitics
read_or_stop read_spef $top_spef
foreach lane $lanes {
  read_or_stop read_spef -path $lane $lane_spef
}
puts "flat_timing: parasitics read for the top and [llength $lanes] lanes"

# Count loaded nets without parasitics
# The timer lists driver or load pins, so each is taken to its net, and nets without loads
# (spare outputs of adders) are left out. The limit allows for nets whose pins abut, which
# have no wire to extract.
set unannotated_limit 5
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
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
    lappend unannotated [get_full_name $net]
  }
}
set unannotated [lsort -unique $unannotated]
set handle [open $report_dir/${tag}_unannotated.txt w]
puts $handle [join $unannotated "\n"]
close $handle
puts "flat_timing: [llength $unannotated] loaded nets without parasitics, limit $unannotated_limit"
puts "FIGURE flat_parasitics_nets [llength $unannotated]"
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] loaded nets have no parasitics, such as [join [lrange $unannotated 0 4] {, }]"
}

# Read the mode's constraints
# The mode variable makes the file apply its case analysis as sign-off does. With a built tree
# the port delays count from the mean arrival over every register, lanes included.
set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_or_stop read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Check the time unit
# Every figure below is in picoseconds, as the kit's libraries give them.
set period [get_property [get_clocks clk] period]
if {$period < 100} {
  stop "clk has a period of $period, so the time unit is not picoseconds"
}

# Derate the lane's register files
# The top's constraints derate only the SRAM masters that the top holds.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
puts "flat_timing: read $sdc"

# Collect the slack of every failing endpoint
# The report command is passed as a list, because some timers run the body of
# with_output_to_variable in their own scope, where the local variables are unknown.
proc endpoint_slacks {side} {
  with_output_to_variable text [list report_checks -path_delay $side -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2]
  set worst [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} [string trim $line] -> endpoint slack]} {
      if {[string match *VIOLATED* $line]} {
        stop "unparsed line in the endpoint report: $line"
      }
      continue
    }
    if {$slack < 0 && (![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint])} {
      dict set worst $endpoint $slack
    }
  }
  return $worst
}

# List the worst paths with their start and end points
proc worst_paths {side count} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count $count \
    -endpoint_path_count 1 -format summary -digits 2]
  set paths {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)\s*$} [string trim $line] -> start end slack]} {
      lappend paths [list $slack $start $end]
    }
  }
  return [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
}

# Report one check
proc judge {check side} {
  global mode corner report_dir tag
  set worst [endpoint_slacks $side]
  set wns 0.0
  set tns 0.0
  foreach slack [dict values $worst] {
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
  }
  set paths [worst_paths $side 10]
  if {![llength $paths]} {
    fail "no $check paths found in $mode at $corner"
    return
  }
  set worst_slack [lindex $paths 0 0]
  if {$worst_slack < 0 && [dict size $worst] == 0} {
    stop "the $check summary shows $worst_slack ps, but no failing endpoint was parsed"
  }
  puts [format "flat_timing: %-5s %s %s  worst %.1f ps  WNS %.1f ps  TNS %.1f ps  %d failing endpoints" \
    $check $mode $corner $worst_slack $wns $tns [dict size $worst]]
  foreach path $paths {
    lassign $path slack start end
    puts [format "    %9.2f  %s -> %s" $slack $start $end]
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 2 > $report_dir/${tag}_$check.rpt
  puts "FIGURE flat_${check}_${tag}_ps [format %.1f $worst_slack]"
  if {$worst_slack < 0} {
    fail "$check in $mode at $corner, WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, [dict size $worst] endpoints"
  }
}

# Setup at the slow corner, hold at both
if {$corner eq "slow"} {
  judge setup max
}
judge hold min

# Measure the clock spread over the core domain
# Every register and SRAM clock pin of clk counts, in the top and in every lane. A register
# file's write clock launches nothing, so the timer lists it among no registers and it is added
# here by its Liberty clock flag. Each pin's arrival is taken midway between its early and late
# value, so the derates do not count.
set skew_limit 100.0
if {$clocks ne "propagated"} {
  fail "skew in $mode at $corner is not measured on ideal clocks"
} else {
  set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
  set macro_pins [dict create]
  foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} {
        lappend sinks $pin
        dict set macro_pins [get_full_name $pin] 1
      }
    }
  }
  set arrivals [dict create]
  set unclocked {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      lappend unclocked $name
      continue
    }
    dict set arrivals $name [expr {($early + $late) / 2.0}]
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins of clk have no arrival, such as [lindex $unclocked 0]"
  }
  if {[dict size $arrivals] == 0} {
    fail "no clock pins of clk found"
  } else {
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $ranked 0 1] first_pin first_time
    lassign [lrange $ranked end-1 end] last_pin last_time
    set skew [expr {$last_time - $first_time}]
    set per_level {}
    foreach level [concat top $lanes] {
      foreach kind {registers SRAMs} {
        set times {}
        dict for {name time} $arrivals {
          set owner [expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : "top"}]
          set macro [dict exists $macro_pins $name]
          if {$owner eq $level && $macro == ($kind eq "SRAMs")} {
            lappend times $time
          }
        }
        if {[llength $times]} {
          lappend per_level [format "%s %s %.0f to %.0f" $level $kind [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
      }
    }
    puts [format "flat_timing: skew  %s %s  %.1f ps over %d clock pins (%d of SRAMs), limit %.0f ps" \
      $mode $corner $skew [dict size $arrivals] [dict size $macro_pins] $skew_limit]
    puts [format "    earliest %.1f ps at %s" $first_time $first_pin]
    puts [format "    latest   %.1f ps at %s" $last_time $last_pin]
    foreach line $per_level {
      puts "    $line ps"
    }
    puts "FIGURE flat_skew_${corner}_ps [format %.1f $skew]"
    if {$skew > $skew_limit} {
      fail [format "skew in %s at %s is %.1f ps" $mode $corner $skew]
    }
  }
}

# Verdict
if {$parasitics ne "extracted" || $clocks ne "propagated"} {
  puts "flat_timing: note: $parasitics parasitics and $clocks clocks, so these figures are estimates"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL $mode $corner ([llength $failures] failed)"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
exit 0
