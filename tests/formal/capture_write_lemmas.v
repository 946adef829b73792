  // ==========================================================================
  // capture_write_lemmas.v : invariant of the capture_write proof
  // ==========================================================================

  function [5:0] binary_of;
    input [5:0] code;
    integer index;
    begin
      for (index = 0; index < 6; index = index + 1) begin
        binary_of[index] = ^(code >> index);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Offset of the mutant's write pointer
  // --------------------------------------------------------------------------

  wire [5:0] offset      = ptr_gate - ptr_gold;
  wire       mon_edge    = in_mon_tick & capture_enable;
  wire       clear       = rst_mon & core_rst_mon;
  wire       write_both  = second & ~rst_mon;
  wire       write_extra = second & rst_mon & ~clear;
  wire       event_now   = mon_edge & (clear | write_extra);

  // Offset seen by each pointer stage of the read side, and the read side
  // clock edges since the last offset event, after which the stages hold
  // samples taken before it
  reg [5:0] offset_1 = 6'd0;
  reg [5:0] offset_2 = 6'd0;
  reg [5:0] offset_3 = 6'd0;
  reg [1:0] age = 2'd3;
  reg       opened = 1'b0;

  always @(posedge in_core_clk) begin
    opened <= opened | core_enable;
    if (core_enable) begin
      offset_1 <= offset;
      offset_2 <= offset_1;
      offset_3 <= offset_2;
    end
    if (event_now) begin
      age <= 2'd0;
    end else if (core_enable && age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  wire stale_1 = age < 2'd1;
  wire stale_2 = age < 2'd2;
  wire stale_3 = age < 2'd3;

  // Words written by both copies: the mutant holds gold word a at
  // a + window_offset for the window_words words below window_top. After an
  // offset event the window stays as it was until the next write of both.
  reg [5:0] window_offset = 6'd0;
  reg [5:0] window_top = 6'd0;
  reg [6:0] window_words = 7'd0;
  reg       extra = 1'b0;

  always @(posedge in_core_clk) begin
    if (mon_edge) begin
      if (write_both) begin
        window_top <= ptr_gold + 6'd1;
        if (extra) begin
          window_offset <= offset;
          window_words  <= 7'd1;
          extra         <= 1'b0;
        end else if (window_words != 7'd63) begin
          window_words <= window_words + 7'd1;
        end
      end else if (clear || write_extra) begin
        if (extra && second) begin
          window_words <= 7'd0;
        end
        extra <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mutant memory turned back by the window offset
  // --------------------------------------------------------------------------

  localparam WIDTH = $bits(mem_gold) / 64;

  wire [64*WIDTH-1:0] turned [0:6];

  assign turned[0] = mem_gate;

  genvar level;
  genvar word;
  for (level = 0; level < 6; level = level + 1) begin : g_turn
    for (word = 0; word < 64; word = word + 1) begin : g_word
      assign turned[level + 1][WIDTH*word +: WIDTH] = window_offset[level]
          ? turned[level][WIDTH*((word + (1 << level)) % 64) +: WIDTH]
          : turned[level][WIDTH*word +: WIDTH];
    end
  end

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------

  wire [5:0] s1_gold = binary_of(gray1_gold);
  wire [5:0] s1_gate = binary_of(gray1_gate);
  wire [5:0] s2_gold = binary_of(gray2_gold);
  wire [5:0] s2_gate = binary_of(gray2_gate);
  wire       active  = state == 3'd2 || state == 3'd3 || state == 3'd4;
  wire       busy    = seen || state != 3'd0;
  wire [5:0] behind  = window_top - read_gold;
  wire [5:0] ahead   = writer_gold - read_gold;
  wire [5:0] ahead_2 = s2_gold - read_gold;
  wire [5:0] ahead_1 = s1_gold - read_gold;

  genvar address;
  for (address = 0; address < 64; address = address + 1) begin : g_window
    wire [5:0] depth = window_top - address;
    always @* begin
      if (depth != 6'd0 && {1'b0, depth} <= window_words) begin
        assert (turned[6][WIDTH*address +: WIDTH] == mem_gold[WIDTH*address +: WIDTH]);
      end
    end
  end

  always @* begin
    // pointer stages
    assert (wgray_gold == (ptr_gold ^ (ptr_gold >> 1)));
    assert (wgray_gate == (ptr_gate ^ (ptr_gate >> 1)));
    assert (s1_gate == s1_gold + offset_1);
    assert (s2_gate == s2_gold + offset_2);
    assert (writer_gate == writer_gold + offset_3);
    assert (stale_1 || offset_1 == offset);
    assert (stale_2 || offset_2 == offset);
    assert (stale_3 || offset_3 == offset);
    assert (offset == offset_1 || rst_mon || r1 || settle == 2'd3);
    assert (offset_1 == offset_2 || r1 || r2 || settle >= 2'd2);
    assert (offset_2 == offset_3 || r2 || settle >= 2'd1);
    assert (age != 2'd0 || r1 || settle == 2'd3);
    assert (age != 2'd1 || r2 || settle >= 2'd2);
    assert (age != 2'd2 || settle >= 2'd1);

    // read side at rest while its gate is closed
    assert (!opened || core_enable || (state == 3'd0 && !seen && !read && settle == 2'd3));
    assert (opened || (!run_sync[1] && !second && !core_rst_mon && ptr_gold == 6'd0 && ptr_gate == 6'd0
                       && age == 2'd3 && !extra && window_top == 6'd0 && window_words == 7'd0
                       && offset_1 == 6'd0 && offset_2 == 6'd0 && offset_3 == 6'd0
                       && state == 3'd0 && !seen && !read && settle == 2'd0));

    assert (opened || core_rst || (core_sync == 2'd0 && mon_sync == 2'd0 && !rst_mon && run_sync == 2'd0
                                   && !core_rst_mon_0 && !capture_enable && !core_enable));
    assert (opened || core_enable || (!core_sync[1] && !mon_sync[1] && !core_rst_mon_0 && run_sync == 2'd0
                                      && !capture_enable));

    // window
    assert (window_words <= 7'd63);
    assert (extra || offset == window_offset);
    assert (extra || window_top == ptr_gold);
    assert (!extra || stale_1 || s1_gold == ptr_gold);
    assert (!extra || stale_2 || s2_gold == ptr_gold);
    assert (!extra || stale_3 || writer_gold == ptr_gold);
    assert (extra || stale_1 || {1'b0, window_top - s1_gold} <= window_words);
    assert (extra || stale_2 || {1'b0, window_top - s2_gold} <= window_words);
    assert (extra || stale_3 || {1'b0, window_top - writer_gold} <= window_words);
    assert (extra || stale_1 || settle == 2'd3 || ptr_gold - s1_gold <= 6'd1);
    assert (extra || stale_2 || settle >= 2'd2 || s1_gold - s2_gold <= 6'd1);
    assert (extra || stale_3 || settle != 2'd0 || s2_gold - writer_gold <= 6'd1);

    // reader
    assert (!busy || settle == 2'd0);
    assert (!read || state == 3'd3 || state == 3'd4);
    assert (state != 3'd3 || read);
    assert (state != 3'd4 || !read || count[1:0] == 2'd3);
    assert (!seen || state <= 3'd2);
    assert (!busy || age != 2'd0 || !second);
    assert (!active || read_gate == read_gold + offset_3);
    assert (!busy || r2 || (age == 2'd3 && !extra) || (age == 2'd0 && r1));
    assert (!active || r2 || (offset_3 == window_offset && {1'b0, behind} <= window_words && ahead <= behind));
    assert (!read || r2 || ahead != 6'd0);
    assert (!active || r2 || ahead <= 6'd48);
    assert (state != 3'd3 || r2 || (ahead >= 6'd2 && ahead <= 6'd34));
    assert (state != 3'd4 || read == (count[1:0] == 2'd3));
    assert (state != 3'd4 || r2 || ahead <= 6'd41 + (count[1:0] == 2'd3 ? 6'd0 : {4'd0, count[1:0]}));
    assert (state != 3'd2 || r2 || (count <= 8'd32 && ahead <= count[5:0] + 6'd1));
    assert (!read || (offset_3 == window_offset && behind != 6'd0 && {1'b0, behind} <= window_words));
    assert (state != 3'd4 || rdata_gate == rdata_gold);
  end
