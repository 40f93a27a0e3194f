// Balancing controller: effective PA limits, power evaluations, gain updates and back-off.
module olkhon_balance
  import olkhon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic slot_init,
  input  logic [ANTENNAS-1:0][LIMIT_W-1:0] limit,
  input  logic [LAYERS-1:0][GAIN_W-1:0] gain_init,
  input  logic [GAIN_STEP_W-1:0] gain_step,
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
  output logic busy
);

  localparam int POWER_W = 36;                  // S is at most 2^35, bits 39 to 36 stay zero
  localparam int SUM_W = 72;                    // E - Leff 2^30, signed
  localparam int HALF_W = SUM_W / 2;
  localparam int HIGH_W = SUM_W - 30;           // bits of E above 2^30
  localparam int SQUARE_W = 2 * GAIN_W;
  localparam int SQUARE_DIGITS = SQUARE_W / 2 + 1;
  localparam int GAIN_DIGITS = GAIN_W / 2 + 1;
  localparam int SLOT_W = 3;
  localparam int LAYER_W = 3;
  localparam int PA_W = 5;
  localparam int UPDATES = 8;

  typedef enum logic [1:0] {
    OP_LOAD = 2'd0,
    OP_UPDATE = 2'd1,
    OP_HALVE = 2'd2,
    OP_SHRINK = 2'd3
  } op_t;

  typedef struct packed {
    logic valid;
    logic reread;                               // worst PA's terms, else evaluation
    logic [SLOT_W-1:0] slot;
    logic [LAYER_W-1:0] layer;
  } tag_t;

  // CLOCK GATES
  logic data_clk;
  logic leff_clk;
  logic hold_clk;
  logic init_active;
  logic leff_write;
  logic hold_load;

  olkhon_clock_gate u_data_gate (
    .clk(clk),
    .en(busy || !rst_n),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  olkhon_clock_gate u_leff_gate (
    .clk(clk),
    .en(leff_write || !rst_n),
    .scan_en(scan_en),
    .gclk(leff_clk)
  );

  olkhon_clock_gate u_hold_gate (
    .clk(clk),
    .en(hold_load || !rst_n),
    .scan_en(scan_en),
    .gclk(hold_clk)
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
  logic backoff_eval;
  logic eval_go;
  logic reread_go;
  logic reread_last;
  logic issue_reread;
  logic op_active;
  logic [LAYER_W-1:0] op_layer;
  op_t op_kind;

  assign init_finish = init_active && init_step == 5'd18 && init_pa == PA_W'(ANTENNAS - 1);
  assign launch = !slot_init && !running && !init_active && (start || start_pending);
  assign finish = decide && (!any_over || (updates_done == 4'(UPDATES) && !last_resolve));
  assign finish_pass = !any_over;
  assign update_go = decide && any_over && updates_done != 4'(UPDATES);
  assign backoff_go = decide && any_over && updates_done == 4'(UPDATES) && last_resolve;
  assign reread_go = update_go;
  assign reread_last = bal_re && issue_reread && bal_raddr[LAYER_W-1:0] == '1;
  assign eval_go = launch || reread_last || backoff_eval;

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init) begin
      init_active <= rst_n;
      init_pa <= '0;
      init_step <= '0;
    end else if (init_active) begin
      if (init_step == 5'd18) begin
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
      update_count <= '0;
      backoff_steps <= '0;
      backoff_used <= 1'b0;
    end else begin
      if (update_go) begin
        update_count <= update_count + 1'b1;
      end
      if (backoff_go) begin
        backoff_steps <= backoff_steps + 1'b1;
        backoff_used <= 1'b1;
      end
    end
  end

  // EFFECTIVE LIMITS
  // Bit-serial square root, two radicand bits a step; then (root - 8)^2 = limit - remainder - 16 root + 64.
  logic [LIMIT_W-1:0] radicand;
  logic [16:0] remainder;
  logic [15:0] root;
  logic [18:0] remainder_shifted;
  logic [19:0] trial_difference;
  logic [20:0] offset;
  logic [LIMIT_W-1:0] leff [ANTENNAS];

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
    offset <= 21'(remainder) + {1'b0, root, 4'b0000} - 21'd64;
  end

  // The limits are converted in PA order and shifted in at the top, so PA a ends in leff[a].
  assign leff_write = init_active && init_step == 5'd18;

  always_ff @(posedge leff_clk) begin
    for (int pa = 0; pa < ANTENNAS - 1; pa++) begin
      leff[pa] <= leff[pa+1];
    end
    leff[ANTENNAS-1] <= root > 16'd8 ? limit[init_pa] - LIMIT_W'(offset) : '0;
  end

  // BANK READS
  // An evaluation reads all 64 addresses; an update then reads the worst PA's eight layers again.
  logic [PA_W-1:0] best_index;

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init) begin
      bal_re <= 1'b0;
      bal_raddr <= '0;
      issue_reread <= 1'b0;
    end else if (eval_go) begin
      bal_re <= 1'b1;
      bal_raddr <= '0;
      issue_reread <= 1'b0;
    end else if (reread_go) begin
      bal_re <= 1'b1;
      bal_raddr <= {best_index[SLOT_W-1:0], 3'd0};
      issue_reread <= 1'b1;
    end else if (bal_re) begin
      bal_re <= bal_raddr != '1;
      bal_raddr <= bal_raddr + 1'b1;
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
      tag[1] <= '{valid: bal_re, reread: issue_reread, slot: bal_raddr[5:3], layer: bal_raddr[2:0]};
      for (int stage = 2; stage <= 5; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  // POWER TERMS
  logic [LAYERS-1:0][SQUARE_W-1:0] gain_square;
  logic [SQUARE_DIGITS-1:0] recoded_plus_one;
  logic [SQUARE_DIGITS-1:0] recoded_minus_one;
  logic [SQUARE_DIGITS-1:0] recoded_plus_two;
  logic [SQUARE_DIGITS-1:0] recoded_minus_two;
  logic [BANKS-1:0][POWER_W-1:0] power;
  logic [SUM_W-1:0] acc_sum [BANKS];
  logic [SUM_W-1:0] acc_carry [BANKS];
  logic [SUM_W-1:0] hold_sum [BANKS];
  logic [SUM_W-1:0] hold_carry [BANKS];
  logic [SUM_W-1:0] test_offset;                // floor(-E*/8) of the worst PA

  olkhon_booth_recode #(
    .MULTIPLIER_W(SQUARE_W)
  ) u_square_recode (
    .multiplier(gain_square[tag[2].layer]),
    .plus_one(recoded_plus_one),
    .minus_one(recoded_minus_one),
    .plus_two(recoded_plus_two),
    .minus_two(recoded_minus_two)
  );

  assign hold_load = tag[5].valid && !tag[5].reread && tag[5].layer == '1;

  always_ff @(posedge data_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      power[bank] <= bank_rdata[bank][POWER_W-1:0];
    end
  end

  // Each bank keeps its own copy of the digits, which fan out to a whole row each.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [SQUARE_DIGITS-1:0] digit_plus_one;
    logic [SQUARE_DIGITS-1:0] digit_minus_one;
    logic [SQUARE_DIGITS-1:0] digit_plus_two;
    logic [SQUARE_DIGITS-1:0] digit_minus_two;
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
    logic [SUM_W-1:0] hold_sum_q;
    logic [SUM_W-1:0] hold_carry_q;
    logic [LIMIT_W-1:0] pa_leff;

    olkhon_multiply_add #(
      .DIGITS(SQUARE_DIGITS),
      .MULTIPLICAND_W(POWER_W),
      .MULTIPLICAND_SIGNED(1'b0),
      .WIDTH(SUM_W),
      .ADDENDS(0)
    ) u_term (
      .plus_one(digit_plus_one),
      .minus_one(digit_minus_one),
      .plus_two(digit_plus_two),
      .minus_two(digit_minus_two),
      .multiplicand(power[bank]),
      .addend_a('0),
      .addend_b('0),
      .sum(product_sum),
      .carry(product_carry)
    );

    // Layer 0 starts the PA's sum at -Leff 2^30 (the complement here, its one in the carry row).
    // A worst-PA term starts at floor(-E*/8), so its sign alone answers 8 g^2 S >= E*.
    assign pa_leff = leff[{2'(bank), tag[4].slot}];
    assign addend = tag[4].reread ? test_offset : (tag[4].layer == '0 ? {10'h3FF, ~pa_leff, 30'h3FFF_FFFF} : sum_q);
    assign feedback = tag[4].reread ? '0 : (tag[4].layer == '0 ? SUM_W'(1) : carry_q);

    assign partial_sum = term_sum ^ term_carry ^ addend;
    assign partial_carry = {(term_sum[SUM_W-2:0] & term_carry[SUM_W-2:0]) | (term_sum[SUM_W-2:0] & addend[SUM_W-2:0]) | (term_carry[SUM_W-2:0] & addend[SUM_W-2:0]), 1'b0};

    always_ff @(posedge data_clk) begin
      digit_plus_one <= recoded_plus_one;
      digit_minus_one <= recoded_minus_one;
      digit_plus_two <= recoded_plus_two;
      digit_minus_two <= recoded_minus_two;
    end

    always_ff @(posedge data_clk) begin
      term_sum <= product_sum;
      term_carry <= product_carry;
      sum_q <= partial_sum ^ partial_carry ^ feedback;
      carry_q <= {(partial_sum[SUM_W-2:0] & partial_carry[SUM_W-2:0]) | (partial_sum[SUM_W-2:0] & feedback[SUM_W-2:0]) | (partial_carry[SUM_W-2:0] & feedback[SUM_W-2:0]), 1'b0};
    end

    always_ff @(posedge hold_clk) begin
      hold_sum_q <= sum_q;
      hold_carry_q <= carry_q;
    end

    assign acc_sum[bank] = sum_q;
    assign acc_carry[bank] = carry_q;
    assign hold_sum[bank] = hold_sum_q;
    assign hold_carry[bank] = hold_carry_q;
  end

  // WORST PA
  // The four sums of a slot are judged one every two cycles, with each add and compare split in two.
  logic judge_active;
  logic [2:0] judge_count;
  logic [SLOT_W-1:0] judge_slot;
  logic [1:0] judge_bank;
  logic [3:1] judge_valid;
  logic [3:1] judge_last;
  logic [PA_W-1:0] judge_index [1:3];
  logic [HALF_W:0] judge_low;
  logic [HALF_W-1:0] judge_sum_high;
  logic [HALF_W-1:0] judge_carry_high;
  logic [LIMIT_W-1:0] judge_leff [1:3];
  logic [SUM_W-1:0] judge_excess [2:3];
  logic [LIMIT_W+1:0] judge_three_leff;
  logic judge_over;
  logic judge_big;
  logic judge_high_greater;
  logic judge_high_equal;
  logic judge_low_greater;
  logic judge_low_equal;
  logic judge_better;
  logic best_valid;
  logic [SUM_W-1:0] best_excess;
  logic [LIMIT_W-1:0] best_leff;

  assign judge_bank = judge_count[2:1];

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init) begin
      judge_active <= 1'b0;
      judge_count <= '0;
      judge_slot <= '0;
      judge_valid <= '0;
      judge_last <= '0;
      decide <= 1'b0;
    end else begin
      if (hold_load) begin
        judge_active <= 1'b1;
        judge_count <= '0;
        judge_slot <= tag[5].slot;
      end else if (judge_active) begin
        judge_active <= judge_count != 3'd7;
        judge_count <= judge_count + 1'b1;
      end
      judge_valid <= {judge_valid[2:1], judge_active && !judge_count[0]};
      judge_last <= {judge_last[2:1], judge_slot == '1 && judge_bank == 2'd3};
      decide <= judge_valid[3] && judge_last[3];
    end
  end

  always_ff @(posedge data_clk) begin
    judge_index[1] <= {judge_bank, judge_slot};
    judge_index[2] <= judge_index[1];
    judge_index[3] <= judge_index[2];
    judge_low <= {1'b0, hold_sum[judge_bank][HALF_W-1:0]} + {1'b0, hold_carry[judge_bank][HALF_W-1:0]};
    judge_sum_high <= hold_sum[judge_bank][SUM_W-1:HALF_W];
    judge_carry_high <= hold_carry[judge_bank][SUM_W-1:HALF_W];
    judge_leff[1] <= leff[{judge_bank, judge_slot}];
    judge_excess[2] <= {judge_sum_high + judge_carry_high + HALF_W'(judge_low[HALF_W]), judge_low[HALF_W-1:0]};
    judge_leff[2] <= judge_leff[1];
    judge_three_leff <= {2'b00, judge_leff[1]} + {1'b0, judge_leff[1], 1'b0};
    judge_excess[3] <= judge_excess[2];
    judge_leff[3] <= judge_leff[2];

    // Over: E > Leff 2^30. Big: E > 4 Leff 2^30, that is excess > 3 Leff 2^30.
    judge_over <= !judge_excess[2][SUM_W-1] && judge_excess[2] != '0;
    judge_big <= !judge_excess[2][SUM_W-1] && ({1'b0, judge_excess[2][SUM_W-2:30]} > HIGH_W'(judge_three_leff) || ({1'b0, judge_excess[2][SUM_W-2:30]} == HIGH_W'(judge_three_leff) && judge_excess[2][29:0] != '0));
    judge_high_greater <= judge_excess[2][SUM_W-1:30] > best_excess[SUM_W-1:30];
    judge_high_equal <= judge_excess[2][SUM_W-1:30] == best_excess[SUM_W-1:30];
    judge_low_greater <= judge_excess[2][29:0] > best_excess[29:0];
    judge_low_equal <= judge_excess[2][29:0] == best_excess[29:0];
  end

  // Only PAs that are over compete, so the excesses compared here are positive.
  assign judge_better = judge_valid[3] && judge_over && (!best_valid || judge_high_greater || (judge_high_equal && (judge_low_greater || (judge_low_equal && judge_index[3] < best_index))));

  always_ff @(posedge clk) begin
    if (!rst_n || slot_init || eval_go) begin
      best_valid <= 1'b0;
      any_over <= 1'b0;
      any_big <= 1'b0;
    end else if (judge_valid[3]) begin
      best_valid <= best_valid || judge_better;
      any_over <= any_over || judge_over;
      any_big <= any_big || judge_big;
    end
  end

  always_ff @(posedge data_clk) begin
    if (judge_better) begin
      best_excess <= judge_excess[3];
      best_leff <= judge_leff[3];
      best_index <= judge_index[3];
    end
  end

  // UPDATE THRESHOLD
  // -E* = {~E_high + (E_low == 0), -E_low}, with E* = excess + Leff 2^30 and E_low the bits below 2^30.
  logic [HIGH_W-1:0] worst_high;
  logic worst_low_zero;
  logic [29:0] worst_low_negated;
  logic [SUM_W-1:0] worst_negated;

  assign worst_negated = {~worst_high + HIGH_W'(worst_low_zero), worst_low_negated};

  always_ff @(posedge data_clk) begin
    worst_high <= best_excess[SUM_W-1:30] + HIGH_W'(best_leff);
    worst_low_zero <= best_excess[29:0] == '0;
    worst_low_negated <= -best_excess[29:0];
    test_offset <= $signed(worst_negated) >>> 3;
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
  logic [HALF_W:0] test_low;
  logic [HALF_W-1:0] test_sum_high;
  logic [HALF_W-1:0] test_carry_high;
  logic [HALF_W-1:0] test_high;
  logic [1:0] worst_bank;
  logic step_round_up;
  logic test_valid;
  logic [LAYER_W-1:0] test_layer;
  logic test_pass;                              // 8 g^2 S >= E*
  logic [GAIN_W-1:0] step_quotient;
  logic step_carry_in;

  assign worst_bank = best_index[PA_W-1:PA_W-2];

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

  assign test_high = test_sum_high + test_carry_high + HALF_W'(test_low[HALF_W]);
  assign step_product = step_sum + step_carry;
  assign step_round_up = step_product[15:0] > 16'h8000 || (step_product[15:0] == 16'h8000 && step_product[16]);

  always_ff @(posedge data_clk) begin
    test_low <= {1'b0, acc_sum[worst_bank][HALF_W-1:0]} + {1'b0, acc_carry[worst_bank][HALF_W-1:0]};
    test_sum_high <= acc_sum[worst_bank][SUM_W-1:HALF_W];
    test_carry_high <= acc_carry[worst_bank][SUM_W-1:HALF_W];
    step_sum <= step_product_sum;
    step_carry <= step_product_carry;
    test_pass <= !test_high[HALF_W-1];
    step_quotient <= step_product[SQUARE_W-1:16];

    // g - max(1, q) becomes g + ~q + carry, with the carry 0 where q rounds up or is 0.
    step_carry_in <= !step_round_up && step_product[SQUARE_W-1:16] != '0;
  end

  // GAIN WRITE AND SQUARE
  logic gain_write_valid;
  logic [LAYER_W-1:0] gain_write_layer;
  op_t gain_write_op;
  logic [GAIN_W-1:0] gain_old;
  logic [GAIN_W-1:0] gain_new;
  logic [GAIN_W-1:0] gain_decrement;
  logic gain_carry_in;
  logic shrink_round_up;
  logic [GAIN_W-1:0] square_in;
  logic [SQUARE_W-1:0] square_product_sum;
  logic [SQUARE_W-1:0] square_product_carry;
  logic [SQUARE_W-1:0] square_sum;
  logic [SQUARE_W-1:0] square_carry;
  logic [GAIN_DIGITS-1:0] recoded_gain_plus_one;
  logic [GAIN_DIGITS-1:0] recoded_gain_minus_one;
  logic [GAIN_DIGITS-1:0] recoded_gain_plus_two;
  logic [GAIN_DIGITS-1:0] recoded_gain_minus_two;
  logic [GAIN_DIGITS-1:0] square_plus_one;
  logic [GAIN_DIGITS-1:0] square_minus_one;
  logic [GAIN_DIGITS-1:0] square_plus_two;
  logic [GAIN_DIGITS-1:0] square_minus_two;
  logic [2:1] square_valid;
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
      gain_write_valid <= 1'b1;
      gain_write_layer <= '0;
      gain_write_op <= slot_init ? OP_LOAD : (any_big ? OP_HALVE : OP_SHRINK);
    end else if (op_active) begin
      op_active <= op_layer != '1;
      op_layer <= op_layer + 1'b1;
      gain_write_valid <= 1'b1;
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

  olkhon_booth_recode #(
    .MULTIPLIER_W(GAIN_W)
  ) u_gain_recode (
    .multiplier(gain_new),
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
    end else begin
      square_valid <= {square_valid[1], gain_write_valid};
    end
    square_layer[1] <= gain_write_layer;
    square_layer[2] <= square_layer[1];
  end

  always_ff @(posedge data_clk) begin
    if (gain_write_valid) begin
      gain[gain_write_layer] <= gain_new;
    end
    square_in <= gain_new;
    square_plus_one <= recoded_gain_plus_one;
    square_minus_one <= recoded_gain_minus_one;
    square_plus_two <= recoded_gain_plus_two;
    square_minus_two <= recoded_gain_minus_two;
    square_sum <= square_product_sum;
    square_carry <= square_product_carry;
    if (square_valid[2]) begin
      gain_square[square_layer[2]] <= square_sum + square_carry;
    end
  end

`ifndef SYNTHESIS
  // The next evaluation starts before the last squares are written; its first reads must find them.
  logic [LAYERS-1:0] square_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
      end
    end
  end
`endif

endmodule
