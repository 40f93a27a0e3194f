module olkhon_tb_reset_watch (
  input logic clk_core,
  input logic pclk,
  input logic rst_core_n,
  input logic rst_apb_n,
  input logic s_tvalid,
  input logic s_tready,
  input logic m_tvalid,
  input logic m_tready,
  input logic psel,
  input logic penable,
  input logic pready,
  input logic status_irq,
  input logic status_busy
);

  int errors;
  int core_low;      // clk_core edges that saw rst_core_n low, since it fell
  int core_high;     // clk_core edges that saw it high, since it rose
  int apb_low;
  int apb_high;
  int late_beats;    // handshakes in the three edges after a fall (aborted frame)

  initial begin
    errors = 0;
    core_low = 0;
    core_high = 100;
    apb_low = 0;
    apb_high = 100;
    late_beats = 0;
  end

  function automatic void fail(string text);
    $display("ERROR: %0t reset: %s", $realtime, text);
    errors++;
  endfunction

  // CLK_CORE PORTS
  // Beats may still be taken at the first three edges after the pin falls. From
  // the fourth until the synchronizer has released the logic (three edges after
  // the pin rises) both handshakes stay low.
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      core_low = 0;
    end
    if (core_low >= 1 && core_low <= 3 && (s_tvalid === 1'b1 && s_tready === 1'b1 || m_tvalid === 1'b1 && m_tready === 1'b1))
      late_beats++;
    if (core_low >= 4 || core_high >= 1 && core_high <= 3) begin
      if (s_tvalid === 1'b1 && s_tready === 1'b1) fail("ingest beat taken while the core is in reset");
      if (m_tvalid === 1'b1 && m_tready === 1'b1) fail("egress beat taken while the core is in reset");
      if (s_tready !== 1'b0) fail("s_axis_tready not low while the core is in reset");
      if (m_tvalid !== 1'b0) fail("m_axis_tvalid not low while the core is in reset");
    end
  end

  // PCLK PORTS
  // The bridge's synchronizer has the same three stages. The status outputs
  // are cleared by the bridge logic, one edge after the port hold.
  always @(posedge pclk) begin
    if (rst_apb_n !== 1'b1) begin
      apb_low++;
      apb_high = 0;
    end else begin
      apb_high++;
      apb_low = 0;
    end
    if (apb_low >= 4 || apb_high >= 1 && apb_high <= 3) begin
      if (pready !== 1'b0) fail("apb_pready not low while rst_apb_n holds the bridge");
    end
    if (apb_low >= 5 || apb_high >= 1 && apb_high <= 3) begin
      if (status_irq !== 1'b0) fail("status_irq not low while the bridge is in reset");
      if (status_busy !== 1'b0) fail("status_busy not low while the bridge is in reset");
    end
  end

endmodule
