# Crosstalk repair after detailed routing, in laypnr (POST_DETAIL_ROUTE_TCL of both levels)
#
# The routed level is repaired under the router's window-aware crosstalk model at coupling 2,
# the reading (b) that the specification's crosstalk rule judges, with the crosstalk terms on and
# every other factor as the sign-off command's plain tables give (tools/xtalk/aim.tcl). The
# repair extracts the routed wires with couplings, sizes and buffers the paths that fail setup
# at the slow corner or hold at the fast one, routes the changes and extracts again, and keeps a
# round only if it gains. Both corners are loaded by the flow, with the constraints that it wrote
# after the tree. The margins of 5 ps were enough on the stage trial on a copy of the top, where
# sign-off's extraction read +4.5 ps of setup and +8.4 ps of hold under the model afterwards.
#
# New cells keep the flow's padding, so that a later ECO's placement check finds the rows legal.
# The model is taken off before the database is written: no later stage reads it, and the noise
# cures stay off as tools/repair_settings.tcl set them at the floorplan.

set xtalk_dir [file join [file dirname [info script]] xtalk]
set flow_scripts [file join [file dirname [info script]] .. flow scripts]
if {![info exists ::env(RCX_RULES)] || ![file isfile $::env(RCX_RULES)]} {
  error "xtalk_route_repair: no extraction rules (RCX_RULES)"
}

puts "xtalk_route_repair: before repair, flow estimate"
report_worst_slack -max
report_worst_slack -min

# The lane's scan inputs, timed in func mode, reach the lane in the engine up to 63% of the period
# after the edge, where the lane's constraints give them 45%. Flat, a scan input path whose
# lane part was slow under the model then missed setup by 85 ps. The lane's repair takes them at
# 65%, so that its part of such a path keeps to what the engine leaves; the constraints are
# read again afterwards.
set scan_inputs [get_ports -quiet {scan_in[*]}]
set lane_level [expr {$::env(DESIGN_NAME) eq "pme_lane" && [llength $scan_inputs] > 0}]
if {$lane_level} {
  source /opt/signoff/sdc.tcl
  set scan_budget [expr {0.65 * [get_property [get_clocks clk] period]}]
  set_input_delay {*}[at_mean_arrival clk] -max $scan_budget $scan_inputs
  puts "xtalk_route_repair: lane scan inputs repaired at [format %.1f $scan_budget] ps after the edge"
}

set ::env(XT_AIM_COUPLING) 2
source [file join $xtalk_dir aim.tcl]
source [file join $flow_scripts padding.tcl]
# The repair's own price of area against period stopped the top 16 ps short with 20,000 um2 of
# the core free; at 20 it may spend the area that closing the rule takes.
set_opt_config -area_per_period 20
# Where the worst end stays out of reach, the top's repair goes on with the others. Without it
# the setup repair stopped on u_sequencer.slot_phase[0] and left the crossbar outputs into the
# far lane on drivers of two to four fingers with slews of 150 to 230 ps. The lane meets the
# rule, and its repair stays as it was.
if {$::env(DESIGN_NAME) eq "catawba_pme"} {
  set_opt_config -close_reachable 1
}
# Setup first, with the flow's cells
# The repair changes a few cells at a time (-few_cells). On the first base top with spare cells its
# buffering step rebuffered the design for 15 endpoints and 62 ps of total slack, and added 1,607
# cells; the steps that change a few cells, which release 1.3's run took alone, closed the same top
# with 43.
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_routed_timing -rounds 6 -more_rounds -all_gains -skip_hold -setup_margin 5 -repair_args [list -few_cells] \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -pairs]
set cells_after [llength [[ord::get_db_block] getInsts]]
puts "xtalk_route_repair: [expr {$cells_after - $cells_before}] cells added for setup under the model"
report_worst_slack -max
report_worst_slack -min

# Then hold, with the kit's delay cells offered
# One delay cell gives the hold that takes several small buffers, and every buffer on a shared
# segment costs the setup side of the same endpoint: with buffers alone, one hold repair of the
# top took 2,884 of them and left setup 72 ps short. Setup is repaired again in the same rounds
# where hold cells cost it. Slew and load were repaired in the first step.
#
# The top's stream outputs are repaired here against an arrival 40 ps late, where the tree's
# step takes one 10 ps late (flow/scripts/top_cts_post.tcl). Flat, the mean clock arrival that the
# output delays count from takes in the lanes' registers; on one routed top it lay 37 ps after
# the top's own at FF, and field_data then missed flat hold by 7 ps (9 ps under the model) with
# 32 ps in hand at the top alone.
set top_level [expr {$::env(DESIGN_NAME) eq "catawba_pme" && [llength [get_ports -quiet {field_data[*]}]] > 0}]
if {$top_level} {
  source /opt/signoff/sdc.tcl
  set_output_delay {*}[at_mean_arrival clk] -min -40 [get_ports {spec_ready field_valid field_data[*]}]
}
set hold_delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_delay_cells
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_routed_timing -rounds 4 -all_gains -skip_design -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -pairs]
set_dont_use $hold_delay_cells
set cells_after [llength [[ord::get_db_block] getInsts]]
puts "xtalk_route_repair: [expr {$cells_after - $cells_before}] cells added for hold under the model"
report_worst_slack -max
report_worst_slack -min

set_signoff_aim -off
set_opt_config -close_reachable 0
set_signoff_parts -reset
set_signoff_parts -noise_cures 0
if {$lane_level} {
  set ::clock_tree_built 1
  source $::env(LANE_SDC_FILE)
  set_propagated_clock [all_clocks]
}
if {$top_level} {
  set_output_delay {*}[at_mean_arrival clk] -min -10 [get_ports {spec_ready field_valid field_data[*]}]
}
check_placement
puts "xtalk_route_repair: model off, noise cures off"
