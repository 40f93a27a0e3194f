// Radix-4 Booth digits of an unsigned multiplier, one select line for each nonzero digit value.
module olkhon_booth_recode #(
  parameter int MULTIPLIER_W = 16,
  parameter int DIGITS = MULTIPLIER_W / 2 + 1
) (
  input  logic [MULTIPLIER_W-1:0] multiplier,
  output logic [DIGITS-1:0] plus_one,
  output logic [DIGITS-1:0] minus_one,
  output logic [DIGITS-1:0] plus_two,
  output logic [DIGITS-1:0] minus_two
);

  logic [2*DIGITS:0] padded;

  assign padded = (2 * DIGITS + 1)'({multiplier, 1'b0});

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = padded[2*digit+2:2*digit];
    assign plus_one[digit] = !bits[2] && (bits[1] ^ bits[0]);
    assign minus_one[digit] = bits[2] && (bits[1] ^ bits[0]);
    assign plus_two[digit] = !bits[2] && bits[1] && bits[0];
    assign minus_two[digit] = bits[2] && !bits[1] && !bits[0];
  end

endmodule
