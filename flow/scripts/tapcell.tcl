# ==============================================================================
# tapcell.tcl  Row cuts, end caps and well taps
# ==============================================================================

# Row pieces narrower than ROW_MIN_WIDTH are dropped, so that the channels
# between the top's lanes hold no row, end cap or cell
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  $::env(ROW_MIN_WIDTH)
