// Olkhon-PRE top level: units, stores and their port multiplexers.
module olkhon_pre
  import olkhon_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic clk_core,
  input  logic pclk,
  input  logic rst_core_n,
  input  logic rst_apb_n,

  // INGEST
  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  output logic s_axis_tready,

  // EGRESS
  output logic [127:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready,

  // SLOT STROBE
  input  logic slot_start,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // STATUS
  output logic status_irq,
  output logic status_busy,

  // SCAN
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // RESETS
  logic core_hold;
  logic core_rst_n;
  logic apb_hold;
  logic apb_rst_n;

  olkhon_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_pin_n(rst_core_n),
    .test_mode(test_mode),
    .port_hold(core_hold),
    .rst_n(core_rst_n)
  );

  olkhon_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_pin_n(rst_apb_n),
    .test_mode(test_mode),
    .port_hold(apb_hold),
    .rst_n(apb_rst_n)
  );

  // APB BRIDGE AND REGISTERS
  logic req;
  logic [REG_ADDR_W-1:0] req_addr;
  logic req_write;
  logic [REG_W-1:0] req_wdata;
  logic ack;
  logic [REG_W-1:0] ack_rdata;
  logic ack_error;
  logic core_ready;
  logic irq;
  logic busy;

  olkhon_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .port_hold(apb_hold),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq_core(irq),
    .busy_core(busy),
    .status_irq(status_irq),
    .status_busy(status_busy),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_ready(core_ready)
  );

  logic capture_start;
  logic [FLAGS-1:0] flag_set;
  logic [ALPHA_W-1:0] alpha0;
  logic [ALPHA_W-1:0] alpha_step;
  logic [GAIN_STEP_W-1:0] gain_step;
  logic [LAYERS-1:0][GAIN_W-1:0] gain_init;
  logic [ANTENNAS-1:0][LIMIT_W-1:0] limit;
  logic limits_busy;
  logic [WINDOW_W-1:0] resolve_cycles;
  logic [2:0] resolve_count;
  logic [15:0] update_count;
  logic [15:0] backoff_steps;
  logic [ALPHA_W-1:0] alpha_final;
  logic [LAYERS-1:0][GAIN_W-1:0] gain_final;
  logic [LAYERS-1:0][SCALE_W-1:0] layer_scale;
  logic [31:0] slot_count;
  logic [31:0] frame_errors;
  logic [31:0] overruns;
  logic [31:0] stray_beats;
  logic [31:0] dropped_frames;

  olkhon_regs u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .port_hold(core_hold),
    .scan_en(scan_en),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_ready(core_ready),
    .capture_start(capture_start),
    .limits_busy(limits_busy),
    .busy(busy),
    .flag_set(flag_set),
    .irq(irq),
    .alpha0(alpha0),
    .alpha_step(alpha_step),
    .gain_step(gain_step),
    .gain_init(gain_init),
    .limit(limit),
    .resolve_cycles(resolve_cycles),
    .resolve_count(resolve_count),
    .update_count(update_count),
    .backoff_steps(backoff_steps),
    .alpha_final(alpha_final),
    .gain_final(gain_final),
    .layer_scale(layer_scale),
    .slot_count(slot_count),
    .frame_errors(frame_errors),
    .overruns(overruns),
    .stray_beats(stray_beats),
    .dropped_frames(dropped_frames)
  );

  // INGEST
  logic gram_done;
  logic frame_done;
  logic frame_error;
  logic overrun;
  logic stray_beat;
  logic dropped_frame;
  logic slot_end;
  logic ingest_gram_we;
  logic [RAM_ADDR_W-1:0] ingest_gram_addr;
  logic [GRAM_W-1:0] ingest_gram_wdata;
  logic [1:0] ingest_chan_we;
  logic [RAM_ADDR_W-1:0] ingest_chan_addr;
  logic [WORD_W-1:0] ingest_chan_wdata;

  olkhon_ingest u_ingest (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .rst_pin_n(rst_core_n),
    .port_hold(core_hold),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .slot_start(slot_start),
    .slot_end(slot_end),
    .capture_start(capture_start),
    .gram_done(gram_done),
    .frame_done(frame_done),
    .frame_error(frame_error),
    .overrun(overrun),
    .stray_beat(stray_beat),
    .dropped_frame(dropped_frame),
    .gram_we(ingest_gram_we),
    .gram_addr(ingest_gram_addr),
    .gram_wdata(ingest_gram_wdata),
    .chan_we(ingest_chan_we),
    .chan_addr(ingest_chan_addr),
    .chan_wdata(ingest_chan_wdata)
  );

  // SEQUENCER
  logic factor_start;
  logic [ALPHA_W-1:0] factor_alpha;
  logic factor_abort;
  logic factor_busy;
  logic solve_start;
  logic solve_done;
  logic solve_busy;
  logic [WINDOW_W-1:0] solve_window;
  logic solve_clamp;
  logic solve_weight_sat;
  logic [LAYERS-1:0][SCALE_W-1:0] solve_need;
  logic [LAYERS-1:0][SCALE_W-1:0] scale;
  logic power_busy;
  logic balance_init;
  logic balance_start;
  logic balance_last;
  logic balance_done;
  logic balance_pass;
  logic [LAYERS-1:0][GAIN_W-1:0] gain;
  logic [15:0] balance_update_count;
  logic [15:0] balance_backoff_steps;
  logic balance_backoff_used;
  logic egress_start;
  logic egress_done;
  logic egress_weight_sat;

  olkhon_ctrl u_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .capture_start(capture_start),
    .gram_done(gram_done),
    .frame_done(frame_done),
    .frame_error(frame_error),
    .overrun(overrun),
    .stray_beat(stray_beat),
    .dropped_frame(dropped_frame),
    .slot_end(slot_end),
    .alpha0(alpha0),
    .alpha_step(alpha_step),
    .factor_start(factor_start),
    .factor_alpha(factor_alpha),
    .factor_abort(factor_abort),
    .factor_busy(factor_busy),
    .solve_start(solve_start),
    .solve_done(solve_done),
    .solve_window(solve_window),
    .solve_clamp(solve_clamp),
    .solve_weight_sat(solve_weight_sat),
    .solve_need(solve_need),
    .power_busy(power_busy),
    .scale(scale),
    .balance_init(balance_init),
    .balance_start(balance_start),
    .balance_last(balance_last),
    .balance_done(balance_done),
    .balance_pass(balance_pass),
    .balance_gain(gain),
    .balance_update_count(balance_update_count),
    .balance_backoff_steps(balance_backoff_steps),
    .balance_backoff_used(balance_backoff_used),
    .egress_start(egress_start),
    .egress_done(egress_done),
    .egress_weight_sat(egress_weight_sat),
    .busy(busy),
    .flag_set(flag_set),
    .resolve_cycles(resolve_cycles),
    .resolve_count(resolve_count),
    .update_count(update_count),
    .backoff_steps(backoff_steps),
    .alpha_final(alpha_final),
    .gain_final(gain_final),
    .layer_scale(layer_scale),
    .slot_count(slot_count),
    .frame_errors(frame_errors),
    .overruns(overruns),
    .stray_beats(stray_beats),
    .dropped_frames(dropped_frames)
  );

  // FACTOR UNIT
  logic factor_gram_ce;
  logic [RAM_ADDR_W-1:0] factor_gram_addr;
  logic [GRAM_W-1:0] gram_rdata;
  logic [1:0] fs_full;
  logic [1:0] fs_clamp;
  logic [1:0] fs_release;
  logic fs_rd_en;
  logic fs_rd_buf;
  logic [5:0] fs_rd_step;
  logic [FACTOR_W-1:0] fs_rd_data;

  olkhon_factor u_factor (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(factor_start),
    .alpha(factor_alpha),
    .abort(factor_abort),
    .busy(factor_busy),
    .gram_ce(factor_gram_ce),
    .gram_addr(factor_gram_addr),
    .gram_rdata(gram_rdata),
    .fs_full(fs_full),
    .fs_clamp(fs_clamp),
    .fs_release(fs_release),
    .fs_rd_en(fs_rd_en),
    .fs_rd_buf(fs_rd_buf),
    .fs_rd_step(fs_rd_step),
    .fs_rd_data(fs_rd_data)
  );

  // SOLVE ARRAY
  logic [1:0] solve_chan_ce;
  logic [1:0][RAM_ADDR_W-1:0] solve_chan_addr;
  logic [1:0][WORD_W-1:0] chan_rdata;
  logic [1:0] solve_wgt_we;
  logic [1:0][RAM_ADDR_W-1:0] solve_wgt_addr;
  logic [1:0][WORD_W-1:0] solve_wgt_wdata;
  logic [LANES-1:0] pw_valid;
  logic [LANES-1:0] pw_first;
  logic [LANES-1:0][BANK_ADDR_W-1:0] pw_addr;
  logic [LANES-1:0][31:0] pw_data;

  olkhon_solve u_solve (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .rst_pin_n(rst_core_n),
    .scan_en(scan_en),
    .start(solve_start),
    .done(solve_done),
    .busy(solve_busy),
    .window_cycles(solve_window),
    .clamp_seen(solve_clamp),
    .weight_sat(solve_weight_sat),
    .scale(scale),
    .need(solve_need),
    .fs_full(fs_full),
    .fs_clamp(fs_clamp),
    .fs_release(fs_release),
    .fs_rd_en(fs_rd_en),
    .fs_rd_buf(fs_rd_buf),
    .fs_rd_step(fs_rd_step),
    .fs_rd_data(fs_rd_data),
    .chan_ce(solve_chan_ce),
    .chan_addr(solve_chan_addr),
    .chan_rdata(chan_rdata),
    .wgt_we(solve_wgt_we),
    .wgt_addr(solve_wgt_addr),
    .wgt_wdata(solve_wgt_wdata),
    .pw_valid(pw_valid),
    .pw_first(pw_first),
    .pw_addr(pw_addr),
    .pw_data(pw_data)
  );

  // POWER SCAN
  logic [BANKS-1:0] power_re;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] power_raddr;
  logic [BANKS-1:0][BANK_W-1:0] bank_rdata;
  logic [BANKS-1:0] bank_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_waddr;
  logic [BANKS-1:0][BANK_W-1:0] bank_wdata;

  olkhon_power u_power_scan (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pw_valid(pw_valid),
    .pw_first(pw_first),
    .pw_addr(pw_addr),
    .pw_data(pw_data),
    .bank_re(power_re),
    .bank_raddr(power_raddr),
    .bank_rdata(bank_rdata),
    .bank_we(bank_we),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata),
    .busy(power_busy)
  );

  // BALANCING
  logic bal_re;
  logic [BANK_ADDR_W-1:0] bal_raddr;

  olkhon_balance u_balance (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_init(balance_init),
    .limit(limit),
    .limits_busy(limits_busy),
    .gain_init(gain_init),
    .gain_step(gain_step),
    .scale(scale),
    .start(balance_start),
    .last(balance_last),
    .done(balance_done),
    .pass(balance_pass),
    .gain(gain),
    .update_count(balance_update_count),
    .backoff_steps(balance_backoff_steps),
    .backoff_used(balance_backoff_used),
    .bal_re(bal_re),
    .bal_raddr(bal_raddr),
    .bank_rdata(bank_rdata),
    .stream_valid(pw_valid[0]),
    .stream_first(pw_first[0]),
    .stream_addr(pw_addr[0]),
    .weight(pw_data),
    .busy(),
    .rst_pin_n(rst_core_n)
  );

  // EGRESS
  logic egress_ce;
  logic [RAM_ADDR_W-1:0] egress_addr;
  logic [1:0][WORD_W-1:0] wgt_rdata;

  olkhon_egress u_egress (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(egress_start),
    .done(egress_done),
    .busy(),
    .gain(gain),
    .scale(scale),
    .weight_sat(egress_weight_sat),
    .egr_ce(egress_ce),
    .egr_addr(egress_addr),
    .wgt_rdata(wgt_rdata),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .port_hold(core_hold),
    .rst_pin_n(rst_core_n)
  );

  // GRAM STORE
  // Ingest writes and factor reads never meet: the factor unit starts after the last Gram beat.
  olkhon_gram_ram u_gram (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(ingest_gram_we || factor_gram_ce),
    .we(ingest_gram_we),
    .addr(ingest_gram_we ? ingest_gram_addr : factor_gram_addr),
    .wdata(ingest_gram_wdata),
    .rdata(gram_rdata)
  );

  // CHANNEL STORE
  // Written in ingest, read by the solve array in update.
  olkhon_channel_ram u_channel_0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(ingest_chan_we[0] || solve_chan_ce[0]),
    .we(ingest_chan_we[0]),
    .addr(ingest_chan_we[0] ? ingest_chan_addr : solve_chan_addr[0]),
    .wdata(ingest_chan_wdata),
    .rdata(chan_rdata[0])
  );

  olkhon_channel_ram u_channel_1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(ingest_chan_we[1] || solve_chan_ce[1]),
    .we(ingest_chan_we[1]),
    .addr(ingest_chan_we[1] ? ingest_chan_addr : solve_chan_addr[1]),
    .wdata(ingest_chan_wdata),
    .rdata(chan_rdata[1])
  );

  // WEIGHT STORE
  // Written by the solve array in update, read by egress.
  olkhon_weight_ram u_weight_0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(solve_wgt_we[0] || egress_ce),
    .we(solve_wgt_we[0]),
    .addr(solve_wgt_we[0] ? solve_wgt_addr[0] : egress_addr),
    .wdata(solve_wgt_wdata[0]),
    .rdata(wgt_rdata[0])
  );

  olkhon_weight_ram u_weight_1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce(solve_wgt_we[1] || egress_ce),
    .we(solve_wgt_we[1]),
    .addr(solve_wgt_we[1] ? solve_wgt_addr[1] : egress_addr),
    .wdata(solve_wgt_wdata[1]),
    .rdata(wgt_rdata[1])
  );

  // POWER BANKS
  // The power scan reads during a re-solve and balancing after it, so the power scan's own read
  // enable selects the address.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    olkhon_power_regfile u_power (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .rst_pin_n(rst_core_n),
      .scan_en(scan_en),
      .re(power_re[b] || bal_re),
      .raddr(power_re[b] ? power_raddr[b] : bal_raddr),
      .rdata(bank_rdata[b]),
      .we(bank_we[b]),
      .waddr(bank_waddr[b]),
      .wdata(bank_wdata[b])
    );
  end

  // CHECKS
  // Held off until the power-on reset has passed the synchronizer, like the units' own.
  always_ff @(posedge clk_core) begin
    if (rst_core_n && core_rst_n) begin
      assert (!(ingest_gram_we && factor_gram_ce));
      assert (!((ingest_chan_we[0] || ingest_chan_we[1]) && (solve_chan_ce[0] || solve_chan_ce[1])));
      assert (!((solve_wgt_we[0] || solve_wgt_we[1]) && egress_ce));
      assert (!(bal_re && (solve_busy || power_busy)));
    end
  end

endmodule
