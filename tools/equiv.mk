# ==============================================================================
# equiv.mk  Equivalence of each level's netlists to the RTL
# ==============================================================================

EQUIV_ROOT    := $(abspath $(TOOLS_DIR)/..)
EQUIV_THREADS ?= 3
EQUIV_WALL_S  ?= 3600

# The flow's build folder, also where this file is read before the flow's
equiv_build = $(or $(FLOW_BUILD),$(EQUIV_ROOT)/build)

dtx_lane_EQUIV_CLOCKS := lclk bbclk
dtx_top_EQUIV_CLOCKS  := pclk bbclk lclk0 lclk1 lclk2 lclk3

# Scan is compared in functional mode only. The chains end on scan_out,
# which the RTL ties low, so that port leaves both designs.
EQUIV_SCAN_OUTPUTS   := scan_out
EQUIV_SCAN_CONSTANTS := scan_en=0 test_mode=0

# ------------------------------------------------------------------------------
# Proof of one netlist
# ------------------------------------------------------------------------------

# $(call equiv_prove,level,netlist,work folder,ports removed,constants)
equiv_prove = \
  EQUIV_LEVEL=$1 \
  EQUIV_NETLIST=$2 \
  EQUIV_WORK=$3 \
  EQUIV_SOURCES='$($1_SOURCES)' \
  EQUIV_LIBS='$(SLOW_CELL_LIBS) $(foreach macro,$($1_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)' \
  EQUIV_BLOCK_LIBS='$($1_BLOCK_LIBS)' \
  EQUIV_BLACKBOXES='$($1_BLACKBOXES)' \
  EQUIV_CLOCKS='$($1_EQUIV_CLOCKS)' \
  EQUIV_HINTS=$(call equiv_build)/$1/synth/1_2_stages \
  EQUIV_REMOVE_PORTS='$4' \
  EQUIV_CONSTANTS='$5' \
  EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_WALL_S=$(EQUIV_WALL_S) \
  EQUIV_EXE=$(EQUIV_EXE) \
  SYNTH_EXE=$(SYNTH_EXE) \
  PNR_EXE=$(PNR_EXE) \
  $(TOOLS_DIR)/equiv/prove.sh

# ------------------------------------------------------------------------------
# Targets of each level
# ------------------------------------------------------------------------------

# equiv-synth-LEVEL proves the synthesized netlist with every input free.
# equiv-LEVEL proves a later netlist (NETLIST, a .v or a layout .odb, by
# default the final one) with scan held off.
define equiv_rules
$1_EQUIV_NETLIST = $$(abspath $$(or $$(NETLIST),$(call equiv_build)/$1/final/$1.v))

.PHONY: equiv-synth-$1
equiv-synth-$1: $(call equiv_build)/$1/1_2_yosys.v
	$$(call equiv_prove,$1,$$<,$(call equiv_build)/equiv/$1/synth,,)

.PHONY: equiv-$1
equiv-$1: $$($1_EQUIV_NETLIST)
	$$(call equiv_prove,$1,$$<,$(call equiv_build)/equiv/$1/$$(basename $$(notdir $$<)),\
	  $(EQUIV_SCAN_OUTPUTS),$(EQUIV_SCAN_CONSTANTS))
endef

$(foreach level,dtx_lane dtx_top,$(eval $(call equiv_rules,$(level))))

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The ECO's netlists against the patched copy of the RTL. The stage hints
# come from the whole synthesis of the copy, whose unit the ECO grafted onto
# the release's netlist; without them the search ends with no verdict.
ECO1_EQUIV_HINTS = $(call equiv_build)/eco1/units-changed/1_2_stages

# $(call eco1_prove,netlist,work folder)
eco1_prove = \
  EQUIV_LEVEL=dtx_top \
  EQUIV_NETLIST=$1 \
  EQUIV_WORK=$2 \
  EQUIV_SOURCES='$(ECO1_SOURCES)' \
  EQUIV_LIBS='$(SLOW_CELL_LIBS) $(foreach macro,$(dtx_top_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)' \
  EQUIV_BLOCK_LIBS='$(dtx_top_BLOCK_LIBS)' \
  EQUIV_BLACKBOXES='$(dtx_top_BLACKBOXES)' \
  EQUIV_CLOCKS='$(dtx_top_EQUIV_CLOCKS)' \
  EQUIV_HINTS=$(ECO1_EQUIV_HINTS) \
  EQUIV_REMOVE_PORTS='$(EQUIV_SCAN_OUTPUTS)' \
  EQUIV_CONSTANTS='$(EQUIV_SCAN_CONSTANTS)' \
  EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_WALL_S=$(EQUIV_WALL_S) \
  EQUIV_EXE=$(EQUIV_EXE) \
  SYNTH_EXE=$(SYNTH_EXE) \
  PNR_EXE=$(PNR_EXE) \
  $(TOOLS_DIR)/equiv/prove.sh

