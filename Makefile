# Catawba-PME build

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON ?= python3
FLOW_CONFIGS ?= flow

rtl_of = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
LANE_RTL := $(call rtl_of,designs/pme_lane.json)
TOP_RTL := $(call rtl_of,design.json)

flow_results = build/$(1)/results/asap7/$(1)/base
LANE_RESULTS := $(call flow_results,pme_lane)
TOP_RESULTS := $(call flow_results,catawba_pme)
LANE_PLACED := $(LANE_RESULTS)/3_place.odb
TOP_PLACED := $(TOP_RESULTS)/3_place.odb

include tools/tools.mk

# Flow settings for every level
# Flops without a scan twin are barred here, on the command line, because the platform's
# own list would replace one set in a design's config.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR*

# Content of a level's flow inputs besides its netlist and config
# The flow's hooks, the crosstalk model that the repair after routing sources, and the
# constraints are read at run time, and the top also reads the lane's views, so a change to any
# of them redoes the level from the floorplan.
LANE_VIEW_FILES = $(wildcard build/pme_lane/views/pme_lane.lef build/pme_lane/views/pme_lane_*.lib build/pme_lane/views/pme_lane.gds)
flow_inputs = sha256sum $(sort $(wildcard $(FLOW_CONFIGS)/scripts/*.tcl tools/*.tcl tools/tools.mk tools/xtalk/aim.tcl constraints/$(1)_*.sdc) \
  $(if $(filter catawba_pme,$(1)),$(LANE_VIEW_FILES)))

# Run the stock flow on one level
# $(1) is the level, $(2) the flow targets. The synthesized netlist and its constraints are
# copied in as the flow's first results and marked as made, so the flow starts at the floorplan.
# Being marked as made, they no longer trigger later steps, so a level's earlier layout is
# removed whenever either of them or the level's config has changed.
define run_flow
	@$(call flow_inputs,$(1)) > build/$(1).inputs.new
	@cmp -s build/$(1)/synth/$(1).v $(call flow_results,$(1))/1_2_yosys.v \
	  && cmp -s build/$(1)/synth/$(1).sdc $(call flow_results,$(1))/1_2_yosys.sdc \
	  && cmp -s $(FLOW_CONFIGS)/$(1)/config.mk $(call flow_results,$(1))/config.mk \
	  && cmp -s build/$(1).inputs.new $(call flow_results,$(1))/inputs.sha256 \
	  || rm -rf build/$(1)/results build/$(1)/logs build/$(1)/objects build/$(1)/reports
	@mkdir -p $(call flow_results,$(1)) build/$(1)/logs
	mv build/$(1).inputs.new $(call flow_results,$(1))/inputs.sha256
	cp $(FLOW_CONFIGS)/$(1)/config.mk $(call flow_results,$(1))/config.mk
	cp build/$(1)/synth/$(1).v $(call flow_results,$(1))/1_2_yosys.v
	cp build/$(1)/synth/$(1).sdc $(call flow_results,$(1))/1_2_yosys.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIGS)/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/build/$(1) \
	  FLOW_VARIANT=base \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/$(1).v \
	  $(FLOW_TOOLS) $(FLOW_TOOLS_$(1)) \
	  -o $(CURDIR)/$(call flow_results,$(1))/1_2_yosys.v \
	  -o $(CURDIR)/$(call flow_results,$(1))/1_2_yosys.sdc \
	  $(2)
endef

.PHONY: all synth place-lane place-top route-lane route-top views signoff check-placed-lane clean

all: synth

# Synthesis
synth: build/pme_lane/synth/pme_lane.v build/catawba_pme/synth/catawba_pme.v \
  build/pme_lane/synth/pme_lane.sdc build/catawba_pme/synth/catawba_pme.sdc

build/pme_lane/synth/pme_lane.sdc: constraints/pme_lane_func.sdc
	@mkdir -p $(@D)
	cp $< $@

build/catawba_pme/synth/catawba_pme.sdc: constraints/catawba_pme_func.sdc
	@mkdir -p $(@D)
	cp $< $@

# Placement through detailed placement
place-lane: build/pme_lane/synth/pme_lane.v build/pme_lane/synth/pme_lane.sdc
	$(call run_flow,pme_lane,place)

place-top: build/catawba_pme/synth/catawba_pme.v build/catawba_pme/synth/catawba_pme.sdc views-lane
	$(call run_flow,catawba_pme,place)

# Check the placed lane
# Repair may use any threshold, so the slow Liberty of all three is read.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_LIBS := $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
LANE_LIBS := $(VT_LIBS) $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

check-placed-lane:
	CHECK_DB=$(LANE_PLACED) \
	CHECK_SDC="constraints/pme_lane_func.sdc" \
	CHECK_LIBS="$(LANE_LIBS)" \
	$(PNR_RUN) .ci/check_placed.tcl

# Hold the placed lane to its constraints before routing
build/pme_lane/ci/placed.def: $(LANE_PLACED)
	@mkdir -p $(@D)
	echo 'read_db $(LANE_PLACED); write_def $@' > $(@D)/write_def.tcl
	$(PNR_RUN) $(@D)/write_def.tcl > $(@D)/write_def.log 2>&1 || (tail -20 $(@D)/write_def.log; false)

# Hold the placed lane to its floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: build/pme_lane/ci/placed.def
	CHECK_DB=$< CHECK_CONFIG=$(FLOW_CONFIGS)/pme_lane/config.mk CHECK_LEFS="$(LANE_LEFS)" FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init scripts/check_floorplan.tcl

# Report the yield rules on the placed lane
# The clock rule has nothing to judge before the tree is built, which the report says.
.PHONY: yield-placed-lane
yield-placed-lane: build/pme_lane/ci/placed.def
	YIELD_DEF=$< YIELD_LEFS="$(LANE_LEFS)" $(call yield_clocks,pme_lane) YIELD_STAGE=placed \
	YIELD_REPORT=build/pme_lane/ci/yield_rules.rpt openroad -exit -no_init scripts/check_yield_rules.tcl

.PHONY: early-lane early-top
early-lane: build/pme_lane/ci/placed.def
	signoff run signoff/pme_lane.toml --early $< --out build/ci/pme_lane-early

# The top is judged on its placed DEF, because its scan chains, whose scan_en to scan_out bound the
# shift constraints name, exist only once they are stitched after global placement.
build/catawba_pme/ci/placed.def: $(TOP_PLACED)
	@mkdir -p $(@D)
	echo 'read_db $(TOP_PLACED); write_def $@' > $(@D)/write_def.tcl
	$(PNR_RUN) $(@D)/write_def.tcl > $(@D)/write_def.log 2>&1 || (tail -20 $(@D)/write_def.log; false)

early-top: build/catawba_pme/ci/placed.def
	signoff run signoff/catawba_pme.toml --early $< --out build/ci/catawba_pme-early

# Full layout
route-lane: build/pme_lane/synth/pme_lane.v build/pme_lane/synth/pme_lane.sdc
	$(call run_flow,pme_lane,finish)
	$(call fixed_stamp,pme_lane)

route-top: build/catawba_pme/synth/catawba_pme.v build/catawba_pme/synth/catawba_pme.sdc views-lane
	$(call run_flow,catawba_pme,finish)
	$(call fixed_stamp,catawba_pme)

# Fixed time stamps in a level's GDS
# The merge writes the time of writing, so the same layout would give a new file each time, and
# the top's check of the lane's GDS would depend on the order of runs.
define fixed_stamp
	$(PYTHON) scripts/gds_timestamp.py $(call flow_results,$(1))/6_final.gds $(call flow_results,$(1))/6_1_merged.gds
endef

# Hand-off views
# Each corner's Liberty is written in a session of its own, so that the fast view keeps its own
# clock-to-output times. The driving cells are taken out of the flow's final constraints first,
# because the timing model would count the clock pin's driver into every arc.
define level_views
	@mkdir -p build/$(1)/views
	sed -i '/set_driving_cell/d' $(call flow_results,$(1))/6_final.sdc
	$(call run_flow,$(1),CORNERS= CORNER=WC do-generate_abstract)
	cp $(call flow_results,$(1))/$(1)_typ.lib build/$(1)/views/$(1)_slow.lib
	$(call run_flow,$(1),CORNERS= CORNER=TC do-generate_abstract)
	cp $(call flow_results,$(1))/$(1)_typ.lib build/$(1)/views/$(1)_typical.lib
	$(call run_flow,$(1),CORNERS= CORNER=BC do-generate_abstract)
	cp $(call flow_results,$(1))/$(1)_typ.lib build/$(1)/views/$(1)_fast.lib
	cp $(call flow_results,$(1))/$(1).lef build/$(1)/views/$(1).lef
	$(call fixed_stamp,$(1))
	cp $(call flow_results,$(1))/6_final.gds build/$(1)/views/$(1).gds
	cp $(call flow_results,$(1))/6_final.v build/$(1)/views/$(1).v
	cp $(call flow_results,$(1))/6_final.spef build/$(1)/views/$(1).spef
	$(call handoff_sdc,$(1),func,$(2),$(3))
	$(call handoff_sdc,$(1),shift,$(2),$(3))
endef

# Stand-alone constraints of one level and mode
# Each is written with its mode's case analysis and numbers, then read back alone in a fresh
# session, which must give the same worst slacks.
HANDOFF_ENV = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_NETLIST=$(call flow_results,$(1))/6_final.v \
  HANDOFF_SPEF=$(call flow_results,$(1))/6_final.spef HANDOFF_LIBS="$(3)" HANDOFF_OUT=build/$(1)/views/$(1)_$(2).sdc
define handoff_sdc
	$(HANDOFF_ENV) HANDOFF_LEFS="$(4)" openroad -no_splash -no_init -threads 4 -exit scripts/handoff_sdc.tcl
	$(HANDOFF_ENV) HANDOFF_CHECK=1 sta -no_splash -threads 4 -exit scripts/handoff_sdc.tcl
endef

.PHONY: views-lane views-top
views-lane: route-lane
	$(call level_views,pme_lane,$(LANE_LIBS),$(LANE_LEFS))

views-top: route-top
	$(call level_views,catawba_pme,$(LANE_LIBS) build/pme_lane/views/pme_lane_slow.lib,$(TOP_LEFS))
	$(PYTHON) scripts/lef_reserved_tracks.py --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	  --def $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/catawba_pme.lef build/catawba_pme/views/catawba_pme.lef

views: views-lane views-top views-eco1 views-eco2

# Sign-off of every level from a clean build
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
LANE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
TOP_LEFS := $(LANE_LEFS) build/pme_lane/views/pme_lane.lef

# Clock roots of the yield report
# Every clock port of a level is a root, read from its flow configuration through make, so that
# the ECO levels take the base top's. A clock port of any of the project's levels is a pin behind
# which a hardened copy of that level carries its tree on.
flow_value = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_CONFIGS)/$(1)/config.mk \
  --eval 'print-%: ; @echo $$($$*)' print-$(2))
FLOW_LEVELS := $(patsubst $(FLOW_CONFIGS)/%/config.mk,%,$(wildcard $(FLOW_CONFIGS)/*/config.mk))
LEVEL_CLOCK_PINS = $(sort $(foreach level,$(FLOW_LEVELS),\
  $(addprefix $(call flow_value,$(level),DESIGN_NAME)/,$(call flow_value,$(level),CLOCK_PORTS))))
