// Pipelined complex multiply-accumulate of the factor unit.
module olkhon_factor_mac (
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,
  input  logic flush,

  // operands of the op in the read stage
  input  logic read_valid,
  input  logic [1:0] read_kind,
  input  logic read_first,
  input  logic read_last,
  input  logic read_diag,
  input  logic [4:0] read_dest,
  input  logic [1:0] read_part,
  input  logic [47:0] l_operand,        // {im, re} s24.18
  input  logic [63:0] c_operand,        // {im, re} s32.24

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

  localparam logic [1:0] KIND_MAC = 2'd1;
  localparam logic [1:0] KIND_LMUL = 2'd2;

  // NARROWING
  // Round half to even, then saturate.

  function automatic logic signed [39:0] narrow_term(input logic signed [56:0] value);
    logic signed [45:0] rounded;
    logic up;
    up = value[11] & ((|value[10:0]) | value[12]);
    rounded = 46'($signed(value[56:12])) + 46'(up);
    if (rounded[45:39] == {7{rounded[45]}}) begin
      return rounded[39:0];
    end
    return rounded[45] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
  endfunction

  function automatic logic signed [23:0] narrow_factor(input logic signed [56:0] value);
    logic signed [33:0] rounded;
    logic up;
    up = value[23] & ((|value[22:0]) | value[24]);
    rounded = 34'($signed(value[56:24])) + 34'(up);
    if (rounded[33:23] == {11{rounded[33]}}) begin
      return rounded[23:0];
    end
    return rounded[33] ? {1'b1, 23'd0} : {1'b0, {23{1'b1}}};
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

  // CONTROL PIPELINE
  // One set of flags a stage: operand, product halves, product, narrow, accumulate.

  logic operand_valid;
  logic product_valid;
  logic sum_valid;
  logic narrow_valid;
  logic acc_valid;
  logic [1:0] operand_kind;
  logic [1:0] product_kind;
  logic [1:0] sum_kind;
  logic [1:0] narrow_kind;
  logic [4:0] operand_flags;             // {part, diag, last, first}
  logic [4:0] product_flags;
  logic [4:0] sum_flags;
  logic [2:0] narrow_flags;              // {diag, last, first}
  logic acc_diag;
  logic [4:0] operand_dest;
  logic [4:0] product_dest;
  logic [4:0] sum_dest;
  logic [4:0] narrow_dest;
  logic [4:0] acc_dest;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      narrow_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      narrow_valid <= sum_valid;
      acc_valid <= narrow_valid && narrow_kind != KIND_LMUL && narrow_flags[1];
    end
  end

  always_ff @(posedge gclk) begin
    operand_kind <= read_kind;
    product_kind <= operand_kind;
    sum_kind <= product_kind;
    narrow_kind <= sum_kind;
    operand_flags <= {read_part, read_diag, read_last, read_first};
    product_flags <= operand_flags;
    sum_flags <= product_flags;
    narrow_flags <= sum_flags[2:0];
    acc_diag <= narrow_flags[2];
    operand_dest <= read_dest;
    product_dest <= operand_dest;
    sum_dest <= product_dest;
    narrow_dest <= sum_dest;
    acc_dest <= narrow_dest;
  end

  // OPERANDS

  logic signed [23:0] l_re;
  logic signed [23:0] l_im;
  logic signed [31:0] c_re;
  logic signed [31:0] c_im;

  always_ff @(posedge gclk) begin
    l_re <= l_operand[23:0];
    l_im <= l_operand[47:24];
    c_re <= c_operand[31:0];
    c_im <= c_operand[63:32];
  end

  // PRODUCT HALVES
  // The C operand is split at bit 16, so each stage holds one 24x17 product a part.

  logic signed [39:0] re_re_high;
  logic signed [40:0] re_re_low;
  logic signed [39:0] im_im_high;
  logic signed [40:0] im_im_low;
  logic signed [39:0] im_re_high;
  logic signed [40:0] im_re_low;
  logic signed [39:0] re_im_high;
  logic signed [40:0] re_im_low;

  always_ff @(posedge gclk) begin
    re_re_high <= l_re * $signed(c_re[31:16]);
    re_re_low <= l_re * $signed({1'b0, c_re[15:0]});
    im_im_high <= l_im * $signed(c_im[31:16]);
    im_im_low <= l_im * $signed({1'b0, c_im[15:0]});
    im_re_high <= l_im * $signed(c_re[31:16]);
    im_re_low <= l_im * $signed({1'b0, c_re[15:0]});
    re_im_high <= l_re * $signed(c_im[31:16]);
    re_im_low <= l_re * $signed({1'b0, c_im[15:0]});
  end

  // COMPLEX PRODUCT
  // L times conj(C). For an L op the L operand carries R in its imaginary part, so
  // the parts come out swapped and are swapped back when narrowed.

  logic signed [56:0] product_re;
  logic signed [56:0] product_im;

  always_ff @(posedge gclk) begin
    product_re <= ((57'(re_re_high) + 57'(im_im_high)) <<< 16) + 57'(re_re_low) + 57'(im_im_low);
    product_im <= ((57'(im_re_high) - 57'(re_im_high)) <<< 16) + 57'(im_re_low) - 57'(re_im_low);
  end

  // NARROW AND GRAM WORD

  logic signed [39:0] term_re;
  logic signed [39:0] term_im;
  logic signed [31:0] a_re;
  logic signed [31:0] a_im;
  logic signed [31:0] gram_diag;
  logic signed [33:0] gram_sum;
  logic [63:0] gram_entry;

  assign gram_diag = gram_rdata[32 * sum_flags[4:3] +: 32];
  assign gram_sum = 34'(gram_diag) + $signed({2'b00, alpha});
  assign gram_entry = gram_rdata[64 * sum_flags[3] +: 64];

  always_ff @(posedge gclk) begin
    case (sum_kind)
      KIND_MAC: begin
        term_re <= narrow_term(product_re);
        term_im <= narrow_term(product_im);
      end
      KIND_LMUL: begin
        term_re <= 40'(narrow_factor(product_im));
        term_im <= 40'(narrow_factor(product_re));
      end
      default: begin
        term_re <= '0;
        term_im <= '0;
      end
    endcase
  end

  // A diagonal Gram entry is regularized as sat(G + alpha, 32); alpha is unsigned.
  always_ff @(posedge gclk) begin
    if (sum_flags[2]) begin
      a_re <= (gram_sum > 34'sh7fffffff) ? 32'sh7fffffff : gram_sum[31:0];
      a_im <= '0;
    end else begin
      a_re <= gram_entry[31:0];
      a_im <= gram_entry[63:32];
    end
  end

  assign l_valid = narrow_valid && narrow_kind == KIND_LMUL;
  assign l_dest = narrow_dest;
  assign l_value = {term_im[23:0], term_re[23:0]};

  // ACCUMULATE

  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;

  assign base_re = narrow_flags[0] ? (40'(a_re) <<< 6) : acc_re;
  assign base_im = narrow_flags[0] ? (40'(a_im) <<< 6) : acc_im;

  always_ff @(posedge gclk) begin
    if (narrow_valid && narrow_kind != KIND_LMUL) begin
      acc_re <= subtract_saturated(base_re, term_re);
      acc_im <= subtract_saturated(base_im, term_im);
    end
  end

  // ROW RESULT

  assign c_valid = acc_valid && !acc_diag;
  assign d_valid = acc_valid && acc_diag;
  assign c_dest = acc_dest;
  assign c_value = {narrow_work(acc_im), narrow_work(acc_re)};
  assign d_value = narrow_work(acc_re);

endmodule
