// ============================================================================
// xcheck_tb.sv : unknown outputs of titlis_iqc after reset
// ============================================================================

`timescale 1ns/1fs

module xcheck_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD = 0.94118;
  localparam real MON_PERIOD  = 1.88236;
  localparam real CFG_PERIOD  = 8.0;

  // The start phases keep every mon_clk and cfg_clk edge at least 65 ps away
  // from the core_clk edges and from the sample points, so that no sample
  // races a clock edge.
  localparam real MON_PHASE    = 0.3;
  localparam real CFG_PHASE    = 0.17;
  localparam real SAMPLE_DELAY = 0.1;

  localparam int RESET_LENGTH  = 8;
  localparam int RESET_MARGIN  = 2;
  localparam int CHECK_CYCLES  = 400;
  localparam int ACK_TIMEOUT   = 64;
  localparam real RUN_TIMEOUT  = 5000.0;

  localparam logic [7:0]  ADDR_CTRL  = 8'h01;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0005;

  localparam int PORTS = 14;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         mon_clk  = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic         core_rst_n;
  logic         mon_rst_n;
  logic         cfg_rst_n;

  logic [127:0] tx_data;
  logic         tx_valid;
  logic [31:0]  mon_data;
  logic [9:0]   scan_in;
  logic         scan_en;
  logic         scan_mode;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;

  logic [31:0]  dac_data0;
  logic [31:0]  dac_data1;
  logic [31:0]  dac_data2;
  logic [31:0]  dac_data3;
  logic         dac_fclk0;
  logic         dac_fclk1;
  logic         dac_fclk2;
  logic         dac_fclk3;
  logic [9:0]   scan_out;
  logic [11:0]  bias_i;
  logic [11:0]  bias_q;
  logic [11:0]  bias_phase;
  logic         bias_strobe;
  logic [31:0]  reg_rdata;
  logic         reg_ack;

  titlis_iqc dut (
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .core_clk   (core_clk),
    .dac_data0  (dac_data0),
    .dac_data1  (dac_data1),
    .dac_data2  (dac_data2),
    .dac_data3  (dac_data3),
    .dac_fclk0  (dac_fclk0),
    .dac_fclk1  (dac_fclk1),
    .dac_fclk2  (dac_fclk2),
    .dac_fclk3  (dac_fclk3),
    .mon_clk    (mon_clk),
    .mon_rst_n  (mon_rst_n),
    .mon_data   (mon_data),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .bias_i     (bias_i),
    .bias_q     (bias_q),
    .bias_phase (bias_phase),
    .bias_strobe(bias_strobe),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(MON_PHASE);
    forever #(MON_PERIOD / 2.0) mon_clk = ~mon_clk;
  end

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  initial begin
    tx_data   = '0;
    tx_valid  = 1'b0;
    mon_data  = '0;
    scan_in   = '0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_released = 1'b0;
  logic mon_released  = 1'b0;
  logic cfg_released  = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    repeat (RESET_LENGTH + RESET_MARGIN) @(posedge core_clk);
    wait (cfg_released);
    @(negedge core_clk);
    core_rst_n    = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    mon_rst_n = 1'b0;
    repeat (RESET_LENGTH + RESET_MARGIN) @(posedge mon_clk);
    @(negedge mon_clk);
    mon_rst_n    = 1'b1;
    mon_released = 1'b1;
  end

  initial begin
    cfg_rst_n = 1'b0;
    repeat (RESET_LENGTH + RESET_MARGIN) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n    = 1'b1;
    cfg_released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Output sampling
  // --------------------------------------------------------------------------

  int               samples  = 0;
  int               unknowns = 0;
  logic [PORTS-1:0] reported = '0;
  logic             checking = 1'b0;

  function automatic string bits(input logic [31:0] value, input int width);
    string text;
    text = "";
    for (int index = width - 1; index >= 0; index--) begin
      case (value[index])
        1'b0:    text = {text, "0"};
        1'b1:    text = {text, "1"};
        1'bz:    text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  task automatic check_port(input int index, input string name, input logic [31:0] value,
                            input int width);
    if ($isunknown(value)) begin
      unknowns++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("XCHECK: %s unknown at %0.3f ns, %s", name, $realtime, bits(value, width));
      end
    end
  endtask

  // Each output is checked from the release of its own domain's reset, twice
  // per core_clk cycle so that both phases of each forwarded clock are seen.
  always @(core_clk) begin
    #(SAMPLE_DELAY);
    if (checking) begin
      samples++;
      if (core_released) begin
        check_port(0,  "dac_fclk0",   dac_fclk0,    1);
        check_port(1,  "dac_fclk1",   dac_fclk1,    1);
        check_port(2,  "dac_fclk2",   dac_fclk2,    1);
        check_port(3,  "dac_fclk3",   dac_fclk3,    1);
        check_port(4,  "dac_data0",   dac_data0,   32);
        check_port(5,  "dac_data1",   dac_data1,   32);
        check_port(6,  "dac_data2",   dac_data2,   32);
        check_port(7,  "dac_data3",   dac_data3,   32);
        check_port(8,  "bias_i",      bias_i,      12);
        check_port(9,  "bias_q",      bias_q,      12);
        check_port(10, "bias_phase",  bias_phase,  12);
        check_port(11, "bias_strobe", bias_strobe,  1);
        check_port(12, "scan_out",    scan_out,    10);
      end
      if (cfg_released) begin
        check_port(13, "reg_ack",     reg_ack,      1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // CTRL read
  // --------------------------------------------------------------------------

  int read_errors = 0;

  task automatic read_ctrl;
    int          cycles;
    logic [31:0] data;

    @(negedge cfg_clk);
    reg_addr  = ADDR_CTRL;
    reg_write = 1'b0;
    reg_wdata = '0;
    reg_req   = 1'b1;

    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $display("XCHECK: no reg_ack within %0d cfg_clk cycles of the CTRL read, reg_ack %b",
               ACK_TIMEOUT, reg_ack);
      read_errors++;
      reg_req = 1'b0;
      return;
    end

    data = reg_rdata;
    if ($isunknown(data)) begin
      $display("XCHECK: reg_rdata unknown on the CTRL read, %s", bits(data, 32));
      read_errors++;
    end else if (data !== CTRL_RESET) begin
      $display("XCHECK: CTRL read %h, expected the reset value %h", data, CTRL_RESET);
      read_errors++;
    end else begin
      $display("XCHECK: CTRL read %h after %0d cfg_clk cycles", data, cycles);
    end

    reg_req = 1'b0;
    cycles  = 0;
    while (reg_ack !== 1'b0 && cycles < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      $display("XCHECK: reg_ack still %b %0d cfg_clk cycles after reg_req fell",
               reg_ack, ACK_TIMEOUT);
      read_errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    $display("XCHECK: resets held for %0d cycles of each clock", RESET_LENGTH + RESET_MARGIN);

    wait (core_released);
    checking = 1'b1;

    wait (core_released && mon_released && cfg_released);
    $display("XCHECK: every reset released at %0.3f ns", $realtime);

    fork
      read_ctrl();
      repeat (CHECK_CYCLES) @(posedge core_clk);
    join

    checking = 1'b0;
    $display("XCHECK: %0d samples, %0d unknown port values, %0d read errors",
             samples, unknowns, read_errors);
    if (samples > 0 && unknowns == 0 && read_errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish(0);
  end

  initial begin
    #(RUN_TIMEOUT);
    $display("XCHECK: time-out at %0.3f ns", $realtime);
    $display("XCHECK FAIL");
    $finish(0);
  end

endmodule
