# Row pieces narrower than TAP_ROW_MIN_WIDTH (macro channels, gaps beside macros) are dropped,
# since their cells would lie too far from a tap: 14 um in a slice, less in the top's arms,
# whose full-width rows have a tap at each end.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width $::env(TAP_ROW_MIN_WIDTH)
