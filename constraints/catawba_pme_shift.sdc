# Catawba-PME top, scan shift mode

set clk_period 10000
set pclk_period 10000

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way in place of the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test mode on
# test_mode holds both synchronized resets inactive for the whole test, as a tester drives it.
# scan_en is left free here and timed with the scan ports below.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Reference edges
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Spectrum stream
set spectrum_inputs [get_ports {spec_valid spec_data[*]}]
set_input_delay {*}$core_edge -max 380 $spectrum_inputs
set_input_delay {*}$core_edge -min 0 $spectrum_inputs
set_output_delay {*}$core_edge -max 380 [get_ports spec_ready]
set_output_delay {*}$core_edge -min 0 [get_ports spec_ready]

# Field stream
set field_outputs [get_ports {field_valid field_data[*]}]
set_input_delay {*}$core_edge -max 430 [get_ports field_ready]
set_input_delay {*}$core_edge -min 0 [get_ports field_ready]
set_output_delay {*}$core_edge -max 430 $field_outputs
set_output_delay {*}$core_edge -min 0 $field_outputs

# APB port
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Resets
# rst_n and preset_n are asynchronous and feed only their own two-flop synchronizers.
# Bound each to one period of its domain and drop the hold check, which the synchronizer makes moot.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports preset_n]
set_false_path -hold -from [get_ports preset_n]

# Configuration and status crossings
# clk and pclk are asynchronous in functional use. Each pair below names one part of the handshake
# between the APB register file and the core configuration, from the launching registers to the
# receiving data pins, and bounds those paths alone to one core period, so that a payload
# settles well before its request is seen. Their hold checks are dropped, because the
# synchronizers, or the request that the payload waits for, make them moot. The tester runs both
# clocks at the same period, so the scan enable's paths into either domain stay timed below.

# Request, alive flag and acknowledge into the core's synchronizers
set apb_flags [get_cells {u_apb_regs.cfg_request* u_apb_regs.alive* u_apb_regs.sts_acknowledge*}]
set core_first_stages [get_pins u_core_config.u_sync_*.stage1*/D]
set_max_delay -ignore_clock_latency $clk_period -from $apb_flags -to $core_first_stages
set_false_path -hold -from $apb_flags -to $core_first_stages

# Configuration payload into the core's shadow register
set apb_payload [get_cells u_apb_regs.cfg_data*]
set core_shadow [get_pins u_core_config.shadow*/D]
set_max_delay -ignore_clock_latency $clk_period -from $apb_payload -to $core_shadow
set_false_path -hold -from $apb_payload -to $core_shadow

# Request, alive flag and acknowledge into the APB synchronizers
set core_flags [get_cells {u_core_config.sts_request* u_core_config.alive* u_core_config.cfg_acknowledge*}]
set apb_first_stages [get_pins u_apb_regs.u_sync_*.stage1*/D]
set_max_delay -ignore_clock_latency $clk_period -from $core_flags -to $apb_first_stages
set_false_path -hold -from $core_flags -to $apb_first_stages

# Status payload into the step, cycle and overflow registers
set core_payload [get_cells u_core_config.sts_data*]
set apb_status [get_pins {u_apb_regs.steps*/D u_apb_regs.cycles*/D u_apb_regs.overflow*/D}]
set_max_delay -ignore_clock_latency $clk_period -from $core_payload -to $apb_status
set_false_path -hold -from $core_payload -to $apb_status

# Scan chains
# The pclk flops form the last chain, because the stitcher takes the clock domains in name order
# and pclk, the smaller, gets one chain. That pair is timed against pclk, so that its setup and
# hold at the tester are checked like those of the core chains.
set apb_chain 15
for {set chain 0} {$chain < 16} {incr chain} {
  set edge [expr {$chain == $apb_chain ? $apb_edge : $core_edge}]
  set_input_delay {*}$edge -max 5000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$edge -max 5000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable
# scan_en changes between the last shift edge and capture, and reaches every scan flop, clock-gate
# test enable and scan_out gate. It is timed from both clocks with the scan ports' 5 ns outside,
# so it must settle inside the shift period in both domains. Its paths are reported in a group
# of their own.
set_input_delay {*}$core_edge -max 5000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$apb_edge -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports scan_en]
group_path -name scan_enable -from [get_ports scan_en]

# Scan output gates
# The scan_out gates hold the chains low in functional mode, so the only change of scan_en that
# reaches scan_out is its rise at the start of a load. The tester raises scan_en one shift period
# ahead of the first scan_out strobe, so this feed-through gets two periods, which the half period
# at each end would otherwise leave no room for. Hold keeps its own check.
set_max_delay [expr {2 * $clk_period}] -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
