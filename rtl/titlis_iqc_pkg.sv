// ============================================================================
// titlis_iqc_pkg.sv : shared parameters and register map
// ============================================================================

package titlis_iqc_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  localparam int NTAPS       = 4;
  localparam int CENTRE      = NTAPS / 2;
  localparam int LANES       = 4;
  localparam int SAMPLES     = 8;
  localparam int TONES       = 6;
  localparam int SLOTS       = 16;
  localparam int BINS        = 64;
  localparam int FRAME_CYCLES = 64;

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------

  localparam int SAMPLE_W    = 8;
  localparam int COEF_W      = 12;
  localparam int PRODUCT_W   = 20;
  localparam int SUM_W       = 23;
  localparam int POWER_W     = 24;
  localparam int ACC_W       = 32;
  localparam int INTEG_W     = 24;
  localparam int MASKED_W    = 32;
  localparam int CORR_W      = 44;
  localparam int ERROR_W     = 52;
  localparam int FRAME_NUM_W = 8;

  // --------------------------------------------------------------------------
  // Tones
  // --------------------------------------------------------------------------

  localparam int TONE_BIAS_I     = 0;
  localparam int TONE_BIAS_Q     = 1;
  localparam int TONE_BIAS_PHASE = 2;
  localparam int TONE_SKEW       = 3;
  localparam int TONE_GAIN       = 4;
  localparam int TONE_PHASE      = 5;

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_ALIGN     = 8'h03;
  localparam logic [7:0] REG_SLOT_CFG  = 8'h04;
  localparam logic [7:0] REG_MON_DELAY = 8'h05;
  localparam logic [7:0] REG_PERIODS   = 8'h06;
  localparam logic [7:0] REG_FRAMES    = 8'h07;
  localparam logic [7:0] REG_TONE_CFG  = 8'h08;   // 0x08 to 0x0D
  localparam logic [7:0] REG_TONE_MASK = 8'h10;   // 0x10 to 0x1B, low word first
  localparam logic [7:0] REG_INTEG     = 8'h20;   // 0x20 to 0x25
  localparam logic [7:0] REG_TAP       = 8'h28;   // 0x28 to 0x28 + NTAPS - 1
  localparam logic [7:0] REG_CROSS     = 8'h2F;
  localparam logic [7:0] REG_ACC_ADDR  = 8'h30;
  localparam logic [7:0] REG_ACC_DATA  = 8'h31;

  localparam logic [31:0] ID_VALUE = 32'h5449_5100;

endpackage