yield_clocks = YIELD_LEVEL=$(1) YIELD_CLOCK_PORTS="$(call flow_value,$(1),CLOCK_PORTS)" YIELD_BLOCK_CLOCK_PINS="$(LEVEL_CLOCK_PINS)"

define yield_rules
	YIELD_DEF=$(call flow_results,$(1))/6_final.def YIELD_LEFS="$(2)" $(call yield_clocks,$(1)) YIELD_STAGE=routed \
	YIELD_REPORT=build/$(1)/yield_rules.rpt openroad -exit -no_init scripts/check_yield_rules.tcl
endef

# Placed-cell breakdown of each routed level
define cell_breakdown
	CELLS_DEF=$(call flow_results,$(1))/6_final.def CELLS_LEFS="$(2)" CELLS_NETLIST=build/$(1)/synth/$(1).v \
	CELLS_LEVEL=$(1) CELLS_REPORT=build/$(1)/cells.rpt CELLS_CSV=build/$(1)/cells.csv \
	openroad -exit -no_init -threads 4 scripts/cell_breakdown.tcl
endef

.PHONY: cells
cells:
	$(call cell_breakdown,pme_lane,$(LANE_LEFS))
	$(call cell_breakdown,catawba_pme,$(TOP_LEFS))

.PHONY: yield-lane yield-top checks
yield-lane:
	$(call yield_rules,pme_lane,$(LANE_LEFS))

yield-top:
	$(call yield_rules,catawba_pme,$(TOP_LEFS))

# The project's own checks on the routed levels
# Flat timing, the layout figures, the reset X check and the scan shift of every chain stand
# beside the sign-off command, which judges each level alone.
# Every check runs even where an earlier one fails, and the failures are listed at the end.
# The base levels' checks and the ECO's write to folders of their own, so the two groups run side
# by side, each in turn.
OWN_CHECKS_BASE := yield-lane yield-top cells check-lane-views figures-flat tool-checks xtalk-base
OWN_CHECKS_ECO1 := yield-eco1 cells-eco1 figures-flat-eco1 tool-checks-eco1 released-bench-eco1 xtalk-eco1
OWN_CHECKS_ECO2 := yield-eco2 cells-eco2 figures-flat-eco2 tool-checks-eco2 xcheck-eco2 released-bench-eco2 xtalk-eco2 \
  equiv-eco2
OWN_CHECKS := $(OWN_CHECKS_BASE) $(OWN_CHECKS_ECO1) $(OWN_CHECKS_ECO2)

.PHONY: $(OWN_CHECKS) figures-flat tool-checks checks-base checks-eco1 checks-eco2
checks:
	$(MAKE) --no-print-directory -j 3 checks-base checks-eco1 checks-eco2

own_checks_of = $(if $(filter checks-base,$(1)),$(OWN_CHECKS_BASE),$(if $(filter checks-eco1,$(1)),$(OWN_CHECKS_ECO1),$(OWN_CHECKS_ECO2)))
checks-base checks-eco1 checks-eco2:
	@failed=""; \
	for check in $(call own_checks_of,$@); do \
	  $(MAKE) -j 1 --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(call own_checks_of,$@)"

figures-flat:
	$(MAKE) -f tools/figures.mk flat-timing figures

tool-checks:
	$(MAKE) -f tools/checks.mk xcheck scan-shift-lane scan-shift-top floorplan-routed

