// Channel store: one 256x256 macro with a read register beside it.
module olkhon_channel_ram (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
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
  // Clocked only in the cycle after a read, so the word stays put until the next read.
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= ce && !we;
    end
  end

  olkhon_clock_gate u_read_gate (
    .clk(clk),
    .en(read_issued || !rst_n),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
