// ============================================================================
// fft_rate.sv : bin rate buffer, two banks of eight entries
// ============================================================================

module fft_rate (
  input  logic        clk,
  input  logic        rst,
  input  logic        even_wr_i,
  input  logic [33:0] even_data_i,
  input  logic        odd_wr_i,
  input  logic [33:0] odd_data_i,
  output logic        valid_o,
  output logic [29:0] data_o
);

  // A component beyond 15 bits saturates the power, so it is held as -16384.
  function automatic logic [14:0] clamp(logic [16:0] value);
    if (value[16:14] == 3'b000 || value[16:14] == 3'b111) begin
      return value[14:0];
    end
    return 15'h4000;
  endfunction

  logic [29:0] even_item;
  logic [29:0] odd_item;

  assign even_item = {clamp(even_data_i[33:17]), clamp(even_data_i[16:0])};
  assign odd_item  = {clamp(odd_data_i[33:17]), clamp(odd_data_i[16:0])};

  // Bins arrive in pairs, the first of a pair in the even bank, and leave
  // one per cycle alternating between the banks. Tails and the head carry
  // a wrap bit above the entry index.
  logic [29:0] even_q [8];
  logic [29:0] odd_q [8];
  logic [3:0]  even_tail_q;
  logic [3:0]  odd_tail_q;
  logic [4:0]  head_q;
  logic        head_odd;
  logic [3:0]  head_entry;
  logic        empty;
  logic        ready;

  assign head_odd   = head_q[0];
  assign head_entry = head_q[4:1];
  assign empty      = head_odd ? (odd_tail_q == head_entry) : (even_tail_q == head_entry);
  assign ready      = ~empty | (head_odd ? odd_wr_i : even_wr_i);

  // Writes
  always_ff @(posedge clk) begin
    if (even_wr_i) begin
      even_q[even_tail_q[2:0]] <= even_item;
    end
    if (odd_wr_i) begin
      odd_q[odd_tail_q[2:0]] <= odd_item;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      even_tail_q <= '0;
      odd_tail_q  <= '0;
    end else begin
      even_tail_q <= even_tail_q + 4'(even_wr_i);
      odd_tail_q  <= odd_tail_q + 4'(odd_wr_i);
    end
  end

  // Reads. A bin written to an empty bank is passed on in the same cycle,
  // which keeps the peak of continuous frames at eight bins a bank.
  logic [29:0] stored;
  logic [29:0] arriving;

  assign stored   = head_odd ? odd_q[head_entry[2:0]] : even_q[head_entry[2:0]];
  assign arriving = head_odd ? odd_item : even_item;

  always_ff @(posedge clk) begin
    if (ready) begin
      data_o <= empty ? arriving : stored;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q  <= '0;
      valid_o <= 1'b0;
    end else begin
      head_q  <= head_q + 5'(ready);
      valid_o <= ready;
    end
  end

endmodule
