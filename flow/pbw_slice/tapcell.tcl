# Taps and end caps

# Taps stand 25 um apart, so no cell is more than 12.5 um from one, well
# inside the 30 um rule. Rows stop 1.08 um short of the macros.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y 1.08