# Crosstalk timing
# Each group times its levels and the flat engine under four readings of the coupling and judges
# the rule of the specification's section on crosstalk. The base group covers the lane, the base
# top and their flat timing, the ECO group the shipping top and its flat timing.
.PHONY: xtalk-base xtalk-eco1
xtalk-base:
	$(MAKE) -f tools/xtalk.mk xtalk XT_LEVELS="pme_lane catawba_pme flat" XT_TAG=base

xtalk-eco1: eco1-src
	$(MAKE) -f tools/xtalk.mk xtalk XT_LEVELS="catawba_pme_eco1 flat_eco1" XT_TAG=eco1 XT_ECO1_SRC=$(ECO1_SRC)

.PHONY: xtalk-eco2
xtalk-eco2: eco2-src
	$(MAKE) -f tools/xtalk.mk xtalk XT_LEVELS="catawba_pme_eco2 flat_eco2" XT_TAG=eco2 XT_ECO2_SRC=$(ECO2_SRC)

# Coupling across the lane boundary
# Bounds the coupling between the top's wires and the lanes' that neither level's extraction
# sees, and times the bound flat: make xtalk-hierarchy XH_TAG=base or XH_TAG=eco1.
XH_TAG ?= base
XH_TOP_LEVEL = $(if $(filter eco1,$(XH_TAG)),catawba_pme_eco1,catawba_pme)
XH_SDC_DIR = $(if $(filter eco1,$(XH_TAG)),$(ECO1_SRC)/constraints,constraints)
XH_ENV = XH_TAG=$(XH_TAG) XH_OUT=build/xtalk/hier/$(XH_TAG) XH_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  XH_LEFS="$(LANE_LEFS)" XH_LANE_LEF=build/pme_lane/views/pme_lane.lef \
  XH_LANE_DEF=build/signoff/pme_lane/layout/final.def XH_LANE_SPEF=build/signoff/pme_lane/parasitics/SS.spef \
  XH_TOP_DEF=build/signoff/$(XH_TOP_LEVEL)/layout/final.def XH_TOP_SPEF=build/signoff/$(XH_TOP_LEVEL)/parasitics/SS.spef \
  XH_NETLISTS="build/signoff/pme_lane/layout/final.v build/signoff/$(XH_TOP_LEVEL)/layout/final.v" \
  XH_SDC=$(XH_SDC_DIR)/catawba_pme_func.sdc XH_SLOW_LIBS="$(LANE_LIBS)" XH_FAST_LIBS="$(FAST_LANE_LIBS)"
.PHONY: xtalk-hierarchy
xtalk-hierarchy:
	@mkdir -p build/xtalk/hier/$(XH_TAG)
	$(XH_ENV) XH_STEP=geometry openroad -python -no_splash -threads 4 scripts/xtalk_hierarchy.py \
	  > build/xtalk/hier/$(XH_TAG)/geometry.log 2>&1 || (tail -5 build/xtalk/hier/$(XH_TAG)/geometry.log; false)
	$(XH_ENV) XH_STEP=timing openroad -python -no_splash -threads 4 scripts/xtalk_hierarchy.py \
	  > build/xtalk/hier/$(XH_TAG)/timing.log 2>&1 || (tail -5 build/xtalk/hier/$(XH_TAG)/timing.log; false)
	@grep FIGURE build/xtalk/hier/$(XH_TAG)/timing.log | tail -8

# Own checks of the ECO level
# The same scripts run on the ECO's routed top, with its patched constraints and RTL. Flat timing
# takes the ECO's sign-off netlist and parasitics where its run has left them.
ECO1_SIGNOFF := build/signoff/catawba_pme_eco1
ECO1_FLAT_NETLIST = $(if $(wildcard $(ECO1_SIGNOFF)/layout/final.v),$(ECO1_SIGNOFF)/layout/final.v,$(ECO1_RESULTS)/6_final.v)
eco1_spef = $(if $(wildcard $(ECO1_SIGNOFF)/parasitics/$(1).spef),$(ECO1_SIGNOFF)/parasitics/$(1).spef,$(ECO1_RESULTS)/6_final.spef)

.PHONY: cells-eco1 figures-flat-eco1 tool-checks-eco1 released-bench-eco1
cells-eco1:
	CELLS_DEF=$(ECO1_RESULTS)/6_final.def CELLS_LEFS="$(TOP_LEFS)" \
	CELLS_NETLIST="build/catawba_pme/synth/catawba_pme.v build/catawba_pme_eco1/synth/catawba_pme.v" \
	CELLS_LEVEL=catawba_pme_eco1 CELLS_REPORT=build/catawba_pme_eco1/cells.rpt CELLS_CSV=build/catawba_pme_eco1/cells.csv \
	openroad -exit -no_init -threads 4 scripts/cell_breakdown.tcl

figures-flat-eco1:
	$(MAKE) -f tools/figures.mk flat-timing figures FLAT_WORK=build/flat_eco1 TOP_BASE=$(ECO1_RESULTS) \
	  FLAT_TOP_NETLIST=$(ECO1_FLAT_NETLIST) FLAT_TOP_SPEF_slow=$(call eco1_spef,SS) FLAT_TOP_SPEF_fast=$(call eco1_spef,FF) \
	  FLAT_SDC_DIR=$(ECO1_SRC)/constraints

tool-checks-eco1:
	$(MAKE) -f tools/checks.mk xcheck scan-shift-top floorplan-routed CHECKS=build/checks_eco1 \
	  XCHECK_RTL=$(ECO1_SRC)/rtl XCHECK_TB=$(ECO1_SRC)/tb/pme_reset_x_tb.sv TOP_ROUTED=$(ECO1_RESULTS)/6_final.odb

# Base testbench on the ECO
# The base top's testbench runs with the check off on the patched RTL and on the ECO's
# synthesized and routed netlists. It does not know spec_first, which is tied low as
# the integration notes ask of a neighbour without the marker; a floating input would read as
# unknown in the netlists' four-state runs.
RELEASED_BENCH = $(PYTHON) scripts/released_bench.py --released design.json --design designs/catawba_pme_eco1.json \
  --tie spec_first=1\'b0 --ports build/catawba_pme_eco1/synth/catawba_pme.v
released-bench-eco1: eco1-src
	@failed=""; \
	$(RELEASED_BENCH) --work build/checks_eco1/released/rtl --simulator "$(BENCH_SIM)" || failed="$$failed rtl"; \
	$(RELEASED_BENCH) --netlist build/catawba_pme_eco1/synth/catawba_pme.v --work build/checks_eco1/released/synth \
	  --simulator "$(BENCH_NETLIST_SIM)" || failed="$$failed synth"; \
	$(RELEASED_BENCH) --netlist $(ECO1_RESULTS)/6_final.v --work build/checks_eco1/released/final \
	  --simulator "$(BENCH_NETLIST_SIM)" || failed="$$failed final"; \
	if [ -n "$$failed" ]; then echo "released testbench failed on:$$failed"; exit 1; fi

# Lane timing models against the routed lane
# Each corner's model is compared with the routed lane timed at that corner alone.
FAST_LANE_LIBS := $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
LANE_VIEW_CHECK = $(PYTHON) scripts/check_timing_model.py --netlist build/pme_lane/views/pme_lane.v \
  --spef build/pme_lane/views/pme_lane.spef --sdc constraints/pme_lane_func.sdc --shift-sdc constraints/pme_lane_shift.sdc \
  --top-sdc constraints/catawba_pme_func.sdc
