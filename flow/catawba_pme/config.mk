# Field engine top level

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_SCRIPTS := $(FLOW_DIR)/scripts
LANE_VIEWS ?= $(PROJECT_DIR)/build/pme_lane/views

# Design
export DESIGN_NAME = catawba_pme
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/catawba_pme_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc_top.tcl

# Lanes and SRAM macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(LANE_VIEWS)/pme_lane.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/pme_lane_slow.lib

# Floorplan
# Four lanes of 160.704 um, four gaps of 10.368 um and a central region of 84.672 um give the
# width. A lane of 129.6 um between two channels of 11.904 um gives the height.
export DIE_AREA = 0 0 768.96 153.408
export CORE_AREA = 0 0 768.96 153.408
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/m7_reserve.tcl

# Scan
export SCAN_CHAINS = 16
export SCAN_BLOCK_CHAIN_LENGTH = 779
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl

# Clock tree and routing
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export MAX_ROUTING_LAYER = M7
