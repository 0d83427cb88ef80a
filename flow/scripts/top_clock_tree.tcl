# ==============================================================================
# top_clock_tree.tcl  Top clock wires before the tree
# ==============================================================================

# The trunk is routed on M5 and up, whose resistance is about a third of the
# platform's clock estimate, so the tree builder would otherwise overbuffer
set_wire_rc -clock -layer M5

if {[info exists ::env(TOP_TOOL_HOOK)]} {
  source $::env(TOP_TOOL_HOOK)
}