check-lane-views:
	@failed=""; \
	$(LANE_VIEW_CHECK) --lib build/pme_lane/views/pme_lane_slow.lib --libs $(LANE_LIBS) \
	  --out build/pme_lane/views/check-slow > build/pme_lane/views/check-slow.log 2>&1 || failed="$$failed slow"; \
	$(LANE_VIEW_CHECK) --lib build/pme_lane/views/pme_lane_fast.lib --libs $(FAST_LANE_LIBS) \
	  --out build/pme_lane/views/check-fast > build/pme_lane/views/check-fast.log 2>&1 || failed="$$failed fast"; \
	tail -n 3 build/pme_lane/views/check-slow.log build/pme_lane/views/check-fast.log; \
	if [ -n "$$failed" ]; then echo "lane timing models failed:$$failed"; exit 1; fi

# Sign-off of every level from a clean build
# Each level is signed off whole, one at a time, the lane first because the top's levels check
# needs its verdict. The release bars apply: an open item fails the run, and each run compares
# its figures with runs/signoff.csv, which only a run of its own may write (make record).
signoff:
	rm -rf build/pme_lane/results build/pme_lane/logs build/pme_lane/objects build/pme_lane/reports
	rm -rf build/catawba_pme/results build/catawba_pme/logs build/catawba_pme/objects build/catawba_pme/reports
	rm -rf build/catawba_pme_eco1 build/catawba_pme_eco2
	$(MAKE) views
	signoff run signoff/pme_lane.toml -j $(THREADS) --release --out build/signoff/pme_lane
	signoff run signoff/catawba_pme.toml -j $(THREADS) --release --out build/signoff/catawba_pme
	$(PYTHON) scripts/eco_frozen_except.py $(ECO1_DIR) --check signoff/catawba_pme_eco1.toml
	signoff run signoff/catawba_pme_eco1.toml -j $(THREADS) --release --out build/signoff/catawba_pme_eco1
	signoff run signoff/catawba_pme_eco2.toml -j $(THREADS) --release --out build/signoff/catawba_pme_eco2
	$(MAKE) checks

# Renew the recorded figures
# After a change that moves them, a whole run of each level on the present build writes them,
# the lane first, and runs/signoff.csv is committed before the release run.
.PHONY: record
record:
	signoff run signoff/pme_lane.toml -j $(THREADS) --record --out build/signoff/pme_lane
	signoff run signoff/catawba_pme.toml -j $(THREADS) --record --out build/signoff/catawba_pme
	signoff run signoff/catawba_pme_eco1.toml -j $(THREADS) --record --out build/signoff/catawba_pme_eco1
	signoff run signoff/catawba_pme_eco2.toml -j $(THREADS) --record --out build/signoff/catawba_pme_eco2

# Pictures of the routed levels
# The ECO's picture of its central region marks the added cells, which needs the viewer's
# selection and so its window, drawn off screen.
.PHONY: pictures
pictures:
	PICTURE_DEF=$(LANE_RESULTS)/6_final.def PICTURE_PNG=build/pme_lane/pme_lane_routed.png FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/scripts/lane_picture.tcl
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_LANE_LEF=build/pme_lane/views/pme_lane.lef \
	  PICTURE_PNG=build/catawba_pme/catawba_pme_routed.png FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/scripts/top_picture.tcl
	PICTURE_DEF=$(ECO1_RESULTS)/6_final.def PICTURE_LANE_LEF=build/pme_lane/views/pme_lane.lef \
	  PICTURE_PNG=build/catawba_pme_eco1/catawba_pme_eco1_routed.png FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/scripts/top_picture.tcl
	PICTURE_DEF=$(ECO1_RESULTS)/6_final.def PICTURE_LANE_LEF=build/pme_lane/views/pme_lane.lef \
	  PICTURE_PNG=build/catawba_pme_eco1/catawba_pme_eco1_cells.png PICTURE_MORE=$(ECO1_DIR)/repair_cells.txt \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init flow/scripts/eco1_picture.tcl -exit
	PICTURE_DEF=$(ECO2_RESULTS)/6_final.def PICTURE_LANE_LEF=build/pme_lane/views/pme_lane.lef \
	  PICTURE_PNG=build/catawba_pme_eco2/catawba_pme_eco2_routed.png FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/scripts/top_picture.tcl
	PICTURE_DEF=$(ECO2_RESULTS)/6_final.def PICTURE_LANE_LEF=build/pme_lane/views/pme_lane.lef \
	  PICTURE_PNG=build/catawba_pme_eco2/catawba_pme_eco2_spares.png PICTURE_MORE=$(ECO2_DIR)/used_spares.txt PICTURE_PREFIX= \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init flow/scripts/eco1_picture.tcl -exit

# Bump feed points of the top
# The top's DEF must hold its M9 straps, so any DEF from the floorplan on serves. The ECO keeps
# the top's die and grid, so its configuration takes the same points.
.PHONY: power-sources
power-sources: build/catawba_pme/ci/floorplan.def
	$(PYTHON) signoff/power_sources.py $< signoff/catawba_pme.toml
	$(PYTHON) signoff/power_sources.py $< signoff/catawba_pme_eco1.toml
	$(PYTHON) signoff/power_sources.py $< signoff/catawba_pme_eco2.toml

build/catawba_pme/ci/floorplan.def: $(TOP_RESULTS)/2_floorplan.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_def $@' > $(@D)/write_def.tcl
	$(PNR_RUN) $(@D)/write_def.tcl > $(@D)/write_def.log 2>&1 || (tail -20 $(@D)/write_def.log; false)

