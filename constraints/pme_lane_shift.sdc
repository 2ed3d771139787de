# Transform lane, scan shift mode

set clk_period 10000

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

# Scan enable
# scan_en is left free in this mode, so that its change between the last shift edge and capture
# is timed into every scan flop, clock-gate test enable and scan_out gate inside the shift period.
# It takes the same outside share as the other lane ports, and its paths are reported in a group
# of their own.
set_input_delay {*}$core_edge -max $outside [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
group_path -name scan_enable -from [get_ports scan_en]

# Scan chains
set_input_delay {*}$core_edge -max $outside [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
