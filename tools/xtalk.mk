# Crosstalk timing on the router's timer
#
# Every level is timed in each mode and corner under five readings of its coupling capacitance
# (scripts/xtalk_timing.tcl), and scripts/xtalk_summary.py judges the rule. The router's timer
# serves every reading: the installed OpenROAD's read_spef leaves -coupling_reduction_factor
# without effect (a net's load stays the same at factor 2), while the router's applies it, and
# both give sign-off's slack at factor 1.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PNR_TOOL ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
XT_WORK ?= build/xtalk
XT_RUN = $(PNR_TOOL) -threads 4 -exit
XT_DUMP_PS ?= 400

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
XT_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
XT_LIBS_slow := $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(XT_MACRO_LIBS)
XT_LIBS_fast := $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)) $(XT_MACRO_LIBS)
XT_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
XT_LANE_LEF := build/pme_lane/views/pme_lane.lef
XT_LANE_LIB_slow := build/pme_lane/views/pme_lane_slow.lib
XT_LANE_LIB_fast := build/pme_lane/views/pme_lane_fast.lib
XT_CORNER_slow := SS
XT_CORNER_fast := FF
XT_ECO1_SRC ?= build/catawba_pme_eco1/src
XT_ECO2_SRC ?= build/catawba_pme_eco2/src
LEVEL_RESULTS_pme_lane := build/pme_lane/results/asap7/pme_lane/base
LEVEL_RESULTS_catawba_pme := build/catawba_pme/results/asap7/catawba_pme/base
LEVEL_RESULTS_catawba_pme_eco1 := build/catawba_pme_eco1/results/asap7/catawba_pme/eco1
LEVEL_RESULTS_catawba_pme_eco2 := build/catawba_pme_eco2/results/asap7/catawba_pme/eco2

# Netlist and parasitics of a level
# Sign-off's are taken where its run has left them, else the flow's final netlist and SPEF.
xt_netlist = $(if $(wildcard build/signoff/$(1)/layout/final.v),build/signoff/$(1)/layout/final.v,$(LEVEL_RESULTS_$(1))/6_final.v)
xt_spef = $(if $(wildcard build/signoff/$(1)/parasitics/$(XT_CORNER_$(2)).spef),build/signoff/$(1)/parasitics/$(XT_CORNER_$(2)).spef,$(LEVEL_RESULTS_$(1))/6_final.spef)
xt_report = $(wildcard build/signoff/$(1)/report.json)

# Inputs of each level, by corner ($(1)) and mode ($(2))
xt_top_pme_lane = pme_lane
xt_netlists_pme_lane = $(call xt_netlist,pme_lane)
xt_spef_pme_lane = $(call xt_spef,pme_lane,$(1))
xt_lane_spef_pme_lane = none
xt_sdc_pme_lane = constraints/pme_lane_$(2).sdc
xt_libs_pme_lane = $(XT_LIBS_$(1))
xt_lefs_pme_lane = $(XT_LEFS)

xt_top_catawba_pme = catawba_pme
xt_netlists_catawba_pme = $(call xt_netlist,catawba_pme)
xt_spef_catawba_pme = $(call xt_spef,catawba_pme,$(1))
xt_lane_spef_catawba_pme = none
xt_sdc_catawba_pme = constraints/catawba_pme_$(2).sdc
xt_libs_catawba_pme = $(XT_LIBS_$(1)) $(XT_LANE_LIB_$(1))
xt_lefs_catawba_pme = $(XT_LEFS) $(XT_LANE_LEF)

xt_top_catawba_pme_eco1 = catawba_pme
xt_netlists_catawba_pme_eco1 = $(call xt_netlist,catawba_pme_eco1)
xt_spef_catawba_pme_eco1 = $(call xt_spef,catawba_pme_eco1,$(1))
xt_lane_spef_catawba_pme_eco1 = none
xt_sdc_catawba_pme_eco1 = $(XT_ECO1_SRC)/constraints/catawba_pme_$(2).sdc
xt_libs_catawba_pme_eco1 = $(XT_LIBS_$(1)) $(XT_LANE_LIB_$(1))
xt_lefs_catawba_pme_eco1 = $(XT_LEFS) $(XT_LANE_LEF)

