# ==============================================================================
# top_macros.tcl  Lanes along the south edge, RAMs along the north edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc place_at {inst x y orientation} {
  set x [format %.3f $x]
  set y [format %.3f $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 951 [format "top_macros: %s %s at (%.3f, %.3f)" \
    [$inst getName] $orientation $x $y]
}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Chain order runs west to east along the south edge. Below the lanes stand
# only the rows for the south ports' buffers, so that each lane's RF-DAC pins
# lie just above the top's own.
set lanes [instances_of $block dtx_lane]
if {[llength $lanes] != 4} {
  utl::error FLW 952 "top_macros: expected 4 lanes, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_w  [expr {double([$lane_master getWidth]) / $dbu}]
set lane_h  [expr {double([$lane_master getHeight]) / $dbu}]
set channel [expr {double($::env(LANE_CHANNEL))}]
set pitch   [expr {$lane_w + $channel}]
set row_h   [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set lane_y  [expr {$core_lly + $::env(PORT_BUFFER_ROWS) * $row_h}]

set index 0
foreach entry $lanes {
  place_at [lindex $entry 1] [expr {$core_llx + $index * $pitch}] $lane_y R0
  incr index
}
set lanes_urx [expr {$core_llx + 3 * $pitch + $lane_w}]
if {$lanes_urx > $core_urx + 1e-6} {
  utl::error FLW 953 "top_macros: lanes end at $lanes_urx, beyond the core at $core_urx"
}

# The channels carry supply straps and bumps only, so no cell goes there
for {set index 0} {$index < 3} {incr index} {
  set x0 [expr {$core_llx + $index * $pitch + $lane_w}]
  create_blockage -region [list $x0 $lane_y [expr {$x0 + $channel}] [expr {$lane_y + $lane_h}]]
}

# ------------------------------------------------------------------------------
# Accumulators
# ------------------------------------------------------------------------------

# Two stacks of two, at the band's ends above lanes 0 and 3, since each
# accumulator's table update goes to its own lane's north edge. The RAMs'
# pins lie on their west edge in R0, so the west stack is mirrored.
set accumulators [instances_of $block fakeram7_128x64]
set capture      [instances_of $block fakeram_256x64]
if {[llength $accumulators] != 4 || [llength $capture] != 4} {
  utl::error FLW 954 "top_macros: expected 4 and 4 RAMs, found\
    [llength $accumulators] and [llength $capture]"
}
set ram_master [[lindex $accumulators 0 1] getMaster]
set ram_w [expr {double([$ram_master getWidth]) / $dbu}]
set ram_h [expr {double([$ram_master getHeight]) / $dbu}]

place_at [lindex $accumulators 0 1] $core_llx [expr {$core_ury - $ram_h}] MY
place_at [lindex $accumulators 1 1] $core_llx [expr {$core_ury - 2 * $ram_h}] MY
place_at [lindex $accumulators 2 1] [expr {$core_urx - $ram_w}] [expr {$core_ury - $ram_h}] R0
place_at [lindex $accumulators 3 1] [expr {$core_urx - $ram_w}] [expr {$core_ury - 2 * $ram_h}] R0

# ------------------------------------------------------------------------------
# Capture RAMs
# ------------------------------------------------------------------------------

# Four in the band's middle, pins facing the die centre, with a gap of logic
# in front of each for the capture and alignment datapath and its hold buffers
set capture_master [[lindex $capture 0 1] getMaster]
set capture_w [expr {double([$capture_master getWidth]) / $dbu}]
set capture_h [expr {double([$capture_master getHeight]) / $dbu}]
set gap    20.0
set centre [expr {($core_llx + $core_urx) / 2}]
set top_y  [expr {$core_ury - $capture_h}]

place_at [lindex $capture 0 1] [expr {$centre - $gap / 2 - 2 * $capture_w - $gap}] $top_y MY
place_at [lindex $capture 1 1] [expr {$centre - $gap / 2 - $capture_w}] $top_y MY
place_at [lindex $capture 2 1] [expr {$centre + $gap / 2}] $top_y R0
place_at [lindex $capture 3 1] [expr {$centre + $gap / 2 + $capture_w + $gap}] $top_y R0
