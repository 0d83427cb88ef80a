# ==============================================================================
# flow.mk  Synthesis, floorplan and placement of dtx_lane and dtx_top
# ==============================================================================

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build
FLOW_DIR   := $(FLOW_ROOT)/flow
TOOLS_DIR  ?= $(FLOW_ROOT)/tools
ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
THREADS    ?= 6

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

FLOW_VTS        := RVT LVT SLVT
SLOW_CELL_LIBS  := $(foreach vt,$(FLOW_VTS),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                     $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
CELL_LEFS       := $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF_FILE   := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin, scan flops come in by swap after the floorplan,
# and clock gates stand only where the RTL puts them
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

dtx_lane_SOURCES    ?= $(wildcard $(FLOW_ROOT)/rtl/common/*.sv) $(wildcard $(FLOW_ROOT)/rtl/lane/*.sv)
dtx_lane_SDC        ?= $(FLOW_ROOT)/constraints/dtx_lane.func.sdc
dtx_lane_BLACKBOXES :=
dtx_lane_MACROS     := fakeregfile_128x64
dtx_lane_UNITS      := dtx_bb_fifo dtx_interp3 dtx_halfband dtx_sample_path dtx_sector_seq \
                       dtx_table_writer dtx_lane_ctrl dtx_lane_clocks

dtx_top_SOURCES     ?= $(wildcard $(FLOW_ROOT)/rtl/common/*.sv) $(wildcard $(FLOW_ROOT)/rtl/top/*.sv) \
                       $(FLOW_ROOT)/rtl/lane/dtx_lane.sv
dtx_top_SDC         ?= $(FLOW_ROOT)/constraints/dtx_top.func.sdc
dtx_top_BLACKBOXES  := dtx_lane
dtx_top_MACROS      := fakeram_256x64 fakeram7_128x64
dtx_top_UNITS       := dtx_apb_regs dtx_cfg_bridge dtx_stream_slice dtx_adapt dtx_capture \
                       dtx_align dtx_lms dtx_table_update

# The top is synthesized and placed on views of the lane's final database,
# since a black box with a parameter can't be read by layout
LANE_ABSTRACT_SOURCE ?= 6_final
LANE_VIEW_DIR := $(FLOW_BUILD)/dtx_lane/views
LANE_CORNERS  := slow fast typical
LANE_VIEWS    := $(LANE_VIEW_DIR)/dtx_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEW_DIR)/dtx_lane_$(corner).lib)
dtx_top_BLOCK_LIBS := $(LANE_VIEW_DIR)/dtx_lane_slow.lib
dtx_top_BLOCK_LEFS := $(LANE_VIEW_DIR)/dtx_lane.lef

# A level's settings and synthesis constraints, which a speed grade names
# on make's command line
level_config    = $(or $($1_CONFIG),$(FLOW_DIR)/$1/config.mk)
level_synth_sdc = $(or $($1_SYNTH_SDC),$($1_SDC))

# $(call orfs,level) runs the stock flow's make on the level's settings
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(call level_config,$1) \
       RESULTS_DIR=$(FLOW_BUILD)/$1 LOG_DIR=$(FLOW_BUILD)/$1/logs \
       REPORTS_DIR=$(FLOW_BUILD)/$1/reports OBJECTS_DIR=$(FLOW_BUILD)/$1/objects \
       NUM_CORES=$(THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' LANE_VIEW_DIR=$(LANE_VIEW_DIR) \
       $(LAYOUT_TOOL)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The netlist is replaced only when its text changes, so that an edit which
# leaves the netlist as it was does not start layout again
define synthesis_rules
$(FLOW_BUILD)/$1/1_2_yosys.stamp: $$($1_SOURCES) $$(call level_synth_sdc,$1) $$($1_SDC) $$($1_BLOCK_LIBS) \
  $(TOOLS_DIR)/synth.tcl \
  $(FLOW_DIR)/flow.mk
	mkdir -p $(FLOW_BUILD)/$1/reports $(FLOW_BUILD)/$1/synth
	DESIGN_NAME=$1 \
	RESULTS_DIR=$(FLOW_BUILD)/$1/synth \
	REPORTS_DIR=$(FLOW_BUILD)/$1/reports \
	NUM_CORES=$(THREADS) \
	SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	SYNTH_SOURCES='$$($1_SOURCES)' \
	SYNTH_BLACKBOXES='$$($1_BLACKBOXES)' \
	SYNTH_UNITS='$$($1_UNITS)' \
	SYNTH_SDC=$$(call level_synth_sdc,$1) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS='$(SLOW_CELL_LIBS)' \
	SYNTH_MACRO_LIBS='$$(foreach macro,$$($1_MACROS),$(ASAP7_DIR)/lib/NLDM/$$(macro).lib) $$($1_BLOCK_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	TECH_LEF=$(TECH_LEF_FILE) \
	SYNTH_LEFS='$(CELL_LEFS) $$(foreach macro,$$($1_MACROS),$(ASAP7_DIR)/lef/$$(macro).lef) $$($1_BLOCK_LEFS)' \
	$$(call synthesize,$(FLOW_BUILD)/$1/reports)
	cmp -s $(FLOW_BUILD)/$1/synth/$1.v $(FLOW_BUILD)/$1/1_2_yosys.v \
	  || cp $(FLOW_BUILD)/$1/synth/$1.v $(FLOW_BUILD)/$1/1_2_yosys.v
	cmp -s $$($1_SDC) $(FLOW_BUILD)/$1/1_2_yosys.sdc || cp $$($1_SDC) $(FLOW_BUILD)/$1/1_2_yosys.sdc
	touch $$@

$(FLOW_BUILD)/$1/1_2_yosys.v $(FLOW_BUILD)/$1/1_2_yosys.sdc: $(FLOW_BUILD)/$1/1_2_yosys.stamp ;

$(FLOW_BUILD)/$1/1_synth.odb: $(FLOW_BUILD)/$1/1_2_yosys.v $(FLOW_BUILD)/$1/1_2_yosys.sdc
	$$(call orfs,$1) do-1_synth

.PHONY: synth-$1
synth-$1: $(FLOW_BUILD)/$1/1_synth.odb
endef

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

# Each step of the stock flow is a target of its own, so that make restarts
# from the first step whose database or scripts changed
define layout_step
$(FLOW_BUILD)/$1/$2.odb: $3
	$$(call orfs,$1) do-$2
endef

# $(call save_stage,level,stem) copies the last step and writes its DEF
define save_stage
$(FLOW_BUILD)/$1/$2.odb: $3
	$$(call orfs,$1) do-$2 do-$2.sdc
	$$(call orfs,$1) $2.odb.def
	mv $(FLOW_BUILD)/$1/$2.odb.def $(FLOW_BUILD)/$1/$2.def

.PHONY: $4-$1
$4-$1: $(FLOW_BUILD)/$1/$2.odb
endef

# $(call timing_report,level) times the placed database by clock
define timing_report
$(FLOW_BUILD)/$1/reports/3_place_timing.rpt: $(FLOW_BUILD)/$1/3_place.odb $(FLOW_DIR)/scripts/place_timing.tcl
	$$(call orfs,$1) run RUN_SCRIPT=$(FLOW_DIR)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

.PHONY: timing-$1
timing-$1: $(FLOW_BUILD)/$1/reports/3_place_timing.rpt
endef

define layout_rules
$(call layout_step,$1,2_1_floorplan,$(FLOW_BUILD)/$1/1_synth.odb $(call level_config,$1) \
  $(FLOW_DIR)/scripts/scan_swap.tcl $($1_FLOORPLAN_SCRIPTS))
$(call layout_step,$1,2_2_floorplan_macro,$(FLOW_BUILD)/$1/2_1_floorplan.odb $($1_MACRO_SCRIPTS))
$(call layout_step,$1,2_3_floorplan_tapcell,$(FLOW_BUILD)/$1/2_2_floorplan_macro.odb \
  $(FLOW_DIR)/scripts/tapcell.tcl)
$(call layout_step,$1,2_4_floorplan_pdn,$(FLOW_BUILD)/$1/2_3_floorplan_tapcell.odb $($1_PDN_SCRIPTS))
$(call save_stage,$1,2_floorplan,$(FLOW_BUILD)/$1/2_4_floorplan_pdn.odb,floorplan)

$(call layout_step,$1,3_1_place_gp_skip_io,$(FLOW_BUILD)/$1/2_floorplan.odb \
  $(FLOW_DIR)/scripts/scan_stitch.tcl)
$(call layout_step,$1,3_2_place_iop,$(FLOW_BUILD)/$1/3_1_place_gp_skip_io.odb $($1_PIN_SCRIPTS))
$(call layout_step,$1,3_3_place_gp,$(FLOW_BUILD)/$1/3_2_place_iop.odb)
$(call layout_step,$1,3_4_place_resized,$(FLOW_BUILD)/$1/3_3_place_gp.odb)
$(call layout_step,$1,3_5_place_dp,$(FLOW_BUILD)/$1/3_4_place_resized.odb)
$(call save_stage,$1,3_place,$(FLOW_BUILD)/$1/3_5_place_dp.odb,place)
endef

dtx_lane_MACRO_SCRIPTS := $(FLOW_DIR)/scripts/lane_macros.tcl
dtx_lane_PDN_SCRIPTS   := $(FLOW_DIR)/scripts/lane_pdn.tcl
dtx_lane_PIN_SCRIPTS   := $(FLOW_DIR)/scripts/lane_pins.tcl

dtx_top_FLOORPLAN_SCRIPTS := $(FLOW_DIR)/scripts/top_outline.tcl $(LANE_VIEWS)
dtx_top_MACRO_SCRIPTS     := $(FLOW_DIR)/scripts/top_macros.tcl
dtx_top_PDN_SCRIPTS       := $(FLOW_DIR)/scripts/top_pdn.tcl
dtx_top_PIN_SCRIPTS       := $(FLOW_DIR)/scripts/top_pins.tcl

# ------------------------------------------------------------------------------
# Clock tree, routing and final database
# ------------------------------------------------------------------------------

# The stock flow writes the tree's constraints itself, so the tree stage is
# saved without the copy of an SDC
define backend_rules
$(call layout_step,$1,4_1_cts,$(FLOW_BUILD)/$1/3_place.odb $(call level_config,$1) $($1_CTS_SCRIPTS) \
  $($1_SDC))
$(FLOW_BUILD)/$1/4_cts.odb: $(FLOW_BUILD)/$1/4_1_cts.odb
	$$(call orfs,$1) do-4_cts
	$$(call orfs,$1) 4_cts.odb.def
	mv $(FLOW_BUILD)/$1/4_cts.odb.def $(FLOW_BUILD)/$1/4_cts.def

.PHONY: cts-$1
cts-$1: $(FLOW_BUILD)/$1/4_cts.odb

$(call layout_step,$1,5_1_grt,$(FLOW_BUILD)/$1/4_cts.odb $($1_ROUTE_SCRIPTS))
$(call layout_step,$1,5_2_route,$(FLOW_BUILD)/$1/5_1_grt.odb)
$(call layout_step,$1,5_3_fillcell,$(FLOW_BUILD)/$1/5_2_route.odb)
$(call save_stage,$1,5_route,$(FLOW_BUILD)/$1/5_3_fillcell.odb,route)

.PHONY: grt-$1
grt-$1: $(FLOW_BUILD)/$1/5_1_grt.odb

# A level may name a recovery script, which works on the filled database
# before the final report
$(FLOW_BUILD)/$1/6_final.odb: $(FLOW_BUILD)/$1/5_route.odb $(if $($1_RECOVER_SCRIPT),$($1_RECOVER_SCRIPT) $(call level_config,$1))
	$$(call orfs,$1) do-6_1_fill do-6_1_fill.sdc
	$(if $($1_RECOVER_SCRIPT),$$(call orfs,$1) run RUN_SCRIPT=$($1_RECOVER_SCRIPT) RUN_LOG_NAME_STEM=6_0_recover)
	$$(call orfs,$1) do-6_final.sdc do-6_report
	$$(call orfs,$1) do-gds

# The hand-off copies carry the level's name, as sign-off and the top expect
$(FLOW_BUILD)/$1/final/$1.gds: $(FLOW_BUILD)/$1/6_final.odb
	mkdir -p $(FLOW_BUILD)/$1/final
	for kind in def v spef sdc odb; do \
	  cp $(FLOW_BUILD)/$1/6_final.$$$$kind $(FLOW_BUILD)/$1/final/$1.$$$$kind || exit 1; \
	done
	cp $(FLOW_BUILD)/$1/6_final.gds $$@

.PHONY: final-$1
final-$1: $(FLOW_BUILD)/$1/final/$1.gds

$(FLOW_BUILD)/$1/final/$1.png: $(FLOW_BUILD)/$1/final/$1.gds $(FLOW_DIR)/scripts/layout_image.py
	klayout -zz -rd gds=$$< -rd layers=$(ASAP7_DIR)/KLayout/asap7.lyp -rd image=$$@ -rd pixels=600 \
	  -r $(FLOW_DIR)/scripts/layout_image.py

.PHONY: image-$1
image-$1: $(FLOW_BUILD)/$1/final/$1.png
endef

dtx_lane_CTS_SCRIPTS := $(FLOW_DIR)/scripts/lane_cts.tcl $(FLOW_DIR)/scripts/lane_post_cts.tcl
dtx_top_CTS_SCRIPTS  := $(FLOW_DIR)/scripts/top_clock_tree.tcl $(FLOW_DIR)/scripts/top_post_tree.tcl \
                        $(TOOLS_DIR)/hooks/top_layout.tcl

$(foreach level,dtx_lane dtx_top,$(eval $(call synthesis_rules,$(level))))
$(foreach level,dtx_lane dtx_top,$(eval $(call layout_rules,$(level))))
$(foreach level,dtx_lane dtx_top,$(eval $(call timing_report,$(level))))
$(foreach level,dtx_lane dtx_top,$(eval $(call backend_rules,$(level))))

# The top reads the lane's views from synthesis on, and its GDS takes in the
# lane's
$(FLOW_BUILD)/dtx_top/1_synth.odb: $(LANE_VIEWS)
$(FLOW_BUILD)/dtx_top/6_final.odb: $(FLOW_BUILD)/dtx_lane/final/dtx_lane.gds $(FLOW_DIR)/scripts/top_final.tcl

# ------------------------------------------------------------------------------
# Lane abstract
# ------------------------------------------------------------------------------

# One session for each corner, since a view written beside another corner
# takes the slow clock-to-output. The views come from a copy of the stage
# whose constraints have no driving cell, which would otherwise add its
# delay to every arc of the model.
LANE_VIEW_STEM := $(LANE_ABSTRACT_SOURCE)_views
$(LANE_VIEWS) &: $(FLOW_BUILD)/dtx_lane/$(LANE_ABSTRACT_SOURCE).odb
	cp $(FLOW_BUILD)/dtx_lane/$(LANE_ABSTRACT_SOURCE).odb $(FLOW_BUILD)/dtx_lane/$(LANE_VIEW_STEM).odb
	if [ -f $(FLOW_BUILD)/dtx_lane/$(LANE_ABSTRACT_SOURCE).spef ]; then \
	  cp $(FLOW_BUILD)/dtx_lane/$(LANE_ABSTRACT_SOURCE).spef $(FLOW_BUILD)/dtx_lane/$(LANE_VIEW_STEM).spef; \
	fi
	grep -v '^set_driving_cell' $(FLOW_BUILD)/dtx_lane/$(LANE_ABSTRACT_SOURCE).sdc \
	  > $(FLOW_BUILD)/dtx_lane/$(LANE_VIEW_STEM).sdc
	mkdir -p $(LANE_VIEW_DIR)
	for corner in $(LANE_CORNERS); do \
	  $(call orfs,dtx_lane) do-generate_abstract ABSTRACT_SOURCE=$(LANE_VIEW_STEM) CORNERS=$$corner || exit 1; \
	  mv $(FLOW_BUILD)/dtx_lane/dtx_lane_$$corner.lib $(LANE_VIEW_DIR)/; \
	done
	mv $(FLOW_BUILD)/dtx_lane/dtx_lane.lef $(LANE_VIEW_DIR)/

.PHONY: abstract-dtx_lane
abstract-dtx_lane: $(LANE_VIEWS)

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

CHECK_SHELL ?= openroad -no_init -no_splash -exit

dtx_lane_LEFS := $(TECH_LEF_FILE) $(CELL_LEFS) $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
dtx_top_LEFS  := $(TECH_LEF_FILE) $(CELL_LEFS) $(ASAP7_DIR)/lef/fakeram_256x64.lef \
                 $(ASAP7_DIR)/lef/fakeram7_128x64.lef $(LANE_VIEW_DIR)/dtx_lane.lef

define check_rules
.PHONY: check-floorplan-$1
check-floorplan-$1: $(FLOW_BUILD)/$1/3_place.odb
	LEVEL=$1 DEF=$(FLOW_BUILD)/$1/3_place.def CONFIG=$(FLOW_DIR)/$1/config.mk \
	LEFS='$($1_LEFS)' $(CHECK_SHELL) $(FLOW_ROOT)/scripts/check_floorplan.tcl
endef

$(foreach level,dtx_lane dtx_top,$(eval $(call check_rules,$(level))))
# ------------------------------------------------------------------------------
# Unit pictures
# ------------------------------------------------------------------------------

# The top is drawn with the lane's own cells inside each lane
dtx_lane_UNIT_LEFS   := $(dtx_lane_LEFS)
dtx_top_UNIT_LEFS    := $(sort $(dtx_top_LEFS) $(dtx_lane_LEFS))
dtx_top_BLOCK_DEFS   := $(FLOW_BUILD)/dtx_lane/final/dtx_lane.def
dtx_lane_UNIT_PIXELS := 600
dtx_top_UNIT_PIXELS  := 1200

# The final DEFs are copied beside the GDS, which is the target that makes them
define unit_image_rules
$(FLOW_BUILD)/$1/final/$1_units.png: $(FLOW_BUILD)/$1/final/$1.gds $($1_BLOCK_DEFS:.def=.gds) \
  $(FLOW_DIR)/scripts/unit_image.py
	klayout -zz -rd def_file=$(FLOW_BUILD)/$1/final/$1.def -rd lefs='$($1_UNIT_LEFS)' \
	  -rd block_defs='$($1_BLOCK_DEFS)' -rd image=$$@ -rd pixels=$($1_UNIT_PIXELS) \
	  -r $(FLOW_DIR)/scripts/unit_image.py

.PHONY: units-image-$1
units-image-$1: $(FLOW_BUILD)/$1/final/$1_units.png
endef

$(foreach level,dtx_lane dtx_top,$(eval $(call unit_image_rules,$(level))))
