// Solve lane: eight antennas interleaved through one pipelined complex multiply-accumulate.
module olkhon_lane
  import olkhon_pkg::SCALE_W, olkhon_pkg::narrow_weight, olkhon_pkg::result_need;
#(
  parameter bit PAIR_SECOND = 1'b0      // second lane on its weight macro
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,                  // clock enable of the data registers

  // factor broadcast, held for the eight cycles of a step
  input  logic [23:0] factor_re,        // Re f
  input  logic [24:0] factor_im,        // Im f, negated on back steps
  input  logic [24:0] factor_sum,       // factor_re + factor_im

  // step controls, each one cycle ahead of the stage that uses it
  input  logic issue,
  input  logic [2:0] operand_layer,
  input  logic diagonal,
  input  logic [2:0] row_layer,
  input  logic row_first,
  input  logic write,
  input  logic write_rhs,
  input  logic [2:0] write_layer,
  input  logic [SCALE_W-1:0] write_scale,  // scale of the result's layer, x_0 included

  // channel word of this antenna group
  input  logic chan_load,
  input  logic [255:0] chan_rdata,

  output logic issued,
  output logic [255:0] weight_word,
  output logic [31:0] weight,           // {Q, I} of the newest weight
  output logic [SCALE_W-1:0] weight_need  // need of the newest weight
);

  localparam int SLOTS = 8;
  localparam int LAYERS = 8;
  localparam int COLLECT = SLOTS + (PAIR_SECOND ? 1 : 0);

  // NARROWING
  // Both narrowings find saturation from the bits before the rounding increment,
  // so the test does not wait for the increment's carry.

  typedef struct packed {
    logic [39:0] value;
    logic up;
  } rounded_t;

  // narrow(p, 3, 40), returned before its increment, which the accumulate adds
  function automatic rounded_t round_product(input logic [45:0] product);
    logic [42:0] quotient;
    logic up;
    quotient = product[45:3];
    up = product[2] & (product[3] | product[1] | product[0]);
    if (!quotient[42] && ((|quotient[41:39]) || (up && (&quotient[38:0])))) begin
      return '{{1'b0, {39{1'b1}}}, 1'b0};
    end
    if (quotient[42] && quotient[41:39] != 3'b111) begin
      return '{{1'b1, 39'd0}, 1'b0};
    end
    return '{quotient[39:0], up};
  endfunction

  // narrow(acc, 15, 20) of a sum not yet saturated to 40 bits, which gives the same
  function automatic logic [19:0] round_work(input logic [40:0] value);
    logic [25:0] quotient;
    logic up;
    quotient = value[40:15];
    up = value[14] & (value[15] | (|value[13:0]));
    if (!quotient[25] && ((|quotient[24:19]) || (up && (&quotient[18:0])))) begin
      return {1'b0, {19{1'b1}}};
    end
    if (quotient[25] && quotient[24:19] != 6'b111111) begin
      return {1'b1, 19'd0};
    end
    return quotient[19:0] + 20'(up);
  endfunction

  function automatic logic [39:0] saturate(input logic [40:0] value);
    if (value[40] != value[39]) begin
      return {value[40], {39{!value[40]}}};
    end
    return value[39:0];
  endfunction

  // PRODUCTS
  // v x f (v up to 21 bits, f 25 bits) as radix-4 Booth rows of f selected by the
  // digits of v, reduced by a carry-save tree to a sum and a carry row. A row
  // carries its sign as an inverted top bit; the constants this leaves and the
  // +1 of each negated row are gathered into one extra row.
  localparam int DIGITS = 11;
  localparam int WIDTH = 46;

  typedef logic [WIDTH-1:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } carry_save_t;

  function automatic row_t sign_constant();
    row_t constant;
    constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      constant = constant - (row_t'(1) << (25 + 2 * digit));
    end
    return constant;
  endfunction

  localparam row_t SIGN_CONSTANT = sign_constant();

  function automatic carry_save_t compress(input row_t a, input row_t b, input row_t c);
    row_t majority;
    majority = (a & b) | (a & c) | (b & c);
    return '{a ^ b ^ c, majority << 1};
  endfunction

  function automatic carry_save_t booth_product(input logic [20:0] v, input logic [24:0] f);
    row_t rows [12];
    carry_save_t level1 [4];
    carry_save_t level2 [2];
    carry_save_t level3 [2];
    carry_save_t level4;
    logic [21:0] source;
    logic [25:0] magnitude;
    logic [25:0] selected;
    logic high;
    logic middle;
    logic low;
    logic negative;
    row_t correction;

    source = {v[20], v};
    correction = SIGN_CONSTANT;
    for (int digit = 0; digit < DIGITS; digit++) begin
      high = source[2 * digit + 1];
      middle = source[2 * digit];
      low = digit == 0 ? 1'b0 : source[2 * digit - 1];
      negative = high && !(middle && low);
      if (middle != low) begin
        magnitude = {f[24], f};
      end else if (high != middle) begin
        magnitude = {f, 1'b0};
      end else begin
        magnitude = '0;
      end
      selected = negative ? ~magnitude : magnitude;
      rows[digit] = row_t'({!selected[25], selected[24:0]}) << (2 * digit);
      correction[2 * digit] = negative;
    end
    rows[DIGITS] = correction;

    // 12 rows to 8, 6, 4, 3 and 2
    for (int group = 0; group < 4; group++) begin
      level1[group] = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level3[0] = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    level3[1] = compress(level2[1].carry, level1[3].sum, level1[3].carry);
    level4 = compress(level3[0].sum, level3[0].carry, level3[1].sum);
    return compress(level4.sum, level4.carry, level3[1].carry);
  endfunction

  // CLOCK GATE
  // Every data register below runs on the gated clock; the controls stay on clk.
  logic gclk;

  olkhon_clock_gate u_gate (
    .clk(clk),
    .en(active || !rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // CONTROL REGISTERS
  logic issue_q;
  logic [2:0] operand_layer_q;
  logic diagonal_q;
  logic [2:0] row_layer_q;
  logic row_first_q;
  logic write_q;
  logic write_rhs_q;
  logic [2:0] write_layer_q;
  logic [SCALE_W-1:0] write_scale_q;
  logic chan_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      operand_layer_q <= 3'd0;
      diagonal_q <= 1'b0;
      row_layer_q <= 3'd0;
      row_first_q <= 1'b0;
      write_q <= 1'b0;
      write_rhs_q <= 1'b0;
      write_layer_q <= 3'd0;
      write_scale_q <= '0;
      chan_load_q <= 1'b0;
    end else begin
      issue_q <= issue;
      operand_layer_q <= operand_layer;
      diagonal_q <= diagonal;
      row_layer_q <= row_layer;
      row_first_q <= row_first;
      write_q <= write;
      write_rhs_q <= write_rhs;
      write_layer_q <= write_layer;
      write_scale_q <= write_scale;
      chan_load_q <= chan_load;
    end
  end

  assign issued = issue_q;

  // WORKING VECTORS
  // y, z and x of all eight antennas share one ring of 8 positions x 8 layers,
  // {Im, Re} s20.15. The ring turns every cycle, so the antenna slot issued now
  // sits at position 0; it is at position 5 three cycles later and is written
  // back through position 1, which reaches position 0 again 8 cycles after issue.
  // Odd positions hold the complement. Every register then loads the inverted
  // output of the one before it, which the kit's flops give without an inverter
  // (they have QN only). The accumulators, the right-hand-side word and the
  // weight collector below turn the same way.
  logic [SLOTS-1:0][LAYERS-1:0][39:0] ring;
  logic [39:0] ring_wdata;
  logic [39:0] result_q;
  logic [39:0] rhs_value;

  assign ring_wdata = write_rhs_q ? rhs_value : result_q;

  always_ff @(posedge gclk) begin
    for (int position = 0; position < SLOTS; position++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (position == 1 && write_q && write_layer_q == 3'(layer)) begin
          ring[position][layer] <= ~ring_wdata;
        end else begin
          ring[position][layer] <= ~ring[(position + 1) % SLOTS][layer];
        end
      end
    end
  end

  // RIGHT-HAND SIDES
  // The channel word turns by one antenna a cycle after it is loaded, odd
  // antennas complemented. The second lane of a pair gets its word a cycle
  // earlier, so it writes from a copy one cycle late and both lanes write the
  // ring in the same cycles.
  logic [SLOTS-1:0][31:0] rhs_word;
  logic [31:0] rhs_channel;

  always_ff @(posedge gclk) begin
    for (int antenna = 0; antenna < SLOTS; antenna++) begin
      if (chan_load_q) begin
        rhs_word[antenna] <= antenna % 2 == 1 ? ~chan_rdata[32 * antenna +: 32] : chan_rdata[32 * antenna +: 32];
      end else begin
        rhs_word[antenna] <= ~rhs_word[(antenna + 1) % SLOTS];
      end
    end
  end

  if (PAIR_SECOND) begin : g_rhs_late
    logic [31:0] rhs_late;

    always_ff @(posedge gclk) begin
      rhs_late <= rhs_word[0];
    end

    assign rhs_channel = rhs_late;
  end else begin : g_rhs_direct
    assign rhs_channel = rhs_word[0];
  end

  // b = conj(h), s16.15 widened to s20.15
  logic [19:0] rhs_im;

  assign rhs_im = -{{4{rhs_channel[31]}}, rhs_channel[31:16]};
  assign rhs_value = {rhs_im, {{4{rhs_channel[15]}}, rhs_channel[15:0]}};

  // OPERAND STAGE
  logic [39:0] operand;
  logic signed [19:0] operand_re;
  logic signed [19:0] operand_im;
  logic [19:0] op_re;
  logic [20:0] op_sum;
  logic [20:0] op_diff;

  assign operand = ring[0][operand_layer_q];
  assign operand_re = operand[19:0];
  assign operand_im = operand[39:20];

  always_ff @(posedge gclk) begin
    op_re <= operand_re;
    op_sum <= 21'(operand_re) + 21'(operand_im);
    op_diff <= 21'(operand_im) - 21'(operand_re);
  end

  // FACTOR REGISTER
  logic signed [23:0] f_re;
  logic signed [24:0] f_im;
  logic signed [24:0] f_sum;

  always_ff @(posedge gclk) begin
    f_re <= factor_re;
    f_im <= factor_im;
    f_sum <= factor_sum;
  end

  // MULTIPLY, FIRST STAGE
  // Three real products: Re = M1 - M2 and Im = M1 + M3, with M1 = Re v (Re f + Im f),
  // M2 = Im f (Re v + Im v) and M3 = Re f (Im v - Re v).
  carry_save_t m1;
  carry_save_t m2;
  carry_save_t m3;
  row_t m1_sum;
  row_t m2_sum;
  row_t m3_sum;
  logic [WIDTH-1:1] m1_carry;
  logic [WIDTH-1:1] m2_carry;
  logic [WIDTH-1:1] m3_carry;

  assign m1 = booth_product({op_re[19], op_re}, f_sum);
  assign m2 = booth_product(op_sum, f_im);
  assign m3 = booth_product(op_diff, {f_re[23], f_re});

  always_ff @(posedge gclk) begin
    m1_sum <= m1.sum;
    m2_sum <= m2.sum;
    m3_sum <= m3.sum;
    m1_carry <= m1.carry[WIDTH-1:1];
    m2_carry <= m2.carry[WIDTH-1:1];
    m3_carry <= m3.carry[WIDTH-1:1];
  end

  // MULTIPLY, SECOND STAGE
  logic [45:0] product_re;
  logic [45:0] product_im;

  always_ff @(posedge gclk) begin
    product_re <= m1_sum + {m1_carry, 1'b0} + ~m2_sum + ~{m2_carry, 1'b0} + 46'd2;
    product_im <= m1_sum + {m1_carry, 1'b0} + m3_sum + {m3_carry, 1'b0};
  end

  // PRODUCT ROUNDING
  // The accumulate adds the addend and one carry: for a subtraction the addend is
  // inverted and the carry is 1 - up, which also takes the rounding increment.
  rounded_t rounded_re;
  rounded_t rounded_im;
  logic [39:0] addend_re;
  logic [39:0] addend_im;
  logic carry_re;
  logic carry_im;

  assign rounded_re = round_product(product_re);
  assign rounded_im = round_product(product_im);

  always_ff @(posedge gclk) begin
    addend_re <= diagonal_q ? rounded_re.value : ~rounded_re.value;
    addend_im <= diagonal_q ? rounded_im.value : ~rounded_im.value;
    carry_re <= rounded_re.up ^ !diagonal_q;
    carry_im <= rounded_im.up ^ !diagonal_q;
  end

  // ACCUMULATE
  // One s40 accumulator an antenna slot, in a ring of eight that turns with the
  // working vectors. The adder closes the ring from position 7 to position 0 in
  // one cycle; the sum is saturated on its way from position 0 to 1, well ahead
  // of the slot's next add. The first step of a row finds its start value (b_i
  // or z_i shifted up by 15 bits, or 0 on the diagonal) loaded into position 7.
  logic [40:0] sum_re;                  // position 0, not yet saturated
  logic [40:0] sum_im;
  logic [SLOTS-1:1][79:0] acc;          // positions 1 to 7
  logic [39:0] start_value;
  logic [79:0] start_acc;
  logic [39:0] acc_in_re;
  logic [39:0] acc_in_im;
  logic [41:0] wide_re;
  logic [41:0] wide_im;

  assign start_value = diagonal_q ? 40'd0 : ~ring[5][row_layer_q];
  assign start_acc = {{5{start_value[39]}}, start_value[39:20], 15'd0, {5{start_value[19]}}, start_value[19:0], 15'd0};

  always_ff @(posedge gclk) begin
    acc[1] <= ~{saturate(sum_im), saturate(sum_re)};
    for (int slot = 2; slot < SLOTS - 1; slot++) begin
      acc[slot] <= ~acc[slot - 1];
    end
    acc[SLOTS-1] <= row_first_q ? ~start_acc : ~acc[SLOTS-2];
  end

  // The carry enters below bit 0, so each sum is a single two-row adder.
  assign acc_in_re = ~acc[SLOTS-1][39:0];
  assign acc_in_im = ~acc[SLOTS-1][79:40];
  assign wide_re = {acc_in_re[39], acc_in_re, 1'b1} + {addend_re[39], addend_re, carry_re};
  assign wide_im = {acc_in_im[39], acc_in_im, 1'b1} + {addend_im[39], addend_im, carry_im};

  always_ff @(posedge gclk) begin
    sum_re <= 41'(wide_re >> 1);
    sum_im <= 41'(wide_im >> 1);
  end

  // RESULT NARROWING
  always_ff @(posedge gclk) begin
    result_q <= {round_work(sum_im), round_work(sum_re)};
  end

  // WEIGHTS
  // w = (narrow(Re x, e, 16), narrow(-Im x, e, 16)) with e the scale of the
  // layer, collected into a store word over eight cycles, every other entry
  // complemented. The second lane of a pair writes one cycle later, so it keeps
  // one more weight in its collector.
  logic [15:0] weight_i;
  logic [15:0] weight_q;
  logic [SCALE_W-1:0] need_i;
  logic [SCALE_W-1:0] need_q;
  logic [COLLECT-1:0][31:0] collector;

  assign weight_i = narrow_weight(result_q[19:0], 1'b0, write_scale_q);
  assign weight_q = narrow_weight(result_q[39:20], 1'b1, write_scale_q);
  assign need_i = result_need(result_q[19:0], 1'b0);
  assign need_q = result_need(result_q[39:20], 1'b1);

  always_ff @(posedge gclk) begin
    collector[COLLECT-1] <= {weight_q, weight_i};
    for (int entry = 0; entry < COLLECT - 1; entry++) begin
      collector[entry] <= ~collector[entry + 1];
    end
    weight_need <= need_i > need_q ? need_i : need_q;
  end

  assign weight = collector[COLLECT-1];

  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_word
    assign weight_word[32 * entry +: 32] = (COLLECT - 1 - entry) % 2 == 1 ? ~collector[entry] : collector[entry];
  end

endmodule
