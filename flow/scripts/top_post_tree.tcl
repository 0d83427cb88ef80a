# ==============================================================================
# top_post_tree.tcl  lclk wires, constraints and repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# lclk wires
# ------------------------------------------------------------------------------

# The tree builder puts a buffer on each lclk net. The lane's RF-DAC budget
# leaves the top 10 ps for its lclk wire, output buffer and wire together, so
# each lane's lclk pin goes back on its port's net and the buffer is removed.
foreach lane {0 1 2 3} {
  set port_net [$block findNet lclk$lane]
  set pin      [[$block findInst u_lane$lane] findITerm lclk]
  set tree_net [$pin getNet]
  if {$tree_net ne $port_net} {
    set buffer [[$tree_net getFirstOutput] getInst]
    $pin disconnect
    $pin connect $port_net
    utl::info FLW 981 "top_post_tree: [$buffer getName] removed from lclk$lane"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tree_net
  }
  set_dont_touch [get_nets lclk$lane]
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Scan shift is timed only at sign-off, so its hold is repaired here in the
# functional mode with the scan multiplexers free
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
