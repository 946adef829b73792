# ==============================================================================
# fill.tcl : filler and decap cells in the routed rows
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(IN_DB)

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_stage
