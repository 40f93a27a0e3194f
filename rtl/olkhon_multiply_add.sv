// Radix-4 Booth multiply with up to two addends, the result left as a carry-save pair.
module olkhon_multiply_add #(
  parameter int DIGITS = 9,                     // Booth digits of the multiplier
  parameter int MULTIPLICAND_W = 16,
  parameter bit MULTIPLICAND_SIGNED = 1'b0,
  parameter int WIDTH = 32,
  parameter int ADDENDS = 0                     // 0 to 2
) (
  input  logic [DIGITS-1:0] plus_one,
  input  logic [DIGITS-1:0] minus_one,
  input  logic [DIGITS-1:0] plus_two,
  input  logic [DIGITS-1:0] minus_two,
  input  logic [MULTIPLICAND_W-1:0] multiplicand,
  input  logic [WIDTH-1:0] addend_a,
  input  logic [WIDTH-1:0] addend_b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int ROW_W = MULTIPLICAND_W + (MULTIPLICAND_SIGNED ? 1 : 2);
  localparam int ROWS = DIGITS + 2 + ADDENDS;

  // Rows left after each level of 3:2 compression
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // Each row keeps its sign bit inverted, so that its sign extension becomes this one constant.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (2 * digit + ROW_W - 1 < WIDTH) begin
        constant = constant - (WIDTH'(1) << (2 * digit + ROW_W - 1));
      end
    end
    return constant;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROW_W-1:0] single;
  logic [ROW_W-1:0] double;
  logic [WIDTH-1:0] negative_row;
  logic [WIDTH-1:0] first_rows [ROWS];

  // MULTIPLES
  if (MULTIPLICAND_SIGNED) begin : g_signed
    assign single = {multiplicand[MULTIPLICAND_W-1], multiplicand};
    assign double = {multiplicand, 1'b0};
  end else begin : g_unsigned
    assign single = {2'b00, multiplicand};
    assign double = {1'b0, multiplicand, 1'b0};
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [ROW_W-1:0] row;

    // A negative digit takes the complement here and adds its one in the negative row.
    assign row = ({ROW_W{plus_one[digit]}} & single) | ({ROW_W{minus_one[digit]}} & ~single) | ({ROW_W{plus_two[digit]}} & double) | ({ROW_W{minus_two[digit]}} & ~double);
    assign first_rows[digit] = WIDTH'({!row[ROW_W-1], row[ROW_W-2:0]}) << (2 * digit);
    assign negative_row[2*digit] = minus_one[digit] || minus_two[digit];
    if (2 * digit + 1 < WIDTH) begin : g_gap
      assign negative_row[2*digit+1] = 1'b0;
    end
  end

  if (2 * DIGITS < WIDTH) begin : g_negative_top
    assign negative_row[WIDTH-1:2*DIGITS] = '0;
  end

  assign first_rows[DIGITS] = negative_row;
  assign first_rows[DIGITS+1] = sign_constant();
  if (ADDENDS > 0) begin : g_addend_a
    assign first_rows[DIGITS+2] = addend_a;
  end

  if (ADDENDS > 1) begin : g_addend_b
    assign first_rows[DIGITS+3] = addend_b;
  end

  // COMPRESSION
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int NEXT = rows_at(level + 1);

    logic [WIDTH-1:0] rows_in [COUNT];
    logic [WIDTH-1:0] rows_out [NEXT];

    if (level == 0) begin : g_first
      assign rows_in = first_rows;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < COUNT / 3; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows_in[3*group];
      assign b = rows_in[3*group+1];
      assign c = rows_in[3*group+2];
      assign rows_out[2*group] = a ^ b ^ c;
      assign rows_out[2*group+1] = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0])), 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
      assign rows_out[2*(COUNT/3)+rest] = rows_in[3*(COUNT/3)+rest];
    end
  end

  assign sum = g_level[LEVELS-1].rows_out[0];
  assign carry = g_level[LEVELS-1].rows_out[1];

endmodule
