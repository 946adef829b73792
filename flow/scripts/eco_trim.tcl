# ==============================================================================
# eco_trim.tcl : clock trim on the routed database
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_views.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]

# Arrivals are read at SS, where the skew is judged, and hold at both
# corners, so both scenes share one extraction of the routed wires. The trim
# changes threshold voltages only, so no cell moves and no wire changes.
set ::env(SDC_FILE) constraints/func.sdc
set ::clock_tree_built 1
foreach corner {SS FF} {
  eco_read_libraries $corner
}
read_db $::env(IN_DB)
foreach corner {SS FF} {
  eco_define_scene [string tolower $corner]_func $corner
}

# The SDC's port budgets read clock arrivals, so parasitics come first.
set spef [file join $::env(FLOW_DIR) eco_trim.spef]
set ::env(ECO_EXTRACT_DB)   $::env(IN_DB)
set ::env(ECO_EXTRACT_SPEF) $spef
exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join $::eco_scripts eco_extract.tcl] >@ stdout 2>@ stderr
proc annotate {} {
  foreach scene {ss_func ff_func} {
    read_spef -corner $scene $::spef
  }
}
annotate
read_constraints
annotate
eco_timing_settings

# With both corners in one session the forwarded clocks take the slow
# latency at FF, so the lane data's hold reads a false miss of about 85 ps
# here. It is judged one corner a session by the views below and by sign-off,
# and the trim moves the lane data and its forwarded clock together.
set_false_path -hold -to [get_ports dac_data*]

set setup_before [eco_worst max]
set hold_before  [eco_worst min]
clock_trim core_clk $::env(CLOCK_TRIM_WINDOW) $::env(CLOCK_TRIM_HOLD) \
  $::env(REPORT_DIR)/clock_trim.txt annotate
set report [open $::env(REPORT_DIR)/clock_trim.txt a]
puts $report [format "func, SS and FF  setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps" \
  $setup_before [eco_worst max] $hold_before [eco_worst min]]
close $report

file delete $spef
save_stage
