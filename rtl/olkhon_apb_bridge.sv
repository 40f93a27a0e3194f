// APB3 slave in pclk, passing each access to the core register file by request and acknowledge.
module olkhon_apb_bridge
  import olkhon_pkg::*;
(
  input  logic pclk,
  input  logic rst_n,
  input  logic port_hold,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [REG_W-1:0] apb_pwdata,
  output logic [REG_W-1:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // STATUS
  input  logic irq_core,
  input  logic busy_core,
  output logic status_irq,
  output logic status_busy,

  // CORE HANDSHAKE
  output logic req,
  output logic [REG_ADDR_W-1:0] req_addr,
  output logic req_write,
  output logic [REG_W-1:0] req_wdata,
  input  logic ack,
  input  logic [REG_W-1:0] ack_rdata,
  input  logic ack_error,
  input  logic core_ready
);

  typedef enum logic [1:0] {
    BRIDGE_IDLE = 2'd0,
    BRIDGE_WAIT = 2'd1,                 // previous acknowledge still high
    BRIDGE_REQUEST = 2'd2
  } bridge_state_t;

  // INPUT REGISTERS
  logic psel;
  logic penable;
  logic pwrite;
  logic [REG_ADDR_W-1:0] paddr;
  logic [REG_W-1:0] pwdata;
  logic [1:0] settle;
  logic answered;                       // pready was high in the previous cycle
  logic take;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      psel <= 1'b0;
      penable <= 1'b0;
    end else begin
      psel <= apb_psel;
      penable <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite <= apb_pwrite;
    paddr <= apb_paddr[11:2];
    pwdata <= apb_pwdata;
  end


  // SYNCHRONIZERS
  logic ack_sync;
  logic ready_sync;
  logic irq_sync;
  logic busy_sync;

  olkhon_sync2 u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_sync)
  );

  olkhon_sync2 u_ready_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_ready),
    .q(ready_sync)
  );

  olkhon_sync2 u_irq_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(irq_core),
    .q(irq_sync)
  );

  olkhon_sync2 u_busy_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(busy_core),
    .q(busy_sync)
  );

  // ACCESS
  // An access is normally taken in its setup phase. One whose setup fell in the bridge's reset is
  // taken in its access phase instead, once the synchronizers hold real values, so a master that
  // starts right after the reset is not left waiting. Because of the input registers, the access
  // phase seen in the two cycles after pready belongs to the access just ended.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      settle <= 2'b00;
      answered <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      answered <= apb_pready;
    end
  end

  assign take = psel && settle[1] && !(penable && (apb_pready || answered));

  // While the core is not ready, or when it stops being ready during an access, the access ends at
  // once with an error and no request is left high.
  bridge_state_t state;
  logic answer;
  logic answer_error;

  always_comb begin
    answer = 1'b0;
    answer_error = 1'b0;
    case (state)
      BRIDGE_IDLE: begin
        answer = take && !ready_sync;
        answer_error = 1'b1;
      end
      BRIDGE_WAIT: begin
        answer = !ready_sync;
        answer_error = 1'b1;
      end
      default: begin
        answer = !ready_sync || ack_sync;
        answer_error = !ready_sync || ack_error;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= BRIDGE_IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        BRIDGE_IDLE: begin
          if (take && ready_sync) begin
            state <= ack_sync ? BRIDGE_WAIT : BRIDGE_REQUEST;
            req <= !ack_sync;
          end
        end
        BRIDGE_WAIT: begin
          if (!ready_sync) begin
            state <= BRIDGE_IDLE;
          end else if (!ack_sync) begin
            state <= BRIDGE_REQUEST;
            req <= 1'b1;
          end
        end
        default: begin
          if (answer) begin
            state <= BRIDGE_IDLE;
            req <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held for the core while the request is high
  always_ff @(posedge pclk) begin
    if (state == BRIDGE_IDLE && take) begin
      req_addr <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // ANSWER
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= answer && !port_hold;
      apb_pslverr <= answer && answer_error;
    end
  end

  always_ff @(posedge pclk) begin
    if (answer) begin
      apb_prdata <= answer_error ? '0 : ack_rdata;
    end
  end

  // STATUS OUTPUTS
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      status_irq <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      status_irq <= irq_sync;
      status_busy <= busy_sync;
    end
  end

endmodule
