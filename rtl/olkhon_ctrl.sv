// Slot sequencer: phases, re-solve loop, flags, counters and result registers.
module olkhon_ctrl
  import olkhon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // INGEST
  input  logic capture_start,
  input  logic gram_done,
  input  logic frame_done,
  input  logic frame_error,
  input  logic overrun,
  input  logic stray_beat,
  input  logic dropped_frame,
  output logic slot_end,

  // CONFIGURATION OF THE SLOT
  input  logic [ALPHA_W-1:0] alpha0,
  input  logic [ALPHA_W-1:0] alpha_step,

  // FACTOR UNIT
  output logic factor_start,
  output logic [ALPHA_W-1:0] factor_alpha,
  output logic factor_abort,
  input  logic factor_busy,

  // SOLVE ARRAY AND POWER SCAN
  output logic solve_start,
  input  logic solve_done,
  input  logic [WINDOW_W-1:0] solve_window,
  input  logic solve_clamp,
  input  logic solve_weight_sat,
  input  logic [LAYERS-1:0][SCALE_W-1:0] solve_need,
  input  logic power_busy,

  // LAYER SCALES OF THE SLOT
  output logic [LAYERS-1:0][SCALE_W-1:0] scale,

  // BALANCING
  output logic balance_init,
  output logic balance_start,
  output logic balance_last,
  input  logic balance_done,
  input  logic balance_pass,
  input  logic [LAYERS-1:0][GAIN_W-1:0] balance_gain,
  input  logic [15:0] balance_update_count,
  input  logic [15:0] balance_backoff_steps,
  input  logic balance_backoff_used,

  // EGRESS
  output logic egress_start,
  input  logic egress_done,
  input  logic egress_weight_sat,

  // STATUS
  output logic busy,
  output logic [FLAGS-1:0] flag_set,

  // RESULTS
  output logic [WINDOW_W-1:0] resolve_cycles,
  output logic [2:0] resolve_count,
  output logic [15:0] update_count,
  output logic [15:0] backoff_steps,
  output logic [ALPHA_W-1:0] alpha_final,
  output logic [LAYERS-1:0][GAIN_W-1:0] gain_final,
  output logic [LAYERS-1:0][SCALE_W-1:0] layer_scale,

  // COUNTERS
  output logic [31:0] slot_count,
  output logic [31:0] frame_errors,
  output logic [31:0] overruns,
  output logic [31:0] stray_beats,
  output logic [31:0] dropped_frames
);

  typedef enum logic [1:0] {
    STEP_SOLVE = 2'd0,
    STEP_SETTLE = 2'd1,
    STEP_BALANCE = 2'd2
  } update_step_t;

  phase_t phase;
  update_step_t step;
  logic [1:0] round;                    // re-solve of the slot
  logic [1:0] settle;
  logic [1:0] factor_round;             // re-solve that the running factorization serves
  logic factor_active;
  logic factor_fell;
  logic first_factor;
  logic next_factor;
  logic [ALPHA_W-1:0] solve_alpha;
  logic [WINDOW_W-1:0] window_max;
  logic balance_end;
  logic [ALPHA_W:0] alpha_sum;
  logic [ALPHA_W-1:0] alpha_advanced;
  logic [ALPHA_W:0] solve_alpha_sum;
  logic next_solve;
  logic [5:0] update_total;             // balancing counts at most 32 updates and 29 back-off steps
  logic [5:0] backoff_total;
  logic run_end;                        // the weights of a re-solve have reached the banks
  logic need_above;
  logic scale_pass;
  logic scale_restart;
  logic scale_pass_done;
  logic [LAYERS-1:0][SCALE_W-1:0] scale_raised;
  logic run_clamp;
  logic run_weight_sat;

  // FACTOR RUNS
  // Busy rises the cycle after start, so the start cycle itself is not taken for a fall. The next
  // re-solve's factorization starts as soon as the current one has its last subband in store.
  assign factor_fell = factor_active && !factor_start && !factor_busy;
  assign first_factor = (phase == PHASE_INGEST) && gram_done && !frame_error;
  assign next_factor = (phase == PHASE_UPDATE) && factor_fell && (factor_round != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_start <= 1'b0;
      factor_abort <= 1'b0;
      factor_active <= 1'b0;
      factor_round <= 2'd0;
    end else begin
      factor_start <= 1'b0;
      factor_abort <= 1'b0;
      if (phase == PHASE_INGEST && frame_error) begin
        factor_abort <= 1'b1;
        factor_active <= 1'b0;
      end else if (first_factor) begin
        factor_start <= 1'b1;
        factor_active <= 1'b1;
        factor_round <= 2'd0;
      end else if (scale_pass) begin
        factor_abort <= 1'b1;
        factor_active <= 1'b0;
      end else if (scale_restart) begin
        factor_start <= 1'b1;
        factor_active <= 1'b1;
        factor_round <= round;
      end else if (next_factor) begin
        factor_start <= 1'b1;
        factor_round <= factor_round + 2'd1;
      end else if (phase == PHASE_EGRESS && egress_done) begin
        factor_abort <= 1'b1;
        factor_active <= 1'b0;
      end else if (factor_fell) begin
        factor_active <= 1'b0;
      end
    end
  end

  // ALPHA OF EACH RE-SOLVE
  assign alpha_sum = {1'b0, factor_alpha} + {1'b0, alpha_step};
  assign alpha_advanced = alpha_sum[ALPHA_W] ? '1 : alpha_sum[ALPHA_W-1:0];

  always_ff @(posedge clk) begin
    if (first_factor) begin
      factor_alpha <= alpha0;
    end else if (next_factor) begin
      factor_alpha <= alpha_advanced;
    end else if (scale_restart) begin
      factor_alpha <= solve_alpha;
    end
  end

  // SCALE PASS
  // After each re-solve, once its weights are in the banks: if no scale pass has run in the slot
  // and a layer needs more than its scale, the scales are raised and the re-solve runs again at
  // the same alpha. The factor unit drops its look-ahead on the next alpha with an abort and
  // starts subband 0 again a cycle later.
  assign run_end = (phase == PHASE_UPDATE) && (step == STEP_SETTLE) && (settle == 2'd3) && !power_busy;

  always_comb begin
    need_above = 1'b0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (solve_need[layer] > scale[layer]) begin
        need_above = 1'b1;
      end
      if (solve_need[layer] > SCALE_W'(SCALE_MAX)) begin
        scale_raised[layer] = SCALE_W'(SCALE_MAX);
      end else if (solve_need[layer] > scale[layer]) begin
        scale_raised[layer] = solve_need[layer];
      end else begin
        scale_raised[layer] = scale[layer];
      end
    end
  end

  assign scale_pass = run_end && !scale_pass_done && need_above;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale <= '0;
      scale_pass_done <= 1'b0;
      scale_restart <= 1'b0;
    end else begin
      scale_restart <= scale_pass;
      if (phase == PHASE_INGEST && frame_done) begin
        scale <= '0;
        scale_pass_done <= 1'b0;
      end else if (scale_pass) begin
        scale <= scale_raised;
        scale_pass_done <= 1'b1;
      end
    end
  end

  // Flags of a re-solve are held until it is kept, so those of a run that a scale pass replaces
  // are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_clamp <= 1'b0;
      run_weight_sat <= 1'b0;
    end else if (solve_start) begin
      run_clamp <= 1'b0;
      run_weight_sat <= 1'b0;
    end else begin
      run_clamp <= run_clamp || solve_clamp;
      run_weight_sat <= run_weight_sat || solve_weight_sat;
    end
  end

  // PHASES
  assign balance_end = (phase == PHASE_UPDATE) && (step == STEP_BALANCE) && balance_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= STEP_SOLVE;
      round <= 2'd0;
      settle <= 2'd0;
      solve_start <= 1'b0;
      balance_init <= 1'b0;
      balance_start <= 1'b0;
      balance_last <= 1'b0;
      egress_start <= 1'b0;
      slot_end <= 1'b0;
    end else begin
      solve_start <= 1'b0;
      balance_init <= 1'b0;
      balance_start <= 1'b0;
      egress_start <= 1'b0;
      slot_end <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (capture_start) begin
            phase <= PHASE_INGEST;
            balance_init <= 1'b1;
          end
        end
        PHASE_INGEST: begin
          if (frame_error) begin
            phase <= capture_start ? PHASE_INGEST : PHASE_IDLE;
            balance_init <= capture_start;
          end else if (frame_done) begin
            phase <= PHASE_UPDATE;
            step <= STEP_SOLVE;
            round <= 2'd0;
            solve_start <= 1'b1;
          end
        end
        PHASE_UPDATE: begin
          case (step)
            STEP_SOLVE: begin
              if (solve_done) begin
                step <= STEP_SETTLE;
                settle <= 2'd0;
              end
            end
            // A few cycles for the last weights to reach the power scan before its busy is trusted.
            STEP_SETTLE: begin
              if (settle != 2'd3) begin
                settle <= settle + 2'd1;
              end else if (scale_pass) begin
                step <= STEP_SOLVE;
                solve_start <= 1'b1;
              end else if (run_end) begin
                step <= STEP_BALANCE;
                balance_start <= 1'b1;
                balance_last <= (round == 2'd3);
              end
            end
            default: begin
              if (balance_done) begin
                if (balance_pass || balance_last) begin
                  phase <= PHASE_EGRESS;
                  egress_start <= 1'b1;
                end else begin
                  step <= STEP_SOLVE;
                  round <= round + 2'd1;
                  solve_start <= 1'b1;
                end
              end
            end
          endcase
        end
        default: begin
          if (egress_done) begin
            phase <= PHASE_IDLE;
            slot_end <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (phase != PHASE_IDLE);
    end
  end

  // RE-SOLVE FIGURES OF THE SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_max <= '0;
    end else if (capture_start) begin
      window_max <= '0;
    end else if (solve_done && solve_window > window_max) begin
      window_max <= solve_window;
    end
  end

  // Alpha of the running re-solve, for ALPHA_FINAL
  assign next_solve = balance_end && !(balance_pass || balance_last);
  assign solve_alpha_sum = {1'b0, solve_alpha} + {1'b0, alpha_step};

  always_ff @(posedge clk) begin
    if (phase == PHASE_INGEST && frame_done) begin
      solve_alpha <= alpha0;
    end else if (next_solve) begin
      solve_alpha <= solve_alpha_sum[ALPHA_W] ? '1 : solve_alpha_sum[ALPHA_W-1:0];
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_cycles <= '0;
      resolve_count <= 3'd0;
      update_total <= '0;
      backoff_total <= '0;
      alpha_final <= '0;
      gain_final <= '0;
      layer_scale <= '0;
    end else if (balance_end && (balance_pass || balance_last)) begin
      resolve_cycles <= window_max;
      resolve_count <= {1'b0, round} + 3'd1;
      update_total <= balance_update_count[5:0];
      backoff_total <= balance_backoff_steps[5:0];
      alpha_final <= solve_alpha;
      gain_final <= balance_gain;
      layer_scale <= scale;
    end
  end

  assign update_count = 16'(update_total);
  assign backoff_steps = 16'(backoff_total);

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_set <= '0;
    end else begin
      flag_set[FLAG_SLOT_DONE] <= (phase == PHASE_EGRESS) && egress_done;
      flag_set[FLAG_FRAME_ERROR] <= frame_error;
      flag_set[FLAG_OVERRUN] <= overrun;
      flag_set[FLAG_CLAMP] <= run_end && !scale_pass && run_clamp;
      flag_set[FLAG_WEIGHT_SAT] <= (run_end && !scale_pass && run_weight_sat) || egress_weight_sat;
      flag_set[FLAG_BACKOFF] <= balance_end && (balance_pass || balance_last) && balance_backoff_used;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      frame_errors <= '0;
      overruns <= '0;
      stray_beats <= '0;
      dropped_frames <= '0;
    end else begin
      if ((phase == PHASE_EGRESS) && egress_done) begin
        slot_count <= slot_count + 32'd1;
      end
      if (frame_error) begin
        frame_errors <= frame_errors + 32'd1;
      end
      if (overrun) begin
        overruns <= overruns + 32'd1;
      end
      if (stray_beat && stray_beats != '1) begin
        stray_beats <= stray_beats + 32'd1;
      end
      if (dropped_frame) begin
        dropped_frames <= dropped_frames + 32'd1;
      end
    end
  end

endmodule
