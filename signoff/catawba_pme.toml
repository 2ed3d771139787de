# Catawba-PME top sign-off
include = "signoff/catawba_pme.limits.toml"
design = "design.json"

[files]
synth = "build/catawba_pme/synth/catawba_pme.v"
def = "build/catawba_pme/results/asap7/catawba_pme/base/6_final.def"
gds = "build/catawba_pme/results/asap7/catawba_pme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/catawba_pme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/catawba_pme_shift.sdc"]

# Port budgets beside the specification's
# The stream and APB ports keep their functional budgets in shift mode, and the scan ports are
# timed in functional mode at 45% of the period, as at the lane edge.
[[timing.port]]
name = "spec_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "field_*"
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock and reset pins
[[timing.port]]
name = ["clk", "pclk", "rst_n", "preset_n"]
driver = "BUFx4_ASAP7_75t_L"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "pme_lane"
lef = "build/pme_lane/views/pme_lane.lef"
gds = "build/pme_lane/results/asap7/pme_lane/base/6_final.gds"
lib = { slow = "build/pme_lane/views/pme_lane_slow.lib", typical = "build/pme_lane/views/pme_lane_typical.lib", fast = "build/pme_lane/views/pme_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains, lane chains included, are stitched after global placement"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "asynchronous core reset pin, taken as data by its two-flop synchronizer for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["preset_n"]
reason = "asynchronous APB reset pin, taken as data by its two-flop synchronizer for assertion and release"

# Configuration handshake, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_request*", "u_apb_regs.alive*", "u_apb_regs.sts_acknowledge*"]
reason = "configuration request, APB alive flag and status acknowledge, each a single register bit into a two-flop synchronizer"

# Status handshake, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.sts_request*", "u_core_config.alive*", "u_core_config.cfg_acknowledge*"]
reason = "status request, core alive flag and configuration acknowledge, each a single register bit into a two-flop synchronizer"

# Payloads
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_data*", "u_core_config.sts_data*"]
reason = "payload registers are loaded only while their side is idle and held while the request is high, and the far side loads them only on its synchronized request"

[power]
mode = "func"
workload = "+test=workload"
# BEGIN power sources, written by signoff/power_sources.py from the top's DEF
# END power sources
