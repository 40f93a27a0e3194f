// Unit testbench of the factor unit against the reference model's factor dump.
`timescale 1ns / 1ps

module factor_tb;

  localparam int SUBBANDS = 16;
  localparam int STEPS = 64;
  localparam int RESOLVES = 4;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // DUT

  logic start = 1'b0;
  logic [31:0] alpha = '0;
  logic abort = 1'b0;
  logic busy;
  logic gram_ce;
  logic [7:0] gram_addr;
  logic [127:0] gram_rdata;
  logic [1:0] fs_full;
  logic [1:0] fs_clamp;
  logic [1:0] fs_release = '0;
  logic fs_rd_en = 1'b0;
  logic fs_rd_buf = 1'b0;
  logic [5:0] fs_rd_step = '0;
  logic [47:0] fs_rd_data;

  olkhon_factor u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .alpha(alpha),
    .abort(abort),
    .busy(busy),
    .gram_ce(gram_ce),
    .gram_addr(gram_addr),
    .gram_rdata(gram_rdata),
    .fs_full(fs_full),
    .fs_clamp(fs_clamp),
    .fs_release(fs_release),
    .fs_rd_en(fs_rd_en),
    .fs_rd_buf(fs_rd_buf),
    .fs_rd_step(fs_rd_step),
    .fs_rd_data(fs_rd_data)
  );

  // GRAM RAM
  // Loaded through its write port before the first start, as ingest does.

  logic loading = 1'b1;
  logic load_ce = 1'b0;
  logic [7:0] load_addr = '0;
  logic [127:0] load_data = '0;

  olkhon_gram_ram u_gram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .ce(loading ? load_ce : gram_ce),
    .we(loading),
    .addr(loading ? load_addr : gram_addr),
    .wdata(load_data),
    .rdata(gram_rdata)
  );

  // EXPECTED VALUES

  string ingest_path;
  string dump_path;
  logic [127:0] ingest_words [1280];
  logic [31:0] alphas [RESOLVES];
  logic [47:0] expected [RESOLVES * SUBBANDS * STEPS];   // re-solve, subband, step
  logic [7:0] expected_clamp [RESOLVES * SUBBANDS];
  int resolves;

  // $readmemh only warns about a missing file, so each one is opened first.
  task automatic require_file(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    $fclose(file);
  endtask

  task automatic load_expected();
    int file;
    int count;
    string path;
    if (!$value$plusargs("ingest=%s", ingest_path) || !$value$plusargs("dump=%s", dump_path)) begin
      $fatal(1, "usage: +ingest=FILE +dump=FOLDER");
    end
    require_file(ingest_path);
    $readmemh(ingest_path, ingest_words);
    file = $fopen({dump_path, "/alpha.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "no alpha.hex in %s", dump_path);
    end
    resolves = 0;
    while (resolves < RESOLVES) begin
      count = $fscanf(file, "%h", alphas[resolves]);
      if (count != 1) begin
        break;
      end
      resolves++;
    end
    $fclose(file);
    if (resolves == 0) begin
      $fatal(1, "alpha.hex is empty");
    end
    for (int r = 0; r < resolves; r++) begin
      path = $sformatf("%s/resolve%0d/factor.hex", dump_path, r);
      require_file(path);
      $readmemh(path, expected, r * SUBBANDS * STEPS, (r + 1) * SUBBANDS * STEPS - 1);
      path = $sformatf("%s/resolve%0d/clamp.hex", dump_path, r);
      require_file(path);
      $readmemh(path, expected_clamp, r * SUBBANDS, (r + 1) * SUBBANDS - 1);
    end
  endtask

  // CHECKS

  int budget = 480;                      // cycles from an empty buffer to a full one
  int errors = 0;
  int words_checked = 0;
  int subbands_checked = 0;
  int worst_cycles = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > longint'(TIMEOUT)) begin
      $fatal(1, "timeout at cycle %0d", cycle);
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // BUFFER TIMING
  // A subband may take the budget in cycles from the latest of: its buffer empty, the previous
  // subband full, the start pulse.

  longint ready_since [2];
  longint last_full = 0;
  longint last_start = 0;
  logic [1:0] full_before = '0;

  always @(posedge clk) begin
    full_before <= fs_full;
    for (int b = 0; b < 2; b++) begin
      if (full_before[b] && !fs_full[b]) begin
        ready_since[b] = cycle;
      end
      if (!full_before[b] && fs_full[b]) begin
        longint from;
        int taken;
        from = ready_since[b];
        if (last_full > from) begin
          from = last_full;
        end
        if (last_start > from) begin
          from = last_start;
        end
        taken = int'(cycle - from);
        if (taken > worst_cycles) begin
          worst_cycles = taken;
        end
        if (taken > budget) begin
          fail($sformatf("buffer %0d filled %0d cycles after it could start", b, taken));
        end
        last_full = cycle;
      end
    end
  end

  // SOLVE SIDE
  // Inputs change and outputs are sampled on the falling edge. Each subband is read
  // step by step with random gaps and checked, and its buffer released after a delay.

  task automatic read_step(input int b, input int step, output logic [47:0] word);
    fs_rd_en = 1'b1;
    fs_rd_buf = 1'(b);
    fs_rd_step = 6'(step);
    @(negedge clk);
    word = fs_rd_data;
    fs_rd_en = 1'b0;
    fs_rd_buf = 1'($urandom);
    fs_rd_step = 6'($urandom);
  endtask

  task automatic consume(input int r, input int first, input int last, input int hold);
    logic [47:0] word;
    logic [47:0] expected_word;
    for (int s = first; s <= last; s++) begin
      int b;
      b = s % 2;
      while (!fs_full[b]) begin
        @(negedge clk);
      end
      if (fs_clamp[b] != (expected_clamp[r * SUBBANDS + s] != 0)) begin
        fail($sformatf("resolve %0d subband %0d: clamp %0b, model %02h", r, s, fs_clamp[b], expected_clamp[r * SUBBANDS + s]));
      end
      for (int step = 0; step < STEPS; step++) begin
        read_step(b, step, word);
        words_checked++;
        expected_word = expected[(r * SUBBANDS + s) * STEPS + step];
        if (word !== expected_word) begin
          fail($sformatf("resolve %0d subband %0d step %0d: %012h, model %012h", r, s, step, word, expected_word));
        end
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
      subbands_checked++;
      repeat ($urandom_range(0, hold)) @(negedge clk);
      fs_release[b] = 1'b1;
      @(negedge clk);
      fs_release[b] = 1'b0;
    end
  endtask

  task automatic pulse_start(input int r);
    alpha = alphas[r];
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    alpha = $urandom;
    last_start = cycle;
  endtask

  task automatic pulse_abort();
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    @(negedge clk);
    if (busy || fs_full != 2'b00) begin
      fail($sformatf("abort left busy %0b and full %02b", busy, fs_full));
    end
  endtask

  // Starts the next re-solve as soon as busy falls, as the sequencer does.
  task automatic produce(input int count);
    for (int r = 0; r < count; r++) begin
      pulse_start(r);
      while (busy) begin
        @(negedge clk);
      end
    end
  endtask

  // SEQUENCE

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("budget=%d", budget));
    load_expected();

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    for (int w = 0; w < 256; w++) begin
      load_ce = 1'b1;
      load_addr = 8'(w);
      load_data = ingest_words[w];
      @(negedge clk);
    end
    load_ce = 1'b0;
    loading = 1'b0;
    ready_since[0] = cycle;
    ready_since[1] = cycle;
    repeat (3) @(negedge clk);

    // every re-solve, each started as soon as busy falls
    fork
      produce(resolves);
      for (int r = 0; r < resolves; r++) begin
        consume(r, 0, SUBBANDS - 1, 40);
      end
    join

    // a speculative re-solve dropped by abort while it waits for a buffer
    pulse_start(0);
    consume(0, 0, 2, 4);
    repeat ($urandom_range(0, 300)) @(negedge clk);
    pulse_abort();

    // abort in the middle of a subband, then a clean run
    pulse_start(resolves - 1);
    repeat ($urandom_range(1, 400)) @(negedge clk);
    pulse_abort();
    fork
      produce(1);
      consume(0, 0, SUBBANDS - 1, 600);
    join

    // a second start before subband 0 is full restarts with the new alpha
    pulse_start(resolves - 1);
    repeat ($urandom_range(1, 150)) @(negedge clk);
    pulse_start(0);
    consume(0, 0, SUBBANDS - 1, 0);
    if (busy) begin
      fail("busy after subband 15");
    end

    $display("FIGURE factor_subband_cycles %0d", worst_cycles);
    $display("factor: %0d re-solves, %0d subbands, %0d words checked, %0d errors", resolves, subbands_checked, words_checked, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
