# Transform lane, functional mode

set clk_period 952

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way in place of the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Scan shift off
# Sign-off holds the test inputs at 0 in this mode. The flow reads the same file without them,
# so that its hold repair also covers the scan paths, which it would otherwise never see.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budget
# Every lane port is registered at the lane edge. The outside of each path holds a crossbar or
# sequencer register in the top, up to 12 um of gap or about 300 um of channel with its
# repeaters, and the clock skew between the levels, so it gets 45% of the period at each end.
set outside [expr {0.45 * $clk_period}]
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Test inputs in the flow
# The flow leaves these inputs free, so they are timed from the clock edge. A tester changes
# them only between shift and capture, so no budget is taken from the period, but their buffer
# trees are built and the scan enable's hold is repaired.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports {scan_en}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en}]
}

# Inbound bus
set inbound [get_ports {li_valid li_tag[*] li_data[*]}]
set_input_delay {*}$core_edge -max $outside $inbound
set_input_delay {*}$core_edge -min 0 $inbound

# Outbound bus
set outbound [get_ports {lo_valid lo_tag[*] lo_data[*]}]
set_output_delay {*}$core_edge -max $outside $outbound
set_output_delay {*}$core_edge -min 0 $outbound

# Sequencer commands and configuration
set commands [get_ports {rst_n ctl_row_* ctl_depth_* ctl_read_* ctl_clear cfg_*}]
set_input_delay {*}$core_edge -max $outside $commands
set_input_delay {*}$core_edge -min 0 $commands
set_output_delay {*}$core_edge -max $outside [get_ports {ctl_overflow[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {ctl_overflow[*]}]

# Scan chains
set_input_delay {*}$core_edge -max $outside [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
