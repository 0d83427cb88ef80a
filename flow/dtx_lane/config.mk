# ==============================================================================
# config.mk  Layout settings of dtx_lane
# ==============================================================================

FLOW_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

export DESIGN_NAME     = dtx_lane
export DESIGN_NICKNAME = dtx_lane
export PLATFORM        = asap7
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Setup at the slow corner, hold at both, and a typical view for power
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is held to the nanometre, because the top's floorplan, the
# lanes' pitch and the bumps are drawn around it. It is what 64% utilization
# at an aspect of 1.15 gave release 1.0's netlist.
export DIE_AREA            = 0 0 84.223 96.556
export CORE_AREA           = 1.026 1.080 83.214 95.310

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1
export MACRO_PLACE_HALO    = 2 2
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export ROW_MIN_WIDTH       = 0
export PDN_TCL             = $(FLOW_SCRIPTS)/lane_pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export SCAN_CHAINS                   = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/lane_pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PLACE_DENSITY_LB_ADDON        = 0.20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# One insertion target for the three lclk trees, built in SLVT buffers on the
# tree's own layers. Timing is repaired after the tree, once the constraints
# have been read again against the propagated clocks.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/lane_cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/lane_post_cts.tcl
export LANE_SDC               = $(FLOW_ROOT)/constraints/dtx_lane.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS               = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_SL \
                                -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
                                -apply_ndr half
export CTS_SKEW_LIMIT         = 40
export CTS_SLEW_TARGET        = 50

# Hold is repaired 20 ps past zero, because routing and the final extraction
# take about 10 ps off it and the top's flat timing about 5 more
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
