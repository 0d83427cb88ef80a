# ==============================================================================
# Makefile  Build, check and sign off Biella-DTX
# ==============================================================================

SHELL   := /bin/bash
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LEVELS  := dtx_lane dtx_top

# make signoff builds every level at eight threads, the count of the runs that
# runs/signoff.csv records, unless THREADS is given. The count is exported, so
# that every make that it calls takes it too.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
THREADS ?= 8
export THREADS
endif
THREADS ?= 6
SIGNOFF ?= signoff

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/g1600.mk
include flow/g1600_top.mk
include eco/eco1.mk
include tests/cdc/cdc.mk
include flow/shift_cover.mk

.PHONY: all model vectors function early floorplan-checks checks ci signoff handoff check-views generated-docs \
        final-checks-dtx_lane final-checks-dtx_top final-checks-eco1 latency
all: final-dtx_lane abstract-dtx_lane final-dtx_top

# ------------------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------------------

model:
	python3 model/test_model.py
	python3 model/convergence.py

# The committed vectors must be what their generators write today
vectors:
	python3 tests/cases/gen_lane.py --out build/vectors/lane
	python3 tests/cases/gen_top.py --out build/vectors/top
	diff -r tests/cases/lane build/vectors/lane
	diff -r tests/cases/top build/vectors/top

# ------------------------------------------------------------------------------
# Fractional-lag sweep
# ------------------------------------------------------------------------------

# Release 1.0's model and the ECO's, on true delays 20 to 20.9375 samples in
# sixteenths and the full-band case at 20.3, each with every fixed d8 too
SWEEP_DIR    := build/lag_sweep
SWEEP_DELAYS := $(shell python3 -c "print(','.join(str(20 + k / 16) for k in range(16)) + ',20.3')")
SWEEP        := python3 model/lag_sweep.py --fixed --jobs $(THREADS) --delays $(SWEEP_DELAYS)

.PHONY: lag-sweep full-band-release full-band-eco1
lag-sweep: eco1-tree
	mkdir -p $(SWEEP_DIR)
	$(SWEEP) --csv $(SWEEP_DIR)/release.csv > $(SWEEP_DIR)/release.txt
	$(SWEEP) --model $(ECO1_TREE)/model --csv $(SWEEP_DIR)/eco1.csv > $(SWEEP_DIR)/eco1.txt
	python3 model/sweep_compare.py --release $(SWEEP_DIR)/release.csv --changed $(SWEEP_DIR)/eco1.csv \
	  --rst $(SWEEP_DIR)/lag_sweep.rst

# The full-band case alone: release 1.0 misses it, the ECO must pass it
full-band-release:
	python3 model/lag_sweep.py --bands 0.4 --delays 20.3 --require-db -19 --jobs 1

full-band-eco1: eco1-tree
	python3 model/lag_sweep.py --model $(ECO1_TREE)/model --bands 0.4 --delays 20.3 --require-db -19 --jobs 1

# ------------------------------------------------------------------------------
# Function: design, bench, coverage and mutants
# ------------------------------------------------------------------------------

define function_rules
.PHONY: function-$1
function-$1:
	$(SIGNOFF) run signoff/$1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/$1-function
endef
$(foreach level,$(LEVELS),$(eval $(call function_rules,$(level))))
function: $(addprefix function-,$(LEVELS))

# ------------------------------------------------------------------------------
# Early sign-off of the placed levels
# ------------------------------------------------------------------------------

define early_rules
.PHONY: early-$1
early-$1: $(FLOW_BUILD)/$1/3_place.odb
	$(SIGNOFF) run signoff/$1.toml --early $(FLOW_BUILD)/$1/3_place.def -j $(THREADS) \
	  --out build/signoff/$1-early
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))
early: $(addprefix early-,$(LEVELS))

floorplan-checks: $(addprefix check-floorplan-,$(LEVELS))

# ------------------------------------------------------------------------------
# Routed levels: legality, constraints and slack
# ------------------------------------------------------------------------------

ROUTED_CHECKS := lock,placement,macros,grid,routing,corners,parasitics,slack,sdc,constrained,exceptions

define routed_rules
.PHONY: routed-$1
routed-$1:
	$(SIGNOFF) run signoff/$1.toml --only $(ROUTED_CHECKS) -j $(THREADS) --out build/signoff/$1-routed
endef
$(foreach level,$(LEVELS),$(eval $(call routed_rules,$(level))))

# The ECO's top: its function on the patched copy, and its routed checks with
# the frozen comparison
.PHONY: function-eco1 routed-eco1
function-eco1: eco1-tree
	$(SIGNOFF) run signoff/dtx_top_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/eco1-function

routed-eco1: eco1
	$(SIGNOFF) run signoff/dtx_top_eco1.toml --only $(ROUTED_CHECKS),frozen -j $(THREADS) \
	  --out build/signoff/eco1-routed

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

checks:
	scripts/four_state.sh dtx_lane
	scripts/four_state.sh dtx_top
	scripts/latency.sh
	$(MAKE) --no-print-directory cdc-status

four-state-%:
	scripts/four_state.sh $*

# On the routed levels. Each target names the routed files that its checks
# read, so that it builds them first from an empty build folder.
STA ?= sta -no_init -exit

final-checks-dtx_lane: $(FLOW_BUILD)/dtx_lane/final/dtx_lane.gds
	status=0; \
	scripts/four_state.sh dtx_lane final || status=1; \
	scripts/slvt_share.py --level dtx_lane || status=1; \
	LEVEL=dtx_lane $(STA) scripts/clock_tree.tcl || status=1; \
	scripts/scan_flush.sh build/dtx_lane/final/dtx_lane.v 16 || status=1; \
	scripts/idle_power.sh dtx_lane || status=1; \
	exit $$status

