# Catawba-PME top sign-off after functional ECO 1
include = "signoff/catawba_pme_eco1.limits.toml"
design = "designs/catawba_pme_eco1.json"
# The top is about six times the lane, and its design rule check runs on a fifth of its windows.
patience = 4

[files]
synth = "build/catawba_pme_eco1/synth/catawba_pme.v"
def = "build/catawba_pme_eco1/results/asap7/catawba_pme/eco1/6_final.def"
gds = "build/catawba_pme_eco1/results/asap7/catawba_pme/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/catawba_pme_eco1/src/constraints/catawba_pme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/catawba_pme_eco1/src/constraints/catawba_pme_shift.sdc"]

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

# Scan enable, shift
# Shift mode times scan_en like a scan input, 5 ns after the clock edge of each domain, so that
# its change between shift and capture is bounded within the shift period.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock and reset pins
[[timing.port]]
name = ["clk", "pclk", "rst_n", "preset_n"]
driver = "BUFx4_ASAP7_75t_L"

# ECO start
# The start is the routed base top of this release (release 1.4) with its spare cells, which the
# ECO leaves unused and in place. The ECO keeps that top's placement, outline, pins and clock
# tree. The excepted names are the base cells that it removes because their cones were replaced,
# the two new pins, and the new flops, which join the tree at its leaves. The cells that it adds
# change nothing that the table keeps, so they are not listed (the check fails a name that matches
# no change) and are counted by the goal on cells_added instead.
[frozen]
start = "build/catawba_pme/results/asap7/catawba_pme/base/6_final.def"
keep = ["placement", "outline", "pins", "clock_tree"]
reason = "functional ECO 1 adds the step markers and the wait for the last input plane on the routed base top of this release (release 1.4), whose spare cells it leaves unused and in place"
# BEGIN frozen except, written by scripts/eco_frozen_except.py from the ECO's edit lists
# 777 nets routed anew, listed in build/catawba_pme_eco1/eco/rerouted_nets.txt
except = [
  # new flops, under their RTL names, as new sinks of the clock tree (23)
  "u_apb_regs.framing$_DFFE_PP_",
  "u_core_config.shadow\\[14\\]$_DFFE_PP_",
  "u_sequencer.drain_count\\[2\\]$_DFF_P_",
  "u_sequencer.drain_count\\[0\\]$_DFF_P_",
  "u_sequencer.drain_count\\[4\\]$_DFF_P_",
  "u_sequencer.drain_count\\[5\\]$_DFF_P_",
  "u_sequencer.drain_count\\[3\\]$_DFF_P_",
  "u_sequencer.drain_count\\[1\\]$_DFF_P_",
  "u_sequencer.abandon_pending$_DFFE_PP_",
  "u_sequencer.framing_error$_DFF_P_",
  "u_apb_regs.overflow\\[4\\]$_DFF_P_",
  "u_assembler.out_first$_DFF_P_",
  "u_apb_regs.cfg_data\\[14\\]$_DFFE_PP_",
  "u_core_config.sts_data\\[32\\]$_DFFE_PP_",
  "u_assembler.g_entry\\[0\\].first_q$_DFF_P_",
  "u_assembler.g_entry\\[1\\].first_q$_DFF_P_",
  "u_assembler.g_entry\\[2\\].first_q$_DFF_P_",
  "u_assembler.g_entry\\[3\\].first_q$_DFF_P_",
  "u_assembler.g_entry\\[4\\].first_q$_DFF_P_",
  "u_assembler.g_entry\\[5\\].first_q$_DFF_P_",
  "u_assembler.g_entry\\[6\\].first_q$_DFF_P_",
  "u_assembler.g_entry\\[7\\].first_q$_DFF_P_",
  "u_core_config.flags_unsent\\[4\\]$_DFF_P_",
  # base cells of the replaced cones, removed from the placement (105)
  "hold20794",
  "_33076_",
  "_33075_",
  "_33073_",
  "hold20646",
  "hold20374",
  "hold20176",
  "_21117_",
  "_21110_",
  "hold20435",
  "rebuffer19872",
  "rebuffer19871",
  "hold18349",
  "hold18348",
  "hold18347",
  "hold18112",
  "hold18111",
  "hold18110",
  "hold18109",
  "_33115_",
  "_33114_",
  "_33113_",
  "_33112_",
  "_33111_",
  "_33110_",
  "_33106_",
  "_33109_",
  "_33108_",
  "_33107_",
  "_26351_",
  "_26349_",
  "_30916_",
  "_23539_",
  "_33105_",
  "_33104_",
  "_27406_",
  "_33103_",
  "_33102_",
  "_26555_",
  "load_slew17618",
  "_23730_",
  "load_slew17613",
  "load_slew17609",
  "_30733_",
  "_30732_",
  "_30731_",
  "_30730_",
  "_33144_",
  "_33081_",
  "_33079_",
  "_33078_",
  "_33077_",
  "hold18344",
  "_33074_",
  "_33072_",
  "_30908_",
  "_30907_",
  "_30906_",
  "_30903_",
  "_30905_",
  "_30904_",
  "_30902_",
  "_30900_",
  "_30899_",
  "_30897_",
  "_30896_",
  "_30880_",
  "_29745_",
  "_29744_",
  "_26535_",
  "hold18354",
  "hold18353",
  "_26534_",
  "rebuffer20158",
  "hold18345",
  "_26477_",
  "_26475_",
  "_26476_",
  "hold18034",
  "hold18033",
  "_26464_",
  "_26463_",
  "_26462_",
  "_25151_",
  "_25145_",
  "load_slew17574",
  "_23733_",
  "_23732_",
  "_23731_",
  "_23663_",
  "_23662_",
  "_23466_",
  "_23660_",
  "_23659_",
  "_23461_",
  "_23460_",
  "_23413_",
  "_23408_",
  "_23387_",
  "_23381_",
  "_23386_",
  "_23384_",
  "_21083_",
  "_21082_",
  "_21062_",
  # new ports (2)
  "spec_first",
  "field_first",
]
# END frozen except

