# ==============================================================================
# implementation.sdc : functional constraints with the shift mode's hold budgets
# ==============================================================================

# Capture cycles of a scan test use the functional paths at the tester's
# timing, so the flow repairs hold against the tighter minimum of the two
# modes. The sign-off modes keep their own budgets.
set shift_hold_budgets 1

source [file join [file dirname [info script]] flow.sdc]

# ------------------------------------------------------------------------------
# Hold margin at ports budgeted from the mean clock arrival
# ------------------------------------------------------------------------------

# These inputs may change as the clock reaches the registers of mean arrival.
# Routing moved the latest registers' clocks up to 21 ps against that mean
# from the global routing estimate (run r07, scan_in[3] at FF), so the flow
# repairs their hold 15 ps beyond the budget. Sign-off keeps the budget.
set port_hold_margin 15.0
set_input_delay {*}$core_mean -min -$port_hold_margin \
  [get_ports {tx_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$mon_mean -min -$port_hold_margin [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_mean -min -$port_hold_margin \
  [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[9]}]
set_input_delay {*}[at_mean_arrival mon_clk] -min -$port_hold_margin -add_delay [get_ports mon_data*]