# Flat levels link the lane's netlist under the top's, so no lane abstract is read
xt_top_flat = catawba_pme
xt_netlists_flat = $(call xt_netlist,pme_lane) $(call xt_netlist,catawba_pme)
xt_spef_flat = $(call xt_spef,catawba_pme,$(1))
xt_lane_spef_flat = $(call xt_spef,pme_lane,$(1))
xt_sdc_flat = constraints/catawba_pme_$(2).sdc
xt_libs_flat = $(XT_LIBS_$(1))
xt_lefs_flat = none

xt_top_catawba_pme_eco2 = catawba_pme
xt_netlists_catawba_pme_eco2 = $(call xt_netlist,catawba_pme_eco2)
xt_spef_catawba_pme_eco2 = $(call xt_spef,catawba_pme_eco2,$(1))
xt_lane_spef_catawba_pme_eco2 = none
xt_sdc_catawba_pme_eco2 = $(XT_ECO2_SRC)/constraints/catawba_pme_$(2).sdc
xt_libs_catawba_pme_eco2 = $(XT_LIBS_$(1)) $(XT_LANE_LIB_$(1))
xt_lefs_catawba_pme_eco2 = $(XT_LEFS) $(XT_LANE_LEF)

xt_top_flat_eco2 = catawba_pme
xt_netlists_flat_eco2 = $(call xt_netlist,pme_lane) $(call xt_netlist,catawba_pme_eco2)
xt_spef_flat_eco2 = $(call xt_spef,catawba_pme_eco2,$(1))
xt_lane_spef_flat_eco2 = $(call xt_spef,pme_lane,$(1))
xt_sdc_flat_eco2 = $(XT_ECO2_SRC)/constraints/catawba_pme_$(2).sdc
xt_libs_flat_eco2 = $(XT_LIBS_$(1))
xt_lefs_flat_eco2 = none

xt_top_flat_eco1 = catawba_pme
xt_netlists_flat_eco1 = $(call xt_netlist,pme_lane) $(call xt_netlist,catawba_pme_eco1)
xt_spef_flat_eco1 = $(call xt_spef,catawba_pme_eco1,$(1))
xt_lane_spef_flat_eco1 = $(call xt_spef,pme_lane,$(1))
xt_sdc_flat_eco1 = $(XT_ECO1_SRC)/constraints/catawba_pme_$(2).sdc
xt_libs_flat_eco1 = $(XT_LIBS_$(1))
xt_lefs_flat_eco1 = none

XT_MODES := func shift
XT_CORNERS := slow fast
XT_READINGS := factor1 bound aim1 aim2 clockbound

# One run: xtalk-run-LEVEL.MODE.CORNER.READING
.PHONY: xtalk-run-%
xtalk-run-%:
	@mkdir -p $(XT_WORK)/$(word 1,$(subst ., ,$*))
	$(eval level := $(word 1,$(subst ., ,$*)))
	$(eval mode := $(word 2,$(subst ., ,$*)))
	$(eval corner := $(word 3,$(subst ., ,$*)))
	$(eval reading := $(word 4,$(subst ., ,$*)))
	XT_LEVEL=$(level) XT_TOP=$(xt_top_$(level)) XT_MODE=$(mode) XT_CORNER=$(corner) XT_READING=$(reading) \
	XT_OUT=$(XT_WORK)/$(level) XT_DUMP_PS=$(XT_DUMP_PS) XT_AIM_TCL=tools/xtalk/aim.tcl XT_TIMER_TCL=tools/xtalk/timer.tcl \
	XT_NETLISTS="$(call xt_netlists_$(level))" XT_SPEF=$(call xt_spef_$(level),$(corner)) \
	XT_LANE_SPEF=$(call xt_lane_spef_$(level),$(corner)) XT_SDC=$(call xt_sdc_$(level),$(corner),$(mode)) \
	XT_LIBS="$(call xt_libs_$(level),$(corner))" XT_LEFS="$(call xt_lefs_$(level))" \
	  $(XT_RUN) scripts/xtalk_timing.tcl > $(XT_WORK)/$(level)/$(mode)_$(corner)_$(reading).log 2>&1 \
	  || (grep -E "FAIL" $(XT_WORK)/$(level)/$(mode)_$(corner)_$(reading).log; false)

xt_runs = $(foreach mode,$(XT_MODES),$(foreach corner,$(XT_CORNERS),$(foreach reading,$(XT_READINGS),\
  xtalk-run-$(1).$(mode).$(corner).$(reading))))

