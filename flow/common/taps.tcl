# ============================================================================
# taps.tcl : well taps and end caps
# ============================================================================
# Rows stop 2 um short of every macro. Taps every 25 um keep each cell within
# 12.5 um of a tap, well inside the kit's 30 um.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

tapcell \
    -distance        25 \
    -tapcell_master  $::env(TAP_CELL_NAME) \
    -endcap_master   $::env(TAP_CELL_NAME)
