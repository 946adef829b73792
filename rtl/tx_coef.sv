// ============================================================================
// tx_coef.sv : active and shadow coefficient banks, slot swap
// ============================================================================

module tx_coef
  import titlis_iqc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_mode,
  input  logic                         slot_start_i,
  input  logic                         wr_i,
  input  logic [2:0]                   wr_index_i,
  input  logic [COEF_W-1:0]            wr_data_i,
  input  logic                         set_done_i,
  output logic                         pending_o,
  output logic                         swap_o,
  output logic [NTAPS-1:0][COEF_W-1:0] taps_o,
  output logic [COEF_W-1:0]            cross_o
);

  localparam logic [2:0]        CROSS_INDEX = 3'd7;
  localparam logic [COEF_W-1:0] UNITY       = COEF_W'(1024);

  // --------------------------------------------------------------------------
  // Write, done mark and pending set
  // --------------------------------------------------------------------------

  // Writes pass one register on the free clock, because the bank gate opens
  // one cycle after its enable. A set is marked done at least one cycle after
  // its last write, so the write is in the shadow bank before the set can swap.
  logic              wr_q;
  logic [2:0]        index_q;
  logic [COEF_W-1:0] data_q;
  logic              pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_q      <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      wr_q      <= wr_i;
      pending_q <= set_done_i | (pending_q & ~slot_start_i);
    end
  end

  always_ff @(posedge clk) begin
    index_q <= wr_index_i;
    data_q  <= wr_data_i;
  end

  assign pending_o = pending_q;
  assign swap_o    = slot_start_i & pending_q;

  // --------------------------------------------------------------------------
  // Bank clock gate
  // --------------------------------------------------------------------------

  // Open for a write and from the done mark to the swap
  logic bank_clk;

  clock_gate u_cg_coef (
    .clk      (clk),
    .rst      (rst),
    .en_i     (wr_i | set_done_i | pending_q),
    .test_en_i(scan_mode),
    .gclk_o   (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [NTAPS-1:0][COEF_W-1:0] shadow_taps;
  logic [COEF_W-1:0]            shadow_cross;
  logic [NTAPS-1:0][COEF_W-1:0] active_taps;
  logic [COEF_W-1:0]            active_cross;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      shadow_taps         <= '0;
      shadow_taps[CENTRE] <= UNITY;
      shadow_cross        <= '0;
      active_taps         <= '0;
      active_taps[CENTRE] <= UNITY;
      active_cross        <= '0;
    end else begin
      for (int tap = 0; tap < NTAPS; tap++) begin
        if (wr_q && index_q == 3'(tap)) begin
          shadow_taps[tap] <= data_q;
        end
      end
      if (wr_q && index_q == CROSS_INDEX) begin
        shadow_cross <= data_q;
      end
      if (swap_o) begin
        active_taps  <= shadow_taps;
        active_cross <= shadow_cross;
      end
    end
  end

  assign taps_o  = active_taps;
  assign cross_o = active_cross;

endmodule
