// Balancing controller: effective PA limits, power evaluations, gain updates and back-off.
module olkhon_balance
  import olkhon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic slot_init,
  input  logic [ANTENNAS-1:0][LIMIT_W-1:0] limit,
  output logic limits_busy,
  input  logic [LAYERS-1:0][GAIN_W-1:0] gain_init,
  input  logic [GAIN_STEP_W-1:0] gain_step,
  input  logic [LAYERS-1:0][SCALE_W-1:0] scale,
  input  logic start,
  input  logic last,
  output logic done,
  output logic pass,
  output logic [LAYERS-1:0][GAIN_W-1:0] gain,
  output logic [15:0] update_count,
  output logic [15:0] backoff_steps,
  output logic backoff_used,
  output logic bal_re,
  output logic [BANK_ADDR_W-1:0] bal_raddr,
  input  logic [BANKS-1:0][BANK_W-1:0] bank_rdata,
  input  logic stream_valid,                    // weights as the lanes write them
  input  logic stream_first,
  input  logic [BANK_ADDR_W-1:0] stream_addr,
  input  logic [LANES-1:0][31:0] weight,
  output logic busy,
  input  logic rst_pin_n                        // reset pin ahead of its synchronizer, for the checks alone
);

  localparam int POWER_W = 36;                  // S is at most 2^35, bits 39 to 36 stay zero
  localparam int SUM_W = 79;                    // E - Leff 2^30, signed, E below 8 x 2^32 x 2^35 x 2^8
  localparam int LOW_W = 30;                    // bits of the sums below 2^30
  localparam int HIGH_W = SUM_W - LOW_W;
  localparam int SQUARE_W = 2 * GAIN_W;
  localparam int TERM_W = SQUARE_W + 2 * SCALE_MAX;     // g^2 2^(2e)
  localparam int TERM_DIGITS = TERM_W / 2 + 1;
  localparam int GAIN_DIGITS = GAIN_W / 2 + 1;
  localparam int ROOT_W = 16;
  localparam int MULTIPLIERS = 2;
  localparam int SLOT_W = 3;
  localparam int LAYER_W = 3;
  localparam int PA_W = 5;
  localparam int COUNT_W = 6;                   // 32 updates, and at most 29 back-off steps
  localparam int UPDATES = 8;
  localparam int INIT_LAST_STEP = 17;

  typedef enum logic [1:0] {
    OP_LOAD = 2'd0,
    OP_UPDATE = 2'd1,
    OP_HALVE = 2'd2,
    OP_SHRINK = 2'd3
  } op_t;

  // A read gives the same address of all four banks; half selects banks 0 and 1 or 2 and 3.
  typedef struct packed {
    logic valid;
    logic reread;                               // worst PA's terms, else evaluation
    logic half;
    logic [SLOT_W-1:0] slot;
    logic [LAYER_W-1:0] layer;
  } tag_t;

  // CLOCK GATES
  logic data_clk;
  logic root_clk;
  logic hold_clk;
  logic leff_clk;
  logic init_active;
  logic root_write;
  logic hold_load;
  logic leff_load;

  olkhon_clock_gate u_data_gate (
    .clk(clk),
    .en(busy || !rst_n),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  olkhon_clock_gate u_root_gate (
    .clk(clk),
    .en(root_write || !rst_n),
    .scan_en(scan_en),
    .gclk(root_clk)
  );

  olkhon_clock_gate u_hold_gate (
    .clk(clk),
    .en(hold_load || !rst_n),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  olkhon_clock_gate u_leff_gate (
    .clk(clk),
    .en(leff_load || !rst_n),
    .scan_en(scan_en),
    .gclk(leff_clk)
  );

  // SEQUENCE CONTROL
  logic [PA_W-1:0] init_pa;
  logic [4:0] init_step;
  logic init_finish;
  logic start_pending;
  logic last_pending;
  logic launch;
  logic running;
  logic last_resolve;
  logic [3:0] updates_done;
  logic decide;
  logic any_over;
  logic any_big;
  logic finish;
  logic finish_pass;
  logic update_go;
  logic backoff_go;
  logic to_backoff;
  logic backoff_write;                          // a back-off step writes this layer
  logic backoff_eval;
  logic eval_go;
  logic reread_go;
  logic reread_last;
  logic issue_reread;
  logic op_active;
  logic [LAYER_W-1:0] op_layer;
  op_t op_kind;
  logic [COUNT_W-1:0] update_total;
  logic [COUNT_W-1:0] backoff_total;

  assign init_finish = init_active && init_step == 5'(INIT_LAST_STEP) && init_pa == PA_W'(ANTENNAS - 1);
  assign launch = !slot_init && !running && !init_active && (start || start_pending);
  // An evaluation that only the rail holds over goes to the back-off after any re-solve, since a
  // larger alpha would cost nulls that the rail does not need.
  assign to_backoff = last_resolve || !best_valid;
  assign finish = decide && (!any_over || (updates_done == 4'(UPDATES) && !to_backoff));
  assign finish_pass = !any_over;
  assign update_go = decide && any_over && updates_done != 4'(UPDATES);
  assign backoff_go = decide && any_over && updates_done == 4'(UPDATES) && to_backoff;
  assign reread_go = update_go;
  assign eval_go = launch || reread_last || backoff_eval;

  // The limit registers are read live, so they must not change until the last PA is converted.
  assign limits_busy = slot_init || init_active;

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init) begin
      init_active <= rst_n;
      init_pa <= '0;
      init_step <= '0;
    end else if (init_active) begin
      if (init_step == 5'(INIT_LAST_STEP)) begin
        init_step <= '0;
        init_pa <= init_pa + 1'b1;
        init_active <= !init_finish;
      end else begin
        init_step <= init_step + 1'b1;
      end
    end
  end

  // A start that arrives while the limits are still being converted waits for the end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      last_pending <= 1'b0;
    end else if (start && (slot_init || init_active)) begin
      start_pending <= 1'b1;
      last_pending <= last;
    end else if (launch || slot_init) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init) begin
      running <= 1'b0;
      last_resolve <= 1'b0;
      updates_done <= '0;
      backoff_eval <= 1'b0;
    end else begin
      backoff_eval <= backoff_go;
      if (launch) begin
        running <= 1'b1;
        last_resolve <= start_pending ? last_pending : last;
        updates_done <= '0;
      end else if (finish) begin
        running <= 1'b0;
      end
      if (update_go) begin
        updates_done <= updates_done + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      busy <= slot_init || (init_active && !init_finish) || start || start_pending || (running && !finish);
      done <= finish && !slot_init;
      if (finish && !slot_init) begin
        pass <= finish_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init) begin
      update_total <= '0;
      backoff_total <= '0;
      backoff_used <= 1'b0;
    end else begin
      if (update_go) begin
        update_total <= update_total + 1'b1;
      end
      if (backoff_go) begin
        backoff_total <= backoff_total + 1'b1;
        backoff_used <= 1'b1;
      end
    end
  end

  assign update_count = 16'(update_total);
  assign backoff_steps = 16'(backoff_total);

  // EFFECTIVE LIMITS
  // Bit-serial square root, two radicand bits a step. Each PA keeps isqrt(limit) - 8, or 0 where
  // the root is 8 or less, and its square is Leff.
  logic [LIMIT_W-1:0] radicand;
  logic [16:0] remainder;
  logic [ROOT_W-1:0] root;
  logic [18:0] remainder_shifted;
  logic [19:0] trial_difference;
  logic [ROOT_W-1:0] limit_root [ANTENNAS];

  assign remainder_shifted = {remainder, radicand[LIMIT_W-1:LIMIT_W-2]};
  assign trial_difference = {1'b0, remainder_shifted} - {2'b00, root, 2'b01};

  always_ff @(posedge data_clk) begin
    if (init_step == 5'd0) begin
      radicand <= limit[init_pa];
      remainder <= '0;
      root <= '0;
    end else if (init_step <= 5'd16) begin
      radicand <= radicand << 2;
      root <= {root[14:0], !trial_difference[19]};
      remainder <= trial_difference[19] ? remainder_shifted[16:0] : trial_difference[16:0];
    end
  end

  // The roots are written in PA order and shifted in at the top, so PA a ends in limit_root[a].
  assign root_write = init_active && init_step == 5'(INIT_LAST_STEP);

  always_ff @(posedge root_clk) begin
    for (int pa = 0; pa < ANTENNAS - 1; pa++) begin
      limit_root[pa] <= limit_root[pa+1];
    end
    limit_root[ANTENNAS-1] <= root > ROOT_W'(8) ? root - ROOT_W'(8) : '0;
  end

  // BANK READS
  // An evaluation reads every address twice, once for each half, eight layers at a time. An
  // update then reads the worst PA's eight layers again.
  logic [PA_W-1:0] best_index;
  logic [SLOT_W+1+LAYER_W-1:0] read_count;      // slot, half, layer

  assign bal_raddr = {read_count[6:4], read_count[2:0]};
  assign reread_last = bal_re && issue_reread && read_count[2:0] == '1;

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init) begin
      bal_re <= 1'b0;
      read_count <= '0;
      issue_reread <= 1'b0;
    end else if (eval_go) begin
      bal_re <= 1'b1;
      read_count <= '0;
      issue_reread <= 1'b0;
    end else if (reread_go) begin
      bal_re <= 1'b1;
      read_count <= {best_index[SLOT_W-1:0], best_index[PA_W-1], 3'd0};
      issue_reread <= 1'b1;
    end else if (bal_re) begin
      bal_re <= read_count != '1;
      read_count <= read_count + 1'b1;
    end
  end

  // READ PIPELINE TAGS
  tag_t tag [1:5];

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init) begin
      for (int stage = 1; stage <= 5; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      tag[1] <= '{valid: bal_re, reread: issue_reread, half: read_count[3], slot: read_count[6:4], layer: read_count[2:0]};
      for (int stage = 2; stage <= 5; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  // POWER TERMS
  // Multiplier m takes bank m of the half, so PA {half, m, slot} of every read. The layer's scale
  // shifts its gain square before the Booth digits are taken, so the term is g^2 S 2^(2e).
  logic [LAYERS-1:0][SQUARE_W-1:0] gain_square;
  logic [LAYERS-1:0][TERM_W-1:0] scaled_square;
  logic [TERM_DIGITS-1:0] recoded_plus_one;
  logic [TERM_DIGITS-1:0] recoded_minus_one;
  logic [TERM_DIGITS-1:0] recoded_plus_two;
  logic [TERM_DIGITS-1:0] recoded_minus_two;
  logic [SUM_W-1:0] acc_sum [MULTIPLIERS];
  logic [SUM_W-1:0] acc_carry [MULTIPLIERS];
  logic [SUM_W-1:0] hold_sum;                   // second multiplier's sum, for its judgement
  logic [SUM_W-1:0] hold_carry;

  for (genvar l = 0; l < LAYERS; l++) begin : g_scaled_square
    assign scaled_square[l] = TERM_W'(gain_square[l]) << {scale[l], 1'b0};
  end

  olkhon_booth_recode #(
    .MULTIPLIER_W(TERM_W)
  ) u_square_recode (
    .multiplier(scaled_square[tag[2].layer]),
    .plus_one(recoded_plus_one),
    .minus_one(recoded_minus_one),
    .plus_two(recoded_plus_two),
    .minus_two(recoded_minus_two)
  );

  assign hold_load = tag[5].valid && !tag[5].reread && tag[5].layer == '1;

  // Each multiplier keeps its own copy of the digits, which fan out to a whole row each.
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    logic [TERM_DIGITS-1:0] digit_plus_one;
    logic [TERM_DIGITS-1:0] digit_minus_one;
    logic [TERM_DIGITS-1:0] digit_plus_two;
    logic [TERM_DIGITS-1:0] digit_minus_two;
    logic [POWER_W-1:0] power;
    logic [SUM_W-1:0] product_sum;
    logic [SUM_W-1:0] product_carry;
    logic [SUM_W-1:0] term_sum;
    logic [SUM_W-1:0] term_carry;
    logic [SUM_W-1:0] addend;
    logic [SUM_W-1:0] feedback;
    logic [SUM_W-1:0] partial_sum;
    logic [SUM_W-1:0] partial_carry;
    logic [SUM_W-1:0] sum_q;
    logic [SUM_W-1:0] carry_q;

    olkhon_multiply_add #(
      .DIGITS(TERM_DIGITS),
      .MULTIPLICAND_W(POWER_W),
      .MULTIPLICAND_SIGNED(1'b0),
      .WIDTH(SUM_W),
      .ADDENDS(0)
    ) u_term (
      .plus_one(digit_plus_one),
      .minus_one(digit_minus_one),
      .plus_two(digit_plus_two),
      .minus_two(digit_minus_two),
      .multiplicand(power),
      .addend_a('0),
      .addend_b('0),
      .sum(product_sum),
      .carry(product_carry)
    );

    // Layer 0 starts the PA's sum E afresh, and a worst-PA term stands alone.
    assign addend = (tag[4].reread || tag[4].layer == '0) ? '0 : sum_q;
    assign feedback = (tag[4].reread || tag[4].layer == '0) ? '0 : carry_q;

    assign partial_sum = term_sum ^ term_carry ^ addend;
    assign partial_carry = {(term_sum[SUM_W-2:0] & term_carry[SUM_W-2:0]) | (term_sum[SUM_W-2:0] & addend[SUM_W-2:0]) | (term_carry[SUM_W-2:0] & addend[SUM_W-2:0]), 1'b0};

    always_ff @(posedge data_clk) begin
      digit_plus_one <= recoded_plus_one;
      digit_minus_one <= recoded_minus_one;
      digit_plus_two <= recoded_plus_two;
      digit_minus_two <= recoded_minus_two;
      power <= bank_rdata[{tag[2].half, 1'(m)}][POWER_W-1:0];
    end

    always_ff @(posedge data_clk) begin
      term_sum <= product_sum;
      term_carry <= product_carry;
      sum_q <= partial_sum ^ partial_carry ^ feedback;
      carry_q <= {(partial_sum[SUM_W-2:0] & partial_carry[SUM_W-2:0]) | (partial_sum[SUM_W-2:0] & feedback[SUM_W-2:0]) | (partial_carry[SUM_W-2:0] & feedback[SUM_W-2:0]), 1'b0};
    end

    assign acc_sum[m] = sum_q;
    assign acc_carry[m] = carry_q;
  end

  always_ff @(posedge hold_clk) begin
    hold_sum <= acc_sum[1];
    hold_carry <= acc_carry[1];
  end

  // WORST PA
  // The two sums of a group are judged two cycles apart: the first straight from its accumulator
  // in the hold cycle, the second from the hold register. Each judgement forms E - Leff 2^30 in
  // one add and compares it in the next cycle, with Leff = root^2 from the gain squarer.
  logic judge_clk;
  logic best_clk;
  logic judge_first;
  logic judge_second;
  logic judge_load;
  logic [2:1] judge_pending;
  logic [2:1] judge_valid;
  logic [2:1] judge_last;
  logic [SUM_W-1:0] judge_sum;
  logic [SUM_W-1:0] judge_carry;
  logic [PA_W-1:0] judge_index;
  logic [SUM_W-1:0] judge_excess;
  logic [LIMIT_W-1:0] leff;
  logic [LIMIT_W+1:0] three_leff;
  logic judge_over;
  logic judge_big;
  logic judge_high_greater;
  logic judge_high_equal;
  logic judge_low_greater;
  logic judge_low_equal;
  logic judge_better;
  logic best_valid;
  logic [SUM_W-1:0] best_excess;

  assign judge_first = hold_load;
  assign judge_second = judge_pending[2];
  assign judge_load = judge_first || judge_second;

  olkhon_clock_gate u_judge_gate (
    .clk(clk),
    .en(judge_load || !rst_n),
    .scan_en(scan_en),
    .gclk(judge_clk)
  );

  olkhon_clock_gate u_best_gate (
    .clk(clk),
    .en(judge_better || !rst_n),
    .scan_en(scan_en),
    .gclk(best_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init) begin
      judge_pending <= '0;
      judge_valid <= '0;
      judge_last <= '0;
      decide <= 1'b0;
    end else begin
      judge_pending <= {judge_pending[1], judge_first};
      judge_valid <= {judge_valid[1], judge_load};
      judge_last <= {judge_last[1], judge_second && judge_index[PA_W-1] && judge_index[SLOT_W-1:0] == '1};
      decide <= judge_valid[2] && judge_last[2];
    end
  end

  // The second PA of a group differs from the first in its multiplier bit alone.
  assign judge_sum = judge_second ? hold_sum : acc_sum[0];
  assign judge_carry = judge_second ? hold_carry : acc_carry[0];

  always_ff @(posedge judge_clk) begin
    judge_index <= judge_second ? {judge_index[PA_W-1], 1'b1, judge_index[SLOT_W-1:0]} : {tag[5].half, 1'b0, tag[5].slot};
    judge_excess <= judge_sum + judge_carry - {HIGH_W'(leff), LOW_W'(0)};
  end

  // Over: E > Leff 2^30. Big: E > 4 Leff 2^30, that is excess > 3 Leff 2^30.
  assign three_leff = {2'b00, leff} + {1'b0, leff, 1'b0};

  always_ff @(posedge data_clk) begin
    judge_over <= !judge_excess[SUM_W-1] && judge_excess != '0;
    judge_big <= !judge_excess[SUM_W-1] && (judge_excess[SUM_W-1:LOW_W] > HIGH_W'(three_leff) || (judge_excess[SUM_W-1:LOW_W] == HIGH_W'(three_leff) && judge_excess[LOW_W-1:0] != '0));
    judge_high_greater <= judge_excess[SUM_W-1:LOW_W] > best_excess[SUM_W-1:LOW_W];
    judge_high_equal <= judge_excess[SUM_W-1:LOW_W] == best_excess[SUM_W-1:LOW_W];
    judge_low_greater <= judge_excess[LOW_W-1:0] > best_excess[LOW_W-1:0];
    judge_low_equal <= judge_excess[LOW_W-1:0] == best_excess[LOW_W-1:0];
  end

  // Only PAs that are over compete, so the excesses compared here are positive.
  assign judge_better = judge_valid[2] && judge_over && (!best_valid || judge_high_greater || (judge_high_equal && (judge_low_greater || (judge_low_equal && judge_index < best_index))));

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init || eval_go) begin
      best_valid <= 1'b0;
      any_big <= 1'b0;
    end else if (judge_valid[2]) begin
      best_valid <= best_valid || judge_better;
      any_big <= any_big || judge_big;
    end
  end

  // A layer at the rail holds the evaluation over. Its test runs only on the evaluation's own
  // reads, so it never meets the cycle that clears the flag.
  logic any_over_next;
  logic rail_hit;

  always_comb begin
    any_over_next = any_over;
    if (!rst_n || slot_init || eval_go) begin
      any_over_next = 1'b0;
    end else if (judge_valid[2]) begin
      any_over_next = any_over || judge_over;
    end
  end

  always_ff @(posedge clk) begin
    any_over <= any_over_next || rail_hit;
  end

  always_ff @(posedge best_clk) begin
    best_excess <= judge_excess;
    best_index <= judge_index;
  end

  // LAYER TEST AND GAIN STEP
  logic [GAIN_DIGITS-1:0] recoded_step_plus_one;
  logic [GAIN_DIGITS-1:0] recoded_step_minus_one;
  logic [GAIN_DIGITS-1:0] recoded_step_plus_two;
  logic [GAIN_DIGITS-1:0] recoded_step_minus_two;
  logic [GAIN_DIGITS-1:0] step_plus_one;
  logic [GAIN_DIGITS-1:0] step_minus_one;
  logic [GAIN_DIGITS-1:0] step_plus_two;
  logic [GAIN_DIGITS-1:0] step_minus_two;
  logic [GAIN_W-1:0] step_gain;
  logic [SQUARE_W-1:0] step_product_sum;
  logic [SQUARE_W-1:0] step_product_carry;
  logic [SQUARE_W-1:0] step_sum;
  logic [SQUARE_W-1:0] step_carry;
  logic [SQUARE_W-1:0] step_product;
  logic [SUM_W:0] test_difference;              // 8 g^2 S - E*
  logic test_positive;
  logic worst_multiplier;
  logic step_round_up;
  logic test_valid;
  logic [LAYER_W-1:0] test_layer;
  logic test_pass;                              // 8 g^2 S >= E* of an over PA, or at the rail
  logic test_select;
  logic [GAIN_W-1:0] step_quotient;
  logic step_carry_in;

  assign worst_multiplier = best_index[PA_W-2];

  olkhon_booth_recode #(
    .MULTIPLIER_W(GAIN_STEP_W)
  ) u_step_recode (
    .multiplier(gain_step),
    .plus_one(recoded_step_plus_one),
    .minus_one(recoded_step_minus_one),
    .plus_two(recoded_step_plus_two),
    .minus_two(recoded_step_minus_two)
  );

  always_ff @(posedge data_clk) begin
    step_plus_one <= recoded_step_plus_one;
    step_minus_one <= recoded_step_minus_one;
    step_plus_two <= recoded_step_plus_two;
    step_minus_two <= recoded_step_minus_two;
    step_gain <= gain[tag[4].layer];
  end

  olkhon_multiply_add #(
    .DIGITS(GAIN_DIGITS),
    .MULTIPLICAND_W(GAIN_W),
    .MULTIPLICAND_SIGNED(1'b0),
    .WIDTH(SQUARE_W),
    .ADDENDS(0)
  ) u_step (
    .plus_one(step_plus_one),
    .minus_one(step_minus_one),
    .plus_two(step_plus_two),
    .minus_two(step_minus_two),
    .multiplicand(step_gain),
    .addend_a('0),
    .addend_b('0),
    .sum(step_product_sum),
    .carry(step_product_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= tag[5].valid && tag[5].reread;
    end
    test_layer <= tag[5].layer;
  end

  // E* = excess + Leff 2^30 of the worst PA, whose Leff is squared again at the decision. The term
  // rows may wrap at 2^79, which the factor 8 pushes out of the 80 bits kept. Only the sign is
  // needed, and it waits a cycle for the gain step.
  assign test_difference = {acc_sum[worst_multiplier][SUM_W-3:0], 3'b000} + {acc_carry[worst_multiplier][SUM_W-3:0], 3'b000}
    - {best_excess[SUM_W-1], best_excess} - {(SUM_W + 1 - LOW_W)'(leff), LOW_W'(0)};
  assign step_product = step_sum + step_carry;
  assign step_round_up = step_product[15:0] > 16'h8000 || (step_product[15:0] == 16'h8000 && step_product[16]);

  always_ff @(posedge data_clk) begin
    test_positive <= !test_difference[SUM_W];
    step_sum <= step_product_sum;
    step_carry <= step_product_carry;
    test_pass <= test_select;
    step_quotient <= step_product[SQUARE_W-1:16];

    // g - max(1, q) becomes g + ~q + carry, with the carry 0 where q rounds up or is 0.
    step_carry_in <= !step_round_up && step_product[SQUARE_W-1:16] != '0;
  end

  // RAIL TEST
  // Each evaluation read tests its layer, so all eight are tested before the decision. The gains
  // are final by the first read, as the squares are by its second stage.
  olkhon_rail u_rail (
    .clk(clk),
    .stream_valid(stream_valid),
    .stream_first(stream_first),
    .stream_addr(stream_addr),
    .weight(weight),
    .eval_valid(tag[1].valid && !tag[1].reread),
    .eval_layer(tag[1].layer),
    .gain(gain),
    .scale(scale),
    .decide(decide),
    .best_valid(best_valid),
    .test_positive(test_positive),
    .test_layer(test_layer),
    .op_active(op_active),
    .op_layer(op_layer),
    .rail_hit(rail_hit),
    .test_select(test_select),
    .backoff_write(backoff_write)
  );

  // GAIN WRITE AND SQUARE
  // The squarer also gives Leff, of each judged PA and of the worst PA at an update. Gains are never
  // written in those cycles.
  logic gain_write_valid;
  logic [LAYER_W-1:0] gain_write_layer;
  op_t gain_write_op;
  logic [GAIN_W-1:0] gain_old;
  logic [GAIN_W-1:0] gain_new;
  logic [GAIN_W-1:0] gain_decrement;
  logic gain_carry_in;
  logic shrink_round_up;
  logic leff_request;
  logic [PA_W-1:0] leff_pa;
  logic [GAIN_W-1:0] square_operand;
  logic [GAIN_W-1:0] square_in;
  logic [SQUARE_W-1:0] square_product_sum;
  logic [SQUARE_W-1:0] square_product_carry;
  logic [SQUARE_W-1:0] square_sum;
  logic [SQUARE_W-1:0] square_carry;
  logic [SQUARE_W-1:0] square;
  logic [GAIN_DIGITS-1:0] recoded_gain_plus_one;
  logic [GAIN_DIGITS-1:0] recoded_gain_minus_one;
  logic [GAIN_DIGITS-1:0] recoded_gain_plus_two;
  logic [GAIN_DIGITS-1:0] recoded_gain_minus_two;
  logic [GAIN_DIGITS-1:0] square_plus_one;
  logic [GAIN_DIGITS-1:0] square_minus_one;
  logic [GAIN_DIGITS-1:0] square_plus_two;
  logic [GAIN_DIGITS-1:0] square_minus_two;
  logic [2:1] square_valid;
  logic [2:1] leff_valid;
  logic [LAYER_W-1:0] square_layer [1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_active <= 1'b0;
      op_layer <= '0;
      op_kind <= OP_LOAD;
      gain_write_valid <= 1'b0;
      gain_write_layer <= '0;
      gain_write_op <= OP_LOAD;
    end else if (slot_init || backoff_go) begin
      op_active <= 1'b1;
      op_layer <= 3'd1;
      op_kind <= slot_init ? OP_LOAD : (any_big ? OP_HALVE : OP_SHRINK);
      gain_write_valid <= slot_init || backoff_write;
      gain_write_layer <= '0;
      gain_write_op <= slot_init ? OP_LOAD : (any_big ? OP_HALVE : OP_SHRINK);
    end else if (op_active) begin
      op_active <= op_layer != '1;
      op_layer <= op_layer + 1'b1;
      gain_write_valid <= op_kind == OP_LOAD || backoff_write;
      gain_write_layer <= op_layer;
      gain_write_op <= op_kind;
    end else begin
      gain_write_valid <= test_valid;
      gain_write_layer <= test_layer;
      gain_write_op <= OP_UPDATE;
    end
  end

  assign gain_old = gain[gain_write_layer];
  assign shrink_round_up = gain_old[3:0] > 4'd8 || (gain_old[3:0] == 4'd8 && gain_old[4]);
  assign gain_decrement = gain_write_op == OP_UPDATE ? step_quotient : {4'b0000, gain_old[GAIN_W-1:4]};
  assign gain_carry_in = gain_write_op == OP_UPDATE ? step_carry_in : (!shrink_round_up && gain_old[GAIN_W-1:4] != '0);

  always_comb begin
    case (gain_write_op)
      OP_LOAD: gain_new = gain_init[gain_write_layer];
      OP_HALVE: gain_new = {1'b0, gain_old[GAIN_W-1:1]} + GAIN_W'(gain_old[1] && gain_old[0]);
      OP_UPDATE: gain_new = (test_pass && gain_old != '0) ? gain_old + ~gain_decrement + GAIN_W'(gain_carry_in) : gain_old;
      default: gain_new = gain_old != '0 ? gain_old + ~gain_decrement + GAIN_W'(gain_carry_in) : '0;
    endcase
  end

  // A square takes three cycles, so the first PA of a group is asked for when its last layer is in
  // stage 2, the second when it is in stage 4, and the worst PA at the decision of an update.
  always_comb begin
    leff_request = 1'b1;
    if (tag[2].valid && !tag[2].reread && tag[2].layer == '1) begin
      leff_pa = {tag[2].half, 1'b0, tag[2].slot};
    end else if (tag[4].valid && !tag[4].reread && tag[4].layer == '1) begin
      leff_pa = {tag[4].half, 1'b1, tag[4].slot};
    end else begin
      leff_pa = best_index;
      leff_request = update_go;
    end
  end

  assign square_operand = leff_request ? limit_root[leff_pa] : gain_new;

  olkhon_booth_recode #(
    .MULTIPLIER_W(GAIN_W)
  ) u_gain_recode (
    .multiplier(square_operand),
    .plus_one(recoded_gain_plus_one),
    .minus_one(recoded_gain_minus_one),
    .plus_two(recoded_gain_plus_two),
    .minus_two(recoded_gain_minus_two)
  );

  olkhon_multiply_add #(
    .DIGITS(GAIN_DIGITS),
    .MULTIPLICAND_W(GAIN_W),
    .MULTIPLICAND_SIGNED(1'b0),
    .WIDTH(SQUARE_W),
    .ADDENDS(0)
  ) u_square (
    .plus_one(square_plus_one),
    .minus_one(square_minus_one),
    .plus_two(square_plus_two),
    .minus_two(square_minus_two),
    .multiplicand(square_in),
    .addend_a('0),
    .addend_b('0),
    .sum(square_product_sum),
    .carry(square_product_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init) begin
      square_valid <= '0;
      leff_valid <= '0;
    end else begin
      square_valid <= {square_valid[1], gain_write_valid};
      leff_valid <= {leff_valid[1], leff_request};
    end
    square_layer[1] <= gain_write_layer;
    square_layer[2] <= square_layer[1];
  end

  assign square = square_sum + square_carry;
  assign leff_load = leff_valid[2];

  // Each layer's gain and square have their own clock gate in place of a load multiplexer.
  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    logic gain_clk;
    logic square_clk;

    olkhon_clock_gate u_gain_gate (
      .clk(clk),
      .en((gain_write_valid && gain_write_layer == LAYER_W'(l)) || !rst_n),
      .scan_en(scan_en),
      .gclk(gain_clk)
    );

    olkhon_clock_gate u_square_gate (
      .clk(clk),
      .en((square_valid[2] && square_layer[2] == LAYER_W'(l)) || !rst_n),
      .scan_en(scan_en),
      .gclk(square_clk)
    );

    always_ff @(posedge gain_clk) begin
      gain[l] <= gain_new;
    end

    always_ff @(posedge square_clk) begin
      gain_square[l] <= square;
    end
  end

  always_ff @(posedge data_clk) begin
    square_in <= square_operand;
    square_plus_one <= recoded_gain_plus_one;
    square_minus_one <= recoded_gain_minus_one;
    square_plus_two <= recoded_gain_plus_two;
    square_minus_two <= recoded_gain_minus_two;
    square_sum <= square_product_sum;
    square_carry <= square_product_carry;
  end

  always_ff @(posedge leff_clk) begin
    leff <= square;
  end

`ifndef SYNTHESIS
  // The next evaluation starts before the last squares are written; its first reads must find them.
  logic [LAYERS-1:0] square_stale;

  always_ff @(posedge clk) begin
    if (!rst_pin_n || !rst_n) begin
      square_stale <= '0;
    end else begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (gain_write_valid && gain_write_layer == LAYER_W'(layer)) begin
          square_stale[layer] <= 1'b1;
        end else if (square_valid[2] && square_layer[2] == LAYER_W'(layer)) begin
          square_stale[layer] <= 1'b0;
        end
      end
      if (tag[2].valid) begin
        assert (!square_stale[tag[2].layer]);
      end
      if (gain_write_valid) begin
        assert (!(test_valid && op_active));
        assert (!leff_request);
      end
      // A slot_init that cuts an evaluation can meet a rail pulse; decide is cleared with it, so the
      // flag it sets is never read before the next launch clears it.
      if (rail_hit) begin
        assert (!eval_go);
      end
    end
  end
`endif

endmodule
