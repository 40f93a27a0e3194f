// Weight store: one 256x256 macro with a read register beside it.
module olkhon_weight_ram (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;
  logic read_issued;

  fakeram7_256x256 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(macro_rdata)
  );

  // READ REGISTER
  // Loaded only in the cycle after a read, so the word stays put until the next read.
  always_ff @(posedge clk) begin
    read_issued <= ce && !we;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_rdata;
    end
  end

endmodule
