# ==============================================================================
# g1600.mk  Lane of the 1.6 GHz grade
# ==============================================================================

# The grade's lane runs the release's flow rules in a build folder of its own,
# on its own settings and constraints. Synthesis takes the release's
# constraints, so the grade starts from the release's netlist and layout
# repair adds what 625 ps needs.
G1600_BUILD := $(FLOW_BUILD)/g1600
G1600_LANE  := $(G1600_BUILD)/dtx_lane
G1600_TOP   := $(G1600_BUILD)/top

G1600_LANE_SDC := $(FLOW_ROOT)/constraints/dtx_lane_1600.func.sdc
G1600_LANE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(G1600_BUILD) \
  dtx_lane_CONFIG=$(FLOW_DIR)/dtx_lane_1600/config.mk \
  dtx_lane_SDC=$(G1600_LANE_SDC) \
  dtx_lane_SYNTH_SDC=$(FLOW_ROOT)/constraints/dtx_lane.func.sdc \
  dtx_lane_PIN_SCRIPTS='$(FLOW_DIR)/scripts/lane_pins_1600.tcl $(FLOW_BUILD)/dtx_lane/3_2_place_iop.tcl' \
  dtx_lane_CTS_SCRIPTS='$(FLOW_DIR)/scripts/lane_cts.tcl $(FLOW_DIR)/scripts/lane_post_cts_1600.tcl' \
  dtx_lane_RECOVER_SCRIPT=$(FLOW_DIR)/scripts/lane_recover.tcl \
  RELEASE_LANE_DIR=$(FLOW_BUILD)/dtx_lane

.PHONY: g1600-lane g1600-lane-grt g1600-lane-place
g1600-lane-place: $(FLOW_BUILD)/dtx_lane/3_2_place_iop.tcl
	$(G1600_LANE_MAKE) place-dtx_lane

g1600-lane-grt: $(FLOW_BUILD)/dtx_lane/3_2_place_iop.tcl
	$(G1600_LANE_MAKE) grt-dtx_lane

g1600-lane: $(FLOW_BUILD)/dtx_lane/3_2_place_iop.tcl
	$(G1600_LANE_MAKE) final-dtx_lane abstract-dtx_lane

# The release's pin file comes with its placed database
$(FLOW_BUILD)/dtx_lane/3_2_place_iop.tcl: $(FLOW_BUILD)/dtx_lane/3_2_place_iop.odb ;

.PHONY: g1600-lane-images
g1600-lane-images:
	$(G1600_LANE_MAKE) image-dtx_lane units-image-dtx_lane

# ------------------------------------------------------------------------------
# RF-DAC timing view of the grade's top
# ------------------------------------------------------------------------------

G1600_CORNERS      := slow fast typical
G1600_TOP_FINAL    := $(G1600_TOP)/final
G1600_NETLISTS     := $(G1600_LANE)/final/dtx_lane.v $(G1600_TOP_FINAL)/dtx_top.v
G1600_VIEW_DIR     := $(G1600_TOP)/views
G1600_RFDAC_VIEWS  := $(foreach corner,$(G1600_CORNERS),$(G1600_VIEW_DIR)/dtx_top_rfdac_$(corner).lib)
G1600_FLAT_FUNC    := constraints/dtx_top_1600.flat.func.sdc

$(G1600_VIEW_DIR)/dtx_top_rfdac_%.lib: $(G1600_LANE)/final/dtx_lane.gds $(G1600_TOP_FINAL)/dtx_top.gds \
  scripts/rfdac_view.tcl scripts/spef_join.tcl $(G1600_FLAT_FUNC) constraints/dtx_top_1600.func.sdc
	mkdir -p $(G1600_VIEW_DIR)
	CORNER=$* NETLISTS="$(G1600_NETLISTS)" SPEF=$(G1600_TOP_FINAL)/dtx_top.spef \
	  LANE_SPEF=$(G1600_LANE)/final/dtx_lane.spef SDC=$(G1600_FLAT_FUNC) VIEW_DIR=$(G1600_VIEW_DIR) \
	  REPORT_DIR=$(G1600_TOP)/rfdac COMMIT=$(COMMIT) $(STA) scripts/rfdac_view.tcl

.PHONY: g1600-rfdac-view g1600-rfdac-doc
g1600-rfdac-view: $(G1600_RFDAC_VIEWS)

# RUN names the run whose databases the document records
g1600-rfdac-doc: g1600-rfdac-view
	$(if $(RUN),,$(error RUN names the run that the document records))
	python3 scripts/rfdac_table.py \
	  $(foreach corner,$(G1600_CORNERS),--$(corner) $(G1600_VIEW_DIR)/dtx_top_rfdac_$(corner).csv) \
	  --run $(RUN) --commit $(COMMIT) --lclk-period 625 --title "RF-DAC Output Timing, 1.6 GHz Grade" \
	  --out $(DOC_DIR)/rfdac_timing_1600.rst

# ------------------------------------------------------------------------------
# Pictures of the grade's levels
# ------------------------------------------------------------------------------

$(G1600_TOP_FINAL)/dtx_top_units.png: $(G1600_TOP_FINAL)/dtx_top.gds $(G1600_LANE)/final/dtx_lane.gds \
  $(FLOW_DIR)/scripts/unit_image.py
	klayout -zz -rd def_file=$(G1600_TOP_FINAL)/dtx_top.def -rd lefs='$(dtx_top_UNIT_LEFS)' \
	  -rd block_defs='$(G1600_LANE)/final/dtx_lane.def' -rd image=$@ -rd pixels=$(dtx_top_UNIT_PIXELS) \
	  -r $(FLOW_DIR)/scripts/unit_image.py

.PHONY: g1600-images
g1600-images: g1600-lane-images $(G1600_TOP_FINAL)/dtx_top_units.png
	mkdir -p $(DOC_DIR)/images
	cp $(G1600_LANE)/final/dtx_lane_units.png $(DOC_DIR)/images/dtx_lane_1600_units.png
	cp $(G1600_LANE)/final/dtx_lane.png $(DOC_DIR)/images/dtx_lane_1600.png
	cp $(G1600_TOP_FINAL)/dtx_top_units.png $(DOC_DIR)/images/dtx_top_1600_units.png