# The ECO's synthesized netlist, which layout started from
.PHONY: equiv-eco1-synth
equiv-eco1-synth: $(call equiv_build)/eco1/synth.stamp $(call equiv_build)/eco1/tree.stamp
	$(call eco1_prove,$(call equiv_build)/eco1/synth/dtx_top.v,$(call equiv_build)/equiv/eco1/synth)

# The ECO's routed netlist
.PHONY: equiv-eco1
equiv-eco1: $(call equiv_build)/eco1/final/dtx_top.v $(call equiv_build)/eco1/synth.stamp $(call equiv_build)/eco1/tree.stamp
	$(call eco1_prove,$(call equiv_build)/eco1/final/dtx_top.v,$(call equiv_build)/equiv/eco1/final)

# The grade's top, which keeps the ECO's netlist and resizes buffers only,
# against the same patched copy of the RTL
.PHONY: equiv-g1600-top
equiv-g1600-top: $(call equiv_build)/g1600/top/final/dtx_top.v $(call equiv_build)/eco1/synth.stamp \
  $(call equiv_build)/eco1/tree.stamp
	$(call eco1_prove,$(call equiv_build)/g1600/top/final/dtx_top.v,$(call equiv_build)/equiv/g1600/top)

# ------------------------------------------------------------------------------
# Check of the check
# ------------------------------------------------------------------------------

# One gate of the synthesized lane changes from AND to OR, and the proof must
# end with exit 1 (not equivalent). A pass or any other end fails here.
EQUIV_FAULT_DIR = $(call equiv_build)/equiv/dtx_lane/fault

.PHONY: equiv-fault
equiv-fault: $(call equiv_build)/dtx_lane/1_2_yosys.v
	mkdir -p $(EQUIV_FAULT_DIR)
	sed -E '0,/ AND2x2_ASAP7_75t_(R|L|SL) /s// OR2x2_ASAP7_75t_\1 /' $< > $(EQUIV_FAULT_DIR)/changed.v
	! cmp -s $< $(EQUIV_FAULT_DIR)/changed.v
	$(call equiv_prove,dtx_lane,$(EQUIV_FAULT_DIR)/changed.v,$(EQUIV_FAULT_DIR)/proof,,); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-fault: the changed gate was found"; \
	else echo "equiv-fault: the proof ended with exit $$status, not 1"; exit 1; fi

# One gate of the routed ECO'd top changes from AND to OR, and the proof with
# the ECO's hints must end with exit 1. A changed gate deep in the unit's
# datapath ended with exit 2 instead: no counterexample reaches a port within
# the search, so the proof does not pass, but gives no verdict either.
EQUIV_ECO1_FAULT_DIR = $(call equiv_build)/equiv/eco1/fault

.PHONY: equiv-eco1-fault
equiv-eco1-fault: $(call equiv_build)/eco1/final/dtx_top.v $(call equiv_build)/eco1/synth.stamp $(call equiv_build)/eco1/tree.stamp
	mkdir -p $(EQUIV_ECO1_FAULT_DIR)
	sed -E '0,/ AND2x2_ASAP7_75t_(R|L|SL) /s// OR2x2_ASAP7_75t_\1 /' $< > $(EQUIV_ECO1_FAULT_DIR)/changed.v
	! cmp -s $< $(EQUIV_ECO1_FAULT_DIR)/changed.v
	$(call eco1_prove,$(EQUIV_ECO1_FAULT_DIR)/changed.v,$(EQUIV_ECO1_FAULT_DIR)/proof); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-eco1-fault: the changed gate was found"; \
	else echo "equiv-eco1-fault: the proof ended with exit $$status, not 1"; exit 1; fi