# Sources of functional ECO 1
# The base top's RTL, constraints, testbench and model serve the base top alone. The ECO's
# changes are patches in eco/, applied here to a copy.
ECO1_SRC := build/catawba_pme_eco1/src
ECO1_PATCHES := $(filter-out eco/eco2_%,$(sort $(wildcard eco/*.patch)))
ECO1_COPIED := rtl constraints tb model

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# The copy is made beside the old one and replaces it only when its content differs, so that
# later stages are not redone for a new date alone.
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv constraints/*.sdc tb/*.sv tb/macros/*.v model/*.py)
	rm -rf $(ECO1_SRC).new
	@mkdir -p $(ECO1_SRC).new
	cp -r $(ECO1_COPIED) $(ECO1_SRC).new/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1-src: applying $$patch"; \
	  patch -p1 -s -d $(ECO1_SRC).new < $$patch || exit 1; \
	done
	@find $(ECO1_SRC).new -name '*.orig' -delete
	@echo "$(ECO1_PATCHES)" > $(ECO1_SRC).new/applied
	@if [ -f $@ ] && diff -r -q $(ECO1_SRC).new $(ECO1_SRC) > /dev/null; then \
	  echo "eco1-src: unchanged"; rm -rf $(ECO1_SRC).new; \
	else \
	  rm -rf $(ECO1_SRC); mv $(ECO1_SRC).new $(ECO1_SRC); \
	fi

# Sources of ECO 2
# ECO 2's patches go on top of ECO 1's, in a copy of their own.
ECO2_SRC := build/catawba_pme_eco2/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2_*.patch))
ECO2_COPIED := $(ECO1_COPIED) tests

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(ECO2_PATCHES) $(wildcard rtl/*.sv constraints/*.sdc tb/*.sv tb/macros/*.v model/*.py tests/cases/*/*)
	rm -rf $(ECO2_SRC).new
	@mkdir -p $(ECO2_SRC).new
	cp -r $(ECO2_COPIED) $(ECO2_SRC).new/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2-src: applying $$patch"; \
	  patch -p1 -s -d $(ECO2_SRC).new < $$patch || exit 1; \
	done
	@find $(ECO2_SRC).new -name '*.orig' -delete
	@echo "$(ECO2_PATCHES)" > $(ECO2_SRC).new/applied
	@if [ -f $@ ] && diff -r -q $(ECO2_SRC).new $(ECO2_SRC) > /dev/null; then \
	  echo "eco2-src: unchanged"; rm -rf $(ECO2_SRC).new; \
	else \
	  rm -rf $(ECO2_SRC); mv $(ECO2_SRC).new $(ECO2_SRC); \
	fi

# Functional ECO 1 layout
# The stage starts from the routed base top and never writes into it. Synthesis of the patched
# top gives the new cones, the cone comparison writes the edit list, and the router applies it,
# repairs the new cells, routes them and fills. The flow's final report and merge then write the
# level's results, as for the base levels.
ECO1 := build/catawba_pme_eco1
ECO1_DIR := $(ECO1)/eco
ECO1_RESULTS := $(ECO1)/results/asap7/catawba_pme/eco1
ECO1_BASE := $(TOP_RESULTS)/6_final.odb
ECO1_RTL = $(subst build/catawba_pme_eco1/src,$(ECO1_SRC),$(call rtl_of,designs/catawba_pme_eco1.json))
ECO1_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT RVT,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

define eco1_flow
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIGS)/catawba_pme_eco1/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO1) \
	  FLOW_VARIANT=eco1 \
	  NUM_CORES=4 \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO1)/synth/catawba_pme.v \
	  ECO1_SRC=$(abspath $(ECO1_SRC)) ECO1_DIR=$(CURDIR)/$(ECO1_DIR) ECO1_BASE_DB=$(CURDIR)/$(ECO1_BASE) \
	  $(FLOW_TOOLS) $(FLOW_TOOLS_catawba_pme) \
	  $(1)
endef

include tools/eco1.mk

.PHONY: eco1-synth eco1 views-eco1 frozen-eco1
eco1-synth: $(ECO1)/synth/catawba_pme.v $(ECO1)/synth/catawba_pme.sdc

$(ECO1)/synth/catawba_pme.sdc: $(ECO1_SRC)/applied
	@mkdir -p $(@D)
	cp $(ECO1_SRC)/constraints/catawba_pme_func.sdc $@

# Netlist listings of the base layout and of the patched synthesis
$(ECO1_DIR)/base.txt: $(ECO1_BASE) flow/scripts/eco1_netlist.tcl
	@mkdir -p $(@D)
	ECO1_DB=$(ECO1_BASE) ECO1_LIST=$@ $(PNR_RUN) flow/scripts/eco1_netlist.tcl > $(@D)/base_list.log 2>&1 \
	  || (tail -20 $(@D)/base_list.log; false)

$(ECO1_DIR)/new.txt: $(ECO1)/synth/catawba_pme.v flow/scripts/eco1_netlist.tcl
	@mkdir -p $(@D)
	ECO1_LEFS="$(TOP_LEFS)" ECO1_VERILOG=$< ECO1_LIST=$@ $(PNR_RUN) flow/scripts/eco1_netlist.tcl > $(@D)/new_list.log 2>&1 \
	  || (tail -20 $(@D)/new_list.log; false)

# Cone comparison and edit list
$(ECO1_DIR)/edits.tcl: $(ECO1_DIR)/base.txt $(ECO1_DIR)/new.txt scripts/eco_cones.py
	@echo "eco1: comparing the cones"
	$(PYTHON) scripts/eco_cones.py --base $(ECO1_DIR)/base.txt --new $(ECO1_DIR)/new.txt --lib $(ECO1_LIBS) \
	  --edits $@.new --report $(ECO1_DIR)/cones.rpt --lists $(ECO1_DIR) > $(ECO1_DIR)/cones.log 2>&1 \
	  || (tail -20 $(ECO1_DIR)/cones.log; false)
	@grep -E "endpoints|cells added|joins" $(ECO1_DIR)/cones.log
	mv $@.new $@

# Edits, placement, repair and routing on the router, one saved database each
$(ECO1_DIR)/eco1_1_edit.odb: $(ECO1_DIR)/edits.tcl flow/scripts/eco1_edit.tcl $(ECO1_BASE)
	@echo "eco1: applying the edits and placing the new cells"
	$(call eco1_flow,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco1_edit.tcl RUN_LOG_NAME_STEM=eco1_1_edit) > $(ECO1_DIR)/edit.log 2>&1 \
	  || (tail -20 $(ECO1_DIR)/edit.log; false)
	@grep -E "^eco1_edit|^edits" $(ECO1_DIR)/edit.log

$(ECO1_DIR)/eco1_2_repair.odb: $(ECO1_DIR)/eco1_1_edit.odb flow/scripts/eco1_repair.tcl $(ECO1)/synth/catawba_pme.sdc
	@echo "eco1: repairing setup and hold of the new cells"
	$(call eco1_flow,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco1_repair.tcl RUN_LOG_NAME_STEM=eco1_2_repair) > $(ECO1_DIR)/repair.log 2>&1 \
	  || (tail -20 $(ECO1_DIR)/repair.log; false)
	@grep -E "^eco1_repair|^worst slack|^tns" $(ECO1_DIR)/repair.log

# Logic of the repaired database against the patched synthesis, endpoint by endpoint
$(ECO1_DIR)/check.rpt: $(ECO1_DIR)/eco1_2_repair.odb $(ECO1_DIR)/new.txt scripts/eco_cones.py
	ECO1_DB=$< ECO1_LIST=$(ECO1_DIR)/repaired.txt $(PNR_RUN) flow/scripts/eco1_netlist.tcl > $(ECO1_DIR)/repaired_list.log 2>&1 \
	  || (tail -20 $(ECO1_DIR)/repaired_list.log; false)
	$(PYTHON) scripts/eco_cones.py --check --base $(ECO1_DIR)/repaired.txt --new $(ECO1_DIR)/new.txt --lib $(ECO1_LIBS) \
	  --edits /dev/null --report $@.new --lists $(ECO1_DIR) > $(ECO1_DIR)/check.log 2>&1 || (tail -20 $(ECO1_DIR)/check.log; false)
	@tail -1 $(ECO1_DIR)/check.log
	mv $@.new $@

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_DIR)/eco1_2_repair.odb $(ECO1_DIR)/check.rpt flow/scripts/eco1_route.tcl \
  tools/xtalk/eco_repair.tcl tools/xtalk/aim.tcl
	@echo "eco1: routing the changed nets"
	@mkdir -p $(@D)
	$(call eco1_flow,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco1_route.tcl RUN_LOG_NAME_STEM=eco1_3_route) > $(ECO1_DIR)/route.log 2>&1 \
	  || (tail -20 $(ECO1_DIR)/route.log; false)
	@grep -E "^eco1_route|DRT-" $(ECO1_DIR)/route.log | tail -5
	cp $(ECO1_DIR)/eco1.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_DIR)/eco1.sdc $(ECO1_RESULTS)/5_route.sdc

