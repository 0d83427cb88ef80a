# ==============================================================================
# lane_pdn.tcl  Lane supply grid from M1 rails to M6 pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The M6 straps are the lane's supply pins, which the top's M7 straps cross
define_pdn_grid -name lane_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane_grid -layers {M1 M2}
add_pdn_connect -grid lane_grid -layers {M2 M5}
add_pdn_connect -grid lane_grid -layers {M5 M6}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# The tables' rails run east-west on M4. Each table draws about as much as a
# tenth of the logic through a strip 8 um wide, so its own M5 straps stand
# four times as dense as the core's to hold the drop within the lane's share.
define_pdn_grid -name table_grid -macro -cells fakeregfile_128x64 \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid table_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid table_grid -layers {M4 M5}
add_pdn_connect -grid table_grid -layers {M5 M6}
