# ==============================================================================
# tools.mk  Commands of the synthesis, layout, simulation and proof tools
# ==============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
THREADS   ?= 6

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,reports folder), with the level's sources, libraries and
# constraints in the environment. The log keeps everything, and the summary
# of cells and slack is shown.
SYNTH_EXE    ?= gatesyn
SYNTH_EFFORT ?= medium
synthesize    = $(SYNTH_EXE) --run-record $1/synth.run.json $(TOOLS_DIR)/synth.tcl \
                  > $1/synth.log 2>&1 || { tail -20 $1/synth.log; exit 1; }; \
                grep -E 'FLOW-04[0-2]' $1/synth.log || true

# The same, also writing the netlist with its kept units as modules
synthesize_units = $(SYNTH_EXE) --run-record $1/synth.run.json $(TOOLS_DIR)/eco_synth.tcl \
                     > $1/synth.log 2>&1 || { tail -20 $1/synth.log; exit 1; }; \
                   grep -E 'FLOW-04[0-2]' $1/synth.log || true

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The flow scripts run on this executable in place of openroad, the
# placement report adds its own list of late paths by cause, and the tree
# builder gets its skew and slew limits from the clock tree hook of each level
PNR_EXE     ?= $(shell command -v laypnr)
LAYOUT_TOOL  = OPENROAD_EXE=$(PNR_EXE) PLACE_REPORT_HOOK=$(TOOLS_DIR)/hooks/place_report.tcl \
               CTS_TOOL_HOOK=$(TOOLS_DIR)/hooks/cts.tcl \
               TOP_TOOL_HOOK=$(TOOLS_DIR)/hooks/top_layout.tcl

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_EXE     ?= poppy
SIM_CMD      = $(SIM_EXE) sim
SIM_VERILATE = $(SIM_EXE) verilate

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_EXE   ?= eqcheck
include $(TOOLS_DIR)/equiv.mk
