// Control and status registers

module tcu_regs (
  input  logic            clk,
  input  logic            rst_n,

  // Request from the pclk domain
  input  logic            request,
  input  logic            request_write,
  input  logic [9:0]      request_addr,
  input  logic [31:0]     request_wdata,
  output logic            acknowledge,
  output logic [31:0]     response_rdata,
  output logic            response_error,

  // Snapshot window
  output logic            snap_read_request,
  output logic [5:0]      snap_read_entry,
  input  logic            snap_read_valid,
  input  logic [127:0]    snap_read_data,

  // Status
  input  logic [1:0]      open,
  input  logic [1:0]      single_request,
  input  logic [1:0][5:0] held_lines,
  input  logic [1:0][3:0] retry_count,
  input  logic [1:0]      commit_pulse,
  input  logic [1:0]      abort_pulse,
  input  logic            poisoned,
  input  logic            inject_used,
  input  logic            drain_inject_used,
  input  logic [3:0]      core_id,

  // Control
  output logic [3:0]      retry_threshold,
  output logic [3:0]      backoff_limit,
  output logic            inject_armed,
  output logic            drain_inject_armed,
  output logic [15:0]     lfsr
);

  // Register word offsets
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_ERROR = 10'h002;
  localparam logic [9:0] WORD_INJECT = 10'h003;
  localparam logic [9:0] WORD_LFSR = 10'h004;
  localparam logic [9:0] WORD_COMMITS0 = 10'h008;
  localparam logic [9:0] WORD_COMMITS1 = 10'h009;
  localparam logic [9:0] WORD_ABORTS0 = 10'h00A;
  localparam logic [9:0] WORD_ABORTS1 = 10'h00B;
  localparam logic [9:0] WORD_RETRIES = 10'h00C;

  logic request_sync;

  // Keep sampling the request through a clk reset, so that an acknowledge held
  // across the reset falls only with the request
  tcu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  typedef enum logic [1:0] {
    REGS_IDLE,
    REGS_WINDOW,
    REGS_ACK
  } regs_state_t;

  regs_state_t state;
  logic        acknowledge_q;
  logic        error_bit;
  logic [15:0] commits [2];
  logic [15:0] aborts [2];
  logic [5:0]  lines_total;
  logic [3:0]  retries0;
  logic [3:0]  retries1;

  assign lines_total = held_lines[0] + held_lines[1];
  assign retries0 = retry_count[0];
  assign retries1 = retry_count[1];

  // Decode the access
  logic        start;
  logic        window;
  logic        write;
  logic        read;
  logic [31:0] read_value;
  logic        mapped;

  assign start = (state == REGS_IDLE) & request_sync;
  assign window = request_addr[9:8] == 2'b10;
  assign write = start & request_write;
  assign read = start & !request_write;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (request_addr)
      WORD_CTRL:     read_value = {24'd0, backoff_limit, retry_threshold};
      WORD_STATUS:   read_value = {22'd0, lines_total, single_request, open};
      WORD_ERROR:    read_value = {31'd0, error_bit};
      WORD_INJECT:   read_value = {30'd0, drain_inject_armed, inject_armed};
      WORD_LFSR:     read_value = {16'd0, lfsr};
      WORD_COMMITS0: read_value = {16'd0, commits[0]};
      WORD_COMMITS1: read_value = {16'd0, commits[1]};
      WORD_ABORTS0:  read_value = {16'd0, aborts[0]};
      WORD_ABORTS1:  read_value = {16'd0, aborts[1]};
      WORD_RETRIES:  read_value = {24'd0, retries1, retries0};
      default:       mapped = window;
    endcase
  end

  // Answer each request once
  // Hold a raised acknowledge and its response through a clk reset until the request falls,
  // because the bridge may already have taken the acknowledge into its synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_read_request <= 1'b0;
      if ((state == REGS_ACK) & acknowledge_q & request_sync) begin
        state <= REGS_ACK;
      end else begin
        state <= REGS_IDLE;
        acknowledge_q <= 1'b0;
        response_rdata <= '0;
        response_error <= 1'b0;
      end
    end else begin
      unique case (state)
        REGS_IDLE: begin
          if (read & window) begin
            state <= REGS_WINDOW;
            snap_read_request <= 1'b1;
          end else if (start) begin
            state <= REGS_ACK;
            acknowledge_q <= 1'b1;
            response_rdata <= read_value;
            response_error <= !mapped;
          end
        end
        REGS_WINDOW: begin
          if (snap_read_valid) begin
            state <= REGS_ACK;
            acknowledge_q <= 1'b1;
            snap_read_request <= 1'b0;
            response_rdata <= snap_read_data[32*request_addr[1:0] +: 32];
            response_error <= 1'b0;
          end
        end
        REGS_ACK: begin
          if (!request_sync) begin
            state <= REGS_IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign acknowledge = acknowledge_q;
  assign snap_read_entry = {request_addr[7:6], request_addr[5:2]};

  // Update control and error registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_threshold <= 4'd4;
      backoff_limit <= 4'd8;
      error_bit <= 1'b0;
      inject_armed <= 1'b0;
      drain_inject_armed <= 1'b0;
    end else begin
      if (write & (request_addr == WORD_CTRL)) begin
        retry_threshold <= request_wdata[3:0];
        backoff_limit <= (request_wdata[7:4] == 4'd0) ? 4'd1 : request_wdata[7:4];
      end
      if (poisoned) begin
        error_bit <= 1'b1;
      end else if (write & (request_addr == WORD_ERROR) & request_wdata[0]) begin
        error_bit <= 1'b0;
      end
      if (write & (request_addr == WORD_INJECT)) begin
        inject_armed <= request_wdata[0];
      end else if (inject_used) begin
        inject_armed <= 1'b0;
      end
      if (write & (request_addr == WORD_INJECT)) begin
        drain_inject_armed <= request_wdata[1];
      end else if (drain_inject_used) begin
        drain_inject_armed <= 1'b0;
      end
    end
  end

  // Seed the backoff LFSR from the core number, so that units leaving a common reset draw different delays.
  // Advance it by x^16 + x^14 + x^13 + x^11 + 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1 ^ {core_id, 12'h000};
    end else if (write & (request_addr == WORD_LFSR) & (request_wdata[15:0] != 16'd0)) begin
      lfsr <= request_wdata[15:0];
    end else begin
      lfsr <= {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
    end
  end

  // Count commits and aborts
  for (genvar thread = 0; thread < 2; thread++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        commits[thread] <= '0;
        aborts[thread] <= '0;
      end else begin
        if (commit_pulse[thread]) begin
          commits[thread] <= commits[thread] + 16'd1;
        end
        if (abort_pulse[thread]) begin
          aborts[thread] <= aborts[thread] + 16'd1;
        end
      end
    end
  end

endmodule
