# ==============================================================================
# eco_extract.tcl : SPEF of a routed database for the ECO
# ==============================================================================

read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
