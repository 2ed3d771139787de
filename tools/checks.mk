# Project checks on the team tools

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SIM_TOOL ?= poppy
PNR_TOOL ?= /usr/local/bin/laypnr
PYTHON ?= python3
CHECKS := build/checks

# Four-state reset simulation
XCHECK_RTL ?= rtl
XCHECK_TB ?= tb/pme_reset_x_tb.sv
XCHECK_WORK ?= $(CHECKS)/xcheck
XCHECK_FILES = $(XCHECK_RTL)/pme_pkg.sv $(filter-out %/pme_pkg.sv,$(wildcard $(XCHECK_RTL)/*.sv)) \
  $(wildcard tb/macros/*.v) $(XCHECK_TB)

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_WORK)
	@echo "xcheck: RTL from $(XCHECK_RTL)"
	$(SIM_TOOL) sim --threads 4 --top pme_reset_x_tb $(XCHECK_FILES) 2>&1 | tee $(XCHECK_WORK)/xcheck.log
	@grep -q "^RESET X PASS" $(XCHECK_WORK)/xcheck.log

# Scan shift simulation
# The stitched netlist is written from the routed database, with its hold buffers, because the
# router keeps its own format.
SCAN_SIM := $(SIM_TOOL) sim --threads 4 --top scan_shift_tb -f {files}
LANE_PLACED ?= build/pme_lane/results/asap7/pme_lane/base/3_3_place_gp.odb
TOP_PLACED ?= build/catawba_pme/results/asap7/catawba_pme/base/3_3_place_gp.odb
LANE_ROUTED ?= build/pme_lane/results/asap7/pme_lane/base/6_final.odb
TOP_ROUTED ?= build/catawba_pme/results/asap7/catawba_pme/base/6_final.odb

$(CHECKS)/%/routed.v:
	@mkdir -p $(@D)
	@test -f "$(ROUTED)" || (echo "scan_shift: FAIL: no routed database $(ROUTED)"; false)
	echo 'read_db $(ROUTED); write_verilog $@' > $(@D)/write_netlist.tcl
	$(PNR_TOOL) -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || (tail -20 $(@D)/write_netlist.log; false)

$(CHECKS)/pme_lane/routed.v: ROUTED = $(LANE_ROUTED)
$(CHECKS)/pme_lane/routed.v: $(LANE_ROUTED)
$(CHECKS)/catawba_pme/routed.v: ROUTED = $(TOP_ROUTED)
$(CHECKS)/catawba_pme/routed.v: $(TOP_ROUTED)

SCAN_LANE_NETLIST ?= $(CHECKS)/pme_lane/routed.v
SCAN_TOP_NETLIST ?= $(CHECKS)/catawba_pme/routed.v

.PHONY: scan-shift-lane scan-shift-top
scan-shift-lane: $(SCAN_LANE_NETLIST)
	$(PYTHON) scripts/scan_shift/run_scan_shift.py --top pme_lane --chains 8 \
	  --netlist $(SCAN_LANE_NETLIST) --work $(CHECKS)/scan_shift/pme_lane --simulator "$(SCAN_SIM)"

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	$(PYTHON) scripts/scan_shift/run_scan_shift.py --top catawba_pme --chains 16 \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
	  --work $(CHECKS)/scan_shift/catawba_pme --simulator "$(SCAN_SIM)"

# Floorplan and scan targets on the placed database
# The top reads the lane's chain lengths from the lane's own check.
LANE_CONFIG ?= flow/pme_lane/config.mk
TOP_CONFIG ?= flow/catawba_pme/config.mk
LANE_CHAIN_LENGTHS = $(shell sed -n 's/.*CHECK_LANE_CHAINS="\(.*\)"/\1/p' $(CHECKS)/floorplan_pme_lane.log 2>/dev/null)

.PHONY: floorplan-lane floorplan-top floorplan-routed
floorplan-routed: $(LANE_ROUTED) $(TOP_ROUTED) floorplan-lane
	CHECK_DB=$(LANE_ROUTED) CHECK_CONFIG=$(LANE_CONFIG) \
	  $(PNR_TOOL) -threads 4 -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan_pme_lane_routed.log
	CHECK_DB=$(TOP_ROUTED) CHECK_CONFIG=$(TOP_CONFIG) CHECK_LANE_CHAINS="$(LANE_CHAIN_LENGTHS)" \
	  $(PNR_TOOL) -threads 4 -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan_catawba_pme_routed.log

floorplan-lane: $(LANE_PLACED)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(LANE_PLACED) CHECK_CONFIG=$(LANE_CONFIG) \
	  $(PNR_TOOL) -threads 4 -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan_pme_lane.log

floorplan-top: $(TOP_PLACED)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(TOP_PLACED) CHECK_CONFIG=$(TOP_CONFIG) CHECK_LANE_CHAINS="$(LANE_CHAIN_LENGTHS)" \
	  $(PNR_TOOL) -threads 4 -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan_catawba_pme.log
