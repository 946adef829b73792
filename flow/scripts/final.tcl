# ==============================================================================
# final.tcl : final database, netlist, DEF and extracted parasitics
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(IN_DB)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_def     $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)
save_stage

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the session, so it follows the
# saved views. The kit's rules hold one corner, which serves both scenes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)