# Final report, extraction and merge of the stock flow
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	@echo "eco1: extracting and merging"
	$(call eco1_flow,do-6_final.sdc do-6_report do-gds) > $(ECO1_DIR)/final.log 2>&1 || (tail -20 $(ECO1_DIR)/final.log; false)
	$(PYTHON) scripts/gds_timestamp.py $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_1_merged.gds

# Yield rules on the routed ECO
$(ECO1)/yield_rules.rpt: $(ECO1_RESULTS)/6_final.gds
	YIELD_DEF=$(ECO1_RESULTS)/6_final.def YIELD_LEFS="$(TOP_LEFS)" $(call yield_clocks,catawba_pme_eco1) YIELD_STAGE=routed \
	YIELD_REPORT=$@.new openroad -exit -no_init scripts/check_yield_rules.tcl > $(ECO1_DIR)/yield.log 2>&1 \
	  || (tail -8 $(ECO1_DIR)/yield.log; false)
	@tail -4 $(ECO1_DIR)/yield.log
	mv $@.new $@

# The reserved-track rule walks every M7 shape of the die, which takes about ten minutes, so the
# yield rules stand apart from the stage itself.
.PHONY: yield-eco1
yield-eco1: $(ECO1)/yield_rules.rpt

eco1: $(ECO1_RESULTS)/6_final.gds

# Exceptions of the frozen check, from the stage's lists
frozen-eco1: $(ECO1_RESULTS)/6_1_fill.odb
	$(PYTHON) scripts/eco_frozen_except.py $(ECO1_DIR) > $(ECO1_DIR)/frozen_except.toml
	@head -3 $(ECO1_DIR)/frozen_except.toml

# Hand-off views of the ECO
# As for the base levels, each corner's Liberty comes from a session of its own, from constraints
# without the driving cells. The stand-alone constraints are written from the patched copies,
# which the writer finds under the sources' own folder.
ECO1_VIEWS := $(ECO1)/views
ECO1_HANDOFF = HANDOFF_LEVEL=catawba_pme HANDOFF_MODE=$(1) HANDOFF_NETLIST=$(CURDIR)/$(ECO1_RESULTS)/6_final.v \
  HANDOFF_SPEF=$(CURDIR)/$(ECO1_RESULTS)/6_final.spef \
  HANDOFF_LIBS="$(abspath $(LANE_LIBS) build/pme_lane/views/pme_lane_slow.lib)" HANDOFF_OUT=$(CURDIR)/$(ECO1_VIEWS)/catawba_pme_$(1).sdc

views-eco1: eco1
	@mkdir -p $(ECO1_VIEWS)
	sed -i '/set_driving_cell/d' $(ECO1_RESULTS)/6_final.sdc
	$(call eco1_flow,CORNERS= CORNER=WC do-generate_abstract) > $(ECO1_DIR)/views_slow.log 2>&1 || (tail -20 $(ECO1_DIR)/views_slow.log; false)
	cp $(ECO1_RESULTS)/catawba_pme_typ.lib $(ECO1_VIEWS)/catawba_pme_slow.lib
	$(call eco1_flow,CORNERS= CORNER=TC do-generate_abstract) > $(ECO1_DIR)/views_typical.log 2>&1 || (tail -20 $(ECO1_DIR)/views_typical.log; false)
	cp $(ECO1_RESULTS)/catawba_pme_typ.lib $(ECO1_VIEWS)/catawba_pme_typical.lib
	$(call eco1_flow,CORNERS= CORNER=BC do-generate_abstract) > $(ECO1_DIR)/views_fast.log 2>&1 || (tail -20 $(ECO1_DIR)/views_fast.log; false)
	cp $(ECO1_RESULTS)/catawba_pme_typ.lib $(ECO1_VIEWS)/catawba_pme_fast.lib
	$(PYTHON) scripts/lef_reserved_tracks.py --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	  --def $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/catawba_pme.lef $(ECO1_VIEWS)/catawba_pme.lef
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_VIEWS)/catawba_pme.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_VIEWS)/catawba_pme.v
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_VIEWS)/catawba_pme.spef
	for mode in func shift; do \
	  (cd $(ECO1_SRC) && $(call ECO1_HANDOFF,$$mode) HANDOFF_LEFS="$(abspath $(TOP_LEFS))" \
	    openroad -no_splash -no_init -threads 4 -exit $(CURDIR)/scripts/handoff_sdc.tcl) || exit 1; \
	  (cd $(ECO1_SRC) && $(call ECO1_HANDOFF,$$mode) HANDOFF_CHECK=1 \
	    sta -no_splash -threads 4 -exit $(CURDIR)/scripts/handoff_sdc.tcl) || exit 1; \
	done

clean:
	rm -rf build/pme_lane build/catawba_pme build/catawba_pme_eco1 build/catawba_pme_eco2

# Metal-only ECO 2 layout
# The stage starts from the routed ECO 1 top and never writes into it. Synthesis of the patched
# top gives the new cones, the cut finds the existing signals that bound them, synthesis maps what
# lies between onto the spare kinds, and the assignment takes the nearest free spares. The router
# rewires them, puts spare buffers and delay cells into paths that miss, and routes the changed
# nets. No cell is added, removed, moved or resized. The flow's final report and merge then write
# the level's results.
ECO2 ?= build/catawba_pme_eco2
ECO2_DIR := $(ECO2)/eco
ECO2_RESULTS := $(ECO2)/results/asap7/catawba_pme/eco2
ECO2_BASE ?= $(ECO1_RESULTS)/6_final.odb
ECO2_THREADS ?= 4
ECO2_RTL = $(subst build/catawba_pme_eco2/src,$(ECO2_SRC),$(call rtl_of,designs/catawba_pme_eco2.json))
ECO2_SPARES = $(PYTHON) scripts/eco2_spares.py $(1) --lib $(ECO1_LIBS)

