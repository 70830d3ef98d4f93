// =============================================================================
// dlx_pkg.sv: decoder parameters and derived sizes
// =============================================================================

package dlx_pkg;

  // Decode width
  // Legal values are 32, 48, 64 and 80. Never override this at an instance,
  // because the hardened slice is built from the same RTL.
  localparam int DECODE_WIDTH = 80;

  // Frame and code sizes
  localparam int FRAME_BITS  = 1024;
  localparam int BEAT_BITS   = 256;
  localparam int BEATS       = FRAME_BITS / BEAT_BITS;
  localparam int WORDS       = (FRAME_BITS + DECODE_WIDTH - 1) / DECODE_WIDTH;
  localparam int PAD_BITS    = WORDS * DECODE_WIDTH - FRAME_BITS;
  localparam int WORD_INDEX  = $clog2(WORDS);
  localparam int GF_M        = 11;
  localparam int BCH_T       = 10;
  localparam int PARITY_BITS = 110;
  localparam int INFO_BITS   = FRAME_BITS - PARITY_BITS;

  // Slice frame buffer
  // A word of up to 64 bits takes one row, alternating between the two
  // macros, so a slot needs half a frame's words in each. Wider words take
  // the same row in both macros.
  localparam int BUFFER_ROWS      = 64;
  localparam int SLOT_ROWS        = (DECODE_WIDTH > 64) ? WORDS : (WORDS + 1) / 2;
  localparam int FRAME_SLOTS      = (BUFFER_ROWS / SLOT_ROWS > 8) ? 8 : BUFFER_ROWS / SLOT_ROWS;
  localparam int FRAME_SLOT_INDEX = $clog2(FRAME_SLOTS);

  // Locator sizes
  localparam int DEGREE_BITS      = $clog2(2 * BCH_T);
  localparam int ERROR_COUNT_BITS = $clog2(BCH_T + 1);

  // Header fields
  localparam int SEQ_BITS      = 8;
  localparam int TAG_BITS      = SEQ_BITS + 1;
  localparam int SLOT_VALID_LO = 13;
  localparam int LINE_VALID    = 16;
  localparam int CMD_LO        = 18;
  localparam int CMD_BITS      = 128;
  localparam int CMD_SLOTS     = 3;
  localparam int LINE_LO       = 402;
  localparam int LINE_BITS     = 512;

  // Reorder window
  localparam int WINDOW    = 64;
  localparam int SLOT_BITS = 6;
  localparam int SLICES    = 4;

  // Drain code
  localparam int RS_SYMBOLS   = 10;
  localparam int RS_DATA      = 8;
  localparam int RS_CODEWORDS = 8;
  localparam int LINE_BEAT    = 160;
  localparam logic [7:0] POISON_SYMBOL = 8'hA5;
  localparam logic [7:0] POISON_OPCODE = 8'hFF;

  // Register port
  localparam int REG_ADDR_BITS = 16;
  localparam int REG_DATA_BITS = 32;

endpackage
