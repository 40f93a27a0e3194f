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

  // LAYER SCALE
  localparam int SCALE_W = 3;
  localparam int SCALE_MAX = 4;
  localparam int NEED_RAIL = 5;        // need of a result at a rail of s20.15

  // narrow(v, e, 16) of a work value v (s20.15) or of its negation, for a scale e of 0 to 4.
  // Half to even is symmetric, so narrow(-v) saturates -(floor(v / 2^e) + up) and needs one
  // increment like narrow(v).
  function automatic logic [15:0] narrow_weight(input logic [19:0] value, input logic negate, input logic [SCALE_W-1:0] scale);
    logic signed [19:0] quotient;
    logic half;
    logic sticky;
    logic up;
    quotient = $signed(value) >>> scale;
    case (scale)
      3'd0: begin
        half = 1'b0;
        sticky = 1'b0;
      end
      3'd1: begin
        half = value[0];
        sticky = 1'b0;
      end
      3'd2: begin
        half = value[1];
        sticky = value[0];
      end
      3'd3: begin
        half = value[2];
        sticky = |value[1:0];
      end
      default: begin
        half = value[3];
        sticky = |value[2:0];
      end
    endcase
    up = half && (sticky || quotient[0]);
    if (!negate) begin
      if (quotient > 20'sd32767 || (quotient == 20'sd32767 && up)) begin
        return 16'h7fff;
      end
      if (quotient < -20'sd32768) begin
        return 16'h8000;
      end
      return quotient[15:0] + 16'(up);
    end
    if (quotient < -20'sd32768 || (quotient == -20'sd32768 && !up)) begin
      return 16'h7fff;
    end
    if (quotient > 20'sd32768 || (quotient == 20'sd32768 && up)) begin
      return 16'h8000;
    end
    return ~quotient[15:0] + 16'(!up);
  endfunction

  // Smallest e from 0 to 4 at which narrow(v, e, 16) does not saturate, or NEED_RAIL, for a work
  // value v or its negation. A work value at either rail may have been clipped, so it needs
  // NEED_RAIL whatever its sign.
  function automatic logic [SCALE_W-1:0] result_need(input logic [19:0] value, input logic negate);
    logic signed [20:0] wide;
    logic signed [20:0] low;
    logic signed [20:0] high;
    logic [SCALE_W-1:0] need;
    wide = 21'($signed(value));
    need = SCALE_W'(NEED_RAIL);
    for (int e = SCALE_MAX; e >= 0; e--) begin
      low = e == 0 ? -21'sd32768 : -21'((65537 << e) >> 1);
      high = e == 0 ? 21'sd32767 : 21'(((65535 << e) >> 1) - 1);
      if (negate ? (wide >= -high && wide <= -low) : (wide >= low && wide <= high)) begin
        need = SCALE_W'(e);
      end
    end
    if (value == 20'h80000 || value == 20'h7ffff) begin
      need = SCALE_W'(NEED_RAIL);
    end
    return need;
  endfunction

  // SLOT PHASES
  typedef enum logic [1:0] {
    PHASE_IDLE = 2'd0,
    PHASE_INGEST = 2'd1,
    PHASE_UPDATE = 2'd2,
    PHASE_EGRESS = 2'd3
  } phase_t;

endpackage