# Every check runs, and the target fails if any of them fails
final-checks-dtx_top: $(FLOW_BUILD)/dtx_lane/final/dtx_lane.gds $(FLOW_BUILD)/dtx_top/final/dtx_top.gds
	status=0; \
	scripts/four_state.sh dtx_top final || status=1; \
	scripts/slvt_share.py --level dtx_top || status=1; \
	LEVEL=dtx_top $(STA) scripts/clock_tree.tcl || status=1; \
	SDC_FUNC=constraints/dtx_top.flat.func.sdc SDC_SHIFT=constraints/dtx_top.flat.shift.sdc \
	  $(STA) scripts/flat_timing.tcl || status=1; \
	scripts/scan_flush.sh build/dtx_top/final/dtx_top.v 72 build/dtx_lane/final/dtx_lane.v || status=1; \
	scripts/idle_power.sh dtx_top || status=1; \
	exit $$status

# On the ECO's routed top, with release 1.0's lane
ECO1_FINAL    := build/eco1/final
ECO1_NETLISTS := build/dtx_lane/final/dtx_lane.v $(ECO1_FINAL)/dtx_top.v

final-checks-eco1: $(ECO1_DIR)/final/dtx_top.gds
	status=0; \
	scripts/four_state.sh dtx_top $(ECO1_NETLISTS) || status=1; \
	scripts/slvt_share.py --level dtx_top $(ECO1_FINAL)/dtx_top.def || status=1; \
	LEVEL=dtx_top NETLISTS="$(ECO1_NETLISTS)" SPEF=$(ECO1_FINAL)/dtx_top.spef REPORT_DIR=build/eco1/clock_tree \
	  $(STA) scripts/clock_tree.tcl || status=1; \
	NETLISTS="$(ECO1_NETLISTS)" SPEF=$(ECO1_FINAL)/dtx_top.spef REPORT_DIR=build/eco1/flat \
	  SDC_FUNC=constraints/dtx_top.flat.func.sdc SDC_SHIFT=constraints/dtx_top.flat.shift.sdc \
	  $(STA) scripts/flat_timing.tcl || status=1; \
	scripts/scan_flush.sh $(ECO1_FINAL)/dtx_top.v 72 build/dtx_lane/final/dtx_lane.v || status=1; \
	NETLISTS="$(ECO1_NETLISTS)" SPEF=$(ECO1_FINAL)/dtx_top.spef scripts/idle_power.sh dtx_top || status=1; \
	$(MAKE) --no-print-directory miter-eco1 || status=1; \
	$(MAKE) --no-print-directory equiv-eco1-synth || status=1; \
	$(MAKE) --no-print-directory equiv-eco1 || status=1; \
	exit $$status

# The ECO'd top against the ECO's synthesized netlist, cut at the registers
# and macros and compared as one combinational miter (scan held off)
MITER_LIBS = CELL_LIBS='$(SLOW_CELL_LIBS)' \
  BLOCK_LIBS='$(foreach macro,$(dtx_top_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib) $(dtx_top_BLOCK_LIBS)'

.PHONY: miter-eco1 miter-fault
miter-eco1: eco1
	$(MITER_LIBS) scripts/netlist_miter.sh build/eco1/synth/dtx_top.v $(ECO1_FINAL)/dtx_top.v build/miter/eco1

# The comparison must find one gate of the synthesized netlist changed from
# AND to OR; a pass or an error fails here
miter-fault: eco1
	mkdir -p build/miter
	sed -E '0,/ AND2x2_ASAP7_75t_(R|L|SL) /s// OR2x2_ASAP7_75t_\1 /' $(ECO1_FINAL)/dtx_top.v > build/miter/changed.v
	! cmp -s $(ECO1_FINAL)/dtx_top.v build/miter/changed.v
	$(MITER_LIBS) scripts/netlist_miter.sh build/eco1/synth/dtx_top.v build/miter/changed.v build/miter/fault; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "miter-fault: the changed gate was found"; \
	else echo "miter-fault: the comparison ended with exit $$status, not 1"; exit 1; fi

# On the grade's top, with the grade's lanes inside it. The benches that take
# a period run with every lclk at 625 ps.
G1600_CHECK_FINAL    := $(patsubst $(ROOT)/%,%,$(G1600_TOP)/final)
G1600_CHECK_LANE     := $(patsubst $(ROOT)/%,%,$(G1600_TOP_LANE)/final/dtx_lane.v)
G1600_CHECK_NETLISTS := $(G1600_CHECK_LANE) $(G1600_CHECK_FINAL)/dtx_top.v
G1600_CHECK_LCLK_NS  := 0.625

# The grade's top: its function at lclk 625 ps on the ECO's patched copy, and
# the routed checks of both grade levels
.PHONY: function-dtx_top_1600 routed-g1600-lane routed-g1600-top
function-dtx_top_1600: eco1-tree
	$(SIGNOFF) run signoff/dtx_top_1600.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/dtx_top_1600-function

routed-g1600-lane:
	$(SIGNOFF) run signoff/dtx_lane_1600.toml --only $(ROUTED_CHECKS) -j $(THREADS) \
	  --out build/signoff/dtx_lane_1600-routed

routed-g1600-top:
	$(SIGNOFF) run signoff/dtx_top_1600.toml --only $(ROUTED_CHECKS),frozen -j $(THREADS) \
	  --out build/signoff/dtx_top_1600-routed

