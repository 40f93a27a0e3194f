// Reciprocal of a diagonal entry from a seed table and two Newton steps on the MAC's multiplier.
module olkhon_factor_recip (
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,
  input  logic flush,
  input  logic start,
  input  logic [31:0] d,               // s32.24

  // Newton products on the MAC
  output logic newton_request,
  output logic [31:0] newton_x,
  output logic [31:0] newton_y,
  input  logic newton_grant,
  input  logic newton_done,
  input  logic [31:0] newton_value,

  output logic done,
  output logic [23:0] value,           // s24.18
  output logic clamp
);

  // SEED TABLE
  // Entry n is 2^23 / (129 + 2n) rounded; no entry lies on a tie, because the divisor is odd.

  function automatic logic [15:0] seed_entry(input int index);
    int unsigned twice;
    twice = 32'd16777216 / (32'd129 + 32'(2 * index));
    return 16'((twice + 32'd1) / 32'd2);
  endfunction

  logic [15:0] seed_table [64];

  for (genvar n = 0; n < 64; n++) begin : g_seed
    assign seed_table[n] = seed_entry(n);
  end

  // SEQUENCE
  // Four products: m r, e r, m r, e r. The next one is requested in the cycle the last
  // returns, with its operand taken straight from the result.

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_NORMALIZE,
    STATE_SEED,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_SHIFT,
    STATE_ROUND
  } state_t;

  state_t state;
  logic [1:0] product_count;
  logic returned;                       // a product returns this cycle

  assign returned = state == STATE_WAIT && newton_done;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= STATE_IDLE;
      product_count <= '0;
      done <= 1'b0;
    end else begin
      done <= state == STATE_ROUND;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_NORMALIZE;
          end
        end
        STATE_NORMALIZE: state <= STATE_SEED;
        STATE_SEED: state <= STATE_REQUEST;
        STATE_REQUEST: begin
          if (newton_grant) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (newton_done) begin
            product_count <= product_count + 2'd1;
            if (product_count == 2'd3) begin
              state <= STATE_SHIFT;
            end else if (!newton_grant) begin
              state <= STATE_REQUEST;
            end
          end
        end
        STATE_SHIFT: state <= STATE_ROUND;
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // NORMALIZE
  // D below 2^19, negative values included, is raised to 2^19 and flagged.

  logic [31:0] d_held;
  logic below;
  logic [30:0] d_clamped;
  logic [4:0] lead;
  logic [30:0] mantissa;                // u31.30
  logic [4:0] final_shift;              // lead - 12, from 7 to 18

  always_ff @(posedge gclk) begin
    if (start) begin
      d_held <= d;
    end
  end

  assign below = d_held[31] || d_held[30:19] == '0;
  assign d_clamped = below ? 31'h80000 : d_held[30:0];

  always_comb begin
    lead = 5'd19;
    for (int b = 20; b <= 30; b++) begin
      if (d_clamped[b]) begin
        lead = 5'(b);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == STATE_NORMALIZE) begin
      mantissa <= d_clamped << (5'd30 - lead);
      final_shift <= lead - 5'd12;
      clamp <= below;
    end
  end

  // NEWTON STEPS
  // A step cannot overshoot 1/m, so r stays at or below 2^30 + 2, and e = 2^31 - t within
  // 2^30 +- 2^23; both go to the multiplier as signed 32-bit operands.

  logic [31:0] r;                       // u32.30
  logic [31:0] error;
  logic [31:0] returned_error;
  logic next_is_error;                  // the product to request is e r

  assign returned_error = 32'h80000000 - newton_value;
  assign next_is_error = returned ? !product_count[0] : product_count[0];
  assign newton_request = state == STATE_REQUEST || (returned && product_count != 2'd3);

  always_comb begin
    if (next_is_error) begin
      newton_x = returned ? returned_error : error;
    end else begin
      newton_x = {1'b0, mantissa};
    end
  end

  assign newton_y = (returned && !next_is_error) ? newton_value : r;

  always_ff @(posedge gclk) begin
    if (state == STATE_SEED) begin
      r <= {2'b00, seed_table[mantissa[29:24]], 14'd0};
    end else if (returned && product_count[0]) begin
      r <= newton_value;
    end
  end

  always_ff @(posedge gclk) begin
    if (returned && !product_count[0]) begin
      error <= returned_error;
    end
  end

  // FINAL SHIFT
  // narrow(r, lead - 12, 24): first r >> (shift - 1) with the bits below as a sticky bit,
  // then the rounding and the upper limit (r is never negative).

  logic [25:0] shifted;
  logic sticky;
  logic [25:0] sum;

  always_ff @(posedge gclk) begin
    if (state == STATE_SHIFT) begin
      shifted <= 26'(r >> (final_shift - 5'd1));
      sticky <= |(r & ((32'd1 << (final_shift - 5'd1)) - 32'd1));
    end
  end

  assign sum = 26'(shifted[25:1]) + 26'(shifted[0] && (sticky || shifted[1]));

  always_ff @(posedge gclk) begin
    if (state == STATE_ROUND) begin
      value <= (sum > 26'h7fffff) ? 24'h7fffff : sum[23:0];
    end
  end

endmodule
