# ==============================================================================
# taps.tcl : row cuts at the macros, well taps and end caps
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(IN_DB)

# Rows are cut at each macro's halo. Every row piece, the short ones beside
# the macros too, gets end caps and taps no further apart than the distance.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

tapcell \
  -distance        $::env(TAP_DISTANCE) \
  -tapcell_master  $::env(TAP_CELL) \
  -endcap_master   $::env(TAP_CELL)

save_stage