# The grade's layout is brought up to date at its pinned thread count first
# (g1600-layout under Hand-off)
.PHONY: final-checks-g1600-top dac-paths-g1600-top miter-g1600-top
final-checks-g1600-top: g1600-layout
	status=0; \
	$(MAKE) --no-print-directory layout-checks-g1600-top || status=1; \
	LCLK_NS=$(G1600_CHECK_LCLK_NS) NETLISTS="$(G1600_CHECK_NETLISTS)" SPEF=$(G1600_CHECK_FINAL)/dtx_top.spef \
	  SDC=constraints/dtx_top_1600.func.sdc scripts/idle_power.sh dtx_top || status=1; \
	exit $$status

# The same without idle power, whose gate-level workload run takes most of the
# time, for CI
.PHONY: layout-checks-g1600-top
layout-checks-g1600-top:
	status=0; \
	LCLK_NS=$(G1600_CHECK_LCLK_NS) scripts/four_state.sh dtx_top $(G1600_CHECK_NETLISTS) || status=1; \
	scripts/slvt_share.py --level dtx_top $(G1600_CHECK_FINAL)/dtx_top.def || status=1; \
	LEVEL=dtx_top NETLISTS="$(G1600_CHECK_NETLISTS)" SPEF=$(G1600_CHECK_FINAL)/dtx_top.spef \
	  LANE_SPEF=$(G1600_TOP_LANE)/final/dtx_lane.spef SDC=constraints/dtx_top_1600.flat.func.sdc \
	  REPORT_DIR=$(G1600_TOP)/clock_tree $(STA) scripts/clock_tree.tcl || status=1; \
	NETLISTS="$(G1600_CHECK_NETLISTS)" SPEF=$(G1600_CHECK_FINAL)/dtx_top.spef \
	  LANE_SPEF=$(G1600_TOP_LANE)/final/dtx_lane.spef REPORT_DIR=$(G1600_TOP)/flat \
	  SDC_FUNC=constraints/dtx_top_1600.flat.func.sdc SDC_SHIFT=constraints/dtx_top.flat.shift.sdc \
	  $(STA) scripts/flat_timing.tcl || status=1; \
	scripts/scan_flush.sh $(G1600_CHECK_FINAL)/dtx_top.v 72 $(G1600_CHECK_LANE) || status=1; \
	$(MAKE) --no-print-directory miter-g1600-top || status=1; \
	$(MAKE) --no-print-directory equiv-g1600-top || status=1; \
	exit $$status

# The four RF-DAC paths of the grade's top, flat from each lclkN pin through
# the lane's output register to the dacN pins, split at the lanes' pins
dac-paths-g1600-top: $(G1600_TOP)/final/dtx_top.gds
	for corner in SS FF; do \
	  CORNER=$$corner NETLISTS="$(G1600_CHECK_NETLISTS)" SPEF=$(G1600_CHECK_FINAL)/dtx_top.spef \
	    LANE_SPEF=$(G1600_TOP_LANE)/final/dtx_lane.spef SDC=constraints/dtx_top_1600.flat.func.sdc \
	    REPORT_DIR=$(G1600_TOP)/dac_paths $(STA) scripts/dac_paths.tcl || exit 1; \
	done

# The grade's top against the ECO's synthesized netlist, which its layout
# started from, with the grade lane's pins
miter-g1600-top: $(G1600_TOP)/final/dtx_top.gds
	CELL_LIBS='$(SLOW_CELL_LIBS)' \
	BLOCK_LIBS='$(foreach macro,$(dtx_top_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib) $(G1600_TOP_VIEWS)/dtx_lane_slow.lib' \
	  scripts/netlist_miter.sh build/eco1/synth/dtx_top.v $(G1600_CHECK_FINAL)/dtx_top.v build/miter/g1600-top

latency:
	scripts/latency.sh

# ------------------------------------------------------------------------------
# Own checks of the 1.6 GHz grade
# ------------------------------------------------------------------------------

# The grade's lane at lclk 625 ps, on its own routed files. G1600_LANE_FINAL
# may name other files of the same level, for a check of the scripts alone.
G1600_LCLK_NS       := 0.625
G1600_LANE_SDC_FUNC := constraints/dtx_lane_1600.func.sdc
G1600_LANE_FINAL    ?= build/g1600/dtx_lane/final

.PHONY: check-floorplan-g1600-lane final-checks-g1600-lane latency-g1600 four-state-g1600

# Design, bench, coverage and mutants at lclk 625 ps
$(eval $(call function_rules,dtx_lane_1600))

# The placed lane against the release's die, core, pins, tables and keep-outs
G1600_LANE_PLACED ?= $(G1600_LANE)/3_place.def

check-floorplan-g1600-lane:
	LEVEL=dtx_lane_1600 DEF=$(G1600_LANE_PLACED) RELEASE_DEF=$(FLOW_BUILD)/dtx_lane/3_place.def \
	CONFIG='$(FLOW_DIR)/dtx_lane/config.mk $(FLOW_DIR)/dtx_lane_1600/config.mk' \
	LEFS='$(dtx_lane_LEFS)' $(CHECK_SHELL) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# The grade's own lane is brought up to date first at the grade's thread
# count, and files named by G1600_LANE_FINAL are taken as they are
G1600_LANE_LAYOUT := $(if $(filter build/g1600/dtx_lane/final,$(G1600_LANE_FINAL)),g1600-lane-layout)

.PHONY: g1600-lane-layout
g1600-lane-layout:
	$(MAKE) --no-print-directory g1600-lane THREADS=$(G1600_THREADS)

