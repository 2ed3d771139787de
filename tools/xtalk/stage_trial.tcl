# Crosstalk repair stage, trial on a copy of a routed level

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "xtalk_stage: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Load both corners
define_corners slow fast
foreach library [setting XS_SLOW_LIBS] {
  read_liberty -corner slow $library
}
foreach library [setting XS_FAST_LIBS] {
  read_liberty -corner fast $library
}
read_db [setting XS_DB]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [setting XS_SDC]
set_propagated_clock [all_clocks]
source [setting XS_PLATFORM_DIR]/setRC.tcl

# Repair under the window-aware model
# The fillers make room for the new cells and go back afterwards. The model's settings are
# taken off again before anything is written, so that no later step reads them.
set ::env(XT_AIM_COUPLING) 2
source [file join [file dirname [info script]] aim.tcl]
remove_fillers
source [setting XS_PADDING_TCL]
repair_routed_timing -rounds 4 -all_gains -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file [setting XS_RULES] -pairs]
set_signoff_aim -off
set_signoff_parts -reset
set_signoff_parts -noise_cures 0

# Fill and write the copy
filler_placement [setting XS_FILLERS]
check_placement
set out [setting XS_OUT]
write_db $out/stage.odb
write_def $out/stage.def
write_verilog $out/stage.v
puts "XTALK STAGE DONE"
