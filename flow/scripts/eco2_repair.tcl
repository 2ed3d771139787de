# ECO 2 timing repair with spare buffers and delay cells

source $::env(SCRIPTS_DIR)/util.tcl
set eco_dir $::env(ECO2_DIR)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_dir/eco2_1_rewire.odb
set block [ord::get_db_block]

# Time with the built tree
# The patched constraints are read as ECO 1's repair reads them, in the flow's view, with no
# setup from the test inputs and with the hold guards on the stream ports.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -min -25 [get_ports {spec_valid spec_first spec_data[*] field_ready}]
set_output_delay {*}[at_mean_arrival clk] -min -10 [get_ports {spec_ready field_valid field_first field_data[*]}]
write_sdc $eco_dir/eco2.sdc

# Estimate the wires on a global route of every net
source_env_var_if_exists FASTROUTE_TCL
source [file join [file dirname [info script]] top_route_pre_grt.tcl]
file delete $eco_dir/repair_spares.txt
source [file join [file dirname [info script]] eco2_long_nets.tcl]
global_route -congestion_report_file $eco_dir/congestion_repair.rpt
estimate_parasitics -global_routing

# Read the changed endpoints
# Setup is aimed at ECO 1's margin, which leaves room for the coupling that the crosstalk
# readings add after routing, and hold at the flow's margin.
set setup_margin [expr {[info exists ::env(ECO2_SETUP_MARGIN)] ? $::env(ECO2_SETUP_MARGIN) : 120}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set endpoints {}
set in [open $eco_dir/endpoints.txt]
while {[gets $in line] >= 0} {
  lassign $line inst_name pin_name key
  lappend endpoints [list "$inst_name/$pin_name" $key]
}
close $in

proc endpoint_slack {pin delay} {
  set corner [expr {$delay eq "max" ? "slow" : "fast"}]
  set ends [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc slack_text {slack} {
  return [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]
}

proc report_endpoints {title} {
  global endpoints
  puts "eco2_repair: $title"
  foreach entry $endpoints {
    lassign $entry pin key
    puts [format "eco2_repair:   %-44s setup %9s  hold %9s" $key [slack_text [endpoint_slack $pin max]] \
      [slack_text [endpoint_slack $pin min]]]
  }
  report_worst_slack -max
  report_worst_slack -min
}
report_endpoints "changed endpoints before repair, SS setup and FF hold in ps"

# Free spare buffers and delay cells
proc free_spares {kind} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_(\\d\\d)_${kind}(_\\d+)?$" [$inst getName] -> cluster]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_zero")} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        set free 0
      }
    }
    if {$free} {
      lappend found $inst
    }
  }
  return $found
}

proc nearest_spares {kind x y} {
  set ranked {}
  foreach inst [free_spares $kind] {
    lassign [$inst getLocation] sx sy
    lappend ranked [list [expr {abs($sx - $x) + abs($sy - $y)}] [$inst getName] $inst]
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 2}]
}