final-checks-g1600-lane: $(G1600_LANE_LAYOUT)
	status=0; \
	LCLK_NS=$(G1600_LCLK_NS) scripts/four_state.sh dtx_lane $(G1600_LANE_FINAL)/dtx_lane.v || status=1; \
	scripts/slvt_share.py --level dtx_lane $(G1600_LANE_FINAL)/dtx_lane.def || status=1; \
	LEVEL=dtx_lane NETLISTS=$(G1600_LANE_FINAL)/dtx_lane.v SPEF=$(G1600_LANE_FINAL)/dtx_lane.spef \
	  SDC=$(G1600_LANE_SDC_FUNC) $(STA) scripts/clock_tree.tcl || status=1; \
	scripts/scan_flush.sh $(G1600_LANE_FINAL)/dtx_lane.v 16 || status=1; \
	LCLK_NS=$(G1600_LCLK_NS) NETLISTS=$(G1600_LANE_FINAL)/dtx_lane.v SPEF=$(G1600_LANE_FINAL)/dtx_lane.spef \
	  SDC=$(G1600_LANE_SDC_FUNC) scripts/idle_power.sh dtx_lane || status=1; \
	exit $$status

latency-g1600:
	LCLK_NS=$(G1600_LCLK_NS) scripts/latency.sh

four-state-g1600:
	status=0; \
	LCLK_NS=$(G1600_LCLK_NS) scripts/four_state.sh dtx_lane || status=1; \
	LCLK_NS=$(G1600_LCLK_NS) scripts/four_state.sh dtx_top || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Released top
# ------------------------------------------------------------------------------

# Release 1.1 hands off the ECO'd top with release 1.0's lane. TOP_RESULTS is
# the results folder of the top that is handed off, with its copies in final/,
# and TOP_RESULTS=build/dtx_top gives release 1.0's top again.
TOP_RESULTS ?= $(ECO1_DIR)
override TOP_RESULTS := $(abspath $(TOP_RESULTS))
TOP_FINAL    := $(TOP_RESULTS)/final
TOP_NETLISTS := $(FLOW_BUILD)/dtx_lane/final/dtx_lane.v $(TOP_FINAL)/dtx_top.v
DOC_DIR      ?= doc

# The stock flow on the top's settings, in the released top's folders
top_orfs = $(call orfs,dtx_top) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_RESULTS)/logs \
           REPORTS_DIR=$(TOP_RESULTS)/reports OBJECTS_DIR=$(TOP_RESULTS)/objects

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The top's own timing views carry the RF-DAC outputs against each lclkN pin,
# which is the view that the RF-DAC integration times against. Each corner is
# written in a session of its own, from constraints without a driving cell.
# The layout never times the top at typical, so its libraries are named here
# for the typical view alone, which is for reference only.
TOP_VIEW_DIR     := $(TOP_RESULTS)/views
TOP_CORNERS      := slow fast typical
TOP_VIEWS        := $(TOP_VIEW_DIR)/dtx_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEW_DIR)/dtx_top_$(corner).lib)
TOP_VIEW_INPUTS  := $(addprefix $(TOP_RESULTS)/6_final.,odb spef sdc) $(LANE_VIEW_DIR)/dtx_lane_typical.lib \
                    $(FLOW_DIR)/dtx_top/config.mk
TOP_TYPICAL_LIBS  = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(LANE_VIEW_DIR)/dtx_lane_typical.lib

.PHONY: views-force
views-force: ;

# Checksums of the views' inputs, kept while they stay the same, so that the
# three sessions run again when an input's content changes, not its date
$(TOP_VIEW_DIR)/inputs.sums: $(TOP_RESULTS)/6_final.odb $(LANE_VIEW_DIR)/dtx_lane_typical.lib views-force
	mkdir -p $(TOP_VIEW_DIR)
	{ sha256sum $(TOP_VIEW_INPUTS) && echo '$(TOP_CORNERS)'; } > $@.new || { rm -f $@.new; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_VIEWS) &: $(TOP_VIEW_DIR)/inputs.sums
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final_views.odb
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final_views.spef
	grep -v '^set_driving_cell' $(TOP_RESULTS)/6_final.sdc > $(TOP_RESULTS)/6_final_views.sdc
	for corner in $(TOP_CORNERS); do \
	  $(top_orfs) do-generate_abstract ABSTRACT_SOURCE=6_final_views CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' || exit 1; \
	  mv $(TOP_RESULTS)/dtx_top_$$corner.lib $(TOP_VIEW_DIR)/; \
	done
	mv $(TOP_RESULTS)/dtx_top.lef $(TOP_VIEW_DIR)/

.PHONY: top-views
top-views: $(TOP_VIEWS)

# The grade's top takes its views the same way, from its own results folder
# with the grade lane's views in place. Its RF-DAC views come from the grade's
# flow rules.
G1600_TOP_CORNERS      := slow fast typical
G1600_TOP_VIEW_FILES   := $(G1600_VIEW_DIR)/dtx_top.lef \
                          $(foreach corner,$(G1600_TOP_CORNERS),$(G1600_VIEW_DIR)/dtx_top_$(corner).lib)
G1600_TOP_VIEW_INPUTS  := $(addprefix $(G1600_TOP)/6_final.,odb spef sdc) $(G1600_TOP_LANE_FILES) \
                          $(G1600_TOP_VIEWS)/dtx_lane_typical.lib $(FLOW_DIR)/dtx_top/config.mk
G1600_TOP_TYPICAL_LIBS  = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(G1600_TOP_VIEWS)/dtx_lane_typical.lib

