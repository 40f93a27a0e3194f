// Unit testbench of egress: the model's stream, bit for bit, under several back-pressure patterns.
module egress_tb;

  import olkhon_pkg::*;

  localparam int WORDS = EGRESS_BEATS / 2;
  localparam int STREAM_LIMIT = EGRESS_BEATS + 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_hold = 1'b0;
  logic start = 1'b0;
  logic done;
  logic busy;
  logic [LAYERS-1:0][GAIN_W-1:0] gain;
  logic [LAYERS-1:0][SCALE_W-1:0] scale;
  logic weight_sat;
  logic egr_ce;
  logic [RAM_ADDR_W-1:0] egr_addr;
  logic [1:0][WORD_W-1:0] wgt_rdata;
  logic [BEAT_W-1:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic load_we = 1'b0;
  logic [RAM_ADDR_W-1:0] load_addr = '0;
  logic [1:0][WORD_W-1:0] load_data;

  always #0.5 clk = !clk;

  olkhon_egress dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .done(done),
    .busy(busy),
    .gain(gain),
    .scale(scale),
    .weight_sat(weight_sat),
    .egr_ce(egr_ce),
    .egr_addr(egr_addr),
    .wgt_rdata(wgt_rdata),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .port_hold(port_hold),
    .rst_pin_n(rst_n)
  );

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    olkhon_weight_ram u_weights (
      .clk(clk),
      .ce(load_we || egr_ce),
      .we(load_we),
      .addr(load_we ? load_addr : egr_addr),
      .wdata(load_data[macro]),
      .rdata(wgt_rdata[macro])
    );
  end

  // EXPECTED VALUES
  logic [31:0] result [13];
  logic [WORD_W-1:0] weights [WORDS];
  logic [BEAT_W-1:0] expected [EGRESS_BEATS];
  logic [31:0] scale_word [1];
  int saturated_beats;
  int errors = 0;
  string dump_dir;

  function automatic void fail(string message);
    errors++;
    if (errors < 20) $display("ERROR: %s (time %0t)", message, $time);
  endfunction

  task automatic load_expected();
    int fd;
    if (!$value$plusargs("dump=%s", dump_dir)) $fatal(1, "give +dump=FOLDER");
    fd = $fopen({dump_dir, "/result.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot read %s/result.hex", dump_dir);
    $fclose(fd);
    $readmemh({dump_dir, "/result.hex"}, result);
    $readmemh($sformatf("%s/resolve%0d/weights.hex", dump_dir, result[1] - 1), weights);
    $readmemh({dump_dir, "/egress.hex"}, expected);
    for (int l = 0; l < LAYERS; l++) gain[l] = result[5 + l][15:0];
    scale_word[0] = '0;
    fd = $fopen({dump_dir, "/scale.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh({dump_dir, "/scale.hex"}, scale_word);
    end
    scale = scale_word[0][23:0];
    count_saturated_beats();
  endtask

  // A beat saturates where round(g w 2^e / 2^15), half to even, leaves the 16-bit range in any of
  // its eight components. Beat 2n + h holds word n (layer (n / 4) mod 8), half h.
  task automatic count_saturated_beats();
    longint product;
    longint quotient;
    longint remainder;
    longint half;
    logic [15:0] part;
    int layer;
    bit saturated;
    saturated_beats = 0;
    for (int beat = 0; beat < EGRESS_BEATS; beat++) begin
      layer = (beat / 8) % LAYERS;
      saturated = 1'b0;
      for (int k = 0; k < 8; k++) begin
        part = weights[beat / 2][128 * (beat % 2) + 16 * k +: 16];
        product = longint'(gain[layer]) * longint'($signed(part));
        quotient = product >>> (15 - int'(scale[layer]));
        remainder = product - (quotient <<< (15 - int'(scale[layer])));
        half = 64'sd1 <<< (14 - int'(scale[layer]));
        if (remainder > half || (remainder == half && quotient[0])) quotient++;
        if (quotient > 32767 || quotient < -32768) saturated = 1'b1;
      end
      if (saturated) saturated_beats++;
    end
  endtask

  // Word n = (s * 8 + l) * 4 + g is address (s * 8 + l) * 2 + g mod 2 of macro g / 2.
  task automatic write_weights();
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      load_we = 1'b1;
      load_addr = RAM_ADDR_W'(address);
      for (int macro = 0; macro < 2; macro++) begin
        load_data[macro] = weights[(address / 2) * 4 + macro * 2 + address % 2];
      end
    end
    @(negedge clk);
    load_we = 1'b0;
  endtask

  // MONITOR
  int beats;
  int done_count;
  int weight_sat_count;
  bit stream_on;
  bit stream_checks;
  logic [BEAT_W-1:0] held_data;
  logic held_last;
  logic held_pending = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !port_hold && stream_checks) begin
      if (held_pending && m_axis_tvalid && (m_axis_tdata !== held_data || m_axis_tlast !== held_last)) begin
        fail("beat changed while tready was low");
      end
      if (stream_on && !m_axis_tvalid) fail($sformatf("tvalid fell after beat %0d", beats));
      if (m_axis_tvalid) stream_on = 1'b1;
      if (m_axis_tvalid && m_axis_tready) begin
        if (beats >= EGRESS_BEATS) begin
          fail("beat after the last");
        end else begin
          if (m_axis_tdata !== expected[beats]) fail($sformatf("beat %0d: %h, model %h", beats, m_axis_tdata, expected[beats]));
          if (m_axis_tlast !== (beats == EGRESS_BEATS - 1)) fail($sformatf("beat %0d: tlast %b", beats, m_axis_tlast));
        end
        beats++;
        if (m_axis_tlast) stream_on = 1'b0;
      end
      held_pending = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      if (done) done_count++;
      if (weight_sat) weight_sat_count++;
    end
  end

  // STREAMS
  // Pattern 0: tready always high. 1: random, 70% high. 2: long stalls. 3: short random gaps.
  int pattern;
  int stall;

  always @(negedge clk) begin
    case (pattern)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = ($urandom_range(99) < 70);
      2: begin
        if (stall > 0) begin
          stall--;
          m_axis_tready = 1'b0;
        end else if ($urandom_range(99) < 3) begin
          stall = $urandom_range(60, 5);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = 1'b1;
        end
      end
      default: m_axis_tready = ($urandom_range(99) < 92);
    endcase
  end

  task automatic run_stream(int kind, output int cycles);
    int count;
    pattern = kind;
    beats = 0;
    done_count = 0;
    weight_sat_count = 0;
    stream_on = 1'b0;
    stream_checks = 1'b1;
    held_pending = 1'b0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    count = 1;
    while (!done && count < 200000) begin
      @(negedge clk);
      count++;
    end
    cycles = count;
    repeat (8) @(negedge clk);
    if (beats != EGRESS_BEATS) fail($sformatf("pattern %0d: %0d beats", kind, beats));
    if (done_count != 1) fail($sformatf("pattern %0d: done seen %0d times", kind, done_count));
    if (weight_sat_count != saturated_beats) begin
      fail($sformatf("pattern %0d: %0d weight_sat pulses, %0d beats saturate", kind, weight_sat_count, saturated_beats));
    end
    if (busy) fail($sformatf("pattern %0d: busy after done", kind));
    if (m_axis_tvalid) fail($sformatf("pattern %0d: tvalid after the last beat", kind));
  endtask

  initial begin
    int cycles;
    load_expected();
    load_data = '0;
    pattern = 0;
    stall = 0;
    stream_checks = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    write_weights();

    run_stream(0, cycles);
    $display("FIGURE egress_cycles %0d", cycles);
    if (cycles > STREAM_LIMIT) fail($sformatf("stream takes %0d cycles", cycles));
    for (int kind = 1; kind <= 3; kind++) begin
      run_stream(kind, cycles);
      $display("FIGURE egress_cycles_pattern_%0d %0d", kind, cycles);
    end

    // Reset in mid-stream: the port hold drops tvalid at the next edge, the logic resets one cycle
    // later, and the next stream is whole.
    pattern = 1;
    stream_checks = 1'b0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (300) @(negedge clk);
    port_hold = 1'b1;
    @(negedge clk);
    if (m_axis_tvalid) fail("tvalid still high one edge after the port hold");
    rst_n = 1'b0;
    repeat (16) begin
      @(negedge clk);
      if (m_axis_tvalid) fail("tvalid high in reset");
    end
    if (busy || done || egr_ce || m_axis_tlast) fail("control not cleared by reset");
    port_hold = 1'b0;
    rst_n = 1'b1;
    run_stream(3, cycles);

    if (errors == 0) begin
      $display("PASS egress %s: scales %h, %0d saturated beats", dump_dir, scale, saturated_beats);
      $finish;
    end else begin
      $fatal(1, "FAIL egress %s: %0d errors", dump_dir, errors);
    end
  end

endmodule
