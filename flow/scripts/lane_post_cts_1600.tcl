# ==============================================================================
# lane_post_cts_1600.tcl  Lane tree and repair, 1.6 GHz grade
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
# lclk root beside the pin
# ------------------------------------------------------------------------------

# The tree builder puts the root buffer near the middle of its sinks, so the
# lclk wire from the south edge runs through it with a detour. The RF-DAC
# outputs are timed from the pin, so the root moves to the pin.
set lclk_port [$block findBTerm lclk]
set lclk_net  [$lclk_port getNet]
lassign [$lclk_port getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
foreach iterm [$lclk_net getITerms] {
  set inst [$iterm getInst]
  if {$::env(LCLK_ROOT_AT_PIN) && [is_tree_cell $inst]} {
    set root_x [expr {max([$core xMin], $pin_x - [[$inst getMaster] getWidth] / 2)}]
    set root_y [$core yMin]
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    utl::info FLW 973 [format "lane_post_cts_1600: %s moved beside the lclk pin" [$inst getName]]
  }
}

# ------------------------------------------------------------------------------
# Early branch of the RF-DAC output registers
# ------------------------------------------------------------------------------

# The output registers sit at the south edge beside the lclk pin. They leave
# their leaves and hang on buffers fed from the net DAC_BRANCH_LEVEL levels
# below their branch gate, so that their insertion is shorter than the rest.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set dac_registers {}
foreach inst [$block getInsts] {
  if {[string match {u_sector_seq.dac_*} [$inst getName]]} {
    lappend dac_registers $inst
  }
}
set branch_level [expr {[info exists ::env(DAC_BRANCH_LEVEL)] ? $::env(DAC_BRANCH_LEVEL) : -1}]
if {$branch_level >= 0 && [llength $dac_registers] > 0} {
  # Nets from the gate down to the first register's leaf
  set first_clock [[lindex $dac_registers 0] findITerm CLK]
  set chain [list [$first_clock getNet]]
  while {1} {
    set driver [driver_of [lindex $chain 0]]
    set driver_inst [$driver getInst]
    if {![is_tree_cell $driver_inst]} {
      break
    }
    set chain [linsert $chain 0 [[pin_of $driver_inst 0] getNet]]
  }
  set feed [lindex $chain [expr {min($branch_level, [llength $chain] - 1)}]]

  # DAC_BRANCH_GROUPS buffers, each for a run of registers from west to
  # east, at the middle of its registers
  set ordered {}
  foreach inst $dac_registers {
    lappend ordered [list [lindex [$inst getLocation] 0] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]
  set groups $::env(DAC_BRANCH_GROUPS)
  set size   [expr {int(ceil(double([llength $ordered]) / $groups))}]
  set halves [dict create]
  for {set group 0} {$group < $groups} {incr group} {
    dict set halves $group [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  }
  set buffer_master [[ord::get_db] findMaster $::env(DAC_BRANCH_BUFFER)]
  set old_leaves {}
  dict for {side registers} $halves {
    if {[llength $registers] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count  [llength $registers]
    set name   "dac_branch_$side"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [pin_of $buffer 0] connect $feed
    [pin_of $buffer 1] connect $output
    foreach inst $registers {
      set clock [$inst findITerm CLK]
      lappend old_leaves [$clock getNet]
      $clock disconnect
      $clock connect $output
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 974 "lane_post_cts_1600: $count registers on $name from [$feed getName]"
  }

  # Leaves and buffers left without a sink go
  set pending [lsort -unique $old_leaves]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getITerms]] != 1} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![is_tree_cell $inst]} {
      continue
    }
    set input [[pin_of $inst 0] getNet]
    utl::info FLW 975 "lane_post_cts_1600: [$inst getName] removed, no sink left"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend pending $input
  }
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
