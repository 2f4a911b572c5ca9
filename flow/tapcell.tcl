# TAPS
# Rows are cut around each macro by the floorplan's halo, which keeps cells
# off the macro pins and leaves no sliver of a row without a tap.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROW_HALO) \
  -halo_width_y $::env(MACRO_ROW_HALO)
