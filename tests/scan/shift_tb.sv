// ============================================================================
// shift_tb.sv : scan shift through every chain of titlis_iqc
// ============================================================================

`timescale 1ns/1ps

module shift_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int  CHAINS       = 10;
  localparam real PERIOD       = 10.0;
  localparam int  REPORT_LIMIT = 4;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  logic [31:0]  dac_data0;
  logic [31:0]  dac_data1;
  logic [31:0]  dac_data2;
  logic [31:0]  dac_data3;
  logic         dac_fclk0;
  logic         dac_fclk1;
  logic         dac_fclk2;
  logic         dac_fclk3;
  logic [11:0]  bias_i;
  logic [11:0]  bias_q;
  logic [11:0]  bias_phase;
  logic         bias_strobe;
  logic [31:0]  reg_rdata;
  logic         reg_ack;

  // Shift mode runs every clock pin from one tester clock. Functional inputs
  // are held at zero and the resets released, since shift ignores them.
  titlis_iqc dut (
    .tx_data    (128'd0),
    .tx_valid   (1'b0),
    .core_clk   (clk),
    .dac_data0  (dac_data0),
    .dac_data1  (dac_data1),
    .dac_data2  (dac_data2),
    .dac_data3  (dac_data3),
    .dac_fclk0  (dac_fclk0),
    .dac_fclk1  (dac_fclk1),
    .dac_fclk2  (dac_fclk2),
    .dac_fclk3  (dac_fclk3),
    .mon_clk    (clk),
    .mon_rst_n  (1'b1),
    .mon_data   (32'd0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .bias_i     (bias_i),
    .bias_q     (bias_q),
    .bias_phase (bias_phase),
    .bias_strobe(bias_strobe),
    .cfg_clk    (clk),
    .cfg_rst_n  (1'b1),
    .core_rst_n (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // One 31-bit maximal-length sequence a chain, each from its own seed. A
  // second copy of each sequence runs its chain's length behind and gives the
  // expected output.
  function automatic logic [30:0] next_state(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  function automatic logic [30:0] seed(int chain);
    return 31'h1234_5678 ^ (31'h0135_7531 * (chain + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // CHAIN_LENGTHS comes from the stitch report, one length a chain in the
  // order of the scan ports. Inputs change and outputs are sampled at the
  // falling edge. A chain of L flops shows the bit sent at cycle t at cycle
  // t + L, inverted once for each QN stage. Lockup latches pass their data
  // through. Every chain fills once and then shows at least twice its length
  // of the pattern at its output.
  int          length  [CHAINS];
  logic [30:0] sender  [CHAINS];
  logic [30:0] model   [CHAINS];
  int          checked [CHAINS];
  int          errors  [CHAINS];
  int          cycles;
  int          failed_chains;
  logic        expected;

  initial begin
    length = '{`CHAIN_LENGTHS};
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      sender[i]  = seed(i);
      model[i]   = seed(i);
      checked[i] = 0;
      errors[i]  = 0;
      if (3 * length[i] + 8 > cycles) begin
        cycles = 3 * length[i] + 8;
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          model[i] = next_state(model[i]);
          expected = model[i][0] ^ (length[i] % 2 == 1);
          checked[i]++;
          if (scan_out[i] !== expected) begin
            errors[i]++;
            if (errors[i] <= REPORT_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected);
            end
          end
        end
        sender[i]  = next_state(sender[i]);
        scan_in[i] = sender[i][0];
      end
    end

    failed_chains = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (checked[i] < 2 * length[i] || errors[i] != 0) begin
        failed_chains++;
      end
      $display("chain %0d length %0d checked %0d errors %0d %s", i, length[i], checked[i], errors[i],
               (checked[i] >= 2 * length[i] && errors[i] == 0) ? "pass" : "FAIL");
    end
    $display("chains: %0d pass, %0d fail", CHAINS - failed_chains, failed_chains);
    if (failed_chains) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
