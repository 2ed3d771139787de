# Transform lane

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_SCRIPTS := $(FLOW_DIR)/scripts

# Design
export DESIGN_NAME = pme_lane
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/pme_lane_func.sdc
export CORNER = WC
export LANE_SDC_FILE = $(SDC_FILE)

# Thresholds and corners
# LVT comes first, so flops and clock buffers stay LVT, and repair may take SLVT where setup
# needs it. Both corners carry the SRAM views, so hold into the macros is repaired at FF.
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SLVT_LIMIT_PCT = 35

# SRAM macros
SRAM_MASTERS := fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# Floorplan
# The outline is a multiple of 1.728 um wide and 8.64 um high, so that rows, sites and the M1
# to M7 tracks line up again wherever the top places or mirrors the lane. Release 1.1 took three
# periods off the width, because the recovered cells left the routed lane at 48.7% in 148.608 um.
export DIE_AREA = 0 0 143.424 129.6
export CORE_AREA = 1.08 1.08 142.344 128.52
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_lane.tcl

# Scan
export SCAN_CHAINS = 8
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/global_place_skip_io_post.tcl

# Spare cells
# Ten clusters put a spare flop within 37 um of every register of the lane. The specification
# derives the contents and the count.
export SPARE_CLUSTERS = 10
export SPARE_CLOCKS = clk

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement keeps none of its trial repairs. Kept, they left about 1,400 repeaters
# a lane from an estimate before any net was placed, where the repair after placement needs about
# 700 to meet slew and load, and timing after global routing stayed at +32 ps.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
# Each output's buffer is moved onto its pin, so that the level's timing view holds the wire
# from the logic to the pin.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl

# Timing repair
# The margin covers the few picoseconds by which hold inside the lane reads worse when the
# engine is timed flat.
export HOLD_SLACK_MARGIN = 10

# Clock tree
# Timing is repaired in the post-tree hook, after the constraints are read again with the tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_lane_pre.tcl
# The tree builder's options, with its skew bound, are set in the tool layer.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_lane_post.tcl

# Routing
export MIN_CLK_ROUTING_LAYER = M5
export CLOCK_PORTS = clk
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_lane_pre_grt.tcl
export MAX_ROUTING_LAYER = M6

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/lane_vt_share.tcl

# Layout
# The SRAM views have no layout, so the merge leaves them as empty cells.
export GDS_ALLOW_EMPTY = fake.*
