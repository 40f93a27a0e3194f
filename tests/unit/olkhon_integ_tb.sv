// Directed integration checks of ingest framing, the APB path across both clocks, and the resets.
`timescale 1ns / 1ps

module olkhon_integ_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk_core = !clk_core;

  initial begin
    #3.37;
    forever #5.0 pclk = !pclk;
  end

  // DESIGN
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic slot_start = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic status_irq;
  logic status_busy;
  logic [15:0] scan_out;

  olkhon_pre dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .slot_start(slot_start),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .status_irq(status_irq),
    .status_busy(status_busy),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // REGISTER ADDRESSES
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] IRQ_ENABLE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ALPHA = 12'h00C;
  localparam logic [11:0] ALPHA_STEP = 12'h010;
  localparam logic [11:0] GAIN_STEP = 12'h014;
  localparam logic [11:0] GAIN_INIT = 12'h020;
  localparam logic [11:0] GAIN_FINAL = 12'h040;
  localparam logic [11:0] LIMIT = 12'h080;
  localparam logic [11:0] RESOLVE_CYCLES = 12'h100;
  localparam logic [11:0] RESOLVE_COUNT = 12'h104;
  localparam logic [11:0] LANES = 12'h108;
  localparam logic [11:0] UPDATE_COUNT = 12'h10C;
  localparam logic [11:0] BACKOFF_STEPS = 12'h110;
  localparam logic [11:0] ALPHA_FINAL = 12'h114;
  localparam logic [11:0] SLOT_COUNT = 12'h118;
  localparam logic [11:0] FRAME_ERRORS = 12'h11C;
  localparam logic [11:0] OVERRUNS = 12'h120;
  localparam logic [11:0] STRAY_BEATS = 12'h124;
  localparam logic [11:0] DROPPED_FRAMES = 12'h128;
  localparam logic [11:0] LAYER_SCALE = 12'h12C;

  int errors = 0;

  task automatic check(input bit good, input string what);
    if (!good) begin
      errors++;
      $display("BENCH FAIL %0t %s", $time, what);
    end
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output int wait_cycles,
                            input int max_wait = 200);
    logic ready_now;
    @(posedge pclk);
    #0.2;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    #0.2;
    apb_penable <= 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge pclk);
      ready_now = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      #0.2;
      wait_cycles++;
    end while (!ready_now && wait_cycles < max_wait);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    int wait_cycles;
    apb_access(1'b1, address, data, rdata, error, wait_cycles);
    check(wait_cycles < 200, $sformatf("write %h: no pready", address));
    check(error == expect_error, $sformatf("write %h: pslverr %0d", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    int wait_cycles;
    apb_access(1'b0, address, 32'h0, rdata, error, wait_cycles);
    check(wait_cycles < 200, $sformatf("read %h: no pready", address));
    check(error == expect_error, $sformatf("read %h: pslverr %0d", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    apb_read(address, rdata);
    check(rdata == value, $sformatf("read %h: %h, expected %h", address, rdata, value));
  endtask

  // LAYER_SCALE reads the sequencer's scales of the last slot, is read-only, and ends the map.
  task automatic check_layer_scale(input bit after_reset);
    logic [31:0] value;
    apb_read(LAYER_SCALE, value);
    check(value == (after_reset ? 32'h0 : 32'(dut.u_ctrl.layer_scale)), $sformatf("layer scales %h", value));
    if (after_reset) begin
      apb_write(LAYER_SCALE, 32'h1, 1'b1);
      apb_read(12'h130, value, 1'b1);
    end
  endtask

  // STREAM MONITORS
  int beats_taken = 0;
  int beats_in_update = 0;
  int egress_beats = 0;
  int egress_lasts = 0;

  // Inputs change just after the rising edge, so every handshake is seen whole at the falling edge.
  always @(negedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beats_taken++;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      egress_beats++;
      if (m_axis_tlast) begin
        egress_lasts++;
      end
    end
  end

  // CAPTURE STARTS AND LIMIT WRITES
  int core_cycle = 0;
  int capture_count = 0;
  int capture_cycles[$];
  int limit_write_cycle = 0;
  int answer_cycle = 0;                 // first answer cycle of the last access
  logic answering = 1'b0;

  always @(negedge clk_core) begin
    core_cycle++;
    if (dut.capture_start) begin
      capture_count++;
      capture_cycles.push_back(core_cycle);
    end
    if (|dut.u_regs.limit_write) begin
      limit_write_cycle = core_cycle;
    end
    if (dut.u_regs.answer_valid && !answering) begin
      answer_cycle = core_cycle;
    end
    answering = dut.u_regs.answer_valid;
  end

  // The register file ends a held LIMIT write at a capture start because every capture start
  // restarts the conversion in the next cycle.
  logic capture_started = 1'b0;

  always @(negedge clk_core) begin
    if (rst_core_n && dut.u_balance.rst_n && capture_started) begin
      check(dut.u_balance.slot_init, "capture start without a restart of the limit conversion");
    end
    capture_started = dut.capture_start;
  end

  // INGEST DRIVER
  function automatic logic [127:0] beat_word(input int frame, input int index);
    return {frame[15:0], index[15:0], 32'hC0DE_0000 | index, ~index, 32'h5A5A_0000 | frame};
  endfunction

  task automatic step();
    @(posedge clk_core);
    #0.2;
  endtask

  task automatic strobe();
    step();
    slot_start <= 1'b1;
    step();
    slot_start <= 1'b0;
  endtask

  // Beats 0 to count-1, tlast on beat last_index. Valid stays high throughout, or with gaps it
  // drops for one to three cycles before each of the last six beats.
  task automatic send_beats(input int frame, input int count, input int last_index, input bit gaps = 1'b0);
    logic ready_now;
    for (int index = 0; index < count; index++) begin
      if (gaps && index >= count - 6) begin
        s_axis_tvalid <= 1'b0;
        repeat (1 + index % 3) step();
      end
      s_axis_tdata <= beat_word(frame, index);
      s_axis_tlast <= (index == last_index);
      s_axis_tvalid <= 1'b1;
      do begin
        @(negedge clk_core);
        ready_now = s_axis_tready;
        step();
      end while (!ready_now);
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic wait_idle();
    int cycles = 0;
    while (dut.u_ctrl.phase != 2'd0 && cycles < 200000) begin
      step();
      cycles++;
    end
    check(cycles < 200000, "slot did not end");
  endtask

  // STORE CONTENTS
  task automatic check_stores(input int frame);
    int mismatches = 0;
    for (int index = 0; index < 256; index++) begin
      if (dut.u_gram.u_macro.memory[index] != beat_word(frame, index)) begin
        mismatches++;
      end
    end
    for (int word = 0; word < 512; word++) begin
      int group = word % 4;
      int address = (word / 4) * 2 + group % 2;
      logic [255:0] expected = {beat_word(frame, 256 + 2 * word + 1), beat_word(frame, 256 + 2 * word)};
      logic [255:0] stored = (group / 2 == 0) ? dut.u_channel_0.u_macro.memory[address] : dut.u_channel_1.u_macro.memory[address];
      if (stored != expected) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("frame %0d: %0d store words differ", frame, mismatches));
  endtask

  // RESETS
  task automatic reset_both();
    rst_core_n <= 1'b0;
    rst_apb_n <= 1'b0;
    #40;
    rst_core_n <= 1'b1;
    rst_apb_n <= 1'b1;
    #60;
  endtask

  // TESTS
  logic [31:0] value;
  int taken_before;
  int egress_before;
  logic [31:0] alpha_value;
  int captures_before;

  initial begin
    // Reset: handshakes low, registers at reset values
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #39;
    check(s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0 && apb_pready === 1'b0, "handshakes not low in reset");
    check(status_irq === 1'b0 && status_busy === 1'b0 && apb_pslverr === 1'b0, "status not low in reset");
    #1;
    rst_core_n <= 1'b1;
    rst_apb_n <= 1'b1;
    wait_core(2);
    check(!s_axis_tready, "ready before the logic leaves reset");
    #60;
    check(s_axis_tready, "ready low in idle");
    check(scan_out == 16'h0 && !status_busy && !status_irq, "status after reset");

    apb_expect(ID, 32'h4F50_5245);
    apb_expect(LANES, 32'd4);
    apb_expect(ALPHA, 32'h0001_0000);
    apb_expect(ALPHA_STEP, 32'h0010_0000);
    apb_expect(GAIN_STEP, 32'h0000_1000);
    apb_expect(GAIN_INIT + 12'd12, 32'h0000_8000);
    apb_expect(LIMIT + 12'd124, 32'hFFFF_FFFF);
    apb_expect(STATUS, 32'h0);

    // Register access
    apb_write(ALPHA, 32'h1234_5678);
    apb_expect(ALPHA, 32'h1234_5678);
    apb_write(GAIN_STEP, 32'hFFFF_1234);
    apb_expect(GAIN_STEP, 32'h0000_1234);
    apb_write(LIMIT + 12'd28, 32'hA5A5_0007);
    apb_expect(LIMIT + 12'd28, 32'hA5A5_0007);
    apb_expect(LIMIT + 12'd24, 32'hFFFF_FFFF);
    apb_write(GAIN_INIT + 12'd4, 32'h0000_4001);
    apb_expect(GAIN_INIT + 12'd4, 32'h0000_4001);
    apb_write(ID, 32'h0, 1'b1);
    apb_write(RESOLVE_COUNT, 32'h1, 1'b1);
    apb_write(GAIN_FINAL, 32'h1, 1'b1);
    apb_read(12'h018, value, 1'b1);
    apb_read(12'h060, value, 1'b1);
    check_layer_scale(1'b1);
    apb_read(12'hFFC, value, 1'b1);
    apb_expect(ID, 32'h4F50_5245);
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(IRQ_ENABLE, 32'h0000_003F);
    apb_write(IRQ_ENABLE, 32'h0000_0001);

    // Good frame: 1,280 beats, update, egress, slot done
    taken_before = beats_taken;
    strobe();
    send_beats(1, 1280, 1279);
    wait_core(2);
    check(beats_taken - taken_before == 1280, $sformatf("frame took %0d beats", beats_taken - taken_before));
    check_stores(1);
    // A beat offered during update waits for the slot to end
    fork
      send_beats(9, 1, -1);
    join_none
    wait_core(20);
    check(!s_axis_tready && beats_taken - taken_before == 1280, "beat taken in update");
    check(dut.u_ctrl.busy, "busy low in update");
    wait_idle();
    wait_core(4);
    check(beats_taken - taken_before == 1281, "waiting beat not taken after the slot");
    check(egress_beats == 1024 && egress_lasts == 1, $sformatf("egress %0d beats, %0d lasts", egress_beats, egress_lasts));
    #100;
    check(status_irq, "no interrupt after slot done");
    apb_read(STATUS, value);
    check(value[0] && !value[1] && !value[2], $sformatf("status %h after a good slot", value));
    apb_expect(SLOT_COUNT, 32'd1);
    apb_expect(STRAY_BEATS, 32'd1);
    apb_read(RESOLVE_COUNT, value);
    check(value >= 1 && value <= 4, $sformatf("resolve count %0d", value));
    alpha_value = 32'h1234_5678 + (value - 1) * 32'h0010_0000;
    apb_expect(ALPHA_FINAL, alpha_value);
    apb_read(RESOLVE_CYCLES, value);
    check(value != 0, "resolve cycles zero");
    for (int l = 0; l < 8; l++) begin
      apb_expect(GAIN_FINAL + 12'(4 * l), {16'h0000, dut.u_ctrl.gain_final[l]});
    end
    check_layer_scale(1'b0);
    apb_expect(UPDATE_COUNT, {16'h0000, dut.u_balance.update_count});
    apb_expect(BACKOFF_STEPS, {16'h0000, dut.u_balance.backoff_steps});
    apb_write(STATUS, 32'h0000_0001);
    apb_read(STATUS, value);
    check(!value[0], "slot done not cleared");
    #100;
    check(!status_irq, "interrupt stays high after clear");

    // Gaps next to the last beat, and a beat offered at once after it
    taken_before = beats_taken;
    strobe();
    send_beats(14, 1280, 1279, 1'b1);
    fork
      send_beats(15, 1, -1);
    join_none
    wait_core(20);
    check(beats_taken - taken_before == 1280, "frame with gaps did not end at beat 1,279");
    wait_idle();
    wait_core(4);
    check(beats_taken - taken_before == 1281, "waiting beat not taken after the slot");
    apb_expect(STRAY_BEATS, 32'd2);

    // Short frame: tlast on beat 100
    egress_before = egress_beats;
    strobe();
    send_beats(2, 101, 100);
    wait_core(10);
    check(dut.u_ctrl.phase == 2'd0, "short frame left the sequencer busy");
    apb_expect(FRAME_ERRORS, 32'd1);
    check(egress_beats == egress_before, "egress after a short frame");

    // Long frame: beat 1,279 without tlast, tlast on beat 1,280
    strobe();
    send_beats(3, 1281, 1280);
    wait_core(10);
    apb_expect(FRAME_ERRORS, 32'd2);
    apb_expect(DROPPED_FRAMES, 32'd1);
    apb_expect(STRAY_BEATS, 32'd2);
    check(egress_beats == egress_before, "egress after a long frame");

    // Stray beats
    send_beats(4, 5, 4);
    wait_core(4);
    apb_expect(STRAY_BEATS, 32'd7);

    // Strobe during ingest: the cut frame is owed, the next one is captured
    strobe();
    fork
      send_beats(5, 400, 399);
      begin
        wait_core(200);
        strobe();
      end
    join
    wait_core(4);
    apb_expect(FRAME_ERRORS, 32'd3);
    check(dut.u_ingest.owed == 4'd0 && dut.u_ingest.state == 2'd1, "capture did not start after the owed frame");
    apb_expect(DROPPED_FRAMES, 32'd2);
    send_beats(6, 1280, 1279);
    wait_core(4);
    check_stores(6);

    // Strobe during update: overrun, and the frame that follows is drained
    strobe();
    wait_idle();
    apb_expect(SLOT_COUNT, 32'd3);
    apb_expect(OVERRUNS, 32'd1);
    send_beats(7, 1280, 1279);
    wait_core(4);
    apb_expect(DROPPED_FRAMES, 32'd3);
    check(dut.u_ctrl.phase == 2'd0, "drained frame was captured");
    apb_read(STATUS, value);
    check(value[1] && value[2], $sformatf("status %h lacks framing error and overrun", value));

    // A flag set in the cycle of its write-one-to-clear stays set. The forced value is held for a
    // cycle after the set, because a released variable keeps it until its driver writes again.
    fork
      apb_write(STATUS, 32'h0000_0006);
      begin
        do begin
          @(negedge clk_core);
        end while (!dut.u_regs.answer_valid);
        force dut.flag_set = 6'b000100;
        @(negedge clk_core);
        force dut.flag_set = 6'b000000;
        @(negedge clk_core);
        release dut.flag_set;
      end
    join
    apb_read(STATUS, value);
    check(!value[1] && value[2], $sformatf("status %h after a clear that met a set", value));

    // Second strobe cuts the frame, a third finds a strobe pending: two frames owed, one overrun
    strobe();
    strobe();
    wait_core(4);
    apb_expect(FRAME_ERRORS, 32'd4);
    strobe();
    wait_core(4);
    apb_expect(OVERRUNS, 32'd2);
    check(dut.u_ingest.owed == 4'd2 && dut.u_ingest.pending, "owed frames after three strobes");
    send_beats(8, 1280, 1279);
    send_beats(8, 1280, 1279);
    wait_core(4);
    apb_expect(DROPPED_FRAMES, 32'd5);
    check(dut.u_ingest.state == 2'd1, "pending strobe did not capture");
    send_beats(9, 1280, 1279);
    wait_idle();
    check_stores(9);
    apb_expect(SLOT_COUNT, 32'd4);

    // Core reset alone, in the middle of an APB read, then an access during the reset
    fork
      begin
        logic [31:0] rdata;
        bit error;
        int wait_cycles;
        apb_access(1'b0, ALPHA, 32'h0, rdata, error, wait_cycles);
        check(error && wait_cycles < 20, $sformatf("read across core reset: error %0d after %0d", error, wait_cycles));
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1.3;
        rst_core_n <= 1'b0;
      end
    join
    begin
      logic [31:0] rdata;
      bit error;
      int wait_cycles;
      apb_access(1'b1, ALPHA, 32'h0000_0042, rdata, error, wait_cycles);
      check(error && wait_cycles == 2, $sformatf("write in core reset: error %0d after %0d", error, wait_cycles));
    end
    rst_core_n <= 1'b1;
    #60;
    apb_expect(ALPHA, 32'h0001_0000);
    apb_expect(SLOT_COUNT, 32'd0);
    apb_expect(LIMIT + 12'd28, 32'hFFFF_FFFF);

    // Core reset in mid-frame: no beat taken two cycles after the pin falls
    strobe();
    fork
      send_beats(10, 1280, 1279);
      begin
        wait_core(300);
        #0.3;
        rst_core_n <= 1'b0;
        taken_before = beats_taken;
        wait_core(3);
        check(beats_taken - taken_before <= 3, "beats taken after the port hold");
        taken_before = beats_taken;
        wait_core(20);
        check(beats_taken == taken_before && !s_axis_tready, "beats taken in core reset");
        rst_core_n <= 1'b1;
      end
    join_any
    wait (rst_core_n);
    wait_core(6);
    disable fork;
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
    wait_core(2);
    check(s_axis_tready && dut.u_ctrl.phase == 2'd0, "idle after core reset");

    // APB reset alone: the bridge answers nothing, then serves normally
    rst_apb_n <= 1'b0;
    #10;
    check(!apb_pready && !status_busy, "apb outputs in apb reset");
    #30;
    rst_apb_n <= 1'b1;
    @(posedge pclk);
    apb_expect(ID, 32'h4F50_5245);
    apb_write(ALPHA_STEP, 32'h0020_0000);
    apb_expect(ALPHA_STEP, 32'h0020_0000);

    // A write in the cycle of capture start reaches the shadow only at the next capture
    apb_write(ALPHA, 32'h0003_0000);
    fork
      apb_write(ALPHA, 32'h0005_0000);
      begin
        do begin
          @(negedge clk_core);
        end while (!dut.u_regs.access_start);
        slot_start <= 1'b1;
        @(negedge clk_core);
        slot_start <= 1'b0;
      end
    join
    check(dut.u_regs.alpha0 == 32'h0003_0000, $sformatf("shadow alpha %h after a write at capture start", dut.u_regs.alpha0));
    send_beats(12, 1280, 1279);
    wait_idle();
    apb_read(RESOLVE_COUNT, value);
    apb_expect(ALPHA_FINAL, 32'h0003_0000 + (value - 1) * 32'h0020_0000);
    strobe();
    wait_core(4);
    check(dut.u_regs.alpha0 == 32'h0005_0000, "shadow alpha not renewed at the next capture");
    send_beats(13, 1280, 1279);
    wait_idle();

    // A LIMIT write during the limit conversion waits for its end, and the slot converts the old
    // value; a read in the conversion is served at once
    apb_write(LIMIT + 12'd20, 32'h0001_0000);
    fork
      begin
        strobe();
        send_beats(16, 1280, 1279);
      end
      begin
        logic [31:0] rdata;
        bit error;
        int wait_cycles;
        wait (dut.u_balance.limits_busy);
        apb_access(1'b0, LIMIT + 12'd20, 32'h0, rdata, error, wait_cycles);
        check(!error && rdata == 32'h0001_0000 && wait_cycles <= 6 && dut.u_balance.limits_busy,
              $sformatf("read in the conversion: %h, error %0d after %0d", rdata, error, wait_cycles));
        apb_access(1'b1, LIMIT + 12'd20, 32'h0000_4000, rdata, error, wait_cycles);
        check(!error && wait_cycles > 20 && !dut.u_balance.limits_busy,
              $sformatf("write in the conversion: error %0d after %0d", error, wait_cycles));
        check(dut.u_balance.limit_root[5] == 16'd248, $sformatf("root of PA 5 is %0d", dut.u_balance.limit_root[5]));
      end
    join
    wait_idle();
    apb_expect(LIMIT + 12'd20, 32'h0000_4000);

    // Captures that restart every 250 cycles, each frame one beat long: the held LIMIT write ends
    // at the first restart, and the last conversion reads the written value
    captures_before = capture_count;
    fork
      begin
        int first_capture;
        strobe();
        wait_core(2);
        first_capture = capture_cycles[captures_before];
        send_beats(20, 1, 0);
        for (int capture = 1; capture < 12; capture++) begin
          while (core_cycle < first_capture + 250 * capture - 3) begin
            step();
          end
          strobe();
          wait_core(2);
          send_beats(20 + capture, 1, 0);
        end
      end
      begin
        logic [31:0] rdata;
        bit error;
        int wait_cycles;
        wait (capture_count == captures_before + 1);
        wait_core(10);
        apb_access(1'b1, LIMIT + 12'd28, 32'h0004_0000, rdata, error, wait_cycles, 1000);
        check(!error && wait_cycles <= 65, $sformatf("write held across restarts: error %0d after %0d", error, wait_cycles));
        check(limit_write_cycle <= capture_cycles[captures_before] + 600,
              $sformatf("write held across restarts ended %0d cycles after its capture start",
                        limit_write_cycle - capture_cycles[captures_before]));
        check(capture_count > captures_before + 1 && limit_write_cycle == capture_cycles[captures_before + 1],
              "held write did not end at the first restart");
      end
    join
    check(capture_count - captures_before == 12, $sformatf("%0d captures in the restarts", capture_count - captures_before));
    wait_core(3);
    wait (!dut.u_balance.limits_busy);
    check(dut.u_balance.limit_root[7] == 16'd504,
          $sformatf("root of PA 7 is %0d after the restarts", dut.u_balance.limit_root[7]));
    apb_expect(LIMIT + 12'd28, 32'h0004_0000);

    // A LIMIT write held in a frame that ends early ends at the next capture start, whose
    // conversion and slot use the written value
    apb_write(LIMIT + 12'd36, 32'h0000_4000);
    captures_before = capture_count;
    fork
      begin
        strobe();
        wait (dut.u_regs.answer_held);
        send_beats(32, 100, 99);
        wait_core(20);
        strobe();
        send_beats(33, 1280, 1279);
      end
      begin
        logic [31:0] rdata;
        bit error;
        int wait_cycles;
        int restart;
        wait (capture_count == captures_before + 1);
        wait_core(10);
        apb_access(1'b1, LIMIT + 12'd36, 32'h0009_0000, rdata, error, wait_cycles, 1000);
        check(capture_count == captures_before + 2, "no restart before the held write ended");
        restart = capture_cycles[capture_count - 1];
        check(!error && wait_cycles <= 65 && limit_write_cycle == restart && core_cycle - restart <= 60,
              $sformatf("write held over a restart: error %0d after %0d, ended %0d and returned %0d cycles past it",
                        error, wait_cycles, limit_write_cycle - restart, core_cycle - restart));
        wait_core(3);
        wait (!dut.u_balance.limits_busy);
        // The old limit 0x4000 would give 120.
        check(dut.u_balance.limit_root[9] == 16'd760,
              $sformatf("root of PA 9 is %0d after the restart", dut.u_balance.limit_root[9]));
      end
    join
    wait_idle();
    check_stores(33);
    apb_expect(LIMIT + 12'd36, 32'h0009_0000);

    // A LIMIT write whose answer cycle is the start cycle of a restart is held through the new
    // conversion, which converts the old value. The strobe is raised in the access start cycle,
    // which puts the capture start in the write's first answer cycle.
    apb_write(LIMIT + 12'd44, 32'h0000_4000);
    captures_before = capture_count;
    strobe();
    wait_core(2);
    send_beats(34, 1, 0);
    wait_core(50);
    fork
      begin
        logic [31:0] rdata;
        bit error;
        int wait_cycles;
        int restart;
        apb_access(1'b1, LIMIT + 12'd44, 32'h0009_0000, rdata, error, wait_cycles, 1000);
        check(capture_count == captures_before + 2, "no restart at the write");
        restart = capture_cycles[capture_count - 1];
        check(answer_cycle == restart, $sformatf("write first answered %0d cycles after the restart", answer_cycle - restart));
        check(!error && limit_write_cycle > restart + 570 && limit_write_cycle <= restart + 600 && !dut.u_balance.limits_busy,
              $sformatf("write at a restart: error %0d after %0d, ended %0d cycles past it", error, wait_cycles,
                        limit_write_cycle - restart));
        check(dut.u_balance.limit_root[11] == 16'd120,
              $sformatf("root of PA 11 is %0d after a write at the restart", dut.u_balance.limit_root[11]));
      end
      begin
        do begin
          @(negedge clk_core);
        end while (!dut.u_regs.access_start);
        slot_start <= 1'b1;
        @(negedge clk_core);
        slot_start <= 1'b0;
      end
    join
    send_beats(35, 1, 0);
    wait_core(10);
    apb_expect(LIMIT + 12'd44, 32'h0009_0000);

    // Both resets at the minimum length, then a slot
    reset_both();
    apb_expect(ALPHA_STEP, 32'h0010_0000);
    strobe();
    send_beats(11, 1280, 1279);
    wait_idle();
    check_stores(11);
    apb_expect(SLOT_COUNT, 32'd1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
