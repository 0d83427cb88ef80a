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

# With snap, place_macro moves the macro onto the routing tracks of its pins
proc place_at {inst x y orientation {snap 0}} {
  set x [format %.3f $x]
  set y [format %.3f $y]
  set exact [expr {$snap ? "" : "-exact"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation {*}$exact
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 951 [format "top_macros: %s %s at (%.3f, %.3f)" \
    [$inst getName] $orientation [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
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

# The lanes' pins are 24 nm wide on M5 and can be reached only on a track, so
# each lane is snapped east onto the M5 tracks, which widens its channel by
# at most 47 nm
set index 0
foreach entry $lanes {
  place_at [lindex $entry 1] [expr {$core_llx + $index * $pitch}] $lane_y R0 1
  incr index
}
set lanes_urx [expr {double([[[lindex $lanes end 1] getBBox] xMax]) / $dbu}]
if {$lanes_urx > $core_urx + 1e-6} {
  utl::error FLW 953 "top_macros: lanes end at $lanes_urx, beyond the core at $core_urx"
}

# The channels carry supply straps and bumps only, so no cell goes there
for {set index 0} {$index < 3} {incr index} {
  set x0 [expr {double([[[lindex $lanes $index 1] getBBox] xMax]) / $dbu}]
  set x1 [expr {double([[[lindex $lanes $index+1 1] getBBox] xMin]) / $dbu}]
  create_blockage -region [list $x0 $lane_y $x1 [expr {$lane_y + $lane_h}]]
}

# The band's lowest rows carry the feeds to every lane pin and the buses
# that run along the lanes from one to the next, so cells there are kept
# sparse to leave their horizontal tracks to those wires
set feed_y0 [expr {$lane_y + $lane_h}]
set feed_y1 [expr {$feed_y0 + $::env(LANE_FEED_DEPTH)}]
create_blockage -region [list $core_llx $feed_y0 $core_urx $feed_y1] -soft

# ------------------------------------------------------------------------------
# RAMs
# ------------------------------------------------------------------------------

# All eight RAMs stand at the band's ends, pins facing the die centre. With
# the capture RAMs in the middle, the east-west traffic there kept only M6
# and a 7 um strip under them, and global routing overflowed. The
# accumulators stack in pairs above lanes 0 and 3, the reference captures
# stand west and the feedback captures east, and a gap of logic in front of
# each RAM holds its hold buffers.
set accumulators [instances_of $block fakeram7_128x64]
set capture      [instances_of $block fakeram_256x64]
if {[llength $accumulators] != 4 || [llength $capture] != 4} {
  utl::error FLW 954 "top_macros: expected 4 and 4 RAMs, found\
    [llength $accumulators] and [llength $capture]"
}
set ram_w [expr {double([[[lindex $accumulators 0 1] getMaster] getWidth]) / $dbu}]
set ram_h [expr {double([[[lindex $accumulators 0 1] getMaster] getHeight]) / $dbu}]
set capture_w [expr {double([[[lindex $capture 0 1] getMaster] getWidth]) / $dbu}]
set capture_h [expr {double([[[lindex $capture 0 1] getMaster] getHeight]) / $dbu}]
set gap 8.0

# The two RAMs of a stack stand 2.16 um apart, a whole number of rows and M4
# tracks, because the lower one's top pin breaks M4 spacing to the upper
# one's obstruction when they abut
set stack_gap 2.16
set lower_y [expr {$core_ury - 2 * $ram_h - $stack_gap}]
place_at [lindex $accumulators 0 1] $core_llx [expr {$core_ury - $ram_h}] MY
place_at [lindex $accumulators 1 1] $core_llx $lower_y MY
place_at [lindex $accumulators 2 1] [expr {$core_urx - $ram_w}] [expr {$core_ury - $ram_h}] R0
place_at [lindex $accumulators 3 1] [expr {$core_urx - $ram_w}] $lower_y R0

set top_y [expr {$core_ury - $capture_h}]
set west  [expr {$core_llx + $ram_w + $gap}]
set east  [expr {$core_urx - $ram_w - $gap - $capture_w}]
place_at [lindex $capture 0 1] $west $top_y MY
place_at [lindex $capture 1 1] [expr {$west + $capture_w + $gap}] $top_y MY
place_at [lindex $capture 2 1] [expr {$east - $capture_w - $gap}] $top_y R0
place_at [lindex $capture 3 1] $east $top_y R0
