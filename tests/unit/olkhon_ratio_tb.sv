// The APB path at clk_core four and 4.9 times pclk: back-to-back accesses and core resets between them.
`timescale 1ns / 1ps

module olkhon_ratio_tb;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] IRQ_ENABLE = 12'h004;
  localparam logic [11:0] ALPHA = 12'h00C;
  localparam logic [11:0] ALPHA_STEP = 12'h010;
  localparam logic [11:0] GAIN_STEP = 12'h014;
  localparam logic [11:0] GAIN_INIT = 12'h020;
  localparam logic [11:0] LIMIT = 12'h080;
  localparam logic [11:0] LANES = 12'h108;

  localparam logic [31:0] ID_VALUE = 32'h4F50_5245;
  localparam int LATENCY_MIN = 3;
  localparam int HUNG = 40;             // pclk cycles after penable
  localparam int PHASES = 8;
  localparam int BLOCK = 80;            // transfers between two core resets

  // RUN SETTINGS
  real core_period;
  real apb_period;
  real drive_delay;
  int ratio_tenths;
  int seed;
  int latency_max;

  initial begin
    core_period = 0.909;
    ratio_tenths = 40;
    seed = 1;
    void'($value$plusargs("ratio_tenths=%d", ratio_tenths));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_period = real'($rtoi(core_period * 1000.0 + 0.5)) / 1000.0;
    apb_period = real'($rtoi(core_period * real'(ratio_tenths) * 100.0 + 0.5)) / 1000.0;
    drive_delay = apb_period / 4.0;
    latency_max = (ratio_tenths > 50) ? 5 : 6;  // the interface allows one cycle more at 5:1 and below
  end

  // CLOCKS
  // Periods and halves are whole picoseconds, the simulator's step, so neither clock drifts.
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  real apb_phase;
  real stretch = 0.0;                   // added once to a low half of pclk
  real core_edge = 0.0;
  real apb_edge = 0.0;

  initial begin
    real high;
    #0.001;
    high = real'($rtoi(core_period * 500.0)) / 1000.0;
    forever begin
      clk_core = 1'b1;
      core_edge = $realtime;
      #(high);
      clk_core = 1'b0;
      #(core_period - high);
    end
  end

  // pclk starts an odd number of sixteenths of a clk_core period after a clk_core edge, set by
  // the seed. Each phase step below moves it on by two, so at a whole ratio no two edges meet; at
  // other ratios the phase moves on by itself.
  initial begin
    real high;
    #0.001;
    apb_phase = core_period * (3.0 + real'(2 * (seed % 8) + 1) / 16.0);
    high = real'($rtoi(apb_period * 500.0)) / 1000.0;
    #(apb_phase);
    forever begin
      pclk = 1'b1;
      apb_edge = $realtime;
      #(high);
      pclk = 1'b0;
      #(apb_period - high + stretch);
      stretch = 0.0;
    end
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
    #(50000.0 * apb_period);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // EXPECTED REGISTERS
  // The writable registers with their implemented bits and reset values, then LANES and ID.
  localparam int REGISTERS = 46;
  localparam int ALPHA_INDEX = 1;
  localparam int ID_INDEX = 45;
  logic [11:0] reg_address [REGISTERS];
  logic [31:0] reg_mask [REGISTERS];
  logic [31:0] reg_reset [REGISTERS];
  logic [31:0] reg_value [REGISTERS];

  initial begin
    reg_address[0] = IRQ_ENABLE;
    reg_mask[0] = 32'h0000_003F;
    reg_reset[0] = 32'h0;
    reg_address[1] = ALPHA;
    reg_mask[1] = 32'hFFFF_FFFF;
    reg_reset[1] = 32'h0001_0000;
    reg_address[2] = ALPHA_STEP;
    reg_mask[2] = 32'hFFFF_FFFF;
    reg_reset[2] = 32'h0010_0000;
    reg_address[3] = GAIN_STEP;
    reg_mask[3] = 32'h0000_FFFF;
    reg_reset[3] = 32'h0000_1000;
    for (int l = 0; l < 8; l++) begin
      reg_address[4 + l] = GAIN_INIT + 12'(4 * l);
      reg_mask[4 + l] = 32'h0000_FFFF;
      reg_reset[4 + l] = 32'h0000_8000;
    end
    for (int a = 0; a < 32; a++) begin
      reg_address[12 + a] = LIMIT + 12'(4 * a);
      reg_mask[12 + a] = 32'hFFFF_FFFF;
      reg_reset[12 + a] = 32'hFFFF_FFFF;
    end
    reg_address[44] = LANES;
    reg_mask[44] = 32'h0;
    reg_reset[44] = 32'd4;
    reg_address[ID_INDEX] = ID;
    reg_mask[ID_INDEX] = 32'h0;
    reg_reset[ID_INDEX] = ID_VALUE;
  end

  function automatic void registers_reset();
    for (int r = 0; r < REGISTERS; r++) begin
      reg_value[r] = reg_reset[r];
    end
  endfunction

  // APB MASTER
  // Inputs change a quarter of a pclk period after an edge, and pready is sampled at the same
  // point, so each sample holds what the next edge ends the transfer on.
  logic [31:0] read_data;
  bit read_error;
  int latency;                          // pclk cycles from the rise of penable to that of pready
  real setup_end;                       // the edge at which the bridge registers the setup phase

  task automatic next_edge();
    @(posedge pclk);
    #(drive_delay);
  endtask

  // Starts at once, so a call straight after the previous one is back to back.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    next_edge();
    apb_penable = 1'b1;
    setup_end = $realtime - drive_delay;
    latency = 0;
    do begin
      next_edge();
      latency++;
    end while (apb_pready !== 1'b1 && latency < HUNG);
    read_data = apb_prdata;
    read_error = apb_pslverr;
    next_edge();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = ~data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_edge();
  endtask

  // SERVED TRANSFERS
  int latency_low [2] = '{99, 99};      // after idle, back to back
  int latency_high [2] = '{0, 0};
  int transfers = 0;

  task automatic served(input string what, input bit chained);
    transfers++;
    check(latency < HUNG, $sformatf("%s: no pready", what));
    check(latency >= LATENCY_MIN && latency <= latency_max,
          $sformatf("%s: pready %0d cycles after penable, outside %0d to %0d", what, latency,
                    LATENCY_MIN, latency_max));
    check(!read_error, $sformatf("%s: pslverr", what));
    if (latency < latency_low[chained]) begin
      latency_low[chained] = latency;
    end
    if (latency > latency_high[chained]) begin
      latency_high[chained] = latency;
    end
  endtask

  task automatic write_register(input int index, input logic [31:0] data, input bit chained);
    transfer(1'b1, reg_address[index], data);
    served($sformatf("write %h", reg_address[index]), chained);
    reg_value[index] = (reg_value[index] & ~reg_mask[index]) | (data & reg_mask[index]);
  endtask

  task automatic read_register(input int index, input bit chained);
    transfer(1'b0, reg_address[index], 32'h0);
    served($sformatf("read %h", reg_address[index]), chained);
    check(read_data == reg_value[index],
          $sformatf("read %h: %h, expected %h", reg_address[index], read_data, reg_value[index]));
  endtask

  task automatic random_transfer(input bit chained);
    int index = random() % REGISTERS;
    if (random() % 2 == 1 && reg_mask[index] != 32'h0) begin
      write_register(index, random(), chained);
    end else begin
      read_register(index, chained);
    end
  endtask

  // Bursts of one to eight transfers with no idle cycle between them, then one to three idle
  // cycles.
  task automatic traffic(input int count);
    int done_count = 0;
    while (done_count < count) begin
      int burst = 1 + random() % 8;
      for (int t = 0; t < burst; t++) begin
        random_transfer(t != 0);
      end
      done_count += burst;
      idle(1 + random() % 3);
    end
  endtask

  // PHASE STEP
  // One longer low half of pclk moves its edges on by an eighth of a clk_core period. A longer
  // cycle only raises the ratio for that cycle, so the run stays within the clocking rules.
  task automatic phase_step();
    stretch = core_period / 8.0;
    idle(2);
  endtask

  // PIN TIMING
  // Outside the timed case below, a reset pin never changes within 5% of a period of an edge of
  // its own clock, so that the edge that first sees it is the one that the checks assume.
  task automatic clear_of_core_edges();
    for (int step = 0; step < 100; step++) begin
      if ($realtime - core_edge > 0.05 * core_period && $realtime - core_edge < 0.95 * core_period) begin
        return;
      end
      #(0.02 * core_period);
    end
  endtask

  task automatic clear_of_edges();
    for (int step = 0; step < 100; step++) begin
      if ($realtime - core_edge > 0.05 * core_period && $realtime - core_edge < 0.95 * core_period
          && $realtime - apb_edge > 0.05 * apb_period && $realtime - apb_edge < 0.95 * apb_period) begin
        return;
      end
      #(0.02 * core_period);
    end
  endtask

  // RESETS
  real reset_ns;                        // the specification's minimum for either pin

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(2.0 * reset_ns);
    clear_of_edges();
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    registers_reset();
  endtask

  // CORE RESET AFTER A PREADY
  // The pin falls after the first pready of a back-to-back run, before the next access can reach
  // the core, so that access must end with pslverr. With no offset it falls in the clk_core cycle
  // in which the request falls, so core-ready and the acknowledge fall at one clk_core edge and
  // the bridge never sees the acknowledge low first. Other cases move it on by a quarter of a
  // pclk period at a time, up to a whole period. Reads of ALPHA follow through the reset, and
  // must find its reset value whenever they are served.
  localparam int CHAIN = 16;
  real fall_time;
  real rise_time;
  int reset_cases = 0;
  int refused = 0;                      // reads refused within the reset window

  task automatic core_reset_case(input real offset, input real length);
    bit error_seen [CHAIN];
    int latency_seen [CHAIN];
    real setup_seen [CHAIN];
    logic [31:0] data_seen [CHAIN];
    int first = random() % REGISTERS;
    logic [31:0] alpha_data = random();
    real refuse_from;
    real refuse_to;
    real serve_from;
    real pready_time;
    int chain_refused = 0;

    reset_cases++;
    fork
      begin
        @(posedge apb_pready);
        pready_time = $realtime;
        if (offset == 0.0) begin
          #((core_edge + core_period - $realtime) / 2.0);
        end else begin
          #(offset);
          clear_of_core_edges();
        end
        rst_core_n = 1'b0;
        fall_time = $realtime;
        #(length);
        clear_of_core_edges();
        rst_core_n = 1'b1;
        rise_time = $realtime;
      end
      begin
        read_register(first, 1'b0);
        transfer(1'b1, ALPHA, alpha_data);
        error_seen[0] = read_error;
        latency_seen[0] = latency;
        setup_seen[0] = setup_end;
        for (int t = 1; t < CHAIN; t++) begin
          transfer(1'b0, ALPHA, 32'h0);
          error_seen[t] = read_error;
          latency_seen[t] = latency;
          setup_seen[t] = setup_end;
          data_seen[t] = read_data;
        end
      end
    join
    registers_reset();
    idle(1);

    check(error_seen[0] && latency_seen[0] <= latency_max,
          $sformatf("write after a core reset pin fall: pslverr %0d, %0d cycles", error_seen[0], latency_seen[0]));

    // Core-ready falls at the third clk_core edge after the pin falls and rises at the fourth
    // after the pin rises, and reaches the bridge at the second pclk edge after that. The bridge
    // decides on an access with the value it holds at the edge that ends the setup phase.
    refuse_from = fall_time + 3.0 * core_period + 2.0 * apb_period;
    refuse_to = rise_time + 3.0 * core_period + apb_period;
    serve_from = rise_time + 4.0 * core_period + 2.0 * apb_period;
    for (int t = 1; t < CHAIN; t++) begin
      if (setup_seen[t] >= refuse_from && setup_seen[t] < refuse_to) begin
        refused++;
        check(error_seen[t] && latency_seen[t] == 1,
              $sformatf("read %0d in core reset: pslverr %0d, %0d cycles", t, error_seen[t], latency_seen[t]));
      end else if (setup_seen[t] > serve_from) begin
        check(!error_seen[t] && latency_seen[t] >= LATENCY_MIN && latency_seen[t] <= latency_max,
              $sformatf("read %0d after core reset: pslverr %0d, %0d cycles", t, error_seen[t], latency_seen[t]));
      end else begin
        check(latency_seen[t] <= latency_max,
              $sformatf("read %0d near core reset: %0d cycles", t, latency_seen[t]));
      end
      if (error_seen[t]) begin
        chain_refused++;
      end else begin
        check(data_seen[t] == reg_reset[ALPHA_INDEX],
              $sformatf("read %0d after core reset: ALPHA %h", t, data_seen[t]));
      end
    end
    $display("core reset %0d: pin low %0.3f ns after the pready edge, write refused after %0d cycles, %0d reads refused",
             reset_cases, fall_time - pready_time, latency_seen[0], chain_refused);
    check(setup_seen[CHAIN - 1] > serve_from, "reads of the chain ended before core-ready returned");
    check(!error_seen[CHAIN - 1], "last read after core reset refused");
  endtask

  // TESTS
  initial begin
    #0.002;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    reset_ns = (16.0 * core_period > 4.0 * apb_period) ? 16.0 * core_period : 4.0 * apb_period;
    $display("ratio %0d.%0d, clk_core %0.3f ns, pclk %0.3f ns, phase %0.3f ns",
             ratio_tenths / 10, ratio_tenths % 10, core_period, apb_period, apb_phase);

    // Reset of both domains and register access
    reset_both();
    #(8.0 * core_period);               // core-ready returns
    idle(4);
    read_register(ID_INDEX, 1'b0);
    idle(2);
    read_register(ALPHA_INDEX, 1'b0);
    idle(2);
    write_register(ALPHA_INDEX, 32'h1234_5678, 1'b0);
    read_register(ALPHA_INDEX, 1'b1);
    idle(2);
    write_register(3, 32'hFFFF_ABCD, 1'b0);
    read_register(3, 1'b1);
    idle(2);

    // Back-to-back traffic and a core reset at each phase
    for (int phase = 0; phase < PHASES; phase++) begin
      traffic(BLOCK);
      core_reset_case((phase % 2 == 0) ? 0.0 : real'((phase + 1) / 2) * apb_period / 4.0,
                      (phase == PHASES - 1) ? 3.0 * reset_ns : reset_ns);
      traffic(BLOCK / 4);
      phase_step();
    end

    // Report
    $display("latency after idle %0d to %0d, back to back %0d to %0d, %0d transfers",
             latency_low[0], latency_high[0], latency_low[1], latency_high[1], transfers);
    $display("%0d core resets, %0d reads refused in reset", reset_cases, refused);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
