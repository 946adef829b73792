// ============================================================================
// capture_reset.sv : proof harness, monitor path against a mon_capture mutant
// ============================================================================

module harness (
  input wire        clk,
  input wire        tick,
  input wire        core_rst_n,
  input wire        mon_rst_n,
  input wire [31:0] mon_data,
  input wire        run,
  input wire [5:0]  delay,
  input wire        frame_start,
  input wire [7:0]  frame_num
);

  wire       trigger;
  reg  [3:0] core_reset_cycles = 4'd0;
  reg  [3:0] mon_reset_cycles = 4'd0;

  // Cycles of the current reset before this one, mon_rst_n in mon_clk cycles
  always @(posedge clk) begin
    if (core_rst_n) begin
      core_reset_cycles <= 4'd0;
    end else if (core_reset_cycles != 4'd15) begin
      core_reset_cycles <= core_reset_cycles + 4'd1;
    end
    if (mon_rst_n) begin
      mon_reset_cycles <= 4'd0;
    end else if (tick && mon_reset_cycles != 4'd15) begin
      mon_reset_cycles <= mon_reset_cycles + 4'd1;
    end
  end

  // Legal inputs. Each reset is held for its minimum length of 8 cycles of
  // its own clock (specification, section 11). Every other input is free.
  // mon_clk edges fall on core_clk edges in any pattern, which includes its
  // rate of half the core clock (section 10).
  always @* begin
    if (core_reset_cycles != 4'd0 && core_reset_cycles < 4'd8) assume (!core_rst_n);
    if (mon_reset_cycles != 4'd0 && mon_reset_cycles < 4'd8) assume (!mon_rst_n);
    assert (!trigger);
  end

  miter u_miter (
    .in_core_clk   (clk),
    .in_mon_tick   (tick),
    .in_core_rst_n (core_rst_n),
    .in_mon_rst_n  (mon_rst_n),
    .in_mon_data   (mon_data),
    .in_mon_run    (run),
    .in_mon_delay  (delay),
    .in_frame_start(frame_start),
    .in_frame_num  (frame_num),
    .trigger       (trigger)
  );

endmodule
