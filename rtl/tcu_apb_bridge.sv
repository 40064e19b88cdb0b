// APB slave and request handshake

module tcu_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,

  // APB port
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Request to the clk domain
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    BRIDGE_SETTLE,
    BRIDGE_IDLE,
    BRIDGE_BUSY,
    BRIDGE_DONE
  } bridge_state_t;

  bridge_state_t state;
  logic          select_q;
  logic          enable_q;
  logic          acknowledge_sync;
  logic          phase_ended;
  logic [1:0]    settle_count;

  tcu_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Land the APB control inputs
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
    end
  end

  // Hold address and data while a request is out
  always_ff @(posedge pclk) begin
    if (state != BRIDGE_BUSY) begin
      request_write <= apb_pwrite;
      request_addr <= apb_paddr[11:2];
      request_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= BRIDGE_SETTLE;
      settle_count <= '0;
      request <= 1'b0;
      phase_ended <= 1'b0;
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      case (state)
        BRIDGE_SETTLE: begin
          // Let the acknowledge synchronizer fill before trusting it
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            state <= BRIDGE_IDLE;
          end
        end
        BRIDGE_IDLE: begin
          if (select_q & enable_q & !acknowledge_sync) begin
            state <= BRIDGE_BUSY;
            request <= 1'b1;
          end
        end
        BRIDGE_BUSY: begin
          if (acknowledge_sync) begin
            state <= BRIDGE_DONE;
            request <= 1'b0;
            phase_ended <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= request_write ? 32'd0 : response_rdata;
            apb_pslverr <= response_error;
          end
        end
        BRIDGE_DONE: begin
          // The registered access phase lags the bus by one cycle
          if (!enable_q) begin
            phase_ended <= 1'b1;
          end
          if (!acknowledge_sync & (phase_ended | !enable_q)) begin
            state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
