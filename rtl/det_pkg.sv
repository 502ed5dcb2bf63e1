// ============================================================================
// det_pkg.sv : shared constants of the detector
// ============================================================================

package det_pkg;

  // Sizing
  localparam int LANES        = 4;
  localparam int PANELS       = 8;
  localparam int ANTENNAS     = 16;
  localparam int LAYERS       = 8;
  localparam int SUBCARRIERS  = 12;
  localparam int RBS          = 16;

  // Ingress framing, in 64-bit words per RB-symbol
  localparam int H_WORDS      = 64;
  localparam int Y_WORDS      = 96;
  localparam int RB_WORDS     = H_WORDS + Y_WORDS;

  // Word widths
  localparam int SAMPLE_W     = 16;
  localparam int CHAIN_W      = 24;
  localparam int GRAM_W       = 32;
  localparam int GOP_W        = 18;
  localparam int MF_W         = 20;
  localparam int XBAR_W       = 16;
  localparam int QX_W         = 18;
  localparam int ACC_W        = 40;

  // Chain words per command
  localparam int GRAM_ENTRIES = 36;

  // Broadcast commands
  localparam logic [3:0] CMD_NOP   = 4'd0;
  localparam logic [3:0] CMD_BATCH = 4'd1;
  localparam logic [3:0] CMD_GRAM  = 4'd2;
  localparam logic [3:0] CMD_XBAR  = 4'd3;
  localparam logic [3:0] CMD_RESID = 4'd4;
  localparam logic [3:0] CMD_SKIP  = 4'd5;

  // Modulation codes
  localparam logic [1:0] MOD_QPSK   = 2'd0;
  localparam logic [1:0] MOD_QAM16  = 2'd1;
  localparam logic [1:0] MOD_QAM64  = 2'd2;
  localparam logic [1:0] MOD_QAM256 = 2'd3;

  // Decoder link tag: symbol, pass, RB
  localparam int TAG_W        = 12;

endpackage
