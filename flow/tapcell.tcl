# rows: cut around macros, pieces under 14 um (the channels between facing macros) removed
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 14
