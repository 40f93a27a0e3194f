// Rail test: per-layer peak of the stored weights and the test g M 2^e against the egress range.
module olkhon_rail
  import olkhon_pkg::*;
(
  input  logic clk,

  // weights as the lanes write them, one a cycle a lane
  input  logic stream_valid,
  input  logic stream_first,                    // subband 0
  input  logic [BANK_ADDR_W-1:0] stream_addr,   // antenna slot, layer
  input  logic [LANES-1:0][31:0] weight,        // {Q, I}

  // evaluation reads of the balancing controller
  input  logic eval_valid,
  input  logic [2:0] eval_layer,
  input  logic [LAYERS-1:0][GAIN_W-1:0] gain,
  input  logic [LAYERS-1:0][SCALE_W-1:0] scale,

  // decision and layer test of a gain update
  input  logic decide,
  input  logic best_valid,                      // a PA is over
  input  logic test_positive,                   // 8 g^2 S >= E* of the worst PA
  input  logic [2:0] test_layer,
  input  logic op_active,                       // back-off writes of layers 1 to 7
  input  logic [2:0] op_layer,
  output logic rail_hit,                        // a layer is at the rail, during an evaluation
  output logic test_select,                     // the update lowers test_layer's gain
  output logic backoff_write                    // the back-off step writes the next layer
);

  localparam int PEAK_W = 16;                   // |-32768| is 32,768
  localparam int PRODUCT_W = GAIN_W + PEAK_W;
  localparam int GAIN_DIGITS = GAIN_W / 2 + 1;
  localparam int SCALED_W = PRODUCT_W + SCALE_MAX;
  localparam logic [SCALED_W-1:0] RAIL = SCALED_W'(65535) << 14;

  function automatic logic [PEAK_W-1:0] magnitude(input logic [15:0] value);
    return value[15] ? PEAK_W'(-value) : value;
  endfunction

  function automatic logic [PEAK_W-1:0] larger(input logic [PEAK_W-1:0] a, input logic [PEAK_W-1:0] b);
    return a > b ? a : b;
  endfunction

  // LANE PEAKS
  // The largest of I and Q in each lane, then of each lane pair. The first weight of a layer in
  // subband 0 is always slot 0, so it starts that layer's peak afresh.
  logic lane_valid;
  logic lane_restart;
  logic [2:0] lane_layer;
  logic [LANES-1:0][PEAK_W-1:0] lane_peak;
  logic pair_valid;
  logic pair_restart;
  logic [2:0] pair_layer;
  logic [1:0][PEAK_W-1:0] pair_peak;

  always_ff @(posedge clk) begin
    lane_valid <= stream_valid;
    lane_restart <= stream_first && stream_addr[5:3] == 3'd0;
    lane_layer <= stream_addr[2:0];
    for (int lane = 0; lane < LANES; lane++) begin
      lane_peak[lane] <= larger(magnitude(weight[lane][15:0]), magnitude(weight[lane][31:16]));
    end
  end

  always_ff @(posedge clk) begin
    pair_valid <= lane_valid;
    pair_restart <= lane_restart;
    pair_layer <= lane_layer;
    for (int pair = 0; pair < 2; pair++) begin
      pair_peak[pair] <= larger(lane_peak[2*pair], lane_peak[2*pair+1]);
    end
  end

  // LAYER PEAKS
  logic [PEAK_W-1:0] stream_peak;
  logic [PEAK_W-1:0] layer_peak;
  logic [LAYERS-1:0][PEAK_W-1:0] peak;

  assign stream_peak = larger(pair_peak[0], pair_peak[1]);
  assign layer_peak = pair_restart ? stream_peak : larger(stream_peak, peak[pair_layer]);

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (pair_valid && pair_layer == 3'(layer)) begin
        peak[layer] <= layer_peak;
      end
    end
  end

  // OPERANDS
  // One layer a cycle as the evaluation reads it.
  logic operand_valid;
  logic [2:0] operand_layer;
  logic [SCALE_W-1:0] operand_scale;
  logic [GAIN_W-1:0] operand_gain;
  logic [PEAK_W-1:0] operand_peak;

  always_ff @(posedge clk) begin
    operand_valid <= eval_valid;
    operand_layer <= eval_layer;
    operand_scale <= scale[eval_layer];
    operand_gain <= gain[eval_layer];
    operand_peak <= peak[eval_layer];
  end

  // GAIN TIMES PEAK
  // Left as a carry-save pair.
  logic [GAIN_DIGITS-1:0] plus_one;
  logic [GAIN_DIGITS-1:0] minus_one;
  logic [GAIN_DIGITS-1:0] plus_two;
  logic [GAIN_DIGITS-1:0] minus_two;
  logic [PRODUCT_W-1:0] product_sum;
  logic [PRODUCT_W-1:0] product_carry;
  logic test_valid;
  logic [2:0] test_layer_q;
  logic [SCALE_W-1:0] test_scale;
  logic [PRODUCT_W-1:0] test_sum;
  logic [PRODUCT_W-1:0] test_carry;

  olkhon_booth_recode #(
    .MULTIPLIER_W(GAIN_W)
  ) u_gain_recode (
    .multiplier(operand_gain),
    .plus_one(plus_one),
    .minus_one(minus_one),
    .plus_two(plus_two),
    .minus_two(minus_two)
  );

  olkhon_multiply_add #(
    .DIGITS(GAIN_DIGITS),
    .MULTIPLICAND_W(PEAK_W),
    .MULTIPLICAND_SIGNED(1'b0),
    .WIDTH(PRODUCT_W),
    .ADDENDS(0)
  ) u_product (
    .plus_one(plus_one),
    .minus_one(minus_one),
    .plus_two(plus_two),
    .minus_two(minus_two),
    .multiplicand(operand_peak),
    .addend_a('0),
    .addend_b('0),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge clk) begin
    test_valid <= operand_valid;
    test_layer_q <= operand_layer;
    test_scale <= operand_scale;
    test_sum <= product_sum;
    test_carry <= product_carry;
  end

  // RAIL
  // g M 2^e >= (2^16 - 1) 2^14 exactly when narrow(g M, 15 - e, 16) saturates upwards.
  logic [PRODUCT_W-1:0] product;
  logic at_rail;
  logic [LAYERS-1:0] rail;

  assign product = test_sum + test_carry;
  assign at_rail = (SCALED_W'(product) << test_scale) >= RAIL;

  always_ff @(posedge clk) begin
    rail_hit <= test_valid && at_rail;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (test_valid && test_layer_q == 3'(layer)) begin
        rail[layer] <= at_rail;
      end
    end
  end

  // LAYER SELECT
  // The next evaluation clears best_valid while the update's last layers are still being tested,
  // so the decision's value is kept. The rail flags are rewritten only after their layer's test.
  logic pa_over;

  always_ff @(posedge clk) begin
    if (decide) begin
      pa_over <= best_valid;
    end
  end

  assign test_select = (test_positive && pa_over) || rail[test_layer];

  // With no PA over, a back-off step lowers only the layers at the rail. Layer 0 is written in
  // the decision cycle itself, before pa_over is loaded.
  assign backoff_write = (decide ? best_valid : pa_over) || rail[op_active ? op_layer : 3'd0];

endmodule