# Every run of a group of levels, then the summary
# Runs go on where one fails, and the summary then fails on the missing log.
XT_LEVELS ?= pme_lane catawba_pme flat
XT_TAG ?= base
XT_JOBS ?= 3
.PHONY: xtalk
xtalk:
	@rm -rf $(foreach level,$(XT_LEVELS),$(XT_WORK)/$(level))
	@-$(MAKE) --no-print-directory -k -j $(XT_JOBS) -f tools/xtalk.mk $(foreach level,$(XT_LEVELS),$(call xt_runs,$(level)))
	$(PYTHON) scripts/xtalk_summary.py --work $(XT_WORK) \
	  $(foreach level,$(XT_LEVELS),--level $(level)$(if $(call xt_report,$(level)),=$(call xt_report,$(level)))) \
	  --report $(XT_WORK)/summary_$(XT_TAG).rpt --csv $(XT_WORK)/summary_$(XT_TAG).csv \
	  --misses $(XT_WORK)/clock_misses_$(XT_TAG).tsv

# Sensitive nets and the noise-cure trial of one level: xtalk-nets-LEVEL
# The trial is undone inside the router's session, and nothing is written back.
xt_def = $(if $(wildcard build/signoff/$(1)/layout/final.def),build/signoff/$(1)/layout/final.def,$(LEVEL_RESULTS_$(1))/6_final.def)
.PHONY: xtalk-nets xtalk-nets-%
xtalk-nets: xtalk-nets-pme_lane xtalk-nets-catawba_pme xtalk-nets-catawba_pme_eco1

xtalk-nets-%:
	@mkdir -p $(XT_WORK)/nets/$*
	XN_LEVEL=$* XN_TOP=$(xt_top_$*) XN_NETLIST=$(call xt_netlist,$*) XN_DEF=$(call xt_def,$*) \
	XN_SPEF=$(call xt_spef,$*,slow) XN_SDC=$(call xt_sdc_$*,slow,func) XN_LEFS="$(call xt_lefs_$*)" \
	XN_LIBS="$(call xt_libs_$*,slow)" XN_OUT=$(XT_WORK)/nets/$* \
	  $(XT_RUN) tools/xtalk/nets.tcl > $(XT_WORK)/nets/$*.log 2>&1 || (grep FAIL $(XT_WORK)/nets/$*.log; false)
	@tail -3 $(XT_WORK)/nets/$*.log

# Trial of a crosstalk repair stage on a copy of the routed base top
# The copy is repaired under the model, extracted as sign-off extracts, and timed as the level
# "stage"; nothing of the build's own levels is written.
XS_DB ?= $(LEVEL_RESULTS_catawba_pme)/6_final.odb
XS_FILLERS := $(foreach vt,L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
xt_top_stage = catawba_pme
xt_netlists_stage = $(XT_WORK)/stage_layout/stage.v
xt_spef_stage = $(XT_WORK)/stage_layout/stage.spef
xt_lane_spef_stage = none
xt_sdc_stage = constraints/catawba_pme_$(2).sdc
xt_libs_stage = $(XT_LIBS_$(1)) $(XT_LANE_LIB_$(1))
xt_lefs_stage = $(XT_LEFS) $(XT_LANE_LEF)

.PHONY: xtalk-stage-trial
xtalk-stage-trial:
	@mkdir -p $(XT_WORK)/stage_layout
	XS_DB=$(XS_DB) XS_SDC=constraints/catawba_pme_func.sdc XS_SLOW_LIBS="$(call xt_libs_stage,slow)" \
	XS_FAST_LIBS="$(call xt_libs_stage,fast)" XS_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	XS_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules XS_FILLERS="$(XS_FILLERS)" XS_OUT=$(XT_WORK)/stage_layout XS_PADDING_TCL=flow/scripts/padding.tcl \
	  $(PNR_TOOL) -threads 8 -exit tools/xtalk/stage_trial.tcl > $(XT_WORK)/stage_layout/stage.log 2>&1 \
	  || (tail -5 $(XT_WORK)/stage_layout/stage.log; false)
	XE_LEFS="$(XT_LEFS) $(XT_LANE_LEF)" XE_DEF=$(XT_WORK)/stage_layout/stage.def XE_SPEF=$(XT_WORK)/stage_layout/stage.spef \
	XE_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -no_splash -no_init -threads 8 -exit scripts/xtalk_extract.tcl > $(XT_WORK)/stage_layout/extract.log 2>&1 \
	  || (tail -5 $(XT_WORK)/stage_layout/extract.log; false)
	$(MAKE) --no-print-directory -f tools/xtalk.mk xtalk XT_LEVELS=stage XT_TAG=stage
