// Sizes, widths and phase codes shared by the Olkhon-PRE units.
package olkhon_pkg;

  // ARRAY SIZE
  localparam int LANES = 4;
  localparam int SUBBANDS = 16;
  localparam int ANTENNAS = 32;
  localparam int LAYERS = 8;
  localparam int GROUPS = 4;           // antenna groups of eight
  localparam int BANKS = 4;            // power banks, one per antenna group

  // STREAMS
  localparam int BEAT_W = 128;
  localparam int GRAM_BEATS = 256;
  localparam int CHANNEL_BEATS = 1024;
  localparam int FRAME_BEATS = GRAM_BEATS + CHANNEL_BEATS;
  localparam int EGRESS_BEATS = 1024;
  localparam int BEAT_COUNT_W = 11;

  // STORES
  localparam int RAM_ADDR_W = 8;
  localparam int WORD_W = 256;         // channel and weight words
  localparam int GRAM_W = 128;
  localparam int BANK_ADDR_W = 6;
  localparam int BANK_W = 64;

  // NUMBER FORMATS
  localparam int ALPHA_W = 32;         // u32.24
  localparam int GAIN_W = 16;          // u16.15
  localparam int GAIN_STEP_W = 16;     // u16.16
  localparam int LIMIT_W = 32;
  localparam int FACTOR_W = 48;        // {im, re} s24.18
  localparam int WINDOW_W = 16;

  // RE-SOLVES
  localparam int RESOLVES = 4;

  // REGISTERS
  localparam int REG_ADDR_W = 10;      // word address, paddr[11:2]
  localparam int REG_W = 32;
  localparam logic [31:0] ID_VALUE = 32'h4F50_5245;
  localparam int FLAGS = 6;

  // STATUS FLAG BITS
  localparam int FLAG_SLOT_DONE = 0;
  localparam int FLAG_FRAME_ERROR = 1;
  localparam int FLAG_OVERRUN = 2;
  localparam int FLAG_CLAMP = 3;
  localparam int FLAG_WEIGHT_SAT = 4;
  localparam int FLAG_BACKOFF = 5;
  localparam int STATUS_BUSY_BIT = 8;

  // SLOT PHASES
  typedef enum logic [1:0] {
    PHASE_IDLE = 2'd0,
    PHASE_INGEST = 2'd1,
    PHASE_UPDATE = 2'd2,
    PHASE_EGRESS = 2'd3
  } phase_t;

endpackage
