// ============================================================================
// regs.sv : register file and core side of the handshake
// ============================================================================

module regs
  import titlis_iqc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_mode,

  // register transfer from the cfg_clk side
  input  logic                          xfer_req_i,
  input  logic                          xfer_write_i,
  input  logic [7:0]                    xfer_addr_i,
  input  logic [31:0]                   xfer_wdata_i,
  output logic                          xfer_ack_o,
  output logic [31:0]                   xfer_rdata_o,

  // control fields
  output logic                          tx_mute_o,
  output logic                          mon_run_o,
  output logic                          loop_hold_o,
  output logic [3:0]                    align_o,
  output logic [1:0]                    slot_frames_o,
  output logic [5:0]                    mon_delay_o,
  output logic [TONES-1:0][2:0]         tone_freq_o,
  output logic [TONES-1:0][3:0]         tone_phase_o,
  output logic [TONES-1:0][5:0]         tone_shift_o,
  output logic [TONES-1:0][10:0]        tone_amp_o,
  output logic [TONES-1:0][BINS-1:0]    tone_mask_o,

  // integrators
  output logic                          integ_wr_o,
  output logic [2:0]                    integ_wr_index_o,
  output logic [INTEG_W-1:0]            integ_wr_data_o,
  input  logic [TONES-1:0][INTEG_W-1:0] integ_i,

  // active coefficients
  input  logic [NTAPS-1:0][COEF_W-1:0]  taps_i,
  input  logic [COEF_W-1:0]             cross_i,

  // status and counters
  input  logic                          tx_parked_i,
  input  logic                          mon_aligned_i,
  input  logic                          period_active_i,
  input  logic                          est_busy_i,
  input  logic [15:0]                   updates_i,
  input  logic [15:0]                   invalid_i,
  input  logic [15:0]                   frames_i,
  input  logic [15:0]                   skipped_i,

  // accumulator read
  output logic                          acc_rd_req_o,
  output logic [3:0]                    acc_rd_slot_o,
  output logic [5:0]                    acc_rd_bin_o,
  input  logic                          acc_rd_ack_i,
  input  logic [ACC_W-1:0]              acc_rd_data_i
);

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  logic request;
  logic request_q;
  logic start;

  sync_bit u_req_sync (
    .clk(clk),
    .d_i(xfer_req_i),
    .q_o(request)
  );

  assign start = request & ~request_q;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [2:0] index;
  logic       tone_index;
  logic       tap_index;
  logic       acc_data_read;
  logic       integ_write;

  assign index      = xfer_addr_i[2:0];
  assign tone_index = index < 3'(TONES);
  assign tap_index  = index < 3'(NTAPS);

  assign acc_data_read = ~xfer_write_i & (xfer_addr_i == REG_ACC_DATA);
  assign integ_write   = xfer_write_i & loop_hold_o & (xfer_addr_i[7:3] == REG_INTEG[7:3]) & tone_index;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic write_q;
  logic acc_done;

  assign acc_done = acc_rd_req_o & acc_rd_ack_i;

  // A request that falls before its access is done cancels the access.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_q    <= 1'b0;
      write_q      <= 1'b0;
      integ_wr_o   <= 1'b0;
      acc_rd_req_o <= 1'b0;
      xfer_ack_o   <= 1'b0;
    end else begin
      request_q    <= request;
      write_q      <= start & xfer_write_i;
      integ_wr_o   <= start & integ_write;
      acc_rd_req_o <= request & ((start & acc_data_read) | (acc_rd_req_o & ~acc_rd_ack_i));
      xfer_ack_o   <= request & (xfer_ack_o | write_q | acc_done | (start & ~xfer_write_i & ~acc_data_read));
    end
  end

  assign integ_wr_index_o = index;
  assign integ_wr_data_o  = xfer_wdata_i[INTEG_W-1:0];

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic gclk;

  clock_gate u_cg_regs (
    .clk      (clk),
    .rst      (rst),
    .en_i     (start & xfer_write_i),
    .test_en_i(scan_mode),
    .gclk_o   (gclk)
  );

  // Loop parameters take writes only while the loops hold.
  logic loop_write;

  assign loop_write = write_q & loop_hold_o;

  logic [9:0] acc_address;

  always_ff @(posedge gclk) begin
    if (rst) begin
      tx_mute_o     <= 1'b1;
      mon_run_o     <= 1'b0;
      loop_hold_o   <= 1'b1;
      align_o       <= '0;
      slot_frames_o <= '0;
      mon_delay_o   <= '0;
      acc_address   <= '0;
    end else begin
      if (write_q && xfer_addr_i == REG_CTRL) begin
        tx_mute_o   <= xfer_wdata_i[0];
        mon_run_o   <= xfer_wdata_i[1];
        loop_hold_o <= xfer_wdata_i[2];
      end

      if (write_q && xfer_addr_i == REG_ALIGN) begin
        align_o <= xfer_wdata_i[3:0];
      end

      if (loop_write && xfer_addr_i == REG_SLOT_CFG) begin
        slot_frames_o <= xfer_wdata_i[1:0];
      end

      if (loop_write && xfer_addr_i == REG_MON_DELAY) begin
        mon_delay_o <= xfer_wdata_i[5:0];
      end

      if (write_q && xfer_addr_i == REG_ACC_ADDR) begin
        acc_address <= xfer_wdata_i[9:0];
      end
    end
  end

  for (genvar tone = 0; tone < TONES; tone++) begin : g_tone
    always_ff @(posedge gclk) begin
      if (rst) begin
        tone_freq_o[tone]  <= '0;
        tone_phase_o[tone] <= '0;
        tone_shift_o[tone] <= '0;
        tone_amp_o[tone]   <= '0;
        tone_mask_o[tone]  <= '0;
      end else begin
        if (loop_write && xfer_addr_i == REG_TONE_CFG + 8'(tone)) begin
          tone_freq_o[tone]  <= xfer_wdata_i[2:0];
          tone_phase_o[tone] <= xfer_wdata_i[7:4];
          tone_shift_o[tone] <= xfer_wdata_i[13:8];
          tone_amp_o[tone]   <= xfer_wdata_i[26:16];
        end

        if (loop_write && xfer_addr_i == REG_TONE_MASK + 8'(2 * tone)) begin
          tone_mask_o[tone][31:0] <= xfer_wdata_i;
        end

        if (loop_write && xfer_addr_i == REG_TONE_MASK + 8'(2 * tone + 1)) begin
          tone_mask_o[tone][63:32] <= xfer_wdata_i;
        end
      end
    end
  end

  assign acc_rd_slot_o = acc_address[9:6];
  assign acc_rd_bin_o  = acc_address[5:0];

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  logic [31:0]     fixed_value;
  logic [2:0]      mask_index;
  logic [BINS-1:0] mask_tone;
  logic [31:0]     mask_half;
  logic [31:0]     read_value;

  always_comb begin
    case (index)
      REG_ID[2:0]:        fixed_value = ID_VALUE + 32'(NTAPS);
      REG_CTRL[2:0]:      fixed_value = {29'd0, loop_hold_o, mon_run_o, tx_mute_o};
      REG_STATUS[2:0]:    fixed_value = {28'd0, est_busy_i, period_active_i, mon_aligned_i, tx_parked_i};
      REG_ALIGN[2:0]:     fixed_value = {28'd0, align_o};
      REG_SLOT_CFG[2:0]:  fixed_value = {30'd0, slot_frames_o};
      REG_MON_DELAY[2:0]: fixed_value = {26'd0, mon_delay_o};
      REG_PERIODS[2:0]:   fixed_value = {invalid_i, updates_i};
      REG_FRAMES[2:0]:    fixed_value = {skipped_i, frames_i};
      default:            fixed_value = '0;
    endcase
  end

  assign mask_index = xfer_addr_i[3:1];
  assign mask_tone  = tone_mask_o[mask_index];
  assign mask_half  = xfer_addr_i[0] ? mask_tone[63:32] : mask_tone[31:0];

  // Words are grouped by address bits 7:3, and bits 2:0 index the group.
  always_comb begin
    read_value = '0;

    case (xfer_addr_i[7:3])
      REG_ID[7:3]: begin
        read_value = fixed_value;
      end

      REG_TONE_CFG[7:3]: begin
        if (tone_index) begin
          read_value = {5'd0, tone_amp_o[index], 2'd0, tone_shift_o[index], tone_phase_o[index], 1'b0, tone_freq_o[index]};
        end
      end

      REG_TONE_MASK[7:3], REG_TONE_MASK[7:3] + 5'd1: begin
        if (mask_index < 3'(TONES)) begin
          read_value = mask_half;
        end
      end

      REG_INTEG[7:3]: begin
        if (tone_index) begin
          read_value = 32'(signed'(integ_i[index]));
        end
      end

      REG_TAP[7:3]: begin
        if (tap_index) begin
          read_value = 32'(signed'(taps_i[index]));
        end else if (index == REG_CROSS[2:0]) begin
          read_value = 32'(signed'(cross_i));
        end
      end

      REG_ACC_ADDR[7:3]: begin
        if (index == REG_ACC_ADDR[2:0]) begin
          read_value = {22'd0, acc_address};
        end
      end

      default: begin
        read_value = '0;
      end
    endcase
  end

  // Every access loads the read word, and a write returns the word as it
  // was before the write.
  always_ff @(posedge clk) begin
    if (start) begin
      xfer_rdata_o <= read_value;
    end else if (acc_done) begin
      xfer_rdata_o <= acc_rd_data_i;
    end
  end

endmodule
