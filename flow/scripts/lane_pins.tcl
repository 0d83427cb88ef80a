# ==============================================================================
# lane_pins.tcl  Lane ports, bbclk side north and RF-DAC side south
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set centre [expr {double([$die xMin]) / $dbu + $die_w / 2}]

# ------------------------------------------------------------------------------
# Ports by edge
# ------------------------------------------------------------------------------

set south_root  {}
set south_dac   {}
set north       {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    lclk - lrst_n  { lappend south_root $name }
    dac_*          { lappend south_dac $name }
    default        { lappend north $name }
  }
}

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# lclk and its reset enter at the centre, beside the root of the clock tree
set root_half 2.0
set_io_pin_constraint -pin_names $south_root -group -order \
  -region bottom:[expr {$centre - $root_half}]-[expr {$centre + $root_half}]

# The RF-DAC outputs straddle lclk, so the output registers and the tree's
# root sit together at the south edge centre
set dac_half [expr {$die_w / 6}]
set_io_pin_constraint -pin_names [lsort -dictionary $south_dac] -group -order \
  -region bottom:[expr {$centre - $dac_half}]-[expr {$centre + $dac_half}]

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names $north -region top:*

utl::info FLW 911 "lane_pins: [llength $north] north,\
  [expr {[llength $south_root] + [llength $south_dac]}] south"
