// Power bank: one 64x64 register file with a read register beside it.
module olkhon_power_regfile (
  input  logic clk,
  input  logic re,
  input  logic [5:0] raddr,
  output logic [63:0] rdata,
  input  logic we,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata
);

  logic [63:0] macro_rdata;
  logic read_issued;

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
  always_ff @(posedge clk) begin
    read_issued <= re;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_rdata;
    end
  end

  // The macro's read of a word being written in the same cycle is undefined.
  always_ff @(posedge clk) begin
    if (re && we) begin
      assert (raddr != waddr);
    end
  end

endmodule
