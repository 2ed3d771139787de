# Team tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
SIM_TOOL := poppy

# Flow overrides
# The stock flow takes the router through OPENROAD_EXE. Its own synthesis is skipped, so the
# netlist from the synthesis rules below is copied in as the flow's first result.
FLOW_TOOLS := OPENROAD_EXE=$(PNR_TOOL) CLOCK_NET_LAYERS_TCL=$(CURDIR)/tools/clock_net_layers.tcl \
  PRE_FLOORPLAN_TCL=$(CURDIR)/tools/repair_settings.tcl LONG_NET_LAYERS_TCL=$(CURDIR)/tools/long_net_layers.tcl \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/xtalk_route_repair.tcl ECO1_XTALK_TCL=$(CURDIR)/tools/xtalk/eco_repair.tcl

# Tree builder options of each level
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The lane keeps its own
# skew small, so that the whole core domain stays within 100 ps once the top's tree is added. On
# one netlist and chain order, the top at 50 ps took 2,110 cells in its hold repair after routing
# and came to 26,203 placed cells; at 25 ps it took 332 and came to 24,628.
TOP_MAX_SKEW := 25
FLOW_TOOLS_pme_lane := CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 20"
FLOW_TOOLS_catawba_pme := CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew $(TOP_MAX_SKEW)"

# Script runner for layout checks
PNR_RUN := $(PNR_TOOL) -exit

# Synthesis
build/pme_lane/synth/pme_lane.v: tools/synth_pme_lane.tcl $(LANE_RTL) constraints/pme_lane_func.sdc
	@mkdir -p $(@D)
	@echo "synth: pme_lane"
	$(SYNTH_TOOL) tools/synth_pme_lane.tcl $(LANE_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep -E "FLOW-040|^cells|^registers" $(@D)/synth.log

build/catawba_pme/synth/catawba_pme.v: tools/synth_catawba_pme.tcl $(TOP_RTL) constraints/catawba_pme_func.sdc
	@mkdir -p $(@D)
	@echo "synth: catawba_pme"
	$(SYNTH_TOOL) tools/synth_catawba_pme.tcl $(TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep -E "FLOW-040|^cells|^registers" $(@D)/synth.log

# Equivalence of the placed lane
# The router writes its own database format, so the netlist is written from it first.
build/pme_lane/equiv/placed.v: $(LANE_PLACED)
	@mkdir -p $(@D)
	echo 'read_db $(LANE_PLACED); write_verilog $@' > $(@D)/write_netlist.tcl
	$(PNR_RUN) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || (tail -20 $(@D)/write_netlist.log; false)

.PHONY: equiv-lane
equiv-lane: build/pme_lane/equiv/placed.v build/pme_lane/synth/pme_lane.v
	tools/equiv_lane.sh build/pme_lane/equiv/placed.v $(LANE_RTL)

# Testbench in the simulator
# Runs one test of the top-level testbench on the RTL, in four states, with the macro models.
TEST ?= workload
SEED ?= 1
.PHONY: sim
sim:
	@echo "sim: +test=$(TEST) +seed=$(SEED)"
	$(SIM_TOOL) sim --threads $(THREADS) --top catawba_pme_tb $(TOP_RTL) \
	  tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v tb/macros/ICGx2_ASAP7_75t_L.v \
	  tb/catawba_pme_tb.sv +test=$(TEST) +seed=$(SEED)

# Released testbench on a later design
# Netlists run without delays, with cell models written from Liberty.
BENCH_SIM := $(SIM_TOOL) sim --threads 4 --top catawba_pme_tb -f {files}
BENCH_NETLIST_SIM := $(SIM_TOOL) sim --threads 4 --top catawba_pme_tb -nospecify -f {files}
XCHECK_NETLIST_SIM := $(SIM_TOOL) sim --threads 4 --top pme_reset_x_tb -nospecify -f {files}

# Scan shift simulation of the stitched netlists
SCAN_SIM := $(SIM_TOOL) sim -f {files} --top scan_shift_tb -nospecify --threads $(THREADS)
