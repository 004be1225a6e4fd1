# Row pieces narrower than 14 um between a macro and the core edge were left without a tap, so
# they are cut away with the halo. The top keeps the rows of its 10 um channels (TAPCELL_ROW_MIN_WIDTH).
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width [expr {[info exists ::env(TAPCELL_ROW_MIN_WIDTH)] ? $::env(TAPCELL_ROW_MIN_WIDTH) : 14}]
