# ==============================================================================
# lane_cts.tcl  Lane clock root and table pins before the tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# Clock nets route on M4 to M6, and M5 has well under half the resistance of
# the platform's clock estimate, which would have the tree overbuffered
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Branch gates
# ------------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list [$inst getName] $inst]
  }
}
set gates [lsort -dictionary -index 0 $gates]
if {[llength $gates] != 3} {
  utl::error FLW 961 "lane_cts: expected 3 branch gates, found [llength $gates]"
}

# Sinks of the three branch trees together
set x_min [[$block getDieArea] xMax]
set y_min [[$block getDieArea] yMax]
set x_max 0
set y_max 0
foreach entry $gates {
  set net [[[lindex $entry 1] findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
}

# The three gates stand side by side at the centre of their sinks, so that
# the trees start together and the farthest sink of each is as near as it can
# be. The lclk wire from the south edge is shared by all three.
set row        [lindex [$block getRows] 0]
set site_w     [[$row getSite] getWidth]
set row_h      [[$row getSite] getHeight]
set core       [$block getCoreArea]
set gate_w     [[[lindex $gates 0 1] getMaster] getWidth]
set centre_x   [expr {($x_min + $x_max) / 2}]
set centre_y   [expr {($y_min + $y_max) / 2}]
set gate_y     [expr {[$core yMin] + $row_h * round(double($centre_y - [$core yMin]) / $row_h)}]
set gate_x     [expr {$centre_x - 3 * $gate_w / 2}]
set gate_x     [expr {[$core xMin] + $site_w * round(double($gate_x - [$core xMin]) / $site_w)}]

foreach entry $gates {
  set inst [lindex $entry 1]
  $inst setLocation $gate_x $gate_y
  $inst setPlacementStatus PLACED
  utl::info FLW 962 [format "lane_cts: %s at (%.3f, %.3f)" [$inst getName] \
    [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
  set gate_x [expr {$gate_x + $gate_w}]
}
detailed_placement

# ------------------------------------------------------------------------------
# Table clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the tables on a tree of their own, far earlier
# than the registers, so their clock pins leave the net now and are hung on
# the register tree once it stands
set ::table_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::table_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
    utl::info FLW 963 "lane_cts: [$inst getName]/$pin off [$net getName] for the tree"
  }
}

if {[info exists ::env(CTS_TOOL_HOOK)]} {
  source $::env(CTS_TOOL_HOOK)
}
