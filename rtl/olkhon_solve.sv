// Solve array: step sequencer, factor broadcast and store traffic of the four lanes.
module olkhon_solve
  import olkhon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_pin_n,               // reset pin ahead of its synchronizer, for the checks alone
  input  logic scan_en,

  input  logic start,
  output logic done,
  output logic busy,
  output logic [15:0] window_cycles,
  output logic clamp_seen,
  output logic weight_sat,

  // layer scales, held through the re-solve, and the largest need of each layer
  input  logic [LAYERS-1:0][SCALE_W-1:0] scale,
  output logic [LAYERS-1:0][SCALE_W-1:0] need,

  // factor store
  input  logic [1:0] fs_full,
  input  logic [1:0] fs_clamp,
  output logic [1:0] fs_release,
  output logic fs_rd_en,
  output logic fs_rd_buf,
  output logic [5:0] fs_rd_step,
  input  logic [47:0] fs_rd_data,

  // channel store reads, macro m serves lanes 2m and 2m+1
  output logic [1:0] chan_ce,
  output logic [1:0][7:0] chan_addr,
  input  logic [1:0][255:0] chan_rdata,

  // weight store writes
  output logic [1:0] wgt_we,
  output logic [1:0][7:0] wgt_addr,
  output logic [1:0][255:0] wgt_wdata,

  // power stream, one weight a cycle a lane
  output logic [LANES-1:0] pw_valid,
  output logic [LANES-1:0] pw_first,
  output logic [LANES-1:0][5:0] pw_addr,
  output logic [LANES-1:0][31:0] pw_data
);

  localparam int STEPS = 64;
  localparam int SLOTS = 8;
  localparam int WINDOW = SUBBANDS * STEPS * SLOTS;

  // SCHEDULE
  // The position counter runs {frame, step, slot} three cycles ahead of the lanes'
  // issue stage. Frame 0 is the lead-in that loads the right-hand sides of
  // subband 0, frames 1 to 16 are subbands 0 to 15, and the counter stops in
  // frame 17 once the last weight word is written. A control for lane stage s
  // leaves the pipeline below at depth s + 1 (one register here, one in the lane).
  localparam int FRAME = STEPS * SLOTS;
  localparam logic [13:0] POSITION_START = 14'(61 * SLOTS);
  localparam logic [13:0] POSITION_DONE = 14'(FRAME + WINDOW - 1 + 11);

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_DIAGONAL = 2'd1;
  localparam logic [1:0] KIND_BACK = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] row;
    logic [2:0] column;
    logic first;
    logic last;
  } step_info_t;

  // Steps 0-27 L_ik (i = 1..7, k < i), 28-35 R_i, 36-63 conj(L_ki) (i = 6..0, k = 7..i+1).
  function automatic step_info_t decode_step(input logic [5:0] step);
    step_info_t info;
    info = '0;
    for (int i = 1; i < 8; i++) begin
      for (int k = 0; k < i; k++) begin
        if (step == 6'(i * (i - 1) / 2 + k)) begin
          info = '{KIND_FORWARD, 3'(i), 3'(k), k == 0, k == i - 1};
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (step == 6'(28 + i)) begin
        info = '{KIND_DIAGONAL, 3'(i), 3'(i), 1'b1, 1'b1};
      end
    end
    for (int i = 0; i < 7; i++) begin
      for (int k = i + 1; k < 8; k++) begin
        if (step == 6'(36 + (6 - i) * (7 - i) / 2 + 7 - k)) begin
          info = '{KIND_BACK, 3'(i), 3'(k), k == 7, k == i + 1};
        end
      end
    end
    return info;
  endfunction

  typedef struct packed {
    logic hit;
    logic next;                         // word of the next subband
    logic [2:0] layer;
  } rhs_step_t;

  // Right-hand side b_l of a subband is written into the ring in one step: b_0,
  // b_2 and b_1 in steps 61-63 of the subband before, once that subband has read
  // z_0, x_2 and x_1 for the last time; b_3 to b_7 in steps of the subband itself
  // that write no result, ahead of the first step of their row.
  function automatic rhs_step_t decode_rhs(input logic [5:0] step);
    case (step)
      6'd61: return '{1'b1, 1'b1, 3'd0};
      6'd62: return '{1'b1, 1'b1, 3'd2};
      6'd63: return '{1'b1, 1'b1, 3'd1};
      6'd1: return '{1'b1, 1'b0, 3'd3};
      6'd3: return '{1'b1, 1'b0, 3'd4};
      6'd6: return '{1'b1, 1'b0, 3'd5};
      6'd10: return '{1'b1, 1'b0, 3'd6};
      6'd15: return '{1'b1, 1'b0, 3'd7};
      default: return '0;
    endcase
  endfunction

  // SEQUENCER
  typedef enum logic [1:0] {
    STATE_IDLE = 2'd0,
    STATE_WAIT = 2'd1,
    STATE_RUN = 2'd2
  } state_t;

  state_t state;
  logic [13:0] position;
  logic [4:0] frame;
  logic [5:0] step;
  logic [2:0] slot;
  logic finish;

  assign frame = position[13:9];
  assign step = position[8:3];
  assign slot = position[2:0];
  assign finish = state == STATE_RUN && position == POSITION_DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      position <= POSITION_START;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          position <= POSITION_START;
          if (fs_full[0]) begin
            state <= STATE_RUN;
          end
        end
        default: begin
          position <= position + 14'd1;
          if (finish) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ISSUE RECORDS
  step_info_t info;
  logic issue_now;
  logic [3:0] subband_now;
  logic final_now;
  logic write_now;

  assign info = decode_step(step);
  assign issue_now = state == STATE_RUN && frame >= 5'd1 && frame <= 5'(SUBBANDS);
  assign subband_now = 4'(frame - 5'd1);
  assign final_now = info.last && (info.kind == KIND_BACK || (info.kind == KIND_DIAGONAL && info.row == 3'd7));
  // x_0 is never read again, and its ring entry already holds b_0 of the next subband.
  assign write_now = info.last && !(info.kind == KIND_BACK && info.row == 3'd0);

  typedef struct packed {
    logic valid;
    logic final_word;
    logic [2:0] row;
    logic [3:0] subband;
    logic [2:0] slot;
  } record_t;

  record_t record [1:10];
  logic [2:0] column_1;
  logic [4:1] diagonal_pipe;
  logic [4:1] first_pipe;
  logic [7:1] write_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int depth = 1; depth <= 10; depth++) begin
        record[depth] <= '0;
      end
      column_1 <= 3'd0;
      diagonal_pipe <= '0;
      first_pipe <= '0;
      write_pipe <= '0;
    end else begin
      record[1] <= '{issue_now, issue_now && final_now, info.row, subband_now, slot};
      for (int depth = 2; depth <= 10; depth++) begin
        record[depth] <= record[depth - 1];
      end
      column_1 <= info.column;
      diagonal_pipe <= {diagonal_pipe[3:1], issue_now && info.kind == KIND_DIAGONAL};
      first_pipe <= {first_pipe[3:1], issue_now && info.first};
      write_pipe <= {write_pipe[6:1], issue_now && write_now};
    end
  end

  // RIGHT-HAND SIDE SCHEDULE
  // Per right-hand-side step: channel reads in slots 4 (second lane of a pair) and
  // 5 (first lane), loads into the lanes two cycles later, and eight ring writes
  // from slot 7 on.
  rhs_step_t rhs;
  logic rhs_frame;
  logic rhs_active;
  logic [3:0] rhs_subband;
  logic [2:0] rhs_left;
  logic [2:0] rhs_layer;
  logic rhs_start;

  assign rhs = decode_rhs(step);
  assign rhs_frame = rhs.next ? frame < 5'(SUBBANDS) : (frame >= 5'd1 && frame <= 5'(SUBBANDS));
  assign rhs_active = state == STATE_RUN && rhs.hit && rhs_frame;
  assign rhs_subband = rhs.next ? frame[3:0] : 4'(frame - 5'd1);
  assign rhs_start = rhs_active && slot == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rhs_left <= 3'd0;
      rhs_layer <= 3'd0;
    end else if (rhs_start) begin
      rhs_left <= 3'd7;
      rhs_layer <= rhs.layer;
    end else if (rhs_left != 3'd0) begin
      rhs_left <= rhs_left - 3'd1;
    end
  end

  // CHANNEL READS
  logic chan_read;
  logic [7:0] chan_read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_read <= 1'b0;
      chan_read_addr <= 8'd0;
    end else begin
      chan_read <= rhs_active && (slot == 3'd4 || slot == 3'd5);
      chan_read_addr <= {rhs_subband, rhs.layer, slot == 3'd4};
    end
  end

  assign chan_ce = {2{chan_read}};
  assign chan_addr = {2{chan_read_addr}};

  // FACTOR READS
  // Step n is read 2 cycles before its slot 0 issues; the lanes use it from the
  // cycle after issue, through the broadcast register here and one in the lane.
  logic read_back;
  logic read_valid;
  logic release_now;
  logic release_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_rd_en <= 1'b0;
      fs_rd_buf <= 1'b0;
      fs_rd_step <= 6'd0;
      read_back <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fs_rd_en <= issue_now && slot == 3'd0;
      if (issue_now && slot == 3'd0) begin
        fs_rd_buf <= subband_now[0];
        fs_rd_step <= step;
        read_back <= info.kind == KIND_BACK;
      end
      read_valid <= fs_rd_en;
    end
  end

  assign release_now = issue_now && step == 6'(STEPS - 1) && slot == 3'd1;
  assign release_buffer = subband_now[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_release <= 2'b00;
      clamp_seen <= 1'b0;
    end else begin
      fs_release <= release_now ? (release_buffer ? 2'b10 : 2'b01) : 2'b00;
      clamp_seen <= release_now && fs_clamp[release_buffer];
    end
  end

  // FACTOR BROADCAST
  // The factor is held for its step's eight cycles. Back steps use conj(L): the
  // sign of Im is taken here, and the sum feeds the lanes' first product.
  logic signed [23:0] read_re;
  logic signed [23:0] read_im;
  logic [23:0] factor_re;
  logic [24:0] factor_im;
  logic [24:0] factor_sum;

  assign read_re = fs_rd_data[23:0];
  assign read_im = fs_rd_data[47:24];

  always_ff @(posedge clk) begin
    if (read_valid) begin
      factor_re <= read_re;
      factor_im <= read_back ? -25'(read_im) : 25'(read_im);
      factor_sum <= read_back ? 25'(read_re) - 25'(read_im) : 25'(read_re) + 25'(read_im);
    end
  end

  // LANE CONTROLS
  logic lanes_active;
  logic ctl_issue;
  logic [2:0] ctl_operand_layer;
  logic ctl_diagonal;
  logic [2:0] ctl_row_layer;
  logic ctl_row_first;
  logic ctl_write;
  logic ctl_write_rhs;
  logic [2:0] ctl_write_layer;
  logic [SCALE_W-1:0] ctl_write_scale;
  logic ctl_load_first;
  logic ctl_load_second;
  logic rhs_writing;

  assign rhs_writing = rhs_start || rhs_left != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_active <= 1'b0;
      ctl_issue <= 1'b0;
      ctl_operand_layer <= 3'd0;
      ctl_diagonal <= 1'b0;
      ctl_row_layer <= 3'd0;
      ctl_row_first <= 1'b0;
      ctl_write <= 1'b0;
      ctl_write_rhs <= 1'b0;
      ctl_write_layer <= 3'd0;
      ctl_write_scale <= '0;
      ctl_load_first <= 1'b0;
      ctl_load_second <= 1'b0;
    end else begin
      lanes_active <= state == STATE_RUN && !finish;
      ctl_issue <= record[1].valid;
      ctl_operand_layer <= column_1;
      ctl_diagonal <= diagonal_pipe[4];
      ctl_row_layer <= record[4].row;
      ctl_row_first <= first_pipe[4];
      ctl_write <= write_pipe[7] || rhs_writing;
      ctl_write_rhs <= rhs_writing;
      ctl_write_layer <= rhs_start ? rhs.layer : (rhs_left != 3'd0 ? rhs_layer : record[7].row);
      ctl_write_scale <= scale[record[7].row];
      ctl_load_first <= rhs_active && slot == 3'd6;
      ctl_load_second <= rhs_active && slot == 3'd5;
    end
  end

  // LANES
  logic [LANES-1:0] issued;
  logic [LANES-1:0][255:0] weight_word;
  logic [LANES-1:0][31:0] weight;
  logic [LANES-1:0][SCALE_W-1:0] weight_need;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    olkhon_lane #(
      .PAIR_SECOND(lane % 2 == 1)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .active(lanes_active),
      .factor_re(factor_re),
      .factor_im(factor_im),
      .factor_sum(factor_sum),
      .issue(ctl_issue),
      .operand_layer(ctl_operand_layer),
      .diagonal(ctl_diagonal),
      .row_layer(ctl_row_layer),
      .row_first(ctl_row_first),
      .write(ctl_write),
      .write_rhs(ctl_write_rhs),
      .write_layer(ctl_write_layer),
      .write_scale(ctl_write_scale),
      .chan_load(lane % 2 == 1 ? ctl_load_second : ctl_load_first),
      .chan_rdata(chan_rdata[lane / 2]),
      .issued(issued[lane]),
      .weight_word(weight_word[lane]),
      .weight(weight[lane]),
      .weight_need(weight_need[lane])
    );
  end

  // WEIGHT WRITES
  // Lanes 2m and 2m+1 share weight macro m; the second writes one cycle later.
  logic write_first;
  logic write_second;
  logic [1:0] second_turn;              // one copy a macro
  logic [7:0] write_addr;

  assign write_first = record[9].final_word && record[9].slot == 3'(SLOTS - 1);
  assign write_second = record[10].final_word && record[10].slot == 3'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_we <= 2'b00;
      second_turn <= 2'b00;
      write_addr <= 8'd0;
    end else begin
      wgt_we <= {2{write_first || write_second}};
      second_turn <= {2{write_second}};
      write_addr <= write_second ? {record[10].subband, record[10].row, 1'b1} : {record[9].subband, record[9].row, 1'b0};
    end
  end

  assign wgt_addr = {2{write_addr}};

  for (genvar macro = 0; macro < 2; macro++) begin : g_weight_data
    assign wgt_wdata[macro] = second_turn[macro] ? weight_word[2 * macro + 1] : weight_word[2 * macro];
  end

  // POWER STREAM
  logic stream_valid;
  logic stream_first;
  logic [5:0] stream_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
      stream_addr <= 6'd0;
    end else begin
      stream_valid <= record[9].final_word;
      stream_first <= record[9].subband == 4'd0;
      stream_addr <= {record[9].slot, record[9].row};
    end
  end

  assign pw_valid = {LANES{stream_valid}};
  assign pw_first = {LANES{stream_first}};
  assign pw_addr = {LANES{stream_addr}};
  assign pw_data = weight;

  // LAYER NEEDS
  // The largest need of the four lanes' weights is taken a cycle after the
  // stream, then kept per layer over the re-solve. A weight saturates where its
  // need is above the scale it was narrowed with.
  logic need_valid;
  logic [2:0] need_layer;
  logic [SCALE_W-1:0] largest_need;
  logic [SCALE_W-1:0] lane_need;

  always_comb begin
    largest_need = weight_need[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (weight_need[lane] > largest_need) begin
        largest_need = weight_need[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_valid <= 1'b0;
      need_layer <= 3'd0;
      lane_need <= '0;
    end else begin
      need_valid <= stream_valid;
      need_layer <= stream_addr[2:0];
      lane_need <= largest_need;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need <= '0;
      weight_sat <= 1'b0;
    end else begin
      if (state == STATE_IDLE && start) begin
        need <= '0;
      end else if (need_valid && lane_need > need[need_layer]) begin
        need[need_layer] <= lane_need;
      end
      weight_sat <= need_valid && lane_need > scale[need_layer];
    end
  end

  // DONE AND BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  assign busy = state != STATE_IDLE;

  // ISSUE WINDOW
  // First to last cycle in which the lanes issue, counted from their own issue
  // registers.
  logic window_open;
  logic window_gap;
  logic [15:0] window_span;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_gap <= 1'b0;
      window_span <= 16'd0;
      window_cycles <= 16'd0;
    end else if (state == STATE_IDLE && start) begin
      window_open <= 1'b0;
      window_gap <= 1'b0;
    end else if (issued[0]) begin
      window_open <= 1'b1;
      window_span <= window_open ? window_span + 16'd1 : 16'd1;
      window_cycles <= window_open ? window_span + 16'd1 : 16'd1;
    end else if (window_open) begin
      window_span <= window_span + 16'd1;
      window_gap <= 1'b1;
    end
  end

  // CHECKS
  // Every lane issues in every cycle of the window, and the window is exactly
  // 16 x 64 x 8 cycles. The checks wait for the power-on reset: until the pin's
  // low level has passed the synchronizer, the flops hold their start state.
`ifndef SYNTHESIS
  logic checks_off;

  assign checks_off = rst_pin_n !== 1'b1 || rst_n !== 1'b1;

  lanes_issue_together: assert property (@(posedge clk) disable iff (checks_off) issued == '0 || issued == '1);
  no_issue_after_gap: assert property (@(posedge clk) disable iff (checks_off) !(window_gap && issued[0]));
  window_length: assert property (@(posedge clk) disable iff (checks_off) done |-> window_cycles == 16'(WINDOW));
  factor_buffer_full: assert property (@(posedge clk) disable iff (checks_off) fs_rd_en |-> fs_full[fs_rd_buf]);
  one_ring_write: assert property (@(posedge clk) disable iff (checks_off) !(write_pipe[7] && rhs_writing));
`endif

endmodule
