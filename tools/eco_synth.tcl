# ==============================================================================
# eco_synth.tcl  Synthesis of a level with its kept units written apart
# ==============================================================================

# The level is synthesized exactly as by synth.tcl, and the netlist is also
# written with its kept units as modules, so that an ECO can take one unit's
# cells and find the nets on the unit's ports
source [file join [file dirname [info script]] synth.tcl]

write_netlist $::env(RESULTS_DIR)/$::env(DESIGN_NAME).units.v
