# rows cut round the macros by their halos, then well taps
# the endcaps are tap cells too, so every row piece has a tap at each end
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width 14
