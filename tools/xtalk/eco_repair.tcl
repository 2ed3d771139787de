# Crosstalk repair of ECO 1 after its routing, in laypnr
#
# Sourced by flow/scripts/eco1_route.tcl (ECO1_XTALK_TCL) once the changed nets are routed and
# their antennas mended, with both corners' libraries read. The ECO is repaired under the
# router's window-aware crosstalk model at coupling 2, the reading (b) that the specification's
# crosstalk rule judges (tools/xtalk/aim.tcl), on extracted wires with couplings.
#
# The base layout is frozen: no base cell moves, and the clock tree stays as it is. Two steps
# remain open. The cells that the ECO added (cone and repair cells) are sized and buffered, and
# the nets that they drive or read, and the base nets whose signal the ECO changed, may take
# buffers, with every base cell held. Then base logic cells on the paths that still miss under the model are swapped from LVT to their SLVT twins,
# which have the same footprint and pins, so that neither placement nor wiring changes and no
# cell is added, and the ECO's cells are repaired once more for what the swaps moved. The kit's delay cells are offered to that step too, since one of them gives
# the hold that takes two or three small buffers, and the ECO's budget counts cells. No round
# moves a register's clock. The model is taken off before the database is written.

set xtalk_dir [file dirname [info script]]
set eco_dir $::env(ECO1_DIR)
set block [ord::get_db_block]
if {![info exists ::env(RCX_RULES)] || ![file isfile $::env(RCX_RULES)]} {
  error "xtalk_eco_repair: no extraction rules (RCX_RULES)"
}

# Time with the ECO's constraints, as its repair step wrote them
read_sdc $eco_dir/eco1.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Open the ECO's cells and their nets, hold everything else
proc xtalk_read_names {file} {
  set names {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    lappend names [lindex [split $line " "] 0]
  }
  close $in
  return $names
}
set eco_cells [dict create]
foreach name [concat [xtalk_read_names $eco_dir/added_cells.txt] [xtalk_read_names $eco_dir/repair_cells.txt]] {
  dict set eco_cells $name 1
}
set before [dict create]
set before_masters [dict create]
set locked {}
set held_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  set base [expr {![dict exists $eco_cells [$inst getName]]}]
  $inst setDoNotTouch $base
  if {$base} {
    lappend locked [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
set open_cells 0
set open_nets [dict create]
dict for {name unused} $eco_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  incr open_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 0
      dict set open_nets [$net getName] 1
    }
  }
}
# The base nets whose signal the ECO changed may take buffers too
foreach name [xtalk_read_names $eco_dir/changed_nets.txt] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
    $net setDoNotTouch 0
    dict set open_nets $name 1
  }
}
puts "xtalk_eco_repair: $open_cells cells and [dict size $open_nets] nets open to repair"

# Model, padding and the repair's price of area
set hold_delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The database was read without the flow's loading step, so the flow's list of cells that repair
# does not use is set here; the delay cells are freed below as in the flow's hold repair.
set_dont_use $::env(DONT_USE_CELLS)
set ::env(XT_AIM_COUPLING) 2
source [file join $xtalk_dir aim.tcl]
source [file join [file dirname [info script]] .. .. flow scripts padding.tcl]
# The repair's price of area against period: at 20, on the repaired base, it stopped at -67 ps
# under the model with one cell changed, since each further step gained less than it cost; at
# 81, the most that the router takes for a near miss, and at high effort, it reached +5.8 ps with
# 181 cells, well inside the ECO's budget of added cells.
set_opt_config -area_per_period 81 -effort high

# Sizing and buffering of the ECO's own cells
unset_dont_use $hold_delay_cells
repair_routed_timing -rounds 4 -setup_margin 5 -hold_margin 5 -repair_args {-skip_cell_moves} \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -pairs]
report_worst_slack -max
report_worst_slack -min

# Threshold swaps of base logic cells on the paths that miss
# Each pass takes the worst path to every endpoint with under 5 ps of setup slack and swaps each
# LVT logic cell of the base on it that has an SLVT twin; flops, clock gates and clock cells stay.
# The session keeps the repair's extracted wires and the model, so the paths are those of (b).
set db [ord::get_db]
set swapped 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 5] {
    foreach pin [[$path_end path] pins] {
      set inst_name [get_full_name [$pin instance]]
      if {[dict exists $eco_cells $inst_name] || ![dict exists $before $inst_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $name -> stem] || [regexp {^(SDF|DFF|ICG)} $name] || [string match spare_* $inst_name]} {
        continue
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      set twin [$db findMaster ${stem}_ASAP7_75t_SL]
      if {!$clock && $twin ne "NULL"} {
        dict set candidates $inst_name $twin
      }
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {inst_name twin} $candidates {
    set inst [$block findInst $inst_name]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    $inst setDoNotTouch 1
    incr swapped
  }
  puts "xtalk_eco_repair: pass $pass swapped [dict size $candidates] base cells to SLVT"
  report_worst_slack -max
}
puts "xtalk_eco_repair: $swapped base cells swapped to SLVT in all"

# Hold and setup of the ECO's own cells again, after the swaps
repair_routed_timing -rounds 2 -setup_margin 5 -hold_margin 5 -repair_args {-skip_cell_moves} \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -pairs]
set_dont_use $hold_delay_cells
report_worst_slack -max
report_worst_slack -min
set_signoff_aim -off
set_signoff_parts -reset
set_signoff_parts -noise_cures 0

# Record the new cells and free the holds again
# No base cell may have moved: the frozen placement of the ECO keeps every one of them.
set moved {}
foreach entry $locked {
  lassign $entry inst status location
  if {[$inst getLocation] ne $location} {
    lappend moved "[$inst getName] ($location to [$inst getLocation])"
  }
  $inst setPlacementStatus $status
}
if {[llength $moved] > 0} {
  error "xtalk_eco_repair: [llength $moved] base cells moved: [lrange $moved 0 9]"
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
set out [open $eco_dir/xtalk_cells.txt w]
foreach inst $added {
  puts $out "[$inst getName] [[$inst getMaster] getName] crosstalk"
}
close $out
set swap_out [open $eco_dir/xtalk_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_cells $name] && [dict exists $before_masters $name]
      && [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
    puts $swap_out "$name [dict get $before_masters $name] [[$inst getMaster] getName]"
  }
}
close $swap_out
puts "xtalk_eco_repair: [llength $added] cells added under the model"