define eco2_flow
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIGS)/catawba_pme_eco2/config.mk \
	  WORK_HOME=$(abspath $(ECO2)) \
	  FLOW_VARIANT=eco2 \
	  NUM_CORES=$(ECO2_THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  SYNTH_NETLIST_FILES=$(abspath $(ECO2))/synth/catawba_pme.v \
	  ECO2_SRC=$(abspath $(ECO2_SRC)) ECO2_DIR=$(abspath $(ECO2_DIR)) ECO2_BASE_DB=$(abspath $(ECO2_BASE)) \
	  $(FLOW_TOOLS) $(FLOW_TOOLS_catawba_pme) $(ECO2_FLOW_TOOLS) \
	  $(1)
endef

include tools/eco2.mk

.PHONY: eco2 eco2-synth eco2-timing eco2-names
eco2-synth: $(ECO2)/synth/catawba_pme.v

# Netlist listings of the routed ECO 1 top and of the patched synthesis
$(ECO2_DIR)/base.txt: $(ECO2_BASE) flow/scripts/eco1_netlist.tcl
	@mkdir -p $(@D)
	ECO1_DB=$(ECO2_BASE) ECO1_LIST=$@ $(PNR_RUN) flow/scripts/eco1_netlist.tcl > $(@D)/base_list.log 2>&1 \
	  || (tail -20 $(@D)/base_list.log; false)

$(ECO2_DIR)/new.txt: $(ECO2)/synth/catawba_pme.v flow/scripts/eco1_netlist.tcl
	@mkdir -p $(@D)
	ECO1_LEFS="$(TOP_LEFS)" ECO1_VERILOG=$< ECO1_LIST=$@ $(PNR_RUN) flow/scripts/eco1_netlist.tcl > $(@D)/new_list.log 2>&1 \
	  || (tail -20 $(@D)/new_list.log; false)

# Cut of the changed cones at existing signals
$(ECO2_DIR)/patch.v: $(ECO2_DIR)/base.txt $(ECO2_DIR)/new.txt scripts/eco2_spares.py scripts/eco_cones.py
	@echo "eco2: cutting the changed cones"
	$(call ECO2_SPARES,cut) --base $(ECO2_DIR)/base.txt --new $(ECO2_DIR)/new.txt --out $(ECO2_DIR) \
	  > $(ECO2_DIR)/cut.log 2>&1 || (tail -20 $(ECO2_DIR)/cut.log; false)
	@grep -E "endpoints|changed|new reg|existing signals|gates of" $(ECO2_DIR)/cut.log

# Spares for the mapped patch
$(ECO2_DIR)/rewire.tcl: $(ECO2_DIR)/mapped.v $(ECO2_DIR)/base.txt scripts/eco2_spares.py
	@echo "eco2: taking the nearest free spares"
	$(call ECO2_SPARES,assign) --base $(ECO2_DIR)/base.txt --mapped $< --out $(ECO2_DIR) \
	  > $(ECO2_DIR)/assign.log 2>&1 || (tail -20 $(ECO2_DIR)/assign.log; false)
	@grep -E "takes|spares used" $(ECO2_DIR)/assign.log

# Rewiring and repair on the router, one saved database each
$(ECO2_DIR)/eco2_1_rewire.odb: $(ECO2_DIR)/rewire.tcl flow/scripts/eco2_rewire.tcl $(ECO2_BASE)
	@echo "eco2: rewiring the spares"
	$(call eco2_flow,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco2_rewire.tcl RUN_LOG_NAME_STEM=eco2_1_rewire) \
	  > $(ECO2_DIR)/rewire.log 2>&1 || (tail -20 $(ECO2_DIR)/rewire.log; false)
	@grep -E "^eco2" $(ECO2_DIR)/rewire.log

$(ECO2_DIR)/eco2_2_repair.odb: $(ECO2_DIR)/eco2_1_rewire.odb flow/scripts/eco2_repair.tcl flow/scripts/eco2_long_nets.tcl \
  tools/eco2_long_nets.tcl $(ECO2_SRC)/applied
	@echo "eco2: repairing the changed endpoints with spare buffers and delay cells"
	$(call eco2_flow,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco2_repair.tcl RUN_LOG_NAME_STEM=eco2_2_repair) \
	  > $(ECO2_DIR)/repair.log 2>&1 || (tail -20 $(ECO2_DIR)/repair.log; false)
	@grep -E "^eco2_repair" $(ECO2_DIR)/repair.log

# Logic of the repaired database against the patched synthesis, endpoint by endpoint
# The comparison draws its own patterns, apart from the cut's, and also holds the cell table to
# the start's.
$(ECO2_DIR)/check.rpt: $(ECO2_DIR)/eco2_2_repair.odb $(ECO2_DIR)/new.txt scripts/eco2_spares.py
	ECO1_DB=$< ECO1_LIST=$(ECO2_DIR)/repaired.txt $(PNR_RUN) flow/scripts/eco1_netlist.tcl > $(ECO2_DIR)/repaired_list.log 2>&1 \
	  || (tail -20 $(ECO2_DIR)/repaired_list.log; false)
	$(call ECO2_SPARES,check) --base $(ECO2_DIR)/repaired.txt --start $(ECO2_DIR)/base.txt --new $(ECO2_DIR)/new.txt \
	  --mapping $(ECO2_DIR)/mapping.txt --repairs $(ECO2_DIR)/repair_spares.txt --seed 7 --words 1024 \
	  --report $@.new > $(ECO2_DIR)/check.log 2>&1 || (tail -20 $(ECO2_DIR)/check.log; false)
	@tail -1 $(ECO2_DIR)/check.log
	mv $@.new $@

# Metal-only routing of the changed nets
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_DIR)/eco2_2_repair.odb $(ECO2_DIR)/check.rpt flow/scripts/eco2_route.tcl tools/eco2_wiring.tcl \
  flow/scripts/eco2_long_nets.tcl tools/eco2_long_nets.tcl
	@echo "eco2: routing the changed nets"
	@mkdir -p $(@D)
	$(call eco2_flow,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco2_route.tcl RUN_LOG_NAME_STEM=eco2_3_route) \
	  > $(ECO2_DIR)/route.log 2>&1 || (tail -20 $(ECO2_DIR)/route.log; false)
	@grep -E "^eco2_route|^eco2_wiring|DRT-" $(ECO2_DIR)/route.log | tail -5
	cp $(ECO2_DIR)/eco2.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_DIR)/eco2.sdc $(ECO2_RESULTS)/5_route.sdc