proc nearest_spare {kind x y} {
  set best ""
  set best_distance 0
  foreach inst [free_spares $kind] {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

# Put a spare in front of load pins
# The spare's input joins the loads' net, or a source net given for it, and its output drives the
# loads alone, on a new net. Taking it out again puts every pin back on its old net.
set inserted {}
proc insert_spare {spare loads {source ""}} {
  global inserted
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  if {$source eq ""} {
    set source $net
  }
  set name "eco2_[string map {spare_ {}} [$spare getName]]"
  set input [$spare findITerm A]
  set tie [$input getNet]
  global_route -start_incremental
  set new_net [odb::dbNet_create $block $name]
  move_pin $input $source
  move_pin [$spare findITerm Y] $new_net
  foreach load $loads {
    move_pin $load $new_net
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  lappend inserted [list [$spare getName] [[$spare getMaster] getName] [$source getName] $name $tie $loads [$net getName]]
}

proc remove_spare {} {
  global inserted
  lassign [lindex $inserted end] spare_name master source_name new_name tie loads net_name
  set block [ord::get_db_block]
  set spare [$block findInst $spare_name]
  global_route -start_incremental
  foreach load $loads {
    move_pin $load [$block findNet $net_name]
  }
  move_pin [$spare findITerm A] $tie
  set output [$spare findITerm Y]
  set held [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  $output disconnect
  $spare setDoNotTouch $held
  odb::dbNet_destroy [$block findNet $new_name]
  global_route -end_incremental
  estimate_parasitics -global_routing
  set inserted [lrange $inserted 0 end-1]
}

# Repair slew with spares
# A rewired spare can sit far from the net that it reads, and the driver of that net was sized for
# a short wire. A load pin whose slew passes the target tries
# the three free spare buffers nearest the middle of its wire and keeps the first for which the
# slews at the load and at the buffer's input both come under the target. Where the net is driven
# by an inverter at the far end of a repeated wire, no buffer is near enough, and the load reads
# the inverter's input instead, at the copy nearest it along the repeaters, through the nearest
# free spare inverter. Loads on spare cells go first, since the others recover when a spare's
# branch leaves their net. The touched nets list every rewired wire. The target is 80 ps inside the
# limit of 320 ps, because at one spare input the router's estimate on the global route read under
# 300 ps where sign-off's extraction of the detailed wires read 447.
set slew_target [expr {[info exists ::env(ECO2_SLEW_TARGET)] ? $::env(ECO2_SLEW_TARGET) : 240}]
set touched [dict create]
set in [open $eco_dir/touched_nets.txt]
while {[gets $in line] >= 0} {
  dict set touched [lindex $line 0] 1
}
close $in

proc pin_slew {name} {
  return [get_property [get_pins $name] slew_max]
}

proc pin_distance {iterm net} {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach other [$net getITerms] {
    lassign [[$other getInst] getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Nets of the same value as an inverter's input, back along its repeaters
proc inverted_sources {driver} {
  set sources {}
  set net [[$driver getInst] findITerm A]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} {
    return {}
  }
  set net [$net getNet]
  for {set steps 0} {$steps < 16 && $net ne "NULL"} {incr steps} {
    lappend sources $net
    set source_driver [$net getFirstOutput]
    if {$source_driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$source_driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$source_driver getInst] findITerm A] getNet]
  }
  return $sources
}

set failing {}
foreach name [lsort [dict keys $touched]] {
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    puts "eco2_repair: touched net $name not found for the slew check"
    continue
  }
  foreach pin [get_pins -of_objects $sta_net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [get_property $pin slew_max] <= $slew_target} {
      continue
    }
    set first [expr {[string match spare_* [[$iterm getInst] getName]] ? 0 : 1}]
    lappend failing [list $first [get_full_name $pin] $iterm]
  }
}

proc net_worst_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Move the spare branch of each failing net behind one buffer
# Several spares on one net each add a branch, and a buffer in front of one of them leaves the
# others on the driver. A spare gate that drives a net of its own, of one finger, drives it through
# a buffer as a whole. The buffer that brings the worst slew of both nets and of its own input
# lowest is kept, if it gains a sixth or more.
set slew_repairs 0
set failing_nets [dict create]
foreach entry $failing {
  set net [[lindex $entry 2] getNet]
  dict set failing_nets [$net getName] $net
}
foreach name [lsort [dict keys $failing_nets]] {
  set net [dict get $failing_nets $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set spare_driver [string match spare_* [[$driver getInst] getName]]
  set spare_loads {}
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$spare_driver || [string match spare_* [[$iterm getInst] getName]]} {
      lappend spare_loads $iterm
    } else {
      incr other_loads
    }
  }
  if {[llength $spare_loads] == 0 || (!$spare_driver && $other_loads == 0)} {
    continue
  }
  set before [net_worst_slew $net]
  set cx 0
  set cy 0
  foreach iterm $spare_loads {
    lassign [[$iterm getInst] getLocation] x y
    set cx [expr {$cx + $x / double([llength $spare_loads])}]
    set cy [expr {$cy + $y / double([llength $spare_loads])}]
  }
  lassign [[$driver getInst] getLocation] dx dy
  set candidates [concat [lrange [nearest_spares buf $cx $cy] 0 2] \
    [lrange [nearest_spares buf [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]] 0 2] \
    [lrange [nearest_spares buf $dx $dy] 0 2]]
  set best ""
  set best_worst $before
  foreach spare [lsort -unique $candidates] {
    insert_spare $spare $spare_loads
    set worst [expr {max([net_worst_slew $net], [net_worst_slew [[$spare findITerm Y] getNet]])}]
    remove_spare
    if {$worst < $best_worst} {
      set best $spare
      set best_worst $worst
    }
  }
  if {$best ne "" && $best_worst < $before * 5 / 6} {
    insert_spare $best $spare_loads
    puts [format "eco2_repair: %s before the %d spare loads of %s, worst slew %.0f to %.0f ps" \
      [$best getName] [llength $spare_loads] $name $before $best_worst]
    incr slew_repairs
  } else {
    puts [format "eco2_repair: no spare buffer before the spare loads of %s gains, worst slew %.0f ps" $name $before]
  }
}

foreach entry [lsort -index 0 -integer $failing] {
  lassign $entry first load_name iterm
  set slew [pin_slew $load_name]
  if {$slew <= $slew_target} {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  lassign [[$iterm getInst] getLocation] lx ly
  set kept 0
  set tried {}
  foreach spare [lrange [nearest_spares buf [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]] 0 2] {
    insert_spare $spare $iterm
    set load_slew [pin_slew $load_name]
    set input_slew [pin_slew "[$spare getName]/A"]
    if {$load_slew <= $slew_target && $input_slew <= $slew_target} {
      puts [format "eco2_repair: %s before %s on %s, slew %.0f to %.0f ps, %.0f ps at its input" \
        [$spare getName] $load_name [$net getName] $slew $load_slew $input_slew]
      set kept 1
      break
    }
    lappend tried [format "%s %.0f/%.0f" [$spare getName] $load_slew $input_slew]
    remove_spare
  }
  if {!$kept && [regexp {^INV} [[[$driver getInst] getMaster] getName]]} {
    foreach spare [lrange [nearest_spares inv $lx $ly] 0 2] {
      set source ""
      foreach candidate [inverted_sources $driver] {
        if {$source eq "" || [pin_distance $iterm $candidate] < [pin_distance $iterm $source]} {
          set source $candidate
        }
      }
      if {$source eq ""} {
        break
      }
      insert_spare $spare $iterm $source
      set load_slew [pin_slew $load_name]
      set input_slew [pin_slew "[$spare getName]/A"]
      if {$load_slew <= $slew_target && $input_slew <= $slew_target} {
        puts [format "eco2_repair: %s reads %s, the input of %s, for %s, slew %.0f to %.0f ps, %.0f ps at its input" \
          [$spare getName] [$source getName] [[$driver getInst] getName] $load_name $slew $load_slew $input_slew]
        set kept 1
        break
      }
      lappend tried [format "%s %.0f/%.0f" [$spare getName] $load_slew $input_slew]
      remove_spare
    }
  }
  if {$kept} {
    incr slew_repairs
  } else {
    puts [format "eco2_repair: no spare brings the slew at %s under %.0f ps, %.0f ps (tried %s)" \
      $load_name $slew_target $slew [join $tried ", "]]
  }
}
puts "eco2_repair: $slew_repairs spares repair slew"

# Repair hold with delay cells, then buffers
# A spare goes in front of the failing endpoint pin, the nearest first, where it raises hold
# without taking setup below its margin. The spares of an endpoint that still fails its check
# are taken out again, so that none is spent on a path that the stage cannot close.
foreach entry $endpoints {
  lassign $entry pin key
  set first [llength $inserted]
  for {set tries 0} {$tries < 6} {incr tries} {
    set hold [endpoint_slack $pin min]
    if {$hold eq "" || $hold >= $hold_margin} {
      break
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [[$iterm getInst] getLocation] x y
    set kept 0
    foreach kind {delay buf} {
      set spare [nearest_spare $kind $x $y]
      if {$spare eq ""} {
        continue
      }
      insert_spare $spare $iterm
      set new_hold [endpoint_slack $pin min]
      set new_setup [endpoint_slack $pin max]
      if {$new_hold > $hold + 1 && ($new_setup eq "" || $new_setup >= $setup_margin)} {
        puts "eco2_repair: [$spare getName] before $key, hold $hold to $new_hold ps, setup $new_setup ps"
        set kept 1
        break
      }
      remove_spare
    }
    if {!$kept} {
      break
    }
  }
  set hold [endpoint_slack $pin min]
  if {$hold ne "" && $hold < 0} {
    while {[llength $inserted] > $first} {
      remove_spare
    }
    puts "eco2_repair: no spare closes the hold of $key, [endpoint_slack $pin min] ps"
  }
}

# Repair setup with buffers
# On the worst path to a failing endpoint, a load pin on a net of the ECO may get the spare buffer
# nearest the middle of its wire, where the endpoint gains. As for hold, the buffers of an
# endpoint that still fails are taken out again.
foreach entry $endpoints {
  lassign $entry pin key
  set first [llength $inserted]
  for {set tries 0} {$tries < 4} {incr tries} {
    set setup [endpoint_slack $pin max]
    if {$setup eq "" || $setup >= $setup_margin} {
      break
    }
    set ends [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow -sort_by_slack]
    set gained 0
    foreach path_pin [[[lindex $ends 0] path] pins] {
      set iterm [sta::sta_to_db_pin $path_pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      lassign [[$iterm getInst] getLocation] lx ly
      set spare [nearest_spare buf [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
      if {$spare eq ""} {
        break
      }
      set hold [endpoint_slack $pin min]
      insert_spare $spare $iterm
      set new_setup [endpoint_slack $pin max]
      set new_hold [endpoint_slack $pin min]
      if {$new_setup > $setup + 2 && ($new_hold eq "" || $new_hold >= min($hold, $hold_margin))} {
        puts "eco2_repair: [$spare getName] on [$net getName] before $key, setup $setup to $new_setup ps"
        set gained 1
        break
      }
      remove_spare
    }
    if {!$gained} {
      break
    }
  }
  set setup [endpoint_slack $pin max]
  if {$setup ne "" && $setup < 0} {
    while {[llength $inserted] > $first} {
      remove_spare
    }
    puts "eco2_repair: no spare buffer closes the setup of $key, [endpoint_slack $pin max] ps"
  }
}
report_endpoints "changed endpoints after repair, SS setup and FF hold in ps"

# Record the repair spares
set out [open $eco_dir/repair_spares.txt w]
foreach entry $inserted {
  puts $out [join [lrange $entry 0 3] " "]
}
close $out
puts "eco2_repair: [llength $inserted] spare buffers and delay cells rewired into paths"

# Worst paths through the nets that the ECO changed
set worst_setup ""
set worst_hold ""
foreach name [dict keys $touched] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  foreach {delay corner} {max slow min fast} {
    set ends [find_timing_paths -through $net -path_delay $delay -corner $corner -sort_by_slack]
    if {[llength $ends] == 0} {
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    if {$delay eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
    if {$delay eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
}
puts "eco2_repair: worst path through a changed net, setup [slack_text $worst_setup] ps, hold [slack_text $worst_hold] ps"

write_db $eco_dir/eco2_2_repair.odb
