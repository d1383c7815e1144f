# TAPS
# Rows are cut 2 um above and below each macro and half a column gap to each side, so
# the gaps between macro columns keep no rows: they carry routing and power only.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr { $::env(COLUMN_GAP) / 2 + 0.5 }] \
  -halo_width_y 2
