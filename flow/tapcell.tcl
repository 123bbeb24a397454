# rows: cut around macros; the 6 um left in each channel between facing macros stays, so that buffers
# and the first gates of the read data can stand beside the macro pins.
# Above and below a macro the cut reaches 2.3 um, one row past the power grid's 2 um macro halo: the core
# straps stop at that halo, so the rail of a row that ended at its edge had no via along the macro's
# width and was fed only from its far end; a clock root buffer on such a rail, 19 um from the nearest
# strap at the west edge, read 3.57% of static drop on VSS in run r17
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2.3 \
  -row_min_width 4
