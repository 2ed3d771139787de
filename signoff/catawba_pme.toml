# Catawba-PME top sign-off
include = "signoff/catawba_pme.limits.toml"
design = "design.json"
# The top is about six times the lane, and its design rule check runs on a fifth of its windows.
patience = 4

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
# timed in functional mode with a nominal tenth of the period outside.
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
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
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

# Register map
[[allow]]
what = "unread_input"
names = ["apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "SCALE holds 14 bits and OVERFLOW 4, so write data above bit 13 has no register to go to"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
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
sources.VDD = [
  ["M9", 20, 12],
  ["M9", 20, 16],
  ["M9", 20, 20],
  ["M9", 20, 24],
  ["M9", 20, 28],
  ["M9", 20, 52],
  ["M9", 20, 56],
  ["M9", 20, 60],
  ["M9", 20, 64],
  ["M9", 20, 68],
  ["M9", 20, 92],
  ["M9", 20, 96],
  ["M9", 20, 100],
  ["M9", 20, 104],
  ["M9", 20, 108],
  ["M9", 20, 132],
  ["M9", 20, 136],
  ["M9", 20, 140],
  ["M9", 20, 144],
  ["M9", 20, 148],
  ["M9", 60, 12],
  ["M9", 60, 16],
  ["M9", 60, 20],
  ["M9", 60, 24],
  ["M9", 60, 28],
  ["M9", 60, 52],
  ["M9", 60, 56],
  ["M9", 60, 60],
  ["M9", 60, 64],
  ["M9", 60, 68],
  ["M9", 60, 92],
  ["M9", 60, 96],
  ["M9", 60, 100],
  ["M9", 60, 104],
  ["M9", 60, 108],
  ["M9", 60, 132],
  ["M9", 60, 136],
  ["M9", 60, 140],
  ["M9", 60, 144],
  ["M9", 60, 148],
  ["M9", 100, 12],
  ["M9", 100, 16],
  ["M9", 100, 20],
  ["M9", 100, 24],
  ["M9", 100, 28],
  ["M9", 100, 52],
  ["M9", 100, 56],
  ["M9", 100, 60],
  ["M9", 100, 64],
  ["M9", 100, 68],
  ["M9", 100, 92],
  ["M9", 100, 96],
  ["M9", 100, 100],
  ["M9", 100, 104],
  ["M9", 100, 108],
  ["M9", 100, 132],
  ["M9", 100, 136],
  ["M9", 100, 140],
  ["M9", 100, 144],
  ["M9", 100, 148],
  ["M9", 140, 12],
  ["M9", 140, 16],
  ["M9", 140, 20],
  ["M9", 140, 24],
  ["M9", 140, 28],
  ["M9", 140, 52],
  ["M9", 140, 56],
  ["M9", 140, 60],
  ["M9", 140, 64],
  ["M9", 140, 68],
  ["M9", 140, 92],
  ["M9", 140, 96],
  ["M9", 140, 100],
  ["M9", 140, 104],
  ["M9", 140, 108],
  ["M9", 140, 132],
  ["M9", 140, 136],
  ["M9", 140, 140],
  ["M9", 140, 144],
  ["M9", 140, 148],
  ["M9", 180, 12],
  ["M9", 180, 16],
  ["M9", 180, 20],
  ["M9", 180, 24],
  ["M9", 180, 28],
  ["M9", 180, 52],
  ["M9", 180, 56],
  ["M9", 180, 60],
  ["M9", 180, 64],
  ["M9", 180, 68],
  ["M9", 180, 92],
  ["M9", 180, 96],
  ["M9", 180, 100],
  ["M9", 180, 104],
  ["M9", 180, 108],
  ["M9", 180, 132],
  ["M9", 180, 136],
  ["M9", 180, 140],
  ["M9", 180, 144],
  ["M9", 180, 148],
  ["M9", 220, 12],
  ["M9", 220, 16],
  ["M9", 220, 20],
  ["M9", 220, 24],
  ["M9", 220, 28],
  ["M9", 220, 52],
  ["M9", 220, 56],
  ["M9", 220, 60],
  ["M9", 220, 64],
  ["M9", 220, 68],
  ["M9", 220, 92],
  ["M9", 220, 96],
  ["M9", 220, 100],
  ["M9", 220, 104],
  ["M9", 220, 108],
  ["M9", 220, 132],
  ["M9", 220, 136],
  ["M9", 220, 140],
  ["M9", 220, 144],
  ["M9", 220, 148],
  ["M9", 260, 12],
  ["M9", 260, 16],
  ["M9", 260, 20],
  ["M9", 260, 24],
  ["M9", 260, 28],
  ["M9", 260, 52],
  ["M9", 260, 56],
  ["M9", 260, 60],
  ["M9", 260, 64],
  ["M9", 260, 68],
  ["M9", 260, 92],
  ["M9", 260, 96],
  ["M9", 260, 100],
  ["M9", 260, 104],
  ["M9", 260, 108],
  ["M9", 260, 132],
  ["M9", 260, 136],
  ["M9", 260, 140],
  ["M9", 260, 144],
  ["M9", 260, 148],
  ["M9", 300, 12],
  ["M9", 300, 16],
  ["M9", 300, 20],
  ["M9", 300, 24],
  ["M9", 300, 28],
  ["M9", 300, 52],
  ["M9", 300, 56],
  ["M9", 300, 60],
  ["M9", 300, 64],
  ["M9", 300, 68],
  ["M9", 300, 92],
  ["M9", 300, 96],
  ["M9", 300, 100],
  ["M9", 300, 104],
  ["M9", 300, 108],
  ["M9", 300, 132],
  ["M9", 300, 136],
  ["M9", 300, 140],
  ["M9", 300, 144],
  ["M9", 300, 148],
  ["M9", 340, 12],
  ["M9", 340, 16],
  ["M9", 340, 20],
  ["M9", 340, 24],
  ["M9", 340, 28],
  ["M9", 340, 52],
  ["M9", 340, 56],
  ["M9", 340, 60],
  ["M9", 340, 64],
  ["M9", 340, 68],
  ["M9", 340, 92],
  ["M9", 340, 96],
  ["M9", 340, 100],
  ["M9", 340, 104],
  ["M9", 340, 108],
  ["M9", 340, 132],
  ["M9", 340, 136],
  ["M9", 340, 140],
  ["M9", 340, 144],
  ["M9", 340, 148],
  ["M9", 380, 12],
  ["M9", 380, 16],
  ["M9", 380, 20],
  ["M9", 380, 24],
  ["M9", 380, 28],
  ["M9", 380, 52],
  ["M9", 380, 56],
  ["M9", 380, 60],
  ["M9", 380, 64],
  ["M9", 380, 68],
  ["M9", 380, 92],
  ["M9", 380, 96],
  ["M9", 380, 100],
  ["M9", 380, 104],
  ["M9", 380, 108],
  ["M9", 380, 132],
  ["M9", 380, 136],
  ["M9", 380, 140],
  ["M9", 380, 144],
  ["M9", 380, 148],
  ["M9", 420, 12],
  ["M9", 420, 16],
  ["M9", 420, 20],
  ["M9", 420, 24],
  ["M9", 420, 28],
  ["M9", 420, 52],
  ["M9", 420, 56],
  ["M9", 420, 60],
  ["M9", 420, 64],
  ["M9", 420, 68],
  ["M9", 420, 92],
  ["M9", 420, 96],
  ["M9", 420, 100],
  ["M9", 420, 104],
  ["M9", 420, 108],
  ["M9", 420, 132],
  ["M9", 420, 136],
  ["M9", 420, 140],
  ["M9", 420, 144],
  ["M9", 420, 148],
  ["M9", 460, 12],
  ["M9", 460, 16],
  ["M9", 460, 20],
  ["M9", 460, 24],
  ["M9", 460, 28],
  ["M9", 460, 52],
  ["M9", 460, 56],
  ["M9", 460, 60],
  ["M9", 460, 64],
  ["M9", 460, 68],
  ["M9", 460, 92],
  ["M9", 460, 96],
  ["M9", 460, 100],
  ["M9", 460, 104],
  ["M9", 460, 108],
  ["M9", 460, 132],
  ["M9", 460, 136],
  ["M9", 460, 140],
  ["M9", 460, 144],
  ["M9", 460, 148],
  ["M9", 500, 12],
  ["M9", 500, 16],
  ["M9", 500, 20],
  ["M9", 500, 24],
  ["M9", 500, 28],
  ["M9", 500, 52],
  ["M9", 500, 56],
  ["M9", 500, 60],
  ["M9", 500, 64],
  ["M9", 500, 68],
  ["M9", 500, 92],
  ["M9", 500, 96],
  ["M9", 500, 100],
  ["M9", 500, 104],
  ["M9", 500, 108],
  ["M9", 500, 132],
  ["M9", 500, 136],
  ["M9", 500, 140],
  ["M9", 500, 144],
  ["M9", 500, 148],
  ["M9", 540, 12],
  ["M9", 540, 16],
  ["M9", 540, 20],
  ["M9", 540, 24],
  ["M9", 540, 28],
  ["M9", 540, 52],
  ["M9", 540, 56],
  ["M9", 540, 60],
  ["M9", 540, 64],
  ["M9", 540, 68],
  ["M9", 540, 92],
  ["M9", 540, 96],
  ["M9", 540, 100],
  ["M9", 540, 104],
  ["M9", 540, 108],
  ["M9", 540, 132],
  ["M9", 540, 136],
  ["M9", 540, 140],
  ["M9", 540, 144],
  ["M9", 540, 148],
  ["M9", 580, 12],
  ["M9", 580, 16],
  ["M9", 580, 20],
  ["M9", 580, 24],
  ["M9", 580, 28],
  ["M9", 580, 52],
  ["M9", 580, 56],
  ["M9", 580, 60],
  ["M9", 580, 64],
  ["M9", 580, 68],
  ["M9", 580, 92],
  ["M9", 580, 96],
  ["M9", 580, 100],
  ["M9", 580, 104],
  ["M9", 580, 108],
  ["M9", 580, 132],
  ["M9", 580, 136],
  ["M9", 580, 140],
  ["M9", 580, 144],
  ["M9", 580, 148],
  ["M9", 620, 12],
  ["M9", 620, 16],
  ["M9", 620, 20],
  ["M9", 620, 24],
  ["M9", 620, 28],
  ["M9", 620, 52],
  ["M9", 620, 56],
  ["M9", 620, 60],
  ["M9", 620, 64],
  ["M9", 620, 68],
  ["M9", 620, 92],
  ["M9", 620, 96],
  ["M9", 620, 100],
  ["M9", 620, 104],
  ["M9", 620, 108],
  ["M9", 620, 132],
  ["M9", 620, 136],
  ["M9", 620, 140],
  ["M9", 620, 144],
  ["M9", 620, 148],
  ["M9", 660, 12],
  ["M9", 660, 16],
  ["M9", 660, 20],
  ["M9", 660, 24],
  ["M9", 660, 28],
  ["M9", 660, 52],
  ["M9", 660, 56],
  ["M9", 660, 60],
  ["M9", 660, 64],
  ["M9", 660, 68],
  ["M9", 660, 92],
  ["M9", 660, 96],
  ["M9", 660, 100],
  ["M9", 660, 104],
  ["M9", 660, 108],
  ["M9", 660, 132],
  ["M9", 660, 136],
  ["M9", 660, 140],
  ["M9", 660, 144],
  ["M9", 660, 148],
  ["M9", 700, 12],
  ["M9", 700, 16],
  ["M9", 700, 20],
  ["M9", 700, 24],
  ["M9", 700, 28],
  ["M9", 700, 52],
  ["M9", 700, 56],
  ["M9", 700, 60],
  ["M9", 700, 64],
  ["M9", 700, 68],
  ["M9", 700, 92],
  ["M9", 700, 96],
  ["M9", 700, 100],
  ["M9", 700, 104],
  ["M9", 700, 108],
  ["M9", 700, 132],
  ["M9", 700, 136],
  ["M9", 700, 140],
  ["M9", 700, 144],
  ["M9", 700, 148],
]
sources.VSS = [
  ["M9", 40, 32],
  ["M9", 40, 36],
  ["M9", 40, 40],
  ["M9", 40, 44],
  ["M9", 40, 48],
  ["M9", 40, 72],
  ["M9", 40, 76],
  ["M9", 40, 80],
  ["M9", 40, 84],
  ["M9", 40, 88],
  ["M9", 40, 112],
  ["M9", 40, 116],
  ["M9", 40, 120],
  ["M9", 40, 124],
  ["M9", 40, 128],
  ["M9", 80, 32],
  ["M9", 80, 36],
  ["M9", 80, 40],
  ["M9", 80, 44],
  ["M9", 80, 48],
  ["M9", 80, 72],
  ["M9", 80, 76],
  ["M9", 80, 80],
  ["M9", 80, 84],
  ["M9", 80, 88],
  ["M9", 80, 112],
  ["M9", 80, 116],
  ["M9", 80, 120],
  ["M9", 80, 124],
  ["M9", 80, 128],
  ["M9", 120, 32],
  ["M9", 120, 36],
  ["M9", 120, 40],
  ["M9", 120, 44],
  ["M9", 120, 48],
  ["M9", 120, 72],
  ["M9", 120, 76],
  ["M9", 120, 80],
  ["M9", 120, 84],
  ["M9", 120, 88],
  ["M9", 120, 112],
  ["M9", 120, 116],
  ["M9", 120, 120],
  ["M9", 120, 124],
  ["M9", 120, 128],
  ["M9", 160, 32],
  ["M9", 160, 36],
  ["M9", 160, 40],
  ["M9", 160, 44],
  ["M9", 160, 48],
  ["M9", 160, 72],
  ["M9", 160, 76],
  ["M9", 160, 80],
  ["M9", 160, 84],
  ["M9", 160, 88],
  ["M9", 160, 112],
  ["M9", 160, 116],
  ["M9", 160, 120],
  ["M9", 160, 124],
  ["M9", 160, 128],
  ["M9", 200, 32],
  ["M9", 200, 36],
  ["M9", 200, 40],
  ["M9", 200, 44],
  ["M9", 200, 48],
  ["M9", 200, 72],
  ["M9", 200, 76],
  ["M9", 200, 80],
  ["M9", 200, 84],
  ["M9", 200, 88],
  ["M9", 200, 112],
  ["M9", 200, 116],
  ["M9", 200, 120],
  ["M9", 200, 124],
  ["M9", 200, 128],
  ["M9", 240, 32],
  ["M9", 240, 36],
  ["M9", 240, 40],
  ["M9", 240, 44],
  ["M9", 240, 48],
  ["M9", 240, 72],
  ["M9", 240, 76],
  ["M9", 240, 80],
  ["M9", 240, 84],
  ["M9", 240, 88],
  ["M9", 240, 112],
  ["M9", 240, 116],
  ["M9", 240, 120],
  ["M9", 240, 124],
  ["M9", 240, 128],
  ["M9", 280, 32],
  ["M9", 280, 36],
  ["M9", 280, 40],
  ["M9", 280, 44],
  ["M9", 280, 48],
  ["M9", 280, 72],
  ["M9", 280, 76],
  ["M9", 280, 80],
  ["M9", 280, 84],
  ["M9", 280, 88],
  ["M9", 280, 112],
  ["M9", 280, 116],
  ["M9", 280, 120],
  ["M9", 280, 124],
  ["M9", 280, 128],
  ["M9", 320, 32],
  ["M9", 320, 36],
  ["M9", 320, 40],
  ["M9", 320, 44],
  ["M9", 320, 48],
  ["M9", 320, 72],
  ["M9", 320, 76],
  ["M9", 320, 80],
  ["M9", 320, 84],
  ["M9", 320, 88],
  ["M9", 320, 112],
  ["M9", 320, 116],
  ["M9", 320, 120],
  ["M9", 320, 124],
  ["M9", 320, 128],
  ["M9", 360, 32],
  ["M9", 360, 36],
  ["M9", 360, 40],
  ["M9", 360, 44],
  ["M9", 360, 48],
  ["M9", 360, 72],
  ["M9", 360, 76],
  ["M9", 360, 80],
  ["M9", 360, 84],
  ["M9", 360, 88],
  ["M9", 360, 112],
  ["M9", 360, 116],
  ["M9", 360, 120],
  ["M9", 360, 124],
  ["M9", 360, 128],
  ["M9", 400, 32],
  ["M9", 400, 36],
  ["M9", 400, 40],
  ["M9", 400, 44],
  ["M9", 400, 48],
  ["M9", 400, 72],
  ["M9", 400, 76],
  ["M9", 400, 80],
  ["M9", 400, 84],
  ["M9", 400, 88],
  ["M9", 400, 112],
  ["M9", 400, 116],
  ["M9", 400, 120],
  ["M9", 400, 124],
  ["M9", 400, 128],
  ["M9", 440, 32],
  ["M9", 440, 36],
  ["M9", 440, 40],
  ["M9", 440, 44],
  ["M9", 440, 48],
  ["M9", 440, 72],
  ["M9", 440, 76],
  ["M9", 440, 80],
  ["M9", 440, 84],
  ["M9", 440, 88],
  ["M9", 440, 112],
  ["M9", 440, 116],
  ["M9", 440, 120],
  ["M9", 440, 124],
  ["M9", 440, 128],
  ["M9", 480, 32],
  ["M9", 480, 36],
  ["M9", 480, 40],
  ["M9", 480, 44],
  ["M9", 480, 48],
  ["M9", 480, 72],
  ["M9", 480, 76],
  ["M9", 480, 80],
  ["M9", 480, 84],
  ["M9", 480, 88],
  ["M9", 480, 112],
  ["M9", 480, 116],
  ["M9", 480, 120],
  ["M9", 480, 124],
  ["M9", 480, 128],
  ["M9", 520, 32],
  ["M9", 520, 36],
  ["M9", 520, 40],
  ["M9", 520, 44],
  ["M9", 520, 48],
  ["M9", 520, 72],
  ["M9", 520, 76],
  ["M9", 520, 80],
  ["M9", 520, 84],
  ["M9", 520, 88],
  ["M9", 520, 112],
  ["M9", 520, 116],
  ["M9", 520, 120],
  ["M9", 520, 124],
  ["M9", 520, 128],
  ["M9", 560, 32],
  ["M9", 560, 36],
  ["M9", 560, 40],
  ["M9", 560, 44],
  ["M9", 560, 48],
  ["M9", 560, 72],
  ["M9", 560, 76],
  ["M9", 560, 80],
  ["M9", 560, 84],
  ["M9", 560, 88],
  ["M9", 560, 112],
  ["M9", 560, 116],
  ["M9", 560, 120],
  ["M9", 560, 124],
  ["M9", 560, 128],
  ["M9", 600, 32],
  ["M9", 600, 36],
  ["M9", 600, 40],
  ["M9", 600, 44],
  ["M9", 600, 48],
  ["M9", 600, 72],
  ["M9", 600, 76],
  ["M9", 600, 80],
  ["M9", 600, 84],
  ["M9", 600, 88],
  ["M9", 600, 112],
  ["M9", 600, 116],
  ["M9", 600, 120],
  ["M9", 600, 124],
  ["M9", 600, 128],
  ["M9", 640, 32],
  ["M9", 640, 36],
  ["M9", 640, 40],
  ["M9", 640, 44],
  ["M9", 640, 48],
  ["M9", 640, 72],
  ["M9", 640, 76],
  ["M9", 640, 80],
  ["M9", 640, 84],
  ["M9", 640, 88],
  ["M9", 640, 112],
  ["M9", 640, 116],
  ["M9", 640, 120],
  ["M9", 640, 124],
  ["M9", 640, 128],
  ["M9", 680, 32],
  ["M9", 680, 36],
  ["M9", 680, 40],
  ["M9", 680, 44],
  ["M9", 680, 48],
  ["M9", 680, 72],
  ["M9", 680, 76],
  ["M9", 680, 80],
  ["M9", 680, 84],
  ["M9", 680, 88],
  ["M9", 680, 112],
  ["M9", 680, 116],
  ["M9", 680, 120],
  ["M9", 680, 124],
  ["M9", 680, 128],
  ["M9", 720, 32],
  ["M9", 720, 36],
  ["M9", 720, 40],
  ["M9", 720, 44],
  ["M9", 720, 48],
  ["M9", 720, 72],
  ["M9", 720, 76],
  ["M9", 720, 80],
  ["M9", 720, 84],
  ["M9", 720, 88],
  ["M9", 720, 112],
  ["M9", 720, 116],
  ["M9", 720, 120],
  ["M9", 720, 124],
  ["M9", 720, 128],
]
# END power sources
