# ==============================================================================
# func.sdc : functional mode for sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Functional mode holds the scan controls low, so clock gates follow their
# enables and every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] flow.sdc]
