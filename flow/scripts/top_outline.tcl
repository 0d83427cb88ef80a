# ==============================================================================
# top_outline.tcl  Top outline from the lane's size
# ==============================================================================

set db    [ord::get_db]
set lane  [$db findMaster dtx_lane]
if {$lane eq "NULL"} {
  utl::error FLW 941 "top_outline: no dtx_lane master"
}
set dbu    [[$db getTech] getDbUnitsPerMicron]
set lane_w [expr {double([$lane getWidth]) / $dbu}]
set lane_h [expr {double([$lane getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Band of the top's own logic
# ------------------------------------------------------------------------------

# The band along the north edge holds the tallest RAM, and below it rows for
# the stream slices and the table and configuration wiring into the lanes
set tallest 0.0
foreach name {fakeram_256x64 fakeram7_128x64} {
  set master [$db findMaster $name]
  set tallest [expr {max($tallest, double([$master getHeight]) / $dbu)}]
}
set band [expr {$tallest + $::env(TOP_BAND_CLEARANCE)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Margins and core snap to the placement sites, so that the lanes' row of
# channels comes out exact
set site NULL
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set site_h [expr {double([$site getHeight]) / $dbu}]
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Rows under the lanes hold the buffers of the ports on the south edge
set channel  [expr {double($::env(LANE_CHANNEL))}]
set strip    [expr {$::env(PORT_BUFFER_ROWS) * $site_h}]
set margin_x [snap_up $::env(TOP_MARGIN) $site_w]
set margin_y [snap_up $::env(TOP_MARGIN) $site_h]
set core_w   [snap_up [expr {4 * $lane_w + 3 * $channel}] $site_w]
set core_h   [snap_up [expr {$strip + $lane_h + $band}] $site_h]
set die_w    [expr {$core_w + 2 * $margin_x}]
set die_h    [expr {$core_h + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

utl::info FLW 942 [format "top_outline: lane %.3f x %.3f um, band %.3f um,\
  die %.3f x %.3f um (%.2f:1)" $lane_w $lane_h $band $die_w $die_h [expr {$die_w / $die_h}]]
