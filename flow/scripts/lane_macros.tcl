# ==============================================================================
# lane_macros.tcl  Tables against the lane's west and east edges
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ------------------------------------------------------------------------------
# Tables, path 0 first
# ------------------------------------------------------------------------------

set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend tables [list [$inst getName] $inst]
  }
}
set tables [lsort -dictionary -index 0 $tables]
if {[llength $tables] != 2} {
  utl::error FLW 901 "lane_macros: expected 2 tables, found [llength $tables]"
}

# ------------------------------------------------------------------------------
# Height of the sample paths
# ------------------------------------------------------------------------------

# The sample paths fill the southern half of the core, so each table is
# centred in that half, on a boundary of two rows to keep the rails paired
set master     [[lindex $tables 0 1] getMaster]
set table_w    [$master getWidth]
set table_h    [$master getHeight]
set path_mid   [expr {[$core yMin] + ([$core yMax] - [$core yMin]) / 4}]
set table_y    [expr {$path_mid - $table_h / 2 - [$core yMin]}]
set row_pairs  [expr {round(double($table_y) / (2 * $row_height))}]

# The pins on M4 must also sit on M4 tracks, or the router finds no access to
# them, so the table moves by pairs of rows to the nearest such place
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_pitch
set pin_y 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}
proc on_track {y pin_y origin pitch} {
  return [expr {($y + $pin_y - $origin) % $pitch == 0}]
}
for {set step 0} {$step < 64} {incr step} {
  set table_y [expr {[$core yMin] + 2 * $row_height * ($row_pairs + $step)}]
  if {[on_track $table_y $pin_y $track_origin $track_pitch]} {
    break
  }
  set table_y [expr {[$core yMin] + 2 * $row_height * ($row_pairs - $step)}]
  if {[on_track $table_y $pin_y $track_origin $track_pitch]} {
    break
  }
}
if {$step == 64} {
  utl::error FLW 903 "lane_macros: no pair of rows puts the table pins on M4 tracks"
}

# ------------------------------------------------------------------------------
# Placement, pins facing the logic
# ------------------------------------------------------------------------------

# The macro's pins lie on its west edge in R0, so the west table is mirrored
set west_x [$core xMin]
set east_x [expr {[$core xMax] - $table_w}]
lassign [lindex $tables 0] west_name west_inst
lassign [lindex $tables 1] east_name east_inst

place_macro -macro_name $west_name -orientation MY -exact \
  -location [list [expr {double($west_x) / $dbu}] [expr {double($table_y) / $dbu}]]
place_macro -macro_name $east_name -orientation R0 -exact \
  -location [list [expr {double($east_x) / $dbu}] [expr {double($table_y) / $dbu}]]

foreach inst [list $west_inst $east_inst] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 902 "lane_macros: [$inst getName] [$inst getOrient] at\
    ([expr {double([$box xMin]) / $dbu}], [expr {double([$box yMin]) / $dbu}])"
}
