# ==============================================================================
# config.mk  Layout settings of dtx_lane, 1.6 GHz grade
# ==============================================================================

# The grade starts from the release's settings and changes only what follows
include $(abspath $(dir $(DESIGN_CONFIG))/../dtx_lane/config.mk)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The release's outline and pins, so that the grade drops into the same place
# in the top
export RELEASE_LANE_DIR ?= $(FLOW_ROOT)/build/dtx_lane

export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_pins_1600.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export POST_CTS_TCL = $(FLOW_SCRIPTS)/lane_post_cts_1600.tcl
export LANE_SDC     = $(FLOW_ROOT)/constraints/dtx_lane_1600.func.sdc

# The RF-DAC output registers hang on four buffers fed from the net two
# levels below their branch gate, for an insertion of about 180 ps against
# 200 ps for the rest of the lclk family
export LCLK_ROOT_AT_PIN  ?= 1
export DAC_BRANCH_LEVEL  ?= 2
export DAC_BRANCH_GROUPS ?= 4
export DAC_BRANCH_BUFFER  = BUFx12f_ASAP7_75t_SL

# Repair keeps 10 ps in hand. The 40 ps of release 2.0 took threshold swaps
# to 28% SLVT and cost power that the recovery below could not take back.
export SETUP_SLACK_MARGIN = 10

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------

# After routing, cells whose paths keep more than the margin go back to a
# slower threshold, in rounds whose thresholds lie the given steps above it.
# The leaf buffers of the register trees go to LVT, which moves the
# registers' clock about 10 ps later and leaves the RF-DAC branch as it is.
export RECOVER_SETUP_MARGIN       ?= 10
export RECOVER_HOLD_MARGIN        ?= 10
export RECOVER_STEPS              ?= 100 40 20 10 5
export RECOVER_CLOCK_LEAF_FLAVOUR ?= L
