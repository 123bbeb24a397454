# rows: cut around macros; the 6 um left in each channel between facing macros stays, so that buffers
# and the first gates of the read data can stand beside the macro pins
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 4
