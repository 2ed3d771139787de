# Field engine top level

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_SCRIPTS := $(FLOW_DIR)/scripts
LANE_VIEWS ?= $(PROJECT_DIR)/build/pme_lane/views

# Design
export DESIGN_NAME = catawba_pme
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/catawba_pme_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export CORNER = WC
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc_top.tcl

# Thresholds and corners
# LVT comes first, so flops and clock buffers stay LVT and repair takes SLVT only where setup
# needs it. Both corners carry the store and lane views, so hold into them is repaired at FF.
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_VIEWS)/pme_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_VIEWS)/pme_lane_fast.lib

# Lanes and SRAM macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(LANE_VIEWS)/pme_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(LANE_VIEWS)/pme_lane_slow.lib

# Floorplan
# Four lanes of 143.424 um, four gaps of 10.368 um and a central region of 96.768 um give the
# width. A lane of 129.6 um between two channels of 11.904 um gives the height.
export DIE_AREA = 0 0 711.936 153.408
export CORE_AREA = 0 0 711.936 153.408
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_floorplan_post.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/m7_reserve.tcl

# Scan
export SCAN_CHAINS = 16
export SCAN_BLOCK_CHAIN_LENGTH = 780
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/global_place_skip_io_post.tcl

# Spare cells
# Two clusters beside the APB register file and two beside the core's configuration and status
# handshake carry a flop of each clock. The specification derives the contents and the count.
export SPARE_CLUSTERS = 44
export SPARE_CLOCKS = clk pclk
export SPARE_BOTH_CLOCK_MODULES = u_apb_regs u_core_config

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement keeps none of its trial repairs, which left about 3,000 repeaters on
# an estimate taken before the nets were placed.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The outer lanes' nets are held to the upper layers before the first placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_place_pre.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
# Each output's buffer is moved onto its pin, so that the level's timing view holds the wire
# from the logic to the pin.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl

# Timing repair
# The margin covers the few picoseconds by which hold at the lane ports reads worse when the
# engine is timed flat.
export HOLD_SLACK_MARGIN = 10
# Setup repair takes out no buffers. After global routing it removed the buffer of spec_valid,
# and every port that switches must keep a buffer of its own.
export SKIP_BUFFER_REMOVAL = 1

# Clock tree
# Timing is repaired in the post-tree hook, once the port delays follow the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
# The tree builder's options, with its skew bound, are set in the tool layer.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_pre_grt.tcl
export MIN_CLK_ROUTING_LAYER = M5
export CLOCK_PORTS = clk pclk
export MAX_ROUTING_LAYER = M7

# Final report
export SLVT_LIMIT_PCT = 35
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/lane_vt_share.tcl

# Layout
# The store macros have no layout, so the merge leaves them as empty cells.
export ADDITIONAL_GDS = $(LANE_VIEWS)/pme_lane.gds
export GDS_ALLOW_EMPTY = fake.*
