# ==============================================================================
# shift_cover.mk  Shift-mode timing of every register of each level
# ==============================================================================

SHIFT_COVER_DIR ?= $(FLOW_BUILD)/shift_cover
SHIFT_COVER_SDC ?= $(FLOW_ROOT)/constraints

# ------------------------------------------------------------------------------
# Views of each level
# ------------------------------------------------------------------------------

# The top sees each lane as the cell of its views, and the grade's top takes
# the grade lane's views
shift_cover_libs = $(SLOW_CELL_LIBS) $(foreach macro,$($1_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

SHIFT_COVER_LANE_LEFS := $(dtx_lane_LEFS)
SHIFT_COVER_LANE_LIBS := $(call shift_cover_libs,dtx_lane)
SHIFT_COVER_TOP_LEFS  := $(dtx_top_LEFS)
SHIFT_COVER_TOP_LIBS  := $(call shift_cover_libs,dtx_top) $(dtx_top_BLOCK_LIBS)
SHIFT_COVER_G1600_TOP_LEFS := $(filter-out $(LANE_VIEW_DIR)/dtx_lane.lef,$(dtx_top_LEFS)) \
                              $(G1600_TOP_VIEWS)/dtx_lane.lef
SHIFT_COVER_G1600_TOP_LIBS := $(call shift_cover_libs,dtx_top) $(G1600_TOP_VIEWS)/dtx_lane_slow.lib

# $(call shift_cover,tag,level,NETLIST or DEF,file,LEFs,libraries) times one
# netlist or routed DEF in the level's shift constraints, which are read from
# SHIFT_COVER_SDC
# Each lane takes the top's synchronized bbclk reset at bbrst_n, which the
# lane constrains as an asynchronous input, so its view has no hold arc there.
# That path's hold is timed in the flat run, through to the lane's register.
SHIFT_COVER_FLAT_HOLD := u_lane*/bbrst_n

shift_cover = TAG=$1 LEVEL=$2 $3=$4 LEFS='$5' LIBERTY='$6' FLAT_HOLD='$(SHIFT_COVER_FLAT_HOLD)' \
              SDC=$(SHIFT_COVER_SDC)/$2.shift.sdc REPORT_DIR=$(SHIFT_COVER_DIR) \
              $(CHECK_SHELL) $(FLOW_ROOT)/scripts/shift_cover.tcl

.PHONY: shift-cover shift-cover-dtx_lane shift-cover-dtx_top shift-cover-eco1 shift-cover-final \
        shift-cover-final-dtx_lane shift-cover-final-dtx_top shift-cover-final-eco1 \
        shift-cover-g1600-lane shift-cover-g1600-top

# ------------------------------------------------------------------------------
# Synthesized netlists
# ------------------------------------------------------------------------------

shift-cover-dtx_lane: $(FLOW_BUILD)/dtx_lane/1_2_yosys.v
	$(call shift_cover,dtx_lane,dtx_lane,NETLIST,$<,$(SHIFT_COVER_LANE_LEFS),$(SHIFT_COVER_LANE_LIBS))

shift-cover-dtx_top: $(FLOW_BUILD)/dtx_top/1_2_yosys.v
	$(call shift_cover,dtx_top,dtx_top,NETLIST,$<,$(SHIFT_COVER_TOP_LEFS),$(SHIFT_COVER_TOP_LIBS))

# The ECO'd top, which the 1.6 GHz grade's top also starts from
shift-cover-eco1: $(ECO1_DIR)/synth/dtx_top.v
	$(call shift_cover,eco1,dtx_top,NETLIST,$<,$(SHIFT_COVER_TOP_LEFS),$(SHIFT_COVER_TOP_LIBS))

# Both levels run, and the target fails if either fails
shift-cover: $(FLOW_BUILD)/dtx_lane/1_2_yosys.v $(FLOW_BUILD)/dtx_top/1_2_yosys.v
	status=0; \
	$(MAKE) --no-print-directory shift-cover-dtx_lane || status=1; \
	$(MAKE) --no-print-directory shift-cover-dtx_top || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Routed levels
# ------------------------------------------------------------------------------
# The routed DEF carries the scan flops and the clock trees, which the
# synthesized netlist does not have yet.

shift-cover-final-dtx_lane: $(FLOW_BUILD)/dtx_lane/final/dtx_lane.gds
	$(call shift_cover,dtx_lane_final,dtx_lane,DEF,$(FLOW_BUILD)/dtx_lane/final/dtx_lane.def,\
	  $(SHIFT_COVER_LANE_LEFS),$(SHIFT_COVER_LANE_LIBS))

shift-cover-final-dtx_top: $(FLOW_BUILD)/dtx_top/final/dtx_top.gds
	$(call shift_cover,dtx_top_final,dtx_top,DEF,$(FLOW_BUILD)/dtx_top/final/dtx_top.def,\
	  $(SHIFT_COVER_TOP_LEFS),$(SHIFT_COVER_TOP_LIBS))

shift-cover-final-eco1: $(ECO1_DIR)/final/dtx_top.gds
	$(call shift_cover,eco1_final,dtx_top,DEF,$(ECO1_DIR)/final/dtx_top.def,\
	  $(SHIFT_COVER_TOP_LEFS),$(SHIFT_COVER_TOP_LIBS))

# The lane and the ECO'd top that the release hands off
shift-cover-final: $(FLOW_BUILD)/dtx_lane/final/dtx_lane.gds $(ECO1_DIR)/final/dtx_top.gds
	status=0; \
	$(MAKE) --no-print-directory shift-cover-final-dtx_lane || status=1; \
	$(MAKE) --no-print-directory shift-cover-final-eco1 || status=1; \
	exit $$status

# The grade's levels are read as they are, since they are built at the
# grade's own thread count (g1600-layout)
shift-cover-g1600-lane:
	$(call shift_cover,dtx_lane_1600_final,dtx_lane,DEF,$(G1600_LANE)/final/dtx_lane.def,\
	  $(SHIFT_COVER_LANE_LEFS),$(SHIFT_COVER_LANE_LIBS))

shift-cover-g1600-top:
	$(call shift_cover,dtx_top_1600_final,dtx_top,DEF,$(G1600_TOP)/final/dtx_top.def,\
	  $(SHIFT_COVER_G1600_TOP_LEFS),$(SHIFT_COVER_G1600_TOP_LIBS))
