# ==============================================================================
# common.sdc : clock pins, derates, resets and crossings of every mode
# ==============================================================================

# Sourced after the mode's clocks and case analysis. core_bound is the bound on
# crossings and asynchronous inputs.

# ------------------------------------------------------------------------------
# Clock and reset pins, forwarded clocks
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk mon_clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n mon_rst_n cfg_rst_n}]
set_load 4.0 [get_ports dac_fclk*]

# The forwarded clocks leave as clocks, and the lane data is timed against
# them. A zero output delay against core_clk only bounds their insertion within
# one period, so that the ports count as constrained endpoints.
set_output_delay -clock core_clk -max 0.0 [get_ports dac_fclk*]
set_output_delay -clock core_clk -min 0.0 [get_ports dac_fclk*]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file macros have a typical view only, so they get twice the
# derate of the kit's cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset pin is asynchronous and reaches only the first stage of its
# domain's two-flop synchronizer. The zero input delay gives the pin an arrival
# for the bound below.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock mon_clk  0.0 [get_ports mon_rst_n]
set_input_delay -clock cfg_clk  0.0 [get_ports cfg_rst_n]

# core_rst_n is asynchronous, so its wire is bounded and its hold is not timed
set_max_delay -ignore_clock_latency $core_bound -from [get_ports core_rst_n] \
  -to [get_cells *u_core_rst_sync*sync_q*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells *u_core_rst_sync*sync_q*]

# mon_rst_n is asynchronous, so its wire is bounded and its hold is not timed
set_max_delay -ignore_clock_latency $core_bound -from [get_ports mon_rst_n] \
  -to [get_cells *u_mon_rst_sync*sync_q*]
set_false_path -hold -from [get_ports mon_rst_n] -to [get_cells *u_mon_rst_sync*sync_q*]

# cfg_rst_n is asynchronous, so its wire is bounded and its hold is not timed
set_max_delay -ignore_clock_latency $core_bound -from [get_ports cfg_rst_n] \
  -to [get_cells *u_cfg_rst_sync*sync_q*]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells *u_cfg_rst_sync*sync_q*]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# core_clk, mon_clk and cfg_clk are mutually asynchronous. Every path between
# them ends at a synchronizer first stage (*sync_q*) or at data that such a
# synchronizer qualifies, so each direction is bounded to one core_clk period
# and its hold check is dropped.

# Register request, its address and write data into the register file
set_max_delay -ignore_clock_latency $core_bound -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Register acknowledge and read data back to the register port
set_max_delay -ignore_clock_latency $core_bound -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Monitor run and the synchronized core reset into the capture side
set_max_delay -ignore_clock_latency $core_bound -from [get_clocks core_clk] -to [get_clocks mon_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mon_clk]

# Gray word pointer and monitor reset status into the frame buffer read side.
# One core_clk period keeps the pointer's bits well inside one write interval.
set_max_delay -ignore_clock_latency $core_bound -from [get_clocks mon_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mon_clk] -to [get_clocks core_clk]
