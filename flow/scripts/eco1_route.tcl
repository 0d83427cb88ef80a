# ==============================================================================
# eco1_route.tcl  Repair and routing of the changed unit's nets
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_1_place.odb eco1_1_place.sdc
source $::env(FASTROUTE_TCL)

# Port budgets count from the mean register arrival, which the new unit's
# flops move, so the constraints are read again as after the tree. The
# written copy would keep the release's reference register.
set ::clock_tree_built 1
source $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set work  $::env(ECO_DIR)

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

# ------------------------------------------------------------------------------
# Cells of the change
# ------------------------------------------------------------------------------

set added [dict create]
foreach line [lrange [read_lines $work/eco1_cells.csv] 1 end] {
  lassign [split $line ,] change name
  if {$change eq "added"} {
    dict set added $name 1
  }
}
set old_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    lappend old_cells $inst
  }
}

# ------------------------------------------------------------------------------
# Incremental global route
# ------------------------------------------------------------------------------

# The router starts from the wires in the layout. Nets whose wires the swap
# took away are marked as changed by taking one pin off and on again.
global_route -start_incremental
set touched_nets {}
foreach name [read_lines $work/eco1_touched_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend touched_nets $net
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

# ------------------------------------------------------------------------------
# Held cells
# ------------------------------------------------------------------------------

# Nets that keep their pins keep their wires
proc pins_of {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] [pins_of $net]
  }
}

# Old cells keep their place and size through every repair round, since
# the frozen placement allows no start cell to move. Buffers may still go on
# old nets where the change loads them.
set statuses [dict create]
foreach inst $old_cells {
  $inst setDoNotTouch 1
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set held [get_cells -quiet [lmap inst $old_cells {$inst getName}]]
set_dont_touch $held
utl::info FLW 1022 "eco1: [llength $held] of [llength $old_cells] old cells held"

# ------------------------------------------------------------------------------
# Repair on placement parasitics
# ------------------------------------------------------------------------------

# The layout's cells to avoid are not kept in the database, so they are
# named again before any repair
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design_helper

# The setup margin here covers the loss from placement estimates to global
# routes. Hold waits for the global routes.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -verbose
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Global route and repair on its parasitics
# ------------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Hold buffers on long nets can break the slew limit, so slew and load are
# repaired once more after them
global_route -start_incremental
repair_timing_helper -setup -skip_cell_moves
repair_timing_helper -hold -skip_cell_moves
repair_design_helper
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

unset_dont_touch $held
foreach inst $old_cells {
  $inst setDoNotTouch 0
}
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Wires of nets whose pins the repair changed go too
dict for {name pins} $wired {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && [pins_of $net] ne $pins} {
    odb::dbWire_destroy [$net getWire]
  }
}

set changed [open $work/eco1_routed_nets.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    puts $changed [$net getName]
    incr count
  }
}
close $changed
utl::info FLW 1021 "eco1: $count nets to route"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

orfs_write_db $::env(RESULTS_DIR)/eco1_2_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_2_route.sdc
