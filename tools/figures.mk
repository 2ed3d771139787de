# Flat timing and layout figures on the team tools

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PNR_TOOL ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
FLAT_WORK ?= build/flat
FIGURE_RUN = $(PNR_TOOL) -threads 4 -exit

LANE_BASE ?= build/pme_lane/results/asap7/pme_lane/base
TOP_BASE ?= build/catawba_pme/results/asap7/catawba_pme/base
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Inputs of the flat run
# The sign-off run's netlist and corner parasitics are taken where it has left them, else the
# flow's final netlist and its one SPEF, which serves both corners because the kit has one set
# of RC rules.
signoff_or_flow = $(if $(wildcard build/signoff/$(1)/$(2)),build/signoff/$(1)/$(2),$(3))
FLAT_LANE_NETLIST ?= $(call signoff_or_flow,pme_lane,layout/final.v,$(LANE_BASE)/6_final.v)
FLAT_TOP_NETLIST ?= $(call signoff_or_flow,catawba_pme,layout/final.v,$(TOP_BASE)/6_final.v)
flat_spef = $(call signoff_or_flow,$(1),parasitics/$(2).spef,$(3)/6_final.spef)
FLAT_TOP_SPEF_slow ?= $(call flat_spef,catawba_pme,SS,$(TOP_BASE))
FLAT_TOP_SPEF_fast ?= $(call flat_spef,catawba_pme,FF,$(TOP_BASE))
FLAT_LANE_SPEF_slow ?= $(call flat_spef,pme_lane,SS,$(LANE_BASE))
FLAT_LANE_SPEF_fast ?= $(call flat_spef,pme_lane,FF,$(LANE_BASE))
FLAT_PARASITICS ?= extracted
FLAT_CLOCKS ?= propagated

# Flat timing, one session for each mode and corner
# Every run goes ahead when another fails, and the target fails at the end.
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing
flat-timing:
	@failed=""; \
	for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory -f tools/figures.mk flat-timing-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi; \
	echo "flat timing passed: $(FLAT_RUNS)"

flat-timing-%:
	@mkdir -p $(FLAT_WORK)
	@echo "flat-timing: $*"
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	FLAT_SDC=$(if $(FLAT_SDC_DIR),$(FLAT_SDC_DIR)/catawba_pme_$(word 1,$(subst -, ,$*)).sdc) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(word 2,$(subst -, ,$*))) \
	FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(word 2,$(subst -, ,$*))) \
	FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORTS=$(FLAT_WORK)/reports \
	FLOW_HOME=$(FLOW_HOME) $(FIGURE_RUN) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_WORK)/$*.log \
	  | grep -E "^(flat_timing|FIGURE|FLAT|    )"

# Estimated parasitics before routing
# Writes a level's netlist and SPEF from any placed database of the router, for a flat run with
# FLAT_PARASITICS=estimated. LEVEL_DB names the database and LEVEL_LIBS the Liberty of its macros.
# Clock wires are estimated on M5, where the yield rules put them, because the platform's
# clock estimate is nearly three times as resistive.
ESTIMATE_LIBS = $(foreach vt,LVT SLVT RVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

.PHONY: flat-estimate
flat-estimate:
	@test -f "$(LEVEL_DB)" || (echo "flat-estimate: FAIL: no database LEVEL_DB=$(LEVEL_DB)"; false)
	@mkdir -p $(FLAT_WORK)
	( for lib in $(ESTIMATE_LIBS) $(LEVEL_LIBS); do echo "read_liberty $$lib"; done; \
	  echo "read_db $(LEVEL_DB)"; \
	  echo "source $(FLOW_HOME)/platforms/asap7/setRC.tcl"; \
	  echo "set_wire_rc -clock -layer M5"; \
	  echo "write_verilog $(FLAT_WORK)/$(LEVEL)_estimate.v"; \
	  echo "estimate_parasitics $(if $(findstring grt,$(LEVEL_DB)),-global_routing,-placement) -spef_file $(FLAT_WORK)/$(LEVEL)_estimate.spef"; \
	  echo "write_def $(FLAT_WORK)/$(LEVEL)_estimate.def" ) > $(FLAT_WORK)/$(LEVEL)_estimate.tcl
	$(FIGURE_RUN) $(FLAT_WORK)/$(LEVEL)_estimate.tcl > $(FLAT_WORK)/$(LEVEL)_estimate.log 2>&1 \
	  || (tail -20 $(FLAT_WORK)/$(LEVEL)_estimate.log; false)
	@echo "flat-estimate: $(LEVEL) from $(LEVEL_DB) in $(FLAT_WORK)/$(LEVEL)_estimate.{v,spef,def}"

# Layout figures
# The lane goes first, because the top's SLVT share counts its cells four times.
FIGURES_LANE_DEF ?= $(LANE_BASE)/6_final.def
FIGURES_TOP_DEF ?= $(TOP_BASE)/6_final.def
FIGURES_LANE_LEF ?= build/pme_lane/views/pme_lane.lef
FIGURES_LANE_LEFS := $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
FIGURES_TOP_LEFS := $(PLATFORM_LEF)/fakeram_256x128.lef $(FIGURES_LANE_LEF)
LANE_CELL_COUNTS = $(shell sed -n 's/^FIGURES_LANE_CELLS="\(.*\)"/\1/p' $(FLAT_WORK)/figures_pme_lane.log 2>/dev/null)

.PHONY: figures figures-lane figures-top
figures:
	@failed=""; \
	$(MAKE) --no-print-directory -f tools/figures.mk figures-lane || failed="$$failed lane"; \
	$(MAKE) --no-print-directory -f tools/figures.mk figures-top || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "figures failed:$$failed"; exit 1; fi

figures-lane:
	@mkdir -p $(FLAT_WORK)
	FIGURES_DB=$(FIGURES_LANE_DEF) FIGURES_LEFS="$(FIGURES_LANE_LEFS)" FLOW_HOME=$(FLOW_HOME) \
	  $(FIGURE_RUN) scripts/check_figures.tcl 2>&1 | tee $(FLAT_WORK)/figures_pme_lane.log \
	  | grep -E "^(check_figures|FIGURE|FIGURES)"

figures-top:
	@mkdir -p $(FLAT_WORK)
	FIGURES_DB=$(FIGURES_TOP_DEF) FIGURES_LEFS="$(FIGURES_TOP_LEFS)" FLOW_HOME=$(FLOW_HOME) \
	  FIGURES_LANE_CELLS="$(LANE_CELL_COUNTS)" \
	  $(FIGURE_RUN) scripts/check_figures.tcl 2>&1 | tee $(FLAT_WORK)/figures_catawba_pme.log \
	  | grep -E "^(check_figures|FIGURE|FIGURES)"
