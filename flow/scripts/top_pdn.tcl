# ==============================================================================
# top_pdn.tcl  Top supply grid to M9, joined to the lanes and RAMs
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Lane channels
# ------------------------------------------------------------------------------

set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dtx_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box xMax]]
  }
}
set lane_boxes [lsort -integer -index 0 $lane_boxes]
set lane_pitch [expr {double([lindex $lane_boxes 1 0] - [lindex $lane_boxes 0 0]) / $dbu}]
set channel_mid [expr {double([lindex $lane_boxes 0 1] + [lindex $lane_boxes 1 0]) / 2 / $dbu}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
# Each M5 strap drops a via stack onto every rail, which takes M2 to M4
# tracks in its column. At a 5.4 um pitch global routing ran over on those
# columns where the lane feeds run east-west, so M5 stands at every other M6
# pitch.
add_pdn_stripe -grid top_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -pitch 10.8 -offset 1.0

# M8 carries no signal, so its straps are as wide and dense as its spacing
# rules allow: the RAMs at the band's ends draw a third of the top's power
# about 32 um from the nearest bump, and with one strap pair every 20 um the
# drop there was 22 mV, over the top's share
add_pdn_stripe -grid top_grid -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0

# M9 straps stand in VDD and VSS pairs at a 17th of the lane pitch, so that
# a pair is centred over every channel between lanes, where a bump of each
# rail stands. The drop check takes each lane's current at its centre, 25 um
# from the nearest bump row, and with one pair every 47 um the drop there
# was 18 mV, so M9 is as dense as its spacing rules allow. The offset counts
# to the first strap's centre line.
set strap_w    1.7
set strap_gap  1.0
set pair_pitch [expr {$lane_pitch / ceil($lane_pitch / 5.6)}]
set pair_start [expr {$channel_mid - ($strap_w + $strap_gap) / 2 - double([$core xMin]) / $dbu}]
set pair_start [expr {fmod($pair_start, $pair_pitch)}]
add_pdn_stripe -grid top_grid -layer M9 -width $strap_w -spacing $strap_gap \
  -pitch [format %.3f $pair_pitch] -offset [format %.3f $pair_start] -starts_with POWER

# Vias above M6 at the deck's cut spacing
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Lanes and RAMs
# ------------------------------------------------------------------------------

# A lane's supply pins are its M6 straps, which the top's M7 straps cross
define_pdn_grid -name lane_grid -macro -cells dtx_lane -voltage_domains CORE
add_pdn_connect -grid lane_grid -layers {M6 M7} -cut_pitch 0.078

# The RAMs' rails run east-west on M4, under the core grid's M5 straps
define_pdn_grid -name ram_grid -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -voltage_domains CORE -halo 1.0
add_pdn_connect -grid ram_grid -layers {M4 M5}
