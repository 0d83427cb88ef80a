# ==============================================================================
# lane_pins_1600.tcl  Lane ports where the release has them
# ==============================================================================

# The release's pin file places every port by name, on its layer and at its
# place, so the grade keeps the release's pins
set pin_file $::env(RELEASE_LANE_DIR)/3_2_place_iop.tcl
if {![file exists $pin_file]} {
  utl::error FLW 921 "lane_pins_1600: $pin_file is missing"
}
source $pin_file

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 922 "lane_pins_1600: [$bterm getName] has no place in $pin_file"
  }
  incr placed
}
utl::info FLW 923 "lane_pins_1600: $placed ports placed from $pin_file"
