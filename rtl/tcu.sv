// Transaction checkpoint unit

module tcu
  import tcu_pkg::*;
#(
  parameter int LINES = 32
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // Store port
  input  logic         lsu_st_valid,
  output logic         lsu_st_ready,
  input  logic         lsu_st_thread,
  input  logic [51:0]  lsu_st_addr,
  input  logic [3:0]   lsu_st_size,
  input  logic [127:0] lsu_st_data,
  output logic         lsu_st_done,
  output logic         lsu_st_done_thread,

  // Load port 0
  input  logic         lsu_ld0_valid,
  output logic         lsu_ld0_ready,
  input  logic         lsu_ld0_thread,
  input  logic [5:0]   lsu_ld0_id,
  input  logic [51:0]  lsu_ld0_addr,
  input  logic [3:0]   lsu_ld0_size,
  output logic         lsu_ld0_rsp_valid,
  output logic [5:0]   lsu_ld0_rsp_id,
  output logic         lsu_ld0_rsp_retry,
  output logic [127:0] lsu_ld0_rsp_data,
  output logic [15:0]  lsu_ld0_rsp_hit,

  // Load port 1
  input  logic         lsu_ld1_valid,
  output logic         lsu_ld1_ready,
  input  logic         lsu_ld1_thread,
  input  logic [5:0]   lsu_ld1_id,
  input  logic [51:0]  lsu_ld1_addr,
  input  logic [3:0]   lsu_ld1_size,
  output logic         lsu_ld1_rsp_valid,
  output logic [5:0]   lsu_ld1_rsp_id,
  output logic         lsu_ld1_rsp_retry,
  output logic [127:0] lsu_ld1_rsp_data,
  output logic [15:0]  lsu_ld1_rsp_hit,

  // Snoop port
  input  logic         snp_valid,
  input  logic [44:0]  snp_addr,
  input  logic [1:0]   snp_threads,

  // Register file port
  output logic         rf_rd_req,
  output logic         rf_rd_thread,
  output logic [15:0]  rf_rd_mask,
  input  logic         rf_cap_valid,
  input  logic         rf_cap_thread,
  input  logic [3:0]   rf_cap_pair,
  input  logic [127:0] rf_cap_data,
  output logic         rf_wr_valid,
  output logic         rf_wr_thread,
  output logic [3:0]   rf_wr_pair,
  output logic [127:0] rf_wr_data,

  // L2 port
  output logic         l2_commit_req,
  output logic         l2_commit_thread,
  output logic         l2_commit_cancel,
  input  logic         l2_commit_ack,
  input  logic         l2_commit_done,
  output logic         l2_valid,
  output logic [46:0]  l2_addr,
  output logic [255:0] l2_data,
  output logic [31:0]  l2_be,
  output logic         l2_last,
  output logic         l2_poison,
  input  logic         l2_credit,

  // Completion port
  input  logic         cmp_ev_valid,
  output logic         cmp_ev_ready,
  input  logic [1:0]   cmp_ev_type,
  input  logic         cmp_ev_thread,
  input  logic [15:0]  cmp_ev_mask,
  input  logic         cmp_ev_constrained,
  input  logic [7:0]   cmp_ev_code,
  input  logic [63:0]  cmp_ev_iaddr,
  input  logic [3:0]   cmp_core_id,
  output logic [1:0]   cmp_abort,
  output logic [5:0]   cmp_abort_cause,
  output logic [1:0]   cmp_commit_done,
  output logic [1:0]   cmp_retry,
  output logic [1:0]   cmp_single_thread_req,

  // APB port
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Synchronize the resets
  logic core_rst_n;
  logic apb_rst_n;

  tcu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  tcu_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .sync_rst_n (apb_rst_n)
  );

  // Tie off scan outputs until the chains are stitched
  assign scan_out = '0;

  // Count the begins taken at the event port, and find the abort-taken events there
  logic [1:0]                     begin_taken;
  logic [1:0]                     abort_taken;
  logic [1:0][SEQUENCE_BITS-1:0]  port_sequence;
  logic [1:0][SEQUENCE_BITS-1:0]  handled_sequence;
  logic [1:0][SEQUENCE_BITS-1:0]  open_sequence;
  logic [1:0]                     abortable;

  assign begin_taken[0] = cmp_ev_valid & cmp_ev_ready & (cmp_ev_type == EVENT_BEGIN) & !cmp_ev_thread;
  assign begin_taken[1] = cmp_ev_valid & cmp_ev_ready & (cmp_ev_type == EVENT_BEGIN) & cmp_ev_thread;
  assign abort_taken[0] = cmp_ev_valid & cmp_ev_ready & (cmp_ev_type == EVENT_ABORT_TAKEN) & !cmp_ev_thread;
  assign abort_taken[1] = cmp_ev_valid & cmp_ev_ready & (cmp_ev_type == EVENT_ABORT_TAKEN) & cmp_ev_thread;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_sequence <= '0;
    end else begin
      port_sequence[0] <= port_sequence[0] + SEQUENCE_BITS'(begin_taken[0]);
      port_sequence[1] <= port_sequence[1] + SEQUENCE_BITS'(begin_taken[1]);
    end
  end

  // Stamp each store with the begins taken up to its own cycle, and mark it for
  // dropping while its thread's discard window is open
  logic [SEQUENCE_BITS-1:0] store_stamp;
  logic                     store_discard;
  logic [1:0]               store_window;

  assign store_stamp = port_sequence[lsu_st_thread] + SEQUENCE_BITS'(begin_taken[lsu_st_thread]);
  assign store_discard = store_window[lsu_st_thread];

  // Buffer the store port
  logic                      store_head_valid;
  logic                      store_head_thread;
  logic [PA_BITS-1:0]        store_head_addr;
  logic [3:0]                store_head_size;
  logic [127:0]              store_head_data;
  logic [SEQUENCE_BITS-1:0]  store_head_sequence;
  logic                      store_head_discard;
  logic                      store_tail_valid;
  logic                      store_tail_thread;
  logic [PA_BITS-1:0]        store_tail_addr;
  logic [3:0]                store_tail_size;
  logic [127:0]              store_tail_data;
  logic [SEQUENCE_BITS-1:0]  store_tail_sequence;
  logic                      store_tail_discard;
  logic                      store_pop;

  tcu_skid #(
    .WIDTH (1 + SEQUENCE_BITS + 1 + PA_BITS + 4 + 128)
  ) u_store_skid (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (lsu_st_valid),
    .in_ready   (lsu_st_ready),
    .in_data    ({store_discard, store_stamp, lsu_st_thread, lsu_st_addr, lsu_st_size, lsu_st_data}),
    .head_valid (store_head_valid),
    .head_data  ({store_head_discard, store_head_sequence, store_head_thread, store_head_addr, store_head_size,
                  store_head_data}),
    .tail_valid (store_tail_valid),
    .tail_data  ({store_tail_discard, store_tail_sequence, store_tail_thread, store_tail_addr, store_tail_size,
                  store_tail_data}),
    .pop        (store_pop)
  );

  // Buffer the load ports, never held
  logic [1:0]               load_head_valid;
  logic [1:0]               load_head_thread;
  logic [1:0][5:0]          load_head_id;
  logic [1:0][PA_BITS-1:0]  load_head_addr;
  logic [1:0][3:0]          load_head_size;

  tcu_skid #(
    .WIDTH (1 + 6 + PA_BITS + 4),
    .HOLD  (1'b0)
  ) u_load0_skid (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (lsu_ld0_valid),
    .in_ready   (lsu_ld0_ready),
    .in_data    ({lsu_ld0_thread, lsu_ld0_id, lsu_ld0_addr, lsu_ld0_size}),
    .head_valid (load_head_valid[0]),
    .head_data  ({load_head_thread[0], load_head_id[0], load_head_addr[0], load_head_size[0]}),
    .tail_valid (),
    .tail_data  (),
    .pop        (1'b1)
  );

  tcu_skid #(
    .WIDTH (1 + 6 + PA_BITS + 4),
    .HOLD  (1'b0)
  ) u_load1_skid (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (lsu_ld1_valid),
    .in_ready   (lsu_ld1_ready),
    .in_data    ({lsu_ld1_thread, lsu_ld1_id, lsu_ld1_addr, lsu_ld1_size}),
    .head_valid (load_head_valid[1]),
    .head_data  ({load_head_thread[1], load_head_id[1], load_head_addr[1], load_head_size[1]}),
    .tail_valid (),
    .tail_data  (),
    .pop        (1'b1)
  );

  // Buffer the completion events
  logic        event_valid;
  logic [1:0]  event_type;
  logic        event_thread;
  logic [15:0] event_mask;
  logic        event_constrained;
  logic [7:0]  event_code;
  logic [63:0] event_iaddr;
  logic        event_pop;

  tcu_skid #(
    .WIDTH (2 + 1 + 16 + 1 + 8 + 64)
  ) u_event_skid (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (cmp_ev_valid),
    .in_ready   (cmp_ev_ready),
    .in_data    ({cmp_ev_type, cmp_ev_thread, cmp_ev_mask, cmp_ev_constrained, cmp_ev_code, cmp_ev_iaddr}),
    .head_valid (event_valid),
    .head_data  ({event_type, event_thread, event_mask, event_constrained, event_code, event_iaddr}),
    .tail_valid (),
    .tail_data  (),
    .pop        (event_pop)
  );

  // Land the snoop, ignored in reset
  logic                      snoop_valid;
  logic [LINE_ADDR_BITS-1:0] snoop_line_addr;
  logic [1:0]                snoop_threads;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= snp_valid;
    end
  end

  always_ff @(posedge clk) begin
    snoop_line_addr <= snp_addr;
    snoop_threads <= snp_threads;
  end

  // Land the core number
  logic [3:0] core_id;

  always_ff @(posedge clk) begin
    core_id <= cmp_core_id;
  end

  // Tags
  logic [LINES-1:0]                      store_hit_lines;
  logic [LINES-1:0]                      free_line;
  logic                                  any_free;
  logic                                  alloc_valid;
  logic [LINES-1:0]                      alloc_lines;
  logic                                  tag_write_valid;
  logic [LINES-1:0]                      tag_write_lines;
  logic [15:0]                           tag_write_doublewords;
  logic [15:0]                           tag_write_parity;
  logic [1:0][LINES-1:0]                 load_hit_lines;
  logic [1:0][LINES-1:0]                 load_committed_lines;
  logic [1:0]                            committed;
  logic [1:0]                            snoop_tag_hit;
  logic [1:0]                            clear_threads;
  logic [LINES-1:0]                      allocated;
  logic [LINES-1:0]                      line_thread;
  logic [LINES-1:0][LINE_ADDR_BITS-1:0]  tags;
  logic [LINES-1:0][15:0]                tag_written;
  logic [LINES-1:0][15:0]                tag_parity;
  logic [1:0][5:0]                       held_lines;

  tcu_tags #(
    .LINES (LINES)
  ) u_tags (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .store_line_addr       (store_head_addr[PA_BITS-1:7]),
    .store_thread          (store_head_thread),
    .store_hit_lines       (store_hit_lines),
    .free_line             (free_line),
    .any_free              (any_free),
    .alloc_valid           (alloc_valid),
    .alloc_lines           (alloc_lines),
    .write_valid           (tag_write_valid),
    .write_lines           (tag_write_lines),
    .write_doublewords     (tag_write_doublewords),
    .write_parity          (tag_write_parity),
    .load0_line_addr       (load_head_addr[0][PA_BITS-1:7]),
    .load0_thread          (load_head_thread[0]),
    .load0_hit_lines       (load_hit_lines[0]),
    .load0_committed_lines (load_committed_lines[0]),
    .load1_line_addr       (load_head_addr[1][PA_BITS-1:7]),
    .load1_thread          (load_head_thread[1]),
    .load1_hit_lines       (load_hit_lines[1]),
    .load1_committed_lines (load_committed_lines[1]),
    .snoop_line_addr       (snoop_line_addr),
    .snoop_hit             (snoop_tag_hit),
    .clear_threads         (clear_threads),
    .committed             (committed),
    .allocated             (allocated),
    .line_thread           (line_thread),
    .tags                  (tags),
    .written               (tag_written),
    .parity                (tag_parity),
    .held_lines            (held_lines)
  );

  // Macro read data
  logic [3:0][63:0]  bank_read_data;
  logic [3*46-1:0]   mask_read_data;

  // Store pipe
  logic [1:0]          store_enable;
  logic [1:0]          abort_now;
  logic [1:0]          overflow;
  logic [1:0]          store_pipe_busy;
  logic                store_read_request;
  logic [3:0]          store_read_banks;
  logic [6:0]          store_read_entry;
  logic                store_read_grant;
  logic [3:0]          bank_write_enable;
  logic [6:0]          bank_write_address;
  logic [3:0][63:0]    bank_write_data;
  logic                mask_write_enable;
  logic [4:0]          mask_write_address;
  logic [3*46-1:0]     mask_write_data;
  logic [3*46-1:0]     mask_write_mask;
  logic [3:0][1:0]          parity_error;
  logic [3:0][PA_BITS-1:0]  parity_address;
  logic                inject_armed;
  logic                inject_used;
  logic                drain_inject_armed;
  logic                drain_inject_used;

  tcu_store_pipe #(
    .LINES (LINES)
  ) u_store_pipe (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .head_valid         (store_head_valid),
    .head_thread        (store_head_thread),
    .head_addr          (store_head_addr),
    .head_size          (store_head_size),
    .head_data          (store_head_data),
    .head_sequence      (store_head_sequence),
    .head_discard       (store_head_discard),
    .head_pop           (store_pop),
    .store_enable       (store_enable),
    .handled_sequence   (handled_sequence),
    .open_sequence      (open_sequence),
    .abort_now          (abort_now),
    .overflow           (overflow),
    .pipe_busy          (store_pipe_busy),
    .hit_lines          (store_hit_lines),
    .free_line          (free_line),
    .any_free           (any_free),
    .alloc_valid        (alloc_valid),
    .alloc_lines        (alloc_lines),
    .tag_written        (tag_written),
    .tag_parity         (tag_parity),
    .write_valid        (tag_write_valid),
    .write_lines        (tag_write_lines),
    .write_doublewords  (tag_write_doublewords),
    .write_parity       (tag_write_parity),
    .read_request       (store_read_request),
    .read_banks         (store_read_banks),
    .read_entry         (store_read_entry),
    .read_grant         (store_read_grant),
    .bank_read_data     (bank_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .mask_write_enable  (mask_write_enable),
    .mask_write_address (mask_write_address),
    .mask_write_data    (mask_write_data),
    .mask_write_mask    (mask_write_mask),
    .parity_error       (parity_error[2]),
    .parity_address     (parity_address[2]),
    .inject_armed       (inject_armed),
    .inject_used        (inject_used),
    .lsu_st_done        (lsu_st_done),
    .lsu_st_done_thread (lsu_st_done_thread)
  );

  // Load pipes
  logic [1:0]        load_read_request;
  logic [1:0][6:0]   load_read_need;
  logic [1:0][6:0]   load_read_entry;
  logic [1:0][4:0]   load_mask_entry;
  logic [1:0]        load_urgent;
  logic [1:0]        load_read_grant;

  tcu_load_pipe #(
    .LINES (LINES)
  ) u_load_pipe0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .head_valid      (load_head_valid[0]),
    .head_thread     (load_head_thread[0]),
    .head_id         (load_head_id[0]),
    .head_addr       (load_head_addr[0]),
    .head_size       (load_head_size[0]),
    .hit_lines       (load_hit_lines[0]),
    .committed_lines (load_committed_lines[0]),
    .tag_written     (tag_written),
    .tag_parity      (tag_parity),
    .read_request    (load_read_request[0]),
    .read_need       (load_read_need[0]),
    .read_entry      (load_read_entry[0]),
    .mask_entry      (load_mask_entry[0]),
    .urgent          (load_urgent[0]),
    .read_grant      (load_read_grant[0]),
    .bank_read_data  (bank_read_data),
    .mask_read_data  (mask_read_data),
    .parity_error    (parity_error[0]),
    .parity_address  (parity_address[0]),
    .rsp_valid       (lsu_ld0_rsp_valid),
    .rsp_id          (lsu_ld0_rsp_id),
    .rsp_retry       (lsu_ld0_rsp_retry),
    .rsp_data        (lsu_ld0_rsp_data),
    .rsp_hit         (lsu_ld0_rsp_hit)
  );

  tcu_load_pipe #(
    .LINES (LINES)
  ) u_load_pipe1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .head_valid      (load_head_valid[1]),
    .head_thread     (load_head_thread[1]),
    .head_id         (load_head_id[1]),
    .head_addr       (load_head_addr[1]),
    .head_size       (load_head_size[1]),
    .hit_lines       (load_hit_lines[1]),
    .committed_lines (load_committed_lines[1]),
    .tag_written     (tag_written),
    .tag_parity      (tag_parity),
    .read_request    (load_read_request[1]),
    .read_need       (load_read_need[1]),
    .read_entry      (load_read_entry[1]),
    .mask_entry      (load_mask_entry[1]),
    .urgent          (load_urgent[1]),
    .read_grant      (load_read_grant[1]),
    .bank_read_data  (bank_read_data),
    .mask_read_data  (mask_read_data),
    .parity_error    (parity_error[1]),
    .parity_address  (parity_address[1]),
    .rsp_valid       (lsu_ld1_rsp_valid),
    .rsp_id          (lsu_ld1_rsp_id),
    .rsp_retry       (lsu_ld1_rsp_retry),
    .rsp_data        (lsu_ld1_rsp_data),
    .rsp_hit         (lsu_ld1_rsp_hit)
  );

  // Commit engine
  logic [1:0]  flush_ready;
  logic [1:0]  commit_start;
  logic        commit_busy;
  logic        commit_point;
  logic        drain_end;
  logic        commit_complete;
  logic        commit_thread;
  logic        drain_request;
  logic [6:0]  drain_entry;
  logic [4:0]  drain_mask_entry;
  logic        verify_request;
  logic [3:0]  verify_banks;
  logic [6:0]  verify_entry;
  logic        verify_grant;
  logic        poisoned;

  tcu_drain #(
    .LINES (LINES)
  ) u_drain (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .flush_ready      (flush_ready),
    .abort_now        (abort_now),
    .commit_start     (commit_start),
    .busy             (commit_busy),
    .commit_point     (commit_point),
    .drain_end        (drain_end),
    .commit_complete  (commit_complete),
    .thread           (commit_thread),
    .allocated        (allocated),
    .line_thread      (line_thread),
    .tags             (tags),
    .tag_written      (tag_written),
    .tag_parity       (tag_parity),
    .drain_request    (drain_request),
    .drain_entry      (drain_entry),
    .drain_mask_entry (drain_mask_entry),
    .verify_request   (verify_request),
    .verify_banks     (verify_banks),
    .verify_entry     (verify_entry),
    .verify_grant     (verify_grant),
    .bank_read_data   (bank_read_data),
    .mask_read_data   (mask_read_data),
    .parity_error     (parity_error[3]),
    .parity_address   (parity_address[3]),
    .poisoned         (poisoned),
    .drain_inject_armed (drain_inject_armed),
    .drain_inject_used  (drain_inject_used),
    .l2_commit_ack    (l2_commit_ack),
    .l2_commit_done   (l2_commit_done),
    .l2_credit        (l2_credit),
    .l2_commit_req    (l2_commit_req),
    .l2_commit_thread (l2_commit_thread),
    .l2_commit_cancel (l2_commit_cancel),
    .l2_valid         (l2_valid),
    .l2_addr          (l2_addr),
    .l2_data          (l2_data),
    .l2_be            (l2_be),
    .l2_last          (l2_last),
    .l2_poison        (l2_poison)
  );

  // Read port arbiter
  logic [3:0]       bank_read_enable;
  logic [3:0][6:0]  bank_read_address;
  logic [2:0]       mask_read_enable;
  logic [2:0][4:0]  mask_read_address;

  tcu_bank_arbiter u_bank_arbiter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .drain_request     (drain_request),
    .drain_entry       (drain_entry),
    .drain_mask_entry  (drain_mask_entry),
    .store_request     (store_read_request),
    .store_banks       (store_read_banks),
    .store_entry       (store_read_entry),
    .store_grant       (store_read_grant),
    .verify_request    (verify_request),
    .verify_banks      (verify_banks),
    .verify_entry      (verify_entry),
    .verify_grant      (verify_grant),
    .load_request      (load_read_request),
    .load_need         (load_read_need),
    .load_entry        (load_read_entry),
    .load_mask_entry   (load_mask_entry),
    .load_urgent       (load_urgent),
    .load_grant        (load_read_grant),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .mask_read_enable  (mask_read_enable),
    .mask_read_address (mask_read_address)
  );

  // Data banks
  tcu_rf2p_128x64 u_data_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[0]),
    .write_mask    ({64{1'b1}})
  );

  tcu_rf2p_128x64 u_data_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[1]),
    .write_mask    ({64{1'b1}})
  );

  tcu_rf2p_128x64 u_data_bank2 (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[2]),
    .write_mask    ({64{1'b1}})
  );

  tcu_rf2p_128x64 u_data_bank3 (
    .clk           (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[3]),
    .write_mask    ({64{1'b1}})
  );

  // Byte mask macros
  tcu_rf2p_32x46 u_mask_ram0 (
    .clk           (clk),
    .read_enable   (mask_read_enable[0]),
    .read_address  (mask_read_address[0]),
    .read_data     (mask_read_data[0 +: 46]),
    .write_enable  (mask_write_enable),
    .write_address (mask_write_address),
    .write_data    (mask_write_data[0 +: 46]),
    .write_mask    (mask_write_mask[0 +: 46])
  );

  tcu_rf2p_32x46 u_mask_ram1 (
    .clk           (clk),
    .read_enable   (mask_read_enable[1]),
    .read_address  (mask_read_address[1]),
    .read_data     (mask_read_data[46 +: 46]),
    .write_enable  (mask_write_enable),
    .write_address (mask_write_address),
    .write_data    (mask_write_data[46 +: 46]),
    .write_mask    (mask_write_mask[46 +: 46])
  );

  tcu_rf2p_32x46 u_mask_ram2 (
    .clk           (clk),
    .read_enable   (mask_read_enable[2]),
    .read_address  (mask_read_address[2]),
    .read_data     (mask_read_data[92 +: 46]),
    .write_enable  (mask_write_enable),
    .write_address (mask_write_address),
    .write_data    (mask_write_data[92 +: 46]),
    .write_mask    (mask_write_mask[92 +: 46])
  );

  // Find buffered stores of each thread's current transaction, leaving out those marked for dropping
  logic head_kept;
  logic tail_kept;
  logic head_current;
  logic tail_current;
  logic head_snooped;
  logic tail_snooped;

  assign head_kept = store_head_valid & !store_head_discard;
  assign tail_kept = store_tail_valid & !store_tail_discard;
  assign head_current = head_kept
                        & store_current(store_head_sequence, open_sequence[store_head_thread],
                                        handled_sequence[store_head_thread]);
  assign tail_current = tail_kept
                        & store_current(store_tail_sequence, open_sequence[store_tail_thread],
                                        handled_sequence[store_tail_thread]);

  // Snoop stores behind a waiting begin too, while the thread can abort
  assign head_snooped = head_current
                        | (head_kept & abortable[store_head_thread]
                           & store_later(store_head_sequence, handled_sequence[store_head_thread]));
  assign tail_snooped = tail_current
                        | (tail_kept & abortable[store_tail_thread]
                           & store_later(store_tail_sequence, handled_sequence[store_tail_thread]));

  // Match snoops against stores not yet in the tags
  logic [1:0] snoop_store_hit;
  logic [1:0] snoop_hit;
  logic       snoop_head_match;
  logic       snoop_tail_match;

  assign snoop_head_match = head_snooped & (store_head_addr[PA_BITS-1:7] == snoop_line_addr);
  assign snoop_tail_match = tail_snooped & (store_tail_addr[PA_BITS-1:7] == snoop_line_addr);
  assign snoop_store_hit[0] = (snoop_head_match & !store_head_thread) | (snoop_tail_match & !store_tail_thread);
  assign snoop_store_hit[1] = (snoop_head_match & store_head_thread) | (snoop_tail_match & store_tail_thread);
  assign snoop_hit = {2{snoop_valid}} & snoop_threads & (snoop_tag_hit | snoop_store_hit);

  // Summarize stores and lines per thread
  logic [1:0] store_busy;
  logic [1:0] holds_lines;

  assign store_busy[0] = store_pipe_busy[0] | (head_current & !store_head_thread) | (tail_current & !store_tail_thread);
  assign store_busy[1] = store_pipe_busy[1] | (head_current & store_head_thread) | (tail_current & store_tail_thread);
  assign holds_lines[0] = |(allocated & ~line_thread);
  assign holds_lines[1] = |(allocated & line_thread);

  // Snapshot
  logic                  capture_start;
  logic                  capture_thread;
  logic [15:0]           capture_mask;
  logic [1:0]            capture_pending;
  logic [1:0]            restore_request;
  logic [1:0][4:0][63:0] record;
  logic [1:0][15:0]      save_mask;
  logic [1:0]            restore_done;
  logic                  snap_apb_request;
  logic [5:0]            snap_apb_entry;
  logic                  snap_apb_valid;
  logic [127:0]          snap_apb_data;
  logic                  snap_read_enable;
  logic [5:0]            snap_read_address;
  logic [1:0][63:0]      snap_read_data;
  logic                  snap_write_enable;
  logic [5:0]            snap_write_address;
  logic [1:0][63:0]      snap_write_data;

  tcu_snapshot u_snapshot (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .rf_cap_valid       (rf_cap_valid),
    .rf_cap_thread      (rf_cap_thread),
    .rf_cap_pair        (rf_cap_pair),
    .rf_cap_data        (rf_cap_data),
    .capture_start      (capture_start),
    .capture_thread     (capture_thread),
    .capture_mask       (capture_mask),
    .capture_pending    (capture_pending),
    .restore_request    (restore_request),
    .record             (record),
    .save_mask          (save_mask),
    .restore_done       (restore_done),
    .apb_read_request   (snap_apb_request),
    .apb_read_entry     (snap_apb_entry),
    .apb_read_valid     (snap_apb_valid),
    .apb_read_data      (snap_apb_data),
    .snap_read_enable   (snap_read_enable),
    .snap_read_address  (snap_read_address),
    .snap_read_data     (snap_read_data),
    .snap_write_enable  (snap_write_enable),
    .snap_write_address (snap_write_address),
    .snap_write_data    (snap_write_data),
    .rf_wr_valid        (rf_wr_valid),
    .rf_wr_thread       (rf_wr_thread),
    .rf_wr_pair         (rf_wr_pair),
    .rf_wr_data         (rf_wr_data)
  );

  tcu_rf2p_64x64 u_snap_ram0 (
    .clk           (clk),
    .read_enable   (snap_read_enable),
    .read_address  (snap_read_address),
    .read_data     (snap_read_data[0]),
    .write_enable  (snap_write_enable),
    .write_address (snap_write_address),
    .write_data    (snap_write_data[0]),
    .write_mask    ({64{1'b1}})
  );

  tcu_rf2p_64x64 u_snap_ram1 (
    .clk           (clk),
    .read_enable   (snap_read_enable),
    .read_address  (snap_read_address),
    .read_data     (snap_read_data[1]),
    .write_enable  (snap_write_enable),
    .write_address (snap_write_address),
    .write_data    (snap_write_data[1]),
    .write_mask    ({64{1'b1}})
  );

  // Abort controller
  logic [15:0]     lfsr;
  logic [3:0]      retry_threshold;
  logic [3:0]      backoff_limit;
  logic [1:0]      thread_open;
  logic [1:0][3:0] retry_count;

  tcu_abort_ctl u_abort_ctl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .ev_valid              (event_valid),
    .ev_type               (event_type),
    .ev_thread             (event_thread),
    .ev_mask               (event_mask),
    .ev_constrained        (event_constrained),
    .ev_code               (event_code),
    .ev_iaddr              (event_iaddr),
    .ev_pop                (event_pop),
    .port_abort_taken      (abort_taken),
    .snoop_hit             (snoop_hit),
    .snoop_line_addr       (snoop_line_addr),
    .overflow              (overflow),
    .overflow_line_addr    (store_head_addr[PA_BITS-1:7]),
    .parity_error          (parity_error),
    .parity_address        (parity_address),
    .store_busy            (store_busy),
    .holds_lines           (holds_lines),
    .held_lines            (held_lines),
    .commit_busy           (commit_busy),
    .commit_start          (commit_start),
    .commit_point          (commit_point),
    .drain_end             (drain_end),
    .commit_complete       (commit_complete),
    .commit_thread         (commit_thread),
    .flush_ready           (flush_ready),
    .capture_pending       (capture_pending),
    .restore_done          (restore_done),
    .capture_start         (capture_start),
    .capture_thread        (capture_thread),
    .capture_mask          (capture_mask),
    .restore_request       (restore_request),
    .record                (record),
    .save_mask             (save_mask),
    .lfsr                  (lfsr),
    .retry_threshold       (retry_threshold),
    .backoff_limit         (backoff_limit),
    .abort_now             (abort_now),
    .store_enable          (store_enable),
    .clear_threads         (clear_threads),
    .store_window          (store_window),
    .handled_sequence      (handled_sequence),
    .open_sequence         (open_sequence),
    .abortable             (abortable),
    .open                  (thread_open),
    .committed             (committed),
    .retry_count           (retry_count),
    .cmp_abort             (cmp_abort),
    .cmp_abort_cause       (cmp_abort_cause),
    .cmp_commit_done       (cmp_commit_done),
    .cmp_retry             (cmp_retry),
    .cmp_single_thread_req (cmp_single_thread_req),
    .rf_rd_req             (rf_rd_req),
    .rf_rd_thread          (rf_rd_thread),
    .rf_rd_mask            (rf_rd_mask)
  );

  // APB bridge and registers
  logic        apb_request;
  logic        apb_request_write;
  logic [9:0]  apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic        apb_acknowledge;
  logic [31:0] apb_response_rdata;
  logic        apb_response_error;

  tcu_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (apb_request),
    .request_write  (apb_request_write),
    .request_addr   (apb_request_addr),
    .request_wdata  (apb_request_wdata),
    .acknowledge    (apb_acknowledge),
    .response_rdata (apb_response_rdata),
    .response_error (apb_response_error)
  );

  tcu_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (apb_request),
    .request_write     (apb_request_write),
    .request_addr      (apb_request_addr),
    .request_wdata     (apb_request_wdata),
    .acknowledge       (apb_acknowledge),
    .response_rdata    (apb_response_rdata),
    .response_error    (apb_response_error),
    .snap_read_request (snap_apb_request),
    .snap_read_entry   (snap_apb_entry),
    .snap_read_valid   (snap_apb_valid),
    .snap_read_data    (snap_apb_data),
    .open              (thread_open),
    .single_request    (cmp_single_thread_req),
    .held_lines        (held_lines),
    .retry_count       (retry_count),
    .commit_pulse      (cmp_commit_done),
    .abort_pulse       (cmp_abort),
    .poisoned          (poisoned),
    .inject_used       (inject_used),
    .drain_inject_used (drain_inject_used),
    .retry_threshold   (retry_threshold),
    .backoff_limit     (backoff_limit),
    .inject_armed      (inject_armed),
    .drain_inject_armed (drain_inject_armed),
    .core_id           (core_id),
    .lfsr              (lfsr)
  );

endmodule
