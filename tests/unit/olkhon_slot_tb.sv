// One slot of a case folder through the whole block, checked at its ports against the
// reference model: every egress beat bit for bit, each PA's streamed power, and the result
// registers after the slot. The folder is +case=<path>; its files are described in the test
// cases' notes.
`timescale 1ns / 1ps

module olkhon_slot_tb;

  localparam int INGEST_BEATS = 1280;
  localparam int EGRESS_BEATS = 1024;
  localparam int CONFIG_WORDS = 43;
  localparam int RESULT_WORDS = 13;
  localparam int PAS = 32;

  // CLOCKS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk_core = !clk_core;

  initial begin
    #3.37;
    forever #5.0 pclk = !pclk;
  end

  // DESIGN
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic slot_start = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic status_irq;
  logic status_busy;
  logic [15:0] scan_out;

  olkhon_pre dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .slot_start(slot_start),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .status_irq(status_irq),
    .status_busy(status_busy),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // REGISTER ADDRESSES
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ALPHA = 12'h00C;
  localparam logic [11:0] ALPHA_STEP = 12'h010;
  localparam logic [11:0] GAIN_STEP = 12'h014;
  localparam logic [11:0] GAIN_INIT = 12'h020;
  localparam logic [11:0] GAIN_FINAL = 12'h040;
  localparam logic [11:0] LIMIT = 12'h080;
  localparam logic [11:0] RESOLVE_COUNT = 12'h104;
  localparam logic [11:0] UPDATE_COUNT = 12'h10C;
  localparam logic [11:0] BACKOFF_STEPS = 12'h110;
  localparam logic [11:0] ALPHA_FINAL = 12'h114;
  localparam logic [11:0] LAYER_SCALE = 12'h12C;

  int errors = 0;

  task automatic check(input bit good, input string what);
    if (!good) begin
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL %0t %s", $time, what);
      end
    end
  endtask

  // CASE FILES
  // A missing or short file fails the run rather than leaving zeros to compare against.
  string folder;
  logic [127:0] ingest [INGEST_BEATS];
  logic [127:0] expected [EGRESS_BEATS];
  logic [31:0] settings [CONFIG_WORDS];
  logic [31:0] results [RESULT_WORDS];
  logic [39:0] power [PAS];
  logic [31:0] scale [1];

  function automatic int lines_of(input string file);
    int fd;
    int count;
    string line;
    fd = $fopen({folder, "/", file}, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() > 1) begin
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic require(input string file, input int lines);
    int found;
    found = lines_of(file);
    if (found != lines) begin
      $fatal(1, "BENCH FAIL %s/%s: %0d lines, expected %0d", folder, file, found, lines);
    end
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    logic ready_now;
    int wait_cycles;
    @(posedge pclk);
    #0.2;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    #0.2;
    apb_penable <= 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge pclk);
      ready_now = apb_pready;
      rdata = apb_prdata;
      check(!ready_now || !apb_pslverr, $sformatf("access to %h: pslverr", address));
      @(posedge pclk);
      #0.2;
      wait_cycles++;
    end while (!ready_now && wait_cycles < 200);
    check(ready_now, $sformatf("access to %h: no pready", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    apb_access(1'b1, address, data, rdata);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string name);
    logic [31:0] rdata;
    apb_access(1'b0, address, 32'h0, rdata);
    check((rdata & mask) == (value & mask), $sformatf("%s reads %h, the model's %h", name, rdata & mask, value & mask));
  endtask

  // config.hex line n: ALPHA, ALPHA_STEP, GAIN_STEP, GAIN_INIT_0 to 7, LIMIT_0 to 31
  function automatic logic [11:0] setting_address(input int index);
    if (index == 0) return ALPHA;
    if (index == 1) return ALPHA_STEP;
    if (index == 2) return GAIN_STEP;
    if (index < 11) return GAIN_INIT + 12'(4 * (index - 3));
    return LIMIT + 12'(4 * (index - 11));
  endfunction

  // INGEST DRIVER
  task automatic step();
    @(posedge clk_core);
    #0.2;
  endtask

  task automatic send_frame();
    logic ready_now;
    for (int index = 0; index < INGEST_BEATS; index++) begin
      s_axis_tdata <= ingest[index];
      s_axis_tlast <= (index == INGEST_BEATS - 1);
      s_axis_tvalid <= 1'b1;
      do begin
        @(negedge clk_core);
        ready_now = s_axis_tready;
        step();
      end while (!ready_now);
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  // EGRESS MONITOR
  // Beat 2n + h carries antennas 8g + 4h to 8g + 4h + 3 of weight word n = (8s + l) 4 + g,
  // antenna 4h + k of the group in bits 32k + 31 to 32k, I in the low half.
  int beats = 0;
  int differing = 0;
  int lasts = 0;
  longint streamed [PAS];

  initial begin
    foreach (streamed[a]) begin
      streamed[a] = 0;
    end
  end

  always @(negedge clk_core) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (beats < EGRESS_BEATS) begin
        if (m_axis_tdata !== expected[beats]) begin
          differing++;
          check(1'b0, $sformatf("beat %0d: %h, the model's %h", beats, m_axis_tdata, expected[beats]));
        end
        for (int k = 0; k < 4; k++) begin
          int antenna;
          longint i_part;
          longint q_part;
          antenna = 8 * ((beats / 2) % 4) + 4 * (beats % 2) + k;
          i_part = longint'($signed(m_axis_tdata[32 * k +: 16]));
          q_part = longint'($signed(m_axis_tdata[32 * k + 16 +: 16]));
          streamed[antenna] += i_part * i_part + q_part * q_part;
        end
        check(m_axis_tlast == (beats == EGRESS_BEATS - 1), $sformatf("beat %0d: tlast %0d", beats, m_axis_tlast));
      end
      if (m_axis_tlast) begin
        lasts++;
      end
      beats++;
    end
  end

  // SLOT
  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "BENCH FAIL no +case=<folder>");
    end
    require("ingest.hex", INGEST_BEATS);
    require("egress.hex", EGRESS_BEATS);
    require("config.hex", CONFIG_WORDS);
    require("result.hex", RESULT_WORDS);
    require("power.hex", PAS);
    require("scale.hex", 1);
    $readmemh({folder, "/ingest.hex"}, ingest);
    $readmemh({folder, "/egress.hex"}, expected);
    $readmemh({folder, "/config.hex"}, settings);
    $readmemh({folder, "/result.hex"}, results);
    $readmemh({folder, "/power.hex"}, power);
    $readmemh({folder, "/scale.hex"}, scale);

    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #40;
    rst_core_n <= 1'b1;
    rst_apb_n <= 1'b1;
    #100;
    for (int index = 0; index < CONFIG_WORDS; index++) begin
      apb_write(setting_address(index), settings[index]);
    end
    apb_write(STATUS, 32'h3F);

    step();
    slot_start <= 1'b1;
    step();
    slot_start <= 1'b0;
    send_frame();

    wait (lasts > 0);
    repeat (20) step();
    wait (!status_busy);
    repeat (20) step();

    check(beats == EGRESS_BEATS, $sformatf("%0d egress beats, expected %0d", beats, EGRESS_BEATS));
    for (int a = 0; a < PAS; a++) begin
      check(streamed[a] == longint'(power[a]),
            $sformatf("PA %0d streamed %0d, the model's %0d", a, streamed[a], longint'(power[a])));
    end
    apb_expect(STATUS, 32'h3F, results[0], "STATUS");
    apb_expect(RESOLVE_COUNT, '1, results[1], "RESOLVE_COUNT");
    apb_expect(UPDATE_COUNT, '1, results[2], "UPDATE_COUNT");
    apb_expect(BACKOFF_STEPS, '1, results[3], "BACKOFF_STEPS");
    apb_expect(ALPHA_FINAL, '1, results[4], "ALPHA_FINAL");
    for (int l = 0; l < 8; l++) begin
      apb_expect(GAIN_FINAL + 12'(4 * l), '1, results[5 + l], $sformatf("GAIN_FINAL_%0d", l));
    end
    apb_expect(LAYER_SCALE, '1, scale[0], "LAYER_SCALE");

    $display("%s: %0d egress beats, %0d differ from the model", folder, beats, differing);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
