// ============================================================================
// mon_path.sv : proof top, monitor write side to read side outputs
// ============================================================================

module mon_path
  import titlis_iqc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   mon_tick,
  input  logic                   core_rst_n,
  input  logic                   mon_rst_n,
  input  logic [31:0]            mon_data,
  input  logic                   mon_run,
  input  logic [5:0]             mon_delay,
  input  logic                   frame_start,
  input  logic [FRAME_NUM_W-1:0] frame_num,
  output logic                   z_valid,
  output logic                   z_first,
  output logic [SAMPLE_W-1:0]    z_re,
  output logic [SAMPLE_W-1:0]    z_im,
  output logic [FRAME_NUM_W-1:0] z_frame_num,
  output logic                   z_restart,
  output logic                   mon_aligned
);

  // --------------------------------------------------------------------------
  // Monitor clock
  // --------------------------------------------------------------------------

  // mon_clk is core_clk gated by mon_tick, so that the proof has one clock
  // and mon_clk edges fall on core_clk edges in whatever pattern the
  // harness allows.
  logic mon_clk;

  ICGx2_ASAP7_75t_SL u_mon_clk (
    .CLK (core_clk),
    .ENA (mon_tick),
    .SE  (1'b0),
    .GCLK(mon_clk)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_rst;
  logic mon_rst;

  reset_sync u_core_rst_sync (
    .clk   (core_clk),
    .rst_ni(core_rst_n),
    .rst_o (core_rst)
  );

  reset_sync u_mon_rst_sync (
    .clk   (mon_clk),
    .rst_ni(mon_rst_n),
    .rst_o (mon_rst)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic        fbuf_wr_clk;
  logic        fbuf_wr;
  logic [5:0]  fbuf_wr_addr;
  logic [63:0] fbuf_wr_data;
  logic [5:0]  fbuf_wr_gray;

  mon_capture u_mon_capture (
    .clk       (mon_clk),
    .rst       (mon_rst),
    .scan_mode (1'b0),
    .mon_data  (mon_data),
    .run_i     (mon_run),
    .core_rst_i(core_rst),
    .wr_clk_o  (fbuf_wr_clk),
    .wr_o      (fbuf_wr),
    .wr_addr_o (fbuf_wr_addr),
    .wr_data_o (fbuf_wr_data),
    .wr_gray_o (fbuf_wr_gray)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic gclk_mon;

  clock_gate u_cg_mon (
    .clk      (core_clk),
    .rst      (core_rst),
    .en_i     (mon_run),
    .test_en_i(1'b0),
    .gclk_o   (gclk_mon)
  );

  mon_fbuf u_mon_fbuf (
    .clk          (gclk_mon),
    .rst          (core_rst),
    .mon_rst_i    (mon_rst),
    .wr_clk_i     (fbuf_wr_clk),
    .wr_i         (fbuf_wr),
    .wr_addr_i    (fbuf_wr_addr),
    .wr_data_i    (fbuf_wr_data),
    .wr_gray_i    (fbuf_wr_gray),
    .run_i        (mon_run),
    .delay_i      (mon_delay),
    .frame_start_i(frame_start),
    .frame_num_i  (frame_num),
    .z_valid_o    (z_valid),
    .z_first_o    (z_first),
    .z_re_o       (z_re),
    .z_im_o       (z_im),
    .frame_num_o  (z_frame_num),
    .restart_o    (z_restart),
    .aligned_o    (mon_aligned)
  );

endmodule
