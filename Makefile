# ==============================================================================
# Makefile  Build, check and sign off Biella-DTX
# ==============================================================================

SHELL   := /bin/bash
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LEVELS  := dtx_lane dtx_top
THREADS ?= 6
SIGNOFF ?= signoff

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk

.PHONY: all model vectors function early floorplan-checks checks ci signoff handoff
all: place-dtx_lane place-dtx_top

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
# Own checks
# ------------------------------------------------------------------------------

checks:
	scripts/four_state.sh dtx_lane
	scripts/four_state.sh dtx_top
	scripts/latency.sh

four-state-%:
	scripts/four_state.sh $*

latency:
	scripts/latency.sh

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	scripts/ci.sh

# ------------------------------------------------------------------------------
# Sign-off of every level, lane first
# ------------------------------------------------------------------------------

signoff:
	$(SIGNOFF) run signoff/dtx_lane.toml -j $(THREADS)
	$(SIGNOFF) run signoff/dtx_top.toml -j $(THREADS)
