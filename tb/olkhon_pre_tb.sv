module olkhon_pre_tb;

  // REGISTER MAP
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] IRQ_ENABLE     = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] ALPHA          = 12'h00C;
  localparam logic [11:0] ALPHA_STEP     = 12'h010;
  localparam logic [11:0] GAIN_STEP      = 12'h014;
  localparam logic [11:0] GAIN_INIT      = 12'h020;
  localparam logic [11:0] GAIN_FINAL     = 12'h040;
  localparam logic [11:0] LIMIT          = 12'h080;
  localparam logic [11:0] RESOLVE_CYCLES = 12'h100;
  localparam logic [11:0] RESOLVE_COUNT  = 12'h104;
  localparam logic [11:0] LANES          = 12'h108;
  localparam logic [11:0] UPDATE_COUNT   = 12'h10C;
  localparam logic [11:0] BACKOFF_STEPS  = 12'h110;
  localparam logic [11:0] ALPHA_FINAL    = 12'h114;
  localparam logic [11:0] SLOT_COUNT     = 12'h118;
  localparam logic [11:0] FRAME_ERRORS   = 12'h11C;
  localparam logic [11:0] OVERRUNS       = 12'h120;
  localparam logic [11:0] STRAY_BEATS    = 12'h124;
  localparam logic [11:0] DROPPED_FRAMES = 12'h128;
  localparam logic [11:0] LAYER_SCALE    = 12'h12C;

  localparam logic [31:0] ID_VALUE = 32'h4F50_5245;
  localparam real PCLK_NS = 10.0;

  // CLOCKS, RESETS AND PORTS
  real  period;           // clk_core, from +period_ns
  real  core_reset_ns;    // minimum low time of rst_core_n
  real  apb_reset_ns;     // minimum low time of rst_apb_n
  logic clk_core;
  logic pclk;
  logic rst_core_n;
  logic rst_apb_n;

  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         slot_start;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         status_irq;
  logic         status_busy;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Loop bounds as variables keep the simulator from unrolling the loops.
  int    layers;
  int    config_words;
  int    flag_bits;

  string test;
  int    seed;
  int    errors;
  logic [31:0] random_state;

  // EXPECTED COUNTERS SINCE THE LAST CORE RESET
  int  slots_base;        // egress.slots_done at the last core reset
  int  frame_errors;
  int  overruns;
  int  dropped;
  int  stray;
  int  frames_sent;       // captured frames streamed by start_slot

  olkhon_pre dut (
    .clk_core      (clk_core),
    .pclk          (pclk),
    .rst_core_n    (rst_core_n),
    .rst_apb_n     (rst_apb_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .slot_start    (slot_start),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .status_irq    (status_irq),
    .status_busy   (status_busy),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  olkhon_tb_cases cases ();

  olkhon_tb_apb apb (
    .pclk      (pclk),
    .rst_apb_n (rst_apb_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  olkhon_tb_ingest ingest (
    .clk        (clk_core),
    .tdata      (s_axis_tdata),
    .tvalid     (s_axis_tvalid),
    .tlast      (s_axis_tlast),
    .tready     (s_axis_tready),
    .slot_start (slot_start)
  );

  olkhon_tb_egress egress (
    .clk        (clk_core),
    .rst_core_n (rst_core_n),
    .tdata      (m_axis_tdata),
    .tvalid     (m_axis_tvalid),
    .tlast      (m_axis_tlast),
    .tready     (m_axis_tready),
    .s_tready   (s_axis_tready)
  );

  olkhon_tb_reset_watch watch (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .s_tvalid    (s_axis_tvalid),
    .s_tready    (s_axis_tready),
    .m_tvalid    (m_axis_tvalid),
    .m_tready    (m_axis_tready),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pready      (apb_pready),
    .status_irq  (status_irq),
    .status_busy (status_busy)
  );

  olkhon_tb_zf_check zf ();

  // CLOCKS
  // pclk starts at a phase set by the seed, so runs meet the crossings at different points.
  initial begin
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    clk_core = 0;
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pclk = 0;
    #(0.35 + 0.45 * real'(seed % 10));
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // RESET PINS
  // A pin never changes within 5% of a period of either clock's edge, so the
  // bench and the synchronizers agree on the edge that first sees it.
  real last_core_edge;
  real last_pclk_edge;

  always @(posedge clk_core) last_core_edge = $realtime;
  always @(posedge pclk) last_pclk_edge = $realtime;

  task automatic clear_of_edges();
    for (int step = 0; step < 100; step++) begin
      if ($realtime - last_core_edge > 0.05 * period && $realtime - last_core_edge < 0.95 * period
          && $realtime - last_pclk_edge > 0.05 * PCLK_NS && $realtime - last_pclk_edge < 0.95 * PCLK_NS)
        return;
      #(0.1 * period);
    end
  endtask

  task automatic set_core_reset(bit value);
    clear_of_edges();
    rst_core_n = value;
  endtask

  task automatic set_apb_reset(bit value);
    clear_of_edges();
    rst_apb_n = value;
  endtask

  task automatic set_resets(bit value);
    clear_of_edges();
    rst_core_n = value;
    rst_apb_n = value;
  endtask

  // MESSAGES
  function automatic void fail(string text);
    $display("ERROR: %0t %s", $realtime, text);
    errors++;
  endfunction

  function automatic void note(string text);
    $display("%0t: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + ingest.errors + egress.errors + watch.errors + zf.errors + cases.missing;
  endfunction

  task automatic finish_run();
    if (egress.measured_slots > 0) $display("FIGURE update_cycles %0d", egress.max_update_cycles);
    $display("%0d slots streamed, %0d beats taken, %0d late beats in reset windows",
             egress.slots_done, ingest.accepted, watch.late_beats);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

  // WATCHDOG AND ERROR LIMIT
  initial begin
    real limit_ns;
    limit_ns = 600000.0;
    void'($value$plusargs("period_ns=%f", limit_ns));
    limit_ns = 600000.0 * (limit_ns > 1.0 ? limit_ns : 1.0);
    #(limit_ns);
    fail("watchdog: the run did not end");
    finish_run();
  end

  always begin
    #10000.0;
    if (total_errors() > 200) begin
      fail("too many errors, stopping");
      finish_run();
    end
  end

  // RANDOM NUMBERS
  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  function automatic real random_fraction();
    return real'(random_below(1000)) / 1000.0;
  endfunction

  // REGISTER TABLE
  // kind 0 unmapped, 1 read-only, 2 read-write, 3 STATUS
  function automatic int register_kind(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ID) return 1;
    if (word == IRQ_ENABLE) return 2;
    if (word == STATUS) return 3;
    if (word >= ALPHA && word <= GAIN_STEP) return 2;
    if (word >= GAIN_INIT && word <= GAIN_INIT + 12'h1C) return 2;
    if (word >= GAIN_FINAL && word <= GAIN_FINAL + 12'h1C) return 1;
    if (word >= LIMIT && word <= LIMIT + 12'h7C) return 2;
    if (word >= RESOLVE_CYCLES && word <= LAYER_SCALE) return 1;
    return 0;
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ID) return ID_VALUE;
    if (word == ALPHA) return 32'h0001_0000;
    if (word == ALPHA_STEP) return 32'h0010_0000;
    if (word == GAIN_STEP) return 32'h0000_1000;
    if (word >= GAIN_INIT && word <= GAIN_INIT + 12'h1C) return 32'h0000_8000;
    if (word >= LIMIT && word <= LIMIT + 12'h7C) return 32'hFFFF_FFFF;
    if (word == LANES) return 32'd4;
    return 32'd0;
  endfunction

  // Bits that a write must set; the rest of these words is not specified.
  function automatic logic [31:0] field_mask(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == IRQ_ENABLE) return 32'h0000_003F;
    if (word == GAIN_STEP) return 32'h0000_FFFF;
    if (word >= GAIN_INIT && word <= GAIN_INIT + 12'h1C) return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  // APB ACCESS
  // pready normally comes 3 to 5 cycles after penable, so after at most four
  // wait states. A LIMIT write can be held 60 cycles longer while the limits
  // are converted. The first access after a reset may meet core-ready as it
  // rises, and is given eight.
  localparam int WAITS = 4;
  localparam int LIMIT_WAITS = WAITS + 60;
  localparam int RELEASE_WAITS = 8;

  int limit_waits;        // most wait states of a LIMIT write

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    bit limit_word;
    limit_word = address >= LIMIT && address <= LIMIT + 12'h7F;
    apb.access(1, address, data, limit_word ? LIMIT_WAITS : WAITS, 0);
    if (!apb.done) fail($sformatf("write of %h to %h: no pready", data, address));
    else if (apb.slverr) fail($sformatf("write of %h to %h: pslverr", data, address));
    if (limit_word && apb.waits > limit_waits) limit_waits = apb.waits;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    apb.access(0, address, '0, WAITS, 0);
    data = apb.rdata;
    if (!apb.done) fail($sformatf("read of %h: no pready", address));
    else if (apb.slverr) fail($sformatf("read of %h: pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read(address, data);
    if (data !== value) fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, value));
  endtask

  // An access that must end with pslverr and no effect.
  task automatic expect_error(input bit write_access, input logic [11:0] address, input logic [31:0] data);
    apb.access(write_access, address, data, WAITS, 0);
    if (!apb.done) fail($sformatf("%s of %h: no pready", write_access ? "write" : "read", address));
    else if (!apb.slverr) fail($sformatf("%s of %h: no pslverr", write_access ? "write" : "read", address));
  endtask

  // Polls ID until the bridge serves it, as after a reset.
  task automatic wait_core_ready();
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb.access(0, ID, '0, RELEASE_WAITS, 0);
      if (apb.done && !apb.slverr) begin
        if (apb.rdata !== ID_VALUE) fail($sformatf("ID reads %h", apb.rdata));
        return;
      end
      if (!apb.done) fail("read of ID: no pready");
    end
    fail("the bridge still answers with pslverr 40 accesses after a reset");
  endtask

  task automatic configure(int c);
    for (int index = 0; index < config_words; index++) write(cases.setting_address(index), cases.setting(c, index));
  endtask

  // LIMIT_31 down to LIMIT_0 first, so that the first writes meet the Leff
  // conversion of a capture that has just started.
  task automatic configure_limits_first(int c);
    for (int index = config_words - 1; index >= 0; index--) write(cases.setting_address(index), cases.setting(c, index));
  endtask

  task automatic check_counters(string where);
    expect_register(SLOT_COUNT, 32'(egress.slots_done - slots_base), {where, ": SLOT_COUNT"});
    expect_register(FRAME_ERRORS, 32'(frame_errors), {where, ": FRAME_ERRORS"});
    expect_register(OVERRUNS, 32'(overruns), {where, ": OVERRUNS"});
    expect_register(DROPPED_FRAMES, 32'(dropped), {where, ": DROPPED_FRAMES"});
    expect_register(STRAY_BEATS, 32'(stray), {where, ": STRAY_BEATS"});
  endtask

  task automatic expect_status(input logic [8:0] value, input string where);
    logic [31:0] data;
    read(STATUS, data);
    if (data[8:0] !== value) fail($sformatf("%s: STATUS reads %h, expected %h", where, data[8:0], value));
  endtask

  // RESULT REGISTERS
  // With exact set, the flags were cleared before the slot and nothing else ran.
  task automatic check_results(int c, bit exact);
    logic [31:0] data;
    logic [31:0] lanes;
    string name;
    name = cases.names[c];
    read(STATUS, data);
    if (exact && data[8:0] !== cases.result(c, 0)[8:0])
      fail($sformatf("%s: STATUS %h, model %h", name, data[8:0], cases.result(c, 0)[8:0]));
    if (!exact && (data[5:0] & cases.result(c, 0)[5:0]) !== cases.result(c, 0)[5:0])
      fail($sformatf("%s: STATUS %h lacks flags %h", name, data[5:0], cases.result(c, 0)[5:0]));
    expect_register(RESOLVE_COUNT, cases.result(c, 1), {name, ": RESOLVE_COUNT"});
    expect_register(UPDATE_COUNT, cases.result(c, 2), {name, ": UPDATE_COUNT"});
    expect_register(BACKOFF_STEPS, cases.result(c, 3), {name, ": BACKOFF_STEPS"});
    expect_register(ALPHA_FINAL, cases.result(c, 4), {name, ": ALPHA_FINAL"});
    for (int l = 0; l < layers; l++)
      expect_register(GAIN_FINAL + 12'(4*l), cases.result(c, 5 + l), $sformatf("%s: GAIN_FINAL_%0d", name, l));
    expect_register(LAYER_SCALE, cases.layer_scale(c), {name, ": LAYER_SCALE"});
    read(LANES, lanes);
    if (lanes !== 32'd4) fail($sformatf("LANES reads %0d", lanes));
    expect_register(RESOLVE_CYCLES, 32'd32768 / (lanes == 0 ? 32'd1 : lanes), {name, ": RESOLVE_CYCLES"});
  endtask

  // SLOTS
  // Strobes in the first cycle the block is ready, then streams the frame.
  task automatic start_slot(int c);
    ingest.strobe_when_ready();
    egress.expect_slot(c);
    ingest.send(c, 0, 1280, 1279, 1, -1);
    egress.frame_ended(ingest.last_accept_time);
    frames_sent++;
  endtask

  task automatic wait_slots(int count);
    int cycles;
    cycles = 0;
    while (egress.slots_done < count && cycles < 200000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (egress.slots_done < count) fail($sformatf("egress of slot %0d did not end", count - 1));
  endtask

  // A slot of two or more re-solves cannot end its balancing within 16,384
  // cycles of its last beat, so 12,000 cycles after that beat the final
  // alpha and gains must still read as the previous slot left them.
  task automatic expect_held_results(int c, int previous);
    real due;
    string name;
    if (cases.result(c, 1) < 2) return;
    name = cases.names[c];
    due = ingest.last_accept_time + 12000.0 * period;
    if ($realtime < due) #(due - $realtime);
    expect_register(ALPHA_FINAL, previous < 0 ? 32'd0 : cases.result(previous, 4), {name, ": ALPHA_FINAL during the update"});
    for (int l = 0; l < layers; l++)
      expect_register(GAIN_FINAL + 12'(4*l), previous < 0 ? 32'd0 : cases.result(previous, 5 + l),
                      $sformatf("%s: GAIN_FINAL_%0d during the update", name, l));
    expect_register(LAYER_SCALE, previous < 0 ? 32'd0 : cases.layer_scale(previous), {name, ": LAYER_SCALE during the update"});
  endtask

  task automatic run_slot(int c, int previous = -2);
    int target;
    target = egress.slots_done + 1;
    write(STATUS, 32'h3F);
    start_slot(c);
    if (previous >= -1) expect_held_results(c, previous);
    wait_slots(target);
    check_results(c, 1);
  endtask

  // SLOT STREAM
  // Slots queued here are strobed and streamed in order by one process, while
  // the test goes on with other work.
  int queued [$];
  bit streaming;

  function automatic void queue_slot(int c);
    queued.push_back(c);
  endfunction

  task automatic wait_stream();
    wait (queued.size() == 0 && !streaming);
  endtask

  initial begin
    streaming = 0;
    forever begin
      wait (queued.size() > 0);
      streaming = 1;
      start_slot(queued.pop_front());
      streaming = 0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Records a core reset: the aborted slot and the counters are gone.
  function automatic void core_reset_done();
    egress.flush();
    slots_base = egress.slots_done;
    frame_errors = 0;
    overruns = 0;
    dropped = 0;
    stray = 0;
  endfunction

  task automatic pulse_core_reset(real length_ns);
    set_core_reset(0);
    #(length_ns);
    set_core_reset(1);
    core_reset_done();
  endtask

  // DR-2: H^H W from the stream and the ingested channel, with the gains,
  // scales and alpha that the registers read.
  task automatic check_weights(int c);
    logic [127:0] ingest_beats [1280];
    logic [31:0] gains [8];
    logic [31:0] scales;
    logic [31:0] alpha;
    for (int beat = 0; beat < 1280; beat++) ingest_beats[beat] = cases.ingest_beat(c, beat);
    for (int l = 0; l < layers; l++) read(GAIN_FINAL + 12'(4*l), gains[l]);
    read(LAYER_SCALE, scales);
    read(ALPHA_FINAL, alpha);
    zf.worst_weight = 0.0;
    zf.worst_weight_lsb = 0.0;
    zf.worst_offdiag = 0.0;
    zf.worst_identity = 0.0;
    zf.largest_offdiag = 0.0;
    zf.clipped = 0;
    zf.check(ingest_beats, egress.captured, gains, scales, alpha, cases.names[c]);
    $display("%s: H^H W largest off-diagonal %.3g, weight error up to %.1f LSB, %0d parts clipped at egress; use of the bounds: weights %.2f, off-diagonal %.2f, H^H W %.2f",
             cases.names[c], zf.largest_offdiag, zf.worst_weight_lsb, zf.clipped, zf.worst_weight, zf.worst_offdiag, zf.worst_identity);
  endtask

  // The check must fail on its bad inputs: a stream whose weak layer was
  // clipped in the store, a D at the edge of the clamp, and a stream that
  // egress clipped because no layer was held under the rail.
  task automatic expect_zf_failure(string name);
    logic [127:0] ingest_beats [1280];
    logic [127:0] egress_beats [1024];
    logic [31:0] gains [8];
    int c;
    int counted;
    c = cases.find(name);
    if (c < 0) begin
      fail($sformatf("no stream named %s", name));
      return;
    end
    for (int beat = 0; beat < 1280; beat++) ingest_beats[beat] = cases.ingest_beat(c, beat);
    for (int beat = 0; beat < 1024; beat++) egress_beats[beat] = cases.egress_beat(c, beat);
    for (int l = 0; l < layers; l++) gains[l] = cases.result(c, 5 + l);
    counted = zf.errors;
    zf.largest_offdiag = 0.0;
    zf.clipped = 0;
    zf.quiet = 1;
    zf.check(ingest_beats, egress_beats, gains, cases.layer_scale(c), cases.result(c, 4), name);
    zf.quiet = 0;
    if (zf.errors == counted) fail($sformatf("the zero-forcing check passes %s", name));
    else $display("%s: the zero-forcing check fails it with %0d errors (%0d parts clipped at egress, H^H W largest off-diagonal %.3g), as it must",
                  name, zf.errors - counted, zf.clipped, zf.largest_offdiag);
    zf.errors = counted;
  endtask

  // ---------------------------------------------------------------------------
  // WORKLOAD
  // Four slots back to back, each with four re-solves and the back-off. The
  // next slot's configuration is written from the current slot's capture start
  // on, so its first LIMIT writes are held by the Leff conversion and must act
  // only on the next slot.
  task automatic test_workload();
    int c [4];
    int sent;
    int done;
    logic [5:0] flags;
    logic [31:0] data;
    flags = '0;
    for (int n = 0; n < 4; n++) c[n] = cases.find($sformatf("workload_%0d", n));
    configure(c[0]);
    write(STATUS, 32'h3F);
    sent = frames_sent;
    done = egress.slots_done;
    for (int n = 0; n < 4; n++) queue_slot(c[n]);
    for (int n = 0; n < 4; n++) begin
      wait (frames_sent == sent + n && ingest.sending && ingest.frame_taken > 0);
      if (n < 3) configure_limits_first(c[n + 1]);
      wait (frames_sent > sent + n);
      expect_held_results(c[n], n == 0 ? -1 : c[n - 1]);
      wait_slots(done + n + 1);
      check_results(c[n], 0);
      flags |= cases.result(c[n], 0)[5:0];
    end
    wait_stream();
    $display("LIMIT writes: at most %0d wait states", limit_waits);
    wait_pclk(20);
    expect_status({3'b000, flags}, "after the workload");
    check_counters("after the workload");
    read(RESOLVE_CYCLES, data);
    $display("FIGURE resolve_cycles %0d", data);
    read(LANES, data);
    $display("FIGURE lanes %0d", data);
    read(RESOLVE_COUNT, data);
    $display("re-solves in the last slot: %0d", data);
  endtask

  // ---------------------------------------------------------------------------
  // REGISTERS
  task automatic test_registers();
    logic [11:0] unmapped [24];
    logic [31:0] data;
    logic [31:0] pattern;
    int e;
    int j;
    int sent;
    int first_read;
    int refused;

    // reset values
    for (int address = 0; address <= LAYER_SCALE; address += 4)
      if (register_kind(12'(address)) != 0)
        expect_register(12'(address), reset_value(12'(address)), "reset value");

    // unmapped words, some of them aliases of mapped ones under a partial decode
    unmapped = '{12'h018, 12'h01C, 12'h060, 12'h064, 12'h078, 12'h07C, 12'h130, 12'h134,
                 12'h17C, 12'h1FC, 12'h200, 12'h204, 12'h208, 12'h20C, 12'h280, 12'h30C,
                 12'h400, 12'h40C, 12'h480, 12'h800, 12'h80C, 12'h880, 12'hC08, 12'hFFC};
    foreach (unmapped[n]) begin
      expect_error(0, unmapped[n], '0);
      expect_error(1, unmapped[n], 32'hFFFF_FFFF);
    end

    // read-only words refuse writes
    for (int address = 0; address <= LAYER_SCALE; address += 4)
      if (register_kind(12'(address)) == 1) begin
        expect_error(1, 12'(address), ~reset_value(12'(address)));
        expect_register(12'(address), reset_value(12'(address)), "read-only after a write");
      end

    // nothing written above may have landed
    for (int address = 0; address <= LAYER_SCALE; address += 4)
      if (register_kind(12'(address)) != 0)
        expect_register(12'(address), reset_value(12'(address)), "after refused writes");

    // read-write words, two complementary patterns, read back after all are written
    for (int round = 0; round < 2; round++) begin
      for (int address = 0; address <= LAYER_SCALE; address += 4)
        if (register_kind(12'(address)) == 2) begin
          pattern = 32'hA5C3_5A3C ^ (32'(address) * 32'h0101_0101);
          write(12'(address), round == 0 ? pattern : ~pattern);
        end
      for (int address = 0; address <= LAYER_SCALE; address += 4)
        if (register_kind(12'(address)) == 2) begin
          pattern = 32'hA5C3_5A3C ^ (32'(address) * 32'h0101_0101);
          if (round == 1) pattern = ~pattern;
          read(12'(address), data);
          if ((data & field_mask(12'(address))) !== (pattern & field_mask(12'(address))))
            fail($sformatf("register %h reads %h after a write of %h", address, data, pattern));
        end
    end

    // back-to-back transfers, each raised only after the last acknowledge fell
    for (int round = 0; round < 4; round++) begin
      first_read = apb.read_log.size();
      refused = apb.error_count;
      apb.launch(1, ALPHA_STEP, 32'h0123_4567 + 32'(round), WAITS, 0);
      apb.launch(0, ALPHA_STEP, '0, WAITS, 0);
      apb.launch(1, GAIN_STEP, 32'h0000_0F0F ^ 32'(round), WAITS, 0);
      apb.launch(0, GAIN_STEP, '0, WAITS, 0);
      apb.launch(0, ID, '0, WAITS, 0);
      apb.finish();
      if (apb.error_count != refused) fail("back-to-back transfers ended with pslverr");
      if (apb.read_log.size() != first_read + 3) fail("back-to-back reads without pready");
      else begin
        if (apb.read_log[first_read] !== 32'h0123_4567 + 32'(round))
          fail($sformatf("back-to-back read of ALPHA_STEP: %h", apb.read_log[first_read]));
        if (apb.read_log[first_read + 1][15:0] !== (16'h0F0F ^ 16'(round)))
          fail($sformatf("back-to-back read of GAIN_STEP: %h", apb.read_log[first_read + 1]));
        if (apb.read_log[first_read + 2] !== ID_VALUE)
          fail($sformatf("back-to-back read of ID: %h", apb.read_log[first_read + 2]));
      end
    end

    // address bits 1 and 0 are ignored
    write(ALPHA | 12'h3, 32'h0BAD_F00D);
    expect_register(ALPHA | 12'h1, 32'h0BAD_F00D, "ALPHA through a byte address");
    expect_register(ID | 12'h2, ID_VALUE, "ID through a byte address");

    // STATUS takes writes with nothing to clear
    write(STATUS, 32'hFFFF_FFFF);
    expect_status(9'h000, "idle after reset");

    // an easy slot, with the next slot's configuration written during it
    e = cases.find("easy");
    j = cases.find("conj");
    write(IRQ_ENABLE, 32'h0);
    configure(e);
    ingest.frame_taken = 0;
    sent = frames_sent;
    queue_slot(e);
    wait (ingest.frame_taken >= 600);
    if (status_busy !== 1'b1) fail("status_busy low during ingest");
    wait (frames_sent > sent);
    configure(j);
    if (status_busy !== 1'b1) fail("status_busy low during the update");
    read(STATUS, data);
    if (data[8] !== 1'b1) fail("STATUS busy bit low during the update");
    wait_slots(1);
    wait_pclk(8);
    if (status_busy !== 1'b0) fail("status_busy high in idle");
    if (status_irq !== 1'b0) fail("status_irq high with IRQ_ENABLE 0");
    check_results(e, 1);

    // each flag drives status_irq through its own enable bit
    for (int bit_index = 0; bit_index < flag_bits; bit_index++) begin
      write(IRQ_ENABLE, 32'(1) << bit_index);
      wait_pclk(6);
      if (status_irq !== (bit_index == 0)) fail($sformatf("status_irq %b with only enable bit %0d", status_irq, bit_index));
    end
    write(IRQ_ENABLE, 32'h3E);
    wait_pclk(6);
    if (status_irq !== 1'b0) fail("status_irq high with the slot-done enable off");
    write(IRQ_ENABLE, 32'h01);

    // write one to clear
    write(STATUS, 32'h13E);
    expect_status(9'h001, "STATUS after clearing other bits");
    wait_pclk(6);
    if (status_irq !== 1'b1) fail("status_irq low with slot done enabled");
    write(STATUS, 32'h001);
    expect_status(9'h000, "STATUS after clearing slot done");
    wait_pclk(6);
    if (status_irq !== 1'b0) fail("status_irq high after the flag was cleared");

    // the configuration written during the first slot acts on the second
    start_slot(j);
    wait_slots(2);
    check_results(j, 0);
    wait_pclk(6);
    if (status_irq !== 1'b1) fail("status_irq low after the second slot");
    check_counters("after two slots");
  endtask

  // ---------------------------------------------------------------------------
  // DR-2
  task automatic test_conj();
    int c;
    c = cases.find("conj");
    configure(c);
    run_slot(c);
    check_weights(c);
    c = cases.find("easy");
    configure(c);
    run_slot(c);
    check_weights(c);
  endtask

  // ---------------------------------------------------------------------------
  // ONE SLOT
  // The slot named by +case (easy by default), for short runs such as the
  // random start state.
  task automatic test_slot();
    string name;
    int c;
    name = "easy";
    void'($value$plusargs("case=%s", name));
    c = cases.find(name);
    if (c < 0) begin
      fail($sformatf("no slot named %s", name));
      return;
    end
    configure(c);
    run_slot(c);
    check_counters("after the slot");

    // Egress checked the stream with the model's gains. Where the block chose other gains, only
    // its own registers make sense of the stream.
    check_weights(c);
  endtask

  // ---------------------------------------------------------------------------
  // DR-4, THE LIMITS, EXACT TIES, THE SATURATED FACTOR AND THE RAIL
  task automatic test_limits();
    string names [7];
    int c;
    int previous;
    names = '{"tight", "dr4", "zero", "weak_zero", "parallel", "ties", "rail"};
    previous = -1;
    foreach (names[n]) begin
      c = cases.find(names[n]);
      configure(c);
      run_slot(c, previous);
      previous = c;
    end
    check_counters("after the limit slots");
  endtask

  // ---------------------------------------------------------------------------
  // FLAGS
  task automatic test_flags();
    logic [31:0] data;
    int c;
    int e;
    int sent;
    int target;
    e = cases.find("easy");
    foreach (cases.names[n]) begin
      if (cases.names[n] != "clamp" && cases.names[n] != "weak" && cases.names[n] != "weak_null"
          && cases.names[n] != "weak_phases") continue;
      c = n;
      configure(c);
      run_slot(c);
      read(STATUS, data);
      for (int bit_index = 0; bit_index < flag_bits; bit_index++) begin
        write(IRQ_ENABLE, 32'(1) << bit_index);
        wait_pclk(6);
        if (status_irq !== data[bit_index])
          fail($sformatf("%s: status_irq %b with enable bit %0d, STATUS %h", cases.names[c], status_irq, bit_index, data));
      end
      write(IRQ_ENABLE, 32'h0);
    end
    expect_zf_failure("weak_phases_clipped");
    expect_zf_failure("clamp_edge");
    expect_zf_failure("rail_clipped");

    // framing error: a frame cut short
    configure(e);
    write(STATUS, 32'h3F);
    ingest.strobe_when_ready();
    ingest.send(e, 0, 700, 699, 1, -1);
    frame_errors++;
    wait_pclk(8);
    expect_status(9'h002, "after a short frame");
    write(IRQ_ENABLE, 32'h02);
    wait_pclk(6);
    if (status_irq !== 1'b1) fail("status_irq low on a framing error");
    write(STATUS, 32'h002);
    expect_status(9'h000, "after clearing the framing error");
    check_counters("after a short frame");

    // overrun: a strobe during the update, its frame drained afterwards
    write(IRQ_ENABLE, 32'h04);
    sent = frames_sent;
    target = egress.slots_done + 1;
    queue_slot(e);
    wait (frames_sent > sent);
    wait_cycles(2000);
    ingest.strobe();
    overruns++;
    ingest.send(cases.find("conj"), 0, 1280, 1279, 0, -1);
    dropped++;
    wait_slots(target);
    wait_pclk(8);
    read(STATUS, data);
    if (data[2] !== 1'b1) fail("overrun flag not set");
    if (status_irq !== 1'b1) fail("status_irq low on an overrun");
    check_counters("after an overrun");
    write(IRQ_ENABLE, 32'h00);
  endtask

  // ---------------------------------------------------------------------------
  // STALLS
  task automatic test_stalls();
    string names [4];
    int c [4];
    int sent;
    int done;
    names = '{"easy", "tight", "conj", "dr4"};
    foreach (names[n]) c[n] = cases.find(names[n]);
    ingest.gap_percent = seed % 2 == 1 ? 30 : 70;
    egress.ready_percent = seed % 2 == 1 ? 50 : 15;
    configure(c[0]);
    sent = frames_sent;
    done = egress.slots_done;
    for (int n = 0; n < 4; n++) queue_slot(c[n]);
    for (int n = 0; n < 4; n++) begin
      wait (frames_sent > sent + n);
      if (n < 3) configure(c[n + 1]);
      wait_slots(done + n + 1);
      check_results(c[n], 0);
    end
    wait_stream();
    check_counters("after the stalled slots");
  endtask

  // ---------------------------------------------------------------------------
  // DR-6: FRAME PAIRING
  task automatic test_frames();
    int e;
    int j;
    int d;
    int target;
    int sent;
    e = cases.find("easy");
    j = cases.find("conj");

    // A strobe while the core is held in reset is lost, so its frame is stray.
    note("frames: strobe in reset");
    @(posedge clk_core);
    #(0.3 * period);
    set_core_reset(0);
    wait_cycles(4);
    ingest.strobe();
    #(core_reset_ns);
    set_core_reset(1);
    core_reset_done();
    ingest.send(j, 0, 1280, 1279, 0, -1);
    stray += 1280;
    wait_core_ready();
    check_counters("strobe during reset");

    // A strobe in the first cycle after a reset pairs with the next frame. The
    // reset clears the configuration, so the slot runs on the reset values and
    // is compared with the model only if a slot uses them.
    note("frames: strobe in the first cycle after reset");
    d = -1;
    foreach (cases.names[n]) begin
      automatic bit same = 1;
      for (int index = 0; index < config_words; index++)
        if (cases.setting(n, index) !== reset_value(cases.setting_address(index))) same = 0;
      if (same && d < 0) d = n;
    end
    @(posedge clk_core);
    #(0.6 * period);
    pulse_core_reset(core_reset_ns);
    target = egress.slots_done + 1;
    start_slot(d);
    wait_slots(target);
    wait_core_ready();
    check_counters("strobe in the first cycle after reset");
    if (d >= 0) check_results(d, 0);

    // 1,281 beats: beat 1,279 lacks tlast, so the rest of the frame is owed
    note("frames: 1,281-beat frame");
    configure(j);
    write(STATUS, 32'h3F);
    ingest.strobe_when_ready();
    ingest.send(j, 0, 1281, 1280, 1, -1);
    frame_errors++;
    dropped++;
    wait_pclk(8);
    expect_status(9'h002, "after a 1,281-beat frame");
    check_counters("after a 1,281-beat frame");
    run_slot(j);

    // a frame cut short ends at its tlast
    note("frames: short frame");
    configure(e);
    ingest.strobe_when_ready();
    ingest.send(j, 0, 700, 699, 1, -1);
    frame_errors++;
    check_counters("after a short frame");
    run_slot(e);

    // a strobe during ingest: the rest of the frame is owed, the new strobe pairs
    // with the frame after it
    note("frames: strobe during ingest");
    ingest.strobe_when_ready();
    egress.expect_slot(e);
    ingest.send(j, 0, 1280, 1279, 0, 600);
    frame_errors++;
    dropped++;
    target = egress.slots_done + 1;
    ingest.send(e, 0, 1280, 1279, 1, -1);
    egress.frame_ended(ingest.last_accept_time);
    wait_slots(target);
    check_counters("after a strobe during ingest");

    // Egress held across a strobe: overrun, and the frame of that strobe is
    // owed. The next strobe comes before idle has taken a beat, and only the
    // old frame may be dropped.
    note("frames: stale frame");
    write(STATUS, 32'h3F);
    target = egress.slots_done + 1;
    start_slot(e);
    egress.ready_percent = 0;
    configure(j);
    wait (m_axis_tvalid === 1'b1);
    wait_cycles(5);
    ingest.strobe();
    overruns++;
    wait_cycles(50);
    egress.ready_percent = 100;
    wait_slots(target);
    ingest.strobe_when_ready();
    egress.expect_slot(j);
    ingest.send(e, 0, 1280, 1279, 0, -1);
    dropped++;
    target = egress.slots_done + 1;
    ingest.send(j, 0, 1280, 1279, 1, -1);
    egress.frame_ended(ingest.last_accept_time);
    wait_slots(target);
    wait_pclk(8);
    expect_status(9'h005, "after the stale-frame case");
    check_counters("after the stale-frame case");

    // a strobe during the update whose frame waits at the port
    note("frames: strobe during the update");
    target = egress.slots_done + 1;
    sent = frames_sent;
    queue_slot(j);
    wait (frames_sent > sent);
    wait_cycles(100);
    ingest.strobe();
    overruns++;
    ingest.launch(j, 0, 1280, 1279, 0, -1);
    configure(e);
    ingest.finish();
    dropped++;
    wait_stream();
    wait_slots(target);
    run_slot(e);
    check_counters("after a strobe during the update");

    // two strobes in idle while a frame is still owed: the older one is overrun
    note("frames: two strobes in idle");
    target = egress.slots_done + 1;
    start_slot(e);
    egress.ready_percent = 0;
    configure(j);
    wait (m_axis_tvalid === 1'b1);
    ingest.strobe();
    overruns++;
    egress.ready_percent = 100;
    wait_slots(target);
    ingest.strobe_when_ready();
    ingest.strobe_when_ready();
    overruns++;
    egress.expect_slot(j);
    ingest.send(e, 0, 1280, 1279, 0, -1);
    ingest.send(e, 0, 1280, 1279, 0, -1);
    dropped += 2;
    target = egress.slots_done + 1;
    ingest.send(j, 0, 1280, 1279, 1, -1);
    egress.frame_ended(ingest.last_accept_time);
    wait_slots(target);
    check_counters("after two strobes in idle");

    // Seventeen strobes during an update leave 15 frames owed, the saturated
    // count. In idle one strobe is then pending and a second is an overrun,
    // and 15 one-beat frames pay what is owed, so the next frame is captured.
    note("frames: owed count saturates");
    configure(e);
    target = egress.slots_done + 1;
    sent = frames_sent;
    queue_slot(e);
    wait (frames_sent > sent);
    wait_cycles(100);
    repeat (17) ingest.strobe();
    overruns += 17;
    wait_slots(target);
    ingest.strobe_when_ready();
    ingest.strobe_when_ready();
    overruns++;
    repeat (15) ingest.send(j, 0, 1, 0, 0, -1);
    dropped += 15;
    egress.expect_slot(e);
    target = egress.slots_done + 1;
    ingest.send(e, 0, 1280, 1279, 1, -1);
    egress.frame_ended(ingest.last_accept_time);
    wait_slots(target);
    check_counters("after the owed count saturated");

    // stray beats, one of them with tlast
    note("frames: stray beats");
    ingest.send(e, 0, 5, -1, 0, -1);
    ingest.send(e, 5, 3, 7, 0, -1);
    stray += 8;
    check_counters("after stray beats");
    configure(e);
    run_slot(e);
    check_counters("before the last case");

    // A strobe with the beat that completes a frame meets the update: the
    // frame is computed, the strobe is an overrun and the next frame is owed.
    note("frames: strobe with the last beat");
    write(STATUS, 32'h3F);
    ingest.strobe_when_ready();
    egress.expect_slot(e);
    ingest.send(e, 0, 1280, 1279, 1, 1279);
    egress.frame_ended(ingest.last_accept_time);
    overruns++;
    target = egress.slots_done + 1;
    ingest.send(j, 0, 1280, 1279, 0, -1);
    dropped++;
    wait_slots(target);
    wait_pclk(8);
    expect_status(9'h005, "after a strobe with the last beat");
    check_counters("after a strobe with the last beat");

    // A strobe with a tlast that ends a frame early meets idle: one framing
    // error, and the strobe pairs with the next frame.
    note("frames: strobe with an early tlast");
    write(STATUS, 32'h3F);
    ingest.strobe_when_ready();
    ingest.send(j, 0, 700, 699, 1, 699);
    frame_errors++;
    egress.expect_slot(e);
    target = egress.slots_done + 1;
    ingest.send(e, 0, 1280, 1279, 1, -1);
    egress.frame_ended(ingest.last_accept_time);
    wait_slots(target);
    wait_pclk(8);
    expect_status(9'h003, "after a strobe with an early tlast");
    check_counters("after a strobe with an early tlast");

    // A strobe with beat 1,279 of a 1,281-beat frame meets idle with the rest
    // of the frame owed, so it pairs with the frame after that rest.
    note("frames: strobe with beat 1,279 of a 1,281-beat frame");
    write(STATUS, 32'h3F);
    ingest.strobe_when_ready();
    ingest.send(j, 0, 1281, 1280, 1, 1279);
    frame_errors++;
    dropped++;
    egress.expect_slot(e);
    target = egress.slots_done + 1;
    ingest.send(e, 0, 1280, 1279, 1, -1);
    egress.frame_ended(ingest.last_accept_time);
    wait_slots(target);
    wait_pclk(8);
    expect_status(9'h003, "after a strobe with beat 1,279 of a 1,281-beat frame");
    check_counters("after a strobe with beat 1,279 of a 1,281-beat frame");
  endtask

  // ---------------------------------------------------------------------------
  // DR-8 AND DR-9: RESETS

  // First access after a reset: answered at once with pslverr until core-ready
  // returns, then served. A refused write must have no effect.
  task automatic first_access(input bit write_access, input bit core_was_reset, input logic [31:0] gain_step);
    logic [31:0] value;
    bit refused;
    value = 32'h0000_1234 ^ 32'(random_below(65536));
    apb.access(write_access, write_access ? GAIN_STEP : ALPHA_STEP, value, RELEASE_WAITS, 0, 1);
    refused = apb.slverr;
    if (!apb.done) fail("first access after a reset: no pready");
    else if (apb.slverr && apb.waits > 1) fail($sformatf("refused access took %0d wait states", apb.waits));
    else if (!apb.slverr && !write_access && core_was_reset && apb.rdata !== reset_value(ALPHA_STEP))
      fail($sformatf("first read after a core reset: ALPHA_STEP %h", apb.rdata));
    wait_core_ready();
    if (write_access)
      expect_register(GAIN_STEP, refused ? (core_was_reset ? reset_value(GAIN_STEP) : gain_step) : value,
                      refused ? "GAIN_STEP after a refused first write" : "GAIN_STEP after the first write");
  endtask

  // rst_core_n falls in pclk cycle `cycle` of an APB access to ALPHA.
  task automatic core_reset_in_access(bit write_access, int cycle, real length_ns);
    logic [31:0] old_value;
    logic [31:0] new_value;
    real fall_time;
    old_value = 32'h1357_9BDF ^ 32'(cycle * 32'h0101_0101);
    new_value = ~old_value;
    write(ALPHA, old_value);
    apb.launch(write_access, ALPHA, new_value, 40, 0);
    @(posedge pclk);
    #(real'(cycle) * PCLK_NS + 1.0 + 8.0 * random_fraction());
    set_core_reset(0);
    fall_time = $realtime;
    #(length_ns);
    set_core_reset(1);
    core_reset_done();
    apb.finish();
    if (!apb.done) fail($sformatf("access with a core reset in cycle %0d: no pready", cycle));
    else if (apb.end_time < fall_time) begin
      if (apb.slverr) fail($sformatf("access ended before the reset, with pslverr (cycle %0d)", cycle));
      if (!write_access && apb.rdata !== old_value) fail("read before the reset returned the wrong value");
    end else begin
      // core-ready is low in pclk within the reset's minimum length
      if (!apb.slverr && apb.end_time > fall_time + 4.0 * PCLK_NS + PCLK_NS)
        fail($sformatf("access in flight ended normally %.1f ns after rst_core_n fell", apb.end_time - fall_time));
      if (!apb.slverr && !write_access && apb.rdata !== old_value)
        fail($sformatf("read across the reset returned %h, neither whole value", apb.rdata));
    end
    first_access(write_access, 1, 0);
    expect_register(ALPHA, reset_value(ALPHA), "ALPHA after a core reset");
  endtask

  // rst_core_n at a fraction of a clk_core cycle while a slot is in a phase:
  // 0 ingest, 1 update, 2 egress.
  task automatic core_reset_in_slot(int phase, real fraction);
    int e;
    int point;
    int released_at;
    int taken;
    e = cases.find("easy");
    configure(e);
    egress.ready_percent = phase == 2 ? 70 : 100;
    taken = 0;
    released_at = 0;
    ingest.strobe_when_ready();
    egress.expect_slot(e);
    ingest.launch(e, 0, 1280, 1279, 0, -1);
    point = phase == 0 ? 200 + random_below(900) : phase == 1 ? 100 + random_below(7000) : 50 + random_below(900);
    case (phase)
      0: wait (ingest.frame_taken >= point);
      1: begin
        wait (ingest.frame_taken >= 1280);
        wait_cycles(point);
      end
      default: wait (egress.beat >= point);
    endcase
    @(posedge clk_core);
    #(fraction * period);
    set_core_reset(0);
    #(core_reset_ns * (1.0 + random_fraction()));
    set_core_reset(1);
    core_reset_done();
    released_at = ingest.accepted;
    first_access(0, 1, 0);
    ingest.finish();
    taken = ingest.accepted;
    egress.ready_percent = 100;
    stray += taken - released_at;
    expect_status(9'h000, "after a core reset in a slot");
    expect_register(ALPHA, reset_value(ALPHA), "ALPHA after a core reset in a slot");
    check_counters($sformatf("after a core reset in phase %0d", phase));
  endtask

  // rst_apb_n alone in pclk cycle `cycle` of a write. The core keeps running.
  task automatic apb_reset_in_access(int cycle);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    old_value = 32'h00C0_FFEE ^ 32'(cycle);
    new_value = 32'h0FAC_ADE0 ^ 32'(cycle);
    write(ALPHA_STEP, old_value);
    write(GAIN_STEP, 32'h0000_0ACE);
    apb.launch(1, ALPHA_STEP, new_value, 40, 1);
    @(posedge pclk);
    #(real'(cycle) * PCLK_NS + 1.0 + 8.0 * random_fraction());
    set_apb_reset(0);
    #(apb_reset_ns);
    apb.finish();
    set_apb_reset(1);
    first_access(1, 0, 32'h0000_0ACE);
    read(ALPHA_STEP, data);
    if (data !== old_value && data !== new_value)
      fail($sformatf("ALPHA_STEP %h after a write cut by rst_apb_n", data));
  endtask

  // An access while rst_apb_n is low is not taken.
  task automatic access_in_apb_reset();
    logic [31:0] old_value;
    old_value = 32'h0000_7777;
    write(GAIN_STEP, old_value);
    set_apb_reset(0);
    wait_pclk(4);
    apb.access(1, GAIN_STEP, 32'h0000_1111, 3, 0);
    if (apb.done) fail("pready during rst_apb_n");
    wait_pclk(2);
    set_apb_reset(1);
    wait_core_ready();
    expect_register(GAIN_STEP, old_value, "GAIN_STEP after a write during rst_apb_n");
  endtask

  // kind 0 core, 1 APB, 2 both, each at its minimum length.
  task automatic pulse_resets(int kind);
    if (kind == 0) begin
      set_core_reset(0);
      #(core_reset_ns);
      set_core_reset(1);
      core_reset_done();
    end else if (kind == 1) begin
      set_apb_reset(0);
      #(apb_reset_ns);
      set_apb_reset(1);
    end else begin
      set_resets(0);
      #(core_reset_ns > apb_reset_ns ? core_reset_ns : apb_reset_ns);
      set_resets(1);
      core_reset_done();
    end
  endtask

  // A minimum-length reset `offset_ns` into an APB write.
  task automatic reset_in_transfer(int kind, real offset_ns);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    old_value = 32'h5EED_0000 ^ 32'(random_below(65536));
    new_value = ~old_value;
    write(ALPHA_STEP, old_value);
    apb.launch(1, ALPHA_STEP, new_value, 40, 1);
    @(posedge pclk);
    #(offset_ns);
    pulse_resets(kind);
    // With the bus free at release, the next access starts in the first cycle.
    if (apb.idle()) begin
      if (kind == 0 && !apb.done) fail($sformatf("no pready after a core reset %.1f ns into a write", offset_ns));
      first_access(0, kind != 1, 0);
    end else begin
      apb.finish();
      if (kind == 0 && !apb.done) fail($sformatf("no pready after a core reset %.1f ns into a write", offset_ns));
      wait_core_ready();
    end
    read(ALPHA_STEP, data);
    if (kind != 1 && data !== reset_value(ALPHA_STEP))
      fail($sformatf("ALPHA_STEP %h after a core reset %.1f ns into a write", data, offset_ns));
    if (kind == 1 && data !== old_value && data !== new_value)
      fail($sformatf("ALPHA_STEP %h after an APB reset %.1f ns into a write", data, offset_ns));
  endtask

  // A random reset at its minimum length with an APB write in flight, in
  // idle or while a slot is in ingest, update or egress.
  task automatic reset_from_random_state();
    int e;
    int point;
    int kind;
    int phase;
    int released_at;
    int taken;
    e = cases.find("easy");
    kind = random_below(3);
    phase = random_below(4);
    configure(e);
    egress.ready_percent = 40 + random_below(61);
    taken = 0;
    released_at = 0;
    ingest.frame_taken = 0;
    if (phase > 0) begin
      ingest.strobe_when_ready();
      egress.expect_slot(e);
      ingest.launch(e, 0, 1280, 1279, 0, -1);
    end
    point = phase == 0 ? random_below(300) : phase == 1 ? 1 + random_below(1278)
            : phase == 2 ? random_below(8000) : 1 + random_below(1000);
    case (phase)
      0: wait_cycles(point);
      1: wait (ingest.frame_taken >= point);
      2: begin
        wait (ingest.frame_taken >= 1280);
        wait_cycles(point);
      end
      default: wait (egress.beat >= point);
    endcase
    apb.launch(1, GAIN_INIT, 32'h0000_4000, 40, 1);
    #(random_fraction() * 60.0);
    pulse_resets(kind);
    released_at = ingest.accepted;
    apb.finish();
    ingest.finish();
    taken = ingest.accepted;
    if (phase > 0 && kind != 1) stray += taken - released_at;
    if (kind == 1) wait_slots(egress.slots_done + egress.expected_case.size());
    egress.ready_percent = 100;
    wait_core_ready();
    $display("random start: reset kind %0d in phase %0d", kind, phase);
    if (kind != 1) expect_register(ALPHA, reset_value(ALPHA), "ALPHA after a core reset");
    if (kind == 1 && phase > 0) check_results(e, 0);
    check_counters("after a reset from a random state");
  endtask

  task automatic test_resets();
    int e;
    int sent;
    e = cases.find("easy");

    // core reset in each pclk cycle of a read and of a write, at the minimum length and longer
    for (int write_access = 0; write_access < 2; write_access++)
      for (int cycle = 0; cycle < 8; cycle++)
        core_reset_in_access(write_access, cycle, cycle % 2 == 0 ? core_reset_ns : 3.0 * core_reset_ns);

    // core reset at four offsets within a clk_core cycle in ingest and egress, once in the update
    for (int quarter = 0; quarter < 4; quarter++) begin
      core_reset_in_slot(0, (real'(quarter) + 0.1 + 0.8 * random_fraction()) / 4.0);
      core_reset_in_slot(2, (real'(quarter) + 0.1 + 0.8 * random_fraction()) / 4.0);
    end
    core_reset_in_slot(1, random_fraction() * 0.8 + 0.1);

    // APB reset alone in each pclk cycle of a write, while a slot runs
    configure(e);
    write(STATUS, 32'h3F);
    sent = frames_sent;
    queue_slot(e);
    wait (frames_sent > sent);
    for (int cycle = 0; cycle < 7; cycle++) apb_reset_in_access(cycle);
    access_in_apb_reset();
    wait_stream();
    wait_slots(egress.slots_done + egress.expected_case.size());
    wait_pclk(8);
    expect_register(ALPHA, cases.setting(e, 0), "ALPHA after APB resets");
    check_counters("after APB resets");

    // minimum-length resets alone and together in each clk_core cycle of a write
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 64; offset++)
        reset_in_transfer(kind, real'(offset) * period + 0.1 + 0.8 * random_fraction() * period);

    // random start states
    for (int round = 0; round < 5; round++) reset_from_random_state();

    // the block still pairs and computes
    configure(e);
    run_slot(e);
    check_counters("at the end");
  endtask

  // ---------------------------------------------------------------------------
  // TESTS
  // Each test has a process of its own, which keeps the compiled code small.
  bit started;
  bit ended;
  int chosen;

  initial begin
    string names [9];
    started = 0;
    ended = 0;
    chosen = -1;
    names = '{"workload", "registers", "conj", "limits", "flags", "stalls", "frames", "resets", "slot"};
    test = "workload";
    void'($value$plusargs("test=%s", test));
    foreach (names[n]) if (names[n] == test) chosen = n;
    if (chosen < 0) begin
      #1.0;
      fail($sformatf("no test named %s", test));
      ended = 1;
    end
  end

  initial begin wait (started && chosen == 0); test_workload(); ended = 1; end
  initial begin wait (started && chosen == 1); test_registers(); ended = 1; end
  initial begin wait (started && chosen == 2); test_conj(); ended = 1; end
  initial begin wait (started && chosen == 3); test_limits(); ended = 1; end
  initial begin wait (started && chosen == 4); test_flags(); ended = 1; end
  initial begin wait (started && chosen == 5); test_stalls(); ended = 1; end
  initial begin wait (started && chosen == 6); test_frames(); ended = 1; end
  initial begin wait (started && chosen == 7); test_resets(); ended = 1; end
  initial begin wait (started && chosen == 8); test_slot(); ended = 1; end

  // ---------------------------------------------------------------------------
  // MAIN
  initial begin
    layers = 8;
    config_words = 43;
    flag_bits = 6;
    errors = 0;
    slots_base = 0;
    frame_errors = 0;
    overruns = 0;
    dropped = 0;
    stray = 0;
    frames_sent = 0;
    limit_waits = 0;
    rst_core_n = 0;
    rst_apb_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    random_state = 32'h2545_F491;
    #(0.001);
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    ingest.random_state = 32'h1234_5678 ^ (32'(seed) * 32'h85EB_CA6B);
    egress.random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'hC2B2_AE35);
    egress.period = period;
    ingest.skew = 0.25 * period;
    last_core_edge = 0.0;
    last_pclk_edge = 0.0;
    core_reset_ns = 16.0 * period > 4.0 * PCLK_NS ? 16.0 * period : 4.0 * PCLK_NS;
    apb_reset_ns = core_reset_ns;
    $display("test %s, seed %0d, clk_core %.3f ns, minimum resets %.1f ns", test, seed, period, core_reset_ns);

    // power-on reset, both pins, then the first access
    #(2.0 * core_reset_ns);
    set_resets(1);
    wait_core_ready();

    started = 1;
    wait (ended);
    wait_cycles(200);
    finish_run();
  end

endmodule
