// Power bank: one 64x64 register file with a read register beside it.
module olkhon_power_regfile (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_pin_n,                       // reset pin ahead of its synchronizer, for the check alone
  input  logic scan_en,
  input  logic re,
  input  logic [5:0] raddr,
  output logic [63:0] rdata,
  input  logic we,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata
);

  localparam int SUM_W = 40;                    // bits 63 to 40 of a bank word are written as zero

  logic [63:0] macro_rdata;
  logic read_issued;
  logic read_clk;
  logic [SUM_W-1:0] sum;

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(re),
    .raddr_in(raddr),
    .rdata_out(macro_rdata),
    .wclk(clk),
    .wen_in(we),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

  // READ REGISTER
  // Clocked only in the cycle after a read. Only the sum bits are kept, since the rest are zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= re;
    end
  end

  olkhon_clock_gate u_read_gate (
    .clk(clk),
    .en(read_issued || !rst_n),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    sum <= macro_rdata[SUM_W-1:0];
  end

  assign rdata = {{(64 - SUM_W){1'b0}}, sum};

  // The macro's read of a word being written in the same cycle is undefined. Before the power-on
  // reset the enables come from flops in their start state, whose reads nothing uses.
  always_ff @(posedge clk) begin
    if (rst_pin_n && rst_n && re && we) begin
      assert (raddr != waddr);
    end
  end

endmodule