# ECO goals
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

# Placed cells of the engine: the top's own and four lanes of 23,754 placed cells each (spare
# cells included), the count of the lane that the ECO leaves as it is.
[[goal]]
figure = "engine_placed_cells"
value = "placed_cells + 95016"
max = 120000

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
reason = "SCALE holds 14 bits, OVERFLOW 5 and FRAMING 1, so write data above bit 13 has no register to go to"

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
  ["M9", 14, 12],
  ["M9", 14, 16],
  ["M9", 14, 20],
  ["M9", 14, 24],
  ["M9", 14, 28],
  ["M9", 14, 52],
  ["M9", 14, 56],
  ["M9", 14, 60],
  ["M9", 14, 64],
  ["M9", 14, 68],
  ["M9", 14, 92],
  ["M9", 14, 96],
  ["M9", 14, 100],
  ["M9", 14, 104],
  ["M9", 14, 108],
  ["M9", 14, 132],
  ["M9", 14, 136],
  ["M9", 14, 140],
  ["M9", 14, 144],
  ["M9", 14, 148],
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
  ["M9", 26, 12],
  ["M9", 26, 16],
  ["M9", 26, 20],
  ["M9", 26, 24],
  ["M9", 26, 28],
  ["M9", 26, 52],
  ["M9", 26, 56],
  ["M9", 26, 60],
  ["M9", 26, 64],
  ["M9", 26, 68],
  ["M9", 26, 92],
  ["M9", 26, 96],
  ["M9", 26, 100],
  ["M9", 26, 104],
  ["M9", 26, 108],
  ["M9", 26, 132],
  ["M9", 26, 136],
  ["M9", 26, 140],
  ["M9", 26, 144],
  ["M9", 26, 148],
  ["M9", 54, 12],
  ["M9", 54, 16],
  ["M9", 54, 20],
  ["M9", 54, 24],
  ["M9", 54, 28],
  ["M9", 54, 52],
  ["M9", 54, 56],
  ["M9", 54, 60],
  ["M9", 54, 64],
  ["M9", 54, 68],
  ["M9", 54, 92],
  ["M9", 54, 96],
  ["M9", 54, 100],
  ["M9", 54, 104],
  ["M9", 54, 108],
  ["M9", 54, 132],
  ["M9", 54, 136],
  ["M9", 54, 140],
  ["M9", 54, 144],
  ["M9", 54, 148],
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
  ["M9", 66, 12],
  ["M9", 66, 16],
  ["M9", 66, 20],
  ["M9", 66, 24],
  ["M9", 66, 28],
  ["M9", 66, 52],
  ["M9", 66, 56],
  ["M9", 66, 60],
  ["M9", 66, 64],
  ["M9", 66, 68],
  ["M9", 66, 92],
  ["M9", 66, 96],
  ["M9", 66, 100],
  ["M9", 66, 104],
  ["M9", 66, 108],
  ["M9", 66, 132],
  ["M9", 66, 136],
  ["M9", 66, 140],
  ["M9", 66, 144],
  ["M9", 66, 148],
  ["M9", 94, 12],
  ["M9", 94, 16],
  ["M9", 94, 20],
  ["M9", 94, 24],
  ["M9", 94, 28],
  ["M9", 94, 52],
  ["M9", 94, 56],
  ["M9", 94, 60],
  ["M9", 94, 64],
  ["M9", 94, 68],
  ["M9", 94, 92],
  ["M9", 94, 96],
  ["M9", 94, 100],
  ["M9", 94, 104],
  ["M9", 94, 108],
  ["M9", 94, 132],
  ["M9", 94, 136],
  ["M9", 94, 140],
  ["M9", 94, 144],
  ["M9", 94, 148],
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
  ["M9", 106, 12],
  ["M9", 106, 16],
  ["M9", 106, 20],
  ["M9", 106, 24],
  ["M9", 106, 28],
  ["M9", 106, 52],
  ["M9", 106, 56],
  ["M9", 106, 60],
  ["M9", 106, 64],
  ["M9", 106, 68],
  ["M9", 106, 92],
  ["M9", 106, 96],
  ["M9", 106, 100],
  ["M9", 106, 104],
  ["M9", 106, 108],
  ["M9", 106, 132],
  ["M9", 106, 136],
  ["M9", 106, 140],
  ["M9", 106, 144],
  ["M9", 106, 148],
  ["M9", 134, 12],
  ["M9", 134, 16],
  ["M9", 134, 20],
  ["M9", 134, 24],
  ["M9", 134, 28],
  ["M9", 134, 52],
  ["M9", 134, 56],
  ["M9", 134, 60],
  ["M9", 134, 64],
  ["M9", 134, 68],
  ["M9", 134, 92],
  ["M9", 134, 96],
  ["M9", 134, 100],
  ["M9", 134, 104],
  ["M9", 134, 108],
  ["M9", 134, 132],
  ["M9", 134, 136],
  ["M9", 134, 140],
  ["M9", 134, 144],
  ["M9", 134, 148],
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
  ["M9", 146, 12],
  ["M9", 146, 16],
  ["M9", 146, 20],
  ["M9", 146, 24],
  ["M9", 146, 28],
  ["M9", 146, 52],
  ["M9", 146, 56],
  ["M9", 146, 60],
  ["M9", 146, 64],
  ["M9", 146, 68],
  ["M9", 146, 92],
  ["M9", 146, 96],
  ["M9", 146, 100],
  ["M9", 146, 104],
  ["M9", 146, 108],
  ["M9", 146, 132],
  ["M9", 146, 136],
  ["M9", 146, 140],
  ["M9", 146, 144],
  ["M9", 146, 148],
  ["M9", 174, 12],
  ["M9", 174, 16],
  ["M9", 174, 20],
  ["M9", 174, 24],
  ["M9", 174, 28],
  ["M9", 174, 52],
  ["M9", 174, 56],
  ["M9", 174, 60],
  ["M9", 174, 64],
  ["M9", 174, 68],
  ["M9", 174, 92],
  ["M9", 174, 96],
  ["M9", 174, 100],
  ["M9", 174, 104],
  ["M9", 174, 108],
  ["M9", 174, 132],
  ["M9", 174, 136],
  ["M9", 174, 140],
  ["M9", 174, 144],
  ["M9", 174, 148],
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
  ["M9", 186, 12],
  ["M9", 186, 16],
  ["M9", 186, 20],
  ["M9", 186, 24],
  ["M9", 186, 28],
  ["M9", 186, 52],
  ["M9", 186, 56],
  ["M9", 186, 60],
  ["M9", 186, 64],
  ["M9", 186, 68],
  ["M9", 186, 92],
  ["M9", 186, 96],
  ["M9", 186, 100],
  ["M9", 186, 104],
  ["M9", 186, 108],
  ["M9", 186, 132],
  ["M9", 186, 136],
  ["M9", 186, 140],
  ["M9", 186, 144],
  ["M9", 186, 148],
  ["M9", 214, 12],
  ["M9", 214, 16],
  ["M9", 214, 20],
  ["M9", 214, 24],
  ["M9", 214, 28],
  ["M9", 214, 52],
  ["M9", 214, 56],
  ["M9", 214, 60],
  ["M9", 214, 64],
  ["M9", 214, 68],
  ["M9", 214, 92],
  ["M9", 214, 96],
  ["M9", 214, 100],
  ["M9", 214, 104],
  ["M9", 214, 108],
  ["M9", 214, 132],
  ["M9", 214, 136],
  ["M9", 214, 140],
  ["M9", 214, 144],
  ["M9", 214, 148],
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
  ["M9", 226, 12],
  ["M9", 226, 16],
  ["M9", 226, 20],
  ["M9", 226, 24],
  ["M9", 226, 28],
  ["M9", 226, 52],
  ["M9", 226, 56],
  ["M9", 226, 60],
  ["M9", 226, 64],
  ["M9", 226, 68],
  ["M9", 226, 92],
  ["M9", 226, 96],
  ["M9", 226, 100],
  ["M9", 226, 104],
  ["M9", 226, 108],
  ["M9", 226, 132],
  ["M9", 226, 136],
  ["M9", 226, 140],
  ["M9", 226, 144],
  ["M9", 226, 148],
  ["M9", 254, 12],
  ["M9", 254, 16],
  ["M9", 254, 20],
  ["M9", 254, 24],
  ["M9", 254, 28],
  ["M9", 254, 52],
  ["M9", 254, 56],
  ["M9", 254, 60],
  ["M9", 254, 64],
  ["M9", 254, 68],
  ["M9", 254, 92],
  ["M9", 254, 96],
  ["M9", 254, 100],
  ["M9", 254, 104],
  ["M9", 254, 108],
  ["M9", 254, 132],
  ["M9", 254, 136],
  ["M9", 254, 140],
  ["M9", 254, 144],
  ["M9", 254, 148],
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
  ["M9", 266, 12],
  ["M9", 266, 16],
  ["M9", 266, 20],
  ["M9", 266, 24],
  ["M9", 266, 28],
  ["M9", 266, 52],
  ["M9", 266, 56],
  ["M9", 266, 60],
  ["M9", 266, 64],
  ["M9", 266, 68],
  ["M9", 266, 92],
  ["M9", 266, 96],
  ["M9", 266, 100],
  ["M9", 266, 104],
  ["M9", 266, 108],
  ["M9", 266, 132],
  ["M9", 266, 136],
  ["M9", 266, 140],
  ["M9", 266, 144],
  ["M9", 266, 148],
  ["M9", 294, 12],
  ["M9", 294, 16],
  ["M9", 294, 20],
  ["M9", 294, 24],
  ["M9", 294, 28],
  ["M9", 294, 52],
  ["M9", 294, 56],
  ["M9", 294, 60],
  ["M9", 294, 64],
  ["M9", 294, 68],
  ["M9", 294, 92],
  ["M9", 294, 96],
  ["M9", 294, 100],
  ["M9", 294, 104],
  ["M9", 294, 108],
  ["M9", 294, 132],
  ["M9", 294, 136],
  ["M9", 294, 140],
  ["M9", 294, 144],
  ["M9", 294, 148],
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
  ["M9", 306, 12],
  ["M9", 306, 16],
  ["M9", 306, 20],
  ["M9", 306, 24],
  ["M9", 306, 28],
  ["M9", 306, 52],
  ["M9", 306, 56],
  ["M9", 306, 60],
  ["M9", 306, 64],
  ["M9", 306, 68],
  ["M9", 306, 92],
  ["M9", 306, 96],
  ["M9", 306, 100],
  ["M9", 306, 104],
  ["M9", 306, 108],
  ["M9", 306, 132],
  ["M9", 306, 136],
  ["M9", 306, 140],
  ["M9", 306, 144],
  ["M9", 306, 148],
  ["M9", 334, 12],
  ["M9", 334, 16],
  ["M9", 334, 20],
  ["M9", 334, 24],
  ["M9", 334, 28],
  ["M9", 334, 52],
  ["M9", 334, 56],
  ["M9", 334, 60],
  ["M9", 334, 64],
  ["M9", 334, 68],
  ["M9", 334, 92],
  ["M9", 334, 96],
  ["M9", 334, 100],
  ["M9", 334, 104],
  ["M9", 334, 108],
  ["M9", 334, 132],
  ["M9", 334, 136],
  ["M9", 334, 140],
  ["M9", 334, 144],
  ["M9", 334, 148],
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
  ["M9", 346, 12],
  ["M9", 346, 16],
  ["M9", 346, 20],
  ["M9", 346, 24],
  ["M9", 346, 28],
  ["M9", 346, 52],
  ["M9", 346, 56],
  ["M9", 346, 60],
  ["M9", 346, 64],
  ["M9", 346, 68],
  ["M9", 346, 92],
  ["M9", 346, 96],
  ["M9", 346, 100],
  ["M9", 346, 104],
  ["M9", 346, 108],
  ["M9", 346, 132],
  ["M9", 346, 136],
  ["M9", 346, 140],
  ["M9", 346, 144],
  ["M9", 346, 148],
  ["M9", 374, 12],
  ["M9", 374, 16],
  ["M9", 374, 20],
  ["M9", 374, 24],
  ["M9", 374, 28],
  ["M9", 374, 52],
  ["M9", 374, 56],
  ["M9", 374, 60],
  ["M9", 374, 64],
  ["M9", 374, 68],
  ["M9", 374, 92],
  ["M9", 374, 96],
  ["M9", 374, 100],
  ["M9", 374, 104],
  ["M9", 374, 108],
  ["M9", 374, 132],
  ["M9", 374, 136],
  ["M9", 374, 140],
  ["M9", 374, 144],
  ["M9", 374, 148],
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
  ["M9", 386, 12],
  ["M9", 386, 16],
  ["M9", 386, 20],
  ["M9", 386, 24],
  ["M9", 386, 28],
  ["M9", 386, 52],
  ["M9", 386, 56],
  ["M9", 386, 60],
  ["M9", 386, 64],
  ["M9", 386, 68],
  ["M9", 386, 92],
  ["M9", 386, 96],
  ["M9", 386, 100],
  ["M9", 386, 104],
  ["M9", 386, 108],
  ["M9", 386, 132],
  ["M9", 386, 136],
  ["M9", 386, 140],
  ["M9", 386, 144],
  ["M9", 386, 148],
  ["M9", 414, 12],
  ["M9", 414, 16],
  ["M9", 414, 20],
  ["M9", 414, 24],
  ["M9", 414, 28],
  ["M9", 414, 52],
  ["M9", 414, 56],
  ["M9", 414, 60],
  ["M9", 414, 64],
  ["M9", 414, 68],
  ["M9", 414, 92],
  ["M9", 414, 96],
  ["M9", 414, 100],
  ["M9", 414, 104],
  ["M9", 414, 108],
  ["M9", 414, 132],
  ["M9", 414, 136],
  ["M9", 414, 140],
  ["M9", 414, 144],
  ["M9", 414, 148],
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
  ["M9", 426, 12],
  ["M9", 426, 16],
  ["M9", 426, 20],
  ["M9", 426, 24],
  ["M9", 426, 28],
  ["M9", 426, 52],
  ["M9", 426, 56],
  ["M9", 426, 60],
  ["M9", 426, 64],
  ["M9", 426, 68],
  ["M9", 426, 92],
  ["M9", 426, 96],
  ["M9", 426, 100],
  ["M9", 426, 104],
  ["M9", 426, 108],
  ["M9", 426, 132],
  ["M9", 426, 136],
  ["M9", 426, 140],
  ["M9", 426, 144],
  ["M9", 426, 148],
  ["M9", 454, 12],
  ["M9", 454, 16],
  ["M9", 454, 20],
  ["M9", 454, 24],
  ["M9", 454, 28],
  ["M9", 454, 52],
  ["M9", 454, 56],
  ["M9", 454, 60],
  ["M9", 454, 64],
  ["M9", 454, 68],
  ["M9", 454, 92],
  ["M9", 454, 96],
  ["M9", 454, 100],
  ["M9", 454, 104],
  ["M9", 454, 108],
  ["M9", 454, 132],
  ["M9", 454, 136],
  ["M9", 454, 140],
  ["M9", 454, 144],
  ["M9", 454, 148],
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
  ["M9", 466, 12],
  ["M9", 466, 16],
  ["M9", 466, 20],
  ["M9", 466, 24],
  ["M9", 466, 28],
  ["M9", 466, 52],
  ["M9", 466, 56],
  ["M9", 466, 60],
  ["M9", 466, 64],
  ["M9", 466, 68],
  ["M9", 466, 92],
  ["M9", 466, 96],
  ["M9", 466, 100],
  ["M9", 466, 104],
  ["M9", 466, 108],
  ["M9", 466, 132],
  ["M9", 466, 136],
  ["M9", 466, 140],
  ["M9", 466, 144],
  ["M9", 466, 148],
  ["M9", 494, 12],
  ["M9", 494, 16],
  ["M9", 494, 20],
  ["M9", 494, 24],
  ["M9", 494, 28],
  ["M9", 494, 52],
  ["M9", 494, 56],
  ["M9", 494, 60],
  ["M9", 494, 64],
  ["M9", 494, 68],
  ["M9", 494, 92],
  ["M9", 494, 96],
  ["M9", 494, 100],
  ["M9", 494, 104],
  ["M9", 494, 108],
  ["M9", 494, 132],
  ["M9", 494, 136],
  ["M9", 494, 140],
  ["M9", 494, 144],
  ["M9", 494, 148],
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
  ["M9", 506, 12],
  ["M9", 506, 16],
  ["M9", 506, 20],
  ["M9", 506, 24],
  ["M9", 506, 28],
  ["M9", 506, 52],
  ["M9", 506, 56],
  ["M9", 506, 60],
  ["M9", 506, 64],
  ["M9", 506, 68],
  ["M9", 506, 92],
  ["M9", 506, 96],
  ["M9", 506, 100],
  ["M9", 506, 104],
  ["M9", 506, 108],
  ["M9", 506, 132],
  ["M9", 506, 136],
  ["M9", 506, 140],
  ["M9", 506, 144],
  ["M9", 506, 148],
  ["M9", 534, 12],
  ["M9", 534, 16],
  ["M9", 534, 20],
  ["M9", 534, 24],
  ["M9", 534, 28],
  ["M9", 534, 52],
  ["M9", 534, 56],
  ["M9", 534, 60],
  ["M9", 534, 64],
  ["M9", 534, 68],
  ["M9", 534, 92],
  ["M9", 534, 96],
  ["M9", 534, 100],
  ["M9", 534, 104],
  ["M9", 534, 108],
  ["M9", 534, 132],
  ["M9", 534, 136],
  ["M9", 534, 140],
  ["M9", 534, 144],
  ["M9", 534, 148],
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
  ["M9", 546, 12],
  ["M9", 546, 16],
  ["M9", 546, 20],
  ["M9", 546, 24],
  ["M9", 546, 28],
  ["M9", 546, 52],
  ["M9", 546, 56],
  ["M9", 546, 60],
  ["M9", 546, 64],
  ["M9", 546, 68],
  ["M9", 546, 92],
  ["M9", 546, 96],
  ["M9", 546, 100],
  ["M9", 546, 104],
  ["M9", 546, 108],
  ["M9", 546, 132],
  ["M9", 546, 136],
  ["M9", 546, 140],
  ["M9", 546, 144],
  ["M9", 546, 148],
  ["M9", 574, 12],
  ["M9", 574, 16],
  ["M9", 574, 20],
  ["M9", 574, 24],
  ["M9", 574, 28],
  ["M9", 574, 52],
  ["M9", 574, 56],
  ["M9", 574, 60],
  ["M9", 574, 64],
  ["M9", 574, 68],
  ["M9", 574, 92],
  ["M9", 574, 96],
  ["M9", 574, 100],
  ["M9", 574, 104],
  ["M9", 574, 108],
  ["M9", 574, 132],
  ["M9", 574, 136],
  ["M9", 574, 140],
  ["M9", 574, 144],
  ["M9", 574, 148],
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
  ["M9", 586, 12],
  ["M9", 586, 16],
  ["M9", 586, 20],
  ["M9", 586, 24],
  ["M9", 586, 28],
  ["M9", 586, 52],
  ["M9", 586, 56],
  ["M9", 586, 60],
  ["M9", 586, 64],
  ["M9", 586, 68],
  ["M9", 586, 92],
  ["M9", 586, 96],
  ["M9", 586, 100],
  ["M9", 586, 104],
  ["M9", 586, 108],
  ["M9", 586, 132],
  ["M9", 586, 136],
  ["M9", 586, 140],
  ["M9", 586, 144],
  ["M9", 586, 148],
  ["M9", 614, 12],
  ["M9", 614, 16],
  ["M9", 614, 20],
  ["M9", 614, 24],
  ["M9", 614, 28],
  ["M9", 614, 52],
  ["M9", 614, 56],
  ["M9", 614, 60],
  ["M9", 614, 64],
  ["M9", 614, 68],
  ["M9", 614, 92],
  ["M9", 614, 96],
  ["M9", 614, 100],
  ["M9", 614, 104],
  ["M9", 614, 108],
  ["M9", 614, 132],
  ["M9", 614, 136],
  ["M9", 614, 140],
  ["M9", 614, 144],
  ["M9", 614, 148],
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
  ["M9", 626, 12],
  ["M9", 626, 16],
  ["M9", 626, 20],
  ["M9", 626, 24],
  ["M9", 626, 28],
  ["M9", 626, 52],
  ["M9", 626, 56],
  ["M9", 626, 60],
  ["M9", 626, 64],
  ["M9", 626, 68],
  ["M9", 626, 92],
  ["M9", 626, 96],
  ["M9", 626, 100],
  ["M9", 626, 104],
  ["M9", 626, 108],
  ["M9", 626, 132],
  ["M9", 626, 136],
  ["M9", 626, 140],
  ["M9", 626, 144],
  ["M9", 626, 148],
  ["M9", 654, 12],
  ["M9", 654, 16],
  ["M9", 654, 20],
  ["M9", 654, 24],
  ["M9", 654, 28],
  ["M9", 654, 52],
  ["M9", 654, 56],
  ["M9", 654, 60],
  ["M9", 654, 64],
  ["M9", 654, 68],
  ["M9", 654, 92],
  ["M9", 654, 96],
  ["M9", 654, 100],
  ["M9", 654, 104],
  ["M9", 654, 108],
  ["M9", 654, 132],
  ["M9", 654, 136],
  ["M9", 654, 140],
  ["M9", 654, 144],
  ["M9", 654, 148],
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
  ["M9", 666, 12],
  ["M9", 666, 16],
  ["M9", 666, 20],
  ["M9", 666, 24],
  ["M9", 666, 28],
  ["M9", 666, 52],
  ["M9", 666, 56],
  ["M9", 666, 60],
  ["M9", 666, 64],
  ["M9", 666, 68],
  ["M9", 666, 92],
  ["M9", 666, 96],
  ["M9", 666, 100],
  ["M9", 666, 104],
  ["M9", 666, 108],
  ["M9", 666, 132],
  ["M9", 666, 136],
  ["M9", 666, 140],
  ["M9", 666, 144],
  ["M9", 666, 148],
  ["M9", 694, 12],
  ["M9", 694, 16],
  ["M9", 694, 20],
  ["M9", 694, 24],
  ["M9", 694, 28],
  ["M9", 694, 52],
  ["M9", 694, 56],
  ["M9", 694, 60],
  ["M9", 694, 64],
  ["M9", 694, 68],
  ["M9", 694, 92],
  ["M9", 694, 96],
  ["M9", 694, 100],
  ["M9", 694, 104],
  ["M9", 694, 108],
  ["M9", 694, 132],
  ["M9", 694, 136],
  ["M9", 694, 140],
  ["M9", 694, 144],
  ["M9", 694, 148],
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
  ["M9", 706, 12],
  ["M9", 706, 16],
  ["M9", 706, 20],
  ["M9", 706, 24],
  ["M9", 706, 28],
  ["M9", 706, 52],
  ["M9", 706, 56],
  ["M9", 706, 60],
  ["M9", 706, 64],
  ["M9", 706, 68],
  ["M9", 706, 92],
  ["M9", 706, 96],
  ["M9", 706, 100],
  ["M9", 706, 104],
  ["M9", 706, 108],
  ["M9", 706, 132],
  ["M9", 706, 136],
  ["M9", 706, 140],
  ["M9", 706, 144],
  ["M9", 706, 148],
]
sources.VSS = [
  ["M9", 34, 32],
  ["M9", 34, 36],
  ["M9", 34, 40],
  ["M9", 34, 44],
  ["M9", 34, 48],
  ["M9", 34, 72],
  ["M9", 34, 76],
  ["M9", 34, 80],
  ["M9", 34, 84],
  ["M9", 34, 88],
  ["M9", 34, 112],
  ["M9", 34, 116],
  ["M9", 34, 120],
  ["M9", 34, 124],
  ["M9", 34, 128],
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
  ["M9", 46, 32],
  ["M9", 46, 36],
  ["M9", 46, 40],
  ["M9", 46, 44],
  ["M9", 46, 48],
  ["M9", 46, 72],
  ["M9", 46, 76],
  ["M9", 46, 80],
  ["M9", 46, 84],
  ["M9", 46, 88],
  ["M9", 46, 112],
  ["M9", 46, 116],
  ["M9", 46, 120],
  ["M9", 46, 124],
  ["M9", 46, 128],
  ["M9", 74, 32],
  ["M9", 74, 36],
  ["M9", 74, 40],
  ["M9", 74, 44],
  ["M9", 74, 48],
  ["M9", 74, 72],
  ["M9", 74, 76],
  ["M9", 74, 80],
  ["M9", 74, 84],
  ["M9", 74, 88],
  ["M9", 74, 112],
  ["M9", 74, 116],
  ["M9", 74, 120],
  ["M9", 74, 124],
  ["M9", 74, 128],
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
  ["M9", 86, 32],
  ["M9", 86, 36],
  ["M9", 86, 40],
  ["M9", 86, 44],
  ["M9", 86, 48],
  ["M9", 86, 72],
  ["M9", 86, 76],
  ["M9", 86, 80],
  ["M9", 86, 84],
  ["M9", 86, 88],
  ["M9", 86, 112],
  ["M9", 86, 116],
  ["M9", 86, 120],
  ["M9", 86, 124],
  ["M9", 86, 128],
  ["M9", 114, 32],
  ["M9", 114, 36],
  ["M9", 114, 40],
  ["M9", 114, 44],
  ["M9", 114, 48],
  ["M9", 114, 72],
  ["M9", 114, 76],
  ["M9", 114, 80],
  ["M9", 114, 84],
  ["M9", 114, 88],
  ["M9", 114, 112],
  ["M9", 114, 116],
  ["M9", 114, 120],
  ["M9", 114, 124],
  ["M9", 114, 128],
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
  ["M9", 126, 32],
  ["M9", 126, 36],
  ["M9", 126, 40],
  ["M9", 126, 44],
  ["M9", 126, 48],
  ["M9", 126, 72],
  ["M9", 126, 76],
  ["M9", 126, 80],
  ["M9", 126, 84],
  ["M9", 126, 88],
  ["M9", 126, 112],
  ["M9", 126, 116],
  ["M9", 126, 120],
  ["M9", 126, 124],
  ["M9", 126, 128],
  ["M9", 154, 32],
  ["M9", 154, 36],
  ["M9", 154, 40],
  ["M9", 154, 44],
  ["M9", 154, 48],
  ["M9", 154, 72],
  ["M9", 154, 76],
  ["M9", 154, 80],
  ["M9", 154, 84],
  ["M9", 154, 88],
  ["M9", 154, 112],
  ["M9", 154, 116],
  ["M9", 154, 120],
  ["M9", 154, 124],
  ["M9", 154, 128],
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
  ["M9", 166, 32],
  ["M9", 166, 36],
  ["M9", 166, 40],
  ["M9", 166, 44],
  ["M9", 166, 48],
  ["M9", 166, 72],
  ["M9", 166, 76],
  ["M9", 166, 80],
  ["M9", 166, 84],
  ["M9", 166, 88],
  ["M9", 166, 112],
  ["M9", 166, 116],
  ["M9", 166, 120],
  ["M9", 166, 124],
  ["M9", 166, 128],
  ["M9", 194, 32],
  ["M9", 194, 36],
  ["M9", 194, 40],
  ["M9", 194, 44],
  ["M9", 194, 48],
  ["M9", 194, 72],
  ["M9", 194, 76],
  ["M9", 194, 80],
  ["M9", 194, 84],
  ["M9", 194, 88],
  ["M9", 194, 112],
  ["M9", 194, 116],
  ["M9", 194, 120],
  ["M9", 194, 124],
  ["M9", 194, 128],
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
  ["M9", 206, 32],
  ["M9", 206, 36],
  ["M9", 206, 40],
  ["M9", 206, 44],
  ["M9", 206, 48],
  ["M9", 206, 72],
  ["M9", 206, 76],
  ["M9", 206, 80],
  ["M9", 206, 84],
  ["M9", 206, 88],
  ["M9", 206, 112],
  ["M9", 206, 116],
  ["M9", 206, 120],
  ["M9", 206, 124],
  ["M9", 206, 128],
  ["M9", 234, 32],
  ["M9", 234, 36],
  ["M9", 234, 40],
  ["M9", 234, 44],
  ["M9", 234, 48],
  ["M9", 234, 72],
  ["M9", 234, 76],
  ["M9", 234, 80],
  ["M9", 234, 84],
  ["M9", 234, 88],
  ["M9", 234, 112],
  ["M9", 234, 116],
  ["M9", 234, 120],
  ["M9", 234, 124],
  ["M9", 234, 128],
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
  ["M9", 246, 32],
  ["M9", 246, 36],
  ["M9", 246, 40],
  ["M9", 246, 44],
  ["M9", 246, 48],
  ["M9", 246, 72],
  ["M9", 246, 76],
  ["M9", 246, 80],
  ["M9", 246, 84],
  ["M9", 246, 88],
  ["M9", 246, 112],
  ["M9", 246, 116],
  ["M9", 246, 120],
  ["M9", 246, 124],
  ["M9", 246, 128],
  ["M9", 274, 32],
  ["M9", 274, 36],
  ["M9", 274, 40],
  ["M9", 274, 44],
  ["M9", 274, 48],
  ["M9", 274, 72],
  ["M9", 274, 76],
  ["M9", 274, 80],
  ["M9", 274, 84],
  ["M9", 274, 88],
  ["M9", 274, 112],
  ["M9", 274, 116],
  ["M9", 274, 120],
  ["M9", 274, 124],
  ["M9", 274, 128],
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
  ["M9", 286, 32],
  ["M9", 286, 36],
  ["M9", 286, 40],
  ["M9", 286, 44],
  ["M9", 286, 48],
  ["M9", 286, 72],
  ["M9", 286, 76],
  ["M9", 286, 80],
  ["M9", 286, 84],
  ["M9", 286, 88],
  ["M9", 286, 112],
  ["M9", 286, 116],
  ["M9", 286, 120],
  ["M9", 286, 124],
  ["M9", 286, 128],
  ["M9", 314, 32],
  ["M9", 314, 36],
  ["M9", 314, 40],
  ["M9", 314, 44],
  ["M9", 314, 48],
  ["M9", 314, 72],
  ["M9", 314, 76],
  ["M9", 314, 80],
  ["M9", 314, 84],
  ["M9", 314, 88],
  ["M9", 314, 112],
  ["M9", 314, 116],
  ["M9", 314, 120],
  ["M9", 314, 124],
  ["M9", 314, 128],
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
  ["M9", 326, 32],
  ["M9", 326, 36],
  ["M9", 326, 40],
  ["M9", 326, 44],
  ["M9", 326, 48],
  ["M9", 326, 72],
  ["M9", 326, 76],
  ["M9", 326, 80],
  ["M9", 326, 84],
  ["M9", 326, 88],
  ["M9", 326, 112],
  ["M9", 326, 116],
  ["M9", 326, 120],
  ["M9", 326, 124],
  ["M9", 326, 128],
  ["M9", 354, 32],
  ["M9", 354, 36],
  ["M9", 354, 40],
  ["M9", 354, 44],
  ["M9", 354, 48],
  ["M9", 354, 72],
  ["M9", 354, 76],
  ["M9", 354, 80],
  ["M9", 354, 84],
  ["M9", 354, 88],
  ["M9", 354, 112],
  ["M9", 354, 116],
  ["M9", 354, 120],
  ["M9", 354, 124],
  ["M9", 354, 128],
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
  ["M9", 366, 32],
  ["M9", 366, 36],
  ["M9", 366, 40],
  ["M9", 366, 44],
  ["M9", 366, 48],
  ["M9", 366, 72],
  ["M9", 366, 76],
  ["M9", 366, 80],
  ["M9", 366, 84],
  ["M9", 366, 88],
  ["M9", 366, 112],
  ["M9", 366, 116],
  ["M9", 366, 120],
  ["M9", 366, 124],
  ["M9", 366, 128],
  ["M9", 394, 32],
  ["M9", 394, 36],
  ["M9", 394, 40],
  ["M9", 394, 44],
  ["M9", 394, 48],
  ["M9", 394, 72],
  ["M9", 394, 76],
  ["M9", 394, 80],
  ["M9", 394, 84],
  ["M9", 394, 88],
  ["M9", 394, 112],
  ["M9", 394, 116],
  ["M9", 394, 120],
  ["M9", 394, 124],
  ["M9", 394, 128],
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
  ["M9", 406, 32],
  ["M9", 406, 36],
  ["M9", 406, 40],
  ["M9", 406, 44],
  ["M9", 406, 48],
  ["M9", 406, 72],
  ["M9", 406, 76],
  ["M9", 406, 80],
  ["M9", 406, 84],
  ["M9", 406, 88],
  ["M9", 406, 112],
  ["M9", 406, 116],
  ["M9", 406, 120],
  ["M9", 406, 124],
  ["M9", 406, 128],
  ["M9", 434, 32],
  ["M9", 434, 36],
  ["M9", 434, 40],
  ["M9", 434, 44],
  ["M9", 434, 48],
  ["M9", 434, 72],
  ["M9", 434, 76],
  ["M9", 434, 80],
  ["M9", 434, 84],
  ["M9", 434, 88],
  ["M9", 434, 112],
  ["M9", 434, 116],
  ["M9", 434, 120],
  ["M9", 434, 124],
  ["M9", 434, 128],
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
  ["M9", 446, 32],
  ["M9", 446, 36],
  ["M9", 446, 40],
  ["M9", 446, 44],
  ["M9", 446, 48],
  ["M9", 446, 72],
  ["M9", 446, 76],
  ["M9", 446, 80],
  ["M9", 446, 84],
  ["M9", 446, 88],
  ["M9", 446, 112],
  ["M9", 446, 116],
  ["M9", 446, 120],
  ["M9", 446, 124],
  ["M9", 446, 128],
  ["M9", 474, 32],
  ["M9", 474, 36],
  ["M9", 474, 40],
  ["M9", 474, 44],
  ["M9", 474, 48],
  ["M9", 474, 72],
  ["M9", 474, 76],
  ["M9", 474, 80],
  ["M9", 474, 84],
  ["M9", 474, 88],
  ["M9", 474, 112],
  ["M9", 474, 116],
  ["M9", 474, 120],
  ["M9", 474, 124],
  ["M9", 474, 128],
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
  ["M9", 486, 32],
  ["M9", 486, 36],
  ["M9", 486, 40],
  ["M9", 486, 44],
  ["M9", 486, 48],
  ["M9", 486, 72],
  ["M9", 486, 76],
  ["M9", 486, 80],
  ["M9", 486, 84],
  ["M9", 486, 88],
  ["M9", 486, 112],
  ["M9", 486, 116],
  ["M9", 486, 120],
  ["M9", 486, 124],
  ["M9", 486, 128],
  ["M9", 514, 32],
  ["M9", 514, 36],
  ["M9", 514, 40],
  ["M9", 514, 44],
  ["M9", 514, 48],
  ["M9", 514, 72],
  ["M9", 514, 76],
  ["M9", 514, 80],
  ["M9", 514, 84],
  ["M9", 514, 88],
  ["M9", 514, 112],
  ["M9", 514, 116],
  ["M9", 514, 120],
  ["M9", 514, 124],
  ["M9", 514, 128],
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
  ["M9", 526, 32],
  ["M9", 526, 36],
  ["M9", 526, 40],
  ["M9", 526, 44],
  ["M9", 526, 48],
  ["M9", 526, 72],
  ["M9", 526, 76],
  ["M9", 526, 80],
  ["M9", 526, 84],
  ["M9", 526, 88],
  ["M9", 526, 112],
  ["M9", 526, 116],
  ["M9", 526, 120],
  ["M9", 526, 124],
  ["M9", 526, 128],
  ["M9", 554, 32],
  ["M9", 554, 36],
  ["M9", 554, 40],
  ["M9", 554, 44],
  ["M9", 554, 48],
  ["M9", 554, 72],
  ["M9", 554, 76],
  ["M9", 554, 80],
  ["M9", 554, 84],
  ["M9", 554, 88],
  ["M9", 554, 112],
  ["M9", 554, 116],
  ["M9", 554, 120],
  ["M9", 554, 124],
  ["M9", 554, 128],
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
  ["M9", 566, 32],
  ["M9", 566, 36],
  ["M9", 566, 40],
  ["M9", 566, 44],
  ["M9", 566, 48],
  ["M9", 566, 72],
  ["M9", 566, 76],
  ["M9", 566, 80],
  ["M9", 566, 84],
  ["M9", 566, 88],
  ["M9", 566, 112],
  ["M9", 566, 116],
  ["M9", 566, 120],
  ["M9", 566, 124],
  ["M9", 566, 128],
  ["M9", 594, 32],
  ["M9", 594, 36],
  ["M9", 594, 40],
  ["M9", 594, 44],
  ["M9", 594, 48],
  ["M9", 594, 72],
  ["M9", 594, 76],
  ["M9", 594, 80],
  ["M9", 594, 84],
  ["M9", 594, 88],
  ["M9", 594, 112],
  ["M9", 594, 116],
  ["M9", 594, 120],
  ["M9", 594, 124],
  ["M9", 594, 128],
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
  ["M9", 606, 32],
  ["M9", 606, 36],
  ["M9", 606, 40],
  ["M9", 606, 44],
  ["M9", 606, 48],
  ["M9", 606, 72],
  ["M9", 606, 76],
  ["M9", 606, 80],
  ["M9", 606, 84],
  ["M9", 606, 88],
  ["M9", 606, 112],
  ["M9", 606, 116],
  ["M9", 606, 120],
  ["M9", 606, 124],
  ["M9", 606, 128],
  ["M9", 634, 32],
  ["M9", 634, 36],
  ["M9", 634, 40],
  ["M9", 634, 44],
  ["M9", 634, 48],
  ["M9", 634, 72],
  ["M9", 634, 76],
  ["M9", 634, 80],
  ["M9", 634, 84],
  ["M9", 634, 88],
  ["M9", 634, 112],
  ["M9", 634, 116],
  ["M9", 634, 120],
  ["M9", 634, 124],
  ["M9", 634, 128],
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
  ["M9", 646, 32],
  ["M9", 646, 36],
  ["M9", 646, 40],
  ["M9", 646, 44],
  ["M9", 646, 48],
  ["M9", 646, 72],
  ["M9", 646, 76],
  ["M9", 646, 80],
  ["M9", 646, 84],
  ["M9", 646, 88],
  ["M9", 646, 112],
  ["M9", 646, 116],
  ["M9", 646, 120],
  ["M9", 646, 124],
  ["M9", 646, 128],
  ["M9", 674, 32],
  ["M9", 674, 36],
  ["M9", 674, 40],
  ["M9", 674, 44],
  ["M9", 674, 48],
  ["M9", 674, 72],
  ["M9", 674, 76],
  ["M9", 674, 80],
  ["M9", 674, 84],
  ["M9", 674, 88],
  ["M9", 674, 112],
  ["M9", 674, 116],
  ["M9", 674, 120],
  ["M9", 674, 124],
  ["M9", 674, 128],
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
  ["M9", 686, 32],
  ["M9", 686, 36],
  ["M9", 686, 40],
  ["M9", 686, 44],
  ["M9", 686, 48],
  ["M9", 686, 72],
  ["M9", 686, 76],
  ["M9", 686, 80],
  ["M9", 686, 84],
  ["M9", 686, 88],
  ["M9", 686, 112],
  ["M9", 686, 116],
  ["M9", 686, 120],
  ["M9", 686, 124],
  ["M9", 686, 128],
]
# END power sources
