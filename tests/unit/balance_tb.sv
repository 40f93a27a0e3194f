// Unit testbench of the balancing controller against the reference model's dump of one slot.
module balance_tb;

  import olkhon_pkg::*;

  localparam int RESOLVE_MAX = 4;
  localparam int UPDATE_MAX = 32;
  localparam int BACKOFF_MAX = 64;
  localparam int INIT_LIMIT = 1200;
  localparam int UPDATE_LIMIT = 170;
  localparam int RUNS = RESOLVE_MAX + 2;       // the re-solves, the run a scale pass replaced, zeros
  localparam int UNSCALED = RESOLVE_MAX;
  localparam int ZEROS = RESOLVE_MAX + 1;
  localparam int WEIGHT_WORDS = SUBBANDS * LAYERS * 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slot_init = 1'b0;
  logic [ANTENNAS-1:0][LIMIT_W-1:0] limit;
  logic [ANTENNAS-1:0][LIMIT_W-1:0] limit_config;
  logic limits_busy;
  logic [LAYERS-1:0][GAIN_W-1:0] gain_init;
  logic [GAIN_STEP_W-1:0] gain_step;
  logic [LAYERS-1:0][SCALE_W-1:0] scale = '0;
  logic start = 1'b0;
  logic last = 1'b0;
  logic done;
  logic pass;
  logic [LAYERS-1:0][GAIN_W-1:0] gain;
  logic [15:0] update_count;
  logic [15:0] backoff_steps;
  logic backoff_used;
  logic bal_re;
  logic [BANK_ADDR_W-1:0] bal_raddr;
  logic [BANKS-1:0][BANK_W-1:0] bank_rdata;
  logic busy;
  logic bank_we = 1'b0;
  logic [BANK_ADDR_W-1:0] bank_waddr = '0;
  logic [BANKS-1:0][BANK_W-1:0] bank_wdata;
  logic stream_valid = 1'b0;
  logic stream_first = 1'b0;
  logic [BANK_ADDR_W-1:0] stream_addr = '0;
  logic [LANES-1:0][31:0] stream_weight = '0;

  always #0.5 clk = !clk;

  olkhon_balance dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .slot_init(slot_init),
    .limit(limit),
    .limits_busy(limits_busy),
    .gain_init(gain_init),
    .gain_step(gain_step),
    .scale(scale),
    .start(start),
    .last(last),
    .done(done),
    .pass(pass),
    .gain(gain),
    .update_count(update_count),
    .backoff_steps(backoff_steps),
    .backoff_used(backoff_used),
    .bal_re(bal_re),
    .bal_raddr(bal_raddr),
    .bank_rdata(bank_rdata),
    .stream_valid(stream_valid),
    .stream_first(stream_first),
    .stream_addr(stream_addr),
    .weight(stream_weight),
    .busy(busy),
    .rst_pin_n(rst_n)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    olkhon_power_regfile u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .rst_pin_n(rst_n),
      .scan_en(1'b0),
      .re(bal_re),
      .raddr(bal_raddr),
      .rdata(bank_rdata[bank]),
      .we(bank_we),
      .waddr(bank_waddr),
      .wdata(bank_wdata[bank])
    );
  end

  // EXPECTED VALUES
  logic [31:0] config_words [43];
  logic [31:0] result [13];
  logic [31:0] leff [ANTENNAS];
  logic [127:0] update_gains [UPDATE_MAX];
  logic [127:0] backoff_gains [BACKOFF_MAX];
  logic [63:0] sums [RESOLVE_MAX*BANKS*64];
  logic [31:0] resolve_scale [RESOLVE_MAX];
  logic [255:0] weight_words [RUNS*WEIGHT_WORDS];
  logic [15:0] peaks [RUNS*LAYERS];
  int unscaled_resolve;                         // the re-solve that a scale pass repeated, or -1
  int update_resolve [UPDATE_MAX];
  int update_worst [UPDATE_MAX];
  int resolves;
  int updates;
  int backoffs;
  int errors = 0;
  string dump_dir;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s (time %0t)", message, $time);
  endfunction

  // Stored weights and layer peaks of one run. Both files must exist.
  task automatic load_run(string folder, int run);
    int fd;
    fd = $fopen({folder, "/weights.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot read %s/weights.hex", folder);
    $fclose(fd);
    fd = $fopen({folder, "/peaks.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot read %s/peaks.hex", folder);
    $fclose(fd);
    $readmemh({folder, "/weights.hex"}, weight_words, run*WEIGHT_WORDS, run*WEIGHT_WORDS + WEIGHT_WORDS - 1);
    $readmemh({folder, "/peaks.hex"}, peaks, run*LAYERS, run*LAYERS + LAYERS - 1);
  endtask

  task automatic load_expected();
    string config_file;
    int fd;
    int code;
    int resolve_index;
    int number;
    int worst;
    if (!$value$plusargs("config=%s", config_file) || !$value$plusargs("dump=%s", dump_dir)) begin
      $fatal(1, "give +config=FILE and +dump=FOLDER");
    end
    fd = $fopen(config_file, "r");
    if (fd == 0) $fatal(1, "cannot read %s", config_file);
    $fclose(fd);
    fd = $fopen({dump_dir, "/updates.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot read %s/updates.txt", dump_dir);
    updates = 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%d %d %d\n", resolve_index, number, worst);
      if (code == 3) begin
        update_resolve[updates] = resolve_index;
        update_worst[updates] = worst;
        updates++;
      end
    end
    $fclose(fd);
    $readmemh(config_file, config_words);
    $readmemh({dump_dir, "/result.hex"}, result);
    $readmemh({dump_dir, "/leff.hex"}, leff);
    if (updates > 0) $readmemh({dump_dir, "/gains.hex"}, update_gains, 0, updates - 1);
    resolves = result[1];
    backoffs = result[3];
    if (backoffs > 0) $readmemh({dump_dir, "/backoff.hex"}, backoff_gains, 0, backoffs - 1);
    // The scales each re-solve was balanced with; a dump without them ran at scale 0.
    unscaled_resolve = -1;
    for (int n = 0; n < WEIGHT_WORDS; n++) weight_words[ZEROS*WEIGHT_WORDS + n] = '0;
    for (int r = 0; r < resolves; r++) begin
      $readmemh($sformatf("%s/resolve%0d/power.hex", dump_dir, r), sums, r*BANKS*64, r*BANKS*64 + BANKS*64 - 1);
      load_run($sformatf("%s/resolve%0d", dump_dir, r), r);
      fd = $fopen($sformatf("%s/resolve%0d_unscaled/weights.hex", dump_dir, r), "r");
      if (fd != 0) begin
        $fclose(fd);
        unscaled_resolve = r;
        load_run($sformatf("%s/resolve%0d_unscaled", dump_dir, r), UNSCALED);
      end
      resolve_scale[r] = '0;
      fd = $fopen($sformatf("%s/resolve%0d/scale.hex", dump_dir, r), "r");
      if (fd != 0) begin
        $fclose(fd);
        $readmemh($sformatf("%s/resolve%0d/scale.hex", dump_dir, r), resolve_scale, r, r);
      end
    end
    gain_step = config_words[2][15:0];
    for (int l = 0; l < LAYERS; l++) gain_init[l] = config_words[3 + l][15:0];
    for (int a = 0; a < ANTENNAS; a++) limit_config[a] = config_words[11 + a];
    limit = limit_config;
    if (updates != result[2]) fail("updates.txt and result.hex disagree");
  endtask

  // BANK LOAD
  task automatic write_banks(int r);
    for (int address = 0; address < 64; address++) begin
      @(negedge clk);
      bank_we = 1'b1;
      bank_waddr = BANK_ADDR_W'(address);
      for (int bank = 0; bank < BANKS; bank++) bank_wdata[bank] = sums[r*BANKS*64 + bank*64 + address];
    end
    @(negedge clk);
    bank_we = 1'b0;
  endtask

  // WEIGHT STREAM
  // As the lanes write a re-solve: subband by subband, layers 7 down to 0, antenna slots 0 to 7,
  // the four lanes side by side, {Q, I} each. Random idle cycles fall anywhere and carry random
  // data, addresses and first flags.
  task automatic stream_weights(int run);
    logic [255:0] word;
    for (int s = 0; s < SUBBANDS; s++) begin
      for (int l = LAYERS - 1; l >= 0; l--) begin
        for (int slot = 0; slot < 8; slot++) begin
          @(negedge clk);
          while ($urandom_range(3) == 0) begin
            stream_valid = 1'b0;
            stream_first = 1'($urandom());
            stream_addr = BANK_ADDR_W'($urandom());
            for (int lane = 0; lane < LANES; lane++) stream_weight[lane] = $urandom();
            @(negedge clk);
          end
          stream_valid = 1'b1;
          stream_first = s == 0;
          stream_addr = {3'(slot), 3'(l)};
          for (int lane = 0; lane < LANES; lane++) begin
            word = weight_words[run*WEIGHT_WORDS + (s*LAYERS + l)*4 + lane];
            stream_weight[lane] = word[32*slot +: 32];
          end
        end
      end
    end
    @(negedge clk);
    stream_valid = 1'b0;
    stream_first = 1'b0;
  endtask

  // The peaks of a run are compared once the stream has settled.
  task automatic check_peaks(int run, string what);
    repeat (4) @(posedge clk);
    for (int l = 0; l < LAYERS; l++) begin
      if (dut.u_rail.peak[l] !== peaks[run*LAYERS + l]) begin
        fail($sformatf("%s: peak of layer %0d %h, model %h", what, l, dut.u_rail.peak[l], peaks[run*LAYERS + l]));
      end
    end
  endtask

  // A re-solve's weights, after the run that its scale pass replaced.
  task automatic stream_resolve(int r);
    if (unscaled_resolve == r) begin
      stream_weights(UNSCALED);
      check_peaks(UNSCALED, $sformatf("re-solve %0d before its scale pass", r));
    end
    stream_weights(r);
    check_peaks(r, $sformatf("re-solve %0d", r));
  endtask

  // LIVE LIMITS
  // The limits are the register file's own, so they change as soon as the conversion lets them.
  // Each slot starts from the configured values, and they are scrambled whenever they are free.
  bit scramble_on = 1'b0;

  always @(posedge clk) begin
    #0.25;
    if (scramble_on && !limits_busy && !slot_init) begin
      for (int a = 0; a < ANTENNAS; a++) limit[a] = $urandom();
    end
  end

  // MONITORS
  // Every gain update and back-off step is checked once its gains have settled, 24 cycles later.
  int cycle = 0;
  int updates_seen;
  int backoffs_seen;
  int last_step_cycle;
  int longest_update;
  int longest_backoff;
  int shortest_update;
  int shortest_backoff;
  int step_kind;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic reset_figures();
    updates_seen = 0;
    backoffs_seen = 0;
    last_step_cycle = -1;
    step_kind = 0;
    longest_update = 0;
    longest_backoff = 0;
    shortest_update = 1 << 30;
    shortest_backoff = 1 << 30;
  endtask

  task automatic check_gains(logic [127:0] expected, string what);
    repeat (24) @(posedge clk);
    if (gain !== expected) fail($sformatf("%s: gains %h, model %h", what, gain, expected));
  endtask

  // Cycles of one step are counted from one decision to the next; the first of a start has no figure.
  task automatic note_step(int kind);
    int length;
    if (last_step_cycle >= 0 && step_kind == kind) begin
      length = cycle - last_step_cycle;
      if (kind == 1) begin
        if (length > longest_update) longest_update = length;
        if (length < shortest_update) shortest_update = length;
      end else begin
        if (length > longest_backoff) longest_backoff = length;
        if (length < shortest_backoff) shortest_backoff = length;
      end
    end
    last_step_cycle = cycle;
    step_kind = kind;
  endtask

  logic [15:0] update_count_before = '0;
  logic [15:0] backoff_steps_before = '0;
  logic monitor_on = 1'b0;

  always @(posedge clk) begin
    update_count_before <= update_count;
    backoff_steps_before <= backoff_steps;
  end

  always @(posedge clk) begin
    if (monitor_on && rst_n && update_count != update_count_before && update_count != 0) begin
      int k;
      k = int'(update_count) - 1;
      note_step(1);
      if (k >= updates) begin
        fail($sformatf("update %0d, the model has %0d", k + 1, updates));
      end else begin
        if (update_worst[k] >= 0 && int'(dut.best_index) != update_worst[k]) fail($sformatf("update %0d: worst PA %0d, model %0d", k + 1, dut.best_index, update_worst[k]));
        fork
          check_gains(update_gains[k], $sformatf("update %0d", k + 1));
        join_none
      end
      updates_seen++;
    end
    if (monitor_on && rst_n && backoff_steps != backoff_steps_before && backoff_steps != 0) begin
      int k;
      k = int'(backoff_steps) - 1;
      note_step(2);
      if (k >= backoffs) begin
        fail($sformatf("back-off step %0d, the model has %0d", k + 1, backoffs));
      end else begin
        fork
          check_gains(backoff_gains[k], $sformatf("back-off step %0d", k + 1));
        join_none
      end
      backoffs_seen++;
    end
  end

  // SLOT
  int init_cycles;

  task automatic init_slot(bit early_start);
    int begin_cycle;
    @(negedge clk);
    limit = limit_config;
    slot_init = 1'b1;
    begin_cycle = cycle;
    #0.1;
    if (limits_busy !== 1'b1) fail("limits_busy low in the cycle of slot_init");
    @(negedge clk);
    slot_init = 1'b0;
    init_cycles = 0;
    if (early_start) return;
    fork
      begin
        wait (!limits_busy);
        init_cycles = cycle - begin_cycle;
        wait (!busy);
      end
      begin
        repeat (5000) @(posedge clk);
        fail("limit conversion does not end");
      end
    join_any
    disable fork;
    check_leff();
    if (gain !== gain_init) begin
      fail($sformatf("gains after slot_init %h, expected %h", gain, gain_init));
    end
  endtask

  task automatic run_resolve(int r, bit early);
    bit expected_pass;
    int updates_before;
    int expected_updates;
    expected_pass = (r == resolves - 1);
    updates_before = updates_seen;
    expected_updates = 0;
    for (int k = 0; k < updates; k++) begin
      if (update_resolve[k] == r) expected_updates++;
    end
    if (!early) begin
      stream_resolve(r);
      write_banks(r);
    end
    scale = resolve_scale[r][23:0];
    last_step_cycle = -1;
    @(negedge clk);
    start = 1'b1;
    last = (r == RESOLVE_MAX - 1);
    @(negedge clk);
    start = 1'b0;
    last = 1'b0;
    fork
      begin
        @(posedge clk iff done);
      end
      begin
        repeat (20000) @(posedge clk);
        fail($sformatf("re-solve %0d: no done", r));
      end
    join_any
    disable fork;
    #0.1;
    if (pass !== expected_pass) fail($sformatf("re-solve %0d: pass %b, model %b", r, pass, expected_pass));
    repeat (30) @(posedge clk);
    if (updates_seen - updates_before != expected_updates) begin
      fail($sformatf("re-solve %0d: %0d updates, model %0d", r, updates_seen - updates_before, expected_updates));
    end
    if (busy) fail("busy after done");
  endtask

  task automatic check_slot_end();
    if (update_count !== result[2][15:0]) fail($sformatf("update_count %0d, model %0d", update_count, result[2]));
    if (backoff_steps !== result[3][15:0]) fail($sformatf("backoff_steps %0d, model %0d", backoff_steps, result[3]));
    if (backoff_used !== result[0][5]) fail($sformatf("backoff_used %b, model %b", backoff_used, result[0][5]));
    for (int l = 0; l < LAYERS; l++) begin
      if (gain[l] !== result[5 + l][15:0]) fail($sformatf("final gain %0d: %h, model %h", l, gain[l], result[5 + l]));
    end
  endtask

  // Leff is the square of the stored root.
  task automatic check_leff();
    logic [LIMIT_W-1:0] square;
    for (int a = 0; a < ANTENNAS; a++) begin
      square = LIMIT_W'(dut.limit_root[a]) * LIMIT_W'(dut.limit_root[a]);
      if (square !== leff[a]) fail($sformatf("Leff of PA %0d: %h, model %h", a, square, leff[a]));
    end
  endtask

  task automatic run_slot(bit early_start);
    reset_figures();

    // The weights of re-solve 0 come before slot_init here, so that the start can meet the
    // conversion.
    if (early_start) begin
      stream_resolve(0);
      write_banks(0);
    end
    scale = resolve_scale[0][23:0];
    init_slot(early_start);
    if (!early_start) begin
      $display("FIGURE init_cycles %0d", init_cycles);
      if (init_cycles > INIT_LIMIT) fail($sformatf("limit conversion takes %0d cycles", init_cycles));
    end
    for (int r = 0; r < resolves; r++) begin
      run_resolve(r, early_start && r == 0);
    end
    check_leff();
    check_slot_end();
  endtask

  initial begin
    load_expected();
    bank_wdata = '0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    monitor_on = 1'b1;
    scramble_on = 1'b1;

    // Plain slot: conversion first, then every re-solve of the model.
    run_slot(1'b0);
    if (updates > 1) begin
      $display("FIGURE update_cycles %0d to %0d", shortest_update, longest_update);
      if (longest_update >= UPDATE_LIMIT) fail($sformatf("an update takes %0d cycles", longest_update));
    end
    if (backoffs > 1) begin
      $display("FIGURE backoff_cycles %0d to %0d", shortest_backoff, longest_backoff);
      if (longest_backoff >= UPDATE_LIMIT) fail($sformatf("a back-off step takes %0d cycles", longest_backoff));
    end

    // Same slot again, with the first start during the conversion.
    run_slot(1'b1);

    // A slot_init in the middle of an evaluation drops it; the slot then runs from the start. The
    // weights are zero here, because the controller asserts that no rail test ends in the cycle of
    // slot_init, which only this bench can bring about.
    stream_weights(ZEROS);
    write_banks(0);
    @(negedge clk);
    slot_init = 1'b1;
    @(negedge clk);
    slot_init = 1'b0;
    wait (!busy);
    monitor_on = 1'b0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (150) @(negedge clk);
    monitor_on = 1'b1;
    run_slot(1'b0);

    // Reset in the middle of an evaluation, then the slot once more.
    write_banks(0);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (40) @(negedge clk);
    rst_n = 1'b0;
    monitor_on = 1'b0;
    repeat (16) @(negedge clk);
    if (busy || done || bal_re || update_count != 0) fail("control not cleared by reset");
    rst_n = 1'b1;
    monitor_on = 1'b1;
    run_slot(1'b0);

    if (errors == 0) begin
      $display("PASS balance %s: %0d re-solves, %0d updates, %0d back-off steps, scales %h", dump_dir, resolves, updates, backoffs, resolve_scale[resolves - 1][23:0]);
      $finish;
    end else begin
      $fatal(1, "FAIL balance %s: %0d errors", dump_dir, errors);
    end
  end

endmodule
