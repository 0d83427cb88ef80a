# ==============================================================================
# synth.tcl  Synthesis of one level to the slow-corner libraries
# ==============================================================================

set design      $::env(DESIGN_NAME)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells first, since the first library sets the time unit
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set read_options [list -top $design]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_SOURCES)

# Units named by the flow keep their borders, so that cells can be counted by
# unit. Flattened levels inside them keep the dot, because a slash would stand
# for a kept border when the constraints look for a pin.
if {[llength $::env(SYNTH_UNITS)] > 0} {
  set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}

# ------------------------------------------------------------------------------
# Register rules
# ------------------------------------------------------------------------------

# Every register of the text keeps its cell and its polarity, because the
# sign-off RTL check and the equivalence proof pair registers by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates of the RTL
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort $::env(SYNTH_EFFORT) -stages $results_dir/1_2_stages

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

report_results           > $reports_dir/synth_results.txt
report_cell_usage        > $reports_dir/synth_cells_by_unit.txt
report_cell_usage -flat  > $reports_dir/synth_cells.txt
report_estimate          > $reports_dir/synth_estimate.txt
report_checks -path_count 20 > $reports_dir/synth_paths.txt
report_self_check        > $reports_dir/synth_self_check.txt

write_netlist -flat -paths $results_dir/$design.v
