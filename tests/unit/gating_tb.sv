// Clock-gate enables and resets of the store wrappers, the factor unit, the solve array and the sequencer.
module gating_tb;

  import olkhon_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam logic [1:0] SOLVE_RUN = 2'd2;

  logic clk = 1'b0;
  int errors = 0;

  always #0.5 clk = !clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %t %s", $realtime, message);
    end
  endtask

  // STORE WRAPPERS
  logic gram_done_flag;
  logic channel_done_flag;
  int gram_errors;
  int channel_errors;

  gating_ram_bench #(.CHANNEL(1'b0)) u_gram_bench (
    .clk(clk),
    .done(gram_done_flag),
    .errors(gram_errors)
  );

  gating_ram_bench #(.CHANNEL(1'b1)) u_channel_bench (
    .clk(clk),
    .done(channel_done_flag),
    .errors(channel_errors)
  );

  // SOLVE ARRAY
  logic solve_rst_n = 1'b0;
  logic solve_start = 1'b0;
  logic solve_done;
  logic solve_busy;
  logic [15:0] solve_window;
  logic solve_clamp;
  logic solve_weight_sat;
  logic [1:0] fs_full = 2'b00;
  logic [1:0] fs_release;
  logic fs_rd_en;
  logic fs_rd_buf;
  logic [5:0] fs_rd_step;
  logic [47:0] fs_rd_data = '0;
  logic [1:0] chan_ce;
  logic [1:0][7:0] chan_addr;
  logic [1:0][255:0] chan_rdata = '0;
  logic [1:0] wgt_we;
  logic [1:0][7:0] wgt_addr;
  logic [1:0][255:0] wgt_wdata;
  logic [LANES-1:0] pw_valid;
  logic [LANES-1:0] pw_first;
  logic [LANES-1:0][5:0] pw_addr;
  logic [LANES-1:0][31:0] pw_data;

  olkhon_solve u_solve (
    .clk(clk),
    .rst_n(solve_rst_n),
    .rst_pin_n(solve_rst_n),
    .scan_en(1'b0),
    .start(solve_start),
    .done(solve_done),
    .busy(solve_busy),
    .window_cycles(solve_window),
    .clamp_seen(solve_clamp),
    .weight_sat(solve_weight_sat),
    .scale('0),
    .need(),
    .fs_full(fs_full),
    .fs_clamp(2'b00),
    .fs_release(fs_release),
    .fs_rd_en(fs_rd_en),
    .fs_rd_buf(fs_rd_buf),
    .fs_rd_step(fs_rd_step),
    .fs_rd_data(fs_rd_data),
    .chan_ce(chan_ce),
    .chan_addr(chan_addr),
    .chan_rdata(chan_rdata),
    .wgt_we(wgt_we),
    .wgt_addr(wgt_addr),
    .wgt_wdata(wgt_wdata),
    .pw_valid(pw_valid),
    .pw_first(pw_first),
    .pw_addr(pw_addr),
    .pw_data(pw_data)
  );

  // Factor words and channel words are random, since only control is checked here.
  always @(negedge clk) begin
    fs_rd_data <= {$urandom, $urandom};
    for (int macro = 0; macro < 2; macro++) begin
      for (int word = 0; word < 8; word++) begin
        chan_rdata[macro][32 * word +: 32] <= $urandom;
      end
    end
  end

  // SOLVE CHECKS
  // Checked just after the falling edge, once the stimulus of that edge has settled.
  logic solve_reset_edge = 1'b0;
  logic [LANES-1:0] lane_enable;
  int lane_idle_checks = 0;
  int solve_reset_checks = 0;

  always @(posedge clk) begin
    solve_reset_edge <= !solve_rst_n;
  end

  assign lane_enable[0] = u_solve.g_lane[0].u_lane.u_gate.en;
  assign lane_enable[1] = u_solve.g_lane[1].u_lane.u_gate.en;
  assign lane_enable[2] = u_solve.g_lane[2].u_lane.u_gate.en;
  assign lane_enable[3] = u_solve.g_lane[3].u_lane.u_gate.en;

  always @(negedge clk) begin
    #0.1;
    if (solve_rst_n && u_solve.state != SOLVE_RUN) begin
      lane_idle_checks++;
      if (lane_enable != '0) begin
        fail($sformatf("solve: lane clock gates enabled (%b) while the array is not running, state %0d",
                       lane_enable, u_solve.state));
      end
    end
    if (solve_reset_edge) begin
      solve_reset_checks++;
      if (fs_rd_en || fs_rd_buf || fs_rd_step != '0 || u_solve.read_valid || u_solve.read_back) begin
        fail($sformatf("solve: factor read not reset (en %b, buffer %b, step %0d, valid %b, back %b)",
                       fs_rd_en, fs_rd_buf, fs_rd_step, u_solve.read_valid, u_solve.read_back));
      end
      if (u_solve.lanes_active || solve_busy || solve_done || fs_release != '0 || chan_ce != '0 || wgt_we != '0) begin
        fail("solve: control outputs not reset");
      end
    end
  end

  task automatic solve_wait_done(input int limit);
    int cycles;
    cycles = 0;
    while (!solve_done && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (!solve_done) begin
      fail($sformatf("solve: no done within %0d cycles", limit));
    end
  endtask

  task automatic solve_sequence();
    int cycles;

    repeat (RESET_CYCLES) @(negedge clk);
    solve_rst_n = 1'b1;

    // Start in the first cycle after reset, then wait for the factor store
    solve_start = 1'b1;
    @(negedge clk);
    solve_start = 1'b0;
    repeat (40) @(negedge clk);
    fs_full = 2'b11;

    // Reset while a back-step factor read of an odd subband is in flight
    cycles = 0;
    while (!(fs_rd_en && fs_rd_buf && fs_rd_step != '0 && u_solve.read_back) && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    if (!(fs_rd_en && fs_rd_buf && u_solve.read_back)) begin
      fail("solve: no back-step read of an odd subband to reset in");
    end
    solve_rst_n = 1'b0;
    fs_full = 2'b00;
    repeat (RESET_CYCLES) @(negedge clk);
    solve_rst_n = 1'b1;

    // A whole re-solve after the reset
    solve_start = 1'b1;
    @(negedge clk);
    solve_start = 1'b0;
    repeat (8) @(negedge clk);
    fs_full = 2'b11;
    solve_wait_done(20000);
    repeat (100) @(negedge clk);
    if (solve_window != 16'(SUBBANDS * 64 * 8)) begin
      fail($sformatf("solve: window of %0d cycles", solve_window));
    end
    $display("solve: %0d idle cycles and %0d reset edges checked", lane_idle_checks, solve_reset_checks);
  endtask

  // FACTOR UNIT
  logic factor_rst_n = 1'b0;
  logic unit_factor_start = 1'b0;
  logic unit_factor_abort = 1'b0;
  logic unit_factor_busy;
  logic gram_ce;
  logic [7:0] gram_addr;
  logic [127:0] gram_rdata = '0;
  logic [1:0] unit_fs_full;
  logic [1:0] unit_fs_clamp;
  logic [1:0] unit_fs_release = 2'b00;
  logic [47:0] unit_fs_rd_data;

  olkhon_factor u_factor (
    .clk(clk),
    .rst_n(factor_rst_n),
    .scan_en(1'b0),
    .start(unit_factor_start),
    .alpha(32'h0100_0000),
    .abort(unit_factor_abort),
    .busy(unit_factor_busy),
    .gram_ce(gram_ce),
    .gram_addr(gram_addr),
    .gram_rdata(gram_rdata),
    .fs_full(unit_fs_full),
    .fs_clamp(unit_fs_clamp),
    .fs_release(unit_fs_release),
    .fs_rd_en(1'b0),
    .fs_rd_buf(1'b0),
    .fs_rd_step(6'd0),
    .fs_rd_data(unit_fs_rd_data)
  );

  // Gram words are random, so the factors are not checked here.
  always @(negedge clk) begin
    for (int word = 0; word < 4; word++) begin
      gram_rdata[32 * word +: 32] <= $urandom;
    end
  end

  // A full buffer is released 20 cycles after it fills, as a solve array that keeps up would.
  int release_wait [2] = '{0, 0};

  always @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      unit_fs_release[buffer] <= 1'b0;
      if (!factor_rst_n || !unit_fs_full[buffer]) begin
        release_wait[buffer] <= 0;
      end else if (release_wait[buffer] == 20) begin
        unit_fs_release[buffer] <= 1'b1;
        release_wait[buffer] <= 0;
      end else begin
        release_wait[buffer] <= release_wait[buffer] + 1;
      end
    end
  end

  // FACTOR CHECKS
  logic factor_reset_edge = 1'b0;
  int factor_idle_checks = 0;
  int factor_issues = 0;

  always @(posedge clk) begin
    factor_reset_edge <= !factor_rst_n;
  end

  always @(negedge clk) begin
    #0.1;
    if (factor_rst_n && !u_factor.active) begin
      factor_idle_checks++;
      if (u_factor.u_clock_gate.en) begin
        fail("factor: data path clock gate enabled while no subband is being factored");
      end
    end
    if (u_factor.issue) begin
      factor_issues++;
      if (u_factor.phase == u_factor.PHASE_IDLE) begin
        fail("factor: op issued in the idle phase");
      end
    end
    if (factor_reset_edge) begin
      if (unit_factor_busy || u_factor.active || unit_fs_full != '0 || gram_ce || u_factor.read_valid) begin
        fail("factor: run state not reset");
      end
    end
  end

  task automatic factor_wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while (unit_factor_busy && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (unit_factor_busy) begin
      fail($sformatf("factor: still busy after %0d cycles", limit));
    end
  endtask

  task automatic factor_sequence();
    int cycles;

    repeat (RESET_CYCLES) @(negedge clk);
    factor_rst_n = 1'b1;
    pulse(unit_factor_start);

    // Reset in the middle of a subband
    cycles = 0;
    while (!(u_factor.active && u_factor.subband == 4'd3 && u_factor.phase == u_factor.PHASE_ROWS) && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    if (!u_factor.active) begin
      fail("factor: no subband in progress to reset in");
    end
    factor_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    factor_rst_n = 1'b1;

    // Abort in mid run, then a whole run
    pulse(unit_factor_start);
    repeat (300) @(negedge clk);
    pulse(unit_factor_abort);
    repeat (4) @(negedge clk);
    pulse(unit_factor_start);
    factor_wait_idle(40000);
    repeat (50) @(negedge clk);
    $display("factor: %0d ops issued, %0d idle cycles checked", factor_issues, factor_idle_checks);
  endtask

  // SEQUENCER
  logic ctrl_rst_n = 1'b0;
  logic capture_start = 1'b0;
  logic gram_done = 1'b0;
  logic frame_done = 1'b0;
  logic slot_end;
  logic factor_start;
  logic [ALPHA_W-1:0] factor_alpha;
  logic factor_abort;
  logic factor_busy = 1'b0;
  logic ctrl_solve_start;
  logic ctrl_solve_done = 1'b0;
  logic balance_init;
  logic balance_start;
  logic balance_last;
  logic balance_done = 1'b0;
  logic egress_start;
  logic egress_done = 1'b0;
  logic ctrl_busy;
  logic [FLAGS-1:0] flag_set;
  logic [WINDOW_W-1:0] resolve_cycles;
  logic [2:0] resolve_count;
  logic [15:0] update_count;
  logic [15:0] backoff_steps;
  logic [ALPHA_W-1:0] alpha_final;
  logic [LAYERS-1:0][GAIN_W-1:0] gain_final;
  logic [31:0] slot_count;
  logic [31:0] frame_errors;
  logic [31:0] overruns;
  logic [31:0] stray_beats;
  logic [31:0] dropped_frames;
  logic [LAYERS-1:0][SCALE_W-1:0] ctrl_need = '0;
  logic [LAYERS-1:0][SCALE_W-1:0] ctrl_scale;
  logic [LAYERS-1:0][SCALE_W-1:0] layer_scale;
  logic ctrl_clamp = 1'b0;
  logic ctrl_weight_sat = 1'b0;

  olkhon_ctrl u_ctrl (
    .clk(clk),
    .rst_n(ctrl_rst_n),
    .capture_start(capture_start),
    .gram_done(gram_done),
    .frame_done(frame_done),
    .frame_error(1'b0),
    .overrun(1'b0),
    .stray_beat(1'b0),
    .dropped_frame(1'b0),
    .slot_end(slot_end),
    .alpha0(32'h0100_0000),
    .alpha_step(32'h0040_0000),
    .factor_start(factor_start),
    .factor_alpha(factor_alpha),
    .factor_abort(factor_abort),
    .factor_busy(factor_busy),
    .solve_start(ctrl_solve_start),
    .solve_done(ctrl_solve_done),
    .solve_window(16'd8192),
    .solve_clamp(ctrl_clamp),
    .solve_weight_sat(ctrl_weight_sat),
    .solve_need(ctrl_need),
    .power_busy(1'b0),
    .scale(ctrl_scale),
    .balance_init(balance_init),
    .balance_start(balance_start),
    .balance_last(balance_last),
    .balance_done(balance_done),
    .balance_pass(1'b0),
    .balance_gain('0),
    .balance_update_count(16'd8),
    .balance_backoff_steps(16'd0),
    .balance_backoff_used(1'b0),
    .egress_start(egress_start),
    .egress_done(egress_done),
    .egress_weight_sat(1'b0),
    .busy(ctrl_busy),
    .flag_set(flag_set),
    .resolve_cycles(resolve_cycles),
    .resolve_count(resolve_count),
    .update_count(update_count),
    .backoff_steps(backoff_steps),
    .alpha_final(alpha_final),
    .gain_final(gain_final),
    .layer_scale(layer_scale),
    .slot_count(slot_count),
    .frame_errors(frame_errors),
    .overruns(overruns),
    .stray_beats(stray_beats),
    .dropped_frames(dropped_frames)
  );

  // NEIGHBOR MODELS
  // Busy of the factor unit rises the cycle after start; every other unit answers after a fixed delay.
  localparam int FACTOR_RUN = 30;
  localparam int SOLVE_RUN_CYCLES = 50;
  localparam int BALANCE_RUN = 10;
  localparam int EGRESS_RUN = 10;

  int factor_left = 0;
  int solve_left = 0;
  int balance_left = 0;
  int egress_left = 0;

  // Per solve run of a slot: the layer needs it reports and the flags it raises halfway.
  localparam int PLAN_RUNS = 8;
  logic [LAYERS-1:0][SCALE_W-1:0] need_plan [PLAN_RUNS];
  logic clamp_plan [PLAN_RUNS];
  logic weight_sat_plan [PLAN_RUNS];
  int solve_runs = 0;

  initial begin
    for (int run = 0; run < PLAN_RUNS; run++) begin
      need_plan[run] = '0;
      clamp_plan[run] = 1'b0;
      weight_sat_plan[run] = 1'b0;
    end
  end

  always @(posedge clk) begin
    ctrl_solve_done <= 1'b0;
    balance_done <= 1'b0;
    egress_done <= 1'b0;
    if (!ctrl_rst_n) begin
      factor_busy <= 1'b0;
      factor_left <= 0;
      solve_left <= 0;
      balance_left <= 0;
      egress_left <= 0;
    end else begin
      if (factor_abort) begin
        factor_busy <= 1'b0;
        factor_left <= 0;
      end else if (factor_start) begin
        factor_busy <= 1'b1;
        factor_left <= FACTOR_RUN;
      end else if (factor_left > 1) begin
        factor_left <= factor_left - 1;
      end else begin
        factor_left <= 0;
        factor_busy <= 1'b0;
      end

      ctrl_clamp <= 1'b0;
      ctrl_weight_sat <= 1'b0;
      if (ctrl_solve_start) begin
        solve_left <= SOLVE_RUN_CYCLES;
        ctrl_need <= need_plan[solve_runs % PLAN_RUNS];
        solve_runs <= solve_runs + 1;
      end else if (solve_left > 0) begin
        solve_left <= solve_left - 1;
        ctrl_solve_done <= solve_left == 1;
        if (solve_left == SOLVE_RUN_CYCLES / 2) begin
          ctrl_clamp <= clamp_plan[(solve_runs - 1) % PLAN_RUNS];
          ctrl_weight_sat <= weight_sat_plan[(solve_runs - 1) % PLAN_RUNS];
        end
      end

      if (balance_start) begin
        balance_left <= BALANCE_RUN;
      end else if (balance_left > 0) begin
        balance_left <= balance_left - 1;
        balance_done <= balance_left == 1;
      end

      if (egress_start) begin
        egress_left <= EGRESS_RUN;
      end else if (egress_left > 0) begin
        egress_left <= egress_left - 1;
        egress_done <= egress_left == 1;
      end
    end
  end

  // SEQUENCER CHECKS
  // A factorization may start only once the slot's Gram matrices are in store, because the
  // factor unit reads the Gram macro that ingest is still writing before that.
  logic gram_in_store = 1'b0;
  int factor_starts = 0;
  int ctrl_reset_checks = 0;
  logic ctrl_reset_edge = 1'b0;

  always @(posedge clk) begin
    ctrl_reset_edge <= !ctrl_rst_n;
  end

  // Scale pass: the factor alpha of every start, aborts in update and the flags raised.
  logic [ALPHA_W-1:0] factor_alphas [16];
  int update_aborts = 0;
  int clamp_flags = 0;
  int weight_sat_flags = 0;

  always @(negedge clk) begin
    #0.1;
    if (factor_start && factor_starts < 16) begin
      factor_alphas[factor_starts] = factor_alpha;
    end
    if (factor_abort && u_ctrl.phase == PHASE_UPDATE) begin
      update_aborts++;
    end
    if (flag_set[FLAG_CLAMP]) begin
      clamp_flags++;
    end
    if (flag_set[FLAG_WEIGHT_SAT]) begin
      weight_sat_flags++;
    end
    if (factor_start) begin
      factor_starts++;
      if (!gram_in_store) begin
        fail("ctrl: factor unit started before the Gram matrices of the slot are in store");
      end
    end
    if (ctrl_reset_edge) begin
      ctrl_reset_checks++;
      if (factor_start || factor_abort || ctrl_solve_start || balance_start || egress_start || ctrl_busy || slot_end) begin
        fail("ctrl: control outputs not reset");
      end
      if (u_ctrl.factor_active || u_ctrl.factor_round != '0) begin
        fail("ctrl: factor run state not reset");
      end
    end
  end

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic ctrl_wait_slot_end(input int limit);
    int cycles;
    cycles = 0;
    while (!slot_end && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (!slot_end) begin
      fail($sformatf("ctrl: no slot end within %0d cycles", limit));
    end
  endtask

  // A slot whose re-solve 1 needs more than the scales: the scale pass repeats it at alpha_1
  // after the factor unit is aborted and started again, the replaced run's flags are dropped, a
  // second need above the scales passes no second time, and the scales never fall.
  task automatic scale_pass_slot();
    localparam logic [ALPHA_W-1:0] ALPHA0 = 32'h0100_0000;
    localparam logic [ALPHA_W-1:0] STEP = 32'h0040_0000;
    logic [LAYERS-1:0][SCALE_W-1:0] expected_scale;
    int restart;

    need_plan[1][2] = 3'd3;
    need_plan[1][5] = 3'd5;
    need_plan[2][0] = 3'd2;
    need_plan[2][2] = 3'd1;
    need_plan[4][1] = 3'd1;
    clamp_plan[0] = 1'b1;
    clamp_plan[1] = 1'b1;
    weight_sat_plan[1] = 1'b1;
    weight_sat_plan[2] = 1'b1;
    expected_scale = '0;
    expected_scale[2] = 3'd3;
    expected_scale[5] = 3'd4;

    gram_in_store = 1'b0;
    factor_starts = 0;
    solve_runs = 0;
    update_aborts = 0;
    clamp_flags = 0;
    weight_sat_flags = 0;
    pulse(capture_start);
    repeat (4) @(negedge clk);
    gram_in_store = 1'b1;
    pulse(gram_done);
    repeat (10) @(negedge clk);
    pulse(frame_done);
    ctrl_wait_slot_end(3000);

    if (solve_runs != 5 || resolve_count != 3'd4) begin
      fail($sformatf("ctrl: %0d solve runs and RESOLVE_COUNT %0d in a slot with a scale pass", solve_runs, resolve_count));
    end
    if (update_aborts != 1) begin
      fail($sformatf("ctrl: %0d factor aborts in update", update_aborts));
    end
    restart = -1;
    for (int n = 1; n < factor_starts && n < 16; n++) begin
      if (restart < 0 && factor_alphas[n] == ALPHA0 + STEP && factor_alphas[n - 1] != ALPHA0) begin
        restart = n;
      end
    end
    if (restart < 0 || restart + 1 >= factor_starts || factor_alphas[restart + 1] != ALPHA0 + 2 * STEP) begin
      fail("ctrl: the scale pass does not factor alpha_1 again and then alpha_2");
    end
    if (layer_scale != expected_scale || ctrl_scale != expected_scale) begin
      fail($sformatf("ctrl: scales %h, LAYER_SCALE %h, expected %h", ctrl_scale, layer_scale, expected_scale));
    end
    if (alpha_final != ALPHA0 + 3 * STEP) begin
      fail($sformatf("ctrl: ALPHA_FINAL %h", alpha_final));
    end
    if (clamp_flags != 1 || weight_sat_flags != 1) begin
      fail($sformatf("ctrl: %0d clamp and %0d weight saturation flags, expected one of each", clamp_flags, weight_sat_flags));
    end

    // The next slot starts from scale 0 and needs nothing.
    for (int run = 0; run < PLAN_RUNS; run++) begin
      need_plan[run] = '0;
      clamp_plan[run] = 1'b0;
      weight_sat_plan[run] = 1'b0;
    end
    factor_starts = 0;
    solve_runs = 0;
    pulse(capture_start);
    repeat (4) @(negedge clk);
    pulse(gram_done);
    repeat (10) @(negedge clk);
    pulse(frame_done);
    ctrl_wait_slot_end(2000);
    if (solve_runs != 4 || layer_scale != '0) begin
      fail($sformatf("ctrl: %0d solve runs, LAYER_SCALE %h in a slot that needs no scale", solve_runs, layer_scale));
    end
    $display("ctrl: scale pass at re-solve 1, %0d factor starts, scales %h", factor_starts, layer_scale);
  endtask

  task automatic ctrl_sequence();
    int cycles;

    repeat (RESET_CYCLES) @(negedge clk);
    ctrl_rst_n = 1'b1;

    // Full slot of four re-solves
    pulse(capture_start);
    repeat (4) @(negedge clk);
    gram_in_store = 1'b1;
    pulse(gram_done);
    repeat (10) @(negedge clk);
    pulse(frame_done);
    ctrl_wait_slot_end(2000);
    if (factor_starts != 4) begin
      fail($sformatf("ctrl: %0d factor runs in a slot of four re-solves", factor_starts));
    end
    scale_pass_slot();

    // Reset in the middle of the next slot's update
    gram_in_store = 1'b0;
    factor_starts = 0;
    pulse(capture_start);
    repeat (4) @(negedge clk);
    gram_in_store = 1'b1;
    pulse(gram_done);
    repeat (10) @(negedge clk);
    pulse(frame_done);
    cycles = 0;
    while (!(factor_busy && u_ctrl.factor_active) && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    repeat (40) @(negedge clk);
    if (!(factor_busy && u_ctrl.factor_active && u_ctrl.factor_round != '0)) begin
      fail("ctrl: no second factor run to reset in");
    end
    ctrl_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    ctrl_rst_n = 1'b1;

    // A frame whose Gram part never ended, captured in the first cycle after the reset. The
    // ingest stage never sends one, but nothing in this unit may start the factor unit for it.
    gram_in_store = 1'b0;
    factor_starts = 0;
    pulse(capture_start);
    repeat (14) @(negedge clk);
    pulse(frame_done);
    ctrl_wait_slot_end(2000);
    if (factor_starts != 0) begin
      fail($sformatf("ctrl: %0d factor runs in a slot without Gram matrices", factor_starts));
    end
    $display("ctrl: %0d slots, %0d reset edges checked", slot_count, ctrl_reset_checks);
  endtask

  // SEQUENCE
  initial begin
    fork
      solve_sequence();
      factor_sequence();
      ctrl_sequence();
      wait (gram_done_flag && channel_done_flag);
    join

    errors += gram_errors + channel_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
