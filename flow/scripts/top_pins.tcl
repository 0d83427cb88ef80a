# ==============================================================================
# top_pins.tcl  Top ports, lane outputs south and the rest north
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_lly [[$block getDieArea] yMin]

# Returns the lane pin that a port's net reaches, if that pin lies on the
# lane's south edge
proc south_lane_pin {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "dtx_lane"} {
      continue
    }
    set pin_box  [$iterm getBBox]
    set lane_box [$inst getBBox]
    if {[$pin_box yMin] - [$lane_box yMin] < [$lane_box dy] / 8} {
      return $iterm
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# South edge, under each lane
# ------------------------------------------------------------------------------

# Each RF-DAC output, lclk and lane reset stands straight below the lane pin
# that it feeds or is fed by, so the wire between them is a short vertical one
set south 0
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set lane_pin [south_lane_pin $bterm]
  if {$lane_pin eq "NULL"} {
    lappend north [$bterm getName]
    continue
  }
  set x [expr {double([[$lane_pin getBBox] xCenter]) / $dbu}]
  place_pin -pin_name [$bterm getName] -layer $::env(IO_PLACER_V) \
    -location [list $x [expr {double($die_lly) / $dbu}]] -force_to_die_boundary
  incr south
}

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

# bbclk enters at the centre, where its trunk to the four lanes starts
set die     [$block getDieArea]
set centre  [expr {double([$die xCenter]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name bbclk -layer $::env(IO_PLACER_V) -location [list $centre $die_ury] \
  -force_to_die_boundary
set north [lsearch -all -inline -not -exact $north bbclk]

set_io_pin_constraint -pin_names $north -region top:*

utl::info FLW 961 "top_pins: [llength $north] north, $south south"