# The grade's databases are read here, never made, since they are built with
# a pinned thread count (g1600-layout below)
$(G1600_VIEW_DIR)/inputs.sums: views-force
	mkdir -p $(G1600_VIEW_DIR)
	{ sha256sum $(G1600_TOP_VIEW_INPUTS) && echo '$(G1600_TOP_CORNERS)'; } > $@.new || { rm -f $@.new; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(G1600_TOP_VIEW_FILES) &: $(G1600_VIEW_DIR)/inputs.sums
	cp $(G1600_TOP)/6_final.odb $(G1600_TOP)/6_final_views.odb
	cp $(G1600_TOP)/6_final.spef $(G1600_TOP)/6_final_views.spef
	grep -v '^set_driving_cell' $(G1600_TOP)/6_final.sdc > $(G1600_TOP)/6_final_views.sdc
	for corner in $(G1600_TOP_CORNERS); do \
	  $(g1600_top_orfs) do-generate_abstract ABSTRACT_SOURCE=6_final_views CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$(G1600_TOP_TYPICAL_LIBS)' || exit 1; \
	  mv $(G1600_TOP)/dtx_top_$$corner.lib $(G1600_VIEW_DIR)/; \
	done
	mv $(G1600_TOP)/dtx_top.lef $(G1600_VIEW_DIR)/

.PHONY: g1600-top-views
g1600-top-views: $(G1600_TOP_VIEW_FILES)

# ------------------------------------------------------------------------------
# RF-DAC timing view
# ------------------------------------------------------------------------------

# The RF-DAC outputs are timed flat from each lclkN pin, one corner a session,
# and the view carries the arrivals that the routed block delivers. The typical
# view is for reference only.
RFDAC_CORNERS := slow fast typical
RFDAC_VIEWS   := $(foreach corner,$(RFDAC_CORNERS),$(TOP_VIEW_DIR)/dtx_top_rfdac_$(corner).lib)
COMMIT        ?= $(shell git rev-parse --short HEAD)

$(TOP_VIEW_DIR)/dtx_top_rfdac_%.lib: $(FLOW_BUILD)/dtx_lane/final/dtx_lane.gds $(TOP_FINAL)/dtx_top.gds \
  scripts/rfdac_view.tcl scripts/spef_join.tcl constraints/dtx_top.flat.func.sdc constraints/dtx_top.func.sdc
	mkdir -p $(TOP_VIEW_DIR)
	CORNER=$* NETLISTS="$(TOP_NETLISTS)" SPEF=$(TOP_FINAL)/dtx_top.spef VIEW_DIR=$(TOP_VIEW_DIR) \
	  REPORT_DIR=$(TOP_RESULTS)/rfdac COMMIT=$(COMMIT) $(STA) scripts/rfdac_view.tcl

.PHONY: rfdac-view rfdac-doc
rfdac-view: $(RFDAC_VIEWS)

# RUN names the sign-off run whose databases the document records
rfdac-doc: rfdac-view
	$(if $(RUN),,$(error RUN names the run that the document records))
	python3 scripts/rfdac_table.py \
	  $(foreach corner,$(RFDAC_CORNERS),--$(corner) $(TOP_VIEW_DIR)/dtx_top_rfdac_$(corner).csv) \
	  --run $(RUN) --commit $(COMMIT) --out $(DOC_DIR)/rfdac_timing.rst

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

# Every port of the top is timed flat and reported by pin group, setup at the
# slow corner and hold at the fast one, each mode and corner in a session of
# its own.
PORT_SLACK_DIR      ?= $(TOP_RESULTS)/port_slacks
PORT_SLACK_SESSIONS := func_slow func_fast shift_slow shift_fast
PORT_SLACK_TABLES   := $(foreach session,$(PORT_SLACK_SESSIONS),$(PORT_SLACK_DIR)/dtx_top_port_slacks_$(session).csv)

$(PORT_SLACK_DIR)/dtx_top_port_slacks_%.csv: $(FLOW_BUILD)/dtx_lane/final/dtx_lane.gds $(TOP_FINAL)/dtx_top.gds \
  scripts/port_slacks.tcl scripts/spef_join.tcl \
  constraints/dtx_top.flat.func.sdc constraints/dtx_top.func.sdc \
  constraints/dtx_top.flat.shift.sdc constraints/dtx_top.shift.sdc
	mkdir -p $(PORT_SLACK_DIR)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) THREADS=1 \
	  NETLISTS="$(TOP_NETLISTS)" SPEF=$(TOP_FINAL)/dtx_top.spef \
	  REPORT_DIR=$(PORT_SLACK_DIR) COMMIT=$(COMMIT) $(STA) scripts/port_slacks.tcl

.PHONY: port-slacks port-slacks-doc
port-slacks: $(PORT_SLACK_TABLES)

# RUN names the sign-off run whose databases the document records
port-slacks-doc: port-slacks
	$(if $(RUN),,$(error RUN names the run that the document records))
	python3 scripts/port_slacks.py \
	  --slow $(PORT_SLACK_DIR)/dtx_top_port_slacks_func_slow.csv \
	  --fast $(PORT_SLACK_DIR)/dtx_top_port_slacks_func_fast.csv \
	  --shift-slow $(PORT_SLACK_DIR)/dtx_top_port_slacks_shift_slow.csv \
	  --shift-fast $(PORT_SLACK_DIR)/dtx_top_port_slacks_shift_fast.csv \
	  --run $(RUN) --commit $(COMMIT) --out $(DOC_DIR)/port_slacks.rst

# The grade's top with the grade's lanes, timed flat with the grade's
# functional constraints and the release's shift constraints, as its
# sign-off configuration names them
G1600_PORT_SLACK_DIR       := $(G1600_TOP)/port_slacks
G1600_PORT_SLACK_SDC_func  := $(G1600_FLAT_FUNC)
G1600_PORT_SLACK_SDC_shift := constraints/dtx_top.flat.shift.sdc
G1600_PORT_SLACK_TABLES    := $(foreach session,$(PORT_SLACK_SESSIONS),\
                                $(G1600_PORT_SLACK_DIR)/dtx_top_port_slacks_$(session).csv)

