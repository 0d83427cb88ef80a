# ==============================================================================
# sim.mk  Simulator options for the project's own checks
# ==============================================================================

# Options of the simulator, passed to scripts/ by the environment so that the
# scripts name no tool
SIM_TOP_FLAG      ?= --top
SIM_NETLIST_FLAGS ?= -nospecify
SIM_DUMP_FLAGS    ?= +vcd_arrays

export SIM_CMD SIM_VERILATE SIM_TOP_FLAG SIM_NETLIST_FLAGS SIM_DUMP_FLAGS
