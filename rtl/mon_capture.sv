// ============================================================================
// mon_capture.sv : monitor ADC capture, word packing and write pointer
// ============================================================================

module mon_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic [31:0] mon_data,
  input  logic        run_i,
  input  logic        core_rst_i,
  output logic        wr_clk_o,
  output logic        wr_o,
  output logic [5:0]  wr_addr_o,
  output logic [63:0] wr_data_o,
  output logic [5:0]  wr_gray_o
);

  // --------------------------------------------------------------------------
  // Capture register
  // --------------------------------------------------------------------------

  logic [31:0] capture_q;

  always_ff @(posedge clk) begin
    capture_q <= mon_data;
  end

  // --------------------------------------------------------------------------
  // Synchronizers and clock gate
  // --------------------------------------------------------------------------

  logic run;
  logic core_rst;
  logic gated_clk;

  sync_bit u_run_sync (
    .clk(clk),
    .d_i(run_i),
    .q_o(run)
  );

  sync_bit u_core_rst_sync (
    .clk(clk),
    .d_i(core_rst_i),
    .q_o(core_rst)
  );

  clock_gate u_cg_capture (
    .clk      (clk),
    .rst      (rst),
    .en_i     (run),
    .test_en_i(scan_mode),
    .gclk_o   (gated_clk)
  );

  assign wr_clk_o = gated_clk;

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------

  // The gate closes one cycle after the synchronized run falls, so the last
  // gated edge sees run low and clears the half-word state.
  logic        second_q;
  logic [31:0] first_half_q;

  always_ff @(posedge gated_clk) begin
    if (rst || !run) begin
      second_q <= 1'b0;
    end else begin
      second_q <= ~second_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!second_q) begin
      first_half_q <= capture_q;
    end
  end

  assign wr_o      = second_q & ~rst;
  assign wr_data_o = {capture_q, first_half_q};

  // --------------------------------------------------------------------------
  // Word pointer
  // --------------------------------------------------------------------------

  // A monitor reset alone keeps the pointer, so that its Gray code never
  // jumps as seen from core_clk.
  logic [5:0] pointer_q;
  logic [5:0] pointer_next;

  assign pointer_next = pointer_q + 6'd1;

  always_ff @(posedge gated_clk) begin
    if (rst && core_rst) begin
      pointer_q <= '0;
      wr_gray_o <= '0;
    end else if (wr_o) begin
      pointer_q <= pointer_next;
      wr_gray_o <= pointer_next ^ (pointer_next >> 1);
    end
  end

  assign wr_addr_o = pointer_q;

endmodule
