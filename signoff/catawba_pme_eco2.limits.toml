# Field engine top level after its metal-only ECO 2, with its four transform lanes
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, both modes
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Spectrum stream, inputs and ready
[[timing.port]]
name = "spec_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# Field stream, outputs and ready
[[timing.port]]
name = "field_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# APB slave port
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# Scan chain inputs, shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# Scan chain outputs, shift
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# Step latency from the sustained workload
[[goal]]
figure = "bench_step_cycles"
max = 3200

# Die outline: four lanes at their outline goal, gaps and channels of at most
# 12 um, and the central region
[[goal]]
figure = "die_area_um2"
max = 112900
