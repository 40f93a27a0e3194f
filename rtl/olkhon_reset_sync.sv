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
  assign port_hold = test_mode ? !rst_pin_n : !stage[1];
  assign rst_n = test_mode ? rst_pin_n : stage[2];

endmodule
