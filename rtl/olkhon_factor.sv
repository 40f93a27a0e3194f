// LDL factor unit: regularized Gram matrices to a double-buffered factor store.
module olkhon_factor (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start,
  input  logic [31:0] alpha,           // u32.24
  input  logic abort,
  output logic busy,

  // Gram RAM read port
  output logic gram_ce,
  output logic [7:0] gram_addr,
  input  logic [127:0] gram_rdata,

  // factor store
  output logic [1:0] fs_full,
  output logic [1:0] fs_clamp,
  input  logic [1:0] fs_release,
  input  logic fs_rd_en,
  input  logic fs_rd_buf,
  input  logic [5:0] fs_rd_step,
  output logic [47:0] fs_rd_data       // {im, re} s24.18
);

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_MAC = 2'd1;
  localparam logic [1:0] KIND_LMUL = 2'd2;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,                         // column 0: A_i0 only
    PHASE_LDIAG,                        // L of the new diagonal row
    PHASE_DIAG,                         // diagonal row
    PHASE_LREST,                        // L of the rows below it
    PHASE_ROWS,                         // rows below the diagonal
    PHASE_DRAIN                         // last reciprocal
  } phase_t;

  // lower-triangle index of (i, 0), i(i-1)/2
  function automatic logic [4:0] triangle(input logic [2:0] i);
    case (i)
      3'd2: return 5'd1;
      3'd3: return 5'd3;
      3'd4: return 5'd6;
      3'd5: return 5'd10;
      3'd6: return 5'd15;
      3'd7: return 5'd21;
      default: return 5'd0;
    endcase
  endfunction

  // store entry of a solve step, L_ik at its lower-triangle index and R_i at 32 + i
  function automatic logic [5:0] step_entry(input int step);
    int n;
    if (step < 28) begin
      return 6'(step);
    end
    if (step < 36) begin
      return 6'(step + 4);
    end
    n = 36;
    for (int i = 6; i >= 0; i--) begin
      for (int k = 7; k > i; k--) begin
        if (n == step) begin
          return 6'(k * (k - 1) / 2 + i);
        end
        n++;
      end
    end
    return 6'd0;
  endfunction

  logic gclk;
  logic active;                         // a subband is being factored
  logic [3:0] subband;
  logic [31:0] alpha_held;
  logic restart;
  logic begin_subband;
  logic finish;
  logic buffer;

  logic recip_done;
  logic [23:0] recip_value;
  logic recip_clamp;
  logic [2:0] recip_column;
  logic clamp_seen;

  // CLOCK GATE
  // The data path runs only while a subband is being factored.

  olkhon_clock_gate u_clock_gate (
    .clk(clk),
    .en(active || !rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // RUN CONTROL
  // Start restarts at subband 0 and keeps full buffers. Abort also empties them.

  assign restart = start || abort;
  assign buffer = subband[0];
  assign begin_subband = busy && !active && !fs_full[buffer] && !restart;
  assign finish = recip_done && recip_column == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      busy <= 1'b0;
      active <= 1'b0;
      subband <= '0;
    end else if (start) begin
      busy <= 1'b1;
      active <= 1'b0;
      subband <= '0;
    end else if (begin_subband) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
      subband <= subband + 4'd1;
      busy <= subband != 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      alpha_held <= alpha;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fs_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (finish && buffer == 1'(b)) begin
          fs_full[b] <= 1'b1;
        end else if (fs_release[b]) begin
          fs_full[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_clamp <= '0;
    end else if (finish) begin
      fs_clamp[buffer] <= clamp_seen || recip_clamp;
    end
  end

  // SEQUENCER
  // Ops issue in order, at most every other cycle, and wait for their operands and for
  // a pending Newton product. A row's MACs go to one accumulator.

  phase_t phase;
  logic [2:0] column;
  logic [2:0] row;
  logic [2:0] term;

  logic [1:0] op_kind;
  logic [2:0] op_row;
  logic [2:0] op_column;
  logic op_first;
  logic op_last;
  logic op_diag;
  logic [4:0] op_entry;                 // lower-triangle index of (op_row, op_column)
  logic [4:0] op_l_index;
  logic [4:0] op_c_index;
  logic [3:0] op_gram_word;
  logic [1:0] op_part;
  logic op_ready;
  logic issue;

  logic [27:0] c_ready;
  logic [27:0] l_ready;
  logic [7:0] r_ready;
  logic read_valid;
  logic newton_request;

  always_comb begin
    op_kind = KIND_MAC;
    op_row = row;
    op_column = column;
    op_first = term == 3'd0;
    op_last = term == column - 3'd1;
    op_diag = 1'b0;
    case (phase)
      PHASE_LOAD: begin
        op_kind = KIND_LOAD;
        op_column = 3'd0;
        op_first = 1'b1;
        op_last = 1'b1;
        op_diag = row == 3'd0;
      end
      PHASE_LDIAG: begin
        op_kind = KIND_LMUL;
        op_row = column;
        op_column = column - 3'd1;
        op_first = 1'b0;
        op_last = 1'b0;
      end
      PHASE_DIAG: begin
        op_row = column;
        op_diag = 1'b1;
      end
      PHASE_LREST: begin
        op_kind = KIND_LMUL;
        op_column = column - 3'd1;
        op_first = 1'b0;
        op_last = 1'b0;
      end
      default: begin
      end
    endcase
  end

  assign op_entry = triangle(op_row) + 5'(op_column);
  assign op_l_index = triangle(op_row) + 5'(term);
  assign op_c_index = (op_kind == KIND_LMUL) ? op_entry : triangle(op_column) + 5'(term);

  // Gram words 0 and 1 hold the diagonal, words 2 to 15 two lower entries each
  assign op_gram_word = op_diag ? {3'd0, op_column[2]} : 4'd2 + 4'(op_entry[4:1]);
  assign op_part = op_diag ? op_column[1:0] : {1'b0, op_entry[0]};

  always_comb begin
    case (op_kind)
      KIND_MAC: op_ready = l_ready[op_l_index] && c_ready[op_c_index];
      KIND_LMUL: op_ready = r_ready[op_column] && c_ready[op_c_index];
      default: op_ready = 1'b1;
    endcase
  end

  assign issue = active && !restart && phase != PHASE_IDLE && phase != PHASE_DRAIN && op_ready && !read_valid && !newton_request;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      phase <= PHASE_IDLE;
      column <= 3'd0;
      row <= 3'd0;
      term <= 3'd0;
    end else if (begin_subband) begin
      phase <= PHASE_LOAD;
      column <= 3'd0;
      row <= 3'd0;
      term <= 3'd0;
    end else if (finish) begin
      phase <= PHASE_IDLE;
    end else if (issue) begin
      case (phase)
        PHASE_LOAD: begin
          row <= row + 3'd1;
          if (row == 3'd7) begin
            phase <= PHASE_LDIAG;
            column <= 3'd1;
          end
        end
        PHASE_LDIAG: begin
          phase <= PHASE_DIAG;
          term <= 3'd0;
        end
        PHASE_DIAG: begin
          term <= term + 3'd1;
          if (op_last) begin
            phase <= (column == 3'd7) ? PHASE_DRAIN : PHASE_LREST;
            row <= column + 3'd1;
          end
        end
        PHASE_LREST: begin
          row <= row + 3'd1;
          if (row == 3'd7) begin
            phase <= PHASE_ROWS;
            row <= column + 3'd1;
            term <= 3'd0;
          end
        end
        PHASE_ROWS: begin
          term <= term + 3'd1;
          if (op_last) begin
            term <= 3'd0;
            row <= row + 3'd1;
            if (row == 3'd7) begin
              phase <= PHASE_LDIAG;
              column <= column + 3'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // READ STAGE

  logic [1:0] read_kind;
  logic read_first;
  logic read_last;
  logic read_diag;
  logic [4:0] read_entry;
  logic [4:0] read_l_index;
  logic [4:0] read_c_index;
  logic [2:0] read_column;
  logic [3:0] read_gram_word;
  logic [1:0] read_part;
  logic [47:0] l_operand;
  logic [63:0] c_operand;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_kind <= op_kind;
      read_first <= op_first;
      read_last <= op_last;
      read_diag <= op_diag;
      read_entry <= op_entry;
      read_l_index <= op_l_index;
      read_c_index <= op_c_index;
      read_column <= op_column;
      read_gram_word <= op_gram_word;
      read_part <= op_part;
    end
  end

  // The Gram read leaves from the read stage, so its word arrives with the product. None
  // leaves after an abort, because ingest may write the Gram RAM right after one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_ce <= 1'b0;
    end else begin
      gram_ce <= read_valid && read_first && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_addr <= '0;
    end else if (read_valid && read_first) begin
      gram_addr <= {subband, read_gram_word};
    end
  end

  // STORES
  // C of the subband in progress, and two buffers of L and R. Each entry has a clock
  // gate of its own, so a write needs no hold multiplexer.

  logic [63:0] c_work [28];
  logic [47:0] l_store [2][28];
  logic [23:0] r_store [2][8];

  // Indices 28 to 31 never occur; reading them as zero keeps the mux free of unknowns.
  logic [47:0] l_entry;
  logic [63:0] c_entry;

  assign l_entry = (read_l_index < 5'd28) ? l_store[buffer][read_l_index] : '0;
  assign c_entry = (read_c_index < 5'd28) ? c_work[read_c_index] : '0;
  assign l_operand = (read_kind == KIND_LMUL) ? {24'd0, r_store[buffer][read_column]} : l_entry;
  assign c_operand = c_entry;

  logic l_valid;
  logic [4:0] l_dest;
  logic [47:0] l_value;
  logic c_valid;
  logic d_valid;
  logic [4:0] c_dest;
  logic [63:0] c_value;
  logic [31:0] d_value;

  for (genvar e = 0; e < 28; e++) begin : g_c_work
    logic entry_clock;
    logic [63:0] entry;

    olkhon_clock_gate u_clock_gate (
      .clk(clk),
      .en((c_valid && c_dest == 5'(e)) || !rst_n),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= c_value;
    end

    assign c_work[e] = entry;
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar e = 0; e < 28; e++) begin : g_l
      logic entry_clock;
      logic [47:0] entry;

      olkhon_clock_gate u_clock_gate (
        .clk(clk),
        .en((l_valid && buffer == 1'(b) && l_dest == 5'(e)) || !rst_n),
        .scan_en(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= l_value;
      end

      assign l_store[b][e] = entry;
    end

    for (genvar e = 0; e < 8; e++) begin : g_r
      logic entry_clock;
      logic [23:0] entry;

      olkhon_clock_gate u_clock_gate (
        .clk(clk),
        .en((recip_done && buffer == 1'(b) && recip_column == 3'(e)) || !rst_n),
        .scan_en(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= recip_value;
      end

      assign r_store[b][e] = entry;
    end
  end

  // SCOREBOARD

  always_ff @(posedge clk) begin
    if (!rst_n || begin_subband) begin
      c_ready <= '0;
      l_ready <= '0;
      r_ready <= '0;
    end else begin
      if (c_valid) begin
        c_ready[c_dest] <= 1'b1;
      end
      if (l_valid) begin
        l_ready[l_dest] <= 1'b1;
      end
      if (recip_done) begin
        r_ready[recip_column] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || begin_subband) begin
      recip_column <= '0;
      clamp_seen <= 1'b0;
    end else if (recip_done) begin
      recip_column <= recip_column + 3'd1;
      clamp_seen <= clamp_seen || recip_clamp;
    end
  end

  // DATA PATH

  logic newton_grant;
  logic newton_done;
  logic [31:0] newton_x;
  logic [31:0] newton_y;
  logic [31:0] newton_value;

  olkhon_factor_mac u_mac (
    .clk(clk),
    .gclk(gclk),
    .rst_n(rst_n),
    .flush(restart),
    .read_valid(read_valid),
    .read_kind(read_kind),
    .read_first(read_first),
    .read_last(read_last),
    .read_diag(read_diag),
    .read_dest(read_entry),
    .read_part(read_part),
    .l_operand(l_operand),
    .c_operand(c_operand),
    .newton_request(newton_request),
    .newton_x(newton_x),
    .newton_y(newton_y),
    .newton_grant(newton_grant),
    .newton_done(newton_done),
    .newton_value(newton_value),
    .gram_rdata(gram_rdata),
    .alpha(alpha_held),
    .l_valid(l_valid),
    .l_dest(l_dest),
    .l_value(l_value),
    .c_valid(c_valid),
    .d_valid(d_valid),
    .c_dest(c_dest),
    .c_value(c_value),
    .d_value(d_value)
  );

  olkhon_factor_recip u_recip (
    .clk(clk),
    .gclk(gclk),
    .rst_n(rst_n),
    .flush(restart),
    .start(d_valid),
    .d(d_value),
    .newton_request(newton_request),
    .newton_x(newton_x),
    .newton_y(newton_y),
    .newton_grant(newton_grant),
    .newton_done(newton_done),
    .newton_value(newton_value),
    .done(recip_done),
    .value(recip_value),
    .clamp(recip_clamp)
  );

  // READ PORT
  // Step to entry is a constant table, so the path is a decode and one selection.

  logic [5:0] step_entries [64];
  logic [5:0] read_port_entry;

  for (genvar s = 0; s < 64; s++) begin : g_step
    assign step_entries[s] = step_entry(s);
  end

  assign read_port_entry = step_entries[fs_rd_step];

  always_ff @(posedge clk) begin
    if (fs_rd_en) begin
      if (read_port_entry[5]) begin
        fs_rd_data <= {24'd0, r_store[fs_rd_buf][read_port_entry[2:0]]};
      end else begin
        fs_rd_data <= l_store[fs_rd_buf][read_port_entry[4:0]];
      end
    end
  end

endmodule
