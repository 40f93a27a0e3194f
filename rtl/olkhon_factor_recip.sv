// Reciprocal of a diagonal entry from a seed table and two Newton steps.
module olkhon_factor_recip (
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,
  input  logic flush,
  input  logic start,
  input  logic [31:0] d,               // s32.24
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
  // One bit a cycle: normalize, seed, then two Newton steps of two products each
  // (two cycles of multiply and one of narrowing), then the final shift in two cycles.

  localparam int STEPS = 16;

  logic [STEPS-1:0] phase;
  logic use_error;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      phase <= '0;
      done <= 1'b0;
    end else begin
      phase <= {phase[STEPS-2:0], start};
      done <= phase[STEPS-1];
    end
  end

  // the second product of each step multiplies r by e instead of m
  assign use_error = phase[5] || phase[11];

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
    if (phase[0]) begin
      mantissa <= d_clamped << (5'd30 - lead);
      final_shift <= lead - 5'd12;
      clamp <= below;
    end
  end

  // NEWTON STEPS

  logic [31:0] r;                       // u32.30
  logic signed [32:0] error;            // 2^31 - t
  logic signed [32:0] multiplicand;
  logic signed [49:0] partial_high;
  logic signed [49:0] partial_low;
  logic signed [65:0] product;
  logic signed [36:0] rounded;
  logic [31:0] narrowed;                // narrowu(product, 30, 32)
  logic up;

  assign multiplicand = use_error ? error : $signed({2'b00, mantissa});

  always_ff @(posedge gclk) begin
    partial_high <= multiplicand * $signed({1'b0, r[31:16]});
    partial_low <= multiplicand * $signed({1'b0, r[15:0]});
    product <= (66'(partial_high) <<< 16) + 66'(partial_low);
  end

  assign up = product[29] && ((|product[28:0]) || product[30]);
  assign rounded = 37'($signed(product[65:30])) + 37'(up);

  always_comb begin
    if (rounded[36]) begin
      narrowed = '0;
    end else if (rounded[35:32] != '0) begin
      narrowed = '1;
    end else begin
      narrowed = rounded[31:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (phase[1]) begin
      r <= {2'b00, seed_table[mantissa[29:24]], 14'd0};
    end else if (phase[7] || phase[13]) begin
      r <= narrowed;
    end
  end

  always_ff @(posedge gclk) begin
    if (phase[4] || phase[10]) begin
      error <= 33'sh80000000 - $signed({1'b0, narrowed});
    end
  end

  // FINAL SHIFT
  // narrow(r, lead - 12, 24): first r >> (shift - 1) with the bits below as a sticky bit,
  // then the rounding and the upper limit (r is never negative).

  logic [25:0] shifted;
  logic sticky;
  logic [25:0] sum;

  always_ff @(posedge gclk) begin
    if (phase[14]) begin
      shifted <= 26'(r >> (final_shift - 5'd1));
      sticky <= |(r & ((32'd1 << (final_shift - 5'd1)) - 32'd1));
    end
  end

  assign sum = 26'(shifted[25:1]) + 26'(shifted[0] && (sticky || shifted[1]));

  always_ff @(posedge gclk) begin
    if (phase[15]) begin
      value <= (sum > 26'h7fffff) ? 24'h7fffff : sum[23:0];
    end
  end

endmodule
