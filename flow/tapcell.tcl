# The rule allows 30 um from any cell to a tap; 25 um keeps short rows safe.
# Row pieces under 14 um, as in the gaps between tiles, get no tap and go.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
