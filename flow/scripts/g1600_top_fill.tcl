# ==============================================================================
# g1600_top_fill.tcl  Fill and supply pins of the grade's top
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design g1600_1_repair.odb g1600_1_repair.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement -prefix G1600_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect
utl::info FLW 1150 "g1600: [expr {[llength [$block getInsts]] - $before}] fill cells placed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
