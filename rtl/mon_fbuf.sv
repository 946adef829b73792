// ============================================================================
// mon_fbuf.sv : monitor frame buffer, pointer synchronizer and read side
// ============================================================================

module mon_fbuf
  import titlis_iqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   mon_rst_i,
  input  logic                   wr_clk_i,
  input  logic                   wr_i,
  input  logic [5:0]             wr_addr_i,
  input  logic [63:0]            wr_data_i,
  input  logic [5:0]             wr_gray_i,
  input  logic                   run_i,
  input  logic [5:0]             delay_i,
  input  logic                   frame_start_i,
  input  logic [FRAME_NUM_W-1:0] frame_num_i,
  output logic                   z_valid_o,
  output logic                   z_first_o,
  output logic [SAMPLE_W-1:0]    z_re_o,
  output logic [SAMPLE_W-1:0]    z_im_o,
  output logic [FRAME_NUM_W-1:0] frame_num_o,
  output logic                   restart_o,
  output logic                   aligned_o
);

  // --------------------------------------------------------------------------
  // Frame buffer
  // --------------------------------------------------------------------------

  logic        read_q;
  logic [5:0]  read_address_q;
  logic [63:0] read_data;

  sram_64x64 u_fbuf (
    .wclk   (wr_clk_i),
    .wen_i  (wr_i),
    .waddr_i(wr_addr_i),
    .wdata_i(wr_data_i),
    .wmask_i({64{1'b1}}),
    .rclk   (clk),
    .ren_i  (read_q),
    .raddr_i(read_address_q),
    .rdata_o(read_data)
  );

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic [5:0] gray;
  logic       mon_rst;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_gray_sync
    sync_bit u_gray_sync (
      .clk(clk),
      .d_i(wr_gray_i[bit_index]),
      .q_o(gray[bit_index])
    );
  end

  sync_bit u_mon_rst_sync (
    .clk(clk),
    .d_i(mon_rst_i),
    .q_o(mon_rst)
  );

  // --------------------------------------------------------------------------
  // Writer position
  // --------------------------------------------------------------------------

  logic [5:0] writer;
  logic [5:0] writer_q;
  logic [5:0] distance;
  logic       moved;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_writer
    assign writer[bit_index] = ^gray[5:bit_index];
  end

  always_ff @(posedge clk) begin
    writer_q <= writer;
  end

  assign moved    = writer != writer_q;
  assign distance = writer_q - read_address_q;

  // After the gate opens, the synchronizer still holds the pointer of the
  // last stop for two cycles. Movement counts only after three cycles, and
  // only then is the writer known to run.
  logic       stop;
  logic [1:0] settle_q;

  assign stop = ~run_i | mon_rst;

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      settle_q <= 2'd3;
    end else if (settle_q != '0) begin
      settle_q <= settle_q - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Alignment and reading
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    DELAY = 3'd1,
    FILL  = 3'd2,
    LEAD  = 3'd3,
    READ  = 3'd4
  } state_t;

  state_t                 state_q;
  logic                   seen_q;
  logic [7:0]             count_q;
  logic [FRAME_NUM_W-1:0] label_q;
  logic                   restart_q;
  logic                   in_reach;

  assign in_reach = (distance != '0) && (distance <= 6'd40);

  always_ff @(posedge clk) begin
    if (rst || stop || state_q != IDLE) begin
      seen_q <= 1'b0;
    end else if (settle_q == '0 && moved) begin
      seen_q <= 1'b1;
    end
  end

  // The frame starts with the word being written D cycles after the
  // transmit frame boundary. Its first read waits until the writer is two
  // words ahead, and later words are read every four cycles.
  always_ff @(posedge clk) begin
    if (rst || stop) begin
      state_q   <= IDLE;
      read_q    <= 1'b0;
      count_q   <= '0;
      label_q   <= '0;
      restart_q <= 1'b0;
    end else begin
      read_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (seen_q && frame_start_i) begin
            label_q   <= frame_num_i;
            restart_q <= 1'b1;
            if (delay_i == '0) begin
              count_q <= '0;
              state_q <= FILL;
            end else begin
              count_q <= {delay_i, 2'b00} - 8'd1;
              state_q <= DELAY;
            end
          end
        end

        DELAY: begin
          if (count_q == '0) begin
            state_q <= FILL;
          end else begin
            count_q <= count_q - 8'd1;
          end
        end

        // A writer that stops before the first word is complete would leave
        // a stale start, so the wait is limited to 32 cycles.
        FILL: begin
          count_q <= count_q + 8'd1;
          if (distance >= 6'd2) begin
            read_q  <= 1'b1;
            state_q <= LEAD;
          end else if (count_q[5]) begin
            state_q <= IDLE;
          end
        end

        LEAD: begin
          count_q <= '0;
          state_q <= READ;
        end

        READ: begin
          count_q <= {2'b00, count_q[5:0] + 6'd1};
          if (count_q[1:0] == 2'd2) begin
            if (in_reach) begin
              read_q <= 1'b1;
            end else begin
              state_q <= IDLE;
            end
          end
          if (count_q[5:0] == 6'd63) begin
            label_q   <= label_q + 1'b1;
            restart_q <= 1'b0;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // The first word is the synchronized writer position when the delay ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_address_q <= '0;
    end else if (state_q == IDLE && seen_q && frame_start_i && delay_i == '0) begin
      read_address_q <= writer_q;
    end else if (state_q == DELAY && count_q == '0) begin
      read_address_q <= writer_q;
    end else if (read_q) begin
      read_address_q <= read_address_q + 6'd1;
    end
  end

  assign aligned_o = state_q == READ;

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------

  // Each word holds four complex samples z[n] = x[2n] + j x[2n+1].
  logic       reading;
  logic [1:0] slot;

  assign reading = (state_q == READ) & ~stop;
  assign slot    = count_q[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      z_valid_o   <= 1'b0;
      z_first_o   <= 1'b0;
      z_re_o      <= '0;
      z_im_o      <= '0;
      frame_num_o <= '0;
      restart_o   <= 1'b0;
    end else begin
      z_valid_o <= reading;
      z_first_o <= reading & (count_q[5:0] == '0);
      if (reading) begin
        z_re_o      <= read_data[16*slot +: 8];
        z_im_o      <= read_data[16*slot+8 +: 8];
        frame_num_o <= label_q;
        restart_o   <= restart_q;
      end
    end
  end

endmodule
