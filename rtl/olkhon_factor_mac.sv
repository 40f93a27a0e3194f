// Pipelined multiply-accumulate of the factor unit, one complex op in two cycles.
module olkhon_factor_mac (
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,
  input  logic flush,

  // complex op in the read stage, at most every other cycle
  input  logic read_valid,
  input  logic [1:0] read_kind,
  input  logic read_first,
  input  logic read_last,
  input  logic read_diag,
  input  logic [4:0] read_dest,
  input  logic [1:0] read_part,
  input  logic [47:0] l_operand,        // {im, re} s24.18
  input  logic [63:0] c_operand,        // {im, re} s32.24

  // Newton product of the reciprocal, x * y
  input  logic newton_request,
  input  logic [31:0] newton_x,
  input  logic [31:0] newton_y,
  output logic newton_grant,
  output logic newton_done,
  output logic [31:0] newton_value,     // narrowu(x * y, 30, 32)

  // Gram word of a row's first op, regularized here
  input  logic [127:0] gram_rdata,
  input  logic [31:0] alpha,

  // L result, written the next cycle
  output logic l_valid,
  output logic [4:0] l_dest,
  output logic [47:0] l_value,

  // row result, written the next cycle
  output logic c_valid,
  output logic d_valid,
  output logic [4:0] c_dest,
  output logic [63:0] c_value,
  output logic [31:0] d_value
);

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_MAC = 2'd1;
  localparam logic [1:0] KIND_LMUL = 2'd2;
  localparam logic [1:0] KIND_NEWTON = 2'd3;

  // NARROWING
  // Round half to even, then saturate.

  function automatic logic signed [39:0] narrow_term(input logic signed [63:0] value);
    logic signed [52:0] rounded;
    logic up;
    up = value[11] & ((|value[10:0]) | value[12]);
    rounded = 53'($signed(value[63:12])) + 53'(up);
    if (rounded[52:39] == {14{rounded[52]}}) begin
      return rounded[39:0];
    end
    return rounded[52] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
  endfunction

  function automatic logic signed [23:0] narrow_factor(input logic signed [63:0] value);
    logic signed [40:0] rounded;
    logic up;
    up = value[23] & ((|value[22:0]) | value[24]);
    rounded = 41'($signed(value[63:24])) + 41'(up);
    if (rounded[40:23] == {18{rounded[40]}}) begin
      return rounded[23:0];
    end
    return rounded[40] ? {1'b1, 23'd0} : {1'b0, {23{1'b1}}};
  endfunction

  // unsigned limits: below zero gives 0, above 2^32 - 1 gives 2^32 - 1
  function automatic logic [31:0] narrow_newton(input logic signed [63:0] value);
    logic signed [34:0] rounded;
    logic up;
    up = value[29] & ((|value[28:0]) | value[30]);
    rounded = 35'($signed(value[63:30])) + 35'(up);
    if (rounded[34]) begin
      return '0;
    end
    if (rounded[33:32] != 2'b00) begin
      return '1;
    end
    return rounded[31:0];
  endfunction

  function automatic logic signed [31:0] narrow_work(input logic signed [39:0] value);
    logic signed [34:0] rounded;
    logic up;
    up = value[5] & ((|value[4:0]) | value[6]);
    rounded = 35'($signed(value[39:6])) + 35'(up);
    if (rounded[34:31] == {4{rounded[34]}}) begin
      return rounded[31:0];
    end
    return rounded[34] ? {1'b1, 31'd0} : {1'b0, {31{1'b1}}};
  endfunction

  function automatic logic signed [39:0] subtract_saturated(input logic signed [39:0] base, input logic signed [39:0] term);
    logic signed [40:0] difference;
    difference = 41'(base) - 41'(term);
    if (difference[40] == difference[39]) begin
      return difference[39:0];
    end
    return difference[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
  endfunction

  // MULTIPLIER INPUTS
  // A complex op loads its real part here, then swaps the L parts for the imaginary
  // part: Re = Lr Cr + Li Ci, Im = Li Cr - Lr Ci. A Newton op takes a free cycle.

  logic input_valid;
  logic [1:0] input_kind;
  logic input_part;
  logic [2:0] input_flags;              // {diag, last, first}
  logic [1:0] input_gram_part;
  logic [4:0] input_dest;
  logic signed [31:0] x_first;
  logic signed [23:0] x_second;
  logic signed [31:0] y_first;
  logic signed [31:0] y_second;
  logic second_part_next;

  assign second_part_next = input_valid && !input_part && input_kind != KIND_NEWTON;
  assign newton_grant = newton_request && !read_valid && !second_part_next;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= read_valid || second_part_next || newton_grant;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      input_kind <= read_kind;
      input_part <= 1'b0;
      input_flags <= {read_diag, read_last, read_first};
      input_gram_part <= read_part;
      input_dest <= read_dest;
      x_first <= 32'($signed(l_operand[23:0]));
      x_second <= l_operand[47:24];
      y_first <= c_operand[31:0];
      y_second <= c_operand[63:32];
    end else if (second_part_next) begin
      input_part <= 1'b1;
      x_first <= 32'(x_second);
      x_second <= x_first[23:0];
    end else if (newton_grant) begin
      input_kind <= KIND_NEWTON;
      input_part <= 1'b0;
      x_first <= newton_x;
      x_second <= '0;
      y_first <= newton_y;
      y_second <= '0;
    end
  end

  // PRODUCT HALVES
  // Each y is split at bit 16, so a stage holds a 32x17 and a 24x17 product a half.

  logic halves_valid;
  logic [1:0] halves_kind;
  logic halves_part;
  logic [2:0] halves_flags;
  logic [1:0] halves_gram_part;
  logic [4:0] halves_dest;
  logic signed [47:0] first_high;
  logic signed [48:0] first_low;
  logic signed [39:0] second_high;
  logic signed [40:0] second_low;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      halves_valid <= 1'b0;
    end else begin
      halves_valid <= input_valid;
    end
  end

  always_ff @(posedge gclk) begin
    halves_kind <= input_kind;
    halves_part <= input_part;
    halves_flags <= input_flags;
    halves_gram_part <= input_gram_part;
    halves_dest <= input_dest;
    first_high <= x_first * $signed(y_first[31:16]);
    first_low <= x_first * $signed({1'b0, y_first[15:0]});
    second_high <= x_second * $signed(y_second[31:16]);
    second_low <= x_second * $signed({1'b0, y_second[15:0]});
  end

  // PRODUCT
  // Only the imaginary part of a MAC subtracts; an L op multiplies R by each part of C.

  logic product_valid;
  logic [1:0] product_kind;
  logic product_part;
  logic [2:0] product_flags;
  logic [1:0] product_gram_part;
  logic [4:0] product_dest;
  logic signed [63:0] product;
  logic signed [63:0] first_sum;
  logic signed [63:0] second_sum;

  assign first_sum = (64'(first_high) <<< 16) + 64'(first_low);
  assign second_sum = (64'(second_high) <<< 16) + 64'(second_low);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= halves_valid;
    end
  end

  always_ff @(posedge gclk) begin
    product_kind <= halves_kind;
    product_part <= halves_part;
    product_flags <= halves_flags;
    product_gram_part <= halves_gram_part;
    product_dest <= halves_dest;
    if (halves_part && halves_kind == KIND_MAC) begin
      product <= first_sum - second_sum;
    end else begin
      product <= first_sum + second_sum;
    end
  end

  // NARROW AND GRAM WORD
  // The Gram read left with the op, so its word is here with the real part's product.

  logic term_valid;
  logic [1:0] term_kind;
  logic term_part;
  logic [2:0] term_flags;
  logic [4:0] term_dest;
  logic signed [39:0] term;
  logic signed [31:0] a_re;
  logic signed [31:0] a_im;
  logic signed [31:0] gram_diag;
  logic signed [33:0] gram_sum;
  logic [63:0] gram_entry;

  assign gram_diag = gram_rdata[32 * product_gram_part +: 32];
  assign gram_sum = 34'(gram_diag) + $signed({2'b00, alpha});
  assign gram_entry = gram_rdata[64 * product_gram_part[0] +: 64];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge gclk) begin
    term_kind <= product_kind;
    term_part <= product_part;
    term_flags <= product_flags;
    term_dest <= product_dest;
    case (product_kind)
      KIND_MAC: term <= narrow_term(product);
      KIND_NEWTON: term <= {8'd0, narrow_newton(product)};
      default: term <= '0;
    endcase
  end

  // A diagonal Gram entry is regularized as sat(G + alpha, 32); alpha is unsigned.
  always_ff @(posedge gclk) begin
    if (product_valid && product_flags[0] && !product_part) begin
      if (product_flags[2]) begin
        a_re <= (gram_sum > 34'sh7fffffff) ? 32'sh7fffffff : gram_sum[31:0];
        a_im <= '0;
      end else begin
        a_re <= gram_entry[31:0];
        a_im <= gram_entry[63:32];
      end
    end
  end

  assign newton_done = term_valid && term_kind == KIND_NEWTON;
  assign newton_value = term[31:0];

  // L RESULT
  // L has registers of its own beside term, so that the store's write bus, with a load
  // in every entry, stays off the accumulator's path.

  logic [23:0] l_re;
  logic [23:0] l_im;

  always_ff @(posedge gclk) begin
    if (product_kind == KIND_LMUL && !product_part) begin
      l_re <= narrow_factor(product);
    end
    if (product_kind == KIND_LMUL && product_part) begin
      l_im <= narrow_factor(product);
    end
  end

  assign l_valid = term_valid && term_kind == KIND_LMUL && term_part;
  assign l_dest = term_dest;
  assign l_value = {l_im, l_re};

  // ACCUMULATE
  // One adder takes the real and the imaginary part in turn.

  logic accumulate;
  logic acc_valid;
  logic acc_diag;
  logic [4:0] acc_dest;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [39:0] base;
  logic signed [39:0] difference;

  assign accumulate = term_valid && (term_kind == KIND_MAC || term_kind == KIND_LOAD);

  always_comb begin
    if (term_flags[0]) begin
      base = term_part ? (40'(a_im) <<< 6) : (40'(a_re) <<< 6);
    end else begin
      base = term_part ? acc_im : acc_re;
    end
  end

  assign difference = subtract_saturated(base, term);

  always_ff @(posedge gclk) begin
    if (accumulate && !term_part) begin
      acc_re <= difference;
    end
    if (accumulate && term_part) begin
      acc_im <= difference;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= accumulate && term_part && term_flags[1];
    end
  end

  always_ff @(posedge gclk) begin
    acc_diag <= term_flags[2];
    acc_dest <= term_dest;
  end

  // ROW RESULT

  assign c_valid = acc_valid && !acc_diag;
  assign d_valid = acc_valid && acc_diag;
  assign c_dest = acc_dest;
  assign c_value = {narrow_work(acc_im), narrow_work(acc_re)};
  assign d_value = narrow_work(acc_re);

endmodule