$(G1600_PORT_SLACK_DIR)/dtx_top_port_slacks_%.csv: $(G1600_LANE)/final/dtx_lane.gds \
  $(G1600_TOP_FINAL)/dtx_top.gds scripts/port_slacks.tcl scripts/spef_join.tcl \
  $(G1600_FLAT_FUNC) constraints/dtx_top_1600.func.sdc constraints/dtx_top.flat.shift.sdc constraints/dtx_top.shift.sdc
	mkdir -p $(G1600_PORT_SLACK_DIR)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) THREADS=1 \
	  NETLISTS="$(G1600_NETLISTS)" SPEF=$(G1600_TOP_FINAL)/dtx_top.spef \
	  LANE_SPEF=$(G1600_LANE)/final/dtx_lane.spef \
	  SDC=$(G1600_PORT_SLACK_SDC_$(word 1,$(subst _, ,$*))) \
	  REPORT_DIR=$(G1600_PORT_SLACK_DIR) COMMIT=$(COMMIT) $(STA) scripts/port_slacks.tcl

.PHONY: port-slacks-g1600 port-slacks-doc-g1600
port-slacks-g1600: $(G1600_PORT_SLACK_TABLES)

# RUN names the sign-off run whose databases the document records
port-slacks-doc-g1600: port-slacks-g1600
	$(if $(RUN),,$(error RUN names the run that the document records))
	python3 scripts/port_slacks.py \
	  --slow $(G1600_PORT_SLACK_DIR)/dtx_top_port_slacks_func_slow.csv \
	  --fast $(G1600_PORT_SLACK_DIR)/dtx_top_port_slacks_func_fast.csv \
	  --shift-slow $(G1600_PORT_SLACK_DIR)/dtx_top_port_slacks_shift_slow.csv \
	  --shift-fast $(G1600_PORT_SLACK_DIR)/dtx_top_port_slacks_shift_fast.csv \
	  --run $(RUN) --commit $(COMMIT) --title "Port Slacks, 1.6 GHz Grade" \
	  --out $(DOC_DIR)/port_slacks_1600.rst

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# Standard-cell power of one sign-off folder by group, unit and threshold,
# from its power check's own inputs: what-ifs at TT, leakage and slack at SS.
# The two sessions are independent, so make -j2 runs them side by side.
# REPAIR_MARGINS takes LEVEL=CURRENT[:LOWER], the level's setup repair margin
# and one to try, in ps.
SIGNOFF_OUT    ?= build/signoff/dtx_lane_1600
BREAKDOWN_OUT  ?= build/power/$(notdir $(SIGNOFF_OUT))
BREAKDOWN_RST  ?= $(BREAKDOWN_OUT)/breakdown.rst
BREAKDOWN_ROOT ?= build/power
REPAIR_MARGINS ?=

# The breakdown reads a sign-off run's own power check, which only the
# sign-off command writes (make signoff), so a folder without it stops here
$(SIGNOFF_OUT)/power/instances.tsv:
	@echo "power-breakdown: $(SIGNOFF_OUT) holds no power check; make signoff writes it" >&2
	@exit 1

$(BREAKDOWN_OUT)/%.tsv: $(SIGNOFF_OUT)/power/instances.tsv scripts/power_breakdown.tcl
	mkdir -p $(BREAKDOWN_OUT)
	SIGNOFF_OUT=$(SIGNOFF_OUT) TABLE=$@.new CORNER=$* \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl > $(BREAKDOWN_OUT)/$*.log 2>&1 \
	  || { tail -3 $(BREAKDOWN_OUT)/$*.log; exit 1; }
	mv $@.new $@

.PHONY: power-breakdown power-breakdown-record
power-breakdown: $(BREAKDOWN_OUT)/TT.tsv $(BREAKDOWN_OUT)/SS.tsv
	python3 scripts/power_breakdown.py $(BREAKDOWN_OUT) $(addprefix --margin ,$(REPAIR_MARGINS)) \
	  --out $(BREAKDOWN_RST)

# RUN names the sign-off run whose grade lane and top the record breaks down.
# The margin lever tries the release lane's repair margin on the grade's.
setup_margin = $(shell sed -n 's/^export SETUP_SLACK_MARGIN *= *//p' $(FLOW_DIR)/$(1)/config.mk)

power-breakdown-record:
	$(if $(RUN),,$(error RUN names the sign-off run that the record breaks down))
	for level in dtx_lane_1600 dtx_top_1600; do \
	  $(MAKE) --no-print-directory $(BREAKDOWN_ROOT)/$$level/TT.tsv $(BREAKDOWN_ROOT)/$$level/SS.tsv \
	    SIGNOFF_OUT=build/signoff/$$level BREAKDOWN_OUT=$(BREAKDOWN_ROOT)/$$level || exit 1; \
	done
	python3 scripts/power_breakdown.py $(BREAKDOWN_ROOT)/dtx_lane_1600 $(BREAKDOWN_ROOT)/dtx_top_1600 \
	  --margin dtx_lane_1600=$(call setup_margin,dtx_lane_1600):$(call setup_margin,dtx_lane) \
	  --margin dtx_top_1600=$(G1600_TOP_SETUP_MARGIN) \
	  --run $(RUN) --command 'make power-breakdown-record RUN=$(RUN)' --out runs/power-breakdown-$(RUN).rst

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

HANDOFF ?= $(FLOW_BUILD)/handoff

