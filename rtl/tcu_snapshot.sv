// Register snapshot, diagnostic record and restore

module tcu_snapshot (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Register file capture port
  input  logic                  rf_cap_valid,
  input  logic                  rf_cap_thread,
  input  logic [3:0]            rf_cap_pair,
  input  logic [127:0]          rf_cap_data,

  // Capture tracking
  input  logic                  capture_start,
  input  logic                  capture_thread,
  input  logic [15:0]           capture_mask,
  output logic [1:0]            capture_pending,

  // Record and restore
  input  logic [1:0]            restore_request,
  input  logic [1:0][4:0][63:0] record,
  input  logic [1:0][15:0]      save_mask,
  output logic [1:0]            restore_done,

  // APB window read
  input  logic                  apb_read_request,
  input  logic [5:0]            apb_read_entry,
  output logic                  apb_read_valid,
  output logic [127:0]          apb_read_data,

  // Snapshot macros
  output logic                  snap_read_enable,
  output logic [5:0]            snap_read_address,
  input  logic [1:0][63:0]      snap_read_data,
  output logic                  snap_write_enable,
  output logic [5:0]            snap_write_address,
  output logic [1:0][63:0]      snap_write_data,

  // Register file restore port
  output logic                  rf_wr_valid,
  output logic                  rf_wr_thread,
  output logic [3:0]            rf_wr_pair,
  output logic [127:0]          rf_wr_data
);

  // Land the capture port
  logic         capture_valid;
  logic         capture_pair_thread;
  logic [3:0]   capture_pair;
  logic [127:0] capture_data;
  logic         capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rf_cap_valid;
    end
  end

  tcu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (rf_cap_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_pair_thread <= rf_cap_thread;
    capture_pair <= rf_cap_pair;
    capture_data <= rf_cap_data;
  end

  // Track pairs still to arrive
  logic [1:0][15:0] pending;

  for (genvar thread = 0; thread < 2; thread++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[thread] <= '0;
      end else if (capture_start & (capture_thread == 1'(thread))) begin
        pending[thread] <= capture_mask;
      end else if (capture_valid & (capture_pair_thread == 1'(thread))) begin
        pending[thread] <= pending[thread] & ~(16'd1 << capture_pair);
      end
    end

    assign capture_pending[thread] = |pending[thread];
  end

  // Record and restore engine
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_RECORD,
    ENGINE_WAIT,
    ENGINE_RESTORE
  } engine_state_t;

  engine_state_t state;
  logic          served;
  logic [3:0]    entry;
  logic [15:0]   remaining;
  logic [15:0]   remaining_first;
  logic          record_write;
  logic          restore_read;
  logic [3:0]    restore_pair;

  assign record_write = (state == ENGINE_RECORD) & !capture_valid;
  assign restore_read = (state == ENGINE_RESTORE) & |remaining;

  // Pick the lowest pair to restore
  always_comb begin
    logic [15:0] prefix;
    prefix = remaining;
    for (int level = 0; level < 4; level++) begin
      prefix = prefix | (prefix << (1 << level));
    end
    remaining_first = remaining & ~(prefix << 1);
  end

  always_comb begin
    restore_pair = '0;
    for (int pair = 0; pair < 16; pair++) begin
      if (remaining_first[pair]) begin
        restore_pair = restore_pair | 4'(pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
      served <= 1'b0;
      entry <= '0;
      remaining <= '0;
    end else begin
      case (state)
        ENGINE_IDLE: begin
          if (|restore_request) begin
            state <= ENGINE_RECORD;
            served <= !restore_request[0];
            entry <= '0;
          end
        end
        ENGINE_RECORD: begin
          if (record_write) begin
            entry <= entry + 4'd1;
            if (entry == 4'd15) begin
              state <= ENGINE_WAIT;
            end
          end
        end
        ENGINE_WAIT: begin
          if (!capture_pending[served]) begin
            state <= ENGINE_RESTORE;
            remaining <= save_mask[served];
          end
        end
        ENGINE_RESTORE: begin
          if (restore_read) begin
            remaining <= remaining & ~remaining_first;
          end else begin
            state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  assign restore_done[0] = (state == ENGINE_RESTORE) & !restore_read & !served;
  assign restore_done[1] = (state == ENGINE_RESTORE) & !restore_read & served;

  // Select record doublewords 2k and 2k+1
  logic [4:0][63:0] served_record;
  logic [1:0][63:0] record_words;

  assign served_record = served ? record[1] : record[0];

  assign record_words[0] = (entry == 4'd0) ? served_record[0]
                         : (entry == 4'd1) ? served_record[2]
                         : (entry == 4'd2) ? served_record[4]
                         : 64'd0;
  assign record_words[1] = (entry == 4'd0) ? served_record[1]
                         : (entry == 4'd1) ? served_record[3]
                         : 64'd0;

  // Share the write port, capture first
  assign snap_write_enable = capture_valid | record_write;
  assign snap_write_address = capture_valid ? {capture_pair_thread, 1'b0, capture_pair} : {served, 1'b1, entry};
  assign snap_write_data = capture_valid ? capture_data : record_words;

  // Share the read port, restore first
  logic apb_grant;

  assign apb_grant = apb_read_request & !restore_read & !apb_read_valid;
  assign snap_read_enable = restore_read | apb_grant;
  assign snap_read_address = restore_read ? {served, 1'b0, restore_pair} : apb_read_entry;
  assign apb_read_data = snap_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_read_valid <= 1'b0;
    end else begin
      apb_read_valid <= apb_grant;
    end
  end

  // Send restored pairs to the register file
  logic       read_valid;
  logic       read_thread;
  logic [3:0] read_pair;
  logic       restore_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= restore_read;
    end
  end

  always_ff @(posedge clk) begin
    if (restore_read) begin
      read_thread <= served;
      read_pair <= restore_pair;
    end
  end

  tcu_clock_gate u_restore_gate (
    .clk       (clk),
    .enable    (read_valid | rf_wr_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (restore_clk)
  );

  always_ff @(posedge restore_clk) begin
    if (rst_n & read_valid) begin
      rf_wr_valid <= 1'b1;
      rf_wr_thread <= read_thread;
      rf_wr_pair <= read_pair;
      rf_wr_data <= snap_read_data;
    end else begin
      rf_wr_valid <= 1'b0;
      rf_wr_thread <= 1'b0;
      rf_wr_pair <= '0;
      rf_wr_data <= '0;
    end
  end

endmodule
