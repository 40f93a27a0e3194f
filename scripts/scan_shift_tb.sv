// Shifts a random stream through every scan chain of the netlist and checks it at scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;

  // CLOCKS AND PINS
  // Shift mode: both clocks at 10 ns from their own pins, scan_en and test_mode held at 1.
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk_core = ~clk_core;
  always #5 pclk = ~pclk;

  olkhon_pre dut (
    .clk_core   (clk_core),
    .pclk       (pclk),
    .rst_core_n (1'b1),
    .rst_apb_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // STREAMS
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int cycles;
  int expected_flops;

  initial begin
    int unsigned seed;
    int length;
    int polarity;
    int total;
    int failures;
    bit found;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4096;
    if (!$value$plusargs("flops=%d", expected_flops)) expected_flops = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN at most %0d cycles", MAX_CYCLES);
    void'($urandom(seed));

    // Inputs change on the falling edge, and scan_out is read just before the next one.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        sent[c][t] = 1'($urandom);
        scan_in[c] = sent[c][t];
      end
    end

    // A chain of L flops returns the bit sent L cycles earlier, inverted once for each SDFH,
    // since these flops have only QN. The first L cycles hold the random start state.
    total = 0;
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      found = 1'b0;
      for (int candidate = 1; candidate < cycles / 2 && !found; candidate++) begin
        for (int sign = 0; sign < 2 && !found; sign++) begin
          found = 1'b1;
          for (int t = candidate; t < cycles; t++) begin
            if (seen[c][t] != (sent[c][t - candidate] ^ 1'(sign))) begin
              found = 1'b0;
              break;
            end
          end
          if (found) begin
            length = candidate;
            polarity = sign;
          end
        end
      end
      if (found) begin
        total += length;
        $display("SCAN chain %0d: %0d flops, %0s", c, length, polarity ? "inverted" : "not inverted");
      end else begin
        $display("SCAN FAIL chain %0d: the stream sent at scan_in[%0d] never comes out at scan_out[%0d]", c, c, c);
        failures++;
      end
    end

    if (expected_flops >= 0 && total != expected_flops) begin
      $display("SCAN FAIL the chains hold %0d flops, the netlist %0d", total, expected_flops);
      failures++;
    end
    if (failures) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d flops, %0d cycles", CHAINS, total, cycles);
    $finish;
  end

endmodule
