// Egress: weight reads, gain products and the AXI4-Stream output register.
module olkhon_egress
  import olkhon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  output logic done,
  output logic busy,
  input  logic [LAYERS-1:0][GAIN_W-1:0] gain,
  input  logic [LAYERS-1:0][SCALE_W-1:0] scale,
  output logic weight_sat,              // a streamed component saturated
  output logic egr_ce,
  output logic [RAM_ADDR_W-1:0] egr_addr,
  input  logic [1:0][WORD_W-1:0] wgt_rdata,
  output logic [BEAT_W-1:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready,
  input  logic port_hold,
  input  logic rst_pin_n                // reset pin ahead of its synchronizer, for the checks alone
);

  localparam int WORDS = EGRESS_BEATS / 2;
  localparam int WORD_INDEX_W = $clog2(WORDS);
  localparam int BEAT_INDEX_W = $clog2(EGRESS_BEATS);
  localparam int PARTS = BEAT_W / 16;           // I and Q of four antennas
  localparam int PRODUCT_W = 32;
  localparam int GAIN_DIGITS = GAIN_W / 2 + 1;
  localparam int QUEUE_DEPTH = 3;

  // Beats the stages can hold: the queue, the products, the word register and the read register of
  // the weight macros, which keeps its word until the next read.
  localparam int CAPACITY = QUEUE_DEPTH + 1 + 2 + 2;

  // CLOCK GATE
  logic data_clk;

  olkhon_clock_gate u_data_gate (
    .clk(clk),
    .en(busy || !rst_n),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  // STAGE STATE
  logic running;
  logic [WORD_INDEX_W:0] issue_word;
  logic [WORD_INDEX_W-1:0] issue_index;
  logic fetch_valid;                            // read data lands in the read register at the edge
  logic [WORD_INDEX_W-1:0] fetch_index;
  logic read_valid;                             // read register holds a word not yet taken
  logic [WORD_INDEX_W-1:0] read_index;
  logic word_valid;
  logic word_half;
  logic [WORD_INDEX_W-1:0] word_index;
  logic product_valid;
  logic [BEAT_INDEX_W-1:0] product_index;
  logic [1:0] queue_count;
  logic [1:0] queue_read;
  logic [1:0] queue_write_pointer;
  logic taken;

  // STAGE MOVES
  // Every move is decided from registered state. m_axis_tready acts on the output register alone,
  // and the queue learns of a taken beat one cycle later through taken.
  logic [1:0] queue_occupied;
  logic [1:0] queue_read_next;
  logic [1:0] queue_head;
  logic head_valid;
  logic output_enable;
  logic product_move;
  logic word_move;
  logic word_free;
  logic read_move;
  logic [3:0] held;
  logic issue;

  assign queue_occupied = queue_count - 2'(taken);
  assign queue_read_next = queue_read == 2'(QUEUE_DEPTH - 1) ? '0 : queue_read + 1'b1;
  assign queue_head = taken ? queue_read_next : queue_read;
  assign head_valid = queue_occupied != '0;
  assign output_enable = !m_axis_tvalid || m_axis_tready;
  assign product_move = product_valid && queue_occupied != 2'(QUEUE_DEPTH);
  assign word_move = word_valid && (!product_valid || product_move);
  assign word_free = !word_valid || (word_move && word_half);
  assign read_move = read_valid && word_free;
  assign held = 4'(queue_occupied) + 4'(product_valid) + (word_valid ? 4'(2 - 32'(word_half)) : 4'd0) + {2'b00, read_valid, 1'b0} + {2'b00, fetch_valid, 1'b0} + {2'b00, egr_ce, 1'b0};

  // A read is issued only when its two beats fit, and never in two cycles in a row, since the word
  // register drains one beat a cycle.
  assign issue = running && !issue_word[WORD_INDEX_W] && !egr_ce && held + 4'd2 <= 4'(CAPACITY);

  // READ ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      issue_word <= '0;
      issue_index <= '0;
      egr_ce <= 1'b0;
      egr_addr <= '0;
      fetch_valid <= 1'b0;
      fetch_index <= '0;
      read_valid <= 1'b0;
      read_index <= '0;
    end else begin
      done <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      if (start && !busy) begin
        running <= 1'b1;
        busy <= 1'b1;
        issue_word <= '0;
      end else if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
        running <= 1'b0;
        busy <= 1'b0;
      end else if (issue) begin
        issue_word <= issue_word + 1'b1;
      end

      // Word n is address (s * 8 + l) * 2 + g mod 2 of macro g / 2, where n = (s * 8 + l) * 4 + g.
      egr_ce <= issue;
      egr_addr <= {issue_word[WORD_INDEX_W-1:2], issue_word[0]};
      issue_index <= issue_word[WORD_INDEX_W-1:0];
      fetch_valid <= egr_ce;
      fetch_index <= issue_index;
      if (fetch_valid) begin
        read_valid <= 1'b1;
        read_index <= fetch_index;
      end else if (read_move) begin
        read_valid <= 1'b0;
      end
    end
  end

  // WORD REGISTER AND GAIN DIGITS
  // The high half moves down once the low half is taken, so the products always read the low half.
  logic [BEAT_W-1:0] word_low;
  logic [BEAT_W-1:0] word_high;
  logic [GAIN_DIGITS-1:0] recoded_plus_one;
  logic [GAIN_DIGITS-1:0] recoded_minus_one;
  logic [GAIN_DIGITS-1:0] recoded_plus_two;
  logic [GAIN_DIGITS-1:0] recoded_minus_two;
  logic [GAIN_DIGITS-1:0] gain_plus_one;
  logic [GAIN_DIGITS-1:0] gain_minus_one;
  logic [GAIN_DIGITS-1:0] gain_plus_two;
  logic [GAIN_DIGITS-1:0] gain_minus_two;
  logic [SCALE_W-1:0] word_scale;

  olkhon_booth_recode #(
    .MULTIPLIER_W(GAIN_W)
  ) u_gain_recode (
    .multiplier(gain[read_index[4:2]]),
    .plus_one(recoded_plus_one),
    .minus_one(recoded_minus_one),
    .plus_two(recoded_plus_two),
    .minus_two(recoded_minus_two)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_half <= 1'b0;
      word_index <= '0;
    end else if (read_move) begin
      word_valid <= 1'b1;
      word_half <= 1'b0;
      word_index <= read_index;
    end else if (word_move) begin
      word_valid <= !word_half;
      word_half <= !word_half;
    end
  end

  always_ff @(posedge data_clk) begin
    if (read_move) begin
      word_low <= wgt_rdata[read_index[1]][BEAT_W-1:0];
      word_high <= wgt_rdata[read_index[1]][WORD_W-1:BEAT_W];
    end else if (word_move) begin
      word_low <= word_high;
    end
    if (read_move) begin
      gain_plus_one <= recoded_plus_one;
      gain_minus_one <= recoded_minus_one;
      gain_plus_two <= recoded_plus_two;
      gain_minus_two <= recoded_minus_two;
      word_scale <= scale[read_index[4:2]];
    end
  end

  // GAIN PRODUCTS
  // Beat 2n carries antennas 8g to 8g+3 (the low half of word n), beat 2n+1 the high half.
  logic [PARTS-1:0][15:0] scaled;
  logic [PARTS-1:0] part_saturated;
  logic [SCALE_W-1:0] product_scale;

  always_ff @(posedge data_clk) begin
    if (word_move) begin
      product_scale <= word_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_index <= '0;
    end else begin
      product_valid <= word_move || (product_valid && !product_move);
      if (word_move) begin
        product_index <= {word_index, word_half};
      end
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [PRODUCT_W-1:0] product_sum;
    logic [PRODUCT_W-1:0] product_carry;
    logic [PRODUCT_W-1:0] product;
    logic [PRODUCT_W+SCALE_MAX-1:0] shifted;
    logic signed [SCALE_MAX+16:0] quotient;
    logic [14:0] remainder;
    logic round_up;
    logic high;
    logic low;

    olkhon_multiply_add #(
      .DIGITS(GAIN_DIGITS),
      .MULTIPLICAND_W(16),
      .MULTIPLICAND_SIGNED(1'b1),
      .WIDTH(PRODUCT_W),
      .ADDENDS(0)
    ) u_product (
      .plus_one(gain_plus_one),
      .minus_one(gain_minus_one),
      .plus_two(gain_plus_two),
      .minus_two(gain_minus_two),
      .multiplicand(word_low[16*part+15:16*part]),
      .addend_a('0),
      .addend_b('0),
      .sum(product_sum),
      .carry(product_carry)
    );

    always_ff @(posedge data_clk) begin
      if (word_move) begin
        product <= product_sum + product_carry;
      end
    end

    // q = narrow(g w 2^e, 15, 16), saturation found before the rounding increment
    assign shifted = {{SCALE_MAX{product[PRODUCT_W-1]}}, product} << product_scale;
    assign quotient = shifted[PRODUCT_W+SCALE_MAX-1:15];
    assign remainder = shifted[14:0];
    assign round_up = remainder > 15'h4000 || (remainder == 15'h4000 && quotient[0]);
    assign high = quotient > 21'sd32767 || (quotient == 21'sd32767 && round_up);
    assign low = quotient < -21'sd32768;
    assign scaled[part] = high ? 16'h7FFF : (low ? 16'h8000 : quotient[15:0] + 16'(round_up));
    assign part_saturated[part] = high || low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_sat <= 1'b0;
    end else begin
      weight_sat <= product_move && (|part_saturated);
    end
  end

  // QUEUE
  logic [BEAT_W-1:0] queue_data [QUEUE_DEPTH];
  logic queue_last [QUEUE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write_pointer <= '0;
      taken <= 1'b0;
    end else begin
      queue_count <= queue_count - 2'(taken) + 2'(product_move);
      queue_read <= queue_head;
      if (product_move) begin
        queue_write_pointer <= queue_write_pointer == 2'(QUEUE_DEPTH - 1) ? '0 : queue_write_pointer + 1'b1;
      end
      taken <= output_enable && head_valid && !port_hold;
    end
  end

  always_ff @(posedge data_clk) begin
    if (product_move) begin
      queue_data[queue_write_pointer] <= scaled;
      queue_last[queue_write_pointer] <= product_index == '1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || port_hold) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (output_enable) begin
      m_axis_tvalid <= head_valid;
      m_axis_tlast <= head_valid && queue_last[queue_head];
    end
  end

  always_ff @(posedge data_clk) begin
    if (output_enable && head_valid) begin
      m_axis_tdata <= queue_data[queue_head];
    end
  end

`ifndef SYNTHESIS
  // A read must never land on a word the word register has not taken yet.
  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_n && fetch_valid) begin
      assert (!read_valid || read_move);
    end
  end
`endif

endmodule
