# ==============================================================================
# lane_post_cts.tcl  Table clocks, propagated constraints and repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Table clock pins on the register tree
# ------------------------------------------------------------------------------

proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Nets of the tree below a root net that drive sinks, each with its driver
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    set driver NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[is_tree_cell $inst] && [[pin_of $inst 1] getNet] ne "NULL"} {
        lappend pending [[pin_of $inst 1] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 && $driver ne "NULL" && [is_tree_cell $driver]} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Each table pin gets a copy of the nearest leaf driver, fed from the same
# net, so that it sees the latency of the registers beside it
foreach entry $::table_clock_pins {
  lassign $entry inst_name pin net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root  [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    lassign $leaf leaf_net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "lane_post_cts: no leaf of $net_name for $inst_name/$pin"
  }

  set name   [regsub -all {[^A-Za-z0-9_]+} "${inst_name}_${pin}_leaf" _]
  set copy   [odb::dbInst_create $block [$best getMaster] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [pin_of $copy 0] connect [[pin_of $best 0] getNet]
  [pin_of $copy 1] connect $output
  $iterm connect $output
  $copy setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $copy setPlacementStatus PLACED
  utl::info FLW 972 [format "lane_post_cts: %s/%s on a copy of %s, %.1f um from it" \
    $inst_name $pin [$best getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
source $::env(LANE_SDC)

# scan_en is freed in the flow so that hold repair also covers the shift
# paths into the scan inputs, which sign-off times in its shift mode
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report_file $::env(REPORTS_DIR)/4_cts_clocks.rpt
set report [open $report_file w]
close $report
report_clock_latency -digits 1 >> $report_file
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
