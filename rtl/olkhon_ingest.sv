// Ingest stream: pairs strobes with frames, writes the Gram and channel stores.
module olkhon_ingest
  import olkhon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_pin_n,               // reset pin ahead of its synchronizer, for the checks alone
  input  logic port_hold,

  // STREAM AND STROBE
  input  logic [BEAT_W-1:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  output logic s_axis_tready,
  input  logic slot_start,

  // SEQUENCER
  input  logic slot_end,                // update and egress are over
  output logic capture_start,
  output logic gram_done,
  output logic frame_done,
  output logic frame_error,
  output logic overrun,
  output logic stray_beat,
  output logic dropped_frame,

  // STORE WRITES
  output logic gram_we,
  output logic [RAM_ADDR_W-1:0] gram_addr,
  output logic [GRAM_W-1:0] gram_wdata,
  output logic [1:0] chan_we,
  output logic [RAM_ADDR_W-1:0] chan_addr,
  output logic [WORD_W-1:0] chan_wdata
);

  typedef enum logic [1:0] {
    FRAME_IDLE = 2'd0,
    FRAME_CAPTURE = 2'd1,
    FRAME_HOLD = 2'd2                   // update and egress
  } frame_state_t;

  localparam logic [3:0] OWED_MAX = 4'd15;

  // INPUT REGISTERS
  logic [BEAT_W-1:0] beat_data;
  logic beat_last;
  logic valid_seen;
  logic ready_seen;
  logic strobe;
  logic beat;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
      ready_seen <= 1'b0;
      strobe <= 1'b0;
    end else begin
      valid_seen <= s_axis_tvalid;
      ready_seen <= s_axis_tready;
      strobe <= slot_start;
    end
  end

  assign beat = valid_seen && ready_seen;

  // FRAME STATE
  frame_state_t state;
  logic [BEAT_COUNT_W-1:0] count;       // beats of the frame so far
  logic count_at_last;                  // count is 1,279
  logic count_at_penultimate;           // count is 1,278
  logic [3:0] owed;
  logic pending;

  // Beat of the frame and its place
  logic frame_beat;
  logic gram_beat;
  logic second_half;

  assign frame_beat = beat && (state == FRAME_CAPTURE);
  assign gram_beat = (count[BEAT_COUNT_W-1:8] == '0);
  assign second_half = count[0];

  // NEXT STATE
  // The beat is handled first, then the strobe in the state the beat left, then the capture start.
  frame_state_t state_next;
  logic [3:0] owed_next;
  logic pending_next;
  logic start_next;
  logic done_next;
  logic error_next;
  logic overrun_next;
  logic stray_next;
  logic dropped_next;
  logic frame_ends;
  logic hold_next;
  logic last_offered;

  always_comb begin
    state_next = slot_end ? FRAME_IDLE : state;
    owed_next = owed;
    pending_next = pending;
    start_next = 1'b0;
    done_next = 1'b0;
    error_next = 1'b0;
    overrun_next = 1'b0;
    stray_next = 1'b0;
    dropped_next = 1'b0;

    // Beat
    if (frame_beat) begin
      if (count_at_last) begin
        if (beat_last) begin
          state_next = FRAME_HOLD;
          done_next = 1'b1;
        end else begin
          state_next = FRAME_IDLE;
          error_next = 1'b1;
          owed_next = (owed_next == OWED_MAX) ? OWED_MAX : owed_next + 4'd1;
        end
      end else if (beat_last) begin
        state_next = FRAME_IDLE;
        error_next = 1'b1;
      end
    end else if (beat) begin
      if (owed_next != 4'd0) begin
        if (beat_last) begin
          owed_next = owed_next - 4'd1;
          dropped_next = 1'b1;
        end
      end else begin
        stray_next = 1'b1;
      end
    end

    // Strobe
    if (strobe) begin
      case (state_next)
        FRAME_CAPTURE: begin
          state_next = FRAME_IDLE;
          error_next = 1'b1;
          owed_next = (owed_next == OWED_MAX) ? OWED_MAX : owed_next + 4'd1;
          pending_next = 1'b1;
        end
        FRAME_HOLD: begin
          overrun_next = 1'b1;
          owed_next = (owed_next == OWED_MAX) ? OWED_MAX : owed_next + 4'd1;
        end
        default: begin
          if (pending_next) begin
            overrun_next = 1'b1;
            owed_next = (owed_next == OWED_MAX) ? OWED_MAX : owed_next + 4'd1;
          end
          pending_next = 1'b1;
        end
      endcase
    end

    // Capture start
    if (state_next == FRAME_IDLE && pending_next && owed_next == 4'd0) begin
      state_next = FRAME_CAPTURE;
      pending_next = 1'b0;
      start_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FRAME_IDLE;
      owed <= 4'd0;
      pending <= 1'b0;
    end else begin
      state <= state_next;
      owed <= owed_next;
      pending <= pending_next;
    end
  end

  // BEAT COUNTER
  // Zero outside capture and after a frame's end, so a capture always starts from zero without
  // waiting for the capture decision.
  assign frame_ends = (frame_beat && beat_last) || strobe;

  always_ff @(posedge clk) begin
    if (!rst_n || state != FRAME_CAPTURE || frame_ends) begin
      count <= '0;
      count_at_last <= 1'b0;
      count_at_penultimate <= 1'b0;
    end else if (frame_beat) begin
      count <= count + 1'b1;
      count_at_last <= count_at_penultimate;
      count_at_penultimate <= (count == BEAT_COUNT_W'(FRAME_BEATS - 3));
    end
  end

  // READY
  // The handshake is seen only through the input registers, so a beat may already be taken at the
  // edge where this register changes. Next to the last beat, ready is therefore high only every
  // other cycle, and no beat can follow beat 1,279 into update. Both terms are taken before the
  // frame's outcome is known, which at worst costs a frame that ends in error one ready cycle.
  assign hold_next = (state == FRAME_HOLD && !slot_end) || (frame_beat && count_at_last);
  assign last_offered = (state == FRAME_CAPTURE) && (frame_beat ? count_at_penultimate : count_at_last) && s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !port_hold && !hold_next && !last_offered;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_start <= 1'b0;
      gram_done <= 1'b0;
      frame_done <= 1'b0;
      frame_error <= 1'b0;
      overrun <= 1'b0;
      stray_beat <= 1'b0;
      dropped_frame <= 1'b0;
    end else begin
      capture_start <= start_next;
      gram_done <= frame_beat && (count == BEAT_COUNT_W'(GRAM_BEATS - 1)) && !beat_last;
      frame_done <= done_next;
      frame_error <= error_next;
      overrun <= overrun_next;
      stray_beat <= stray_next;
      dropped_frame <= dropped_next;
    end
  end

  // STORE WRITES
  // Channel beat j = count - 256 holds half j[0] of word j[9:1], and word n of antenna group n[1:0]
  // goes to macro n[1] at address {n[8:2], n[0]}.
  logic [1:0] block;                    // j[9:8]
  logic [WORD_W-1:0] word;

  assign block = 2'(count[BEAT_COUNT_W-1:8] - 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_we <= 1'b0;
      chan_we <= 2'b00;
    end else begin
      gram_we <= frame_beat && gram_beat;
      chan_we[0] <= frame_beat && !gram_beat && second_half && !count[2];
      chan_we[1] <= frame_beat && !gram_beat && second_half && count[2];
    end
  end

  // Address and data load on any beat, frame or not, which keeps the state off their enables; only
  // the write enables above need it.
  always_ff @(posedge clk) begin
    if (beat) begin
      gram_addr <= count[7:0];
      chan_addr <= {block, count[7:3], count[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (beat && !(second_half && !gram_beat)) begin
      word[BEAT_W-1:0] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat && second_half && !gram_beat) begin
      word[WORD_W-1:BEAT_W] <= beat_data;
    end
  end

  assign gram_wdata = word[GRAM_W-1:0];
  assign chan_wdata = word;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_n && beat) begin
      assert (state != FRAME_HOLD);
    end
  end

endmodule
