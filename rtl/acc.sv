// ============================================================================
// acc.sv : bin power sums per dither slot in eight macros
// ============================================================================

module acc
  import titlis_iqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_mode,
  input  logic                   mon_run_i,
  input  logic                   hold_i,
  input  logic [1:0]             slot_frames_i,

  input  logic                   bin_valid_i,
  input  logic                   bin_first_i,
  input  logic                   bin_last_i,
  input  logic [5:0]             bin_i,
  input  logic [POWER_W-1:0]     power_i,
  input  logic [FRAME_NUM_W-1:0] frame_num_i,
  input  logic                   restart_i,

  output logic                   sum_valid_o,
  output logic [5:0]             sum_bin_o,
  output logic [ACC_W-1:0]       sum_o,
  output logic                   slot_done_o,
  output logic [3:0]             slot_done_slot_o,
  output logic [FRAME_NUM_W-1:0] slot_done_frame_o,
  output logic                   slot_done_ok_o,
  output logic                   restart_o,
  output logic [15:0]            frames_o,
  output logic [15:0]            skipped_o,

  input  logic                   rd_req_i,
  input  logic [3:0]             rd_slot_i,
  input  logic [5:0]             rd_bin_i,
  output logic                   rd_ack_o,
  output logic [ACC_W-1:0]       rd_data_o
);

  localparam int MACROS = 8;

  // --------------------------------------------------------------------------
  // Monitor run history and clock gate
  // --------------------------------------------------------------------------

  // The spectrum outputs change only on edges of the monitor clock gate,
  // which follows mon_run two cycles late. A bin is taken only when that gate
  // was open, so that a stopped spectrum is never added twice. After a stop
  // the gate stays open until the pipeline has drained.
  logic [1:0] run_q;
  logic [2:0] drain_q;
  logic       drain_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q   <= '0;
      drain_q <= '0;
    end else begin
      run_q <= {run_q[0], mon_run_i};
      if (mon_run_i) begin
        drain_q <= 3'd7;
      end else if (drain_active) begin
        drain_q <= drain_q - 3'd1;
      end
    end
  end

  assign drain_active = drain_q != 3'd0;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_DATA,
    READ_DONE
  } read_state_t;

  read_state_t read_state_q;
  logic        read_pending;
  logic        gclk;

  assign read_pending = (read_state_q == READ_IDLE && rd_req_i)
                      || read_state_q == READ_WAIT
                      || read_state_q == READ_DATA;

  clock_gate u_cg_acc (
    .clk      (clk),
    .rst      (rst),
    .en_i     (mon_run_i | drain_active | read_pending),
    .test_en_i(scan_mode),
    .gclk_o   (gclk)
  );

  // --------------------------------------------------------------------------
  // Frame decode
  // --------------------------------------------------------------------------

  logic [FRAME_NUM_W-1:0] slot_mask;
  logic [FRAME_NUM_W-1:0] frame_base;
  logic [3:0]             frame_slot;
  logic                   frame_first;
  logic                   frame_last;

  always_comb begin
    case (slot_frames_i)
      2'd0:    slot_mask = 8'd0;
      2'd1:    slot_mask = 8'd1;
      default: slot_mask = 8'd3;
    endcase
  end

  always_comb begin
    case (slot_frames_i)
      2'd0:    frame_slot = frame_num_i[3:0];
      2'd1:    frame_slot = frame_num_i[4:1];
      default: frame_slot = frame_num_i[5:2];
    endcase
  end

  assign frame_base  = frame_num_i & ~slot_mask;
  assign frame_first = (frame_num_i & slot_mask) == 8'd0;
  assign frame_last  = (frame_num_i & slot_mask) == slot_mask;

  // --------------------------------------------------------------------------
  // Frames seen per slot
  // --------------------------------------------------------------------------

  logic                   accept;
  logic                   frame_start;
  logic                   track_valid_q;
  logic [FRAME_NUM_W-1:0] track_base_q;
  logic [2:0]             track_count_q;
  logic                   track_seen_q;
  logic                   new_slot;
  logic [2:0]             count_next;
  logic                   seen_next;
  logic                   slot_ok;

  assign accept      = bin_valid_i & run_q[1];
  assign frame_start = accept & bin_first_i;

  // A restart or a new first-frame label begins a new count.
  assign new_slot   = restart_i || !track_valid_q || frame_base != track_base_q;
  assign count_next = new_slot ? 3'd1 : track_count_q + 3'd1;
  assign seen_next  = new_slot ? frame_first : track_seen_q;
  assign slot_ok    = seen_next && count_next == 3'(slot_mask) + 3'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      track_valid_q <= 1'b0;
      track_base_q  <= '0;
      track_count_q <= '0;
      track_seen_q  <= 1'b0;
    end else if (frame_start && !hold_i) begin
      track_valid_q <= 1'b1;
      track_base_q  <= frame_base;
      track_count_q <= count_next;
      track_seen_q  <= seen_next;
    end
  end

  // --------------------------------------------------------------------------
  // Frame in progress
  // --------------------------------------------------------------------------

  logic                   frame_add_q;
  logic [3:0]             frame_slot_q;
  logic                   frame_first_q;
  logic                   frame_last_q;
  logic [FRAME_NUM_W-1:0] frame_base_q;
  logic                   frame_ok_q;

  logic                   current_add;
  logic [3:0]             current_slot;
  logic                   current_first;
  logic                   current_last;
  logic [FRAME_NUM_W-1:0] current_base;
  logic                   current_ok;

  always_ff @(posedge gclk) begin
    if (rst) begin
      frame_add_q   <= 1'b0;
      frame_slot_q  <= '0;
      frame_first_q <= 1'b0;
      frame_last_q  <= 1'b0;
      frame_base_q  <= '0;
      frame_ok_q    <= 1'b0;
    end else if (frame_start) begin
      frame_add_q   <= !hold_i;
      frame_slot_q  <= frame_slot;
      frame_first_q <= frame_first;
      frame_last_q  <= frame_last;
      frame_base_q  <= frame_base;
      frame_ok_q    <= slot_ok;
    end
  end

  // The first bin of a frame uses the decode of its own label.
  assign current_add   = bin_first_i ? !hold_i     : frame_add_q;
  assign current_slot  = bin_first_i ? frame_slot  : frame_slot_q;
  assign current_first = bin_first_i ? frame_first : frame_first_q;
  assign current_last  = bin_first_i ? frame_last  : frame_last_q;
  assign current_base  = bin_first_i ? frame_base  : frame_base_q;
  assign current_ok    = bin_first_i ? slot_ok     : frame_ok_q;

  // --------------------------------------------------------------------------
  // Frame counters and restart
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst) begin
      frames_o  <= '0;
      skipped_o <= '0;
      restart_o <= 1'b0;
    end else begin
      if (frame_start && !hold_i) begin
        frames_o <= frames_o + 16'd1;
      end
      if (frame_start && hold_i) begin
        skipped_o <= skipped_o + 16'd1;
      end
      restart_o <= frame_start & restart_i;
    end
  end

  // --------------------------------------------------------------------------
  // Slot report
  // --------------------------------------------------------------------------

  // Taken at the last bin, so that the next frame may start at once.
  logic                   report_load;
  logic [3:0]             report_slot_q;
  logic [FRAME_NUM_W-1:0] report_frame_q;
  logic                   report_ok_q;

  assign report_load = accept & bin_last_i & current_add & current_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      report_slot_q  <= '0;
      report_frame_q <= '0;
      report_ok_q    <= 1'b0;
    end else if (report_load) begin
      report_slot_q  <= current_slot;
      report_frame_q <= current_base;
      report_ok_q    <= current_ok;
    end
  end

  assign slot_done_slot_o  = report_slot_q;
  assign slot_done_frame_o = report_frame_q;
  assign slot_done_ok_o    = report_ok_q;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  logic                 issue_valid_q;
  logic [3:0]           issue_slot_q;
  logic [5:0]           issue_bin_q;
  logic [POWER_W-1:0]   issue_power_q;
  logic                 issue_first_q;
  logic                 issue_pass_q;
  logic                 issue_done_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
      issue_pass_q  <= 1'b0;
      issue_done_q  <= 1'b0;
    end else begin
      issue_valid_q <= accept & current_add;
      issue_pass_q  <= current_last;
      issue_done_q  <= report_load;
    end
  end

  always_ff @(posedge gclk) begin
    issue_slot_q  <= current_slot;
    issue_bin_q   <= bin_i;
    issue_power_q <= power_i;
    issue_first_q <= current_first;
  end

  // A register read takes the read port in a cycle without an accumulator
  // read, so that both share one address and one data select.
  logic                    issue_read;
  logic                    register_read;
  logic [MACROS-1:0]       read_enable;
  logic [5:0]              read_address;
  logic [3:0]              read_select;

  assign issue_read    = issue_valid_q & !issue_first_q;
  assign register_read = read_state_q == READ_WAIT && rd_req_i && !issue_read;
  assign read_address  = register_read ? rd_bin_i : issue_bin_q;
  assign read_select   = register_read ? rd_slot_i : issue_slot_q;

  always_comb begin
    read_enable = '0;
    if (issue_read || register_read) begin
      read_enable[read_select[2:0]] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic                 data_valid_q;
  logic                 data_read_q;
  logic                 data_register_q;
  logic [3:0]           data_slot_q;
  logic [5:0]           data_bin_q;
  logic [POWER_W-1:0]   data_power_q;
  logic                 data_first_q;
  logic                 data_pass_q;
  logic                 data_done_q;
  logic [3:0]           data_select_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      data_valid_q    <= 1'b0;
      data_read_q     <= 1'b0;
      data_register_q <= 1'b0;
      data_pass_q     <= 1'b0;
      data_done_q     <= 1'b0;
    end else begin
      data_valid_q    <= issue_valid_q;
      data_read_q     <= issue_read;
      data_register_q <= register_read;
      data_pass_q  <= issue_pass_q;
      data_done_q  <= issue_done_q;
    end
  end

  always_ff @(posedge gclk) begin
    data_slot_q   <= issue_slot_q;
    data_bin_q    <= issue_bin_q;
    data_power_q  <= issue_power_q;
    data_first_q  <= issue_first_q;
    data_select_q <= read_select;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [MACROS-1:0][63:0] read_data;
  logic [MACROS-1:0]       write_enable;
  logic [5:0]              write_address;
  logic [63:0]             write_data;
  logic [63:0]             write_mask;

  sram_64x64 u_acc0 (
    .wclk   (gclk),
    .wen_i  (write_enable[0]),
    .waddr_i(write_address),
    .wdata_i(write_data),
    .wmask_i(write_mask),
    .rclk   (gclk),
    .ren_i  (read_enable[0]),
    .raddr_i(read_address),
    .rdata_o(read_data[0])
  );

  sram_64x64 u_acc1 (
    .wclk   (gclk),
    .wen_i  (write_enable[1]),
    .waddr_i(write_address),
    .wdata_i(write_data),
    .wmask_i(write_mask),
    .rclk   (gclk),
    .ren_i  (read_enable[1]),
    .raddr_i(read_address),
    .rdata_o(read_data[1])
  );

  sram_64x64 u_acc2 (
    .wclk   (gclk),
    .wen_i  (write_enable[2]),
    .waddr_i(write_address),
    .wdata_i(write_data),
    .wmask_i(write_mask),
    .rclk   (gclk),
    .ren_i  (read_enable[2]),
    .raddr_i(read_address),
    .rdata_o(read_data[2])
  );

  sram_64x64 u_acc3 (
    .wclk   (gclk),
    .wen_i  (write_enable[3]),
    .waddr_i(write_address),
    .wdata_i(write_data),
    .wmask_i(write_mask),
    .rclk   (gclk),
    .ren_i  (read_enable[3]),
    .raddr_i(read_address),
    .rdata_o(read_data[3])
  );

  sram_64x64 u_acc4 (
    .wclk   (gclk),
    .wen_i  (write_enable[4]),
    .waddr_i(write_address),
    .wdata_i(write_data),
    .wmask_i(write_mask),
    .rclk   (gclk),
    .ren_i  (read_enable[4]),
    .raddr_i(read_address),
    .rdata_o(read_data[4])
  );

  sram_64x64 u_acc5 (
    .wclk   (gclk),
    .wen_i  (write_enable[5]),
    .waddr_i(write_address),
    .wdata_i(write_data),
    .wmask_i(write_mask),
    .rclk   (gclk),
    .ren_i  (read_enable[5]),
    .raddr_i(read_address),
    .rdata_o(read_data[5])
  );

  sram_64x64 u_acc6 (
    .wclk   (gclk),
    .wen_i  (write_enable[6]),
    .waddr_i(write_address),
    .wdata_i(write_data),
    .wmask_i(write_mask),
    .rclk   (gclk),
    .ren_i  (read_enable[6]),
    .raddr_i(read_address),
    .rdata_o(read_data[6])
  );

  sram_64x64 u_acc7 (
    .wclk   (gclk),
    .wen_i  (write_enable[7]),
    .waddr_i(write_address),
    .wdata_i(write_data),
    .wmask_i(write_mask),
    .rclk   (gclk),
    .ren_i  (read_enable[7]),
    .raddr_i(read_address),
    .rdata_o(read_data[7])
  );

  // --------------------------------------------------------------------------
  // Word select and forwarding
  // --------------------------------------------------------------------------

  logic [63:0]      selected_word;
  logic [ACC_W-1:0] selected_sum;

  assign selected_word = read_data[data_select_q[2:0]];
  assign selected_sum  = data_select_q[3] ? selected_word[63:32] : selected_word[31:0];

  // A read misses the sums of the three operations ahead of it, which are
  // written after the read or in the same cycle. Those sums are taken from
  // the pipeline instead of the macro.
  logic                 add_valid_q;
  logic [3:0]           add_slot_q;
  logic [5:0]           add_bin_q;
  logic [POWER_W-1:0]   add_power_q;
  logic                 add_first_q;
  logic                 add_pass_q;
  logic                 add_done_q;
  logic                 add_forward_q;
  logic [ACC_W-1:0]     add_base_q;

  logic                 write_valid_q;
  logic [3:0]           write_slot_q;
  logic [5:0]           write_bin_q;
  logic                 write_pass_q;
  logic                 write_done_q;
  logic [ACC_W-1:0]     write_sum_q;

  logic                 written_valid_q;
  logic [3:0]           written_slot_q;
  logic [5:0]           written_bin_q;
  logic [ACC_W-1:0]     written_sum_q;

  logic                 match_add;
  logic                 match_write;
  logic                 match_written;

  assign match_add     = data_read_q && add_valid_q
                      && data_slot_q == add_slot_q && data_bin_q == add_bin_q;
  assign match_write   = data_read_q && write_valid_q
                      && data_slot_q == write_slot_q && data_bin_q == write_bin_q;
  assign match_written = data_read_q && written_valid_q
                      && data_slot_q == written_slot_q && data_bin_q == written_bin_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      add_valid_q   <= 1'b0;
      add_pass_q    <= 1'b0;
      add_done_q    <= 1'b0;
      add_forward_q <= 1'b0;
      add_base_q    <= '0;
    end else begin
      add_valid_q   <= data_valid_q;
      add_pass_q    <= data_pass_q;
      add_done_q    <= data_done_q;
      add_forward_q <= match_add;
      if (match_write) begin
        add_base_q <= write_sum_q;
      end else if (match_written) begin
        add_base_q <= written_sum_q;
      end else if (data_read_q || data_register_q) begin
        add_base_q <= selected_sum;
      end
    end
  end

  always_ff @(posedge gclk) begin
    add_slot_q  <= data_slot_q;
    add_bin_q   <= data_bin_q;
    add_power_q <= data_power_q;
    add_first_q <= data_first_q;
  end

  // Register read data stands in the add stage in the acknowledge cycle.
  assign rd_data_o = add_base_q;

  // --------------------------------------------------------------------------
  // Add
  // --------------------------------------------------------------------------

  logic [ACC_W-1:0] base_sum;
  logic [ACC_W-1:0] new_sum;

  always_comb begin
    if (add_first_q) begin
      base_sum = '0;
    end else if (add_forward_q) begin
      base_sum = write_sum_q;
    end else begin
      base_sum = add_base_q;
    end
  end

  assign new_sum = base_sum + ACC_W'(add_power_q);

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_valid_q   <= 1'b0;
      write_pass_q    <= 1'b0;
      write_done_q    <= 1'b0;
      write_slot_q    <= '0;
      write_bin_q     <= '0;
      write_sum_q     <= '0;
      written_valid_q <= 1'b0;
      written_slot_q  <= '0;
      written_bin_q   <= '0;
      written_sum_q   <= '0;
      slot_done_o     <= 1'b0;
    end else begin
      write_valid_q   <= add_valid_q;
      write_pass_q    <= add_valid_q & add_pass_q;
      write_done_q    <= add_valid_q & add_done_q;
      write_slot_q    <= add_slot_q;
      write_bin_q     <= add_bin_q;
      write_sum_q     <= new_sum;
      written_valid_q <= write_valid_q;
      written_slot_q  <= write_slot_q;
      written_bin_q   <= write_bin_q;
      written_sum_q   <= write_sum_q;
      slot_done_o     <= write_done_q;
    end
  end

  // --------------------------------------------------------------------------
  // Macro write
  // --------------------------------------------------------------------------

  always_comb begin
    write_enable = '0;
    write_enable[write_slot_q[2:0]] = write_valid_q;
  end

  assign write_address = write_bin_q;
  assign write_data    = {write_sum_q, write_sum_q};
  assign write_mask    = write_slot_q[3] ? {{ACC_W{1'b1}}, {ACC_W{1'b0}}}
                                         : {{ACC_W{1'b0}}, {ACC_W{1'b1}}};

  // --------------------------------------------------------------------------
  // Sums passed on
  // --------------------------------------------------------------------------

  assign sum_valid_o = write_pass_q;
  assign sum_bin_o   = write_bin_q;
  assign sum_o       = write_sum_q;

  // --------------------------------------------------------------------------
  // Register read handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state_q <= READ_IDLE;
      rd_ack_o     <= 1'b0;
    end else begin
      rd_ack_o <= 1'b0;
      case (read_state_q)
        READ_IDLE: begin
          if (rd_req_i) begin
            read_state_q <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (!rd_req_i) begin
            read_state_q <= READ_IDLE;
          end else if (!issue_read) begin
            read_state_q <= READ_DATA;
          end
        end
        READ_DATA: begin
          if (rd_req_i) begin
            rd_ack_o     <= 1'b1;
            read_state_q <= READ_DONE;
          end else begin
            read_state_q <= READ_IDLE;
          end
        end
        default: begin
          if (!rd_req_i) begin
            read_state_q <= READ_IDLE;
          end
        end
      endcase
    end
  end

endmodule
