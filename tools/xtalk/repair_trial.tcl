# Crosstalk repair trial on a routed level

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "xtalk_repair_trial: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc figures {label} {
  set cells [llength [get_cells -hierarchical *]]
  with_output_to_variable setup {report_wns -max -digits 2}
  with_output_to_variable setup_total {report_tns -max -digits 2}
  with_output_to_variable hold {report_wns -min -digits 2}
  with_output_to_variable hold_total {report_tns -min -digits 2}
  puts [format "xtalk_repair_trial: %-8s cells %d  setup %s (TNS %s)  hold %s (TNS %s)" $label $cells \
    [string trim $setup] [string trim $setup_total] [string trim $hold] [string trim $hold_total]]
}

# Load the routed level
foreach library [setting XT_LIBS] {
  read_liberty $library
}
read_db [setting XT_DB]
set ::env(SIGNOFF_MODE) [setting XT_MODE]
set ::clock_tree_built 1
read_sdc [setting XT_SDC]
set_propagated_clock [all_clocks]
read_spef -keep_capacitive_coupling [setting XT_SPEF]

# Aim at the window-aware model at coupling 2
set ::env(XT_AIM_COUPLING) 2
source [file join [file dirname [info script]] aim.tcl]
figures before

# Repair in a trial, then take it back
set rules [setting XT_RULES]
begin_trial
set started [clock seconds]
if {[setting XT_REPAIR] eq "routed"} {
  repair_routed_timing -rounds [setting XT_ROUNDS] -all_gains -extract_args [list -ext_model_file $rules -pairs]
} else {
  repair_timing -setup -skip_cell_moves -verbose
}
puts "xtalk_repair_trial: repair took [expr {[clock seconds] - $started}] s"
figures repaired
report_checks -path_delay max -group_path_count 10 -format end > [setting XT_OUT]/repaired_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > [setting XT_OUT]/repaired_hold.rpt
end_trial -undo
figures undone
