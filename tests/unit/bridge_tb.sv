// The APB bridge alone, against a model of the core's handshake whose acknowledge can fall late.
`timescale 1ns / 1ps

module bridge_tb;

  import olkhon_pkg::*;

  // BRIDGE STATES
  localparam logic [1:0] BRIDGE_IDLE = 2'd0;
  localparam logic [1:0] BRIDGE_WAIT = 2'd1;
  localparam logic [1:0] BRIDGE_REQUEST = 2'd2;

  localparam int LATENCY_MIN = 3;
  localparam int LATENCY_MAX = 6;       // at 5:1 and below
  localparam int HUNG = 100;            // pclk cycles after penable
  localparam int WORDS = 1024;
  localparam int REFUSED_FROM = 768;    // word addresses the responder refuses

  // RUN SETTINGS
  real core_period;
  real apb_period;
  real drive_delay;
  int ratio_tenths;
  int seed;

  initial begin
    core_period = 1.0;
    ratio_tenths = 40;
    seed = 1;
    void'($value$plusargs("ratio_tenths=%d", ratio_tenths));
    void'($value$plusargs("seed=%d", seed));
    apb_period = real'(ratio_tenths) * core_period / 10.0;
    drive_delay = apb_period / 4.0;
  end

  // CLOCKS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  real apb_phase;
  real stretch = 0.0;                   // added once to a low half of pclk
  real core_edge = 0.0;
  real apb_edge = 0.0;

  initial begin
    #0.001;
    forever begin
      clk_core = 1'b1;
      core_edge = $realtime;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // pclk starts an odd number of sixteenths of a clk_core period after a clk_core edge, so at a
  // whole ratio no two edges meet.
  initial begin
    #0.001;
    apb_phase = core_period * (3.0 + real'(2 * (seed % 8) + 1) / 16.0);
    #(apb_phase);
    forever begin
      pclk = 1'b1;
      apb_edge = $realtime;
      #(apb_period / 2.0);
      pclk = 1'b0;
      #(apb_period / 2.0 + stretch);
      stretch = 0.0;
    end
  end

  // RESET SYNCHRONIZERS
  // As in the block, each pin passes three flops of its own clock. The second stage holds the
  // port and the third resets the logic.
  logic rst_core_pin = 1'b0;
  logic rst_apb_pin = 1'b0;
  logic [2:0] core_stage = 3'b000;
  logic [2:0] apb_stage = 3'b000;
  logic core_hold;
  logic core_rst_n;
  logic apb_hold;
  logic apb_rst_n;

  always @(posedge clk_core) begin
    core_stage <= {core_stage[1:0], rst_core_pin};
  end

  always @(posedge pclk) begin
    apb_stage <= {apb_stage[1:0], rst_apb_pin};
  end

  assign core_hold = !core_stage[1];
  assign core_rst_n = core_stage[2];
  assign apb_hold = !apb_stage[1];
  assign apb_rst_n = apb_stage[2];

  // UNIT
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [REG_W-1:0] apb_pwdata = '0;
  logic [REG_W-1:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic status_irq;
  logic status_busy;
  logic req;
  logic [REG_ADDR_W-1:0] req_addr;
  logic req_write;
  logic [REG_W-1:0] req_wdata;
  logic ack = 1'b0;
  logic [REG_W-1:0] ack_rdata = '0;
  logic ack_error = 1'b0;
  logic core_ready = 1'b0;

  olkhon_apb_bridge dut (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .port_hold(apb_hold),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq_core(1'b0),
    .busy_core(1'b0),
    .status_irq(status_irq),
    .status_busy(status_busy),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_ready(core_ready)
  );

  // CHECKS
  int errors = 0;

  task automatic check(input bit good, input string what);
    if (!good) begin
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL %0t %s", $realtime, what);
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #0.002;
    #(20000.0 * apb_period);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // CORE RESPONDER
  // The register file's side of the handshake in clk_core: two synchronizer flops, a decode cycle,
  // an answer cycle, and an acknowledge that follows the synchronized request down. The
  // acknowledge is held high for late_core more clk_core cycles and late_pclk more pclk edges
  // after that, as a synchronizer on either side that resolves late would hold it.
  int late_core = 0;
  int late_pclk = 0;
  int core_wait = 0;                    // cycles with the request seen low and ack still high
  int apb_wait = 0;
  logic req_meta = 1'b0;
  logic req_sync = 1'b0;
  logic req_seen = 1'b0;
  logic req_lost = 1'b0;
  logic decode_valid = 1'b0;
  logic answer_valid = 1'b0;
  logic access_start;
  logic access_pending;
  logic ack_release;
  logic refused;
  logic [REG_ADDR_W-1:0] access_addr = '0;
  logic access_write = 1'b0;
  logic [REG_W-1:0] access_wdata = '0;
  logic [REG_W-1:0] memory [WORDS];
  logic [REG_W-1:0] expected [WORDS];

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      memory[w] = 32'h5A00_0000 ^ (32'(w) * 32'h0001_0103);
      expected[w] = memory[w];
    end
  end

  assign access_pending = decode_valid || answer_valid;
  assign access_start = req_sync && !req_seen && !access_pending;
  assign ack_release = core_wait >= late_core && apb_wait >= late_pclk;
  assign refused = access_addr >= REG_ADDR_W'(REFUSED_FROM);

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      req_meta <= 1'b0;
      req_sync <= 1'b0;
      req_seen <= 1'b0;
      req_lost <= 1'b0;
      decode_valid <= 1'b0;
      answer_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      core_ready <= !core_hold;
      req_meta <= req;
      req_sync <= req_meta;
      req_seen <= req_sync && (req_seen || access_start);
      req_lost <= access_pending && (req_lost || !req_sync);
      decode_valid <= access_start;
      answer_valid <= decode_valid;
      if (!req_sync) begin
        if (ack_release) begin
          ack <= 1'b0;
        end
      end else if (answer_valid && !req_lost) begin
        ack <= 1'b1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (access_start) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end
    if (answer_valid) begin
      ack_error <= refused;
      ack_rdata <= (access_write || refused) ? '0 : memory[access_addr];
      if (access_write && !refused) begin
        memory[access_addr] <= access_wdata;
      end
    end
  end

  // Late acknowledge counters
  always @(posedge clk_core) begin
    core_wait <= (req_sync || !ack) ? 0 : core_wait + 1;
  end

  always @(posedge pclk) begin
    apb_wait <= (req_sync || !ack) ? 0 : apb_wait + 1;
  end

  task automatic set_late(input int core_cycles, input int apb_cycles);
    late_core = core_cycles;
    late_pclk = apb_cycles;
  endtask

  // A four-phase handshake never raises the request again before the acknowledge is low.
  always @(posedge req) begin
    check(!ack, "request rose while the acknowledge was high");
  end

  // STATE MONITOR
  // Sampled at the falling edge of pclk, where the state and the inputs that decided it are stable.
  // An exit from BRIDGE_WAIT is counted by what the bridge did at the edge that left it.
  int entries = 0;
  int ack_exits = 0;
  int ready_exits = 0;
  int reset_exits = 0;
  int other_exits = 0;
  int req_rises = 0;
  int reset_cycles = 0;                 // cycles of the last bridge reset
  logic [1:0] state_last = BRIDGE_IDLE;
  logic rst_last = 1'b0;
  logic hold_last = 1'b1;
  logic req_last = 1'b0;
  logic ack_sync_last = 1'b0;
  logic pready_last = 1'b0;

  always @(negedge pclk) begin
    logic [1:0] state_now;
    state_now = dut.state;

    if (state_now == BRIDGE_WAIT && state_last != BRIDGE_WAIT) begin
      entries++;
    end
    if (state_last == BRIDGE_WAIT && state_now != BRIDGE_WAIT) begin
      if (!rst_last) begin
        reset_exits++;
      end else if (state_now == BRIDGE_REQUEST && req) begin
        ack_exits++;
      end else if (state_now == BRIDGE_IDLE && !req && apb_pslverr && apb_pready) begin
        ready_exits++;
      end else begin
        other_exits++;
        check(1'b0, $sformatf("BRIDGE_WAIT left to state %0d, req %0d, pready %0d, pslverr %0d",
                              state_now, req, apb_pready, apb_pslverr));
      end
    end

    if (req && !req_last) begin
      req_rises++;
      check(!ack_sync_last, "request raised while the acknowledge was seen high");
    end

    if (!rst_last) begin
      check(state_now == BRIDGE_IDLE && !req, "bridge not idle in its reset");
    end
    if (!apb_rst_n) begin
      reset_cycles = rst_last ? 1 : reset_cycles + 1;
    end

    check(!(apb_pready && hold_last), "pready while the port is held");
    check(!(apb_pready && pready_last), "pready high for two cycles");
    check(!apb_pready || (apb_psel && apb_penable), "pready outside an access phase");

    state_last = state_now;
    rst_last = apb_rst_n;
    hold_last = apb_hold;
    req_last = req;
    ack_sync_last = dut.ack_sync;
    pready_last = apb_pready;
  end

  // COUNTS PER TEST
  int start_entries;
  int start_ack_exits;
  int start_ready_exits;
  int start_reset_exits;
  int start_other_exits;
  int test_entries;
  int test_ack_exits;
  int test_ready_exits;
  int test_reset_exits;
  int test_other_exits;

  function automatic void counts_start();
    start_entries = entries;
    start_ack_exits = ack_exits;
    start_ready_exits = ready_exits;
    start_reset_exits = reset_exits;
    start_other_exits = other_exits;
  endfunction

  function automatic void counts_end(input string what, input int count);
    test_entries = entries - start_entries;
    test_ack_exits = ack_exits - start_ack_exits;
    test_ready_exits = ready_exits - start_ready_exits;
    test_reset_exits = reset_exits - start_reset_exits;
    test_other_exits = other_exits - start_other_exits;
    $display("%s: %0d accesses, BRIDGE_WAIT entered %0d, left on acknowledge %0d, on core-ready %0d, on reset %0d, otherwise %0d",
             what, count, test_entries, test_ack_exits, test_ready_exits, test_reset_exits,
             test_other_exits);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // APB MASTER
  // Inputs change a quarter of a pclk period after an edge, and pready is sampled at the same
  // point, so each sample holds what the next edge ends the transfer on. An access still open
  // when the bridge's port hold rises is dropped, as the master is reset with the bridge.
  logic ack_at_edge = 1'b0;
  logic [REG_W-1:0] read_data;
  bit read_error;
  bit aborted;
  bit ack_before;                       // ack at the edge before the setup phase
  int latency;                          // pclk cycles from the rise of penable to that of pready
  int access_requests;
  int access_entries;
  int accesses = 0;

  always @(posedge pclk) begin
    ack_at_edge <= ack;
  end

  task automatic next_edge();
    @(posedge pclk);
    #(drive_delay);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_edge();
  endtask

  // Starts at once, so a call straight after the previous one is back to back.
  task automatic transfer(input bit write, input int word, input logic [REG_W-1:0] data);
    int requests_from = req_rises;
    int entries_from = entries;
    accesses++;
    ack_before = ack_at_edge;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = 12'(word * 4);
    apb_pwdata = data;
    next_edge();
    apb_penable = 1'b1;
    latency = 0;
    do begin
      next_edge();
      latency++;
    end while (apb_pready !== 1'b1 && latency < HUNG && !apb_hold);
    aborted = apb_pready !== 1'b1 && apb_hold;
    read_data = apb_prdata;
    read_error = apb_pslverr;
    if (!aborted) begin
      next_edge();
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = ~data;
    access_requests = req_rises - requests_from;
    access_entries = entries - entries_from;
  endtask

  // SERVED ACCESSES
  // timed: the interface's latency applies, as it does to any predicted access that did not wait.
  // predict: BRIDGE_WAIT is entered exactly when the acknowledge was high at the edge before the
  // setup phase, the value that the bridge decides on.
  int latency_low = 99;
  int latency_high = 0;
  int wait_latency_low = 99;            // accesses that waited
  int wait_latency_high = 0;

  task automatic served(input string what, input bit timed, input bit predict);
    bit refused_word = apb_paddr[11:2] >= REFUSED_FROM;
    check(!aborted && latency < HUNG, $sformatf("%s: no pready", what));
    check(latency >= LATENCY_MIN, $sformatf("%s: pready after %0d cycles", what, latency));
    if (timed || (predict && access_entries == 0)) begin
      check(latency <= LATENCY_MAX, $sformatf("%s: pready after %0d cycles", what, latency));
      if (latency < latency_low) begin
        latency_low = latency;
      end
      if (latency > latency_high) begin
        latency_high = latency;
      end
    end
    check(read_error == refused_word, $sformatf("%s: pslverr %0d", what, read_error));
    check(access_requests == 1, $sformatf("%s: %0d requests", what, access_requests));
    if (access_entries > 0) begin
      if (latency < wait_latency_low) begin
        wait_latency_low = latency;
      end
      if (latency > wait_latency_high) begin
        wait_latency_high = latency;
      end
    end
    if (predict) begin
      check(access_entries == int'(ack_before),
            $sformatf("%s: acknowledge %0s at the setup edge, BRIDGE_WAIT entered %0d times", what,
                      ack_before ? "high" : "low", access_entries));
    end
  endtask

  task automatic write_word(input int word, input logic [REG_W-1:0] data, input bit timed, input bit predict);
    string what = $sformatf("write %03h", word * 4);
    transfer(1'b1, word, data);
    served(what, timed, predict);
    if (word < REFUSED_FROM) begin
      expected[word] = data;
    end
  endtask

  task automatic read_word(input int word, input bit timed, input bit predict);
    string what = $sformatf("read %03h", word * 4);
    logic [REG_W-1:0] want = (word < REFUSED_FROM) ? expected[word] : '0;
    transfer(1'b0, word, '0);
    served(what, timed, predict);
    check(read_data == want, $sformatf("%s: %h, expected %h", what, read_data, want));
  endtask

  task automatic random_access(input bit timed, input bit predict);
    int word = random() % REFUSED_FROM;
    if (random() % 8 == 0) begin
      word = REFUSED_FROM + random() % (WORDS - REFUSED_FROM);
    end
    if (random() % 2 == 1) begin
      write_word(word, random(), timed, predict);
    end else begin
      read_word(word, timed, predict);
    end
  endtask

  // Bursts of one to six accesses with no idle cycle between them, then one to three idle cycles.
  task automatic traffic(input int count, input bit timed, input bit predict);
    int done_count = 0;
    while (done_count < count) begin
      int burst = 1 + random() % 6;
      for (int t = 0; t < burst; t++) begin
        random_access(timed, predict);
      end
      done_count += burst;
      idle(1 + random() % 3);
    end
  endtask

  // PHASE STEP
  // One longer low half of pclk moves its edges on by an eighth of a clk_core period. A longer
  // cycle only raises the ratio for that cycle.
  task automatic phase_step();
    stretch = core_period / 8.0;
    idle(2);
  endtask

  // PIN TIMING
  // A reset pin never changes within 5% of a period of an edge of its own clock.
  task automatic clear_of_edges();
    for (int step = 0; step < 100; step++) begin
      if ($realtime - core_edge > 0.05 * core_period && $realtime - core_edge < 0.95 * core_period
          && $realtime - apb_edge > 0.05 * apb_period && $realtime - apb_edge < 0.95 * apb_period) begin
        return;
      end
      #(0.02 * core_period);
    end
  endtask

  real reset_ns;                        // the specification's minimum for either pin

  // Waits at most HUNG falling edges of pclk for the bridge to enter BRIDGE_WAIT.
  task automatic wait_entry(output bit reached);
    reached = 1'b0;
    for (int n = 0; n < HUNG && !reached; n++) begin
      @(negedge pclk);
      reached = dut.state == BRIDGE_WAIT;
    end
  endtask

  // TEST 1, RESPONDER ON TIME
  task automatic test_on_time();
    int from = accesses;
    set_late(0, 0);
    counts_start();
    for (int phase = 0; phase < 8; phase++) begin
      traffic(24, 1'b1, 1'b1);
      phase_step();
    end
    counts_end("test 1, acknowledge on time", accesses - from);
    $display("test 1 latency %0d to %0d cycles", latency_low, latency_high);
    check(test_entries == 0, "test 1: BRIDGE_WAIT entered with the acknowledge on time");
  endtask

  // TEST 2, ACKNOWLEDGE EXIT
  task automatic test_ack_exit(input int core_cycles, input int apb_cycles);
    string what = $sformatf("test 2, acknowledge late by %0d clk_core and %0d pclk", core_cycles, apb_cycles);
    int from = accesses;
    set_late(core_cycles, apb_cycles);
    counts_start();
    wait_latency_low = 99;
    wait_latency_high = 0;
    for (int phase = 0; phase < 4; phase++) begin
      traffic(16, 1'b0, 1'b1);
      phase_step();
    end
    idle(apb_cycles + 4);
    counts_end(what, accesses - from);
    $display("%s: latency of the accesses that waited %0d to %0d cycles", what, wait_latency_low,
             wait_latency_high);
    check(test_entries > 0, {what, ": BRIDGE_WAIT never entered"});
    check(test_ack_exits == test_entries, {what, ": not every wait ended on the acknowledge"});
    check(test_ready_exits == 0 && test_reset_exits == 0, {what, ": wait ended on core-ready or reset"});
  endtask

  // TEST 3, CORE-READY EXIT
  // The acknowledge is held long enough that the bridge is still waiting when the core reset
  // pin falls, offset pclk edges after the entry.
  task automatic test_ready_exit(input int offset);
    string what = $sformatf("test 3, core reset %0d cycles into the wait", offset);
    int from = accesses;
    int word = random() % REFUSED_FROM;
    int requests_from;
    bit reached;
    bit waiting_error;
    logic [REG_W-1:0] waiting_data;
    int waiting_latency;
    int waiting_requests;
    int refused_count = 0;
    bit back = 1'b0;

    set_late(0, 40);
    counts_start();
    read_word(word, 1'b0, 1'b0);
    requests_from = req_rises;
    fork
      begin
        wait_entry(reached);
        if (reached) begin
          repeat (offset) @(posedge pclk);
          clear_of_edges();
          rst_core_pin = 1'b0;
          #(reset_ns);
          clear_of_edges();
          rst_core_pin = 1'b1;
        end
      end
      begin
        transfer(1'b0, word, '0);
        waiting_error = read_error;
        waiting_data = read_data;
        waiting_latency = latency;
        waiting_requests = access_requests;
      end
    join
    set_late(0, 0);
    check(reached, {what, ": BRIDGE_WAIT never entered"});
    check(!aborted && waiting_latency < HUNG, {what, ": waiting access got no pready"});
    check(waiting_error && waiting_data == '0 && waiting_requests == 0,
          $sformatf("%s: waiting access ended with pslverr %0d, prdata %h, %0d requests", what,
                    waiting_error, waiting_data, waiting_requests));

    // Refused at once until core-ready returns
    for (int t = 0; t < 40 && !back; t++) begin
      transfer(1'b0, word, '0);
      if (read_error) begin
        refused_count++;
        check(latency == 1 && read_data == '0 && access_requests == 0,
              $sformatf("%s: refused access after %0d cycles, prdata %h, %0d requests", what, latency,
                        read_data, access_requests));
      end else begin
        back = 1'b1;
        served({what, ": first access served"}, 1'b1, 1'b0);
        check(read_data == expected[word], $sformatf("%s: first access served read %h", what, read_data));
      end
    end
    check(back, {what, ": no access served after core-ready returned"});
    check(req_rises - requests_from == 1,
          $sformatf("%s: %0d requests from the wait to the first served access", what,
                    req_rises - requests_from));
    write_word(word, random(), 1'b1, 1'b1);
    read_word(word, 1'b1, 1'b1);
    idle(4);
    counts_end(what, accesses - from);
    $display("%s: waiting access ended after %0d cycles, %0d refused at once", what, waiting_latency,
             refused_count);
    check(test_entries == 1 && test_ready_exits == 1 && test_ack_exits == 0,
          {what, ": not one wait ended on core-ready"});
  endtask

  // TEST 4, APB RESET WHILE WAITING
  // The pin is low for the specification's minimum, from an edge after the entry. The next access
  // starts with its setup phase in the last cycle of the bridge's reset (start -1), in the first
  // cycle after it (start 0) or one cycle later. With the acknowledge held for 40 pclk edges it is
  // still high after the reset, so that access waits once more and leaves on the acknowledge. With
  // 10 it falls inside the reset.
  task automatic test_reset_exit(input int apb_cycles, input int start);
    string what = $sformatf("test 4, APB reset, acknowledge late by %0d pclk, start %0d", apb_cycles, start);
    int from = accesses;
    int word = random() % REFUSED_FROM;
    int waiting_requests;
    int first_entries;
    bit reached;
    bit waiting_aborted;

    set_late(0, apb_cycles);
    counts_start();
    read_word(word, 1'b0, 1'b0);
    fork
      begin
        wait_entry(reached);
        if (reached) begin
          @(posedge pclk);
          clear_of_edges();
          rst_apb_pin = 1'b0;
          #(reset_ns);
          clear_of_edges();
          rst_apb_pin = 1'b1;
        end
      end
      begin
        transfer(1'b0, word, '0);
        waiting_aborted = aborted;
        waiting_requests = access_requests;
      end
    join
    check(reached, {what, ": BRIDGE_WAIT never entered"});
    check(waiting_aborted && waiting_requests == 0,
          $sformatf("%s: waiting access not dropped by the reset (%0d requests)", what, waiting_requests));

    while (!(apb_rst_n || (start < 0 && !apb_hold))) begin
      next_edge();
    end
    idle(start > 0 ? start : 0);
    write_word(word, random(), 1'b0, 1'b0);
    first_entries = access_entries;
    set_late(0, 0);
    idle(2);
    read_word(word, 1'b1, 1'b1);
    read_word(random() % REFUSED_FROM, 1'b1, 1'b1);
    idle(4);
    counts_end(what, accesses - from);
    $display("%s: bridge reset for %0d cycles, first access after it waited %0d times", what,
             reset_cycles, first_entries);
    check(reset_cycles >= 4, $sformatf("%s: bridge reset for %0d cycles", what, reset_cycles));
    check(test_reset_exits == 1, {what, ": the wait did not end on the reset"});
    check(first_entries == int'(apb_cycles > 20),
          $sformatf("%s: first access after the reset waited %0d times", what, first_entries));
    check(test_entries == 1 + first_entries && test_ack_exits == first_entries && test_ready_exits == 0,
          {what, ": waits other than the one reset and the first access's"});
  endtask

  // The pin falls offset pclk edges after the start of an on-time read, so that the hold and the
  // reset meet each cycle of the access. A read cut short has no effect, and the first access
  // after the reset is served in the interface's time.
  task automatic test_reset_cut(input int offset);
    string what = $sformatf("test 4, APB reset %0d cycles into an access", offset);
    int from = accesses;
    int word = random() % REFUSED_FROM;
    bit cut;

    set_late(0, 0);
    counts_start();
    fork
      begin
        repeat (offset) @(posedge pclk);
        clear_of_edges();
        rst_apb_pin = 1'b0;
        #(reset_ns);
        clear_of_edges();
        rst_apb_pin = 1'b1;
      end
      begin
        transfer(1'b0, word, '0);
        cut = aborted;
        if (!cut) begin
          served(what, 1'b1, 1'b1);
          check(read_data == expected[word], $sformatf("%s: read %h", what, read_data));
        end else begin
          check(access_requests <= 1, $sformatf("%s: %0d requests", what, access_requests));
        end
      end
    join

    while (!apb_rst_n) begin
      next_edge();
    end
    write_word(word, random(), 1'b1, 1'b0);
    read_word(word, 1'b1, 1'b1);
    idle(2);
    counts_end(what, accesses - from);
    $display("%s: %0s", what, cut ? "dropped" : "served before the hold");
    check(test_entries == 0, {what, ": BRIDGE_WAIT entered"});
  endtask

  // TESTS
  initial begin
    int late_core_arg = 0;
    int late_pclk_arg = 0;
    bit late_given;

    #0.002;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    reset_ns = (16.0 * core_period > 4.0 * apb_period) ? 16.0 * core_period : 4.0 * apb_period;
    $display("ratio %0d.%0d, clk_core %0.3f ns, pclk %0.3f ns, phase %0.3f ns",
             ratio_tenths / 10, ratio_tenths % 10, core_period, apb_period, apb_phase);

    // Reset of both domains
    #(2.0 * reset_ns);
    clear_of_edges();
    rst_core_pin = 1'b1;
    rst_apb_pin = 1'b1;
    #(8.0 * core_period);
    idle(4);

    test_on_time();

    // Either plusarg replaces the list of late cases.
    late_given = $value$plusargs("late_core=%d", late_core_arg);
    late_given |= $value$plusargs("late_pclk=%d", late_pclk_arg);
    if (late_given) begin
      test_ack_exit(late_core_arg, late_pclk_arg);
    end else begin
      test_ack_exit(2, 0);
      test_ack_exit(3, 0);
      test_ack_exit(0, 1);
      test_ack_exit(1, 1);
      test_ack_exit(0, 3);
    end

    for (int offset = 0; offset < 4; offset++) begin
      test_ready_exit(offset);
    end

    for (int start = -1; start <= 1; start++) begin
      test_reset_exit(40, start);
      test_reset_exit(10, start);
    end
    for (int offset = 0; offset < 8; offset++) begin
      test_reset_cut(offset);
    end

    // Report
    $display("%0d accesses, BRIDGE_WAIT entered %0d, left on acknowledge %0d, on core-ready %0d, on reset %0d",
             accesses, entries, ack_exits, ready_exits, reset_exits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