handoff: final-dtx_lane abstract-dtx_lane $(TOP_FINAL)/dtx_top.gds $(TOP_VIEWS) $(RFDAC_VIEWS)
	mkdir -p $(addprefix $(HANDOFF)/,$(LEVELS))
	cp $(addprefix $(FLOW_BUILD)/dtx_lane/final/dtx_lane.,gds v spef def) $(HANDOFF)/dtx_lane/
	cp $(addprefix $(TOP_FINAL)/dtx_top.,gds v spef def) $(HANDOFF)/dtx_top/
	for level in $(LEVELS); do \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cp $(LANE_VIEW_DIR)/dtx_lane.lef $(LANE_VIEW_DIR)/dtx_lane_*.lib $(HANDOFF)/dtx_lane/
	cp $(TOP_VIEW_DIR)/dtx_top.lef $(TOP_VIEW_DIR)/dtx_top_*.lib $(HANDOFF)/dtx_top/
	ls -l $(HANDOFF)/*

# The 1.6 GHz grade's hand-off, in a folder of its own. Its layout depends on
# the thread count, so it is brought up to date at the sign-off's thread count
# first, and its views are then made from the files in a make of their own.
G1600_THREADS := 8
G1600_HANDOFF := $(HANDOFF)/g1600

.PHONY: g1600-layout g1600-views handoff-g1600
g1600-layout:
	$(MAKE) --no-print-directory g1600-lane g1600-top THREADS=$(G1600_THREADS)

g1600-views: $(G1600_TOP_VIEW_FILES) $(G1600_RFDAC_VIEWS)

handoff-g1600: g1600-layout
	$(MAKE) --no-print-directory g1600-views
	rm -rf $(addprefix $(G1600_HANDOFF)/,$(LEVELS))
	mkdir -p $(addprefix $(G1600_HANDOFF)/,$(LEVELS))
	cp $(addprefix $(G1600_LANE)/final/dtx_lane.,gds v spef def) $(G1600_HANDOFF)/dtx_lane/
	cp $(addprefix $(G1600_TOP_FINAL)/dtx_top.,gds v spef def) $(G1600_HANDOFF)/dtx_top/
	cp $(G1600_LANE_SDC_FUNC) $(G1600_HANDOFF)/dtx_lane/dtx_lane.func.sdc
	cp $(G1600_TOP_SDC) $(G1600_HANDOFF)/dtx_top/dtx_top.func.sdc
	for level in $(LEVELS); do \
	  cp constraints/$$level.shift.sdc $(G1600_HANDOFF)/$$level/ || exit 1; \
	done
	cp $(G1600_LANE)/views/dtx_lane.lef $(G1600_LANE)/views/dtx_lane_*.lib $(G1600_HANDOFF)/dtx_lane/
	cp $(G1600_VIEW_DIR)/dtx_top.lef $(G1600_VIEW_DIR)/dtx_top_*.lib $(G1600_HANDOFF)/dtx_top/
	ls -l $(G1600_HANDOFF)/*

# Every view of both grades is loaded in the tool that reads it and held to
# the files that each grade's sign-off configurations name, and the results
# are written under the commit that the views were built from. The script
# names that commit itself and leaves the generated documents out of its test
# of the working tree.
TOP_CONFIG := $(if $(filter $(ECO1_DIR),$(TOP_RESULTS)),signoff/dtx_top_eco1.toml,signoff/dtx_top.toml)

check-views: handoff handoff-g1600
	scripts/check_views.py --work $(FLOW_BUILD)/check_views --report $(DOC_DIR)/handoff_views.rst \
	  --grade "release 1.4" "Release 1.4" $(HANDOFF) signoff/dtx_lane.toml $(TOP_CONFIG) \
	  --grade "1.6 GHz" "1.6 GHz Grade" $(G1600_HANDOFF) signoff/dtx_lane_1600.toml signoff/dtx_top_1600.toml \
	  --jobs $(THREADS)

# Scan chains, outline, lane origins and pin groups, read from the routed
# netlists and the hand-off LEFs
.PHONY: integration-tables integration-tables-g1600
integration-tables: handoff
	python3 scripts/integration_tables.py $(COMMIT) --top $(patsubst $(ROOT)/%,%,$(TOP_RESULTS)) \
	  --out $(DOC_DIR)/integration_tables.rst

# The grade's tables go to section 13 of the integration notes
integration-tables-g1600: g1600-top-views
	python3 scripts/integration_tables.py $(COMMIT) --build $(patsubst $(ROOT)/%,%,$(G1600_BUILD)) \
	  --top $(patsubst $(ROOT)/%,%,$(G1600_TOP)) --section 13 --out $(DOC_DIR)/integration_tables_1600.rst

# Unit pictures of both levels into the documents. The ECO'd top is drawn
# from its own final folder.
ifneq ($(TOP_RESULTS),$(FLOW_BUILD)/dtx_top)
$(TOP_FINAL)/dtx_top_units.png: $(TOP_FINAL)/dtx_top.gds $(dtx_top_BLOCK_DEFS:.def=.gds) \
  $(FLOW_DIR)/scripts/unit_image.py
	klayout -zz -rd def_file=$(TOP_FINAL)/dtx_top.def -rd lefs='$(dtx_top_UNIT_LEFS)' \
	  -rd block_defs='$(dtx_top_BLOCK_DEFS)' -rd image=$@ -rd pixels=$(dtx_top_UNIT_PIXELS) \
	  -r $(FLOW_DIR)/scripts/unit_image.py
endif

.PHONY: images
images: units-image-dtx_lane $(TOP_FINAL)/dtx_top_units.png
	mkdir -p $(DOC_DIR)/images
	cp $(FLOW_BUILD)/dtx_lane/final/dtx_lane_units.png $(TOP_FINAL)/dtx_top_units.png $(DOC_DIR)/images/

# Every document that is generated from the routed levels, named after the
# sign-off run whose databases it records
.PHONY: generated-docs generated-docs-g1600
generated-docs: check-views rfdac-doc port-slacks-doc integration-tables images

# The load check of both grades and the grade's documents. The documents are
# made once the hand-off has brought the grade's layout up to date, so that
# nothing of it is built again at another thread count. The grade's pictures
# are left to make g1600-images.
generated-docs-g1600:
	$(if $(RUN),,$(error RUN names the run that the documents record))
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory g1600-rfdac-doc port-slacks-doc-g1600 integration-tables-g1600

# ------------------------------------------------------------------------------
# Benches over the LO range
# ------------------------------------------------------------------------------

# Both levels' benches on the RTL with every lclk at each period of
# BENCH_RATES, from copies of the design files in build/rates/. The ECO'd top
# stands for the top, and its frozen comparison is left out of the copy.
BENCH_RATES ?= 0.678168 0.65 0.625

.PHONY: bench-rates
bench-rates: eco1-tree
	for rate in $(BENCH_RATES); do \
	  for config in signoff/dtx_lane.toml signoff/dtx_top_eco1.toml; do \
	    level=$$(basename $$config .toml); \
	    python3 scripts/design_rate.py $$config --lclk-ns $$rate --out build/rates/$$rate || exit 1; \
	    $(SIGNOFF) run build/rates/$$rate/$$level.toml --only design,bench -j $(THREADS) \
	      --out build/rates/$$rate/$$level-bench || exit 1; \
	  done; \
	done

# ------------------------------------------------------------------------------
# Lane at another lclk period
# ------------------------------------------------------------------------------

# The lane's flow through global route with lclk at LCLK_PS, in a build folder
# of its own. The release constraints are never edited: the flow reads a copy
# with the period and the one-period crossing and reset bounds changed, and the
# divided clocks follow lclk.
TRIAL_BUILD = $(ROOT)/build/trial-lclk$(LCLK_PS)
TRIAL_SDC   = $(TRIAL_BUILD)/dtx_lane.func.sdc

.PHONY: trial-lane
trial-lane:
	$(if $(LCLK_PS),,$(error LCLK_PS gives the lclk period in ps))
	mkdir -p $(TRIAL_BUILD)
	python3 scripts/lclk_grade_sdc.py --lclk-ps $(LCLK_PS) --out $(TRIAL_SDC).new constraints/dtx_lane.func.sdc
	cmp -s $(TRIAL_SDC).new $(TRIAL_SDC) && rm $(TRIAL_SDC).new || mv $(TRIAL_SDC).new $(TRIAL_SDC)
	$(MAKE) --no-print-directory grt-dtx_lane FLOW_BUILD=$(TRIAL_BUILD) dtx_lane_SDC=$(TRIAL_SDC) \
	  LANE_SDC=$(TRIAL_SDC)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	scripts/ci.sh

# ------------------------------------------------------------------------------
# Sign-off of every level, lane first
# ------------------------------------------------------------------------------

# Release 1.0's top is rebuilt as the ECO's start. The ECO'd top is the one
# that the release holds, and release 1.0's top, whose figures runs/signoff.csv
# records as well, is signed off after it. The 1.6 GHz grade's lane starts
# from the release lane's netlist, die and pins, and its top from the ECO'd
# top, both at the grade's own thread count. Every configuration takes the release bars, and the
# grade's hand-off, the load check of both grades and the grade's documents
# follow. With RUN, the documents name that run and go to doc/. Without it,
# they name the run after the commit (local-<commit>) and go to build/doc/,
# so that the documents in doc/ keep the run that they record.
SIGNOFF_RUN     = $(or $(RUN),local-$(COMMIT))
SIGNOFF_DOC_DIR = $(if $(RUN),$(DOC_DIR),build/doc)

# The sign-off runs of the two grades go side by side, each lane ahead of its
# tops, whose power counts the lane's run. The own checks then run one level
# at a time, since they share their work folders.
signoff: final-dtx_lane abstract-dtx_lane final-dtx_top eco1 g1600-layout
	$(MAKE) --no-print-directory -j 2 signoff-runs-release signoff-runs-g1600
	$(MAKE) final-checks-dtx_lane
	$(MAKE) final-checks-eco1
	$(MAKE) final-checks-dtx_top
	$(MAKE) final-checks-g1600-lane
	$(MAKE) final-checks-g1600-top
	$(MAKE) cdc-status
	$(MAKE) shift-cover-final
	$(MAKE) shift-cover-g1600-lane
	$(MAKE) shift-cover-g1600-top
	mkdir -p $(SIGNOFF_DOC_DIR)
	$(MAKE) generated-docs-g1600 RUN=$(SIGNOFF_RUN) DOC_DIR=$(SIGNOFF_DOC_DIR)

.PHONY: signoff-runs-release signoff-runs-g1600
signoff-runs-release:
	$(SIGNOFF) run signoff/dtx_lane.toml --release -j $(THREADS)
	$(SIGNOFF) run signoff/dtx_top_eco1.toml --release -j $(THREADS)
	$(SIGNOFF) run signoff/dtx_top.toml --release -j $(THREADS)

signoff-runs-g1600:
	$(SIGNOFF) run signoff/dtx_lane_1600.toml --release -j $(THREADS)
	$(SIGNOFF) run signoff/dtx_top_1600.toml --release -j $(THREADS)
