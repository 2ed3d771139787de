# Transform lane sign-off
include = "signoff/pme_lane.limits.toml"
design = "designs/pme_lane.json"

[files]
synth = "build/pme_lane/synth/pme_lane.v"
def = "build/pme_lane/results/asap7/pme_lane/base/6_final.def"
gds = "build/pme_lane/results/asap7/pme_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_lane_shift.sdc"]

# Port budgets
# Every lane port is registered at the lane edge, and the top's crossbar registers, channel wires
# and repeaters take 45% of the period at each end.
[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[power]
mode = "func"
workload = "+test=workload"
