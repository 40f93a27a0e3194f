// Unit bench of the solve array and power scan against the reference model's dump.
module solve_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import olkhon_pkg::SCALE_W;
  import olkhon_pkg::narrow_weight;
  import olkhon_pkg::result_need;

  localparam int SUBBANDS = 16;
  localparam int STEPS = 64;
  localparam int LANES = 4;
  localparam int WINDOW = 8192;
  localparam int WORDS = 512;
  localparam int SUMS = 256;
  localparam int FACTOR_DEADLINE = 480;

  // PLUSARGS
  string case_dir;
  string dump_dir;
  int resolves;
  int seed;
  bit reset_test;
  bit narrow_test;

  // DUT SIGNALS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic busy;
  logic [15:0] window_cycles;
  logic clamp_seen;
  logic weight_sat;
  logic [7:0][SCALE_W-1:0] scale = '0;
  logic [7:0][SCALE_W-1:0] need;
  logic [1:0] fs_full = 2'b00;
  logic [1:0] fs_clamp = 2'b00;
  logic [1:0] fs_release;
  logic fs_rd_en;
  logic fs_rd_buf;
  logic [5:0] fs_rd_step;
  logic [47:0] fs_rd_data;
  logic [1:0] chan_ce;
  logic [1:0][7:0] chan_addr;
  logic [1:0][255:0] chan_rdata;
  logic [1:0] wgt_we;
  logic [1:0][7:0] wgt_addr;
  logic [1:0][255:0] wgt_wdata;
  logic [LANES-1:0] pw_valid;
  logic [LANES-1:0] pw_first;
  logic [LANES-1:0][5:0] pw_addr;
  logic [LANES-1:0][31:0] pw_data;
  logic [LANES-1:0] bank_re;
  logic [LANES-1:0][5:0] bank_raddr;
  logic [LANES-1:0][63:0] bank_rdata;
  logic [LANES-1:0] bank_we;
  logic [LANES-1:0][5:0] bank_waddr;
  logic [LANES-1:0][63:0] bank_wdata;
  logic power_busy;

  always #0.5 clk = !clk;

  // DESIGN
  olkhon_solve u_solve (
    .clk(clk),
    .rst_n(rst_n),
    .rst_pin_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .done(done),
    .busy(busy),
    .window_cycles(window_cycles),
    .clamp_seen(clamp_seen),
    .weight_sat(weight_sat),
    .scale(scale),
    .need(need),
    .fs_full(fs_full),
    .fs_clamp(fs_clamp),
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

  olkhon_power u_power (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pw_valid(pw_valid),
    .pw_first(pw_first),
    .pw_addr(pw_addr),
    .pw_data(pw_data),
    .bank_re(bank_re),
    .bank_raddr(bank_raddr),
    .bank_rdata(bank_rdata),
    .bank_we(bank_we),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata),
    .busy(power_busy)
  );

  // STORES
  // The wrappers and macro models of the design; the bench fills and reads the
  // macro arrays directly.
  olkhon_channel_ram u_chan0 (.clk(clk), .ce(chan_ce[0]), .we(1'b0), .addr(chan_addr[0]), .wdata(256'd0), .rdata(chan_rdata[0]));
  olkhon_channel_ram u_chan1 (.clk(clk), .ce(chan_ce[1]), .we(1'b0), .addr(chan_addr[1]), .wdata(256'd0), .rdata(chan_rdata[1]));

  logic [1:0][255:0] wgt_rdata;

  olkhon_weight_ram u_wgt0 (.clk(clk), .ce(wgt_we[0]), .we(wgt_we[0]), .addr(wgt_addr[0]), .wdata(wgt_wdata[0]), .rdata(wgt_rdata[0]));
  olkhon_weight_ram u_wgt1 (.clk(clk), .ce(wgt_we[1]), .we(wgt_we[1]), .addr(wgt_addr[1]), .wdata(wgt_wdata[1]), .rdata(wgt_rdata[1]));

  olkhon_power_regfile u_bank0 (.clk(clk), .re(bank_re[0]), .raddr(bank_raddr[0]), .rdata(bank_rdata[0]), .we(bank_we[0]), .waddr(bank_waddr[0]), .wdata(bank_wdata[0]));
  olkhon_power_regfile u_bank1 (.clk(clk), .re(bank_re[1]), .raddr(bank_raddr[1]), .rdata(bank_rdata[1]), .we(bank_we[1]), .waddr(bank_waddr[1]), .wdata(bank_wdata[1]));
  olkhon_power_regfile u_bank2 (.clk(clk), .re(bank_re[2]), .raddr(bank_raddr[2]), .rdata(bank_rdata[2]), .we(bank_we[2]), .waddr(bank_waddr[2]), .wdata(bank_wdata[2]));
  olkhon_power_regfile u_bank3 (.clk(clk), .re(bank_re[3]), .raddr(bank_raddr[3]), .rdata(bank_rdata[3]), .we(bank_we[3]), .waddr(bank_waddr[3]), .wdata(bank_wdata[3]));

  // REFERENCE DATA
  logic [127:0] ingest [1280];
  logic [47:0] factors [SUBBANDS*STEPS];
  logic [7:0] clamps [SUBBANDS];
  logic [255:0] weights [WORDS];
  logic [63:0] sums [SUMS];
  int clipped_cycles;
  int clamped_subbands;
  int expected_need [8];
  int errors = 0;

  function automatic void fail(string message);
    $display("ERROR: %s", message);
    errors++;
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // NARROWING REFERENCE
  // narrow(v, e, 16) before its saturation, and the need of a result as the
  // specification defines it, in plain integer arithmetic.
  function automatic longint round_shift(longint value, int shift);
    longint quotient;
    longint remainder;
    if (shift == 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    if (remainder > (64'sd1 <<< (shift - 1)) || (remainder == (64'sd1 <<< (shift - 1)) && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  function automatic int narrow16(longint value, int shift);
    longint quotient;
    quotient = round_shift(value, shift);
    return quotient > 32767 ? 32767 : (quotient < -32768 ? -32768 : int'(quotient));
  endfunction

  // v is Re x or -Im x; part is Re x or Im x, whose rails give need 5.
  function automatic int need_of(longint value, longint part);
    longint quotient;
    if (part == -524288 || part == 524287) begin
      return 5;
    end
    for (int e = 0; e <= 4; e++) begin
      quotient = round_shift(value, e);
      if (quotient >= -32768 && quotient <= 32767) begin
        return e;
      end
    end
    return 5;
  endfunction

  // Every s20.15 value at every scale, against the package functions the lanes use.
  task automatic check_narrowing();
    int mismatches;
    longint part;
    longint value;
    logic [15:0] got;
    logic [15:0] expected;
    logic [SCALE_W-1:0] got_need;
    mismatches = 0;
    for (int raw = 0; raw < (1 << 20); raw++) begin
      part = raw >= (1 << 19) ? raw - (1 << 20) : raw;
      for (int negate = 0; negate < 2; negate++) begin
        value = negate ? -part : part;
        got_need = result_need(20'(raw), 1'(negate));
        if (int'(got_need) != need_of(value, part)) begin
          mismatches++;
          if (mismatches <= 5) begin
            fail($sformatf("need of %0d (negate %0d): got %0d expected %0d", part, negate, got_need, need_of(value, part)));
          end
        end
        for (int e = 0; e <= 4; e++) begin
          got = narrow_weight(20'(raw), 1'(negate), SCALE_W'(e));
          expected = 16'(narrow16(value, e));
          if (got !== expected) begin
            mismatches++;
            if (mismatches <= 5) begin
              fail($sformatf("narrow(%0d, %0d, 16): got %h expected %h", value, e, got, expected));
            end
          end
        end
      end
    end
    $display("narrowing: 2^20 work values, I and Q, scales 0 to 4: %0d mismatches", mismatches);
  endtask

  // Line n of a hex file into element n; a missing or short file fails the run.
  function automatic void require_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "missing %s", path);
    end
    $fclose(fd);
  endfunction

  function automatic void load_resolve(int resolve);
    string folder;
    int fd;
    int code;
    int s;
    int a;
    int i;
    int y_re;
    int y_im;
    int z_re;
    int z_im;
    int x_re;
    int x_im;
    int weight_need;
    logic [31:0] scale_word [1];
    bit clipped [SUBBANDS][8][8];

    folder = $sformatf("%s/resolve%0d", dump_dir, resolve);
    require_file({folder, "/factor.hex"});
    require_file({folder, "/clamp.hex"});
    require_file({folder, "/weights.hex"});
    require_file({folder, "/power.hex"});
    factors[SUBBANDS*STEPS-1] = 'x;
    weights[WORDS-1] = 'x;
    sums[SUMS-1] = 'x;
    $readmemh({folder, "/factor.hex"}, factors);
    $readmemh({folder, "/clamp.hex"}, clamps);
    $readmemh({folder, "/weights.hex"}, weights);
    $readmemh({folder, "/power.hex"}, sums);
    if ($isunknown(factors[SUBBANDS*STEPS-1]) || $isunknown(weights[WORDS-1]) || $isunknown(sums[SUMS-1])) begin
      $fatal(1, "short dump files in %s", folder);
    end

    // The scales of the run; a dump without them ran at scale 0.
    scale_word[0] = '0;
    fd = $fopen({folder, "/scale.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh({folder, "/scale.hex"}, scale_word);
    end
    scale = scale_word[0][23:0];

    clamped_subbands = 0;
    for (int sub = 0; sub < SUBBANDS; sub++) begin
      if (clamps[sub] != 0) begin
        clamped_subbands++;
      end
    end

    // One weight_sat pulse per stream cycle in which some lane has a weight whose
    // need is above its layer's scale.
    for (int sub = 0; sub < SUBBANDS; sub++) begin
      for (int slot = 0; slot < 8; slot++) begin
        for (int layer = 0; layer < 8; layer++) begin
          clipped[sub][slot][layer] = 1'b0;
        end
      end
    end
    for (int layer = 0; layer < 8; layer++) begin
      expected_need[layer] = 0;
    end
    fd = $fopen({folder, "/lane.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "missing %s/lane.txt", folder);
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d\n", s, a, i, y_re, y_im, z_re, z_im, x_re, x_im);
      if (code == 9) begin
        weight_need = need_of(x_re, x_re);
        if (need_of(-x_im, x_im) > weight_need) begin
          weight_need = need_of(-x_im, x_im);
        end
        if (weight_need > int'(scale[i])) begin
          clipped[s][a % 8][i] = 1'b1;
        end
        if (weight_need > expected_need[i]) begin
          expected_need[i] = weight_need;
        end
      end
    end
    $fclose(fd);
    clipped_cycles = 0;
    for (int sub = 0; sub < SUBBANDS; sub++) begin
      for (int slot = 0; slot < 8; slot++) begin
        for (int layer = 0; layer < 8; layer++) begin
          if (clipped[sub][slot][layer]) begin
            clipped_cycles++;
          end
        end
      end
    end
  endfunction

  // Channel word n = (8s + l) * 4 + g is ingest beats 256 + 2n (antennas 8g to
  // 8g+3) and 256 + 2n + 1, stored in macro g / 2 at (8s + l) * 2 + g mod 2.
  function automatic void load_channel();
    logic [255:0] word;
    int address;
    require_file({case_dir, "/ingest.hex"});
    ingest[1279] = 'x;
    $readmemh({case_dir, "/ingest.hex"}, ingest);
    if ($isunknown(ingest[1279])) begin
      $fatal(1, "short ingest.hex in %s", case_dir);
    end
    for (int n = 0; n < WORDS; n++) begin
      word = {ingest[256 + 2 * n + 1], ingest[256 + 2 * n]};
      address = (n / 4) * 2 + (n % 4) % 2;
      if ((n % 4) / 2 == 0) begin
        u_chan0.u_macro.memory[address] = word;
      end else begin
        u_chan1.u_macro.memory[address] = word;
      end
    end
  endfunction

  function automatic logic [255:0] expected_word(int macro, int address);
    return weights[(address / 2) * 4 + macro * 2 + address % 2];
  endfunction

  function automatic void poison_stores();
    for (int address = 0; address < 256; address++) begin
      u_wgt0.u_macro.memory[address] = {8{32'hdead_beef}};
      u_wgt1.u_macro.memory[address] = {8{32'hdead_beef}};
    end
    for (int address = 0; address < 64; address++) begin
      u_bank0.u_macro.memory[address] = {$urandom, $urandom};
      u_bank1.u_macro.memory[address] = {$urandom, $urandom};
      u_bank2.u_macro.memory[address] = {$urandom, $urandom};
      u_bank3.u_macro.memory[address] = {$urandom, $urandom};
    end
  endfunction

  // FACTOR STORE
  // Fills buffer s mod 2 with subband s once it is empty, after a delay of up to
  // the factor unit's 480 cycles; the read port is registered.
  logic [47:0] buffer [2][STEPS];
  int buffer_subband [2];
  int next_fill;
  int fill_wait;
  int fill_delay_max;
  bit fill_delay_fixed;
  int expected_read;
  bit factor_enable = 1'b0;

  always @(posedge clk) begin
    if (rst_n && fs_rd_en) begin
      fs_rd_data <= buffer[fs_rd_buf][fs_rd_step];
      if (!fs_full[fs_rd_buf]) begin
        fail($sformatf("factor read of empty buffer %0d", fs_rd_buf));
      end
      if (buffer_subband[fs_rd_buf] * STEPS + int'(fs_rd_step) != expected_read || int'(fs_rd_buf) != (expected_read / STEPS) % 2) begin
        fail($sformatf("factor read buffer %0d step %0d, expected subband %0d step %0d",
                       fs_rd_buf, fs_rd_step, expected_read / STEPS, expected_read % STEPS));
      end
      expected_read++;
    end else begin
      fs_rd_data <= 48'hx;
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst_n && fs_release[b]) begin
        if (!fs_full[b]) begin
          fail($sformatf("release of empty buffer %0d", b));
        end
        fs_full[b] <= 1'b0;
      end
    end
    if (rst_n && factor_enable && next_fill < SUBBANDS && !fs_full[next_fill % 2] && !fs_release[next_fill % 2]) begin
      if (fill_wait == 0) begin
        for (int n = 0; n < STEPS; n++) begin
          buffer[next_fill % 2][n] = factors[next_fill * STEPS + n];
        end
        buffer_subband[next_fill % 2] = next_fill;
        fs_full[next_fill % 2] <= 1'b1;
        fs_clamp[next_fill % 2] <= clamps[next_fill] != 0;
        next_fill++;
        fill_wait = fill_delay_fixed ? fill_delay_max : $urandom_range(fill_delay_max);
      end else begin
        fill_wait--;
      end
    end
  end

  // WEIGHT WRITE MONITOR
  // Every word is checked as it is written; the second lane of a pair writes the
  // odd address one cycle after the first lane's even one.
  int writes [2][256];
  logic [1:0] even_write_last;
  logic [7:0] even_addr_last [2];

  always @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (rst_n && wgt_we[m]) begin
        writes[m][wgt_addr[m]]++;
        if (wgt_wdata[m] !== expected_word(m, wgt_addr[m])) begin
          fail($sformatf("weight macro %0d address %0d: got %h expected %h", m, wgt_addr[m], wgt_wdata[m], expected_word(m, wgt_addr[m])));
        end
        if (wgt_addr[m][0] && !(even_write_last[m] && even_addr_last[m] == {wgt_addr[m][7:1], 1'b0})) begin
          fail($sformatf("weight macro %0d address %0d not one cycle after its pair", m, wgt_addr[m]));
        end
      end
      even_write_last[m] <= rst_n && wgt_we[m] && !wgt_addr[m][0];
      even_addr_last[m] <= wgt_addr[m];
    end
  end

  // ISSUE MONITOR
  // The bench's own count of the window, from the lanes' issue registers.
  longint cycle = 0;
  longint issue_first;
  longint issue_last;
  int issue_count;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && u_solve.issued != 0) begin
      if (u_solve.issued != '1) begin
        fail($sformatf("lanes issue %b", u_solve.issued));
      end
      if (issue_first < 0) begin
        issue_first = cycle;
      end
      issue_last = cycle;
      issue_count++;
    end
  end

  // FLAG COUNTERS
  int weight_sat_count;
  int clamp_seen_count;
  int done_count;

  always @(posedge clk) begin
    if (rst_n && weight_sat) begin
      weight_sat_count++;
    end
    if (rst_n && clamp_seen) begin
      clamp_seen_count++;
    end
    if (rst_n && done) begin
      done_count++;
    end
  end

  // RUN ONE RE-SOLVE
  task automatic reset_dut();
    rst_n = 1'b0;
    factor_enable = 1'b0;
    fs_full = 2'b00;
    fs_clamp = 2'b00;
    repeat (16) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  task automatic prepare(int factor_lead, int delay_max, bit delay_fixed);
    poison_stores();
    for (int m = 0; m < 2; m++) begin
      for (int address = 0; address < 256; address++) begin
        writes[m][address] = 0;
      end
    end
    weight_sat_count = 0;
    clamp_seen_count = 0;
    done_count = 0;
    next_fill = 0;
    expected_read = 0;
    fill_wait = factor_lead;
    fill_delay_max = delay_max;
    fill_delay_fixed = delay_fixed;
    issue_first = -1;
    issue_last = -1;
    issue_count = 0;
    factor_enable = 1'b1;
  endtask

  task automatic pulse_start();
    @(posedge clk);
    #0.2 start = 1'b1;
    @(posedge clk);
    #0.2 start = 1'b0;
  endtask

  task automatic run_resolve(int resolve, int factor_lead, bit delay_fixed);
    int cycles;
    load_resolve(resolve);
    prepare(factor_lead, FACTOR_DEADLINE, delay_fixed);
    pulse_start();
    cycles = 1;
    while (!done) begin
      @(posedge clk);
      cycles++;
      if (cycles > WINDOW + 1000) begin
        $fatal(1, "no done after %0d cycles", cycles);
      end
    end
    while (power_busy) begin
      @(posedge clk);
    end
    @(posedge clk);
    check_resolve(resolve, cycles);
  endtask

  // CHECKS
  task automatic check_resolve(int resolve, int cycles);
    logic [63:0] stored;
    int errors_before;
    errors_before = errors;
    for (int address = 0; address < 256; address++) begin
      if (u_wgt0.u_macro.memory[address] !== expected_word(0, address)) begin
        fail($sformatf("weight macro 0 address %0d holds %h", address, u_wgt0.u_macro.memory[address]));
      end
      if (u_wgt1.u_macro.memory[address] !== expected_word(1, address)) begin
        fail($sformatf("weight macro 1 address %0d holds %h", address, u_wgt1.u_macro.memory[address]));
      end
      for (int m = 0; m < 2; m++) begin
        if (writes[m][address] != 1) begin
          fail($sformatf("weight macro %0d address %0d written %0d times", m, address, writes[m][address]));
        end
      end
    end
    for (int n = 0; n < SUMS; n++) begin
      case (n / 64)
        0: stored = u_bank0.u_macro.memory[n % 64];
        1: stored = u_bank1.u_macro.memory[n % 64];
        2: stored = u_bank2.u_macro.memory[n % 64];
        default: stored = u_bank3.u_macro.memory[n % 64];
      endcase
      if (stored !== sums[n]) begin
        fail($sformatf("power bank %0d address %0d holds %h expected %h", n / 64, n % 64, stored, sums[n]));
      end
    end
    if (window_cycles != 16'(WINDOW)) begin
      fail($sformatf("issue window %0d cycles", window_cycles));
    end
    if (issue_last - issue_first + 1 != WINDOW || issue_count != WINDOW) begin
      fail($sformatf("lanes issued in %0d of %0d cycles", issue_count, issue_last - issue_first + 1));
    end
    if (done_count != 1) begin
      fail($sformatf("%0d done pulses", done_count));
    end
    if (weight_sat_count != clipped_cycles) begin
      fail($sformatf("%0d weight_sat pulses, expected %0d", weight_sat_count, clipped_cycles));
    end
    for (int layer = 0; layer < 8; layer++) begin
      if (int'(need[layer]) != expected_need[layer]) begin
        fail($sformatf("layer %0d need %0d, expected %0d", layer, need[layer], expected_need[layer]));
      end
    end
    if (clamp_seen_count != clamped_subbands) begin
      fail($sformatf("%0d clamp_seen pulses, expected %0d", clamp_seen_count, clamped_subbands));
    end
    if (expected_read != SUBBANDS * STEPS) begin
      fail($sformatf("%0d factor reads", expected_read));
    end
    $display("%s resolve %0d: %0d weight words, %0d power sums, window %0d cycles, start to done %0d cycles, scales %h, needs %h, weight_sat %0d, clamp_seen %0d: %s",
             case_dir, resolve, 2 * 256, SUMS, window_cycles, cycles, scale, need, weight_sat_count, clamp_seen_count,
             errors == errors_before ? "ok" : "FAILED");
  endtask

  // A reset in mid-window, then the same re-solve from the start.
  task automatic run_interrupted(int resolve, int delay);
    load_resolve(resolve);
    prepare(0, 64, 1'b0);
    pulse_start();
    repeat (delay) @(posedge clk);
    reset_dut();
    $display("%s resolve %0d: reset %0d cycles after start", case_dir, resolve, delay);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir) || !$value$plusargs("dump=%s", dump_dir) || !$value$plusargs("resolves=%d", resolves)) begin
      $fatal(1, "usage: +case=DIR +dump=DIR +resolves=N [+seed=N] [+reset_test] [+narrow_test]");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    reset_test = $test$plusargs("reset_test");
    narrow_test = $test$plusargs("narrow_test");
    void'($urandom(seed));

    if (narrow_test) begin
      check_narrowing();
    end

    load_channel();
    reset_dut();

    if (reset_test) begin
      run_interrupted(0, 12);
      run_interrupted(0, 4000 + $urandom_range(1000));
    end

    // First re-solve waits for subband 0 of the factor; the others find it ready,
    // and later subbands come at the factor unit's deadline or at random.
    for (int resolve = 0; resolve < resolves; resolve++) begin
      run_resolve(resolve, resolve == 0 ? 300 : 0, resolve % 2 == 0);
    end

    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS %s", case_dir);
    $finish;
  end

endmodule
