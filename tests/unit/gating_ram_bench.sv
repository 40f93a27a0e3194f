// Read register of one store wrapper against a model of its gated clock, with random traffic and resets.
module gating_ram_bench #(
  parameter bit CHANNEL = 1'b0,
  parameter int WIDTH = CHANNEL ? 256 : 128,
  parameter int CYCLES = 6000,
  parameter int RESETS = 12
) (
  input  logic clk,
  output logic done,
  output int errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;

  logic rst_n = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic [WIDTH-1:0] rdata;
  logic read_clk;

  if (CHANNEL) begin : g_ram
    olkhon_channel_ram u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(rdata)
    );
  end else begin : g_ram
    olkhon_gram_ram u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(rdata)
    );
  end

  assign read_clk = g_ram.u_ram.read_clk;

  // GATED CLOCK COUNT
  int read_clocks = 0;

  always @(posedge read_clk) begin
    read_clocks++;
  end

  // MODEL
  logic [WIDTH-1:0] memory [256];
  bit written [256];
  logic [WIDTH-1:0] macro_word;
  bit macro_known = 1'b0;
  logic [WIDTH-1:0] expected_rdata;
  bit rdata_known = 1'b0;
  bit last_rst_n = 1'b0;
  bit last_read = 1'b0;
  int counted_clocks = 0;
  int reset_edges = 0;
  int reads_before_reset = 0;

  function automatic string name();
    return CHANNEL ? "channel store" : "Gram store";
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %t %s: %s", $realtime, name(), message);
    end
  endtask

  // One clock edge with the inputs now applied, then the next inputs.
  task automatic step(input logic next_rst_n, input logic next_ce, input logic next_we);
    bit expect_clock;

    @(negedge clk);

    // The register is clocked in reset, and out of reset only in the cycle after a read
    // that was issued out of reset.
    expect_clock = !rst_n || (last_rst_n && last_read);
    if (read_clocks - counted_clocks != int'(expect_clock)) begin
      fail($sformatf("read register clocked %0d times at an edge where %0d was expected (rst_n %b, read issued %b)",
                     read_clocks - counted_clocks, expect_clock, rst_n, last_rst_n && last_read));
    end
    counted_clocks = read_clocks;

    if (expect_clock) begin
      expected_rdata = macro_word;
      rdata_known = macro_known;
    end
    if (ce && !we) begin
      macro_word = memory[addr];
      macro_known = written[addr];
    end
    if (ce && we) begin
      memory[addr] = wdata;
      written[addr] = 1'b1;
    end
    last_rst_n = rst_n;
    last_read = ce && !we;
    if (!rst_n) begin
      reset_edges++;
    end

    if (rdata_known && rdata !== expected_rdata) begin
      fail($sformatf("read data changed without a read, address %0d", addr));
    end

    rst_n = next_rst_n;
    ce = next_ce;
    we = next_we;
    addr = 8'($urandom_range(0, 15));
    for (int word = 0; word < WIDTH / 32; word++) begin
      wdata[32 * word +: 32] = $urandom;
    end
  endtask

  // STIMULUS
  // Each reset starts right after a read, so read_issued is set at its first edge, and the
  // first cycle after it carries an access.
  initial begin
    int resets_left;
    int op;

    done = 1'b0;
    errors = 0;
    resets_left = RESETS;

    repeat (RESET_CYCLES) begin
      step(1'b0, 1'b0, 1'b0);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (ce && !we && resets_left > 0 && $urandom_range(0, CYCLES / RESETS / 4) == 0) begin
        reads_before_reset++;
        resets_left--;
        repeat (RESET_CYCLES) begin
          step(1'b0, 1'b0, 1'b0);
        end
        step(1'b1, 1'b1, 1'(cycle % 2));
      end else begin
        op = $urandom_range(0, 9);
        step(1'b1, op < 8, op < 4);
      end
    end
    step(1'b1, 1'b0, 1'b0);
    step(1'b1, 1'b0, 1'b0);

    // A run whose resets never met a pending read has not tested them.
    if (reads_before_reset < RESETS / 2) begin
      fail($sformatf("only %0d resets arrived after a read", reads_before_reset));
    end
    $display("%s: %0d read register clocks, %0d reset edges, %0d resets after a read",
             name(), read_clocks, reset_edges, reads_before_reset);
    done = 1'b1;
  end

endmodule
