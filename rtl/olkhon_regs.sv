// Register file in clk_core, served through the request/acknowledge handshake from the APB bridge.
module olkhon_regs
  import olkhon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_hold,
  input  logic scan_en,

  // BRIDGE HANDSHAKE
  input  logic req,                     // from pclk, address and data held while high
  input  logic [REG_ADDR_W-1:0] req_addr,
  input  logic req_write,
  input  logic [REG_W-1:0] req_wdata,
  output logic ack,
  output logic [REG_W-1:0] ack_rdata,
  output logic ack_error,
  output logic core_ready,

  // SLOT EVENTS
  input  logic capture_start,
  input  logic limits_busy,             // balancing is converting the limits
  input  logic busy,
  input  logic [FLAGS-1:0] flag_set,
  output logic irq,

  // CONFIGURATION
  output logic [ALPHA_W-1:0] alpha0,    // shadows
  output logic [ALPHA_W-1:0] alpha_step,
  output logic [GAIN_STEP_W-1:0] gain_step,
  output logic [LAYERS-1:0][GAIN_W-1:0] gain_init,
  output logic [ANTENNAS-1:0][LIMIT_W-1:0] limit,   // the registers themselves

  // RESULTS AND COUNTERS
  input  logic [WINDOW_W-1:0] resolve_cycles,
  input  logic [2:0] resolve_count,
  input  logic [15:0] update_count,
  input  logic [15:0] backoff_steps,
  input  logic [ALPHA_W-1:0] alpha_final,
  input  logic [LAYERS-1:0][GAIN_W-1:0] gain_final,
  input  logic [LAYERS-1:0][SCALE_W-1:0] layer_scale,
  input  logic [31:0] slot_count,
  input  logic [31:0] frame_errors,
  input  logic [31:0] overruns,
  input  logic [31:0] stray_beats,
  input  logic [31:0] dropped_frames
);

  // Word addresses
  localparam logic [REG_ADDR_W-1:0] ADDR_ID = 10'h000;
  localparam logic [REG_ADDR_W-1:0] ADDR_IRQ_ENABLE = 10'h001;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS = 10'h002;
  localparam logic [REG_ADDR_W-1:0] ADDR_ALPHA = 10'h003;
  localparam logic [REG_ADDR_W-1:0] ADDR_ALPHA_STEP = 10'h004;
  localparam logic [REG_ADDR_W-1:0] ADDR_GAIN_STEP = 10'h005;
  localparam logic [REG_ADDR_W-1:0] ADDR_RESOLVE_CYCLES = 10'h040;
  localparam logic [REG_ADDR_W-1:0] ADDR_RESOLVE_COUNT = 10'h041;
  localparam logic [REG_ADDR_W-1:0] ADDR_LANES = 10'h042;
  localparam logic [REG_ADDR_W-1:0] ADDR_UPDATE_COUNT = 10'h043;
  localparam logic [REG_ADDR_W-1:0] ADDR_BACKOFF_STEPS = 10'h044;
  localparam logic [REG_ADDR_W-1:0] ADDR_ALPHA_FINAL = 10'h045;
  localparam logic [REG_ADDR_W-1:0] ADDR_SLOT_COUNT = 10'h046;
  localparam logic [REG_ADDR_W-1:0] ADDR_FRAME_ERRORS = 10'h047;
  localparam logic [REG_ADDR_W-1:0] ADDR_OVERRUNS = 10'h048;
  localparam logic [REG_ADDR_W-1:0] ADDR_STRAY_BEATS = 10'h049;
  localparam logic [REG_ADDR_W-1:0] ADDR_DROPPED_FRAMES = 10'h04A;
  localparam logic [REG_ADDR_W-1:0] ADDR_LAYER_SCALE = 10'h04B;

  // Reset values
  localparam logic [ALPHA_W-1:0] ALPHA_RESET = 32'h0001_0000;
  localparam logic [ALPHA_W-1:0] ALPHA_STEP_RESET = 32'h0010_0000;
  localparam logic [GAIN_STEP_W-1:0] GAIN_STEP_RESET = 16'h1000;
  localparam logic [GAIN_W-1:0] GAIN_INIT_RESET = 16'h8000;
  localparam logic [LIMIT_W-1:0] LIMIT_RESET = 32'hFFFF_FFFF;

  // CORE READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !port_hold;
    end
  end

  // REQUEST
  // The address and data are held in pclk for as long as the request is high, so they are
  // copied once, at the synchronized rising edge of the request.
  logic req_sync;
  logic req_seen;                       // this request has been taken
  logic req_lost;                       // the request fell before its access ended
  logic access_start;
  logic access_pending;
  logic [REG_ADDR_W-1:0] addr;
  logic write;
  logic [REG_W-1:0] wdata;
  logic decode_valid;                   // second cycle, decoded access and read data
  logic answer_valid;                   // third cycle and on, write and acknowledge
  logic answer_held;
  logic answer_done;

  olkhon_sync2 u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  // A held write can outlive its request when the bridge is reset, so a new request waits until
  // the access in flight has ended, and the old one is not acknowledged.
  assign access_pending = decode_valid || answer_valid;
  assign access_start = req_sync && !req_seen && !access_pending;
  assign answer_done = answer_valid && !answer_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      req_lost <= 1'b0;
      decode_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      req_seen <= req_sync && (req_seen || access_start);
      req_lost <= access_pending && (req_lost || !req_sync);
      decode_valid <= access_start;
      answer_valid <= decode_valid || answer_held;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      addr <= req_addr;
      write <= req_write;
      wdata <= req_wdata;
    end
  end

  // CONFIGURATION
  logic [FLAGS-1:0] irq_enable;
  logic [ALPHA_W-1:0] alpha_reg;
  logic [ALPHA_W-1:0] alpha_step_reg;
  logic [GAIN_STEP_W-1:0] gain_step_reg;
  logic [LAYERS-1:0][GAIN_W-1:0] gain_init_reg;
  logic [ANTENNAS-1:0][LIMIT_W-1:0] limit_reg;
  logic [FLAGS-1:0] status;

  // DECODE, SECOND CYCLE
  // The limits and gains are read into a register of their own, and every other register into a
  // second one, so the read multiplexer takes two cycles.
  typedef enum logic [1:0] {
    GROUP_NONE = 2'd0,
    GROUP_MISC = 2'd1,
    GROUP_GAIN_INIT = 2'd2,
    GROUP_LIMIT = 2'd3
  } group_t;

  group_t group;
  group_t group_decoded;
  logic writable;
  logic writable_decoded;
  logic [REG_W-1:0] misc_rdata;
  logic [REG_W-1:0] table_rdata;
  logic table_read;                     // LIMIT, GAIN_INIT or GAIN_FINAL
  logic [REG_W-1:0] misc_decoded;
  logic [REG_W-1:0] table_decoded;

  always_comb begin
    group_decoded = GROUP_MISC;
    writable_decoded = 1'b0;
    misc_decoded = '0;
    if (addr[9:5] == 5'd1) begin
      group_decoded = GROUP_LIMIT;
      writable_decoded = 1'b1;
    end else if (addr[9:3] == 7'd1) begin
      group_decoded = GROUP_GAIN_INIT;
      writable_decoded = 1'b1;
    end else if (addr[9:3] != 7'd2) begin
      case (addr)
        ADDR_ID: misc_decoded = ID_VALUE;
        ADDR_IRQ_ENABLE: begin
          misc_decoded = REG_W'(irq_enable);
          writable_decoded = 1'b1;
        end
        ADDR_STATUS: begin
          misc_decoded = REG_W'(status);
          misc_decoded[STATUS_BUSY_BIT] = busy;
          writable_decoded = 1'b1;
        end
        ADDR_ALPHA: begin
          misc_decoded = alpha_reg;
          writable_decoded = 1'b1;
        end
        ADDR_ALPHA_STEP: begin
          misc_decoded = alpha_step_reg;
          writable_decoded = 1'b1;
        end
        ADDR_GAIN_STEP: begin
          misc_decoded = REG_W'(gain_step_reg);
          writable_decoded = 1'b1;
        end
        ADDR_RESOLVE_CYCLES: misc_decoded = REG_W'(resolve_cycles);
        ADDR_RESOLVE_COUNT: misc_decoded = REG_W'(resolve_count);
        ADDR_LANES: misc_decoded = REG_W'(LANES);
        ADDR_UPDATE_COUNT: misc_decoded = REG_W'(update_count);
        ADDR_BACKOFF_STEPS: misc_decoded = REG_W'(backoff_steps);
        ADDR_ALPHA_FINAL: misc_decoded = alpha_final;
        ADDR_SLOT_COUNT: misc_decoded = slot_count;
        ADDR_FRAME_ERRORS: misc_decoded = frame_errors;
        ADDR_OVERRUNS: misc_decoded = overruns;
        ADDR_STRAY_BEATS: misc_decoded = stray_beats;
        ADDR_DROPPED_FRAMES: misc_decoded = dropped_frames;
        ADDR_LAYER_SCALE: misc_decoded = REG_W'(layer_scale);
        default: group_decoded = GROUP_NONE;
      endcase
    end
  end

  // Words 0x20 to 0x3F are the limits, 0x08 to 0x0F the initial and 0x10 to 0x17 the final gains.
  always_comb begin
    if (addr[5]) begin
      table_decoded = limit_reg[addr[4:0]];
    end else if (addr[4]) begin
      table_decoded = REG_W'(gain_final[addr[2:0]]);
    end else begin
      table_decoded = REG_W'(gain_init_reg[addr[2:0]]);
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      group <= group_decoded;
      writable <= writable_decoded;
      table_read <= addr[9:5] == 5'd1 || addr[9:4] == 6'd1 || addr[9:3] == 7'd1;
      misc_rdata <= misc_decoded;
      table_rdata <= table_decoded;
    end
  end

  // ANSWER, THIRD CYCLE
  // A LIMIT write waits while balancing converts the limits, and in the capture start cycle,
  // whose conversion must still find the old value. A capture that starts while the write is
  // already held restarts the conversion from PA 0, so the write ends in that start cycle and the
  // new conversion reads the written value. Without this a neighbor that keeps restarting the
  // capture would hold the write, and the APB bus, for as long as it did so.
  logic refused;
  logic write_done;
  logic limit_held;                     // this LIMIT write was held in the last cycle
  logic limit_wait;

  assign refused = (group == GROUP_NONE) || (write && !writable);
  assign limit_wait = capture_start ? !limit_held : limits_busy;
  assign answer_held = answer_valid && write && !refused && (group == GROUP_LIMIT) && limit_wait;
  assign write_done = answer_done && write && !refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_held <= 1'b0;
    end else begin
      limit_held <= answer_held;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      ack_error <= refused;
      if (refused || write) begin
        ack_rdata <= '0;
      end else begin
        ack_rdata <= table_read ? table_rdata : misc_rdata;
      end
    end
  end

  // The acknowledge follows the request down, which ends the four-phase handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end else if (answer_done && !req_lost) begin
      ack <= 1'b1;
    end
  end

  // WRITES
  // The configuration is written rarely, so each register has its own clock gate in place of a
  // load multiplexer. Every gate is open in reset, which loads the reset values.
  logic misc_write;
  logic alpha_write;
  logic alpha_step_write;
  logic gain_step_write;
  logic [LAYERS-1:0] gain_init_write;
  logic [ANTENNAS-1:0] limit_write;
  logic alpha_clk;
  logic alpha_step_clk;
  logic gain_step_clk;

  assign misc_write = write_done && (group == GROUP_MISC);
  assign alpha_write = misc_write && (addr[2:0] == 3'd3);
  assign alpha_step_write = misc_write && (addr[2:0] == 3'd4);
  assign gain_step_write = misc_write && (addr[2:0] == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (misc_write && addr[2:0] == 3'd1) begin
      irq_enable <= wdata[FLAGS-1:0];
    end
  end

  olkhon_clock_gate u_alpha_gate (
    .clk(clk),
    .en(alpha_write || !rst_n),
    .scan_en(scan_en),
    .gclk(alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    alpha_reg <= rst_n ? wdata : ALPHA_RESET;
  end

  olkhon_clock_gate u_alpha_step_gate (
    .clk(clk),
    .en(alpha_step_write || !rst_n),
    .scan_en(scan_en),
    .gclk(alpha_step_clk)
  );

  always_ff @(posedge alpha_step_clk) begin
    alpha_step_reg <= rst_n ? wdata : ALPHA_STEP_RESET;
  end

  olkhon_clock_gate u_gain_step_gate (
    .clk(clk),
    .en(gain_step_write || !rst_n),
    .scan_en(scan_en),
    .gclk(gain_step_clk)
  );

  always_ff @(posedge gain_step_clk) begin
    gain_step_reg <= rst_n ? wdata[GAIN_STEP_W-1:0] : GAIN_STEP_RESET;
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_gain_init
    logic gain_init_clk;
    logic [GAIN_W-1:0] value;

    assign gain_init_write[l] = write_done && (group == GROUP_GAIN_INIT) && (addr[2:0] == 3'(l));

    olkhon_clock_gate u_gate (
      .clk(clk),
      .en(gain_init_write[l] || !rst_n),
      .scan_en(scan_en),
      .gclk(gain_init_clk)
    );

    always_ff @(posedge gain_init_clk) begin
      value <= rst_n ? wdata[GAIN_W-1:0] : GAIN_INIT_RESET;
    end

    assign gain_init_reg[l] = value;
  end

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_limit
    logic limit_clk;
    logic [LIMIT_W-1:0] value;

    assign limit_write[a] = write_done && (group == GROUP_LIMIT) && (addr[4:0] == 5'(a));

    olkhon_clock_gate u_gate (
      .clk(clk),
      .en(limit_write[a] || !rst_n),
      .scan_en(scan_en),
      .gclk(limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      value <= rst_n ? wdata : LIMIT_RESET;
    end

    assign limit_reg[a] = value;
  end

  // STATUS
  // A flag set in the cycle of a write-one-to-clear stays set.
  logic [FLAGS-1:0] status_clear;

  assign status_clear = (misc_write && addr[2:0] == 3'd2) ? wdata[FLAGS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | flag_set;
      irq <= |(status & irq_enable);
    end
  end

  // SHADOWS
  // Loaded only at capture start, on a gated clock. The gate is also open in reset, so the shadows
  // leave reset holding the reset configuration. The limits have none: balancing reads them live.
  logic shadow_clk;

  olkhon_clock_gate u_shadow_gate (
    .clk(clk),
    .en(capture_start || !rst_n),
    .scan_en(scan_en),
    .gclk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    alpha0 <= alpha_reg;
    alpha_step <= alpha_step_reg;
    gain_step <= gain_step_reg;
    gain_init <= gain_init_reg;
  end

  assign limit = limit_reg;

endmodule
