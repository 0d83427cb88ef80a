# ==============================================================================
# config.mk  Layout settings of dtx_top
# ==============================================================================

FLOW_ROOT     := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS  := $(FLOW_ROOT)/flow/scripts
LANE_VIEW_DIR ?= $(FLOW_ROOT)/build/dtx_lane/views

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

export DESIGN_NAME     = dtx_top
export DESIGN_NICKNAME = dtx_top
export PLATFORM        = asap7
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC

RAM_NAMES              = fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef) $(LANE_VIEW_DIR)/dtx_lane.lef
export ADDITIONAL_LIBS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export GDS_ALLOW_EMPTY = fake.*

# Setup at the slow corner, hold at both, the lane by its own views
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEW_DIR)/dtx_lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEW_DIR)/dtx_lane_fast.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline follows from the lane's size, so it is set by script
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/top_outline.tcl
export LANE_CHANNEL        = 10
export PORT_BUFFER_ROWS    = 12
export TOP_BAND_CLEARANCE  = 7
export TOP_MARGIN          = 2

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export LANE_FEED_DEPTH     = 6
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1
export MACRO_PLACE_HALO    = 2 2
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export ROW_MIN_WIDTH       = 12
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export SCAN_CHAINS                   = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PLACE_DENSITY_LB_ADDON        = 0.20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Repair waits for the post-tree hook, which reads the constraints again so
# that port budgets count from the built tree
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_post_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(FLOW_ROOT)/constraints/dtx_top.func.sdc
export CTS_SKEW_LIMIT         = 50
export CTS_SLEW_TARGET        = 45
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final.tcl
export ADDITIONAL_GDS       = $(FLOW_ROOT)/build/dtx_lane/final/dtx_lane.gds
