// ============================================================================
// cells.v : clock gate model for the scan shift simulation
// ============================================================================

// Liberty describes the clock gates by a state table, which read_liberty
// leaves out. run_shift.sh expands this macro once for each gate of the kit.
`define SCAN_CLOCK_GATE(NAME)                 \
module NAME (                                 \
  input  CLK,                                 \
  input  ENA,                                 \
  input  SE,                                  \
  output GCLK                                 \
);                                            \
  reg enable_latch;                           \
  always @(CLK or ENA or SE) begin            \
    if (CLK == 1'b0) begin                    \
      enable_latch <= ENA | SE;               \
    end                                       \
  end                                         \
  assign GCLK = CLK & enable_latch;           \
endmodule

// Physical cells without signal pins
`define SCAN_PHYSICAL_CELL(NAME)              \
module NAME ();                               \
endmodule
