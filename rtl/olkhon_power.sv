// Power scan: adds |w|^2 of every weight into the power bank of its antenna group.
module olkhon_power
  import olkhon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // weights from the lanes
  input  logic [LANES-1:0] pw_valid,
  input  logic [LANES-1:0] pw_first,
  input  logic [LANES-1:0][5:0] pw_addr,
  input  logic [LANES-1:0][31:0] pw_data,

  // power banks, read latency 2
  output logic [LANES-1:0] bank_re,
  output logic [LANES-1:0][5:0] bank_raddr,
  input  logic [LANES-1:0][63:0] bank_rdata,
  output logic [LANES-1:0] bank_we,
  output logic [LANES-1:0][5:0] bank_waddr,
  output logic [LANES-1:0][63:0] bank_wdata,

  output logic busy
);

  // CLOCK GATE
  logic gclk;
  logic any_valid;

  olkhon_clock_gate u_gate (
    .clk(clk),
    .en(any_valid || !rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // PIPELINE
  // Square in the cycle the weight arrives, add I^2 + Q^2 while the bank read is
  // in flight, then add the stored sum as it returns. A sum is read again only a
  // subband later, so no read meets a pending write of its address.
  logic [LANES-1:0] square_valid;
  logic [LANES-1:0] sum_valid;
  logic [LANES-1:0] add_valid;
  logic [LANES-1:0] square_first;
  logic [LANES-1:0] sum_first;
  logic [LANES-1:0] add_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= '0;
      sum_valid <= '0;
      add_valid <= '0;
      square_first <= '0;
      sum_first <= '0;
      add_first <= '0;
      bank_re <= '0;
      bank_we <= '0;
    end else begin
      square_valid <= pw_valid;
      sum_valid <= square_valid;
      add_valid <= sum_valid;
      square_first <= pw_first;
      sum_first <= square_first;
      add_first <= sum_first;
      bank_re <= pw_valid & ~pw_first;
      bank_we <= add_valid;
    end
  end

  assign any_valid = (|pw_valid) || (|square_valid) || (|sum_valid) || (|add_valid);
  assign busy = any_valid || (|bank_we);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] weight_i;
    logic signed [15:0] weight_q;
    logic [30:0] square_i;
    logic [30:0] square_q;
    logic [31:0] sum;
    logic [31:0] sum_late;
    logic [5:0] square_addr;
    logic [5:0] sum_addr;
    logic [5:0] add_addr;
    logic [39:0] stored;
    logic [5:0] read_addr;
    logic [5:0] write_addr;
    logic [39:0] write_sum;

    assign weight_i = pw_data[lane][15:0];
    assign weight_q = pw_data[lane][31:16];
    assign stored = add_first[lane] ? 40'd0 : bank_rdata[lane][39:0];

    always_ff @(posedge gclk) begin
      read_addr <= pw_addr[lane];
      square_addr <= pw_addr[lane];
      square_i <= 31'(weight_i * weight_i);
      square_q <= 31'(weight_q * weight_q);
      sum_addr <= square_addr;
      sum <= 32'(square_i) + 32'(square_q);
      add_addr <= sum_addr;
      sum_late <= sum;
      write_addr <= add_addr;
      write_sum <= stored + 40'(sum_late);
    end

    assign bank_raddr[lane] = read_addr;
    assign bank_waddr[lane] = write_addr;
    assign bank_wdata[lane] = {24'd0, write_sum};
  end

endmodule