# Final report, extraction and merge of the stock flow
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	@echo "eco2: extracting and merging"
	$(call eco2_flow,do-6_final.sdc do-6_report do-gds) > $(ECO2_DIR)/final.log 2>&1 || (tail -20 $(ECO2_DIR)/final.log; false)
	$(PYTHON) scripts/gds_timestamp.py $(ECO2_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_1_merged.gds

$(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.spef: $(ECO2_RESULTS)/6_final.gds

# Setup and hold of the changed endpoints in both modes, on the extracted wires
eco2-timing: $(ECO2_RESULTS)/6_final.gds
	@failed=""; \
	for mode in func shift; do \
	  $(call eco2_flow,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco2_timing.tcl RUN_LOG_NAME_STEM=eco2_4_timing_$$mode \
	    ECO2_MODE=$$mode) > $(ECO2_DIR)/timing_$$mode.log 2>&1 || failed="$$failed $$mode"; \
	  grep -E "^eco2_timing|^worst" $(ECO2_DIR)/timing_$$mode.log; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2: changed endpoints miss in:$$failed"; exit 1; fi

# Used spare flops in the patched constraints and the sign-off configuration
# A metal-only change keeps the spares' names, so the payload exceptions and the qualified crossing
# must name each spare flop that stands for a payload register. The check runs once the spares are
# chosen, ahead of the layout steps, and names each pattern that leaves one out.
eco2-names: $(ECO2_DIR)/rewire.tcl $(ECO2_SRC)/applied signoff/catawba_pme_eco2.toml
	$(call ECO2_SPARES,names) --base $(ECO2_DIR)/base.txt --mapping $(ECO2_DIR)/mapping.txt \
	  --sdc $(ECO2_SRC)/constraints/catawba_pme_func.sdc $(ECO2_SRC)/constraints/catawba_pme_shift.sdc \
	  --config signoff/catawba_pme_eco2.toml

eco2: eco2-names $(ECO2_RESULTS)/6_final.gds eco2-timing

# Own checks of ECO 2
# The same scripts as for ECO 1 run on the metal-only top, with ECO 2's patched constraints and
# RTL. Flat timing takes the level's sign-off netlist and parasitics where its run has left them.
ECO2_SIGNOFF := build/signoff/catawba_pme_eco2
ECO2_FLAT_NETLIST = $(if $(wildcard $(ECO2_SIGNOFF)/layout/final.v),$(ECO2_SIGNOFF)/layout/final.v,$(ECO2_RESULTS)/6_final.v)
eco2_spef = $(if $(wildcard $(ECO2_SIGNOFF)/parasitics/$(1).spef),$(ECO2_SIGNOFF)/parasitics/$(1).spef,$(ECO2_RESULTS)/6_final.spef)

.PHONY: yield-eco2 cells-eco2 figures-flat-eco2 tool-checks-eco2 released-bench-eco2 views-eco2
$(ECO2)/yield_rules.rpt: $(ECO2_RESULTS)/6_final.gds
	YIELD_DEF=$(ECO2_RESULTS)/6_final.def YIELD_LEFS="$(TOP_LEFS)" $(call yield_clocks,catawba_pme_eco2) YIELD_STAGE=routed \
	YIELD_REPORT=$@.new openroad -exit -no_init scripts/check_yield_rules.tcl > $(ECO2_DIR)/yield.log 2>&1 \
	  || (tail -8 $(ECO2_DIR)/yield.log; false)
	@tail -4 $(ECO2_DIR)/yield.log
	mv $@.new $@

yield-eco2: $(ECO2)/yield_rules.rpt

cells-eco2:
	CELLS_DEF=$(ECO2_RESULTS)/6_final.def CELLS_LEFS="$(TOP_LEFS)" \
	CELLS_NETLIST="build/catawba_pme/synth/catawba_pme.v build/catawba_pme_eco1/synth/catawba_pme.v $(ECO2)/synth/catawba_pme.v" \
	CELLS_LEVEL=catawba_pme_eco2 CELLS_REPORT=$(ECO2)/cells.rpt CELLS_CSV=$(ECO2)/cells.csv \
	openroad -exit -no_init -threads 4 scripts/cell_breakdown.tcl

figures-flat-eco2:
	$(MAKE) -f tools/figures.mk flat-timing figures FLAT_WORK=build/flat_eco2 TOP_BASE=$(ECO2_RESULTS) \
	  FLAT_TOP_NETLIST=$(ECO2_FLAT_NETLIST) FLAT_TOP_SPEF_slow=$(call eco2_spef,SS) FLAT_TOP_SPEF_fast=$(call eco2_spef,FF) \
	  FLAT_SDC_DIR=$(ECO2_SRC)/constraints

tool-checks-eco2:
	$(MAKE) -f tools/checks.mk xcheck scan-shift-top floorplan-routed CHECKS=build/checks_eco2 \
	  XCHECK_RTL=$(ECO2_SRC)/rtl XCHECK_TB=$(ECO2_SRC)/tb/pme_reset_x_tb.sv TOP_ROUTED=$(ECO2_RESULTS)/6_final.odb

# Reset X check of the routed ECO 2
# The four-state reset run also goes through the routed netlist, where the used spare flops
# stand for the new registers and the idle ones hold their tied data.
.PHONY: xcheck-eco2
xcheck-eco2: eco2-src
	$(PYTHON) scripts/xcheck_netlist.py --netlist $(ECO2_RESULTS)/6_final.v --tb $(ECO2_SRC)/tb/pme_reset_x_tb.sv \
	  --work build/checks_eco2/xcheck_netlist --simulator "$(XCHECK_NETLIST_SIM)"

# Released testbench on ECO 2
# As for ECO 1, the base top's testbench runs with spec_first tied low on the patched RTL and
# on the synthesized and routed netlists of ECO 2.
RELEASED_BENCH_ECO2 = $(PYTHON) scripts/released_bench.py --released design.json --design designs/catawba_pme_eco2.json \
  --tie spec_first=1\'b0 --ports $(ECO2)/synth/catawba_pme.v
released-bench-eco2: eco2-src
	@failed=""; \
	$(RELEASED_BENCH_ECO2) --work build/checks_eco2/released/rtl --simulator "$(BENCH_SIM)" || failed="$$failed rtl"; \
	$(RELEASED_BENCH_ECO2) --netlist $(ECO2)/synth/catawba_pme.v --work build/checks_eco2/released/synth \
	  --simulator "$(BENCH_NETLIST_SIM)" || failed="$$failed synth"; \
	$(RELEASED_BENCH_ECO2) --netlist $(ECO2_RESULTS)/6_final.v --work build/checks_eco2/released/final \
	  --simulator "$(BENCH_NETLIST_SIM)" || failed="$$failed final"; \
	if [ -n "$$failed" ]; then echo "released testbench failed on:$$failed"; exit 1; fi

# Hand-off views of ECO 2, the shipping top
# As for ECO 1, each corner's Liberty comes from a session of its own, from constraints without
# the driving cells, and the stand-alone constraints are written from ECO 2's patched copies.
ECO2_VIEWS := $(ECO2)/views
ECO2_HANDOFF = HANDOFF_LEVEL=catawba_pme HANDOFF_MODE=$(1) HANDOFF_NETLIST=$(CURDIR)/$(ECO2_RESULTS)/6_final.v \
  HANDOFF_SPEF=$(CURDIR)/$(ECO2_RESULTS)/6_final.spef \
  HANDOFF_LIBS="$(abspath $(LANE_LIBS) build/pme_lane/views/pme_lane_slow.lib)" HANDOFF_OUT=$(CURDIR)/$(ECO2_VIEWS)/catawba_pme_$(1).sdc

views-eco2: eco2
	@mkdir -p $(ECO2_VIEWS)
	sed -i '/set_driving_cell/d' $(ECO2_RESULTS)/6_final.sdc
	$(call eco2_flow,CORNERS= CORNER=WC do-generate_abstract) > $(ECO2_DIR)/views_slow.log 2>&1 || (tail -20 $(ECO2_DIR)/views_slow.log; false)
	cp $(ECO2_RESULTS)/catawba_pme_typ.lib $(ECO2_VIEWS)/catawba_pme_slow.lib
	$(call eco2_flow,CORNERS= CORNER=TC do-generate_abstract) > $(ECO2_DIR)/views_typical.log 2>&1 || (tail -20 $(ECO2_DIR)/views_typical.log; false)
	cp $(ECO2_RESULTS)/catawba_pme_typ.lib $(ECO2_VIEWS)/catawba_pme_typical.lib
	$(call eco2_flow,CORNERS= CORNER=BC do-generate_abstract) > $(ECO2_DIR)/views_fast.log 2>&1 || (tail -20 $(ECO2_DIR)/views_fast.log; false)
	cp $(ECO2_RESULTS)/catawba_pme_typ.lib $(ECO2_VIEWS)/catawba_pme_fast.lib
	$(PYTHON) scripts/lef_reserved_tracks.py --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	  --def $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/catawba_pme.lef $(ECO2_VIEWS)/catawba_pme.lef
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_VIEWS)/catawba_pme.gds
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_VIEWS)/catawba_pme.v
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2_VIEWS)/catawba_pme.spef
	for mode in func shift; do \
	  (cd $(ECO2_SRC) && $(call ECO2_HANDOFF,$$mode) HANDOFF_LEFS="$(abspath $(TOP_LEFS))" \
	    openroad -no_splash -no_init -threads 4 -exit $(CURDIR)/scripts/handoff_sdc.tcl) || exit 1; \
	  (cd $(ECO2_SRC) && $(call ECO2_HANDOFF,$$mode) HANDOFF_CHECK=1 \
	    sta -no_splash -threads 4 -exit $(CURDIR)/scripts/handoff_sdc.tcl) || exit 1; \
	done
