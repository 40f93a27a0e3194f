// Solve lane: eight antennas interleaved through one pipelined complex multiply-accumulate.
module olkhon_lane #(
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

  // channel word of this antenna group
  input  logic chan_load,
  input  logic [255:0] chan_rdata,

  output logic issued,
  output logic [255:0] weight_word,
  output logic [31:0] weight,           // {Q, I} of the newest weight
  output logic weight_clipped
);

  localparam int SLOTS = 8;
  localparam int LAYERS = 8;
  localparam int COLLECT = SLOTS + (PAIR_SECOND ? 1 : 0);

  // NARROWING

  // narrow(v, 3, 40) of a product
  function automatic logic [39:0] round_product(input logic [45:0] value);
    logic [42:0] quotient;
    logic up;
    up = value[2] & (value[3] | value[1] | value[0]);
    quotient = value[45:3] + 43'(up);
    if (quotient[42:39] == {4{quotient[42]}}) begin
      return quotient[39:0];
    end
    return quotient[42] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
  endfunction

  // narrow(acc, 15, 20)
  function automatic logic [19:0] round_work(input logic [39:0] value);
    logic [25:0] quotient;
    logic up;
    up = value[14] & (value[15] | (|value[13:0]));
    quotient = {value[39], value[39:15]} + 26'(up);
    if (quotient[25:19] == {7{quotient[25]}}) begin
      return quotient[19:0];
    end
    return quotient[25] ? {1'b1, 19'd0} : {1'b0, {19{1'b1}}};
  endfunction

  function automatic logic [15:0] clip16(input logic [20:0] value);
    if (value[20:15] == {6{value[20]}}) begin
      return value[15:0];
    end
    return value[20] ? 16'h8000 : 16'h7fff;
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
      chan_load_q <= chan_load;
    end
  end

  assign issued = issue_q;

  // WORKING VECTORS
  // y, z and x of all eight antennas share one ring of 8 positions x 8 layers,
  // {Im, Re} s20.15. The ring turns every cycle, so the antenna slot issued now
  // sits at position 0; it is at position 5 three cycles later and is written
  // back through position 1, which reaches position 0 again 8 cycles after issue.
  logic [SLOTS-1:0][LAYERS-1:0][39:0] ring;
  logic [39:0] ring_wdata;
  logic [39:0] result_q;
  logic [39:0] rhs_value;

  assign ring_wdata = write_rhs_q ? rhs_value : result_q;

  always_ff @(posedge gclk) begin
    for (int position = 0; position < SLOTS; position++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (position == 1 && write_q && write_layer_q == 3'(layer)) begin
          ring[position][layer] <= ring_wdata;
        end else begin
          ring[position][layer] <= ring[(position + 1) % SLOTS][layer];
        end
      end
    end
  end

  // RIGHT-HAND SIDES
  // The channel word turns by one antenna a cycle after it is loaded. The second
  // lane of a pair gets its word a cycle earlier, so it writes from a copy one
  // cycle late and both lanes write the ring in the same cycles.
  logic [255:0] rhs_word;
  logic [31:0] rhs_channel;

  always_ff @(posedge gclk) begin
    if (chan_load_q) begin
      rhs_word <= chan_rdata;
    end else begin
      rhs_word <= {rhs_word[31:0], rhs_word[255:32]};
    end
  end

  if (PAIR_SECOND) begin : g_rhs_late
    logic [31:0] rhs_late;

    always_ff @(posedge gclk) begin
      rhs_late <= rhs_word[31:0];
    end

    assign rhs_channel = rhs_late;
  end else begin : g_rhs_direct
    assign rhs_channel = rhs_word[31:0];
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
  // Three real products (Re = M1 - M2, Im = M1 + M3) with the work value split
  // at bit 10, so each stage holds a 10- or 11-bit by 25-bit product.
  logic signed [34:0] m1_high;
  logic signed [34:0] m1_low;
  logic signed [34:0] m2_high;
  logic signed [34:0] m2_low;
  logic signed [34:0] m3_high;
  logic signed [34:0] m3_low;

  always_ff @(posedge gclk) begin
    m1_high <= $signed(op_re[19:10]) * f_sum;
    m1_low <= $signed({1'b0, op_re[9:0]}) * f_sum;
    m2_high <= $signed(op_sum[20:10]) * f_im;
    m2_low <= $signed({1'b0, op_sum[9:0]}) * f_im;
    m3_high <= $signed(op_diff[20:10]) * f_re;
    m3_low <= $signed({1'b0, op_diff[9:0]}) * f_re;
  end

  // MULTIPLY, SECOND STAGE
  logic signed [45:0] product_re;
  logic signed [45:0] product_im;

  always_ff @(posedge gclk) begin
    product_re <= (46'(m1_high) <<< 10) + 46'(m1_low) - (46'(m2_high) <<< 10) - 46'(m2_low);
    product_im <= (46'(m1_high) <<< 10) + 46'(m1_low) + (46'(m3_high) <<< 10) + 46'(m3_low);
  end

  // PRODUCT ROUNDING
  // The subtraction of the accumulate is set up here as an inverted addend and
  // a carry, so the accumulate loop holds one adder.
  logic [39:0] addend_re;
  logic [39:0] addend_im;
  logic addend_carry;
  logic [39:0] init_q;
  logic [39:0] init_value;

  assign init_value = ring[5][row_layer_q];

  always_ff @(posedge gclk) begin
    addend_re <= round_product(product_re) ^ {40{!diagonal_q}};
    addend_im <= round_product(product_im) ^ {40{!diagonal_q}};
    addend_carry <= !diagonal_q;
    init_q <= diagonal_q ? 40'd0 : init_value;
  end

  // ACCUMULATE
  // One s40 accumulator an antenna slot, held in a ring of eight that turns with
  // the working vectors; the adder sits between its last and first position.
  logic [SLOTS-1:0][79:0] acc;
  logic [39:0] acc_in_re;
  logic [39:0] acc_in_im;
  logic [40:0] sum_re;
  logic [40:0] sum_im;
  logic [39:0] sat_re;
  logic [39:0] sat_im;

  assign acc_in_re = row_first_q ? {{5{init_q[19]}}, init_q[19:0], 15'd0} : acc[SLOTS-1][39:0];
  assign acc_in_im = row_first_q ? {{5{init_q[39]}}, init_q[39:20], 15'd0} : acc[SLOTS-1][79:40];
  assign sum_re = {acc_in_re[39], acc_in_re} + {addend_re[39], addend_re} + 41'(addend_carry);
  assign sum_im = {acc_in_im[39], acc_in_im} + {addend_im[39], addend_im} + 41'(addend_carry);
  assign sat_re = (sum_re[40] == sum_re[39]) ? sum_re[39:0] : {sum_re[40], {39{!sum_re[40]}}};
  assign sat_im = (sum_im[40] == sum_im[39]) ? sum_im[39:0] : {sum_im[40], {39{!sum_im[40]}}};

  always_ff @(posedge gclk) begin
    acc[0] <= {sat_im, sat_re};
    for (int slot = 1; slot < SLOTS; slot++) begin
      acc[slot] <= acc[slot - 1];
    end
  end

  // RESULT NARROWING
  always_ff @(posedge gclk) begin
    result_q <= {round_work(acc[0][79:40]), round_work(acc[0][39:0])};
  end

  // WEIGHTS
  // w = (sat(Re x, 16), sat(-Im x, 16)), collected into a store word over eight
  // cycles. The second lane of a pair writes one cycle later, so it keeps one
  // more weight in its collector.
  logic [15:0] weight_i;
  logic [15:0] weight_q;
  logic [20:0] negated_im;
  logic [COLLECT-1:0][31:0] collector;

  assign negated_im = -{result_q[39], result_q[39:20]};
  assign weight_i = clip16({result_q[19], result_q[19:0]});
  assign weight_q = clip16(negated_im);

  always_ff @(posedge gclk) begin
    collector[COLLECT-1] <= {weight_q, weight_i};
    for (int entry = 0; entry < COLLECT - 1; entry++) begin
      collector[entry] <= collector[entry + 1];
    end
    weight_clipped <= (result_q[19:15] != {5{result_q[19]}}) || (negated_im[20:15] != {6{negated_im[20]}});
  end

  assign weight = collector[COLLECT-1];
  assign weight_word = collector[SLOTS-1:0];

endmodule
