# ECO 2 timing of the changed endpoints

source $::env(SCRIPTS_DIR)/util.tcl
set eco_dir $::env(ECO2_DIR)
set mode $::env(ECO2_MODE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Time as sign-off does
# The mode's patched constraints are read with sign-off's case analysis, on the extracted wires
# of the final report, read once for each corner.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(ECO2_SRC)/constraints/catawba_pme_$mode.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report every changed endpoint
set setup_bar 0
set hold_bar 0
set failed 0
set out [open $eco_dir/endpoints_$mode.rpt w]
puts $out [format "%-44s %-22s %10s %10s" endpoint pin "setup SS" "hold FF"]
set in [open $eco_dir/endpoints.txt]
while {[gets $in line] >= 0} {
  lassign $line inst_name pin_name key
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set ends [find_timing_paths -to [get_pins "$inst_name/$pin_name"] -path_delay $delay -corner $corner -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend slacks "untimed"
      incr failed
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    lappend slacks [format %.1f $slack]
    if {$slack < ($delay eq "max" ? $setup_bar : $hold_bar)} {
      incr failed
    }
  }
  puts $out [format "%-44s %-22s %10s %10s" $key "[string range $inst_name 0 20]/$pin_name" {*}$slacks]
}
close $in
puts $out ""
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
puts $out [format "worst of the level, setup SS %.1f ps, hold FF %.1f ps" $worst_setup $worst_hold]
close $out
set report [open $eco_dir/endpoints_$mode.rpt]
puts [read $report]
close $report
if {$failed > 0} {
  error "eco2_timing: $failed slacks of the changed endpoints in $mode miss or are untimed"
}
puts "eco2_timing: every changed endpoint meets setup and hold in $mode"
