# ==============================================================================
# g1600_top.mk  ECO'd top with the lanes of the 1.6 GHz grade
# ==============================================================================

# The grade's top is the ECO'd top's routed database with the grade lane's
# views in place of the release lane's, which have the same footprint and
# pins. G1600_TOP_LANE names the lane build whose views and GDS go in.
G1600_TOP_LANE  ?= $(G1600_LANE)
G1600_TOP_VIEWS := $(G1600_TOP_LANE)/views
G1600_TOP_GDS   := $(G1600_TOP_LANE)/final/dtx_lane.gds
G1600_TOP_SDC   := $(FLOW_ROOT)/constraints/dtx_top_1600.func.sdc
G1600_TOP_START := $(FLOW_BUILD)/eco1
G1600_SCRIPTS   := $(FLOW_DIR)/scripts

# Inputs of the lane that the stage reads
G1600_TOP_LANE_FILES := $(G1600_TOP_VIEWS)/dtx_lane.lef $(G1600_TOP_VIEWS)/dtx_lane_slow.lib \
                        $(G1600_TOP_VIEWS)/dtx_lane_fast.lib

# $(call g1600_top_orfs) runs the stock flow's make on the top's settings,
# with the grade's folders, lane views, lane GDS and constraints
g1600_top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(FLOW_DIR)/dtx_top/config.mk \
                 RESULTS_DIR=$(G1600_TOP) LOG_DIR=$(G1600_TOP)/logs \
                 REPORTS_DIR=$(G1600_TOP)/reports OBJECTS_DIR=$(G1600_TOP)/objects \
                 NUM_CORES=$(THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
                 LANE_VIEW_DIR=$(G1600_TOP_VIEWS) ADDITIONAL_GDS=$(G1600_TOP_GDS) TOP_SDC=$(G1600_TOP_SDC) \
                 $(LAYOUT_TOOL)

# A stage's database is written again only when its content changes, and
# $(call g1600_sums,list,files,settings) keeps the checksums of its inputs
# and settings while they stay the same, as the ECO's stages do
g1600_keep = cmp -s $1.new $1 && rm $1.new || mv $1.new $1
g1600_sums = mkdir -p $(G1600_TOP); \
             { sha256sum $2 && echo '$3'; } > $1.new || { rm -f $1.new; exit 1; }; \
             $(call g1600_keep,$1)

.PHONY: g1600-top g1600-top-force
g1600-top-force: ;

# ------------------------------------------------------------------------------
# Timing and repair
# ------------------------------------------------------------------------------

# The repair starts from the ECO'd top, and compares the grade lane's LEF
# with the release lane's, so their last files are prerequisites: the ECO's
# rules and the release lane's abstract rule build them when they are missing
# or out of date, and the checksums below, not dates, decide whether the
# repair runs again. The grade lane's files are not, since the grade's lane
# is made in a make of its own at the grade's thread count (g1600-layout).
# Margins of the repair of the top's own nets: setup, hold and the further
# setup of paths into a lane on an lclk in ps, slew in percent of each pin's
# limit, and the setup that the threshold recovery leaves on the ends it
# touches.
G1600_TOP_SETUP_MARGIN      ?= 5
G1600_TOP_HOLD_MARGIN       ?= 10
G1600_TOP_LANE_INPUT_MARGIN ?= 75
G1600_TOP_SLEW_MARGIN       ?= 10
G1600_TOP_RECOVER_MARGIN    ?= 25

# The top's part of the RF-DAC window in ps (specification, section 9.3)
G1600_TOP_DAC_BUDGET        ?= 42

$(G1600_TOP)/g1600_1_repair.sums: $(G1600_TOP_START)/final/dtx_top.gds $(LANE_VIEWS) g1600-top-force
	$(call g1600_sums,$@,$(addprefix $(G1600_TOP_START)/,6_final.odb 6_final.spef) \
	  $(G1600_TOP_LANE_FILES) $(LANE_VIEW_DIR)/dtx_lane.lef $(G1600_TOP_SDC) \
	  $(G1600_SCRIPTS)/g1600_top_repair.tcl $(FLOW_DIR)/dtx_top/config.mk,\
	  $(G1600_TOP_SETUP_MARGIN) $(G1600_TOP_HOLD_MARGIN) $(G1600_TOP_LANE_INPUT_MARGIN) $(G1600_TOP_SLEW_MARGIN) \
	  $(G1600_TOP_DAC_BUDGET) $(G1600_TOP_RECOVER_MARGIN))

$(G1600_TOP)/g1600_1_repair.odb: $(G1600_TOP)/g1600_1_repair.sums
	mkdir -p $(G1600_TOP)/logs $(G1600_TOP)/reports $(G1600_TOP)/objects
	rm -f $@.new
	$(call g1600_top_orfs) run RUN_SCRIPT=$(G1600_SCRIPTS)/g1600_top_repair.tcl \
	  RUN_LOG_NAME_STEM=g1600_1_repair \
	  G1600_START_ODB=$(G1600_TOP_START)/6_final.odb \
	  G1600_START_SPEF=$(G1600_TOP_START)/6_final.spef \
	  G1600_LANE_LEF=$(G1600_TOP_VIEWS)/dtx_lane.lef G1600_RELEASE_LEF=$(LANE_VIEW_DIR)/dtx_lane.lef \
	  G1600_SETUP_MARGIN=$(G1600_TOP_SETUP_MARGIN) G1600_HOLD_MARGIN=$(G1600_TOP_HOLD_MARGIN) \
	  G1600_LANE_INPUT_MARGIN=$(G1600_TOP_LANE_INPUT_MARGIN) G1600_SLEW_MARGIN=$(G1600_TOP_SLEW_MARGIN) \
	  G1600_DAC_TOP_BUDGET=$(G1600_TOP_DAC_BUDGET) G1600_RECOVER_MARGIN=$(G1600_TOP_RECOVER_MARGIN)
	test -f $@.new
	$(call g1600_keep,$@)
	$(call g1600_keep,$(@:.odb=.sdc))

# ------------------------------------------------------------------------------
# Fill, final report, netlist, parasitics and GDS
# ------------------------------------------------------------------------------

$(G1600_TOP)/6_final.sums: $(G1600_TOP)/g1600_1_repair.odb g1600-top-force
	$(call g1600_sums,$@,$(addprefix $(G1600_TOP)/,g1600_1_repair.odb g1600_1_repair.sdc) \
	  $(G1600_TOP_GDS) $(G1600_TOP_VIEWS)/dtx_lane.lef $(G1600_SCRIPTS)/g1600_top_fill.tcl \
	  $(FLOW_DIR)/scripts/top_final.tcl $(FLOW_DIR)/dtx_top/config.mk,)

$(G1600_TOP)/6_final.odb: $(G1600_TOP)/6_final.sums
	$(call g1600_top_orfs) run RUN_SCRIPT=$(G1600_SCRIPTS)/g1600_top_fill.tcl RUN_LOG_NAME_STEM=g1600_2_fill
	cp $(G1600_TOP)/6_1_fill.sdc $(G1600_TOP)/6_final.sdc
	$(call g1600_top_orfs) do-6_report
	$(call g1600_top_orfs) do-gds

# The hand-off copies carry the top's name, as sign-off and the chip expect
$(G1600_TOP)/final/dtx_top.gds: $(G1600_TOP)/6_final.odb
	mkdir -p $(G1600_TOP)/final
	for kind in def v spef sdc odb; do \
	  cp $(G1600_TOP)/6_final.$$kind $(G1600_TOP)/final/dtx_top.$$kind || exit 1; \
	done
	cp $(G1600_TOP)/6_final.gds $@
	cat $(G1600_TOP)/reports/g1600_timing.rpt

g1600-top: $(G1600_TOP)/final/dtx_top.gds
