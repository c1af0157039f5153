# TAPS
# Rows stop 2 um short of every macro, which is the keep-out that the floorplan check reads.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_KEEPOUT) \
  -halo_width_y $::env(MACRO_KEEPOUT)
