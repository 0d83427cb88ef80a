# ==============================================================================
# eco1.mk  Functional ECO of u_adapt.u_align on release 1.0
# ==============================================================================

ECO1_DIR     := $(FLOW_BUILD)/eco1
ECO1_TREE    := $(ECO1_DIR)/tree
ECO1_UNIT    := u_adapt.u_align
ECO1_PATCHES := $(sort $(wildcard $(FLOW_ROOT)/eco/eco1/*.patch))
ECO1_COPIED  := rtl model tb tests
ECO1_RELEASE := $(FLOW_BUILD)/dtx_top
ECO1_SCRIPTS := $(FLOW_DIR)/scripts

# Every source of the copy, so that a changed file or patch makes it again
ECO1_TREE_INPUTS := $(ECO1_PATCHES) $(shell find $(addprefix $(FLOW_ROOT)/,$(ECO1_COPIED)) -type f 2>/dev/null)

# $(call eco1_orfs) runs the stock flow's make on the top's settings, with
# the ECO's own folders
eco1_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_DIR)/dtx_top/config.mk \
            RESULTS_DIR=$(ECO1_DIR) LOG_DIR=$(ECO1_DIR)/logs \
            REPORTS_DIR=$(ECO1_DIR)/reports OBJECTS_DIR=$(ECO1_DIR)/objects \
            NUM_CORES=$(THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' LANE_VIEW_DIR=$(LANE_VIEW_DIR) \
            $(LAYOUT_TOOL)

# A stage's database is written again only when its content changes, so a
# rerun that gives the same result stops there
eco1_keep = cmp -s $1.new $1 && rm $1.new || mv $1.new $1

# $(call eco1_sums,list,files,settings) writes the checksums of a stage's
# inputs and its settings. The list is kept while they stay the same, so a
# stage runs again when an input's content changes, not its date.
eco1_sums = mkdir -p $(ECO1_DIR); \
            { sha256sum $2 && echo '$3'; } > $1.new || { rm -f $1.new; exit 1; }; \
            $(call eco1_keep,$1)

.PHONY: eco1-tree eco1-synth eco1 eco1-checks eco1-force

# ------------------------------------------------------------------------------
# Release inputs
# ------------------------------------------------------------------------------

# The ECO starts from release 1.0's routed top and lane, so the stamp names
# their last files as prerequisites: a build folder without them, or with a
# release input changed since, brings them up to date through the release
# levels' own rules, unchanged, before the ECO reads them. Each level's
# hand-off copy (final/) is named rather than its database, because its rule
# is the last of the level: it needs the database, the routed SDC and the
# synthesized netlist that the stamp reads, and the frozen comparison reads
# the top's final DEF. The release's rules go by date as they always did.
# The stamp itself is written on every make but kept while the checksums of
# what the ECO reads stay the same, so a release rebuilt to the same bytes
# starts no ECO stage, and one that differs in any byte starts them all.
ECO1_INPUTS := $(ECO1_RELEASE)/6_final.odb $(ECO1_RELEASE)/6_final.sdc $(ECO1_RELEASE)/synth/dtx_top.v \
               $(FLOW_BUILD)/dtx_lane/final/dtx_lane.gds
ECO1_RELEASE_FINAL := $(ECO1_RELEASE)/final/dtx_top.gds $(FLOW_BUILD)/dtx_lane/final/dtx_lane.gds

$(ECO1_DIR)/release.stamp: $(ECO1_RELEASE_FINAL) eco1-force
	mkdir -p $(ECO1_DIR)
	sha256sum $(ECO1_INPUTS) > $@.new || { rm -f $@.new; exit 1; }
	$(call eco1_keep,$@)

eco1-force: ;

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------

$(ECO1_DIR)/tree.sums: eco1-force
	$(call eco1_sums,$@,$(ECO1_TREE_INPUTS),$(ECO1_COPIED) with top vectors)

$(ECO1_DIR)/tree.stamp: $(ECO1_DIR)/tree.sums
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp -r $(addprefix $(FLOW_ROOT)/,$(ECO1_COPIED)) $(ECO1_TREE)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: $$patch"; \
	  patch -p1 --batch --forward -d $(ECO1_TREE) < $$patch || exit 1; \
	done
	cd $(ECO1_TREE) && rm -rf tests/cases/top && python3 tests/cases/gen_top.py --out tests/cases/top
	touch $@

eco1-tree: $(ECO1_DIR)/tree.stamp

# ------------------------------------------------------------------------------
# Synthesis of the copy, and the cells outside the unit
# ------------------------------------------------------------------------------

# Synthesis sizes every unit against the whole level's paths, so a changed
# unit also changes cells in others. The ECO's netlist therefore keeps the
# release's flat netlist and takes only the unit's cells from the synthesis
# of the copy, on the nets that the release's units netlist gives its ports.
ECO1_SOURCES = $(subst $(FLOW_ROOT)/rtl/,$(ECO1_TREE)/rtl/,$(dtx_top_SOURCES))

# $(call eco1_synthesize,sources,results folder)
eco1_synthesize = \
	mkdir -p $2/reports; \
	DESIGN_NAME=dtx_top \
	RESULTS_DIR=$2 \
	REPORTS_DIR=$2/reports \
	NUM_CORES=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SOURCES='$1' \
	SYNTH_BLACKBOXES='$(dtx_top_BLACKBOXES)' \
	SYNTH_UNITS='$(dtx_top_UNITS)' \
	SYNTH_SDC=$(dtx_top_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS='$(SLOW_CELL_LIBS)' \
	SYNTH_MACRO_LIBS='$(foreach macro,$(dtx_top_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib) $(dtx_top_BLOCK_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	TECH_LEF=$(TECH_LEF_FILE) \
	SYNTH_LEFS='$(CELL_LEFS) $(foreach macro,$(dtx_top_MACROS),$(ASAP7_DIR)/lef/$(macro).lef) $(dtx_top_BLOCK_LEFS)' \
	$(call synthesize_units,$2/reports)

# Release 1.0 again: its flat netlist must be the one that layout started from
$(ECO1_DIR)/units-release.sums: $(ECO1_DIR)/release.stamp eco1-force
	$(call eco1_sums,$@,$(ECO1_DIR)/release.stamp $(dtx_top_SOURCES) $(dtx_top_SDC) $(TOOLS_DIR)/synth.tcl \
	  $(TOOLS_DIR)/eco_synth.tcl,$(dtx_top_UNITS) $(SYNTH_EFFORT))

$(ECO1_DIR)/units-release.stamp: $(ECO1_DIR)/units-release.sums
	rm -rf $(ECO1_DIR)/units-release
	$(call eco1_synthesize,$(dtx_top_SOURCES),$(ECO1_DIR)/units-release)
	cmp $(ECO1_DIR)/units-release/dtx_top.v $(ECO1_RELEASE)/synth/dtx_top.v
	touch $@

# The patched copy, and its unit on the release's netlist
$(ECO1_DIR)/synth.sums: $(ECO1_DIR)/tree.stamp $(ECO1_DIR)/units-release.stamp eco1-force
	$(call eco1_sums,$@,$(ECO1_DIR)/tree.sums $(ECO1_DIR)/units-release/dtx_top.units.v $(dtx_top_SDC) \
	  $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/eco_synth.tcl $(ECO1_SCRIPTS)/eco_graft.py,$(dtx_top_UNITS) $(SYNTH_EFFORT))

$(ECO1_DIR)/synth.stamp: $(ECO1_DIR)/synth.sums
	rm -rf $(ECO1_DIR)/units-changed
	$(call eco1_synthesize,$(ECO1_SOURCES),$(ECO1_DIR)/units-changed)
	mkdir -p $(ECO1_DIR)/synth
	python3 $(ECO1_SCRIPTS)/eco_graft.py --release-flat $(ECO1_RELEASE)/synth/dtx_top.v \
	  --release-units $(ECO1_DIR)/units-release/dtx_top.units.v \
	  --changed-units $(ECO1_DIR)/units-changed/dtx_top.units.v \
	  --path $(ECO1_UNIT) --out $(ECO1_DIR)/synth/dtx_top.v.new --report $(ECO1_DIR)/eco1_graft.txt
	$(call eco1_keep,$(ECO1_DIR)/synth/dtx_top.v)
	touch $@

$(ECO1_DIR)/synth/dtx_top.v: $(ECO1_DIR)/synth.stamp ;

# Every cell outside the unit must be the release's, and the unit's cells go
# to the patch that layout reads
$(ECO1_DIR)/eco1_patch.sums: $(ECO1_DIR)/synth/dtx_top.v eco1-force
	$(call eco1_sums,$@,$(ECO1_DIR)/synth/dtx_top.v $(ECO1_DIR)/release.stamp $(ECO1_SCRIPTS)/eco_unit.py,$(ECO1_UNIT))

$(ECO1_DIR)/eco1_patch.txt: $(ECO1_DIR)/eco1_patch.sums
	python3 $(ECO1_SCRIPTS)/eco_unit.py --release $(ECO1_RELEASE)/synth/dtx_top.v \
	  --new $(ECO1_DIR)/synth/dtx_top.v --unit $(ECO1_UNIT) --report $(ECO1_DIR)/eco1_outside.txt \
	  --patch $@.new --names $(ECO1_DIR)/eco1_release_cells.txt \
	  --drivers $(ECO1_DIR)/eco1_release_drivers.txt --pins $(ECO1_DIR)/eco1_release_pins.txt
	$(call eco1_keep,$@)

eco1-synth: $(ECO1_DIR)/eco1_patch.txt

# ------------------------------------------------------------------------------
# Physical ECO
# ------------------------------------------------------------------------------

ECO1_PLACE_DENSITY ?= 0.85
ECO1_SETUP_MARGIN  ?= 30

# Unit swap, placement of the new cells, clock, scan and border nets
$(ECO1_DIR)/eco1_1_place.sums: $(ECO1_DIR)/eco1_patch.txt eco1-force
	$(call eco1_sums,$@,$(ECO1_DIR)/eco1_patch.txt $(ECO1_DIR)/eco1_release_drivers.txt \
	  $(ECO1_DIR)/eco1_release_pins.txt $(ECO1_DIR)/release.stamp \
	  $(ECO1_SCRIPTS)/eco1_unit.tcl \
	  $(FLOW_DIR)/dtx_top/config.mk,$(ECO1_PLACE_DENSITY))

$(ECO1_DIR)/eco1_1_place.odb: $(ECO1_DIR)/eco1_1_place.sums
	mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports $(ECO1_DIR)/objects
	$(call eco1_orfs) run RUN_SCRIPT=$(ECO1_SCRIPTS)/eco1_unit.tcl RUN_LOG_NAME_STEM=eco1_1_place \
	  ECO_START_ODB=../dtx_top/6_final.odb ECO_START_SDC=../dtx_top/6_final.sdc \
	  ECO_UNIT=$(ECO1_UNIT) ECO_DIR=$(ECO1_DIR) ECO_PATCH=$(ECO1_DIR)/eco1_patch.txt \
	  ECO_NAMES=$(ECO1_DIR)/eco1_release_cells.txt ECO_DRIVERS=$(ECO1_DIR)/eco1_release_drivers.txt \
	  ECO_PINS=$(ECO1_DIR)/eco1_release_pins.txt \
	  ECO_PLACE_DENSITY=$(ECO1_PLACE_DENSITY)
	test -f $@

# Repair of the touched logic, legalization of new cells and routing of the
# touched nets
$(ECO1_DIR)/eco1_2_route.sums: $(ECO1_DIR)/eco1_1_place.odb eco1-force
	$(call eco1_sums,$@,$(addprefix $(ECO1_DIR)/,eco1_1_place.odb eco1_1_place.sdc eco1_cells.csv eco1_touched_nets.txt) \
	  $(ECO1_SCRIPTS)/eco1_route.tcl $(FLOW_DIR)/dtx_top/config.mk $(dtx_top_SDC),$(ECO1_SETUP_MARGIN))

$(ECO1_DIR)/eco1_2_route.odb: $(ECO1_DIR)/eco1_2_route.sums
	$(call eco1_orfs) run RUN_SCRIPT=$(ECO1_SCRIPTS)/eco1_route.tcl RUN_LOG_NAME_STEM=eco1_2_route \
	  ECO_DIR=$(ECO1_DIR) ECO_UNIT=$(ECO1_UNIT) ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN)
	test -f $@

# Fill, and the stock final report, netlist, parasitics and GDS. The GDS
# takes in the lane's, so the lane's GDS is an input of the stage: a lane
# rebuilt with other shapes but the same abstract leaves the routed top as it
# was, and must still reach the top's GDS.
$(ECO1_DIR)/6_final.sums: $(ECO1_DIR)/eco1_2_route.odb eco1-force
	$(call eco1_sums,$@,$(addprefix $(ECO1_DIR)/,eco1_2_route.odb eco1_2_route.sdc eco1_fill_places.txt \
	  eco1_start_places.txt eco1_cells.csv eco1_routed_nets.txt) $(ECO1_SCRIPTS)/eco1_fill.tcl \
	  $(FLOW_DIR)/scripts/top_final.tcl $(FLOW_DIR)/dtx_top/config.mk $(FLOW_BUILD)/dtx_lane/final/dtx_lane.gds,)

$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/6_final.sums
	$(call eco1_orfs) run RUN_SCRIPT=$(ECO1_SCRIPTS)/eco1_fill.tcl RUN_LOG_NAME_STEM=eco1_3_fill \
	  ECO_DIR=$(ECO1_DIR) ECO_UNIT=$(ECO1_UNIT)
	cp $(ECO1_DIR)/6_1_fill.sdc $(ECO1_DIR)/6_final.sdc
	$(call eco1_orfs) do-6_report
	$(call eco1_orfs) do-gds

$(ECO1_DIR)/final/dtx_top.gds: $(ECO1_DIR)/6_final.odb
	mkdir -p $(ECO1_DIR)/final
	for kind in def v spef sdc odb; do \
	  cp $(ECO1_DIR)/6_final.$$kind $(ECO1_DIR)/final/dtx_top.$$kind || exit 1; \
	done
	cp $(ECO1_DIR)/6_final.gds $@
	cat $(ECO1_DIR)/eco1_record.txt

eco1: $(ECO1_DIR)/final/dtx_top.gds

# Scan flush and the clock tree on the changed top
eco1-checks: $(ECO1_DIR)/final/dtx_top.gds
	status=0; \
	scripts/scan_flush.sh $(ECO1_DIR)/final/dtx_top.v 72 build/dtx_lane/final/dtx_lane.v || status=1; \
	LEVEL=dtx_top NETLISTS="build/dtx_lane/final/dtx_lane.v $(ECO1_DIR)/final/dtx_top.v" \
	  SPEF=$(ECO1_DIR)/final/dtx_top.spef $(STA) scripts/clock_tree.tcl || status=1; \
	exit $$status
