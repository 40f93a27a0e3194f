module olkhon_pre_x_tb;

  localparam real CORE_NS = 1.0;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 40.0;      // 16 clk_core and 4 pclk cycles

  logic         clk_core;
  logic         pclk;
  logic         rst_core_n;
  logic         rst_apb_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         slot_start;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         status_irq;
  logic         status_busy;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int  failures;
  int  core_edges;        // clk_core edges since time 0
  int  pclk_edges;
  int  core_released;     // clk_core edges since the reset pins rose
  int  pclk_released;
  bit  released;

  olkhon_pre dut (
    .clk_core      (clk_core),
    .pclk          (pclk),
    .rst_core_n    (rst_core_n),
    .rst_apb_n     (rst_apb_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .slot_start    (slot_start),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .status_irq    (status_irq),
    .status_busy   (status_busy),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    clk_core = 0;
    forever #(CORE_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    pclk = 0;
    #(0.35);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // STIMULUS
  // Every input is known from time 0 and every flop starts unknown. Both
  // resets are held for their minimum length, then the bus reads ID once.
  initial begin
    failures = 0;
    core_edges = 0;
    pclk_edges = 0;
    core_released = 0;
    pclk_released = 0;
    released = 0;
    rst_core_n = 0;
    rst_apb_n = 0;
    s_axis_tdata = '0;
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    m_axis_tready = 1;
    slot_start = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_in = '0;
    #(RESET_NS + 0.2);
    rst_core_n = 1;
    rst_apb_n = 1;
    released = 1;
    #(200.0);
    @(posedge pclk);
    #1.0;
    apb_psel = 1;
    @(posedge pclk);
    #1.0;
    apb_penable = 1;
    repeat (40) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    #(1000.0);
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL (%0d)", failures);
    $finish;
  end

  function automatic void fail(string text);
    if (failures < 20) $error("%0t %s", $realtime, text);
    failures++;
  endfunction

  // CLK_CORE OUTPUTS
  // The port hold acts by the fourth edge of a reset; the logic is out of reset
  // three edges after the pin rises.
  always @(posedge clk_core) begin
    core_edges++;
    if (released) core_released++;
    if (!released && core_edges >= 4) begin
      if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b during reset", s_axis_tready));
      if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b during reset", m_axis_tvalid));
    end
    if (released && core_released >= 4) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown after reset");
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown after reset");
      if ($isunknown(m_axis_tlast)) fail("m_axis_tlast unknown after reset");
    end
  end

  // PCLK OUTPUTS
  always @(posedge pclk) begin
    pclk_edges++;
    if (released) pclk_released++;
    if (!released && pclk_edges >= 4) begin
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b during reset", apb_pready));
    end
    if (released && pclk_released >= 4) begin
      if ($isunknown(apb_pready)) fail("apb_pready unknown after reset");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown after reset");
      if ($isunknown(status_irq)) fail("status_irq unknown after reset");
      if ($isunknown(status_busy)) fail("status_busy unknown after reset");
    end
  end

endmodule
