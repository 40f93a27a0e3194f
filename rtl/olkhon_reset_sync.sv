// Three-flop reset synchronizer: both edges of the reset follow the clock.
module olkhon_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic port_hold,               // second stage, holds the port handshakes low
  output logic rst_n                    // third stage, resets the logic
);

  logic [2:0] stage;

  // SYNCHRONIZER
  // Plain flops with no reset of their own: the pin is sampled like any other asynchronous input, so
  // assertion and release are both seen on a clock edge.
  always_ff @(posedge clk) begin
    stage[0] <= rst_pin_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  // TEST MODE BYPASS
  // The selects are kit AND-OR cells so that synthesis adds no consensus term: with test_mode held
  // at 0 the pin then reaches no gate output, and only the synchronizer sees it.
  logic normal_mode;
  logic hold_n;

  assign normal_mode = !test_mode;

  AO22x1_ASAP7_75t_R u_hold_select (
    .A1(stage[1]),
    .A2(normal_mode),
    .B1(rst_pin_n),
    .B2(test_mode),
    .Y(hold_n)
  );

  AO22x1_ASAP7_75t_R u_reset_select (
    .A1(stage[2]),
    .A2(normal_mode),
    .B1(rst_pin_n),
    .B2(test_mode),
    .Y(rst_n)
  );

  assign port_hold = !hold_n;

endmodule
