# ==============================================================================
# detail_route.tcl : detailed routing and antenna check
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(IN_DB)
if {![grt::have_routes]} {
  error "the database has no global routes"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
  -output_drc $::env(REPORT_DIR)/drc_route.rpt \
  -droute_end_iter $::env(DRT_END_ITER) \
  -save_guide_updates \
  -verbose 1

check_antennas -report_file $::env(REPORT_DIR)/antenna_route.rpt
save_stage
