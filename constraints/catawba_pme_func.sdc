# Catawba-PME top, functional mode

set clk_period 952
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

# Scan shift off
# Sign-off holds the test inputs at 0 in this mode. The flow reads the same file without them,
# so that its hold repair also covers the scan paths, which it would otherwise never see.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Reference edges
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Test inputs in the flow
# The flow leaves these inputs free, so they are timed from the clock edge. A tester changes
# them only between shift and capture, so no budget is taken from the period, but their buffer
# trees are built and the scan enable's hold is repaired.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set test_inputs [get_ports {scan_en test_mode}]
  foreach clock {clk pclk} {
    set_input_delay {*}[at_mean_arrival $clock] -max 0 -add_delay $test_inputs
    set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay $test_inputs
  }

  # Each domain takes the test inputs from its own clock's edge, so the arrival from the other
  # clock is cut. The periods of clk and pclk share no edge within reach, so that arrival would
  # be timed against a few picoseconds.
  set_false_path -from [get_clocks clk] -through $test_inputs -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -through $test_inputs -to [get_clocks clk]
}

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
# clk and pclk are asynchronous, and the handshake of the APB register file and the core
# configuration is the only logic between them. Each pair below names one part of it, from the
# launching registers to the receiving data pins, and bounds those paths alone to one core
# period, so that a payload settles well before its request is seen. Their hold checks are
# dropped, because the synchronizers, or the request that the payload waits for, make them moot.

# Request, alive flag and acknowledge into the core's synchronizers
# Each is a single register bit that only the first stage of its synchronizer samples.
set apb_flags [get_cells {u_apb_regs.cfg_request* u_apb_regs.alive* u_apb_regs.sts_acknowledge*}]
set core_first_stages [get_pins u_core_config.u_sync_*.stage1*/D]
set_max_delay -ignore_clock_latency $clk_period -from $apb_flags -to $core_first_stages
set_false_path -hold -from $apb_flags -to $core_first_stages

# Configuration payload into the core's shadow register
# The payload is held while its request is high, and only the synchronized request loads it.
set apb_payload [get_cells u_apb_regs.cfg_data*]
set core_shadow [get_pins u_core_config.shadow*/D]
set_max_delay -ignore_clock_latency $clk_period -from $apb_payload -to $core_shadow
set_false_path -hold -from $apb_payload -to $core_shadow

# Request, alive flag and acknowledge into the APB synchronizers
# Each is a single register bit that only the first stage of its synchronizer samples.
set core_flags [get_cells {u_core_config.sts_request* u_core_config.alive* u_core_config.cfg_acknowledge*}]
set apb_first_stages [get_pins u_apb_regs.u_sync_*.stage1*/D]
set_max_delay -ignore_clock_latency $clk_period -from $core_flags -to $apb_first_stages
set_false_path -hold -from $core_flags -to $apb_first_stages

# Status payload into the step, cycle and overflow registers
# The payload is held while its request is high, and only the synchronized request loads it.
set core_payload [get_cells u_core_config.sts_data*]
set apb_status [get_pins {u_apb_regs.steps*/D u_apb_regs.cycles*/D u_apb_regs.overflow*/D}]
set_max_delay -ignore_clock_latency $clk_period -from $core_payload -to $apb_status
set_false_path -hold -from $core_payload -to $apb_status

# Scan chains
# The chains carry no data while scan_en is low, and the specification gives their ports a budget
# only in shift mode. Here they take a nominal tenth of their clock's period, so that they stay
# timed. The path from a west-edge pin into a lane's chain crosses the die, because the lane's
# timing view cannot show that scan_en deselects its scan inputs. Chain 15 holds the pclk flops,
# so its pair is timed against pclk, as in shift mode.
set apb_chain 15
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == $apb_chain} {
    set edge $apb_edge
    set scan_outside [expr {0.1 * $pclk_period}]
  } else {
    set edge $core_edge
    set scan_outside [expr {0.1 * $clk_period}]
  }
  set_input_delay {*}$edge -max $scan_outside [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$edge -max $scan_outside [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}
