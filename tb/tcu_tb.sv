// TCU top-level testbench
`timescale 1ns/1ps

module tcu_tb;
  import tcu_tb_pkg::*;

  // clocks, resets and test
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  // store port
  logic lsu_st_valid = 1'b0;
  wire lsu_st_ready;
  logic lsu_st_thread = 1'b0;
  logic [51:0] lsu_st_addr = '0;
  logic [3:0] lsu_st_size = '0;
  logic [127:0] lsu_st_data = '0;
  wire lsu_st_done;
  wire lsu_st_done_thread;

  // load ports
  logic [1:0] ld_valid = '0;
  logic [1:0] ld_thread = '0;
  logic [5:0] ld_id [2] = '{default: '0};
  logic [51:0] ld_addr [2] = '{default: '0};
  logic [3:0] ld_size [2] = '{default: '0};
  wire [1:0] ld_ready;
  wire [1:0] rsp_valid;
  wire [1:0] rsp_retry;
  wire [5:0] rsp_id [2];
  wire [127:0] rsp_data [2];
  wire [15:0] rsp_hit [2];

  // snoop port
  logic snp_valid = 1'b0;
  logic [44:0] snp_addr = '0;
  logic [1:0] snp_threads = '0;

  // register file port
  wire rf_rd_req;
  wire rf_rd_thread;
  wire [15:0] rf_rd_mask;
  logic rf_cap_valid = 1'b0;
  logic rf_cap_thread = 1'b0;
  logic [3:0] rf_cap_pair = '0;
  logic [127:0] rf_cap_data = '0;
  wire rf_wr_valid;
  wire rf_wr_thread;
  wire [3:0] rf_wr_pair;
  wire [127:0] rf_wr_data;

  // L2 port
  wire l2_commit_req;
  wire l2_commit_thread;
  wire l2_commit_cancel;
  logic l2_commit_ack = 1'b0;
  logic l2_commit_done = 1'b0;
  wire l2_valid;
  wire [46:0] l2_addr;
  wire [255:0] l2_data;
  wire [31:0] l2_be;
  wire l2_last;
  wire l2_poison;
  logic l2_credit = 1'b0;

  // completion port
  logic cmp_ev_valid = 1'b0;
  wire cmp_ev_ready;
  logic [1:0] cmp_ev_type = '0;
  logic cmp_ev_thread = 1'b0;
  logic [15:0] cmp_ev_mask = '0;
  logic cmp_ev_constrained = 1'b0;
  logic [7:0] cmp_ev_code = '0;
  logic [63:0] cmp_ev_iaddr = '0;
  logic [3:0] cmp_core_id = 4'h6;
  wire [1:0] cmp_abort;
  wire [5:0] cmp_abort_cause;
  wire [1:0] cmp_commit_done;
  wire [1:0] cmp_retry;
  wire [1:0] cmp_single_thread_req;

  // APB port
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  tcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lsu_st_valid(lsu_st_valid),
    .lsu_st_ready(lsu_st_ready),
    .lsu_st_thread(lsu_st_thread),
    .lsu_st_addr(lsu_st_addr),
    .lsu_st_size(lsu_st_size),
    .lsu_st_data(lsu_st_data),
    .lsu_st_done(lsu_st_done),
    .lsu_st_done_thread(lsu_st_done_thread),
    .lsu_ld0_valid(ld_valid[0]),
    .lsu_ld0_ready(ld_ready[0]),
    .lsu_ld0_thread(ld_thread[0]),
    .lsu_ld0_id(ld_id[0]),
    .lsu_ld0_addr(ld_addr[0]),
    .lsu_ld0_size(ld_size[0]),
    .lsu_ld0_rsp_valid(rsp_valid[0]),
    .lsu_ld0_rsp_id(rsp_id[0]),
    .lsu_ld0_rsp_retry(rsp_retry[0]),
    .lsu_ld0_rsp_data(rsp_data[0]),
    .lsu_ld0_rsp_hit(rsp_hit[0]),
    .lsu_ld1_valid(ld_valid[1]),
    .lsu_ld1_ready(ld_ready[1]),
    .lsu_ld1_thread(ld_thread[1]),
    .lsu_ld1_id(ld_id[1]),
    .lsu_ld1_addr(ld_addr[1]),
    .lsu_ld1_size(ld_size[1]),
    .lsu_ld1_rsp_valid(rsp_valid[1]),
    .lsu_ld1_rsp_id(rsp_id[1]),
    .lsu_ld1_rsp_retry(rsp_retry[1]),
    .lsu_ld1_rsp_data(rsp_data[1]),
    .lsu_ld1_rsp_hit(rsp_hit[1]),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .snp_threads(snp_threads),
    .rf_rd_req(rf_rd_req),
    .rf_rd_thread(rf_rd_thread),
    .rf_rd_mask(rf_rd_mask),
    .rf_cap_valid(rf_cap_valid),
    .rf_cap_thread(rf_cap_thread),
    .rf_cap_pair(rf_cap_pair),
    .rf_cap_data(rf_cap_data),
    .rf_wr_valid(rf_wr_valid),
    .rf_wr_thread(rf_wr_thread),
    .rf_wr_pair(rf_wr_pair),
    .rf_wr_data(rf_wr_data),
    .l2_commit_req(l2_commit_req),
    .l2_commit_thread(l2_commit_thread),
    .l2_commit_cancel(l2_commit_cancel),
    .l2_commit_ack(l2_commit_ack),
    .l2_commit_done(l2_commit_done),
    .l2_valid(l2_valid),
    .l2_addr(l2_addr),
    .l2_data(l2_data),
    .l2_be(l2_be),
    .l2_last(l2_last),
    .l2_poison(l2_poison),
    .l2_credit(l2_credit),
    .cmp_ev_valid(cmp_ev_valid),
    .cmp_ev_ready(cmp_ev_ready),
    .cmp_ev_type(cmp_ev_type),
    .cmp_ev_thread(cmp_ev_thread),
    .cmp_ev_mask(cmp_ev_mask),
    .cmp_ev_constrained(cmp_ev_constrained),
    .cmp_ev_code(cmp_ev_code),
    .cmp_ev_iaddr(cmp_ev_iaddr),
    .cmp_core_id(cmp_core_id),
    .cmp_abort(cmp_abort),
    .cmp_abort_cause(cmp_abort_cause),
    .cmp_commit_done(cmp_commit_done),
    .cmp_retry(cmp_retry),
    .cmp_single_thread_req(cmp_single_thread_req),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // run control
  string run_name = "workload";
  longint cycle = 0;
  longint cycle_limit = 60000;
  bit trace = 1'b0;
  event tick;
  real period = 1.25;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, run %s)", reason, cycle, run_name);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void say(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Drop both resets before the first clock edge, so that flops with an asynchronous reset
  // take it at once even when they start at a random value.
  initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // clk from the period that the run is given
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.25;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  // pclk at 100 MHz, started off the clk grid
  initial begin
    #3.3;
    forever begin
      pclk = ~pclk;
      #5.0;
    end
  end

  // reset and start-up
  bit reset_seen = 1'b0;
  longint reset_fall = -1;
  longint reset_rise = -1;
  bit unit_up = 1'b0;
  longint up_cycle = -1;

  // thread model
  thread_state_t state [2] = '{T_IDLE, T_IDLE};
  int depth [2] = '{0, 0};
  logic [15:0] save_mask [2] = '{default: '0};
  bit constrained [2] = '{0, 0};
  logic [63:0] begin_iaddr [2] = '{default: '0};
  int retry_count [2] = '{0, 0};
  bit single_req [2] = '{0, 0};
  longint single_fall [2] = '{-10, -10};
  longint single_high [2] = '{-10, -10};
  logic [127:0] snapshot [2][16];
  logic [15:0] capture_left [2] = '{default: '0};
  longint capture_end [2] = '{-1, -1};
  logic [15:0] restore_left [2] = '{default: '0};
  bit restore_known [2] = '{0, 0};
  longint restore_end [2] = '{-1, -1};
  longint restore_limit [2] = '{-1, -1};
  longint abort_cycle [2] = '{-100, -100};
  longint flush_cycle [2] = '{-1, -1};
  longint done_cycle [2] = '{-100, -100};
  longint commit_done_due [2] = '{-1, -1};
  longint retry_cycle [2] = '{-100, -100};
  longint backoff_start [2] = '{-1, -1};
  longint backoff_done [2] = '{-1, -1};
  longint refusal_due [2] = '{-1, -1};
  longint refused_cycle [2] = '{-100, -100};
  int begins_refused [2] = '{0, 0};
  int rf_wr_count [2] = '{0, 0};
  longint rd_first [2] = '{-1, -1};
  longint rd_last [2] = '{-1, -1};
  logic [15:0] commits [2] = '{default: '0};
  logic [15:0] aborts [2] = '{default: '0};
  logic [2:0] last_cause [2] = '{default: '0};
  thread_state_t last_abort_state [2] = '{T_IDLE, T_IDLE};
  int commit_total = 0;
  int abort_total = 0;

  // diagnostic record expected for each thread's last abort
  logic [63:0] diag [2][32];
  bit diag_valid [2] = '{0, 0};
  int diag_lines_low [2] = '{0, 0};
  int diag_lines_high [2] = '{0, 0};
  logic [63:0] diag_dw2_other [2] = '{default: '0};

  // store cache model
  line_t image [2][logic [44:0]];
  line_t visible [2][logic [44:0]];
  int slot_owner [LINES];
  logic [44:0] slot_line [LINES];
  longint last_free = -100;
  bit slot_doubt = 1'b0;
  alloc_t alloc_pending [$];
  store_t stores [$];
  store_t reported [$];
  int store_seq = 0;
  bit inject_armed = 1'b0;
  bit inject_drain = 1'b0;
  logic [15:0] last_dw_write [2][logic [44:0]];

  // lookups in flight and their answers
  lookup_t lookups [2][$];
  logic [5:0] next_id [2] = '{default: '0};
  int max_latency = 0;
  int lookups_answered = 0;
  int lookups_hit = 0;
  int lookups_retried = 0;
  int lookups_held_off = 0;
  int lookups_committed = 0;
  longint retry_seen [$];
  int refusals [2] = '{0, 0};
  longint held_seen = -100;
  int conflict_winner = -1;
  int last_grant = -1;
  int pair_conflicts = 0;
  answer_t answers [$];
  longint beat_cycles [$];
  beat_t beat_log [$];

  // abort expectations
  abort_expect_t expects [2][$];

  // discard windows and the abort-taken events that close them
  bit discard [2] = '{0, 0};
  longint discard_close [2] = '{-1, -1};
  int taken_delay = 1;
  int stale_dropped [2] = '{0, 0};
  int st_done_count [2] = '{0, 0};
  int rd_req_count [2] = '{0, 0};
  longint begin_take [2] = '{-1, -1};
  longint ready_cycles [$];
  longint commit_done_seen [2] = '{-1, -1};
  int stale_events [2] = '{0, 0};
  logic [8:0] stale_states [2] = '{default: '0};

  // commit engine model
  bit commit_open = 1'b0;
  bit commit_thread = 1'b0;
  longint commit_req_cycle = -1;
  longint commit_ack_cycle = -1;
  bit commit_draining = 1'b0;
  bit commit_reading = 1'b0;
  bit commit_cancelled = 1'b0;
  longint last_store_take = -1;
  longint flush_ready [2] = '{-1, -1};
  beat_t beats [$];
  bit beats_in_order = 1'b1;
  int commit_lines = 0;
  longint commit_free_cycle = 0;
  longint window_start [$];
  longint window_end [$];
  int credits = L2_CREDITS;
  int credit_history [16];

  // line list of the open request
  logic [44:0] list_lines [$];
  logic [44:0] list_seen [$];
  bit list_done = 1'b0;
  longint list_last_cycle = -1;
  int list_beats_total = 0;
  logic [44:0] list_log [$];
  longint list_log_cycle [$];
  bit list_log_last [$];

  int beats_total = 0;
  longint drain_first = -1;
  longint drain_last = -1;
  longint drain_bytes = 0;
  bit drain_measure = 1'b0;
  bit poison_seen = 1'b0;

  // store-ready holds, judged a few cycles later
  longint hold_cycles [$];

  // snapshot engine, which times the record and restore of each abort
  int engine_phase = 0;
  int engine_thread = 0;
  int engine_entry = 0;
  logic [15:0] engine_left = '0;
  longint engine_end [2] = '{-1, -1};

  // register model
  logic [7:0] ctrl = 8'h84;
  bit lfsr_known = 1'b1;
  logic [15:0] lfsr_seq [$];
  logic [3:0] lfsr_core = 4'h0;
  bit error_bit = 1'b0;

  // port queues
  store_req_t st_q [$];
  load_req_t ld_q [2][$];
  snoop_req_t sn_q [$];
  event_req_t ev_q [$];
  event_req_t ev_inside [$];
  bit event_abort_due [2] = '{0, 0};
  bit ev_on_port = 1'b0;
  longint ev_blocked_since = -1;
  capture_req_t cap_q [$];

  // register file knobs
  int rf_order = 0;
  int rf_gap = 0;
  int rf_delay = 1;

  // L2 knobs
  longint ack_due [$];
  longint done_due [$];
  longint credit_due [$];
  int ack_delay = 4;
  int done_delay = 3;
  int cancel_done_delay = 6;
  longint cancel_done_cycle = -1;
  int credit_delay = 2;
  bit ack_auto = 1'b1;
  bit done_auto = 1'b1;
  bit credit_auto = 1'b1;
  bit hold_stores = 1'b0;

  // cycle sequence: outputs, tests, inputs, transfers
  initial begin
    for (int i = 0; i < LINES; i++) begin
      slot_owner[i] = -1;
      slot_line[i] = '0;
    end
    for (int i = 0; i < 16; i++) credit_history[i] = L2_CREDITS;
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 16; k++) snapshot[t][k] = '0;
      for (int k = 0; k < 32; k++) diag[t][k] = '0;
    end
    forever begin
      @(negedge clk);
      cycle++;
      if (cycle > cycle_limit) fail("watchdog: run did not finish");
      watch_outputs();
      #(period / 16.0);
      ->tick;
      #(period / 16.0);
      drive_inputs();
      #(period / 16.0);
      watch_inputs();
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(tick);
  endtask

  // byte and doubleword helpers
  function automatic logic [127:0] span_bytes(logic [51:0] addr, logic [3:0] size);
    logic [127:0] bytes = '0;
    for (int j = 0; j <= int'(size); j++) bytes[int'(addr[6:0]) + j] = 1'b1;
    return bytes;
  endfunction

  function automatic logic [15:0] span_dws(logic [51:0] addr, logic [3:0] size);
    logic [15:0] dws = '0;
    for (int j = 0; j <= int'(size); j++) dws[(int'(addr[6:0]) + j) / 8] = 1'b1;
    return dws;
  endfunction

  function automatic logic [15:0] partial_dws(logic [51:0] addr, logic [3:0] size);
    logic [127:0] bytes = span_bytes(addr, size);
    logic [15:0] dws = '0;
    for (int d = 0; d < 16; d++) dws[d] = (bytes[d*8 +: 8] != 8'h00) && (bytes[d*8 +: 8] != 8'hFF);
    return dws;
  endfunction

  function automatic int lowest_bit(logic [15:0] value);
    for (int i = 0; i < 16; i++) if (value[i]) return i;
    return -1;
  endfunction

  function automatic int count_lines(bit t);
    return image[t].num();
  endfunction

  function automatic int slots_used();
    int used = 0;
    for (int i = 0; i < LINES; i++) if (slot_owner[i] >= 0) used++;
    return used;
  endfunction

  // LFSR value a number of cycles after the first cycle out of reset, which holds the seed
  function automatic logic [15:0] lfsr_after(longint steps);
    if (lfsr_seq.size() == 0 || lfsr_core != cmp_core_id) begin
      lfsr_seq.delete();
      lfsr_seq.push_back(lfsr_seed(cmp_core_id));
      lfsr_core = cmp_core_id;
    end
    if (steps < 0) return lfsr_seq[0];
    while (lfsr_seq.size() <= steps) lfsr_seq.push_back(lfsr_next(lfsr_seq[lfsr_seq.size() - 1]));
    return lfsr_seq[steps];
  endfunction

  function automatic bit lfsr_near(logic [15:0] value, longint first, longint last);
    for (longint k = first - 4; k <= last + 4; k++)
      if (lfsr_after(k - up_cycle) == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int backoff_limit();
    return (ctrl[7:4] == 0) ? 1 : int'(ctrl[7:4]);
  endfunction

  function automatic logic [15:0] backoff_mask(int t);
    int bits = (retry_count[t] + 1 < backoff_limit()) ? retry_count[t] + 1 : backoff_limit();
    return 16'((32'h1 << bits) - 1);
  endfunction

  // commit windows, in which a verify or drain pass may hold the banks
  function automatic bit window_near(longint first, longint last);
    if (commit_reading && commit_req_cycle - 3 <= last) return 1'b1;
    for (int i = 0; i < window_start.size(); i++)
      if (window_start[i] <= last && window_end[i] >= first) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void window_close(longint last);
    window_start.push_back(commit_req_cycle - 3);
    window_end.push_back(last);
    while (window_start.size() > 8) begin
      void'(window_start.pop_front());
      void'(window_end.pop_front());
    end
  endfunction

  function automatic bit retry_near(longint first, longint last);
    foreach (retry_seen[i]) if (retry_seen[i] >= first && retry_seen[i] <= last) return 1'b1;
    return 1'b0;
  endfunction

  // a store may be held in cycle 2 around this cycle, by a drain or by a load pipe refused four times
  function automatic bit hold_near(longint first, longint last);
    return window_near(first, last) || retry_near(first - 8, last + 8) || held_seen >= first - 4 || !unit_up;
  endfunction

  // clear the model for a reset of the clk domain
  function automatic void reset_model();
    for (int t = 0; t < 2; t++) begin
      state[t] = T_IDLE;
      depth[t] = 0;
      save_mask[t] = '0;
      constrained[t] = 1'b0;
      retry_count[t] = 0;
      single_req[t] = 1'b0;
      single_fall[t] = -10;
      capture_left[t] = '0;
      capture_end[t] = -1;
      restore_left[t] = '0;
      restore_known[t] = 1'b0;
      restore_end[t] = -1;
      abort_cycle[t] = -100;
      flush_cycle[t] = -1;
      done_cycle[t] = -100;
      commit_done_due[t] = -1;
      backoff_start[t] = -1;
      backoff_done[t] = -1;
      refusal_due[t] = -1;
      engine_end[t] = -1;
      rd_first[t] = -1;
      rd_last[t] = -1;
      event_abort_due[t] = 1'b0;
      discard[t] = 1'b0;
      commits[t] = '0;
      aborts[t] = '0;
      diag_valid[t] = 1'b0;
      image[t].delete();
      visible[t].delete();
      lookups[t].delete();
      expects[t].delete();
      ld_q[t].delete();
    end
    for (int i = 0; i < LINES; i++) slot_owner[i] = -1;
    engine_phase = 0;
    slot_doubt = 1'b0;
    alloc_pending.delete();
    stores.delete();
    reported.delete();
    inject_armed = 1'b0;
    inject_drain = 1'b0;
    commit_open = 1'b0;
    commit_draining = 1'b0;
    commit_cancelled = 1'b0;
    commit_reading = 1'b0;
    commit_ack_cycle = -1;
    beats.delete();
    list_lines.delete();
    list_seen.delete();
    list_done = 1'b0;
    list_last_cycle = -1;
    credits = L2_CREDITS;
    for (int i = 0; i < 16; i++) credit_history[i] = L2_CREDITS;
    commit_free_cycle = 0;
    conflict_winner = -1;
    last_grant = -1;
    ctrl = 8'h84;
    lfsr_known = 1'b1;
    error_bit = 1'b0;
    st_q.delete();
    sn_q.delete();
    ev_q.delete();
    ev_inside.delete();
    cap_q.delete();
    ack_due.delete();
    done_due.delete();
    credit_due.delete();
    hold_cycles.delete();
    unit_up = 1'b0;
  endfunction

  function automatic void expect_abort(int t, logic [2:0] cause, longint first, longint last, bit definite,
                                       logic [63:0] conflict = '0, logic [7:0] code = '0, logic [63:0] iaddr = '0);
    abort_expect_t item;
    item.cause = cause;
    item.first = first;
    item.last = last;
    item.definite = definite;
    item.conflict = conflict;
    item.code = code;
    item.iaddr = iaddr;
    expects[t].push_back(item);
  endfunction

  function automatic bit abortable(int t);
    return state[t] == T_CAPTURE || state[t] == T_ACTIVE || state[t] == T_FLUSH || state[t] == T_VERIFY;
  endfunction

  // A held store allocates later than the model assumes, so a free near it leaves the line order open
  // until the store cache is empty again.
  function automatic void free_slots(int t);
    bit doubt = 1'b0;
    for (int i = 0; i < LINES; i++) if (slot_owner[i] == t) slot_owner[i] = -1;
    last_free = cycle;
    foreach (image[1 - t][line]) if (!image[1 - t][line].slot_exact && image[1 - t][line].first_take >= cycle - 60) doubt = 1'b1;
    if (doubt) begin
      slot_doubt = 1'b1;
      foreach (image[1 - t][line]) if (image[1 - t][line].first_take >= cycle - 60) image[1 - t][line].slot_exact = 1'b0;
    end
    if (slots_used() == 0) slot_doubt = 1'b0;
  endfunction

  // allocate the lowest free line in store cycle 1, after this cycle's frees
  function automatic void allocate_lines();
    alloc_t item;
    int slot;
    int t;
    while (alloc_pending.size() > 0 && alloc_pending[0].take < cycle) begin
      item = alloc_pending.pop_front();
      t = item.thread;
      // A read of a missing key adds it in this simulator, so test for the line before reading its slot
      if (!image[t].exists(item.line)) continue;
      if (image[t][item.line].slot >= 0) continue;
      slot = -1;
      for (int i = 0; i < LINES; i++) begin
        if (slot_owner[i] < 0) begin
          slot = i;
          break;
        end
      end
      if (slot < 0) begin
        foreach (stores[i]) if (stores[i].id == item.id) stores[i].dropped = 1'b1;
        image[t].delete(item.line);
        expect_abort(t, CAUSE_OVERFLOW, cycle + 1, hold_near(item.take - 2, item.take + 2) ? cycle + 60 : cycle + 1,
                     !slot_doubt, {12'h0, item.line, 7'h0});
        continue;
      end
      slot_owner[slot] = t;
      slot_line[slot] = item.line;
      image[t][item.line].slot = slot;
      if (slot_doubt) image[t][item.line].slot_exact = 1'b0;
    end
  endfunction

  function automatic bit store_open(int t);
    return state[t] == T_CAPTURE || state[t] == T_ACTIVE;
  endfunction

  // a begin of the thread taken at the port and not handled yet
  function automatic bit begin_waiting(int t);
    foreach (ev_inside[i]) if (ev_inside[i].kind == EV_BEGIN && ev_inside[i].thread == t && !ev_inside[i].stale) return 1'b1;
    return 1'b0;
  endfunction

  // a store of the thread held behind its waiting begin writes this line
  function automatic bit held_line(int t, logic [44:0] line);
    foreach (stores[i])
      if (stores[i].thread == t && stores[i].held && !stores[i].dropped && stores[i].addr[51:7] == line) return 1'b1;
    return 1'b0;
  endfunction

  // take a store into the model
  function automatic void take_store();
    store_t item;
    int t;
    t = lsu_st_thread;
    item.id = store_seq++;
    item.thread = lsu_st_thread;
    item.addr = lsu_st_addr;
    item.size = lsu_st_size;
    item.data = lsu_st_data;
    item.take = cycle;
    item.start = cycle;
    item.report = -1;
    item.maybe = 1'b0;
    item.dropped = 1'b0;
    item.held = 1'b0;
    item.inject = inject_armed;
    inject_armed = 1'b0;

    // check the quadword rule of the bench itself
    if (int'(lsu_st_addr[3:0]) + int'(lsu_st_size) > 15) fail("bench sent a store across a quadword");

    // a store taken while the thread's discard window is open is dropped without a report
    if (discard[t]) begin
      stale_dropped[t]++;
      inject_armed = item.inject;
      item.dropped = 1'b1;
      return;
    end

    // a store behind a begin that waits is held until the begin is handled
    if (begin_waiting(t)) begin
      item.held = 1'b1;
      item.start = -1;
      stores.push_back(item);
      return;
    end
    if (!store_open(t)) begin
      item.maybe = 1'b1;
      stores.push_back(item);
      return;
    end
    apply_store(item);
    stores.push_back(item);
  endfunction

  // write a store into the thread's lines
  function automatic void apply_store(store_t item);
    line_t entry;
    logic [44:0] line;
    logic [15:0] dws;
    logic [15:0] partial;
    int first_dw;
    int t;
    t = item.thread;
    line = item.addr[51:7];
    if (trace) say($sformatf("model writes the store of thread %0d to %h, taken in cycle %0d", t, item.addr, item.take));

    // a new line is allocated in the next cycle
    if (!image[t].exists(line)) begin
      entry.data = '0;
      entry.held = '0;
      entry.written = '0;
      entry.bad_parity = '0;
      for (int d = 0; d < 16; d++) entry.dw_take[d] = -100;
      entry.slot = -1;
      entry.slot_exact = !hold_near(cycle - 2, cycle + 2) && !slot_doubt;
      entry.first_take = cycle;
      alloc_pending.push_back('{t[0], line, cycle, item.id});
    end else begin
      entry = image[t][line];
    end

    // merge reads of flipped words abort unless the write history supplies the word
    dws = span_dws(item.addr, item.size);
    partial = partial_dws(item.addr, item.size);
    first_dw = lowest_bit(dws);
    for (int d = 0; d < 16; d++) begin
      if (!dws[d]) continue;
      if (partial[d] && entry.written[d] && entry.bad_parity[d]) begin
        if (cycle - entry.dw_take[d] <= 3)
          expect_abort(t, CAUSE_PARITY, cycle + 2, cycle + 14, 1'b0, {12'h0, line, d[3:0], 3'h0});
        else
          expect_abort(t, CAUSE_PARITY, cycle + 2, hold_near(cycle - 2, cycle + 4) ? cycle + 60 : cycle + 14, 1'b1,
                       {12'h0, line, d[3:0], 3'h0});
      end
      entry.bad_parity[d] = item.inject && (d == first_dw);
      entry.dw_take[d] = cycle;
    end
    for (int j = 0; j <= int'(item.size); j++) begin
      entry.data[(int'(item.addr[6:0]) + j) * 8 +: 8] = item.data[(int'(item.addr[3:0]) + j) * 8 +: 8];
      entry.held[int'(item.addr[6:0]) + j] = 1'b1;
    end
    entry.written |= dws;
    image[t][line] = entry;
  endfunction

  // An unseen restore has ended once the unit acts on the begin behind it, so handle that begin now.
  function automatic void begin_evidence(int t);
    if (state[t] == T_RESTORE && !restore_known[t] && ev_inside.size() > 0 && ev_inside[0].kind == EV_BEGIN
        && ev_inside[0].thread == t && !ev_inside[0].stale) begin
      restore_end[t] = -1;
      end_restore(t);
      handle_event(ev_inside.pop_front());
    end
  endfunction

  // write the stores that waited for the begin of this transaction
  function automatic void release_held(int t);
    foreach (stores[i]) begin
      if (stores[i].thread != t || !stores[i].held) continue;
      stores[i].held = 1'b0;
      stores[i].start = cycle;
      apply_store(stores[i]);
    end
  endfunction

  // a reported store becomes visible to lookups taken from the next cycle
  function automatic void make_visible(store_t item);
    line_t entry;
    logic [44:0] line;
    logic [15:0] dws;
    int t;
    if (item.maybe || item.dropped) return;
    t = item.thread;
    line = item.addr[51:7];
    if (!image[t].exists(line)) return;
    if (visible[t].exists(line)) begin
      entry = visible[t][line];
    end else begin
      entry = image[t][line];
      entry.data = '0;
      entry.held = '0;
      entry.written = '0;
      entry.bad_parity = '0;
    end
    dws = span_dws(item.addr, item.size);
    for (int d = 0; d < 16; d++) if (dws[d]) entry.bad_parity[d] = item.inject && (d == lowest_bit(dws));
    for (int j = 0; j <= int'(item.size); j++) begin
      entry.data[(int'(item.addr[6:0]) + j) * 8 +: 8] = item.data[(int'(item.addr[3:0]) + j) * 8 +: 8];
      entry.held[int'(item.addr[6:0]) + j] = 1'b1;
    end
    entry.written |= dws;
    visible[t][line] = entry;
  endfunction

  // what a lookup taken now may see
  function automatic lookup_t snap_lookup(int t, logic [5:0] id, logic [51:0] addr, logic [3:0] size);
    lookup_t item;
    line_t entry;
    logic [44:0] line;
    int offset;
    item.thread = t;
    item.id = id;
    item.addr = addr;
    item.size = size;
    item.take = cycle;
    item.visible = 1'b0;
    item.held = '0;
    item.data = '0;
    item.parity_error = 1'b0;
    item.commit_gone = 1'b0;
    line = addr[51:7];
    if (visible[t].exists(line)) begin
      entry = visible[t][line];
      item.visible = 1'b1;
      for (int j = 0; j <= int'(size); j++) begin
        offset = int'(addr[6:0]) + j;
        if (entry.held[offset]) begin
          item.held[j] = 1'b1;
          item.data[j*8 +: 8] = entry.data[offset*8 +: 8];
        end
      end
      item.parity_error = (span_dws(addr, size) & entry.written & entry.bad_parity) != 0;
    end

    // the other thread's line, once that thread may have passed its commit point
    item.other = committing(1 - t);
    item.other_held = '0;
    item.other_data = '0;
    if (item.other != 0 && visible[1 - t].exists(line)) begin
      entry = visible[1 - t][line];
      for (int j = 0; j <= int'(size); j++) begin
        offset = int'(addr[6:0]) + j;
        if (entry.held[offset]) begin
          item.other_held[j] = 1'b1;
          item.other_data[j*8 +: 8] = entry.data[offset*8 +: 8];
        end
      end
    end else begin
      item.other = 0;
    end
    return item;
  endfunction

  // 0 before the commit point of thread u, 1 after it, 2 while the bench cannot tell. The commit point is no
  // earlier than the acknowledge and no later than the first drain beat.
  function automatic int committing(int u);
    if (state[u] == T_DRAIN || state[u] == T_WAIT_DONE) return 1;
    if (!(commit_open && commit_thread == u && !commit_cancelled && state[u] == T_VERIFY)) return 0;
    if (commit_ack_cycle >= 0 || l2_commit_ack) return 2;
    if (ack_due.size() > 0 && ack_due[0] <= cycle + 2 && list_done) return 2;
    return 0;
  endfunction

  // read ports a lookup needs: four banks, then three mask macros
  function automatic logic [6:0] lookup_ports(lookup_t item);
    logic [6:0] ports = '0;
    int offset;
    for (int j = 0; j <= int'(item.size); j++) begin
      offset = int'(item.addr[6:0]) + j;
      ports[(offset / 8) % 4] = 1'b1;
      ports[4 + ((offset < 46) ? 0 : (offset < 92) ? 1 : 2)] = 1'b1;
    end
    return ports;
  endfunction

  // stores whose bytes are undefined for a lookup
  function automatic bit store_undefined(store_t item, lookup_t look);
    if (item.dropped || item.thread != look.thread) return 1'b0;
    if (item.addr[51:7] != look.addr[51:7]) return 1'b0;
    if (item.take > look.take + 5) return 1'b0;
    return item.report < 0 || item.report >= look.take;
  endfunction

  function automatic bit merge_possible(longint when);
    foreach (stores[i])
      if (partial_dws(stores[i].addr, stores[i].size) != 0 && stores[i].take <= when) return 1'b1;
    foreach (reported[i])
      if (partial_dws(reported[i].addr, reported[i].size) != 0 && reported[i].take <= when && reported[i].report >= when)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit line_pending(lookup_t look);
    foreach (stores[i]) if (store_undefined(stores[i], look)) return 1'b1;
    foreach (reported[i]) if (store_undefined(reported[i], look)) return 1'b1;
    return 1'b0;
  endfunction

  // check one byte of an answer against the model
  function automatic bit byte_allowed(lookup_t look, int j, bit hit, logic [7:0] value);
    bit undefined = 1'b0;
    int offset = int'(look.addr[6:0]) + j;
    store_t item;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < ((pass == 0) ? stores.size() : reported.size()); i++) begin
        item = (pass == 0) ? stores[i] : reported[i];
        if (!store_undefined(item, look)) continue;
        if (offset < int'(item.addr[6:0]) || offset > int'(item.addr[6:0]) + int'(item.size)) continue;
        undefined = 1'b1;
        if (hit && value == item.data[(int'(item.addr[3:0]) + offset - int'(item.addr[6:0])) * 8 +: 8]) return 1'b1;
      end
    end
    if (undefined && !hit && value == 8'h00) return 1'b1;
    if (hit != look.held[j]) return 1'b0;
    return value == look.data[j*8 +: 8];
  endfunction

  // judge one answer of a load port
  function automatic void check_answer(int p, lookup_t look, bit other_same, lookup_t other);
    int t = look.thread;
    bit pending = line_pending(look);
    bit both = look.other != 0 && (look.visible || pending);
    bit could_hit = look.visible || pending || look.other != 0;
    bit must_miss = (abort_cycle[t] == look.take + 1);
    bit may_miss;
    bit all_miss = (rsp_hit[p] == '0) && (rsp_data[p] == '0);
    bit other_could;
    bit ok = 1'b1;
    bit ok_other;
    logic [15:0] want_hit;
    may_miss = must_miss || (abort_cycle[t] >= look.take + 2 && abort_cycle[t] <= look.take + 5);
    lookups_answered++;

    // refused a read port, or held off by the other thread's committing copy of its own line
    if (rsp_retry[p]) begin
      lookups_retried++;
      if (!all_miss) fail($sformatf("port %0d: rsp_retry with rsp_hit %h", p, rsp_hit[p]));
      if (both) begin
        lookups_held_off++;
        return;
      end
      refusals[p]++;
      if (refusals[p] >= 4) retry_seen.push_back(cycle);
      if (must_miss && look.other == 0) fail($sformatf("port %0d: rsp_retry for a lookup taken after its thread aborted", p));
      if (!could_hit) fail($sformatf("port %0d: rsp_retry for a lookup of line %h that misses", p, look.addr[51:7]));
      other_could = other_same && (other.visible || line_pending(other) || other.other != 0);
      if (!(window_near(look.take - 3, look.take + 5) || merge_possible(look.take + 2)
            || (other_could && (lookup_ports(look) & lookup_ports(other)) != 0)))
        fail($sformatf("port %0d: rsp_retry taken in cycle %0d with no other reader of its banks", p, look.take));
      return;
    end
    if (cycle - look.take > max_latency) max_latency = int'(cycle - look.take);
    if (rsp_hit[p] != 0 || look.visible) refusals[p] = 0;

    // a lookup that matches its own line and a committing line of the other thread is always held off
    if (look.other == 1 && look.visible && !may_miss)
      fail($sformatf("port %0d: lookup of thread %0d taken in cycle %0d matches its own line and a committing line, expected rsp_retry",
                     p, t, look.take));

    // committed bytes of the other thread
    ok_other = !look.visible && rsp_hit[p] == look.other_held && rsp_data[p] == look.other_data;
    if (look.other == 1 && !ok_other && !(look.visible && may_miss))
      fail($sformatf("port %0d: lookup of thread %0d addr %h taken in cycle %0d: got hit %h data %h, expected the committed hit %h data %h",
                     p, t, look.addr, look.take, rsp_hit[p], rsp_data[p], look.other_held, look.other_data));
    if (look.other == 1 || (look.other == 2 && ok_other)) begin
      if (rsp_hit[p] != '0) lookups_hit++;
      if (ok_other) lookups_committed++;
      return;
    end

    // a parity error answers as a miss and aborts
    if (look.parity_error && !pending && !must_miss) begin
      if (!all_miss) fail($sformatf("port %0d: lookup of a word with a parity error did not answer as a miss", p));
      foreach (expects[t][i])
        if (expects[t][i].cause == CAUSE_PARITY && expects[t][i].first == look.take + 2 && abortable(t)) begin
          expects[t][i].definite = 1'b1;
          expects[t][i].last = look.take + 9;
        end
      return;
    end

    // bytes held, in request order
    for (int j = 0; j < 16; j++) begin
      if (j > int'(look.size)) begin
        if (rsp_hit[p][j] || rsp_data[p][j*8 +: 8] != 8'h00) ok = 1'b0;
      end else if (!byte_allowed(look, j, rsp_hit[p][j], rsp_data[p][j*8 +: 8])) begin
        ok = 1'b0;
      end
    end
    if (must_miss) begin
      if (!all_miss) fail($sformatf("port %0d: lookup taken after its thread aborted hit %h", p, rsp_hit[p]));
    end else if (!ok && !(may_miss && all_miss)) begin
      want_hit = look.held;
      fail($sformatf("port %0d: lookup id %0d thread %0d addr %h size %0d taken in cycle %0d: got hit %h data %h, expected hit %h data %h",
                     p, look.id, t, look.addr, look.size, look.take, rsp_hit[p], rsp_data[p], want_hit, look.data));
    end
    if (rsp_hit[p] != '0) lookups_hit++;
  endfunction

  // two lookups of one cycle: one read port each, or a conflict won in turn
  function automatic void check_pair(lookup_t a, lookup_t b);
    bit sure_a;
    bit sure_b;
    bit quiet;
    int winner;
    sure_a = a.visible && !line_pending(a) && !a.parity_error && abort_cycle[a.thread] < a.take - 8
             && done_cycle[a.thread] < a.take - 8 && a.other == 0;
    sure_b = b.visible && !line_pending(b) && !b.parity_error && abort_cycle[b.thread] < b.take - 8
             && done_cycle[b.thread] < b.take - 8 && b.other == 0;
    quiet = !window_near(a.take - 6, a.take + 8) && !merge_possible(a.take + 4);
    if (sure_a && sure_b && quiet) begin
      if ((lookup_ports(a) & lookup_ports(b)) != 0) begin
        if (rsp_retry[0] == rsp_retry[1])
          fail($sformatf("lookups taken in cycle %0d need one read port: expected rsp_retry on exactly one, got %b",
                         a.take, rsp_retry));
        winner = rsp_retry[0] ? 1 : 0;
        pair_conflicts++;
        if (conflict_winner >= 0 && last_grant == conflict_winner && winner == conflict_winner)
          fail($sformatf("load port %0d won the read port twice in a row", winner));
        conflict_winner = winner;
      end else begin
        if (rsp_retry != 2'b00) fail($sformatf("lookups taken in cycle %0d need different read ports: both must be served", a.take));
      end
    end
  endfunction

  // the port granted last, or -1 when the answers leave it open
  function automatic void note_grants(lookup_t look [2], bit has [2]);
    int granted = 0;
    int port = -1;
    for (int p = 0; p < 2; p++) begin
      if (!has[p] || rsp_retry[p]) continue;
      if (look[p].other != 0) begin
        granted = 2;
      end else if (rsp_hit[p] != 0 || look[p].visible) begin
        granted++;
        port = p;
      end else if (line_pending(look[p])) begin
        granted = 2;
      end
    end
    if (granted == 1) last_grant = port;
    else if (granted == 2) last_grant = -1;
  endfunction

  function automatic void check_answers();
    lookup_t look [2];
    bit has [2];
    for (int p = 0; p < 2; p++) begin
      has[p] = 1'b0;
      if (lookups[p].size() > 0 && lookups[p][0].take < cycle - 5)
        fail($sformatf("port %0d: lookup id %0d taken in cycle %0d was not answered in cycle 5", p, lookups[p][0].id,
                       lookups[p][0].take));
      if (rsp_valid[p]) begin
        if (lookups[p].size() == 0 || lookups[p][0].id != rsp_id[p])
          fail($sformatf("port %0d: answer with id %0d that no lookup waits for", p, rsp_id[p]));
        look[p] = lookups[p].pop_front();
        if (cycle - look[p].take != 5)
          fail($sformatf("port %0d: lookup id %0d answered %0d cycles after it was taken", p, look[p].id, cycle - look[p].take));
        has[p] = 1'b1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (!has[p]) continue;
      check_answer(p, look[p], has[1 - p] && look[1 - p].take == look[p].take, look[1 - p]);
      answers.push_back('{p, look[p].thread, look[p].addr, look[p].take, rsp_retry[p], rsp_hit[p], rsp_data[p]});
    end
    if (has[0] && has[1]) check_pair(look[0], look[1]);
    note_grants(look, has);
    while (retry_seen.size() > 0 && retry_seen[0] < cycle - 40) void'(retry_seen.pop_front());
  endfunction

  // store reports, in the order of the stores
  function automatic void check_store_done();
    store_t item;
    if (!lsu_st_done) begin
      foreach (stores[i]) begin
        if (stores[i].maybe || stores[i].dropped || stores[i].held) continue;
        if (cycle > stores[i].start + 12 && !hold_near(stores[i].start, cycle))
          fail($sformatf("store of thread %0d to %h taken in cycle %0d was not reported", stores[i].thread, stores[i].addr,
                         stores[i].take));
        if (cycle > stores[i].start + 400)
          fail($sformatf("store taken in cycle %0d was not reported in 400 cycles", stores[i].take));
        break;
      end
    end else begin
      forever begin
        if (stores.size() == 0) fail("lsu_st_done with no store outstanding");
        item = stores[0];
        if (item.held && item.thread == lsu_st_done_thread) begin
          begin_evidence(item.thread);
          item = stores[0];
        end
        // A store written before an abort is reported within a few cycles of it, so a maybe store that is
        // still unreported eight cycles after the abort was dropped.
        if ((item.maybe || item.dropped) && (item.thread != lsu_st_done_thread || item.dropped || cycle > item.start + 8)) begin
          void'(stores.pop_front());
          continue;
        end
        break;
      end
      if (item.thread != lsu_st_done_thread)
        fail($sformatf("lsu_st_done for thread %0d, but the oldest store is of thread %0d", lsu_st_done_thread, item.thread));
      if (item.held) fail($sformatf("store of thread %0d reported before the begin it waits for was handled", item.thread));
      if (cycle < item.take + 3)
        fail($sformatf("store taken in cycle %0d reported after %0d cycles", item.take, cycle - item.take));
      void'(stores.pop_front());
      item.report = cycle;
      reported.push_back(item);
    end
    while (reported.size() > 0 && reported[0].report < cycle - 12) void'(reported.pop_front());
    while (stores.size() > 0 && (stores[0].maybe || stores[0].dropped) && stores[0].take < cycle - 60)
      void'(stores.pop_front());
  endfunction

  // build the expected drain of a thread from its lines in line order
  function automatic void build_beats(int t);
    int order [$];
    logic [44:0] keys [$];
    int swap;
    beat_t beat;
    line_t entry;
    beats.delete();
    list_lines.delete();
    beats_in_order = 1'b1;
    foreach (image[t][line]) begin
      keys.push_back(line);
      order.push_back(image[t][line].slot);
      if (!image[t][line].slot_exact) beats_in_order = 1'b0;
    end
    for (int i = 0; i < order.size(); i++)
      for (int k = 0; k + 1 < order.size() - i; k++)
        if (order[k] > order[k + 1]) begin
          swap = order[k];
          order[k] = order[k + 1];
          order[k + 1] = swap;
          swap = 0;
          {keys[k], keys[k + 1]} = {keys[k + 1], keys[k]};
        end
    foreach (keys[i]) begin
      list_lines.push_back(keys[i]);
      entry = image[t][keys[i]];
      for (int b = 0; b < 4; b++) begin
        beat.addr = {keys[i], b[1:0]};
        beat.data = entry.data[b*256 +: 256];
        beat.be = entry.held[b*32 +: 32];
        beat.last = 1'b0;
        beats.push_back(beat);
      end
    end
    if (beats.size() > 0) beats[beats.size() - 1].last = 1'b1;
    commit_lines = keys.size();
  endfunction

  // finish a thread's restore
  function automatic void end_restore(int t);
    if (constrained[t]) begin
      state[t] = T_BACKOFF;
      backoff_start[t] = restore_end[t];

      // The timer loads the LFSR of the last restore cycle and counts it down to zero.
      backoff_done[t] = -1;
      if (restore_end[t] >= 0 && lfsr_known)
        backoff_done[t] = restore_end[t] + longint'(lfsr_after(restore_end[t] - 1 - up_cycle) & backoff_mask(t));
      if (retry_count[t] > int'(ctrl[3:0])) expect_abort(1 - t, CAUSE_YIELD, cycle, cycle + 100000, 1'b0);
    end else begin
      state[t] = T_IDLE;
    end
  endfunction

  // Open the discard window of an abort seen on cmp_abort. The load-store unit and completion see the pulse at
  // the end of its cycle, so a store or event already on the port in this cycle still goes out and is dropped.
  function automatic void open_discard(int t);
    event_req_t item;
    int place;
    if (discard[t]) fail($sformatf("thread %0d aborted while its discard window was open", t));
    discard[t] = 1'b1;
    foreach (st_q[i]) if (st_q[i].thread == t) st_q[i].stale = 1'b1;
    foreach (ev_inside[i]) if (ev_inside[i].thread == t && !ev_inside[i].stale) begin
      ev_inside[i].stale = 1'b1;
      stale_events[t]++;
    end

    // queue the abort-taken event ahead of every event of the thread that completion has not sent yet
    item.kind = EV_TAKEN;
    item.thread = t[0];
    item.mask = 16'($urandom);
    item.constrained = 1'($urandom);
    item.code = 8'($urandom);
    item.iaddr = {$urandom, $urandom};
    item.due = cycle + taken_delay;
    item.stale = 1'b0;
    place = ev_q.size();
    for (int i = ev_on_port ? 1 : 0; i < ev_q.size(); i++)
      if (ev_q[i].thread == t && !ev_q[i].stale) begin
        place = i;
        break;
      end
    ev_q.insert(place, item);
  endfunction

  // an abort seen on cmp_abort
  function automatic void observe_abort(int t, logic [2:0] cause);
    abort_expect_t chosen;
    longint due;
    bit found = 1'b0;
    int best = 9;
    int lines_low = 0;
    int lines_high = 0;
    int depth_now;
    int retry_after;
    foreach (expects[t][i]) begin
      if (expects[t][i].first > cycle || expects[t][i].last < cycle) continue;
      if (expects[t][i].definite && expects[t][i].first == cycle && expects[t][i].last == cycle)
        if (cause_rank(expects[t][i].cause) < best) best = cause_rank(expects[t][i].cause);
      if (expects[t][i].cause == cause && (!found || expects[t][i].first == cycle)) begin
        chosen = expects[t][i];
        found = 1'b1;
      end
    end
    if (!found)
      fail($sformatf("cmp_abort of thread %0d with cause %0d (%s), which nothing raised in state %s", t, cause,
                     cause_name(cause), state_name(state[t])));
    if (cause_rank(cause) > best)
      fail($sformatf("thread %0d aborted with cause %s while a cause of higher priority met it", t, cause_name(cause)));
    if (state[t] == T_BACKOFF) begin
      if (refusal_due[t] != cycle)
        fail($sformatf("cmp_abort of thread %0d in backoff, with no begin of its own at the head of the port to refuse", t));
      observe_refusal(t);
      return;
    end
    say($sformatf("thread %0d aborted, cause %s, in %s", t, cause_name(cause), state_name(state[t])));

    // cancel of an open request, which the L2 answers with done after any late acknowledge
    if (commit_open && commit_thread == t && !commit_draining && !commit_cancelled) begin
      if (!(l2_commit_cancel && l2_commit_thread == t))
        fail($sformatf("thread %0d aborted in verify without l2_commit_cancel", t));
      commit_cancelled = 1'b1;
      commit_reading = 1'b0;
      window_close(cycle + 2);
      beats.delete();
      due = cycle + cancel_done_delay;
      foreach (ack_due[i]) if (ack_due[i] >= due) due = ack_due[i] + 1;
      done_due.push_back(due);
    end

    // diagnostic record
    foreach (image[t][line]) begin
      lines_high++;
      if (image[t][line].first_take <= cycle - 2) lines_low++;
    end
    if (hold_near(cycle - 8, cycle)) lines_low = visible[t].num();
    depth_now = (state[t] == T_FLUSH || state[t] == T_VERIFY) ? 0 : depth[t];
    retry_after = constrained[t] ? ((retry_count[t] < 15) ? retry_count[t] + 1 : 15) : retry_count[t];
    for (int k = 0; k < 32; k++) diag[t][k] = '0;
    diag[t][0] = {38'h0, t[0], constrained[t], retry_after[3:0], depth_now[3:0], chosen.code, 5'h0, cause};
    diag[t][1] = begin_iaddr[t];
    diag[t][2] = (cause == CAUSE_EXPLICIT) ? chosen.iaddr : 64'h0;
    diag_dw2_other[t] = (cause == CAUSE_NEST) ? chosen.iaddr : diag[t][2];
    diag[t][3] = chosen.conflict;
    diag[t][4] = {48'h0, save_mask[t]};
    diag_lines_low[t] = lines_low;
    diag_lines_high[t] = lines_high;
    diag_valid[t] = 1'b1;

    // thread state
    retry_count[t] = retry_after;
    aborts[t] = aborts[t] + 1;
    abort_total++;
    last_cause[t] = cause;
    last_abort_state[t] = state[t];
    workload_abort(t, cause);
    abort_cycle[t] = cycle;
    event_abort_due[t] = 1'b0;
    state[t] = T_RESTORE;
    restore_left[t] = save_mask[t];
    restore_known[t] = (save_mask[t] != 0);
    restore_end[t] = -1;
    restore_limit[t] = cycle + 60;
    foreach (stores[i]) begin
      if (stores[i].thread != t) continue;
      stores[i].maybe = 1'b1;
      stores[i].held = 1'b0;
      stores[i].start = cycle;
    end
    open_discard(t);
    image[t].delete();
    visible[t].delete();
    free_slots(t);
    expects[t].delete();
    if (single_req[t]) begin
      single_req[t] = 1'b0;
      single_fall[t] = cycle;
    end
  endfunction

  // A refused begin counts as an abort and opens both discard windows, but the thread stays in backoff with its
  // retry count, record and snapshot as they were.
  function automatic void observe_refusal(int t);
    say($sformatf("thread %0d refused a begin in backoff, cause yield", t));
    refusal_due[t] = -1;
    refused_cycle[t] = cycle;
    begins_refused[t]++;
    aborts[t] = aborts[t] + 1;
    abort_total++;
    last_cause[t] = CAUSE_YIELD;
    last_abort_state[t] = T_BACKOFF;
    workload_abort(t, CAUSE_YIELD);
    abort_cycle[t] = cycle;
    if (single_req[t]) fail($sformatf("thread %0d refused a begin with its own request raised", t));
    if (l2_commit_cancel && l2_commit_thread == t) fail($sformatf("l2_commit_cancel with the refusal of thread %0d", t));

    // drop the stores held behind the refused begin
    foreach (stores[i]) begin
      if (stores[i].thread != t || !stores[i].held) continue;
      stores[i].held = 1'b0;
      stores[i].dropped = 1'b1;
      stale_dropped[t]++;
    end
    foreach (expects[t][i])
      if (expects[t][i].cause == CAUSE_YIELD && expects[t][i].first == cycle && expects[t][i].last == cycle) begin
        expects[t].delete(i);
        break;
      end
    open_discard(t);
  endfunction

  // a commit of thread t completes
  function automatic void commit_complete(int t);
    say($sformatf("thread %0d committed", t));
    commits[t] = commits[t] + 1;
    commit_total++;
    workload_commit(t);
    retry_count[t] = 0;
    state[t] = T_IDLE;
    flush_cycle[t] = -1;
    if (single_req[t]) begin
      single_req[t] = 1'b0;
      single_fall[t] = cycle;
    end
  endfunction

  // A beat before the list is complete is a list beat. Where the bench cannot tell the line order, it accepts
  // any line of the thread and then holds the drain to the order of the list.
  function automatic void check_list_beat();
    int t = commit_thread;
    int found = -1;
    bit last_want;
    logic [44:0] line = l2_addr[46:2];
    if (cycle <= commit_req_cycle) fail("line list beat in the cycle of l2_commit_req");
    if (commit_cancelled) fail("line list beat after l2_commit_cancel");
    if (credits <= 0) fail("line list beat sent without a credit");
    credits--;
    if (l2_addr[1:0] != 2'b00) fail($sformatf("line list beat address %h does not end in 2'b00", l2_addr));
    if (l2_data != '0 || l2_be != '0 || l2_poison)
      fail($sformatf("line list beat %h carries data %h, byte enables %h or poison %b", l2_addr, l2_data, l2_be, l2_poison));
    if (beats_in_order) begin
      if (list_lines[list_seen.size()] != line)
        fail($sformatf("line list beat %0d is line %h, expected line %h", list_seen.size(), line, list_lines[list_seen.size()]));
    end else begin
      foreach (list_lines[i]) if (list_lines[i] == line) found = i;
      foreach (list_seen[i]) if (list_seen[i] == line) found = -1;
      if (found < 0) fail($sformatf("line list beat %h is not an unlisted line of thread %0d", line, t));
    end
    if (list_log_cycle.size() > 0 && list_seen.size() > 0 && cycle < list_log_cycle[list_log_cycle.size() - 1] + 4)
      fail($sformatf("line list beat %h %0d cycles after the previous one, expected at least 4",
                     l2_addr, cycle - list_log_cycle[list_log_cycle.size() - 1]));
    list_seen.push_back(line);
    list_log.push_back(line);
    list_log_cycle.push_back(cycle);
    list_log_last.push_back(l2_last);
    list_beats_total++;
    beats_total++;
    last_want = list_seen.size() == list_lines.size();
    if (l2_last != last_want) fail($sformatf("line list beat %h: l2_last %b, expected %b", l2_addr, l2_last, last_want));
    if (credit_auto) credit_due.push_back(cycle + credit_delay);
    if (!last_want) return;

    list_done = 1'b1;
    list_last_cycle = cycle;
    if (commit_ack_cycle >= 0) fail("l2_commit_ack was taken before the end of the line list");
    if (ack_auto) ack_due.push_back(cycle + ack_delay);
    if (!beats_in_order) begin
      list_lines = list_seen;
      order_beats();
    end
  endfunction

  // put the expected drain beats in the order of the line list
  function automatic void order_beats();
    beat_t ordered [$];
    foreach (list_lines[i])
      foreach (beats[k]) if (beats[k].addr[46:2] == list_lines[i]) ordered.push_back(beats[k]);
    for (int i = 0; i < ordered.size(); i++) ordered[i].last = (i == ordered.size() - 1);
    beats = ordered;
    beats_in_order = 1'b1;
  endfunction

  // a drain beat against the thread's lines
  function automatic void check_beat();
    beat_t want;
    beat_t group [4];
    int t = commit_thread;
    int found;
    int bytes = 0;
    logic [15:0] bad_words;
    bit want_poison;
    if (commit_open && !commit_draining && !list_done) begin
      check_list_beat();
      return;
    end
    if (!commit_open || !commit_reading) fail("drain beat with no commit past its commit point");
    if (commit_ack_cycle < 0 || cycle <= commit_ack_cycle + 1) fail("drain beat before l2_commit_ack was received");
    if (credits <= 0) fail("drain beat sent without a credit");
    credits--;
    if (!commit_draining) begin
      commit_draining = 1'b1;
      state[t] = T_DRAIN;
      say($sformatf("thread %0d drains %0d lines", t, commit_lines));
    end
    if (beats.size() == 0) fail("more drain beats than the thread's lines need");

    // lines drain in line order, four beats each
    if (!beats_in_order && l2_addr[1:0] == 2'b00 && beats[0].addr != l2_addr) begin
      found = -1;
      foreach (beats[i]) if (beats[i].addr == l2_addr && found < 0) found = i;
      if (found < 0) fail($sformatf("drain beat address %h is not a line of thread %0d", l2_addr, t));
      for (int b = 0; b < 4; b++) group[b] = beats[found + b];
      for (int b = 3; b >= 0; b--) beats.delete(found + b);
      for (int b = 3; b >= 0; b--) beats.push_front(group[b]);
      for (int i = 0; i < beats.size(); i++) beats[i].last = (i == beats.size() - 1);
    end
    want = beats.pop_front();
    if (l2_addr != want.addr) fail($sformatf("drain beat address %h, expected %h", l2_addr, want.addr));
    if (l2_be != want.be) fail($sformatf("drain beat %h byte enables %h, expected %h", l2_addr, l2_be, want.be));
    for (int i = 0; i < 32; i++)
      if (l2_data[i*8 +: 8] != (want.be[i] ? want.data[i*8 +: 8] : 8'h00))
        fail($sformatf("drain beat %h byte %0d is %h, expected %h", l2_addr, i, l2_data[i*8 +: 8],
                       want.be[i] ? want.data[i*8 +: 8] : 8'h00));
    if (l2_last != want.last) fail($sformatf("drain beat %h: l2_last %b, expected %b", l2_addr, l2_last, want.last));

    // poison only for a flipped word, which the verify pass would have caught
    want_poison = 1'b0;
    if (image[t].exists(l2_addr[46:2])) begin
      bad_words = image[t][l2_addr[46:2]].written & image[t][l2_addr[46:2]].bad_parity;
      want_poison = bad_words[l2_addr[1:0]*4 +: 4] != 4'h0;
      bad_words = image[t][l2_addr[46:2]].written;
      if (inject_drain && bad_words[l2_addr[1:0]*4 +: 4] != 4'h0) begin
        want_poison = 1'b1;
        inject_drain = 1'b0;
      end
    end
    if (l2_poison != want_poison) fail($sformatf("drain beat %h: l2_poison %b, expected %b", l2_addr, l2_poison, want_poison));
    if (l2_poison) error_bit = 1'b1;
    workload_beat(t);

    for (int i = 0; i < 32; i++) bytes += l2_be[i];
    if (drain_measure) begin
      if (drain_first < 0) drain_first = cycle;
      drain_last = cycle;
      drain_bytes += bytes;
    end
    beats_total++;
    beat_cycles.push_back(cycle);
    beat_log.push_back('{l2_addr, l2_data, l2_be, l2_last});
    if (credit_auto) credit_due.push_back(cycle + credit_delay);
    if (l2_last) begin
      state[t] = T_WAIT_DONE;
      commit_reading = 1'b0;
      window_close(cycle + 2);
      if (done_auto) done_due.push_back(cycle + done_delay);
    end
  endfunction

  function automatic bit stores_left(int t);
    foreach (stores[i]) if (stores[i].thread == t && !stores[i].maybe && !stores[i].dropped) return 1'b1;
    return 1'b0;
  endfunction

  // A store held behind a later begin belongs to the next transaction, so the flush does not wait for it.
  function automatic bit ending_stores_left(int t);
    foreach (stores[i])
      if (stores[i].thread == t && !stores[i].maybe && !stores[i].dropped && !stores[i].held) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_zero_outputs(string when);
    if (lsu_st_ready || ld_ready != 2'b00 || cmp_ev_ready) fail($sformatf("a ready is high %s", when));
    if (lsu_st_done || lsu_st_done_thread || rsp_valid != 2'b00 || rsp_retry != 2'b00 || rsp_id[0] != 0 || rsp_id[1] != 0
        || rsp_data[0] != 0 || rsp_data[1] != 0 || rsp_hit[0] != 0 || rsp_hit[1] != 0)
      fail($sformatf("a store or load output is not low %s", when));
    if (rf_rd_req || rf_rd_thread || rf_rd_mask != 0 || rf_wr_valid || rf_wr_thread || rf_wr_pair != 0 || rf_wr_data != 0)
      fail($sformatf("a register file output is not low %s", when));
    if (l2_commit_req || l2_commit_thread || l2_commit_cancel || l2_valid || l2_addr != 0 || l2_data != 0 || l2_be != 0
        || l2_last || l2_poison)
      fail($sformatf("an L2 output is not low %s", when));
    if (cmp_abort != 0 || cmp_abort_cause != 0 || cmp_commit_done != 0 || cmp_retry != 0 || cmp_single_thread_req != 0)
      fail($sformatf("a completion output is not low %s", when));
  endfunction

  // print the active outputs of a cycle
  function automatic void trace_outputs();
    string text = "";
    if (lsu_st_done) text = {text, $sformatf(" st_done t%0d", lsu_st_done_thread)};
    if (!lsu_st_ready) text = {text, " st_hold"};
    for (int p = 0; p < 2; p++)
      if (rsp_valid[p]) text = {text, $sformatf(" rsp%0d id%0d retry%b hit%h", p, rsp_id[p], rsp_retry[p], rsp_hit[p])};
    if (rf_rd_req) text = {text, $sformatf(" rd_req t%0d %h", rf_rd_thread, rf_rd_mask)};
    if (rf_wr_valid) text = {text, $sformatf(" rf_wr t%0d pair%0d", rf_wr_thread, rf_wr_pair)};
    if (l2_commit_req) text = {text, $sformatf(" commit_req t%0d", l2_commit_thread)};
    if (l2_commit_cancel) text = {text, $sformatf(" cancel t%0d", l2_commit_thread)};
    if (l2_valid) text = {text, $sformatf(" beat %h be %h last%b", l2_addr, l2_be, l2_last)};
    if (cmp_abort != 0) text = {text, $sformatf(" abort %b cause %h", cmp_abort, cmp_abort_cause)};
    if (cmp_commit_done != 0) text = {text, $sformatf(" commit_done %b", cmp_commit_done)};
    if (cmp_retry != 0) text = {text, $sformatf(" retry %b", cmp_retry)};
    if (cmp_single_thread_req != 0) text = {text, $sformatf(" single %b", cmp_single_thread_req)};
    if (!cmp_ev_ready) text = {text, " ev_hold"};
    if (text != "") $display("[%0d] out%s", cycle, text);
  endfunction

  // print the model's thread states when they change
  string traced_states = "";

  function automatic void trace_states();
    string text = "";
    for (int t = 0; t < 2; t++) begin
      text = {text, $sformatf("t%0d %s depth %0d", t, state_name(state[t]), depth[t])};
      if (discard[t]) text = {text, " window"};
      text = {text, ", "};
    end
    text = {text, $sformatf("%0d events inside", ev_inside.size())};
    if (text != traced_states) $display("[%0d] model %s", cycle, text);
    traced_states = text;
  endfunction

  function automatic void trace_inputs();
    string text = "";
    if (lsu_st_valid) text = {text, $sformatf(" st%s t%0d %h/%0d", lsu_st_ready ? "" : "(wait)", lsu_st_thread, lsu_st_addr, lsu_st_size)};
    for (int p = 0; p < 2; p++)
      if (ld_valid[p]) text = {text, $sformatf(" ld%0d t%0d id%0d %h/%0d", p, ld_thread[p], ld_id[p], ld_addr[p], ld_size[p])};
    if (snp_valid) text = {text, $sformatf(" snoop %h t%b", snp_addr, snp_threads)};
    if (cmp_ev_valid) text = {text, $sformatf(" ev%s type%0d t%0d", cmp_ev_ready ? "" : "(wait)", cmp_ev_type, cmp_ev_thread)};
    if (rf_cap_valid) text = {text, $sformatf(" cap t%0d pair%0d", rf_cap_thread, rf_cap_pair)};
    if (l2_commit_ack) text = {text, " ack"};
    if (l2_commit_done) text = {text, " done"};
    if (l2_credit) text = {text, " credit"};
    if (text != "") $display("[%0d] in %s", cycle, text);
  endfunction

  // outputs of this cycle
  function automatic void watch_outputs();
    int t;
    int low;
    if (!reset_seen) return;
    if (trace) trace_outputs();
    if (!rst_n) begin
      if (cycle >= reset_fall + 1) check_zero_outputs("in reset");
      return;
    end
    if (!unit_up) begin
      if (lsu_st_ready || ld_ready != 2'b00 || cmp_ev_ready) begin
        unit_up = 1'b1;
        up_cycle = cycle;
        if (!test_mode && cycle != reset_rise + 2)
          fail($sformatf("readies rose %0d cycles after rst_n, not after the two edges of the synchronizer", cycle - reset_rise));
        say($sformatf("unit ready %0d cycles after rst_n rose", cycle - reset_rise));
      end else begin
        if (cycle > reset_rise + (test_mode ? 1 : 6)) fail("readies did not rise after the reset ended");
        check_zero_outputs("before the reset synchronizer released");
        return;
      end
    end
    if ($isunknown({lsu_st_ready, lsu_st_done, lsu_st_done_thread, ld_ready, rsp_valid, rsp_retry, rsp_id[0], rsp_id[1],
                    rsp_data[0], rsp_data[1], rsp_hit[0], rsp_hit[1], rf_rd_req, rf_rd_thread, rf_rd_mask, rf_wr_valid,
                    rf_wr_thread, rf_wr_pair, rf_wr_data, l2_commit_req, l2_commit_thread, l2_commit_cancel, l2_valid,
                    l2_addr, l2_data, l2_be, l2_last, l2_poison, cmp_ev_ready, cmp_abort, cmp_abort_cause,
                    cmp_commit_done, cmp_retry, cmp_single_thread_req}))
      fail("an output is unknown");

    // qualified outputs are zero while their qualifier is low
    if (!lsu_st_done && lsu_st_done_thread) fail("lsu_st_done_thread high without lsu_st_done");
    for (int p = 0; p < 2; p++)
      if (!rsp_valid[p] && (rsp_retry[p] || rsp_id[p] != 0 || rsp_data[p] != 0 || rsp_hit[p] != 0))
        fail($sformatf("load port %0d response signals not zero without rsp_valid", p));
    if (!rf_rd_req && (rf_rd_thread || rf_rd_mask != 0)) fail("rf_rd signals not zero without rf_rd_req");
    if (!rf_wr_valid && (rf_wr_thread || rf_wr_pair != 0 || rf_wr_data != 0)) fail("rf_wr signals not zero without rf_wr_valid");
    if (!l2_commit_req && !l2_commit_cancel && l2_commit_thread) fail("l2_commit_thread high without request or cancel");
    if (!l2_valid && (l2_addr != 0 || l2_data != 0 || l2_be != 0 || l2_last || l2_poison))
      fail("drain signals not zero without l2_valid");
    for (int i = 0; i < 2; i++)
      if (!cmp_abort[i] && cmp_abort_cause[3*i +: 3] != 0) fail($sformatf("cmp_abort_cause of thread %0d without cmp_abort", i));

    // readies
    if (ld_ready != 2'b11) fail($sformatf("load ready low (%b) outside reset", ld_ready));
    if (!lsu_st_ready) hold_cycles.push_back(cycle);
    while (hold_cycles.size() > 0 && hold_cycles[0] <= cycle - 10) begin
      if (!(hold_near(hold_cycles[0] - 8, hold_cycles[0] + 2) || hold_cycles[0] < up_cycle + 3 || hold_stores))
        fail($sformatf("lsu_st_ready low in cycle %0d with no drain or load priority to hold the store pipe", hold_cycles[0]));
      void'(hold_cycles.pop_front());
    end

    foreach (stores[i]) if (stores[i].held) held_seen = cycle;
    if (lsu_st_done) st_done_count[lsu_st_done_thread]++;
    if (rf_rd_req) rd_req_count[rf_rd_thread]++;
    if (cmp_ev_ready) ready_cycles.push_back(cycle);
    while (ready_cycles.size() > 400) void'(ready_cycles.pop_front());
    for (int i = 0; i < 2; i++) if (cmp_commit_done[i]) commit_done_seen[i] = cycle;
    check_store_done();
    check_answers();

    // register capture request
    if (rf_rd_req) begin
      t = rf_rd_thread;

      if (rd_first[t] < 0) begin
        begin_evidence(t);
        if (rd_first[t] >= 0) rd_first[t] = cycle;
      end
      if (rd_first[t] < 0 || cycle < rd_first[t]) fail($sformatf("rf_rd_req for thread %0d that no begin asked for", t));
      if (rf_rd_mask != save_mask[t])
        fail($sformatf("rf_rd_mask %h for thread %0d, expected %h", rf_rd_mask, t, save_mask[t]));
      rd_first[t] = -1;
      schedule_capture(t, rf_rd_mask);
    end
    for (int i = 0; i < 2; i++)
      if (rd_first[i] >= 0 && cycle > rd_last[i]) fail($sformatf("no rf_rd_req after the begin of thread %0d", i));

    // restore pairs in ascending order
    if (rf_wr_valid) begin
      t = rf_wr_thread;
      rf_wr_count[t]++;
      if (state[t] != T_RESTORE || restore_left[t] == 0)
        fail($sformatf("rf_wr of thread %0d in state %s with nothing to restore", t, state_name(state[t])));
      if (capture_left[t] != 0 || cycle <= capture_end[t])
        fail($sformatf("rf_wr of thread %0d before its capture ended", t));
      low = lowest_bit(restore_left[t]);
      if (rf_wr_pair != low) fail($sformatf("rf_wr pair %0d of thread %0d, expected pair %0d", rf_wr_pair, t, low));
      if (rf_wr_data != snapshot[t][low])
        fail($sformatf("rf_wr pair %0d of thread %0d: data %h, expected %h", low, t, rf_wr_data, snapshot[t][low]));
      restore_left[t][low] = 1'b0;
      if (restore_left[t] == 0) begin
        if (engine_end[t] != cycle)
          fail($sformatf("restore of thread %0d ended in cycle %0d, the snapshot engine model ends it in cycle %0d", t, cycle,
                         engine_end[t]));
        restore_end[t] = cycle;
        end_restore(t);
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (state[i] == T_RESTORE && restore_known[i] && capture_left[i] == 0
          && cycle > ((abort_cycle[i] > capture_end[i]) ? abort_cycle[i] : capture_end[i]) + 80)
        fail($sformatf("restore of thread %0d did not finish", i));
      if (state[i] == T_RESTORE && !restore_known[i] && cycle >= restore_limit[i]) begin
        restore_end[i] = (engine_end[i] == cycle) ? cycle : -1;
        end_restore(i);
      end
    end

    // commit request and cancel
    if (l2_commit_cancel) begin
      if (l2_commit_req) fail("l2_commit_req and l2_commit_cancel in one cycle");
      if (!cmp_abort[l2_commit_thread]) fail("l2_commit_cancel without an abort of its thread");
      if (!(commit_open && commit_thread == l2_commit_thread && !commit_draining && !commit_cancelled))
        fail("l2_commit_cancel with no request in verify");
    end
    if (l2_commit_req) begin
      t = l2_commit_thread;
      if (state[t] != T_FLUSH) fail($sformatf("l2_commit_req for thread %0d in state %s", t, state_name(state[t])));
      if (commit_open || cycle < commit_free_cycle) fail("l2_commit_req while another commit is in progress");
      if (image[t].num() == 0) fail($sformatf("l2_commit_req for thread %0d, which holds no line", t));
      commit_open = 1'b1;
      commit_reading = 1'b1;
      commit_cancelled = 1'b0;
      commit_thread = t[0];
      commit_req_cycle = cycle;
      commit_ack_cycle = -1;
      commit_draining = 1'b0;
      build_beats(t);
      list_seen.delete();
      list_done = 1'b0;
      list_last_cycle = -1;
      state[t] = T_VERIFY;
      say($sformatf("thread %0d requests its commit, %0d lines", t, commit_lines));
      if (trace) foreach (list_lines[i]) say($sformatf("line %h in slot %0d", list_lines[i], image[t][list_lines[i]].slot));
      foreach (image[t][line]) begin
        for (int d = 0; d < 16; d++)
          if (image[t][line].written[d] && image[t][line].bad_parity[d])
            expect_abort(t, CAUSE_PARITY, cycle, cycle + 8 * commit_lines + 60, 1'b1, {12'h0, line, d[3:0], 3'h0});
      end
    end

    // drain beats
    credit_history[cycle % 16] = credits;
    if (commit_open && !commit_cancelled && !list_done && !l2_valid && !cmp_abort[commit_thread]
        && cycle > commit_req_cycle + 8 + 8 * list_seen.size() && cycle > last_store_take + 40
        && credits > 0 && credit_history[(cycle - 1) % 16] > 0 && credit_history[(cycle - 2) % 16] > 0)
      fail($sformatf("line list of thread %0d stopped after %0d of %0d lines with %0d credits", commit_thread, list_seen.size(),
                     list_lines.size(), credits));
    if (l2_valid) begin
      check_beat();
    end else if (commit_open && commit_draining && commit_reading) begin
      low = L2_CREDITS;
      for (int i = 0; i < 9; i++) if (credit_history[(cycle - i) % 16] < low) low = credit_history[(cycle - i) % 16];
      if (low > 4) fail($sformatf("drain paused with %0d credits available", credits));
    end
    // the verify pass gives way to merge reads, so only a quiet store port starts the clock
    if (commit_open && commit_reading && !commit_draining && commit_ack_cycle >= 0
        && cycle > ((commit_ack_cycle > commit_req_cycle + 8 * commit_lines) ? commit_ack_cycle : commit_req_cycle + 8 * commit_lines) + 80
        && cycle > last_store_take + 80 && credit_auto)
      fail("drain did not start after the acknowledge");

    // retries before aborts, so that a yield finds its cause
    for (int i = 0; i < 2; i++) if (cmp_retry[i]) handle_retry(i);
    for (int i = 0; i < 2; i++) if (cmp_abort[i]) observe_abort(i, cmp_abort_cause[3*i +: 3]);
    allocate_lines();
    for (int i = 0; i < 2; i++) begin
      for (int k = expects[i].size() - 1; k >= 0; k--) begin
        if (expects[i][k].last >= cycle) continue;
        if (expects[i][k].definite)
          fail($sformatf("thread %0d did not abort with cause %s by cycle %0d (state %s)", i,
                         cause_name(expects[i][k].cause), expects[i][k].last, state_name(state[i])));
        expects[i].delete(k);
      end
    end

    // commit done pulses
    for (int i = 0; i < 2; i++) begin
      if (commit_done_due[i] == cycle) begin
        if (!cmp_commit_done[i]) fail($sformatf("no cmp_commit_done for thread %0d the cycle after l2_commit_done arrived", i));
        commit_done_due[i] = -1;
        commit_complete(i);
      end else if (cmp_commit_done[i]) begin
        if (state[i] == T_FLUSH && image[i].num() == 0 && !ending_stores_left(i) && (!commit_open || commit_cancelled)
            && cycle > flush_cycle[i])
          commit_complete(i);
        else
          fail($sformatf("cmp_commit_done for thread %0d in state %s without a finished commit", i, state_name(state[i])));
      end
    end

    // a thread in flush must move on once its stores are written and the engine is free
    for (int i = 0; i < 2; i++) begin
      if (state[i] == T_FLUSH && !commit_open && !ending_stores_left(i) && cycle >= commit_free_cycle) begin
        if (flush_ready[i] < 0) flush_ready[i] = cycle;
        else if (cycle > flush_ready[i] + 24 && !hold_near(cycle - 24, cycle))
          fail($sformatf("thread %0d stays in flush with its stores written and the engine free", i));
      end else begin
        flush_ready[i] = -1;
      end
    end

    // single-thread requests
    if (cmp_single_thread_req == 2'b11) fail("both single-thread requests raised");
    for (int i = 0; i < 2; i++) if (single_req[i]) single_high[i] = cycle;
    for (int i = 0; i < 2; i++)
      if (cmp_single_thread_req[i] != single_req[i])
        if (!(cmp_single_thread_req[i] && !single_req[i] && cycle <= single_fall[i] + 1))
          fail($sformatf("cmp_single_thread_req[%0d] is %b, expected %b", i, cmp_single_thread_req[i], single_req[i]));

    for (int i = 0; i < 2; i++) predict_refusal(i);
    step_engine();
  endfunction

  // Advance the snapshot engine by this cycle. It serves thread 0 first, writes the 16 record entries in cycles
  // without a landing capture pair, waits for the thread's own capture and then reads one pair a cycle.
  function automatic void step_engine();
    bit pending;
    case (engine_phase)
      0: begin
        if (state[0] == T_RESTORE || state[1] == T_RESTORE) begin
          engine_phase = 1;
          engine_thread = (state[0] == T_RESTORE) ? 0 : 1;
          engine_entry = 0;
        end
      end
      1: begin
        if (!rf_cap_valid) begin
          if (engine_entry == 15) engine_phase = 2;
          engine_entry++;
        end
      end
      2: begin
        pending = capture_left[engine_thread] != 0 || (rf_cap_valid && rf_cap_thread == engine_thread);
        if (!pending) begin
          engine_phase = 3;
          engine_left = save_mask[engine_thread];
        end
      end
      default: begin
        if (engine_left != 0) begin
          engine_left[lowest_bit(engine_left)] = 1'b0;
        end else begin
          engine_phase = 0;
          engine_end[engine_thread] = cycle + 1;
          if (state[engine_thread] == T_RESTORE && !restore_known[engine_thread]) restore_limit[engine_thread] = cycle + 1;
        end
      end
    endcase
  endfunction

  // A thread above the threshold whose backoff timer has run out refuses a begin of its own at the head of the
  // event buffer while the other thread's request is raised, so that the begin does not hold the port.
  function automatic void predict_refusal(int t);
    if (state[t] != T_BACKOFF || backoff_done[t] < 0 || cycle < backoff_done[t]) return;
    if (retry_count[t] <= int'(ctrl[3:0]) || !single_req[1 - t] || discard[t]) return;
    if (ev_inside.size() == 0 || ev_inside[0].kind != EV_BEGIN || ev_inside[0].thread != t || ev_inside[0].stale) return;
    void'(ev_inside.pop_front());
    refusal_due[t] = cycle + 1;
    expect_abort(t, CAUSE_YIELD, cycle + 1, cycle + 1, 1'b1);
  endfunction

  // end of a backoff
  function automatic void handle_retry(int t);
    logic [15:0] mask;
    longint delay;
    bit match;
    int other = 1 - t;
    if (!(state[t] == T_BACKOFF || (state[t] == T_RESTORE && !restore_known[t] && constrained[t])))
      fail($sformatf("cmp_retry of thread %0d in state %s", t, state_name(state[t])));
    mask = backoff_mask(t);
    // a thread above the threshold waits out the other thread's request, so its backoff has no bound then
    if (state[t] == T_BACKOFF && backoff_start[t] >= 0 && single_high[other] < backoff_start[t]) begin
      delay = cycle - backoff_start[t];
      say($sformatf("thread %0d retries %0d cycles after its restore, mask %h", t, delay, mask));
      if (delay < 1 || delay > 1 + longint'(mask) + 4)
        fail($sformatf("backoff of thread %0d lasted %0d cycles, outside 1 + (lfsr & %h)", t, delay, mask));
      if (lfsr_known) begin
        match = 1'b0;
        for (longint k = backoff_start[t] - 4; k <= backoff_start[t] + 2; k++)
          for (int o = -1; o <= 3; o++)
            if (delay == 1 + longint'(lfsr_after(k - up_cycle) & mask) + o) match = 1'b1;
        if (!match) fail($sformatf("backoff of thread %0d (%0d cycles) does not follow the LFSR", t, delay));
      end
      if (backoff_done[t] >= 0 && cycle != backoff_done[t] + 1)
        fail($sformatf("thread %0d retried in cycle %0d, its backoff timer ran out in cycle %0d", t, cycle, backoff_done[t]));
    end
    if (retry_count[t] > int'(ctrl[3:0])) begin
      if (single_req[other]) fail($sformatf("thread %0d retried above the threshold while thread %0d holds its request", t, other));
      if (!cmp_single_thread_req[t]) fail($sformatf("no cmp_single_thread_req with the retry of thread %0d above the threshold", t));
      single_req[t] = 1'b1;
      say($sformatf("thread %0d asks for single-thread mode", t));
      foreach (expects[other][i]) if (expects[other][i].cause == CAUSE_YIELD) expects[other][i].last = cycle + 2;
      if (abortable(other)) expect_abort(other, CAUSE_YIELD, cycle, cycle + 2, !(state[other] == T_VERIFY && commit_ack_cycle >= 0));
    end
    state[t] = T_IDLE;
    retry_cycle[t] = cycle;
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Give each doubleword odd parity. A merge read checked against a wrong parity bit then fails.
  function automatic logic [127:0] odd_words(logic [127:0] data);
    for (int d = 0; d < 2; d++) if (!(^data[64*d +: 64])) data[64*d] = ~data[64*d];
    return data;
  endfunction

  // the register file answers a capture request
  function automatic void schedule_capture(int t, logic [15:0] mask);
    int pairs [$];
    int pick;
    int swap;
    longint due;
    capture_req_t item;
    for (int k = 0; k < 16; k++) if (mask[k]) pairs.push_back(k);
    if (rf_order == 1) pairs.reverse();
    if (rf_order == 2)
      for (int i = pairs.size() - 1; i > 0; i--) begin
        pick = $urandom_range(0, i);
        swap = pairs[i];
        pairs[i] = pairs[pick];
        pairs[pick] = swap;
      end
    due = cycle + rf_delay;
    foreach (pairs[i]) begin
      if (rf_gap > 0) due += $urandom_range(0, rf_gap);
      item.due = due;
      item.thread = t[0];
      item.pair = pairs[i][3:0];
      item.data = random_data();
      cap_q.push_back(item);
      due++;
    end
  endfunction


  function automatic bit end_waits_for_stores(int t);
    foreach (st_q[i]) if (st_q[i].thread == t) return 1'b1;
    return 1'b0;
  endfunction

  // drive the inputs of this cycle
  function automatic void drive_inputs();
    int pick;

    // store port
    lsu_st_valid = 1'b0;
    lsu_st_thread = 1'b0;
    lsu_st_addr = '0;
    lsu_st_size = '0;
    lsu_st_data = '0;
    if (st_q.size() > 0 && !hold_stores
        && (st_q[0].stale ? abort_cycle[st_q[0].thread] == cycle
                          : (store_open(st_q[0].thread) || begin_waiting(st_q[0].thread) || !rst_n))) begin
      lsu_st_valid = 1'b1;
      lsu_st_thread = st_q[0].thread;
      lsu_st_addr = st_q[0].addr;
      lsu_st_size = st_q[0].size;
      lsu_st_data = st_q[0].data;
    end

    // load ports
    for (int p = 0; p < 2; p++) begin
      ld_valid[p] = 1'b0;
      ld_thread[p] = 1'b0;
      ld_id[p] = '0;
      ld_addr[p] = '0;
      ld_size[p] = '0;
      if (ld_q[p].size() > 0) begin
        ld_valid[p] = 1'b1;
        ld_thread[p] = ld_q[p][0].thread;
        ld_id[p] = next_id[p];
        ld_addr[p] = ld_q[p][0].addr;
        ld_size[p] = ld_q[p][0].size;
      end
    end

    // snoop port
    snp_valid = 1'b0;
    snp_addr = '0;
    snp_threads = '0;
    if (sn_q.size() > 0) begin
      snp_valid = 1'b1;
      snp_addr = sn_q[0].line;
      snp_threads = sn_q[0].threads;
      void'(sn_q.pop_front());
    end

    // completion port
    cmp_ev_valid = 1'b0;
    cmp_ev_type = '0;
    cmp_ev_thread = 1'b0;
    cmp_ev_mask = '0;
    cmp_ev_constrained = 1'b0;
    cmp_ev_code = '0;
    cmp_ev_iaddr = '0;
    if (ev_q.size() > 0 && !(ev_q[0].kind == EV_END && end_waits_for_stores(ev_q[0].thread)) && ev_q[0].due <= cycle) begin
      cmp_ev_valid = 1'b1;
      cmp_ev_type = ev_q[0].kind;
      cmp_ev_thread = ev_q[0].thread;
      cmp_ev_mask = ev_q[0].mask;
      cmp_ev_constrained = ev_q[0].constrained;
      cmp_ev_code = ev_q[0].code;
      cmp_ev_iaddr = ev_q[0].iaddr;
    end

    // register file captures, earliest first
    rf_cap_valid = 1'b0;
    rf_cap_thread = 1'b0;
    rf_cap_pair = '0;
    rf_cap_data = '0;
    pick = -1;
    foreach (cap_q[i]) if (cap_q[i].due <= cycle && (pick < 0 || cap_q[i].due < cap_q[pick].due)) pick = i;
    if (pick >= 0) begin
      rf_cap_valid = 1'b1;
      rf_cap_thread = cap_q[pick].thread;
      rf_cap_pair = cap_q[pick].pair;
      rf_cap_data = cap_q[pick].data;
      cap_q.delete(pick);
    end

    // L2 answers
    l2_commit_ack = 1'b0;
    l2_commit_done = 1'b0;
    l2_credit = 1'b0;
    // The L2 acknowledges only after the last beat of the line list, and never a request whose list was cut short.
    if (ack_due.size() > 0 && ack_due[0] <= cycle) begin
      if (commit_open && commit_cancelled && !list_done) begin
        void'(ack_due.pop_front());
      end else if (!commit_open || (list_done && cycle > list_last_cycle)) begin
        l2_commit_ack = 1'b1;
        void'(ack_due.pop_front());
      end
    end
    if (done_due.size() > 0 && done_due[0] <= cycle) begin
      l2_commit_done = 1'b1;
      void'(done_due.pop_front());
    end
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      l2_credit = 1'b1;
      void'(credit_due.pop_front());
    end
  endfunction

  // open a transaction at depth 0
  function automatic void open_transaction(int t, event_req_t item);
    depth[t] = 1;
    save_mask[t] = item.mask;
    constrained[t] = item.constrained;
    begin_iaddr[t] = item.iaddr;
    capture_end[t] = -1;
    if (item.mask != 0) begin
      state[t] = T_CAPTURE;
      capture_left[t] = item.mask;
      rd_first[t] = cycle + 1;
      rd_last[t] = cycle + 6;
    end else begin
      state[t] = T_ACTIVE;
    end
    if (state[1 - t] == T_BACKOFF && retry_count[1 - t] > int'(ctrl[3:0]))
      expect_abort(t, CAUSE_YIELD, cycle, cycle + 100000, 1'b0);
    release_held(t);
  endfunction

  function automatic bit event_can_go(logic [1:0] kind, int t);
    if (kind == EV_TAKEN) return 1'b1;
    if (event_abort_due[t]) return 1'b0;
    foreach (expects[t][i]) if (expects[t][i].definite && expects[t][i].first <= cycle + 1) return 1'b0;
    case (state[t])
      T_IDLE, T_ACTIVE: return 1'b1;
      T_CAPTURE: return kind != EV_END;
      T_RESTORE, T_BACKOFF: return kind != EV_BEGIN;
      default: return 1'b0;
    endcase
  endfunction

  // an event that its thread can take now
  function automatic void handle_event(event_req_t item);
    int t = item.thread;
    case (item.kind)
      EV_BEGIN: begin
        case (state[t])
          T_IDLE: open_transaction(t, item);
          T_RESTORE: begin
            end_restore(t);
            open_transaction(t, item);
          end
          T_CAPTURE, T_ACTIVE: begin
            if (depth[t] == 15) begin
              expect_abort(t, CAUSE_NEST, cycle + 1, cycle + 8, 1'b1, 64'h0, 8'h0, item.iaddr);
              event_abort_due[t] = 1'b1;
            end else begin
              depth[t]++;
              release_held(t);
            end
          end
          default: fail($sformatf("bench handled a begin of thread %0d in state %s", t, state_name(state[t])));
        endcase
      end
      EV_END: begin
        case (state[t])
          T_IDLE, T_RESTORE, T_BACKOFF: ;
          T_ACTIVE: begin
            depth[t]--;
            if (depth[t] == 0) begin
              state[t] = T_FLUSH;
              flush_cycle[t] = cycle;
            end
          end
          default: fail($sformatf("bench handled an end of thread %0d in state %s", t, state_name(state[t])));
        endcase
      end
      EV_ABORT: begin
        case (state[t])
          T_IDLE, T_RESTORE, T_BACKOFF: ;
          T_CAPTURE, T_ACTIVE: begin
            expect_abort(t, CAUSE_EXPLICIT, cycle + 1, cycle + 8, 1'b1, 64'h0, item.code, item.iaddr);
            event_abort_due[t] = 1'b1;
          end
          default: fail($sformatf("bench handled an abort event of thread %0d in state %s", t, state_name(state[t])));
        endcase
      end
      default: ;
    endcase
  endfunction

  // hand the waiting events to their threads in order, dropping those discarded when they were taken
  function automatic void handle_waiting_events();
    while (ev_inside.size() > 0 && (ev_inside[0].stale || event_can_go(ev_inside[0].kind, ev_inside[0].thread))) begin
      if (!ev_inside[0].stale) handle_event(ev_inside[0]);
      void'(ev_inside.pop_front());
    end
  endfunction

  // The window is judged at the edge that takes the event, and an abort-taken event closes it there.
  function automatic void take_event(event_req_t item);
    int t = item.thread;
    item.stale = 1'b0;
    if (item.kind == EV_TAKEN) begin
      if (discard[t]) begin
        discard[t] = 1'b0;
        discard_close[t] = cycle;
        say($sformatf("abort-taken event of thread %0d closes its discard window", t));
      end
      item.stale = 1'b1;
    end else if (discard[t]) begin
      item.stale = 1'b1;
      stale_events[t]++;
      stale_states[t][state[t]] = 1'b1;
      say($sformatf("event %0d of thread %0d discarded in its window", item.kind, t));
    end else if (item.kind == EV_BEGIN) begin
      begin_take[t] = cycle;
    end
    ev_inside.push_back(item);
  endfunction

  // transfers of this cycle
  function automatic void watch_inputs();
    lookup_t look;
    if (trace) trace_inputs();
    if (!reset_seen && rst_n) return;
    if (!rst_n) begin
      if (!reset_seen || reset_rise >= 0 || reset_fall < 0) begin
        reset_seen = 1'b1;
        reset_fall = cycle;
        reset_rise = -1;
        reset_model();
        say("rst_n asserted");
      end
      if (lsu_st_ready || ld_ready != 2'b00 || cmp_ev_ready) fail("a ready is high while rst_n is low");
      return;
    end
    if (reset_rise < 0) begin
      reset_rise = cycle;
      say("rst_n released");
    end
    if (!unit_up) begin
      // In test mode rst_n reaches the flops directly, so the readies follow it between edges.
      if ((lsu_st_ready || ld_ready != 2'b00 || cmp_ev_ready) && !test_mode) fail("a ready rose between clock edges");
      return;
    end

    // lines of a finished commit are gone for lookups taken after l2_commit_done
    for (int i = 0; i < 2; i++)
      if (done_cycle[i] == cycle - 1) begin
        image[i].delete();
        visible[i].delete();
        free_slots(i);
      end

    // lookups see the stores reported before this cycle
    for (int p = 0; p < 2; p++) begin
      if (ld_valid[p] && ld_ready[p]) begin
        look = snap_lookup(ld_thread[p], ld_id[p], ld_addr[p], ld_size[p]);
        if (look.parity_error && abortable(look.thread)) begin
          for (int j = 0; j <= int'(look.size); j++) begin
            if (look.parity_error && visible[look.thread][look.addr[51:7]].bad_parity[(int'(look.addr[6:0]) + j) / 8]
                && visible[look.thread][look.addr[51:7]].written[(int'(look.addr[6:0]) + j) / 8]) begin
              expect_abort(look.thread, CAUSE_PARITY, cycle + 2, cycle + 9, 1'b0,
                           {12'h0, look.addr[51:7], 4'((int'(look.addr[6:0]) + j) / 8), 3'h0});
              break;
            end
          end
        end
        lookups[p].push_back(look);
        void'(ld_q[p].pop_front());
        next_id[p]++;
      end
    end
    foreach (reported[i]) if (reported[i].report == cycle) make_visible(reported[i]);

    // L2 answers
    if (l2_credit) begin
      credits++;
      if (credits > L2_CREDITS) fail("bench returned more credits than beats");
    end
    if (l2_commit_ack && commit_open && commit_ack_cycle < 0 && !commit_draining && !commit_cancelled) commit_ack_cycle = cycle;
    if (l2_commit_done && commit_open && commit_cancelled) begin
      cancel_done_cycle = cycle;
      commit_open = 1'b0;
      commit_cancelled = 1'b0;
      commit_free_cycle = cycle + 2;
    end else if (l2_commit_done && commit_open && state[commit_thread] == T_WAIT_DONE) begin
      done_cycle[commit_thread] = cycle;
      commit_done_due[commit_thread] = cycle + 2;
      commit_open = 1'b0;
      commit_free_cycle = cycle + 2;
    end

    // store
    if (lsu_st_valid && lsu_st_ready) begin
      last_store_take = cycle;
      take_store();
      void'(st_q.pop_front());
    end

    // the load-store unit has now seen the abort and discards the copies it did not hand over
    for (int i = st_q.size() - 1; i >= 0; i--) if (st_q[i].stale) st_q.delete(i);

    // snoop compared in the next cycle
    if (snp_valid) begin
      for (int t = 0; t < 2; t++) begin
        if (!snp_threads[t] || !(image[t].exists(snp_addr) || held_line(t, snp_addr))) continue;
        case (state[t])
          T_CAPTURE, T_ACTIVE, T_FLUSH:
            expect_abort(t, CAUSE_SNOOP, cycle + 2, cycle + 2, 1'b1, {12'h0, snp_addr, 7'h0});
          T_VERIFY:
            expect_abort(t, CAUSE_SNOOP, cycle + 2, cycle + 2, commit_ack_cycle < 0 || commit_ack_cycle == cycle,
                         {12'h0, snp_addr, 7'h0});
          default: ;
        endcase
      end
    end

    // transaction events, before this cycle's capture
    // A ready flop lets the port take an event or two behind one that waits, so those wait inside the unit.
    handle_waiting_events();
    ev_on_port = cmp_ev_valid && !cmp_ev_ready;
    if (cmp_ev_valid && cmp_ev_ready) begin
      take_event(ev_q.pop_front());
      handle_waiting_events();
      if (ev_inside.size() > 2)
        fail($sformatf("completion port took a third event while the event of thread %0d waits in state %s",
                       ev_inside[0].thread, state_name(state[ev_inside[0].thread])));
      ev_blocked_since = -1;
    end else if (cmp_ev_valid && ev_inside.size() == 0
                 && (cmp_ev_type == EV_TAKEN || discard[cmp_ev_thread] || event_can_go(cmp_ev_type, cmp_ev_thread))) begin
      if (ev_blocked_since < 0) ev_blocked_since = cycle;
      else if (cycle > ev_blocked_since + 12)
        fail($sformatf("event %0d of thread %0d not taken in state %s", cmp_ev_type, cmp_ev_thread, state_name(state[cmp_ev_thread])));
    end else begin
      ev_blocked_since = -1;
    end

    if (trace) trace_states();

    // register pairs
    if (rf_cap_valid) begin
      if (!capture_left[rf_cap_thread][rf_cap_pair]) fail("bench sent a pair that was not asked for");
      snapshot[rf_cap_thread][rf_cap_pair] = rf_cap_data;
      capture_left[rf_cap_thread][rf_cap_pair] = 1'b0;
      if (capture_left[rf_cap_thread] == 0) begin
        capture_end[rf_cap_thread] = cycle;
        if (state[rf_cap_thread] == T_CAPTURE) state[rf_cap_thread] = T_ACTIVE;
      end
    end
  endfunction

  // APB master
  int apb_count = 0;
  int pclk_reset_edges = 0;
  bit clk_reset_at_edge = 1'b0;
  int apb_transfers = 0;

  always @(posedge pclk) begin
    pclk_reset_edges <= presetn ? 0 : pclk_reset_edges + 1;
    clk_reset_at_edge <= !rst_n || !unit_up;
  end

  // response of the transfer in progress if its access was performed just before the clk reset
  bit before_reset_known = 1'b0;
  logic [31:0] before_reset_rdata = '0;
  bit before_reset_error = 1'b0;
  int reset_ends = 0;

  // Predict the response of an access performed now, where the register model can tell it
  function automatic bit predict_response(bit write, logic [11:0] addr, output logic [31:0] rdata, output bit err);
    logic [11:0] word = {addr[11:2], 2'b00};
    bit mapped = word[11:10] == 2'b10 || word inside {REG_CTRL, REG_STATUS, REG_ERROR, REG_INJECT, REG_LFSR, REG_COMMITS0,
                                                     REG_COMMITS1, REG_ABORTS0, REG_ABORTS1, REG_RETRIES};
    rdata = '0;
    err = !mapped;
    if (write || !mapped) return 1'b1;
    case (word)
      REG_CTRL: rdata = {24'h0, 4'(backoff_limit()), ctrl[3:0]};
      REG_ERROR: rdata = {31'h0, error_bit};
      REG_INJECT: rdata = {30'h0, inject_drain, inject_armed};
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // Take the prediction before the model is reset, which happens at the next clk sample
  always @(negedge rst_n) begin
    before_reset_known = apb_psel && predict_response(apb_pwrite, apb_paddr, before_reset_rdata, before_reset_error);
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit now,
                              output logic [31:0] rdata, output bit err, output bit abandoned);
    int waited = 0;
    rdata = '0;
    err = 1'b0;
    abandoned = 1'b0;
    if (!now) @(negedge pclk);
    while (!presetn) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : '0;
    @(negedge pclk);
    if (!presetn) begin
      abandoned = 1'b1;
    end else begin
      apb_penable = 1'b1;
      forever begin
        if (!presetn) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          err = apb_pslverr;
          break;
        end
        @(negedge pclk);
        waited++;
        if (waited > 3000) fail($sformatf("APB transfer to %h did not end", addr));
      end
      if (!abandoned) @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_transfers++;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit abandoned;
    apb_transfer(1'b1, addr, data, 1'b0, rdata, err, abandoned);
    if (abandoned) fail($sformatf("APB write to %h abandoned", addr));
    if (err) fail($sformatf("apb_pslverr on a write to %h", addr));
    case (addr)
      REG_CTRL: ctrl = data[7:0];
      REG_ERROR: if (data[0]) error_bit = 1'b0;
      REG_INJECT: begin
        inject_armed = data[0];
        inject_drain = data[1];
      end
      REG_LFSR: if (data[15:0] != 0) lfsr_known = 1'b0;
      default: ;
    endcase
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input bit now = 1'b0);
    bit err;
    bit abandoned;
    apb_transfer(1'b0, addr, '0, now, data, err, abandoned);
    if (abandoned) fail($sformatf("APB read of %h abandoned", addr));
    if (err) fail($sformatf("apb_pslverr on a read of %h", addr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] want, string what, bit now = 1'b0);
    logic [31:0] data;
    apb_read(addr, data, now);
    if (data != want) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, want));
  endtask

  // APB outputs in every pclk cycle
  initial begin
    forever begin
      @(negedge pclk);
      #1.0;
      if (!presetn) begin
        apb_count = 0;
        before_reset_known = 1'b0;
        if (pclk_reset_edges >= 2 && (apb_pready || apb_pslverr || apb_prdata != 0))
          fail("an APB output is not low while presetn is low");
        continue;
      end
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) fail("an APB output is unknown");
      if (apb_psel && !apb_penable) apb_count = 1;
      else if (apb_psel) apb_count++;
      else apb_count = 0;
      if (!apb_pready && (apb_pslverr || apb_prdata != 0)) fail("apb_prdata or apb_pslverr not zero while apb_pready is low");
      if (apb_pready) begin
        if (!(apb_psel && apb_penable)) fail("apb_pready high outside an access phase");
        if (apb_count < 4) fail($sformatf("APB transfer ended after %0d pclk cycles", apb_count));

        // A transfer whose access was done before a clk reset may end during it, but only with that access's response.
        if (clk_reset_at_edge || !rst_n || !unit_up) begin
          if (!before_reset_known)
            fail($sformatf("APB transfer to %h ended while the clk domain was in reset", apb_paddr));
          if (apb_prdata != before_reset_rdata || apb_pslverr != before_reset_error)
            fail($sformatf("APB transfer to %h (write %b) ended in a clk reset with data %h and pslverr %b, not %h and %b %s",
                           apb_paddr, apb_pwrite, apb_prdata, apb_pslverr, before_reset_rdata, before_reset_error,
                           "from before the reset"));
          reset_ends++;
        end
        before_reset_known = 1'b0;
      end
    end
  end

  // run helpers
  longint iaddr_seq = 64'h0000_4000_0000_1000;

  function automatic logic [51:0] line_addr(int n);
    logic [44:0] line;
    line = 45'h0_1A2B_3C00 + 45'(n) * 45'h1_0003;
    return {line, 7'h0};
  endfunction

  task automatic push_event(logic [1:0] kind, int t, logic [15:0] mask = '0, bit constr = 1'b0, logic [7:0] code = '0);
    event_req_t item;
    item.kind = kind;
    item.thread = t[0];
    item.mask = mask;
    item.constrained = constr;
    item.code = code;

    // fill the fields that the event type does not use
    if (kind != EV_BEGIN) begin
      item.mask = 16'($urandom);
      item.constrained = 1'($urandom);
    end
    if (kind == EV_END || kind == EV_TAKEN) item.code = 8'($urandom);
    iaddr_seq += 64'h44;
    item.iaddr = iaddr_seq;
    item.due = 0;
    item.stale = 1'b0;
    ev_q.push_back(item);
  endtask

  task automatic wait_events(int limit = 3000);
    int waited = 0;
    while (ev_q.size() > 0 || ev_inside.size() > 0) begin
      step();
      if (++waited > limit) fail("events were not taken");
    end
  endtask

  task automatic tx_begin(int t, logic [15:0] mask = '0, bit constr = 1'b0);
    push_event(EV_BEGIN, t, mask, constr);
    wait_events();
  endtask

  task automatic tx_end(int t);
    push_event(EV_END, t);
  endtask

  task automatic st(int t, logic [51:0] addr, int size, logic [127:0] data);
    store_req_t item;
    item.thread = t[0];
    item.addr = addr;
    item.size = size[3:0];
    item.data = data;
    item.stale = 1'b0;
    st_q.push_back(item);
  endtask

  // store every byte of a line
  task automatic fill_line(int t, logic [51:0] addr);
    for (int q = 0; q < 8; q++) st(t, addr + 52'(q * 16), 15, random_data());
  endtask

  task automatic wait_stores(int limit = 3000);
    int waited = 0;
    while (st_q.size() > 0 || stores_left(0) || stores_left(1)) begin
      step();
      if (++waited > limit) fail("stores were not written");
    end
  endtask

  task automatic ld(int p, int t, logic [51:0] addr, int size);
    load_req_t item;
    item.thread = t[0];
    item.addr = addr;
    item.size = size[3:0];
    ld_q[p].push_back(item);
  endtask

  task automatic wait_loads();
    int waited = 0;
    while (ld_q[0].size() > 0 || ld_q[1].size() > 0 || lookups[0].size() > 0 || lookups[1].size() > 0) begin
      step();
      if (++waited > 3000) fail("lookups were not answered");
    end
  endtask

  task automatic snoop(logic [51:0] addr, logic [1:0] threads);
    snoop_req_t item;
    item.line = addr[51:7];
    item.threads = threads;
    sn_q.push_back(item);
  endtask

  task automatic wait_state(int t, thread_state_t want, int limit = 3000);
    int waited = 0;
    while (state[t] != want) begin
      step();
      if (++waited > limit)
        fail($sformatf("thread %0d did not reach state %s (in %s)", t, state_name(want), state_name(state[t])));
    end
  endtask

  task automatic wait_window(int t, int limit = 200);
    int waited = 0;
    while (discard[t]) begin
      step();
      if (++waited > limit) fail($sformatf("discard window of thread %0d did not close", t));
    end
  endtask

  task automatic wait_restful(int t, int limit = 3000);
    int waited = 0;
    while (!(state[t] == T_IDLE || state[t] == T_ACTIVE)) begin
      step();
      if (++waited > limit) fail($sformatf("thread %0d stays in %s", t, state_name(state[t])));
    end
  endtask

  task automatic commit(int t);
    tx_end(t);
    wait_events();
    wait_state(t, T_IDLE);
  endtask

  task automatic wait_capture(int t);
    int waited = 0;
    while (state[t] == T_CAPTURE || rd_first[t] >= 0) begin
      step();
      if (++waited > 3000) fail("capture did not end");
    end
  endtask

  task automatic wait_beat();
    int waited = 0;
    while (!(commit_open && commit_draining)) begin
      step();
      if (++waited > 3000) fail("drain did not start");
    end
  endtask

  task automatic settle(int count = 8);
    int waited = 0;
    while (st_q.size() > 0 || ld_q[0].size() > 0 || ld_q[1].size() > 0 || lookups[0].size() > 0
           || lookups[1].size() > 0 || ev_q.size() > 0 || cap_q.size() > 0 || sn_q.size() > 0 || stores_left(0)
           || stores_left(1)) begin
      step();
      if (++waited > 5000) fail("traffic did not drain");
    end
    step(count);
  endtask

  task automatic expect_abort_seen(int t, longint when, logic [2:0] cause, string what);
    if (abort_cycle[t] != when || last_cause[t] != cause)
      fail($sformatf("%s: expected cmp_abort[%0d] with cause %s in cycle %0d, last abort was cycle %0d cause %s", what, t,
                     cause_name(cause), when, abort_cycle[t], cause_name(last_cause[t])));
  endtask

  // register values the model predicts
  function automatic logic [31:0] status_now();
    logic [31:0] value = '0;
    for (int t = 0; t < 2; t++) begin
      value[t] = state[t] inside {T_CAPTURE, T_ACTIVE, T_FLUSH, T_VERIFY, T_DRAIN, T_WAIT_DONE};
      value[2 + t] = single_req[t];
    end
    value[9:4] = 6'(slots_used());
    return value;
  endfunction

  function automatic logic [11:0] window_addr(int t, int region, int entry, int word);
    return 12'h800 | 12'(t << 9) | 12'(region << 8) | 12'(entry << 4) | 12'(word << 2);
  endfunction

  // read a thread's diagnostic record over APB
  task automatic check_record(int t, int words = 32);
    logic [31:0] data;
    logic [63:0] dword;
    int lines;
    if (!diag_valid[t]) fail("no abort to read the record of");
    for (int k = 0; k < words; k++) begin
      apb_read(window_addr(t, 1, k / 2, (k % 2) * 2), data);
      dword[31:0] = data;
      apb_read(window_addr(t, 1, k / 2, (k % 2) * 2 + 1), data);
      dword[63:32] = data;
      if (k == 2) begin
        if (dword != diag[t][2] && dword != diag_dw2_other[t])
          fail($sformatf("record of thread %0d word 2 is %h, expected %h", t, dword, diag[t][2]));
      end else if (k == 4) begin
        lines = int'(dword[21:16]);
        if (dword[15:0] != diag[t][4][15:0] || dword[63:22] != 0 || lines < diag_lines_low[t] || lines > diag_lines_high[t])
          fail($sformatf("record of thread %0d word 4 is %h, expected mask %h and %0d to %0d lines", t, dword,
                         diag[t][4][15:0], diag_lines_low[t], diag_lines_high[t]));
      end else if (dword != diag[t][k]) begin
        fail($sformatf("record of thread %0d word %0d is %h, expected %h", t, k, dword, diag[t][k]));
      end
    end
    say($sformatf("record of thread %0d read, %0d words", t, words));
  endtask

  task automatic check_snapshot(int t, logic [15:0] mask);
    logic [31:0] data;
    for (int k = 0; k < 16; k++) begin
      if (!mask[k]) continue;
      for (int w = 0; w < 4; w++) begin
        apb_read(window_addr(t, 0, k, w), data);
        if (data != snapshot[t][k][w*32 +: 32])
          fail($sformatf("snapshot of thread %0d pair %0d word %0d is %h, expected %h", t, k, w, data, snapshot[t][k][w*32 +: 32]));
      end
    end
  endtask

  // read the counters back to back, each setup phase in the cycle after the last transfer ended
  task automatic check_counters();
    apb_expect(REG_COMMITS0, {16'h0, commits[0]}, "COMMITS0");
    apb_expect(REG_COMMITS1, {16'h0, commits[1]}, "COMMITS1", 1'b1);
    apb_expect(REG_ABORTS0, {16'h0, aborts[0]}, "ABORTS0", 1'b1);
    apb_expect(REG_ABORTS1, {16'h0, aborts[1]}, "ABORTS1", 1'b1);
    apb_expect(REG_RETRIES, {24'h0, 4'(retry_count[1]), 4'(retry_count[0])}, "RETRIES", 1'b1);
  endtask

  // workload program and the model's commit images, from make_cases.py
  localparam int PROGRAM_WORDS = 32768;
  localparam int IMAGE_WORDS = 16384;
  logic [255:0] program_words [PROGRAM_WORDS];
  logic [383:0] image_words [IMAGE_WORDS];
  bit workload_mode = 1'b0;
  logic [63:0] program_begin [2] = '{default: '0};
  logic [15:0] aborts_awaited [2] = '{default: '0};

  function automatic bit begin_queued(logic [63:0] iaddr);
    foreach (ev_q[i]) if (ev_q[i].iaddr == iaddr) return 1'b1;
    return 1'b0;
  endfunction
  int outcome_index [2] = '{0, 0};
  bit image_open = 1'b0;
  bit thread_drained [2] = '{0, 0};
  beat_t image_beats [logic [46:0]];
  int model_lookups = 0;
  int model_commits = 0;
  int model_aborts = 0;

  // next outcome of a thread in the model's list
  function automatic int next_outcome(int t);
    int index = outcome_index[t];
    logic [7:0] tag;
    forever begin
      if (index >= IMAGE_WORDS) fail($sformatf("workload: no outcome left for thread %0d", t));
      tag = image_words[index][383:376];
      if (tag == 8'h00) fail($sformatf("workload: the model has no more outcomes for thread %0d", t));
      if ((tag == 8'hC0 || tag == 8'hA0) && image_words[index][368] == t[0]) break;
      index++;
    end
    outcome_index[t] = index + 1;
    return index;
  endfunction

  function automatic void workload_beat(int t);
    int index;
    beat_t beat;
    if (!workload_mode) return;
    if (!image_open) begin
      index = next_outcome(t);
      if (image_words[index][383:376] != 8'hC0)
        fail($sformatf("workload: thread %0d drains, but the model expects an abort", t));
      image_beats.delete();
      for (int k = 0; k < 4 * int'(image_words[index][367:352]); k++) begin
        beat.addr = image_words[index + 1 + k][366:320];
        beat.be = image_words[index + 1 + k][319:288];
        beat.data = image_words[index + 1 + k][255:0];
        beat.last = 1'b0;
        image_beats[beat.addr] = beat;
      end
      image_open = 1'b1;
      thread_drained[t] = 1'b1;
      model_commits++;
    end
    if (!image_beats.exists(l2_addr)) fail($sformatf("workload: beat %h is not in the model's image", l2_addr));
    beat = image_beats[l2_addr];
    if (l2_be != beat.be) fail($sformatf("workload: beat %h byte enables %h, model %h", l2_addr, l2_be, beat.be));
    for (int i = 0; i < 32; i++)
      if (beat.be[i] && l2_data[i*8 +: 8] != beat.data[i*8 +: 8])
        fail($sformatf("workload: beat %h byte %0d is %h, model %h", l2_addr, i, l2_data[i*8 +: 8], beat.data[i*8 +: 8]));
    image_beats.delete(l2_addr);
    if (l2_last) begin
      if (image_beats.num() != 0) fail($sformatf("workload: %0d beats of the model's image were not drained", image_beats.num()));
      image_open = 1'b0;
    end
  endfunction

  function automatic void workload_abort(int t, logic [2:0] cause);
    int index;
    if (!workload_mode) return;
    index = next_outcome(t);
    if (image_words[index][383:376] != 8'hA0 || image_words[index][354:352] != cause)
      fail($sformatf("workload: thread %0d aborted with cause %s, the model expects %s", t, cause_name(cause),
                     image_words[index][383:376] == 8'hA0 ? cause_name(image_words[index][354:352]) : "a commit"));
    model_aborts++;
  endfunction

  function automatic void workload_commit(int t);
    int index;
    if (!workload_mode) return;
    if (thread_drained[t]) begin
      thread_drained[t] = 1'b0;
      return;
    end
    index = next_outcome(t);
    if (image_words[index][383:376] != 8'hC0 || image_words[index][367:352] != 0)
      fail($sformatf("workload: thread %0d committed no line, the model disagrees", t));
    model_commits++;
  endfunction

  // sustained traffic from the program
  task automatic run_workload();
    logic [255:0] word;
    logic [7:0] op;
    int t;
    int waited;
    int cycles;
    answer_t last;
    $readmemh("tests/cases/workload_ops.hex", program_words);
    $readmemh("tests/cases/workload_image.hex", image_words);
    if (program_words[0][255:248] != 8'h0D) fail("workload program missing or not made by make_cases.py");
    workload_mode = 1'b1;
    for (int pc = 1; pc < PROGRAM_WORDS; pc++) begin
      word = program_words[pc];
      op = word[255:248];
      t = word[240];
      if (op == 8'h00) break;
      case (op)
        8'h01: begin
          push_event(EV_BEGIN, t, word[239:224], word[216]);
          if (!word[217]) program_begin[t] = ev_q[ev_q.size() - 1].iaddr;
        end
        8'h02: push_event(EV_END, t);
        8'h03: push_event(EV_ABORT, t, '0, 1'b0, word[231:224]);
        8'h04: begin
          waited = 0;
          while (begin_queued(program_begin[t]) || !(store_open(t) || begin_waiting(t))) begin
            step();
            if (++waited > 3000) fail($sformatf("workload: thread %0d never opened for its store", t));
          end
          st(t, word[179:128], int'(word[227:224]), word[127:0]);
        end
        8'h05: ld(t, int'(word[216]), word[179:128], int'(word[227:224]));
        8'h06: snoop(word[179:128], word[225:224]);
        8'h07: begin
          settle(0);
          for (int i = 0; i < 2; i++) wait_restful(i);
        end
        8'h08: step(int'(word[239:224]));
        8'h09: drain_measure = word[224];
        8'h0A: wait_state(t, T_IDLE);
        8'h0B: begin
          answers.delete();
          ld(t, int'(word[216]), word[179:128], 15);
          wait_loads();
          last = answers[answers.size() - 1];
          if (last.retry || last.hit != word[239:224] || last.data != word[127:0])
            fail($sformatf("workload: lookup of %h: hit %h data %h, the model has hit %h data %h", word[179:128], last.hit,
                           last.data, word[239:224], word[127:0]));
          model_lookups++;
        end
        // The next begin must follow the abort-taken event, so wait for the abort itself, whose
        // transaction may not have opened yet.
        8'h0E: begin
          waited = 0;
          aborts_awaited[t]++;
          while (aborts[t] < aborts_awaited[t]) begin
            step();
            if (++waited > 3000) fail($sformatf("workload: thread %0d was not aborted", t));
          end
        end
        8'h0C: begin
          waited = 0;
          while (end_waits_for_stores(t)) begin
            step();
            if (++waited > 3000) fail("workload: stores were not taken");
          end
        end
        default: fail($sformatf("workload: unknown operation %h at word %0d", op, pc));
      endcase
    end
    settle();
    if (drain_first < 0) fail("workload: no full drain was measured");
    cycles = int'(drain_last - drain_first + 1);
    say($sformatf("full drain: %0d bytes in %0d cycles; model checks: %0d commits, %0d aborts, %0d lookups", drain_bytes, cycles,
                  model_commits, model_aborts, model_lookups));
    if (drain_bytes % cycles == 0) $display("FIGURE drain_bytes_per_cycle %0d", drain_bytes / cycles);
    else $display("FIGURE drain_bytes_per_cycle %0.2f", real'(drain_bytes) / real'(cycles));
    $display("FIGURE load_latency_cycles %0d", max_latency);
  endtask

  // O1 and L4: a store and a lookup of the same bytes
  task automatic run_store_lookup();
    logic [51:0] addr;
    logic [127:0] data;
    longint report;
    longint done_at;
    int p;
    int served;
    tx_begin(0);
    for (int variant = 0; variant < 2; variant++) begin
      say(variant == 0 ? "store and lookup of a new line" : "store and lookup of a visible line");
      for (int rel = -2; rel <= 4; rel++) begin
        addr = line_addr(8 * variant + rel + 2) + 52'h24;
        data = random_data();
        p = (rel + 2) % 2;
        if (variant == 1) begin
          st(0, addr - 52'h4, 15, random_data());
          wait_stores();
          step(2);
        end
        if (rel < 0) begin
          ld(p, 0, addr, 7);
          step(-rel);
          st(0, addr, 7, data);
        end else begin
          st(0, addr, 7, data);
          ld(1 - p, 0, addr, 3);
          if (rel > 0) step(rel);
          ld(p, 0, addr, 7);
        end
        while (stores_left(0) || st_q.size() > 0) step();
        report = cycle;
        ld(p, 0, addr, 7);
        step();
        ld(p, 0, addr, 7);
        answers.delete();
        wait_loads();
        foreach (answers[i]) begin
          if (answers[i].take != report + 1) continue;
          if (answers[i].retry || answers[i].hit != 16'h00FF || answers[i].data[63:0] != data[(int'(addr[3:0])) * 8 +: 64])
            fail($sformatf("lookup in the cycle after lsu_st_done: hit %h data %h, expected the store's bytes %h", answers[i].hit,
                           answers[i].data[63:0], data[(int'(addr[3:0])) * 8 +: 64]));
        end
      end
    end
    commit(0);

    say("lookup in the cycles around l2_commit_done, line reallocated by the other thread");
    tx_begin(0);
    tx_begin(1);
    addr = line_addr(40);
    data = random_data();
    st(0, addr, 15, data);
    wait_stores();
    done_auto = 1'b0;
    tx_end(0);
    wait_state(0, T_WAIT_DONE);
    step(2);
    done_at = cycle + 3;
    done_due.push_back(done_at);
    answers.delete();
    for (int i = 0; i < 10; i++) begin
      ld(0, 0, addr, 15);
      ld(1, 1, addr, 15);
      if (cycle == done_at + 1) st(1, addr, 15, ~data);
      step();
    end
    wait_loads();
    done_auto = 1'b1;

    // Thread 1 also reads the committing line, so either port may be refused the bank.
    served = 0;
    foreach (answers[i]) begin
      if (answers[i].thread != 0 || answers[i].retry) continue;
      if (answers[i].take <= done_at) served++;
      if (answers[i].take <= done_at && answers[i].data != data) fail("lookup before l2_commit_done lost the committed bytes");
      if (answers[i].take >= done_at + 1 && answers[i].hit != 0) fail("lookup after l2_commit_done still hits");
    end
    if (served == 0) fail("no lookup of thread 0 was served before l2_commit_done");
    commit(1);
    settle();
  endtask

  // Two stores to one unwritten doubleword, the first of byte 9 or of the whole word, the second of byte 8.
  task automatic merge_case(int spacing, bit whole, bit line_held);
    logic [51:0] line;
    logic [127:0] first;
    logic [127:0] second;
    logic [15:0] want_hit;
    logic [127:0] want_data;
    longint first_take;
    beat_t beat;
    bit found;
    line = line_addr(40 + 4 * spacing + 2 * int'(whole) + int'(line_held));
    if (whole) say($sformatf("merge without a read: whole doubleword then byte 8, %0d cycles apart, line held %0d", spacing, line_held));
    else say($sformatf("merge without a read: byte 9 then byte 8, %0d cycles apart, line held %0d", spacing, line_held));
    first = random_data();
    first[79:72] = 8'hA1;
    second = random_data();
    second[71:64] = 8'hB2;
    tx_begin(0);
    if (line_held) begin
      st(0, line, 7, random_data());
      wait_stores();
      step(2);
    end

    // the two stores, taken exactly spacing cycles apart
    st(0, whole ? line + 52'h8 : line + 52'h9, whole ? 7 : 0, first);
    step(spacing);
    first_take = last_store_take;
    st(0, line + 52'h8, 0, second);
    step();
    if (st_q.size() != 0 || last_store_take != first_take + spacing)
      fail($sformatf("stores to one doubleword were not taken %0d cycles apart", spacing));
    wait_stores();
    step(2);

    // lookup of the doubleword
    answers.delete();
    ld(0, 0, line + 52'h8, whole ? 7 : 1);
    wait_loads();
    want_hit = whole ? 16'h00FF : 16'h0003;
    want_data = '0;
    want_data[7:0] = 8'hB2;
    if (whole) want_data[63:8] = first[127:72];
    else want_data[15:8] = 8'hA1;
    if (answers.size() != 1 || answers[0].retry || answers[0].hit != want_hit || answers[0].data != want_data)
      fail($sformatf("merge without a read: lookup gave hit %h data %h, expected hit %h data %h", answers[0].hit,
                     answers[0].data, want_hit, want_data));

    // beat 0 of the line carries both stores
    beat_log.delete();
    commit(0);
    found = 1'b0;
    foreach (beat_log[i]) if (beat_log[i].addr == {line[51:7], 2'b00}) begin
      beat = beat_log[i];
      found = 1'b1;
    end
    if (!found) fail("merge without a read: beat 0 of the line was not drained");
    if (!beat.be[8] || !beat.be[9] || beat.data[71:64] != 8'hB2 || beat.data[79:72] != 8'hA1
        || (whole && (beat.be[15:8] != 8'hFF || beat.data[127:80] != first[127:80])))
      fail($sformatf("merge without a read: beat 0 has byte enables %h and bytes 15:8 %h", beat.be, beat.data[127:64]));
  endtask

  // O2 and B3: byte stores at small spacings and during the other thread's commit
  task automatic run_merge();
    logic [51:0] addr;
    tx_begin(0);
    for (int spacing = 1; spacing <= 3; spacing++) begin
      say($sformatf("byte stores to one doubleword %0d cycles apart", spacing));
      addr = line_addr(20 + spacing);
      st(0, addr, 7, random_data());
      wait_stores();
      step(3);
      for (int b = 0; b < 8; b++) begin
        st(0, addr + 52'(b), 0, random_data());
        step(spacing);
      end
      for (int b = 0; b < 7; b++) begin
        st(0, addr + 52'(8 + b), 1, random_data());
        step(spacing);
      end
      for (int b = 0; b < 6; b++) begin
        st(0, addr + 52'(16 + b), 2, random_data());
        if (b == 3) st(0, addr + 52'h10, 15, random_data());
        step(spacing);
      end
      wait_stores();
      step(2);
      ld(0, 0, addr, 15);
      ld(1, 0, addr + 52'h10, 15);
      wait_loads();
    end
    commit(0);

    for (int spacing = 1; spacing <= 3; spacing++)
      for (int whole = 0; whole < 2; whole++)
        for (int line_held = 0; line_held < 2; line_held++) merge_case(spacing, whole, line_held);

    say("partial stores of thread 0 during the full commit of thread 1");
    tx_begin(1);
    for (int n = 0; n < 8; n++) fill_line(1, line_addr(60 + n));
    tx_begin(0);
    for (int n = 0; n < 4; n++) fill_line(0, line_addr(80 + n));
    wait_stores();
    tx_end(1);
    wait_events();
    wait_beat();
    for (int k = 0; k < 80; k++) begin
      if (st_q.size() < 2) st(0, line_addr(80 + $urandom_range(0, 3)) + 52'($urandom_range(0, 15) * 8 + $urandom_range(0, 3)),
                               $urandom_range(0, 4), random_data());
      step((k < 40) ? 1 : 2);
    end
    wait_state(1, T_IDLE);
    wait_stores();
    for (int n = 0; n < 4; n++)
      for (int q = 0; q < 8; q++) begin
        ld(q % 2, 0, line_addr(80 + n) + 52'(q * 16), 15);
        step();
      end
    wait_loads();
    commit(0);

    // A line freed by an abort leaves a flipped word in the bank. A merge read of that unwritten word would fail.
    say("held merge read beside an unwritten doubleword that holds a flipped word");
    for (int half = 0; half < 2; half++) begin
      apb_write(REG_INJECT, 32'h1);
      tx_begin(0);
      st(0, line_addr(90) + 52'(8 * half), 7, random_data());
      wait_stores();
      push_event(EV_ABORT, 0, '0, 1'b0, 8'h61);
      wait_events();
      wait_state(0, T_RESTORE, 20);
      wait_restful(0);

      // reuse the line for a new address, written in the other doubleword only
      tx_begin(0);
      st(0, line_addr(91) + 52'(8 * (1 - half)), 7, random_data());
      tx_begin(1);
      for (int n = 0; n < 8; n++) fill_line(1, line_addr(60 + n));
      wait_stores();
      tx_end(1);
      wait_events();
      wait_beat();
      st(0, line_addr(92), 15, random_data());
      st(0, line_addr(91) + 52'h6, 3, random_data());
      wait_state(1, T_IDLE);
      wait_stores();
      step(2);
      ld(0, 0, line_addr(91), 15);
      commit(0);
    end
    settle();
  endtask

  // Sweep the place of the ender's only store until its end meets the cycles in which urgent lookups
  // hold the other thread's merge reads.
  task automatic urgent_sweep(int ender, logic [51:0] target);
    int merger = 1 - ender;
    say($sformatf("end of thread %0d, whose only store waits behind merge reads held by urgent lookups", ender));
    for (int position = 0; position < 12; position++) begin
      tx_begin(ender);
      for (int k = 0; k < 24; k++) begin
        if (k == 8 + position) st(ender, line_addr(140 + position), 15, random_data());
        st(merger, line_addr(120 + 10 * merger + k % 4) + 52'((k / 4) % 8), 0, random_data());
        ld(0, merger, target, 7);
        ld(1, merger, target + 52'h1, 7);
      end
      tx_end(ender);
      wait_state(ender, T_IDLE, 400);
      wait_loads();
      wait_stores();
    end
  endtask

  // bank conflicts, retries during a drain, and the four-refusal rule
  task automatic run_conflicts();
    logic [51:0] a;
    logic [51:0] b;
    int run;
    int longest;
    int served;
    tx_begin(0);
    a = line_addr(100);
    b = line_addr(101);
    fill_line(0, a);
    fill_line(0, b);
    wait_stores();
    step(4);

    say("two lookups needing one bank, four times in a row");
    answers.delete();
    for (int k = 0; k < 4; k++) begin
      ld(0, 0, a, 7);
      ld(1, 0, a, 7);
      step();
    end
    wait_loads();
    if (pair_conflicts < 4) fail("conflicting lookups were not judged as pairs");
    for (int k = 0; k < 8; k += 2)
      if (answers[k].retry == answers[k + 1].retry) fail("a conflicting pair did not give exactly one rsp_retry");
    for (int k = 2; k < 8; k += 2)
      if (answers[k].retry == answers[k - 2].retry) fail("the same load port won two conflicts in a row");

    say("one bank, different mask macros; one mask macro, different banks");
    ld(0, 0, a, 7);
    ld(1, 0, a + 52'h40, 7);
    step(2);
    ld(0, 0, a, 7);
    ld(1, 0, a + 52'h8, 7);
    step(2);
    ld(0, 0, a + 52'h78, 7);
    ld(1, 0, b + 52'h58, 7);
    wait_loads();

    say("lookups needing different banks are both served");
    answers.delete();
    ld(0, 0, a, 7);
    ld(1, 0, a + 52'h30, 7);
    step(2);
    ld(0, 0, a + 52'h10, 7);
    ld(1, 0, a + 52'h68, 7);
    step(2);
    ld(0, 0, a, 15);
    ld(1, 0, line_addr(102), 15);
    wait_loads();
    foreach (answers[i]) if (answers[i].retry) fail("lookups without a common read port got rsp_retry");

    say("lookups during a drain");
    tx_begin(1);
    for (int n = 0; n < 8; n++) fill_line(1, line_addr(110 + n));
    wait_stores();
    tx_end(1);
    wait_events();
    wait_beat();
    answers.delete();
    beat_cycles.delete();
    for (int k = 0; k < 20; k++) begin
      ld(0, 0, a + 52'(16 * (k % 8)), 15);
      ld(1, 0, line_addr(103), 7);
      step();
    end
    wait_loads();
    wait_state(1, T_IDLE);
    foreach (answers[i]) begin
      if (answers[i].port == 1 && (answers[i].retry || answers[i].hit != 0)) fail("a miss during the drain was not answered as a miss");
      if (answers[i].port == 0 && !answers[i].retry) begin
        served = 0;
        foreach (beat_cycles[k]) if (beat_cycles[k] >= answers[i].take - 4 && beat_cycles[k] <= answers[i].take + 8) served++;
        if (served == 13) fail("a hit in the middle of a drain was served without rsp_retry");
      end
    end

    say("four refusals in a row, then priority over the store read");
    for (int n = 0; n < 4; n++) st(0, line_addr(120 + n), 7, random_data());
    wait_stores();
    step(4);
    answers.delete();
    for (int k = 0; k < 60; k++) begin
      st(0, line_addr(120 + k % 4) + 52'((k / 4) % 8), 0, random_data());
      ld(0, 0, a, 7);
      step();
    end
    wait_loads();
    wait_stores();
    run = 0;
    longest = 0;
    foreach (answers[i]) begin
      if (answers[i].port != 0) continue;
      run = answers[i].retry ? run + 1 : 0;
      if (run > longest) longest = run;
    end
    say($sformatf("longest run of refusals on load port 0: %0d", longest));
    if (longest > 4) fail($sformatf("load port 0 was refused %0d times in a row", longest));
    if (longest < 4) fail("merge reads never refused load port 0 four times in a row");

    urgent_sweep(1, a);
    for (int n = 0; n < 4; n++) ld(1, 0, line_addr(120 + n), 7);
    wait_loads();
    commit(0);

    tx_begin(1);
    for (int n = 0; n < 4; n++) st(1, line_addr(130 + n), 7, random_data());
    wait_stores();
    urgent_sweep(0, line_addr(130));
    commit(1);
    settle();
  endtask

  // snoops against tags, the skid buffer, the other thread and a committed thread
  task automatic run_snoop();
    logic [51:0] a;
    logic [51:0] b;
    logic [51:0] c;
    longint when;
    a = line_addr(200);
    b = line_addr(201);
    c = line_addr(202);

    say("snoop hit on an allocated line");
    tx_begin(0);
    st(0, a, 15, random_data());
    wait_stores();
    step(2);
    when = cycle;
    snoop(a, 2'b01);
    step(3);
    expect_abort_seen(0, when + 2, CAUSE_SNOOP, "snoop hit");
    ld(0, 0, a, 15);
    wait_restful(0);
    wait_loads();

    say("snoop naming the other thread only");
    tx_begin(0);
    tx_begin(1);
    st(0, a, 15, random_data());
    wait_stores();
    snoop(a, 2'b10);
    snoop(b, 2'b11);
    step(6);
    if (state[0] != T_ACTIVE) fail("a snoop naming only thread 1 aborted thread 0");
    st(1, a, 3, random_data());
    wait_stores();
    when = cycle;
    snoop(a, 2'b10);
    step(3);
    expect_abort_seen(1, when + 2, CAUSE_SNOOP, "snoop naming thread 1");
    if (state[0] != T_ACTIVE) fail("a snoop naming only thread 1 aborted thread 0");
    wait_restful(1);

    say("snoop of a store taken in the same cycle, and of one taken a cycle later");
    st(0, b, 0, random_data());
    snoop(b, 2'b01);
    when = cycle;
    step(3);
    expect_abort_seen(0, when + 2, CAUSE_SNOOP, "snoop with a store in the same cycle");
    wait_restful(0);
    tx_begin(0);
    snoop(c, 2'b01);
    step();
    st(0, c, 0, random_data());
    step(4);
    if (state[0] != T_ACTIVE) fail("a snoop before the store aborted the thread");
    wait_stores();
    commit(0);

    say("snoop of a line whose only store waits in the skid buffer");
    tx_begin(0);
    st(0, c, 7, random_data());
    wait_stores();
    tx_begin(1);
    for (int n = 0; n < 8; n++) fill_line(1, line_addr(210 + n));
    wait_stores();
    tx_end(1);
    wait_events();
    wait_beat();
    step(2);
    st(0, c + 52'h1, 0, random_data());
    step();
    st(0, b, 15, random_data());
    while (st_q.size() > 0) step();
    if (!stores_left(0)) fail("the partial store was not held by the drain");
    when = cycle;
    snoop(b, 2'b01);
    step(3);
    expect_abort_seen(0, when + 2, CAUSE_SNOOP, "snoop of a store in the skid buffer");
    wait_state(1, T_IDLE);
    wait_restful(0);

    say("store of an aborted transaction waits behind a held store and is dropped");
    tx_begin(0);
    tx_begin(1);
    st(1, line_addr(220), 15, random_data());
    wait_stores();
    done_auto = 1'b0;
    tx_end(1);
    wait_state(1, T_WAIT_DONE);
    push_event(EV_BEGIN, 1);
    while (ev_q.size() > 0) step();
    st(1, line_addr(221), 15, random_data());
    st(0, line_addr(222), 15, random_data());
    while (st_q.size() > 0) step();
    when = cycle;
    snoop(line_addr(222), 2'b01);
    step(3);
    expect_abort_seen(0, when + 2, CAUSE_SNOOP, "snoop of a store behind a held store");
    wait_restful(0);
    push_event(EV_BEGIN, 0);
    done_due.push_back(cycle + 1);
    done_auto = 1'b1;
    wait_events();
    st(0, line_addr(223), 15, random_data());
    wait_stores();
    step(2);
    ld(0, 0, line_addr(222), 15);
    ld(1, 0, line_addr(223), 15);
    wait_loads();
    commit(0);
    commit(1);

    say("snoop after the commit point");
    tx_begin(0);
    st(0, a, 15, random_data());
    wait_stores();
    done_auto = 1'b0;
    tx_end(0);
    wait_events();
    wait_beat();
    snoop(a, 2'b11);
    wait_state(0, T_WAIT_DONE);
    snoop(a, 2'b01);
    step(6);
    if (state[0] != T_WAIT_DONE) fail("a snoop after the commit point changed the commit");
    done_due.push_back(cycle + 1);
    done_auto = 1'b1;
    wait_state(0, T_IDLE);
    snoop(a, 2'b11);
    settle();
  endtask

  // aborts of every cause in every state that allows one
  task automatic run_aborts();
    logic [51:0] a;
    logic [51:0] b;
    longint when;
    logic [15:0] count;
    a = line_addr(300);
    b = line_addr(301);

    say("aborts in capture");
    rf_delay = 70;
    tx_begin(0, 16'h00F0);
    while (rd_first[0] >= 0) step();
    st(0, a, 15, random_data());
    wait_stores();
    when = cycle;
    snoop(a, 2'b01);
    step(3);
    expect_abort_seen(0, when + 2, CAUSE_SNOOP, "snoop in capture");
    if (capture_left[0] == 0) fail("capture ended before the abort, so the case is not covered");
    ld(0, 0, a, 15);
    wait_restful(0);

    tx_begin(0, 16'h00F0);
    while (rd_first[0] >= 0) step();
    push_event(EV_ABORT, 0, '0, 1'b0, 8'h5A);
    wait_events();
    wait_state(0, T_RESTORE, 20);
    if (last_cause[0] != CAUSE_EXPLICIT) fail("abort event in capture gave the wrong cause");
    wait_restful(0);

    tx_begin(0, 16'h00F0);
    while (rd_first[0] >= 0) step();
    for (int k = 0; k < 15; k++) push_event(EV_BEGIN, 0);
    wait_events();
    wait_state(0, T_RESTORE, 20);
    if (last_cause[0] != CAUSE_NEST) fail("begin at depth 15 in capture gave the wrong cause");
    wait_restful(0);
    check_record(0, 5);

    say("overflow in capture and in active");
    tx_begin(1);
    for (int n = 0; n < 31; n++) st(1, line_addr(400 + n), 0, random_data());
    wait_stores();
    tx_begin(0, 16'h00F0);
    while (rd_first[0] >= 0) step();
    st(0, a, 0, random_data());
    st(0, b, 0, random_data());
    wait_state(0, T_RESTORE, 40);
    if (last_cause[0] != CAUSE_OVERFLOW) fail("overflow in capture gave the wrong cause");
    wait_restful(0);
    check_record(0, 5);
    rf_delay = 1;
    tx_begin(0);
    st(0, a, 0, random_data());
    st(0, b, 0, random_data());
    wait_state(0, T_RESTORE, 40);
    if (last_cause[0] != CAUSE_OVERFLOW) fail("overflow in active gave the wrong cause");
    wait_restful(0);

    say("begin at depth 15 in active");
    tx_begin(0);
    for (int k = 0; k < 15; k++) push_event(EV_BEGIN, 0);
    wait_events();
    wait_state(0, T_RESTORE, 20);
    if (last_cause[0] != CAUSE_NEST) fail("begin at depth 15 in active gave the wrong cause");
    wait_restful(0);

    say("snoop and overflow in one cycle, and a cycle apart");
    for (int offset = -1; offset <= 1; offset++) begin
      tx_begin(0);
      st(0, a, 0, random_data());
      wait_stores();
      step(4);
      if (offset < 0) begin
        snoop(a, 2'b01);
        step();
        st(0, b, 0, random_data());
      end else begin
        st(0, b, 0, random_data());
        step(offset);
        snoop(a, 2'b01);
      end
      when = cycle;
      step(4);
      if (offset == 0) expect_abort_seen(0, when + 2, CAUSE_SNOOP, "snoop and overflow in one cycle");
      if (offset < 0) expect_abort_seen(0, when + 1, CAUSE_SNOOP, "snoop a cycle before the overflow");
      if (offset > 0) expect_abort_seen(0, when + 1, CAUSE_OVERFLOW, "overflow a cycle before the snoop");
      wait_restful(0);
    end
    push_event(EV_ABORT, 1, '0, 1'b0, 8'hA5);
    wait_events();
    wait_state(1, T_RESTORE, 20);
    wait_restful(1);
    check_record(1, 5);

    say("parity errors in capture, active and flush");
    rf_delay = 70;
    apb_write(REG_INJECT, 32'h1);
    tx_begin(0, 16'h0300);
    while (rd_first[0] >= 0) step();
    st(0, a, 7, random_data());
    wait_stores();
    step(2);
    ld(0, 0, a, 7);
    wait_state(0, T_RESTORE, 40);
    if (last_cause[0] != CAUSE_PARITY) fail("lookup parity error in capture gave the wrong cause");
    wait_restful(0);
    rf_delay = 1;
    apb_write(REG_INJECT, 32'h1);
    tx_begin(0);
    st(0, a + 52'h8, 7, random_data());
    wait_stores();
    step(6);
    st(0, a + 52'hA, 1, random_data());
    wait_state(0, T_RESTORE, 40);
    if (last_cause[0] != CAUSE_PARITY) fail("merge read parity error in active gave the wrong cause");
    wait_restful(0);
    check_record(0, 5);

    // hold thread 0 in flush behind the open commit of thread 1
    ack_auto = 1'b0;
    tx_begin(1);
    st(1, line_addr(500), 15, random_data());
    wait_stores();
    tx_end(1);
    wait_state(1, T_VERIFY);
    tx_begin(0);
    st(0, a, 15, random_data());
    wait_stores();
    tx_end(0);
    wait_events();
    step(4);
    if (state[0] != T_FLUSH) fail("thread 0 is not held in flush");
    when = cycle;
    snoop(a, 2'b01);
    step(3);
    expect_abort_seen(0, when + 2, CAUSE_SNOOP, "snoop in flush");
    wait_restful(0);
    apb_write(REG_INJECT, 32'h1);
    tx_begin(0);
    st(0, a, 7, random_data());
    wait_stores();
    tx_end(0);
    wait_events();
    step(2);
    ld(1, 0, a, 7);
    wait_state(0, T_RESTORE, 40);
    if (last_cause[0] != CAUSE_PARITY) fail("lookup parity error in flush gave the wrong cause");
    wait_restful(0);

    say("abort event in flush waits and is discarded after the commit");
    tx_begin(0);
    st(0, a, 15, random_data());
    wait_stores();
    tx_end(0);
    wait_events();
    count = aborts[0];
    push_event(EV_TAKEN, 0);
    push_event(EV_ABORT, 0, '0, 1'b0, 8'h11);
    step(20);
    if (aborts[0] != count || state[0] != T_FLUSH) fail("abort event in flush was handled");
    ack_due.push_back(cycle + 1);
    ack_auto = 1'b1;
    wait_state(1, T_IDLE);
    wait_state(0, T_IDLE);
    wait_events();
    step(10);
    if (aborts[0] != count) fail("abort event after the commit was not discarded");

    say("abort events of either thread wait in flush and verify");
    for (int t = 0; t < 2; t++) begin
      ack_auto = 1'b0;
      tx_begin(1 - t);
      st(1 - t, line_addr(520), 15, random_data());
      wait_stores();
      tx_end(1 - t);
      wait_state(1 - t, T_VERIFY);
      tx_begin(t);
      st(t, line_addr(521), 15, random_data());
      wait_stores();
      tx_end(t);
      wait_events();
      count = aborts[t];
      push_event(EV_ABORT, t, '0, 1'b0, 8'h14);
      step(12);
      if (aborts[t] != count || state[t] != T_FLUSH) fail($sformatf("abort event of thread %0d in flush was handled", t));

      // release the other request, then hold the thread's own in verify
      ack_due.push_back(cycle + 1);
      wait_state(t, T_VERIFY);
      step(12);
      if (aborts[t] != count) fail($sformatf("abort event of thread %0d in verify was handled", t));
      ack_due.push_back(cycle + 1);
      ack_auto = 1'b1;
      wait_state(t, T_IDLE);
      wait_events();
      step(5);
      if (aborts[t] != count) fail($sformatf("abort event of thread %0d after its commit was not discarded", t));
    end

    say("aborts in verify");
    ack_auto = 1'b0;
    tx_begin(0);
    st(0, a, 15, random_data());
    wait_stores();
    tx_end(0);
    wait_state(0, T_VERIFY);
    step(10);
    when = cycle;
    snoop(a, 2'b01);
    step(3);
    expect_abort_seen(0, when + 2, CAUSE_SNOOP, "snoop in verify");
    ack_due.push_back(cycle + 2);
    step(12);
    wait_restful(0);

    say("snoop a cycle before and in the acknowledge cycle");
    for (int offset = 1; offset >= 0; offset--) begin
      tx_begin(0);
      st(0, a, 15, random_data());
      wait_stores();
      tx_end(0);
      wait_state(0, T_VERIFY);
      step(30);
      when = cycle;
      ack_due.push_back(when + offset);
      snoop(a, 2'b01);
      step(3);
      expect_abort_seen(0, when + 2, CAUSE_SNOOP, "snoop up to the acknowledge cycle");
      wait_restful(0);
    end

    say("snoop just after the commit point");
    tx_begin(0);
    st(0, a, 15, random_data());
    wait_stores();
    tx_end(0);
    wait_state(0, T_VERIFY);
    step(30);
    count = aborts[0];
    ack_due.push_back(cycle);
    step();
    snoop(a, 2'b01);
    wait_state(0, T_IDLE);
    if (aborts[0] != count) fail("snoop after the commit point aborted the thread");

    say("parity error in the verify pass");
    apb_write(REG_INJECT, 32'h1);
    tx_begin(0);
    st(0, a + 52'h18, 3, random_data());
    st(0, b, 15, random_data());
    wait_stores();
    tx_end(0);
    wait_state(0, T_RESTORE, 200);
    if (last_cause[0] != CAUSE_PARITY) fail("verify parity error gave the wrong cause");
    wait_restful(0);
    check_record(0, 5);

    say("abort event in verify waits");
    tx_begin(0);
    st(0, a, 15, random_data());
    wait_stores();
    tx_end(0);
    wait_state(0, T_VERIFY);
    count = aborts[0];
    push_event(EV_ABORT, 0, '0, 1'b0, 8'h12);
    step(10);
    if (aborts[0] != count || state[0] != T_VERIFY) fail("abort event in verify was handled");
    ack_auto = 1'b1;
    ack_due.push_back(cycle + 1);
    wait_state(0, T_IDLE);
    wait_events();
    step(5);
    if (aborts[0] != count) fail("abort event after the commit was not discarded");

    say("no abort in drain or wait_done");
    tx_begin(0);
    for (int n = 0; n < 4; n++) fill_line(0, line_addr(310 + n));
    wait_stores();
    done_auto = 1'b0;
    tx_end(0);
    wait_events();
    wait_beat();
    count = aborts[0];
    push_event(EV_ABORT, 0, '0, 1'b0, 8'h13);
    snoop(line_addr(311), 2'b11);
    wait_state(0, T_WAIT_DONE);
    snoop(line_addr(310), 2'b01);
    step(6);
    done_due.push_back(cycle + 1);
    done_auto = 1'b1;
    wait_state(0, T_IDLE);
    wait_events();
    step(5);
    if (aborts[0] != count) fail("a thread past its commit point aborted");

    say("explicit abort and snoop a few cycles apart");
    for (int offset = 0; offset <= 4; offset++) begin
      tx_begin(0);
      st(0, a, 15, random_data());
      wait_stores();
      push_event(EV_ABORT, 0, '0, 1'b0, 8'(offset));
      step(offset);
      snoop(a, 2'b01);
      wait_state(0, T_RESTORE, 20);
      wait_restful(0);
    end

    say("events in restore and backoff are discarded or wait");
    for (int t = 0; t < 2; t++) begin
      tx_begin(t, 16'h0003, 1'b1);
      wait_capture(t);
      push_event(EV_TAKEN, t);
      push_event(EV_ABORT, t, '0, 1'b0, 8'h21);
      wait_events();
      wait_state(t, T_RESTORE, 20);
      count = aborts[t];
      wait_window(t);
      push_event(EV_TAKEN, t);
      push_event(EV_END, t);
      push_event(EV_ABORT, t, '0, 1'b0, 8'h22);
      push_event(EV_BEGIN, t, 16'h0003, 1'b1);
      while (ev_q.size() > 0) step();
      st(t, a + 52'(16 * t), 15, random_data());
      wait_events();
      if (aborts[t] != count) fail($sformatf("event of thread %0d in restore or backoff was not discarded", t));
      wait_capture(t);
      commit(t);
    end

    say("begin and stores right behind the abort-taken event");
    for (int t = 0; t < 2; t++) begin
      tx_begin(t);
      st(t, a, 15, random_data());
      wait_stores();
      push_event(EV_ABORT, t, '0, 1'b0, 8'h30);
      wait_state(t, T_RESTORE, 20);
      push_event(EV_BEGIN, t);
      while (ev_q.size() > 0) step();
      st(t, b, 15, random_data());
      st(t, b + 52'h10, 7, random_data());
      wait_events();
      commit(t);
    end
    check_counters();
    settle();
  endtask

  // A cancelled request of thread 0 gets its acknowledge late, while thread 1 waits with its own end.
  task automatic late_ack_case(int late, bit by_parity);
    logic [51:0] a;
    logic [51:0] b;
    longint request;
    logic [15:0] done_before;
    a = line_addr(670);
    b = line_addr(671);
    ack_auto = 1'b0;
    if (by_parity) begin
      say($sformatf("verify parity error, late acknowledge %0d cycles after the cancel", late - 1));
      cancel_done_delay = 8;
    end else begin
      say($sformatf("snoop in verify, late acknowledge in cycle r+%0d", late));
      cancel_done_delay = 3;
    end
    tx_begin(0);
    tx_begin(1);
    if (by_parity) apb_write(REG_INJECT, 32'h1);
    st(0, a + 52'h5, 0, random_data());
    st(1, b + 52'h9, 0, random_data());
    wait_stores();
    done_before = commits[1];

    // end thread 0, then thread 1
    tx_end(0);
    tx_end(1);
    wait_state(0, T_VERIFY);
    request = commit_req_cycle;
    if (by_parity) begin
      wait_state(0, T_RESTORE, 80);
      if (last_cause[0] != CAUSE_PARITY) fail("verify parity error gave the wrong cause");
      ack_due.push_back(cycle + late - 1);
    end else begin
      ack_due.push_back(request + late);
      step();
      snoop(a, 2'b01);
      wait_state(0, T_RESTORE, 80);
      expect_abort_seen(0, request + 3, CAUSE_SNOOP, "snoop in verify before a late acknowledge");
    end

    // thread 1 requests after the done
    ack_delay = 2;
    ack_auto = 1'b1;
    wait_state(1, T_VERIFY, 80);
    if (cancel_done_cycle < request || commit_req_cycle <= cancel_done_cycle)
      fail($sformatf("l2_commit_req of thread 1 in cycle %0d, before the done of the cancel (cycle %0d)", commit_req_cycle,
                     cancel_done_cycle));
    beat_log.delete();
    wait_state(1, T_IDLE);
    if (commits[1] != done_before + 1) fail("thread 1 did not commit after the late acknowledge");
    if (beat_log.size() != 4 || beat_log[0].addr != {b[51:7], 2'b00} || !beat_log[3].last)
      fail($sformatf("thread 1 drained %0d beats, expected the four beats of line %h", beat_log.size(), b[51:7]));
    ack_delay = 4;
    cancel_done_delay = 6;
    wait_restful(0);
  endtask

  // commit handshakes, credits and the order of two commits
  task automatic run_commit();
    logic [51:0] a;
    int start;
    int delays [3] = '{1, 50, 4};
    a = line_addr(600);
    foreach (delays[i]) begin
      ack_delay = delays[i];
      say($sformatf("commit of two lines, acknowledge after %0d cycles", ack_delay));
      tx_begin(0);
      for (int k = 0; k < 12; k++)
        st(0, line_addr(600 + k % 2) + 52'($urandom_range(0, 7) * 16 + $urandom_range(0, 4)), $urandom_range(0, 10), random_data());
      commit(0);
    end
    ack_delay = 4;

    say("credits run out and return");
    credit_auto = 1'b0;
    tx_begin(0);
    for (int n = 0; n < 6; n++) fill_line(0, line_addr(610 + n));
    wait_stores();
    start = beats_total;
    tx_end(0);
    wait_events();
    wait_beat();
    step(40);
    if (beats_total - start != L2_CREDITS) fail($sformatf("%0d beats sent on %0d credits", beats_total - start, L2_CREDITS));
    credit_auto = 1'b1;
    for (int k = 0; k < L2_CREDITS; k++) credit_due.push_back(cycle + 1 + 3 * k);
    wait_state(0, T_IDLE);

    say("empty commit, and one that waits for the other thread's commit");
    tx_begin(0);
    commit(0);
    ack_auto = 1'b0;
    tx_begin(1);
    st(1, a, 15, random_data());
    wait_stores();
    tx_end(1);
    wait_state(1, T_VERIFY);
    tx_begin(0);
    tx_end(0);
    wait_events();
    step(20);
    if (state[0] != T_FLUSH) fail("empty commit went ahead of the other thread's commit");
    ack_due.push_back(cycle + 1);
    ack_auto = 1'b1;
    wait_state(1, T_IDLE);
    wait_state(0, T_IDLE);

    say("the other thread's commit waits");
    tx_begin(0);
    tx_begin(1);
    for (int n = 0; n < 4; n++) begin
      fill_line(0, line_addr(620 + n));
      fill_line(1, line_addr(630 + n));
    end
    wait_stores();
    ack_delay = 30;
    tx_end(0);
    wait_state(0, T_VERIFY);
    tx_end(1);
    wait_events();
    wait_state(0, T_IDLE);
    wait_state(1, T_IDLE);
    ack_delay = 4;

    say("transaction end while its last store waits behind the other thread's drain");
    tx_begin(0);
    st(0, a, 7, random_data());
    wait_stores();
    tx_begin(1);
    for (int n = 0; n < 8; n++) fill_line(1, line_addr(640 + n));
    wait_stores();
    tx_end(1);
    wait_events();
    wait_beat();
    step(2);
    st(0, a + 52'h2, 1, random_data());
    tx_end(0);
    wait_events();
    if (!stores_left(0)) fail("the last store was not held behind the drain when the end was taken");
    wait_state(1, T_IDLE);
    wait_state(0, T_IDLE);

    say("late acknowledge of a cancelled request, snoop and verify parity");
    for (int by_parity = 0; by_parity < 2; by_parity++)
      for (int late = 1; late <= 5; late++) late_ack_case(late, by_parity);

    say("acknowledge and done with no request");
    ack_due.push_back(cycle + 1);
    done_due.push_back(cycle + 3);
    step(10);

    say("end right behind the only store of a transaction");
    for (int t = 0; t < 2; t++) begin
      tx_begin(t);
      st(t, line_addr(660 + t), 3, random_data());
      commit(t);
    end

    say("store behind a second begin while the first transaction still captures");
    rf_delay = 20;
    tx_begin(0, 16'h000F);
    tx_end(0);
    push_event(EV_BEGIN, 0);
    while (ev_q.size() > 0) step();
    st(0, a + 52'h20, 7, random_data());
    rf_delay = 1;
    wait_events();
    if (commits[0] == 0) fail("first transaction did not commit");
    commit(0);

    say("nested transaction");
    tx_begin(0);
    st(0, a, 3, random_data());
    push_event(EV_BEGIN, 0);
    st(0, a + 52'h40, 3, random_data());
    push_event(EV_END, 0);
    st(0, a + 52'h80, 3, random_data());
    wait_events();
    if (state[0] != T_ACTIVE) fail("inner end ended the transaction");
    commit(0);

    say("a flush does not wait for the other thread's stores");
    for (int t = 0; t < 2; t++) begin
      tx_begin(1 - t);
      st(1 - t, line_addr(684), 15, random_data());
      tx_begin(t);
      st(t, line_addr(685 + t), 15, random_data());
      wait_stores();
      for (int k = 0; k < 120; k++) st(1 - t, line_addr(684) + 52'(16 * (k % 8)), 15, random_data());
      step(8);
      tx_end(t);
      wait_state(t, T_IDLE, 100);
      if (st_q.size() < 40) fail($sformatf("the commit of thread %0d waited for the stores of thread %0d", t, 1 - t));
      wait_stores();
      commit(1 - t);
    end

    say("end of a thread without lines while its only store waits behind a held store");
    tx_begin(0);
    tx_begin(1);
    st(1, line_addr(686), 15, random_data());
    wait_stores();
    done_auto = 1'b0;
    tx_end(1);
    wait_state(1, T_WAIT_DONE);
    push_event(EV_BEGIN, 1);
    while (ev_q.size() > 0) step();
    st(1, line_addr(687), 15, random_data());
    st(0, line_addr(688), 15, random_data());
    while (st_q.size() > 0) step();
    tx_end(0);
    step(6);
    if (state[0] != T_ACTIVE) fail("the end of thread 0 overtook the begin of thread 1");
    done_due.push_back(cycle + 1);
    done_auto = 1'b1;
    wait_state(0, T_IDLE);
    if (commits[0] == 0 || beat_log.size() == 0 || beat_log[beat_log.size() - 1].addr[46:2] != line_addr(688) >> 7)
      fail("thread 0 did not drain the line of its only store");
    commit(1);

    say("both threads commit back to back");
    tx_begin(0);
    tx_begin(1);
    for (int n = 0; n < 3; n++) begin
      st(0, line_addr(650 + n), 15, random_data());
      st(1, line_addr(650 + n), 15, random_data());
    end
    tx_end(0);
    tx_end(1);
    wait_events();
    wait_state(0, T_IDLE);
    wait_state(1, T_IDLE);
    check_counters();
    settle();
  endtask

  // Eight full lines drain while the L2 returns each credit a fixed number of cycles after its beat. The drain
  // must keep one beat a cycle for every delay up to six cycles.
  task automatic run_late_credits();
    int first;
    int span;
    string slow = "";
    for (int delay = 1; delay <= 6; delay++) begin
      tx_begin(0);
      for (int n = 0; n < 8; n++) fill_line(0, line_addr(1700 + n));
      wait_stores();

      // commit with the acknowledge right after the list
      credit_delay = delay;
      ack_delay = 1;
      first = beat_cycles.size();
      commit(0);
      credit_delay = 2;
      ack_delay = 4;

      // count from the first drain beat to the last, both included
      if (beat_cycles.size() - first != 32) fail($sformatf("late_credits: %0d drain beats for 8 lines", beat_cycles.size() - first));
      span = int'(beat_cycles[beat_cycles.size() - 1] - beat_cycles[first] + 1);
      say($sformatf("credits %0d cycles after each beat: 32 drain beats in %0d cycles", delay, span));
      if (span != 32) slow = {slow, $sformatf(" %0d cycles with credits %0d cycles late,", span, delay)};
      settle(4);
    end
    if (slow != "") fail($sformatf("late_credits: 32 drain beats took%s expected 32", slow));
  endtask

  // abort a constrained transaction of thread t and wait for its retry
  task automatic constrained_abort(int t, logic [7:0] code);
    tx_begin(t, 16'h0003, 1'b1);
    wait_capture(t);
    st(t, line_addr(700 + t), 15, random_data());
    wait_stores();
    push_event(EV_ABORT, t, '0, 1'b0, code);
    wait_events();
    wait_state(t, T_RESTORE, 20);
    wait_state(t, T_IDLE, 600);
  endtask

  // backoff, retry, single-thread mode and yield
  task automatic run_retry();
    logic [51:0] a;
    int landed;
    a = line_addr(720);
    apb_write(REG_CTRL, 32'h32);
    apb_expect(REG_CTRL, 32'h32, "CTRL");

    say("constrained transaction aborted until it asks for single-thread mode");
    tx_begin(1);
    st(1, a, 15, random_data());
    wait_stores();
    for (int k = 1; k <= 3; k++) constrained_abort(0, 8'(k));
    if (!single_req[0]) fail("no single-thread request after three retries over a threshold of two");
    wait_restful(1);
    if (last_cause[1] != CAUSE_YIELD) fail("thread 1 was not aborted with cause yield");
    check_counters();

    say("request held until the transaction commits");
    tx_begin(0, 16'h0003, 1'b1);
    wait_capture(0);
    st(0, a, 15, random_data());
    commit(0);
    if (single_req[0]) fail("request still raised after the commit");
    apb_expect(REG_RETRIES, 32'h0, "RETRIES after the commit");

    say("yield of a thread in capture");
    constrained_abort(0, 8'h31);
    constrained_abort(0, 8'h32);
    tx_begin(0, 16'h0003, 1'b1);
    wait_capture(0);
    rf_delay = 300;
    tx_begin(1, 16'h0001);
    while (rd_first[1] >= 0) step();
    push_event(EV_ABORT, 0, '0, 1'b0, 8'h33);
    wait_events();
    wait_state(0, T_RESTORE, 20);
    wait_state(0, T_IDLE, 600);
    if (!single_req[0]) fail("no single-thread request for the yield in capture");
    wait_state(1, T_RESTORE, 10);
    if (last_cause[1] != CAUSE_YIELD) fail("thread 1 in capture was not aborted with cause yield");
    rf_delay = 1;
    wait_restful(1, 1000);

    say("yield of a thread in verify");
    ack_auto = 1'b0;
    tx_begin(1);
    st(1, a, 15, random_data());
    wait_stores();
    tx_end(1);
    wait_state(1, T_VERIFY);
    tx_begin(0, 16'h0003, 1'b1);
    wait_capture(0);
    push_event(EV_ABORT, 0, '0, 1'b0, 8'h34);
    wait_events();
    wait_state(0, T_RESTORE, 20);
    if (single_req[0]) fail("request did not fall at the abort");
    wait_state(0, T_IDLE, 600);
    wait_state(1, T_RESTORE, 10);
    if (last_cause[1] != CAUSE_YIELD) fail("thread 1 in verify was not aborted with cause yield");
    ack_auto = 1'b1;
    wait_restful(1);

    say("only one request at a time");
    constrained_abort(1, 8'h41);
    constrained_abort(1, 8'h42);
    tx_begin(1, 16'h0003, 1'b1);
    wait_capture(1);
    push_event(EV_ABORT, 1, '0, 1'b0, 8'h43);
    wait_events();
    wait_state(1, T_BACKOFF, 100);
    step(100);
    if (state[1] != T_BACKOFF) fail("thread 1 left backoff while thread 0 holds the single-thread request");
    tx_begin(0, 16'h0003, 1'b1);
    wait_capture(0);
    st(0, a, 15, random_data());
    commit(0);
    wait_state(1, T_IDLE, 600);
    if (!single_req[1]) fail("thread 1 did not raise its request after thread 0 committed");
    constrained_abort(0, 8'h44);
    constrained_abort(0, 8'h45);
    tx_begin(0, 16'h0003, 1'b1);
    wait_capture(0);
    push_event(EV_ABORT, 0, '0, 1'b0, 8'h46);
    wait_events();
    wait_state(0, T_BACKOFF, 100);
    step(100);
    if (state[0] != T_BACKOFF) fail("thread 0 left backoff while thread 1 holds the single-thread request");
    tx_begin(1, 16'h0003, 1'b1);
    wait_capture(1);
    commit(1);
    wait_state(0, T_IDLE, 600);
    if (!single_req[0]) fail("thread 0 did not raise its request after thread 1 committed");
    tx_begin(0, 16'h0003, 1'b1);
    wait_capture(0);
    commit(0);

    say("thread 1 holds most lines and thread 0 overflows on each retry");
    tx_begin(1);
    for (int n = 0; n < 30; n++) st(1, line_addr(740 + n), 0, random_data());
    wait_stores();
    for (int k = 0; k < 8 && !single_req[0]; k++) begin
      tx_begin(0, 16'h0001, 1'b1);
      wait_capture(0);
      for (int n = 0; n < 3; n++) st(0, line_addr(780 + n), 0, random_data());
      wait_state(0, T_RESTORE, 40);
      if (last_cause[0] != CAUSE_OVERFLOW) fail("thread 0 did not overflow");
      wait_state(0, T_IDLE, 600);
    end
    if (!single_req[0]) fail("no single-thread request after repeated overflows");
    wait_restful(1);
    tx_begin(0, 16'h0001, 1'b1);
    wait_capture(0);
    for (int n = 0; n < 3; n++) st(0, line_addr(780 + n), 0, random_data());
    commit(0);
    if (single_req[0]) fail("request still raised after the commit");
    check_counters();

    // The yield lands in flush only if the retry meets the few cycles between the end and the request, so sweep.
    say("yield of a thread around its flush");
    apb_write(REG_CTRL, 32'h10);
    landed = 0;
    for (int offset = 0; offset < 8; offset++) begin
      tx_begin(1);
      st(1, line_addr(730), 15, random_data());
      wait_stores();
      tx_begin(0, 16'h0001, 1'b1);
      wait_capture(0);
      push_event(EV_ABORT, 0, '0, 1'b0, 8'h50);
      wait_events();
      wait_state(0, T_RESTORE, 20);
      step(14 + offset);
      if (store_open(1)) begin
        st(1, line_addr(731), 15, random_data());
        tx_end(1);
      end
      wait_state(0, T_IDLE, 100);
      wait_events();
      wait_restful(1);
      if (last_cause[1] == CAUSE_YIELD && last_abort_state[1] == T_FLUSH && abort_cycle[1] > retry_cycle[0] - 4) landed++;
    end
    say($sformatf("%0d of 8 yields met thread 1 in flush", landed));

    // A thread without lines stays in flush for one cycle only, so sweep the end across the retry.
    say("yield of a thread around its empty commit");
    for (int raiser = 0; raiser < 2; raiser++) begin
      landed = 0;
      for (int offset = 0; offset < 12; offset++) begin
        tx_begin(1 - raiser);
        tx_begin(raiser, 16'h0001, 1'b1);
        wait_capture(raiser);
        push_event(EV_ABORT, raiser, '0, 1'b0, 8'h51);
        wait_events();
        wait_state(raiser, T_RESTORE, 20);
        step(8 + offset);
        if (store_open(1 - raiser)) tx_end(1 - raiser);
        wait_state(raiser, T_IDLE, 100);
        wait_events();
        wait_restful(1 - raiser);
        if (last_cause[1 - raiser] == CAUSE_YIELD && last_abort_state[1 - raiser] == T_FLUSH) landed++;
      end
      say($sformatf("%0d of 12 yields met thread %0d in flush", landed, 1 - raiser));
      tx_begin(raiser, 16'h0001, 1'b1);
      wait_capture(raiser);
      commit(raiser);
    end
    tx_begin(0, 16'h0001, 1'b1);
    wait_capture(0);
    commit(0);
    check_counters();
    settle();
  endtask

  // capture, record and restore
  task automatic run_snapshot();
    say("capture with save masks FFFF, 0 and 8001");
    rf_order = 2;
    rf_gap = 3;
    tx_begin(0, 16'hFFFF);
    wait_capture(0);
    commit(0);
    check_snapshot(0, 16'hFFFF);

    say("writes to the snapshot window are ignored without an error");
    apb_write(window_addr(0, 0, 5, 1), 32'hDEAD_BEEF);
    apb_write(window_addr(0, 1, 0, 0), 32'hDEAD_BEEF);
    check_snapshot(0, 16'h0020);
    tx_begin(1, 16'h0000);
    step(10);
    commit(1);
    rf_order = 1;
    rf_gap = 0;
    tx_begin(1, 16'h8001);
    wait_capture(1);
    commit(1);
    check_snapshot(1, 16'h8001);

    say("abort during the capture restores after it");
    rf_order = 2;
    rf_gap = 2;
    rf_delay = 30;
    tx_begin(0, 16'h0F0F);
    while (rd_first[0] >= 0) step();
    push_event(EV_ABORT, 0, '0, 1'b0, 8'h77);
    wait_events();
    wait_state(0, T_RESTORE, 20);
    wait_restful(0);
    rf_delay = 1;

    say("record and snapshot after an abort with save mask FFFF");
    tx_begin(0, 16'hFFFF);
    wait_capture(0);
    for (int n = 0; n < 3; n++) st(0, line_addr(800 + n), 15, random_data());
    wait_stores();
    push_event(EV_ABORT, 0, '0, 1'b0, 8'hC3);
    wait_events();
    wait_state(0, T_RESTORE, 20);
    wait_restful(0);
    check_record(0, 32);
    check_snapshot(0, 16'hFFFF);

    say("APB read of the snapshot window during a restore");
    tx_begin(1, 16'hFFFF);
    wait_capture(1);
    background_read(window_addr(1, 0, 15, 3));
    push_event(EV_ABORT, 1, '0, 1'b0, 8'hC4);
    wait_events();
    while (!side_done) step();
    if (side_err || side_data != snapshot[1][15][127:96]) fail($sformatf("snapshot read during the restore gave %h", side_data));
    wait_restful(1);

    say("nested begins with a save mask ask for no capture");
    for (int t = 0; t < 2; t++) begin
      rf_delay = 12;
      tx_begin(t, 16'h0003);
      push_event(EV_BEGIN, t, 16'hF00F);
      wait_events();
      wait_capture(t);
      push_event(EV_BEGIN, t, 16'h0FF0);
      push_event(EV_END, t);
      push_event(EV_END, t);
      wait_events();
      commit(t);
      rf_delay = 1;
    end

    say("record of a snoop abort with lines held");
    tx_begin(1, 16'h0001);
    wait_capture(1);
    for (int n = 0; n < 5; n++) st(1, line_addr(810 + n), 7, random_data());
    wait_stores();
    snoop(line_addr(813), 2'b10);
    wait_state(1, T_RESTORE, 10);
    wait_restful(1);
    check_record(1, 8);
    rf_order = 0;
    settle();
  endtask

  function automatic bit lfsr_reach(logic [15:0] from, logic [15:0] value, int steps);
    logic [15:0] current = from;
    for (int i = 0; i <= steps; i++) begin
      if (current == value) return 1'b1;
      current = lfsr_next(current);
    end
    return 1'b0;
  endfunction

  // parity paths and the registers
  task automatic run_parity();
    logic [51:0] a;
    logic [51:0] b;
    logic [31:0] data;
    logic [31:0] rdata;
    longint first;
    bit err;
    bit abandoned;
    logic [11:0] unmapped [9] = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h040, 12'h100, 12'h7FC, 12'hC00, 12'hFFC};
    a = line_addr(900);
    b = line_addr(901);

    say("INJECT arms and clears when used");
    apb_expect(REG_INJECT, 32'h0, "INJECT");
    apb_write(REG_INJECT, 32'h1);
    apb_expect(REG_INJECT, 32'h1, "INJECT armed");
    tx_begin(0);
    st(0, a, 7, random_data());
    wait_stores();
    apb_expect(REG_INJECT, 32'h0, "INJECT after use");

    say("parity error in a lookup");
    ld(0, 0, a, 7);
    wait_state(0, T_RESTORE, 20);
    if (last_cause[0] != CAUSE_PARITY) fail("lookup parity error gave the wrong cause");
    wait_restful(0);
    check_record(0, 5);
    ld(0, 0, a, 7);
    wait_loads();

    say("parity error in a merge read");
    apb_write(REG_INJECT, 32'h1);
    tx_begin(0);
    st(0, a + 52'h8, 7, random_data());
    wait_stores();
    step(5);
    st(0, a + 52'h9, 0, random_data());
    wait_state(0, T_RESTORE, 20);
    if (last_cause[0] != CAUSE_PARITY) fail("merge read parity error gave the wrong cause");
    wait_restful(0);
    check_record(0, 5);

    say("parity error in the verify pass");
    apb_write(REG_INJECT, 32'h1);
    tx_begin(0);
    st(0, a + 52'h10, 3, random_data());
    st(0, b, 15, random_data());
    wait_stores();
    ack_auto = 1'b0;
    tx_end(0);
    wait_state(0, T_RESTORE, 200);
    if (last_cause[0] != CAUSE_PARITY) fail("verify parity error gave the wrong cause");
    ack_auto = 1'b1;
    wait_restful(0);
    check_record(0, 5);

    say("clean commit: no poison, ERROR stays clear");
    tx_begin(0);
    fill_line(0, a);
    commit(0);
    apb_expect(REG_ERROR, 32'h0, "ERROR after a clean commit");

    say("drain injection poisons the first beat that holds a written doubleword");
    apb_write(REG_INJECT, 32'h2);
    apb_expect(REG_INJECT, 32'h2, "INJECT with the drain armed");
    tx_begin(0);
    st(0, a + 52'h20, 7, random_data());
    st(0, b + 52'h70, 3, random_data());
    commit(0);
    apb_expect(REG_INJECT, 32'h0, "INJECT after the poisoned beat");
    apb_expect(REG_ERROR, 32'h1, "ERROR after a poisoned beat");
    apb_write(REG_ERROR, 32'h0);
    apb_expect(REG_ERROR, 32'h1, "ERROR after a write of 0");
    apb_write(REG_ERROR, 32'h1);
    apb_expect(REG_ERROR, 32'h0, "ERROR after a write of 1");

    say("parity error in the last line of the verify pass, acknowledged early");
    tx_begin(0);
    for (int n = 0; n < 3; n++) fill_line(0, line_addr(910 + n));
    wait_stores();
    apb_write(REG_INJECT, 32'h1);
    st(0, line_addr(913) + 52'h48, 2, random_data());
    ack_delay = 1;
    tx_end(0);
    wait_state(0, T_RESTORE, 200);
    if (last_cause[0] != CAUSE_PARITY) fail("verify parity error in the last line gave the wrong cause");
    ack_delay = 4;
    wait_restful(0);

    say("flipped last store right before the end");
    tx_begin(0);
    st(0, a, 15, random_data());
    wait_stores();
    apb_write(REG_INJECT, 32'h1);
    st(0, a + 52'h31, 2, random_data());
    tx_end(0);
    wait_state(0, T_RESTORE, 200);
    if (last_cause[0] != CAUSE_PARITY) fail("verify missed the parity error of the last store");
    wait_restful(0);

    say("parity error in a one-line verify pass, acknowledged early");
    for (int delay = 1; delay <= 3; delay++) begin
      apb_write(REG_INJECT, 32'h1);
      tx_begin(0);
      st(0, a + 52'h28, 7, random_data());
      wait_stores();
      ack_delay = delay;
      tx_end(0);
      wait_state(0, T_RESTORE, 200);
      if (last_cause[0] != CAUSE_PARITY) fail($sformatf("verify parity error with the acknowledge after %0d cycles gave the wrong cause", delay));
      ack_delay = 4;
      wait_restful(0);
    end

    say("parity errors in every doubleword, by each load port and by the verify pass");
    for (int d = 0; d < 16; d++) begin
      for (int p = 0; p < 3; p++) begin
        apb_write(REG_INJECT, 32'h1);
        tx_begin(0);
        st(0, line_addr(902 + p) + 52'(8 * d), 7, random_data());
        wait_stores();
        step(2);
        if (p < 2) ld(p, 0, line_addr(902 + p) + 52'(8 * d), 7);
        else tx_end(0);
        wait_state(0, T_RESTORE, 200);
        if (last_cause[0] != CAUSE_PARITY) fail($sformatf("parity error in doubleword %0d gave the wrong cause", d));
        wait_restful(0);
      end
    end

    say("whole doubleword stores over flipped words make no merge read");
    for (int half = 0; half < 2; half++) begin
      apb_write(REG_INJECT, 32'h1);
      tx_begin(0);
      st(0, a + 52'(8 * half), 7, random_data());
      wait_stores();
      st(0, a + 52'(8 * (1 - half) + 2), 3, random_data());
      st(0, a + 52'(8 * half), 7, random_data());
      wait_stores();
      step(2);
      ld(0, 0, a, 15);
      commit(0);
    end

    say("merge read parity error in line 15");
    tx_begin(0);
    for (int n = 0; n < 15; n++) st(0, line_addr(920 + n), 0, random_data());
    wait_stores();
    apb_write(REG_INJECT, 32'h1);
    st(0, line_addr(940) + 52'h10, 7, random_data());
    wait_stores();
    step(5);
    st(0, line_addr(940) + 52'h12, 1, random_data());
    wait_state(0, T_RESTORE, 40);
    if (last_cause[0] != CAUSE_PARITY) fail("merge read parity error in line 15 gave the wrong cause");
    wait_restful(0);
    check_record(0, 5);

    say("one-line commits in every line, and merge reads of odd words in every line");
    for (int holder = 0; holder < 2; holder++) begin
      tx_begin(holder);
      for (int slot = 0; slot < LINES; slot++) begin
        tx_begin(1 - holder);
        st(1 - holder, line_addr(1200 + slot), 7, random_data());
        commit(1 - holder);
        tx_begin(1 - holder);
        commit(1 - holder);
        for (int q = 0; q < 8; q++) st(holder, line_addr(1240 + slot) + 52'(16 * q), 15, odd_words(random_data()));
        for (int d = 0; d < 16; d++) st(holder, line_addr(1240 + slot) + 52'(8 * d + d % 8), 0, random_data());
      end
      wait_stores();
      commit(holder);
    end

    say("CTRL");
    apb_expect(REG_CTRL, 32'h84, "CTRL reset value");
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'hFF, "CTRL");
    apb_write(REG_CTRL, 32'h0000_0003);
    apb_expect(REG_CTRL, 32'h13, "CTRL with limit 0");
    apb_write(REG_CTRL, 32'h84);

    say("STATUS");
    tx_begin(0);
    tx_begin(1);
    st(0, a, 15, random_data());
    st(0, b, 15, random_data());
    st(1, a, 15, random_data());
    wait_stores();
    apb_expect(REG_STATUS, status_now(), "STATUS");
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, status_now(), "STATUS after a write");
    commit(0);
    commit(1);
    apb_expect(REG_STATUS, status_now(), "STATUS after the commits");

    say("LFSR");
    first = cycle;
    apb_read(REG_LFSR, data);
    if (data[31:16] != 0 || !lfsr_near(data[15:0], first, cycle)) fail($sformatf("LFSR reads %h, not the expected sequence", data));
    apb_write(REG_LFSR, 32'h1234);
    first = cycle;
    apb_read(REG_LFSR, data);
    if (!lfsr_reach(16'h1234, data[15:0], int'(cycle - first) + 80)) fail($sformatf("LFSR reads %h after a write of 1234", data));
    apb_write(REG_LFSR, 32'h0);
    apb_read(REG_LFSR, rdata);
    if (rdata[15:0] == 0 || !lfsr_reach(data[15:0], rdata[15:0], int'(cycle - first) + 80))
      fail($sformatf("LFSR reads %h after a write of zero", rdata));

    say("counters and read-only writes");
    check_counters();
    apb_write(REG_COMMITS0, 32'hFFFF);
    apb_write(REG_ABORTS1, 32'hFFFF);
    apb_write(REG_RETRIES, 32'hFF);
    check_counters();

    say("unmapped addresses");
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], '0, 1'b0, rdata, err, abandoned);
      if (!err || rdata != 0) fail($sformatf("read of unmapped %h: pslverr %b data %h", unmapped[i], err, rdata));
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, 1'b0, rdata, err, abandoned);
      if (!err) fail($sformatf("write of unmapped %h ended without pslverr", unmapped[i]));
    end
    check_counters();
    apb_expect(REG_CTRL, 32'h84, "CTRL after writes of unmapped addresses");
    settle();
  endtask

  // an APB transfer that runs beside the clk traffic
  logic [31:0] side_data = '0;
  bit side_err = 1'b0;
  bit side_abandoned = 1'b0;
  bit side_done = 1'b1;
  bit side_write = 1'b0;
  logic [11:0] side_addr = '0;
  logic [31:0] side_wdata = '0;

  task automatic background_transfer(bit write, logic [11:0] addr, logic [31:0] wdata);
    side_write = write;
    side_addr = addr;
    side_wdata = wdata;
    side_done = 1'b0;
    fork
      begin
        apb_transfer(side_write, side_addr, side_wdata, 1'b0, side_data, side_err, side_abandoned);
        side_done = 1'b1;
      end
    join_none
    while (!apb_psel) step();
  endtask

  task automatic background_read(logic [11:0] addr);
    background_transfer(1'b0, addr, '0);
  endtask

  // reset of the clk domain alone in mid-traffic
  task automatic run_reset_clk();
    int start;
    apb_write(REG_CTRL, 32'h55);
    for (int round = 0; round < 2; round++) begin
      say(round == 0 ? "rst_n during an APB write, stores, lookups and a drain" : "rst_n during an APB read, stores, lookups and a drain");
      tx_begin(0);
      tx_begin(1);
      for (int n = 0; n < 6; n++) fill_line(1, line_addr(960 + n));
      st(0, line_addr(970), 15, random_data());
      wait_stores();
      tx_end(1);
      wait_events();
      wait_beat();
      for (int k = 0; k < 6; k++) begin
        st(0, line_addr(970 + k % 3) + 52'(16 * k), 15, random_data());
        ld(0, 0, line_addr(970), 15);
        ld(1, 1, line_addr(960), 15);
      end
      background_transfer(round == 0, REG_CTRL, 32'h37);
      @(posedge pclk);
      step();
      rst_n = 1'b0;
      for (int k = 0; k < 16; k++) begin
        step();
        st(0, line_addr(980), 15, random_data());
        ld(0, 0, line_addr(970), 15);
        ld(1, 1, line_addr(960), 15);
        push_event(EV_BEGIN, k % 2);
        snoop(line_addr(970), 2'b11);
      end
      if (side_done) fail("APB transfer ended while the clk domain was in reset");

      // first transfers in the cycle rst_n rises
      st_q.delete();
      ld_q[0].delete();
      ld_q[1].delete();
      ev_q.delete();
      sn_q.delete();
      rst_n = 1'b1;
      push_event(EV_BEGIN, 0, 16'h0003);
      push_event(EV_BEGIN, 1);
      ld(0, 0, line_addr(970), 15);
      ld(1, 1, line_addr(960), 15);
      snoop(line_addr(970), 2'b11);
      st(0, line_addr(990), 15, random_data());
      wait_events();
      while (!side_done) step();
      if (side_abandoned || side_err) fail("APB transfer held through the clk reset failed");
      if (round == 0) begin
        ctrl = 8'h37;
        apb_expect(REG_CTRL, 32'h37, "CTRL written during the clk reset");
      end else if (side_data != 32'h84) begin
        fail($sformatf("CTRL read during the clk reset returned %h, expected the reset value 84", side_data));
      end
      wait_loads();
      wait_capture(0);
      wait_stores();
      apb_expect(REG_STATUS, status_now(), "STATUS after the clk reset");

      // eight credits after the reset
      credit_auto = 1'b0;
      for (int n = 0; n < 3; n++) fill_line(0, line_addr(1000 + n));
      wait_stores();
      start = beats_total;
      tx_end(0);
      wait_events();
      wait_beat();
      step(40);
      if (beats_total - start != L2_CREDITS) fail($sformatf("%0d beats after the reset on %0d credits", beats_total - start, L2_CREDITS));
      credit_auto = 1'b1;
      for (int k = 0; k < L2_CREDITS; k++) credit_due.push_back(cycle + 1 + k);
      wait_state(0, T_IDLE);
      commit(1);
      check_counters();
    end

    say("rst_n in test mode, with the reset synchronizer bypassed");
    settle();
    test_mode = 1'b1;
    step(2);
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    while (!unit_up) step();
    if (up_cycle > reset_rise + 1) fail($sformatf("readies rose %0d cycles after rst_n in test mode", up_cycle - reset_rise));
    step(4);
    test_mode = 1'b0;
    step(4);
    tx_begin(0, 16'h0001);
    st(0, line_addr(1010), 15, random_data());
    wait_capture(0);
    commit(0);
    check_counters();
    settle();
  endtask

  // clk cycles that rst_n is held low at each point of the sweep
  int apb_reset_cycles = 24;

  // One transfer with rst_n falling a number of clk cycles after its setup edge. A transfer may end with an access
  // from before the reset, or be held and performed on the reset state, and nothing else.
  task automatic apb_reset_point(int kind, int offset, output bit ended_first, output bit held);
    logic [11:0] addr = (kind == 1) ? 12'h100 : REG_CTRL;
    logic [31:0] data;

    // leave CTRL away from its reset value
    if (kind != 1) apb_write(REG_CTRL, 32'h21);

    // start the transfer and drop rst_n at the offset
    background_transfer(kind == 2, addr, 32'h37);
    @(posedge pclk);
    step(1 + offset);
    ended_first = side_done;
    rst_n = 1'b0;
    step(apb_reset_cycles);
    rst_n = 1'b1;
    while (!unit_up) step();
    for (int waited = 0; !side_done; waited++) begin
      if (waited > 400) fail($sformatf("apb_clk_reset: transfer to %h did not end after the reset at offset %0d", addr, offset));
      step();
    end
    if (side_abandoned) fail($sformatf("apb_clk_reset: transfer to %h abandoned at offset %0d", addr, offset));

    // judge the outcome
    held = 1'b0;
    case (kind)
      0: begin
        if (side_err || !(side_data == 32'h21 || (side_data == 32'h84 && !ended_first)))
          fail($sformatf("apb_clk_reset: CTRL read with rst_n falling %0d cycles after setup returned %h pslverr %b, expected 21%s",
                         offset, side_data, side_err, ended_first ? "" : " or 84"));
        held = side_data == 32'h84;
      end
      1: begin
        if (!side_err || side_data != 0)
          fail($sformatf("apb_clk_reset: read of unmapped 100 with rst_n falling %0d cycles after setup ended with pslverr %b data %h",
                         offset, side_err, side_data));
      end
      default: begin
        if (side_err) fail($sformatf("apb_clk_reset: CTRL write with rst_n falling %0d cycles after setup ended with pslverr", offset));
        apb_read(REG_CTRL, data);
        if (!(data == 32'h84 || (data == 32'h37 && !ended_first)))
          fail($sformatf("apb_clk_reset: CTRL reads %h after a write of 37 with rst_n falling %0d cycles after setup, expected 84%s",
                         data, offset, ended_first ? "" : " or 37"));
        held = data == 32'h37;
        ctrl = data[7:0];
      end
    endcase
  endtask

  // Sweep rst_n over every clk cycle of an APB transfer, from its setup edge until a pclk cycle after it has ended
  task automatic run_apb_clk_reset();
    string names [3] = '{"CTRL read", "unmapped read", "CTRL write"};
    bit ended_first;
    bit held;
    int past_end;
    int total;
    int held_count;
    int ends_before;
    settle();
    cycle_limit += 60000;
    for (int kind = 0; kind < 3; kind++) begin
      say($sformatf("rst_n swept over the %s", names[kind]));
      past_end = 0;
      total = 0;
      held_count = 0;
      ends_before = reset_ends;
      for (int offset = 0; past_end < 8; offset++) begin
        if (offset > 120) fail($sformatf("apb_clk_reset: %s still running %0d cycles after setup", names[kind], offset));
        apb_reset_point(kind, offset, ended_first, held);
        if (ended_first) past_end++;
        total++;
        held_count += held;
      end
      say($sformatf("%s: %0d reset points, %0d before the transfer ended, %0d ended inside the reset", names[kind], total,
                    total - past_end, reset_ends - ends_before));
      if (kind != 1) say($sformatf("%s: %0d held and performed on the reset state", names[kind], held_count));
    end
    apb_write(REG_CTRL, 32'h21);
    apb_expect(REG_CTRL, 32'h21, "CTRL after the reset sweep");
    settle();
  endtask

  // reset of the pclk domain alone in the middle of a transfer
  task automatic run_reset_pclk();
    logic [31:0] data;
    logic [31:0] again;
    bit err;
    bit abandoned;
    apb_write(REG_CTRL, 32'h21);
    tx_begin(0);
    fill_line(0, line_addr(1100));
    st(0, line_addr(1101), 3, random_data());
    wait_stores();

    for (int round = 0; round < 2; round++) begin
      say(round == 0 ? "presetn during an APB write" : "presetn during an APB read");
      background_transfer(round == 0, round == 0 ? REG_CTRL : REG_STATUS, 32'h46);
      while (!(apb_psel && apb_penable)) step();
      @(posedge pclk);
      #2.0;
      presetn = 1'b0;
      for (int k = 0; k < 30; k++) begin
        ld(k % 2, 0, line_addr(1100) + 52'(16 * (k % 8)), 15);
        step();
      end
      while (!side_done) step();
      if (!side_abandoned) fail("APB transfer was not abandoned at presetn");
      repeat (3) @(negedge pclk);

      // next transfer in the first pclk cycle after presetn rises
      @(negedge pclk);
      presetn = 1'b1;
      if (round == 0) begin
        apb_transfer(1'b0, REG_CTRL, '0, 1'b1, data, err, abandoned);
        if (err || abandoned || !(data == 32'h21 || data == 32'h46))
          fail($sformatf("CTRL after an abandoned write reads %h, expected 21 or 46", data));
        say($sformatf("abandoned write %s", data == 32'h46 ? "took effect" : "was dropped"));
        apb_read(REG_CTRL, again);
        if (again != data) fail("CTRL changed after the abandoned write had settled");
        ctrl = data[7:0];
      end else begin
        apb_transfer(1'b1, REG_CTRL, 32'h5A, 1'b1, data, err, abandoned);
        if (err || abandoned) fail("first write after presetn failed");
        ctrl = 8'h5A;
        apb_expect(REG_CTRL, 32'h5A, "CTRL after presetn");
      end
      wait_loads();
    end
    apb_expect(REG_STATUS, status_now(), "STATUS after presetn");
    commit(0);
    check_counters();
    settle();
  endtask

  // offer a store that the load-store unit sent before it saw the abort, in this cycle only
  task automatic stale_store(int t, logic [51:0] addr, int size, logic [127:0] data);
    store_req_t item;
    item.thread = t[0];
    item.addr = addr;
    item.size = size[3:0];
    item.data = data;
    item.stale = 1'b1;
    st_q.push_front(item);
  endtask

  // put an event on the completion port in this cycle, ahead of the queue
  task automatic event_now(logic [1:0] kind, int t, logic [15:0] mask = '0);
    push_event(kind, t, mask);
    ev_q.push_front(ev_q.pop_back());
  endtask

  // queue an event that completion has already sent, so that an abort-taken event goes behind it
  task automatic sent_event(logic [1:0] kind, int t, logic [15:0] mask = '0);
    push_event(kind, t, mask);
    ev_q[ev_q.size() - 1].stale = 1'b1;
  endtask

  // A snoop in cycle 0 aborts thread 0 in cycle 1, and in cycle 2, with cmp_abort on the port, a store and an
  // event of the old transaction still arrive.
  task automatic run_stale_after_abort();
    logic [51:0] a;
    logic [51:0] x;
    logic [51:0] b;
    logic [31:0] status;
    longint pulse;
    int done_before;
    int rd_before;
    int dropped_before;
    logic [15:0] count_aborts;
    thread_state_t rest;
    string what [3] = '{"stale store and nested begin in the cycle of cmp_abort, abort-taken a cycle later",
                        "stale store taken at the same edge as the abort-taken event",
                        "stale store, then a new begin and store right behind the abort-taken event"};
    a = line_addr(1300);
    x = line_addr(1301);
    b = line_addr(1302);
    for (int round = 0; round < 3; round++) begin
      say(what[round]);
      taken_delay = (round == 0) ? 1 : 0;
      tx_begin(0, 16'h0003);
      wait_capture(0);
      st(0, a, 15, random_data());
      wait_stores();
      step(2);
      done_before = st_done_count[0];
      rd_before = rd_req_count[0];
      dropped_before = stale_dropped[0];
      answers.delete();
      beat_log.delete();
      list_log.delete();

      // snoop in cycle 0, cmp_abort in cycle 2
      snoop(a, 2'b01);
      step(2);
      pulse = cycle;
      if (abort_cycle[0] != pulse) fail($sformatf("stale_after_abort: cmp_abort not in cycle 2 of the snoop (last abort cycle %0d)",
                                                abort_cycle[0]));
      if (taken_delay == 0 && !(ev_q.size() > 0 && ev_q[0].kind == EV_TAKEN))
        fail("stale_after_abort: bench did not queue the abort-taken event for the pulse cycle");
      stale_store(0, x + 52'h20, 15, random_data());
      if (round == 0) event_now(EV_BEGIN, 0, 16'h00F0);
      if (round == 2) begin
        push_event(EV_BEGIN, 0, 16'h0001);
        st(0, b, 15, random_data());
      end
      for (int k = 0; k < 8; k++) begin
        ld(k % 2, 0, x + 52'h20, 15);
        step();
      end
      if (stale_dropped[0] != dropped_before + 1)
        fail($sformatf("stale_after_abort: the store offered in the cycle of cmp_abort was not taken (%0d taken)",
                       stale_dropped[0] - dropped_before));
      wait_window(0);
      if (round == 1 && discard_close[0] != pulse)
        fail($sformatf("stale_after_abort: abort-taken event taken in cycle %0d, not with the stale store in cycle %0d",
                       discard_close[0], pulse));
      if (round < 2) begin
        wait_restful(0);
        wait_loads();
        step(10);
        if (rd_req_count[0] != rd_before) fail("stale_after_abort: the stale begin asked the register file for a capture");
        apb_read(REG_STATUS, status);
        if (status[0] || status[9:4] != 0)
          fail($sformatf("stale_after_abort: STATUS %h shows an open transaction or lines after the stale begin", status));
        if (status != status_now()) fail($sformatf("STATUS reads %h, expected %h", status, status_now()));
        tx_begin(0, 16'h0001);
        st(0, b, 15, random_data());
      end
      wait_capture(0);
      wait_stores();
      if (rd_req_count[0] != rd_before + 1) fail("stale_after_abort: the new begin did not capture its registers");
      if (st_done_count[0] != done_before + 1)
        fail($sformatf("stale_after_abort: %0d stores of thread 0 reported, expected only the new one",
                       st_done_count[0] - done_before));
      step(2);
      answers.delete();
      ld(0, 0, x + 52'h20, 15);
      ld(1, 0, b, 15);
      wait_loads();
      foreach (answers[i]) begin
        if (answers[i].addr == x + 52'h20 && (answers[i].retry || answers[i].hit != 0))
          fail("stale_after_abort: the stale store is visible to a lookup");
        if (answers[i].addr == b && answers[i].hit != 16'hFFFF) fail("stale_after_abort: the new store is not visible");
      end
      commit(0);
      foreach (beat_log[i]) if (beat_log[i].addr[46:2] == x[51:7]) fail("stale_after_abort: the stale store's line drained");
      foreach (list_log[i]) if (list_log[i] == x[51:7]) fail("stale_after_abort: the stale store's line is in the line list");
      if (beat_log.size() != 4 || beat_log[0].addr[46:2] != b[51:7])
        fail($sformatf("stale_after_abort: the retried transaction drained %0d beats, expected the line of the new store",
                       beat_log.size()));
      say($sformatf("stale store dropped, stale begin discarded, retried transaction committed line %h only", b[51:7]));
    end
    taken_delay = 1;

    // Events of the aborted transaction wait behind a begin of thread 1, which waits for its commit, so they
    // reach thread 0 only after its restore, in idle or in backoff, with the window still open.
    for (int constr = 0; constr < 2; constr++) begin
      rest = constr ? T_BACKOFF : T_IDLE;
      say($sformatf("stale events taken in %s with the window open", state_name(rest)));

      // raise the retry count so that the backoff outlasts the stale events
      if (constr) begin
        apb_write(REG_CTRL, 32'hFF);
        for (int k = 0; k < 6; k++) begin
          tx_begin(0, 16'h0001, 1'b1);
          wait_capture(0);
          push_event(EV_ABORT, 0, '0, 1'b0, 8'h70);
          wait_state(0, T_RESTORE, 20);
          wait_state(0, T_IDLE, 600);
        end
      end
      stale_states[0] = '0;
      tx_begin(0, 16'h0003, constr[0]);
      wait_capture(0);
      st(0, a, 15, random_data());
      tx_begin(1);
      st(1, line_addr(1303), 15, random_data());
      wait_stores();
      done_auto = 1'b0;
      tx_end(1);
      wait_state(1, T_WAIT_DONE);
      push_event(EV_BEGIN, 1);
      sent_event(EV_BEGIN, 0, 16'h00F0);
      sent_event(EV_END, 0);
      sent_event(EV_ABORT, 0);
      sent_event(EV_END, 0);
      sent_event(EV_BEGIN, 0, 16'h0F00);
      step(6);
      rd_before = rd_req_count[0];
      count_aborts = aborts[0];
      snoop(a, 2'b01);
      wait_state(0, T_RESTORE, 20);
      wait_state(0, rest, 200);
      if (constr) step(4);
      else step(20);
      if (!discard[0]) fail("stale_after_abort: the window closed before the stale events were taken");
      done_due.push_back(cycle + 1);
      done_auto = 1'b1;
      wait_window(0, 400);
      wait_events();
      wait_restful(0, 1000);
      step(10);
      if (rd_req_count[0] != rd_before || aborts[0] != count_aborts + 1)
        fail("stale_after_abort: a stale event opened or aborted a transaction after the restore");
      if (!stale_states[0][rest]) fail($sformatf("stale_after_abort: no stale event met thread 0 in %s", state_name(rest)));
      apb_read(REG_STATUS, status);
      if (status[0]) fail($sformatf("stale_after_abort: STATUS %h shows thread 0 open after the stale events", status));
      commit(1);
      tx_begin(0, 16'h0001);
      st(0, b, 15, random_data());
      commit(0);
    end
    apb_write(REG_CTRL, 32'h84);
    check_counters();
    settle();
  endtask

  // Thread 0's request is cancelled and acknowledged late while thread 1's end waits.
  task automatic run_late_ack();
    logic [51:0] a;
    logic [51:0] b;
    longint request;
    longint pulse;
    int count;
    int beats_before;
    int offsets [3] = '{1, 6, 11};
    a = line_addr(1320);
    b = line_addr(1321);
    foreach (offsets[v]) begin
      say($sformatf("snoop in verify, acknowledge %0d cycles after the cancel, done 12 cycles after it", offsets[v]));
      ack_auto = 1'b0;
      cancel_done_delay = 12;
      tx_begin(0);
      tx_begin(1);
      st(0, a + 52'h10, 7, random_data());
      st(1, b + 52'h30, 7, random_data());
      wait_stores();
      count = commits[1];
      tx_end(0);
      tx_end(1);
      wait_state(0, T_VERIFY);
      request = commit_req_cycle;
      step();
      snoop(a, 2'b01);
      wait_state(0, T_RESTORE, 20);
      pulse = abort_cycle[0];
      if (cycle != pulse) fail("late_ack: the abort was not seen in its cycle");
      ack_due.push_back(pulse + offsets[v]);

      // thread 1 requests only after the done of the cancelled request
      wait_state(1, T_VERIFY, 200);
      if (cancel_done_cycle != pulse + 12 || commit_req_cycle <= cancel_done_cycle)
        fail($sformatf("late_ack: l2_commit_req of thread 1 in cycle %0d, done of the cancelled request in cycle %0d",
                       commit_req_cycle, cancel_done_cycle));
      say($sformatf("thread 1 requests %0d cycles after the done of the cancelled request", commit_req_cycle - cancel_done_cycle));

      // the late acknowledge must not count for thread 1
      beats_before = beats_total;
      beat_log.delete();
      step(40);
      if (state[1] != T_VERIFY || commit_draining || commits[1] != count || beat_log.size() != 0)
        fail("late_ack: thread 1 passed its commit point without its own acknowledge");
      ack_due.push_back(cycle + 1);
      wait_state(1, T_IDLE);
      if (commits[1] != count + 1 || beat_log.size() != 4 || beat_log[0].addr[46:2] != b[51:7])
        fail("late_ack: thread 1 did not commit its line after its own acknowledge");
      ack_auto = 1'b1;
      wait_restful(0);
      wait_window(0);
      tx_begin(0);
      st(0, a + 52'h10, 7, random_data());
      commit(0);
    end
    cancel_done_delay = 6;
    check_counters();
    settle();
  endtask

  task automatic run_line_list();
    logic [51:0] x;
    logic [51:0] y;
    longint request;
    int first;
    int stalled;
    x = line_addr(1330);
    y = line_addr(1331);

    say("line list of two lines, one beat as the verify pass reaches each line");
    tx_begin(0);
    st(0, x + 52'h8, 7, random_data());
    st(0, y + 52'h40, 15, random_data());
    wait_stores();
    list_log.delete();
    list_log_cycle.delete();
    list_log_last.delete();
    beat_log.delete();
    commit(0);
    request = commit_req_cycle;
    if (list_log.size() != 2 || list_log[0] != x[51:7] || list_log[1] != y[51:7])
      fail($sformatf("line_list: %0d list beats, expected lines %h and %h", list_log.size(), x[51:7], y[51:7]));
    if (list_log_cycle[0] <= request || list_log_cycle[1] != list_log_cycle[0] + 4)
      fail($sformatf("line_list: list beats in cycles r+%0d and r+%0d, expected four cycles apart", list_log_cycle[0] - request,
                     list_log_cycle[1] - request));
    if (list_log_last[0] || !list_log_last[1]) fail("line_list: l2_last is not on the last list beat only");
    if (commit_ack_cycle <= list_log_cycle[1]) fail("line_list: bench acknowledged before the end of the list");
    if (beat_log.size() != 8) fail($sformatf("line_list: %0d drain beats after the list, expected 8", beat_log.size()));

    say("line list of the full store cache");
    tx_begin(0);
    for (int n = 0; n < LINES; n++) st(0, line_addr(1340 + n) + 52'(16 * (n % 8)), 15, random_data());
    wait_stores();
    list_log.delete();
    list_log_cycle.delete();
    list_log_last.delete();
    beat_log.delete();
    commit(0);
    request = commit_req_cycle;
    if (list_log.size() != LINES) fail($sformatf("line_list: %0d list beats for %0d lines", list_log.size(), LINES));
    foreach (list_log[i]) begin
      if (list_log[i] != line_addr(1340 + i) >> 7) fail($sformatf("line_list: list beat %0d is line %h", i, list_log[i]));
      if (i > 0 && list_log_cycle[i] != list_log_cycle[i - 1] + 4)
        fail($sformatf("line_list: list beat %0d %0d cycles after the one before, with credits available and no store reads", i,
                       list_log_cycle[i] - list_log_cycle[i - 1]));
      if (list_log_last[i] != (i == LINES - 1)) fail($sformatf("line_list: l2_last wrong on list beat %0d", i));
    end
    if (beat_log.size() != 4 * LINES) fail($sformatf("line_list: %0d drain beats, expected %0d", beat_log.size(), 4 * LINES));

    say("line list held by credits the L2 withholds");
    tx_begin(0);
    for (int n = 0; n < LINES; n++) st(0, line_addr(1380 + n) + 52'(16 * (n % 8)), 15, random_data());
    wait_stores();
    list_log.delete();
    list_log_cycle.delete();
    list_log_last.delete();
    credit_auto = 1'b0;
    tx_end(0);
    wait_state(0, T_VERIFY);
    step(4 * L2_CREDITS + 30);
    stalled = list_log.size();
    if (stalled != L2_CREDITS || state[0] != T_VERIFY || commit_ack_cycle >= 0)
      fail($sformatf("line_list: %0d list beats on %0d credits (state %s)", stalled, L2_CREDITS, state_name(state[0])));
    for (int k = 0; k < L2_CREDITS; k++) credit_due.push_back(cycle + 1 + 4 * k);
    step(4 * L2_CREDITS + 16);
    if (list_log.size() != 2 * L2_CREDITS || state[0] != T_VERIFY || commit_ack_cycle >= 0)
      fail($sformatf("line_list: %0d list beats after %0d credits came back one at a time, expected %0d", list_log.size(),
                     L2_CREDITS, 2 * L2_CREDITS));
    for (int k = 0; k < L2_CREDITS; k++) credit_due.push_back(cycle + 1 + k);
    credit_auto = 1'b1;
    wait_state(0, T_IDLE);
    if (list_log.size() != LINES || !list_log_last[LINES - 1]) fail("line_list: the held list did not complete");

    say("cancel with the list held for credits");
    tx_begin(0);
    for (int n = 0; n < 20; n++) st(0, line_addr(1420 + n), 7, random_data());
    wait_stores();
    list_log.delete();
    list_log_cycle.delete();
    list_log_last.delete();
    credit_auto = 1'b0;
    tx_end(0);
    wait_state(0, T_VERIFY);
    step(4 * L2_CREDITS + 30);
    snoop(line_addr(1425), 2'b01);
    wait_state(0, T_RESTORE, 20);
    for (int k = 0; k < L2_CREDITS; k++) credit_due.push_back(cycle + 1 + k);
    credit_auto = 1'b1;
    step(30);
    if (list_log.size() != L2_CREDITS) fail($sformatf("line_list: %0d list beats after the cancel, expected %0d", list_log.size(), L2_CREDITS));
    wait_restful(0);

    say("cancel in the middle of a running list");
    tx_begin(0);
    for (int n = 0; n < LINES; n++) st(0, line_addr(1460 + n), 7, random_data());
    wait_stores();
    list_log.delete();
    list_log_cycle.delete();
    list_log_last.delete();
    tx_end(0);
    wait_state(0, T_VERIFY);
    step(4);
    snoop(line_addr(1460), 2'b01);
    wait_state(0, T_RESTORE, 20);
    first = list_log.size();
    step(20);
    if (list_log.size() != first || first >= LINES)
      fail($sformatf("line_list: list went on after the cancel (%0d beats, %0d at the cancel)", list_log.size(), first));
    say($sformatf("list stopped after %0d of %0d lines", first, LINES));
    wait_restful(0);

    say("commit after the cancelled lists, with all credits back");
    tx_begin(0);
    st(0, x, 15, random_data());
    commit(0);
    check_counters();
    settle();
  endtask

  // reset of the clk domain alone, with the core number that the unit is strapped to from then on
  task automatic reset_with_core(logic [3:0] core);
    settle(2);
    cmp_core_id = core;
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    while (!unit_up) step();
  endtask

  // LFSR read right after the reset, against the sequence from the seed of each core number
  task automatic check_lfsr_read(logic [3:0] core, logic [3:0] other_core);
    logic [31:0] data;
    longint first;
    longint last;
    logic [15:0] value;
    bit match = 1'b0;
    bit other_match = 1'b0;
    first = cycle;
    apb_read(REG_LFSR, data);
    last = cycle;
    for (longint k = first - up_cycle; k <= last - up_cycle; k++) if (lfsr_after(k) == data[15:0]) match = 1'b1;
    value = lfsr_seed(other_core);
    for (longint k = 0; k <= last - up_cycle; k++) begin
      if (k >= first - up_cycle && value == data[15:0]) other_match = 1'b1;
      value = lfsr_next(value);
    end
    say($sformatf("core %0d: LFSR reads %h in cycles %0d to %0d after the reset, seed %h", core, data[15:0], first - up_cycle,
                  last - up_cycle, lfsr_seed(core)));
    if (data[31:16] != 0 || !match)
      fail($sformatf("lfsr_seed: core %0d LFSR reads %h, not the sequence from seed %h", core, data, lfsr_seed(core)));
    if (other_match) fail($sformatf("lfsr_seed: LFSR of core %0d also fits the seed of core %0d", core, other_core));
  endtask

  // the same four constrained aborts from the first cycle out of reset, each timed from abort to cmp_retry
  task automatic abort_history(output longint delays [4]);
    longint pulse;
    for (int k = 0; k < 4; k++) begin
      tx_begin(0, 16'h0001, 1'b1);
      wait_capture(0);
      push_event(EV_ABORT, 0, '0, 1'b0, 8'(k));
      wait_state(0, T_RESTORE, 20);
      pulse = abort_cycle[0];
      wait_state(0, T_IDLE, 600);
      delays[k] = retry_cycle[0] - pulse;
    end
  endtask

  task automatic run_lfsr_seed();
    logic [3:0] cores [2] = '{4'h3, 4'hC};
    longint delays [2][4];
    bit differ = 1'b0;
    for (int c = 0; c < 2; c++) begin
      say($sformatf("core number %0d", cores[c]));
      reset_with_core(cores[c]);
      check_lfsr_read(cores[c], cores[1 - c]);
      reset_with_core(cores[c]);
      abort_history(delays[c]);
      say($sformatf("core %0d: abort to cmp_retry %0d, %0d, %0d and %0d cycles", cores[c], delays[c][0], delays[c][1],
                    delays[c][2], delays[c][3]));
      check_lfsr_read(cores[c], cores[1 - c]);
    end
    for (int k = 0; k < 4; k++) if (delays[0][k] != delays[1][k]) differ = 1'b1;
    if (!differ) fail("lfsr_seed: two cores with the same abort history drew the same backoff delays");
    tx_begin(0, 16'h0001, 1'b1);
    wait_capture(0);
    commit(0);
    check_counters();
    settle();
  endtask

  // Thread 0 commits X=1 and Y=1 while thread 1 reads them, and both threads hold line Z.
  task automatic run_sibling_commit();
    logic [51:0] x;
    logic [51:0] y;
    logic [51:0] z;
    logic [127:0] own_z;
    longint ack_at;
    longint first_beat;
    longint y_beat;
    longint done_at;
    int x_hits;
    int y_hits;
    int y_early;
    int z_held;
    x = line_addr(1500) + 52'h10;
    y = line_addr(1507) + 52'h10;
    z = line_addr(1510) + 52'h20;

    say("thread 0 writes X, six lines, Y and Z; thread 1 holds its own Z");
    tx_begin(0);
    tx_begin(1);
    st(0, x, 0, 128'h01);
    for (int n = 1; n < 7; n++) st(0, line_addr(1500 + n), 15, random_data());
    st(0, y, 0, 128'h01);
    own_z = random_data();
    st(1, z, 15, own_z);
    wait_stores();
    st(0, z, 15, random_data());
    wait_stores();
    step(2);

    say("before the commit point thread 1 misses X and hits its own Z");
    ack_auto = 1'b0;
    done_auto = 1'b0;
    answers.delete();
    tx_end(0);
    wait_state(0, T_VERIFY);
    while (!list_done) step();
    for (int k = 0; k < 8; k++) begin
      ld(0, 1, x, 0);
      ld(1, 1, z, 15);
      step();
    end
    wait_loads();
    foreach (answers[i]) begin
      if (answers[i].addr == x && (answers[i].retry || answers[i].hit != 0))
        fail("sibling_commit: thread 1 saw X before thread 0's commit point");
      if (answers[i].addr == z && !answers[i].retry && (answers[i].hit != 16'hFFFF || answers[i].data != own_z))
        fail("sibling_commit: thread 1 lost its own Z before thread 0's commit point");
    end

    say("during the drain and until l2_commit_done thread 1 reads X=1 and Y=1, and its own Z is held off");
    answers.delete();
    beat_log.delete();
    beat_cycles.delete();
    ack_at = cycle + 1;
    ack_due.push_back(ack_at);
    done_at = -1;

    // return a credit every third cycle, so that the drain leaves the banks free in between
    step(4);
    credit_auto = 1'b0;
    for (int k = 0; k < 400 && (done_at < 0 || cycle <= done_at + 8); k++) begin
      if (k % 3 == 0 && credits + credit_due.size() < L2_CREDITS) credit_due.push_back(cycle + 1);
      ld(0, 1, (k % 3 == 2) ? z : x, (k % 3 == 2) ? 15 : 0);
      ld(1, 1, y, 0);
      if (state[0] == T_WAIT_DONE && done_at < 0) begin
        done_at = cycle + 6;
        done_due.push_back(done_at);
      end
      step();
    end
    wait_loads();
    wait_state(0, T_IDLE);
    ack_auto = 1'b1;
    done_auto = 1'b1;
    credit_auto = 1'b1;
    while (credits + credit_due.size() < L2_CREDITS) credit_due.push_back(cycle + 1 + credit_due.size());
    first_beat = beat_cycles[0];
    y_beat = -1;
    foreach (beat_log[i]) if (beat_log[i].addr[46:2] == y[51:7] && y_beat < 0) y_beat = beat_cycles[i];
    x_hits = 0;
    y_hits = 0;
    y_early = 0;
    z_held = 0;
    foreach (answers[i]) begin
      if (answers[i].take >= first_beat && answers[i].take <= done_at) begin
        if (answers[i].addr == z) begin
          if (!answers[i].retry) fail($sformatf("sibling_commit: lookup of Z taken in cycle %0d was not held off", answers[i].take));
          z_held++;
        end else if (!answers[i].retry) begin
          if (answers[i].hit != 16'h0001 || answers[i].data != 128'h01)
            fail($sformatf("sibling_commit: lookup of %s taken in cycle %0d gave hit %h data %h, expected 1",
                           answers[i].addr == x ? "X" : "Y", answers[i].take, answers[i].hit, answers[i].data));
          if (answers[i].addr == x) x_hits++;
          else y_hits++;
          if (answers[i].addr == y && answers[i].take < y_beat) y_early++;
        end
      end
      if (answers[i].take > done_at) begin
        if ((answers[i].addr == x || answers[i].addr == y) && (answers[i].retry || answers[i].hit != 0))
          fail($sformatf("sibling_commit: lookup taken in cycle %0d still saw thread 0's line after it was freed", answers[i].take));
        if (answers[i].addr == z && (answers[i].retry || answers[i].hit != 16'hFFFF || answers[i].data != own_z))
          fail($sformatf("sibling_commit: thread 1's lookup of Z taken in cycle %0d did not hit its own line", answers[i].take));
      end
    end
    say($sformatf("X read %0d times, Y %0d times (%0d before Y drained), Z held off %0d times", x_hits, y_hits, y_early, z_held));
    if (x_hits == 0 || y_early == 0 || z_held == 0) fail("sibling_commit: the committed lines were not read during the commit");
    commit(1);
    settle();
  endtask

  // The next begin and a store to A arrive while A's old line is still draining.
  task automatic run_store_after_end();
    logic [51:0] a;
    logic [51:0] b;
    logic [127:0] first_data;
    logic [127:0] next_data;
    logic [31:0] status;
    longint offered;
    longint done_pulse;
    int low;
    int reports;
    a = line_addr(1520);
    b = line_addr(1521);
    first_data = random_data();
    next_data = random_data();

    say("thread 0 commits A and B, and completion sends the next begin and a store to A during the drain");
    tx_begin(0);
    st(0, a, 15, first_data);
    st(0, b, 15, random_data());
    wait_stores();
    done_auto = 1'b0;
    beat_log.delete();
    tx_end(0);
    wait_events();
    wait_beat();
    reports = st_done_count[0];
    push_event(EV_BEGIN, 0, 16'h0001);
    offered = cycle;
    begin_take[0] = -1;
    st(0, a + 52'h8, 3, next_data);
    wait_state(0, T_WAIT_DONE);
    step(4);
    answers.delete();
    ld(0, 0, a, 15);
    wait_loads();
    if (answers[0].retry || answers[0].hit != 16'hFFFF || answers[0].data != first_data)
      fail("store_after_end: lookup in wait_done did not give the committed bytes of A alone");
    apb_read(REG_STATUS, status);
    if (status[9:4] != 2) fail($sformatf("store_after_end: STATUS %h in wait_done, expected two lines", status));
    if (st_done_count[0] != reports) fail("store_after_end: the store behind the waiting begin was written before the commit ended");
    done_due.push_back(cycle + 1);
    done_auto = 1'b1;
    wait_state(0, T_IDLE);
    done_pulse = commit_done_seen[0];
    low = 0;
    foreach (ready_cycles[i]) if (ready_cycles[i] >= offered + 2 && ready_cycles[i] < done_pulse) low++;
    say($sformatf("begin offered in cycle %0d, taken in cycle %0d, cmp_commit_done in cycle %0d", offered, begin_take[0],
                  done_pulse));

    // The port may take the begin into its ready flop before it sees the wait, but must then hold ready low.
    if (low != 0 || (begin_take[0] >= offered + 2 && begin_take[0] < done_pulse))
      fail($sformatf("store_after_end: cmp_ev_ready high in %0d cycles while the begin waited for the commit", low));
    if (st_done_count[0] != reports) fail("store_after_end: the store behind the waiting begin was written before cmp_commit_done");

    say("after cmp_commit_done the store allocates a new line");
    wait_capture(0);
    wait_stores();
    if (st_done_count[0] != reports + 1) fail("store_after_end: the held store was not written after the begin");
    step(2);
    apb_read(REG_STATUS, status);
    if (status[0] != 1'b1 || status[9:4] != 1)
      fail($sformatf("store_after_end: STATUS %h after the commit, expected thread 0 open with one line", status));
    answers.delete();
    ld(0, 0, a, 15);
    ld(1, 0, b, 15);
    wait_loads();
    foreach (answers[i]) begin
      if (answers[i].addr == a && (answers[i].retry || answers[i].hit != 16'h0F00 || answers[i].data != {32'h0, next_data[95:64], 64'h0}))
        fail($sformatf("store_after_end: lookup of A gave hit %h data %h, expected only the new store", answers[i].hit, answers[i].data));
      if (answers[i].addr == b && (answers[i].retry || answers[i].hit != 0)) fail("store_after_end: B still hits after the commit");
    end
    foreach (beat_log[i])
      if (beat_log[i].addr == {a[51:7], 2'b00} && (beat_log[i].be != 32'h0000_FFFF || beat_log[i].data[127:0] != first_data))
        fail("store_after_end: the first commit did not drain A with its own bytes alone");

    say("the next transaction drains the new line of A");
    beat_log.delete();
    commit(0);
    if (beat_log.size() != 4 || beat_log[0].addr != {a[51:7], 2'b00} || beat_log[0].be != 32'h0000_0F00
        || beat_log[0].data[95:64] != next_data[95:64])
      fail("store_after_end: the next commit did not drain the new store to A alone");
    check_counters();
    settle();
  endtask

  // Thread 0 reads every line of thread 1's commit on both load ports, from the last beat to l2_commit_done.
  task automatic run_committed_lines();
    logic [51:0] addr [16];
    logic [127:0] data [16];
    int served [2];
    int found;
    say("thread 1 commits 16 lines, and thread 0 reads each on both ports until l2_commit_done");
    tx_begin(1);
    for (int n = 0; n < 16; n++) begin
      addr[n] = line_addr(1600 + n) + 52'(16 * (n % 8));
      data[n] = random_data();
      st(1, addr[n], 15, data[n]);
    end
    wait_stores();
    step(2);
    if (slots_used() != 16) fail($sformatf("committed_lines: %0d lines in use, expected thread 1's 16 alone", slots_used()));

    // hold l2_commit_done until every lookup has been taken
    done_auto = 1'b0;
    tx_end(1);
    wait_events();
    wait_state(1, T_WAIT_DONE);
    step(2);
    answers.delete();
    for (int n = 0; n < 16; n++) begin
      ld(1, 0, addr[n], 15);
      step();
      ld(0, 0, addr[n], 15);
      step();
    end
    wait_loads();
    done_due.push_back(cycle + 1);
    done_auto = 1'b1;
    wait_state(1, T_IDLE);

    // Nothing else reads the banks after the last beat, so every lookup is served.
    served = '{0, 0};
    foreach (answers[i]) begin
      found = -1;
      for (int n = 0; n < 16; n++) if (answers[i].addr == addr[n]) found = n;
      if (found < 0) continue;
      if (answers[i].retry || answers[i].hit != 16'hFFFF || answers[i].data != data[found])
        fail($sformatf("committed_lines: port %0d lookup of thread 1's line %0d taken in cycle %0d gave retry %b hit %h data %h, expected %h",
                       answers[i].port, found, answers[i].take, answers[i].retry, answers[i].hit, answers[i].data, data[found]));
      served[answers[i].port]++;
    end
    if (served[0] != 16 || served[1] != 16)
      fail($sformatf("committed_lines: %0d and %0d lookups served on ports 0 and 1, expected 16 each", served[0], served[1]));
    say("each committed line was read on both ports");
    settle();
  endtask

  // At depth 15 in capture an end waits for the capture to end and a begin waits behind it. A store sent after
  // that begin is held until the begin has been handled, and is then written once. Each thread has its own
  // sequence counters, so both are run.
  task automatic run_nest_held_store(int t);
    logic [51:0] a;
    logic [127:0] data;
    int reports;
    int waited;
    a = line_addr(1650 + t) + 52'h30;
    data = random_data();
    say($sformatf("thread %0d: store behind a begin that waits at depth 15", t));
    rf_delay = 150;
    tx_begin(t, 16'h0001);
    while (rd_first[t] >= 0) step();
    for (int k = 0; k < 14; k++) push_event(EV_BEGIN, t);
    wait_events();
    if (state[t] != T_CAPTURE || depth[t] != 15)
      fail($sformatf("nest_held_store: thread %0d in %s at depth %0d, expected capture at depth 15", t, state_name(state[t]), depth[t]));

    // send the end and the begin, then the store once the begin is inside the unit
    push_event(EV_END, t);
    push_event(EV_BEGIN, t);
    waited = 0;
    while (ev_q.size() > 0) begin
      step();
      if (++waited > 20) fail("nest_held_store: the end and the begin were not taken");
    end
    reports = st_done_count[t];
    st(t, a, 15, data);
    while (st_q.size() > 0) step();
    step(16);
    if (state[t] != T_CAPTURE) fail("nest_held_store: the capture ended before the store was judged");
    if (st_done_count[t] != reports)
      fail($sformatf("nest_held_store: %0d reports of the held store before its begin was handled", st_done_count[t] - reports));

    // the end and the begin go once the capture ends, and the store follows
    wait_events();
    wait_stores();
    step(4);
    if (st_done_count[t] != reports + 1)
      fail($sformatf("nest_held_store: the held store was reported %0d times, expected once", st_done_count[t] - reports));
    if (depth[t] != 15) fail($sformatf("nest_held_store: depth %0d after the end and the begin, expected 15", depth[t]));
    rf_delay = 1;
    ld(0, t, a, 15);
    wait_loads();
    for (int k = 0; k < 14; k++) push_event(EV_END, t);
    commit(t);
    settle();
  endtask

  // An abort that lands between a line's list beat and its last verify read cancels the commit. From then on the
  // load pipes are the only readers of the banks, so a lookup is never refused.
  task automatic run_cancel_in_line();
    logic [51:0] b;
    logic [127:0] data [8];
    int waited;
    for (int offset = 0; offset < 4; offset++) begin
      say($sformatf("cancel %0d cycles after a list beat, then lookups with the banks free", offset));
      tx_begin(0);
      for (int n = 0; n < 4; n++) fill_line(0, line_addr(1660 + n));
      wait_stores();
      list_log.delete();
      list_log_cycle.delete();
      list_log_last.delete();
      tx_end(0);
      wait_events();
      wait_state(0, T_VERIFY);
      waited = 0;
      while (list_log.size() < 2) begin
        step();
        if (++waited > 100) fail("cancel_in_line: the second list beat did not come");
      end
      step(offset);
      snoop(line_addr(1660), 2'b01);
      wait_state(0, T_RESTORE, 20);
      wait_restful(0);
      wait_window(0);
      while (commit_open) step();
      step(10);

      // thread 1 writes whole quadwords, so no store reads a bank either
      tx_begin(1);
      b = line_addr(1670 + offset);
      for (int q = 0; q < 8; q++) begin
        data[q] = random_data();
        st(1, b + 52'(16 * q), 15, data[q]);
      end
      wait_stores();
      step(2);
      answers.delete();
      for (int q = 0; q < 8; q++) begin
        ld(q % 2, 1, b + 52'(16 * q), 15);
        step();
      end
      wait_loads();
      foreach (answers[i]) begin
        if (answers[i].retry)
          fail($sformatf("cancel_in_line: port %0d lookup taken in cycle %0d was refused a bank after the cancel",
                         answers[i].port, answers[i].take));
        if (answers[i].hit != 16'hFFFF || answers[i].data != data[answers[i].addr[6:4]])
          fail($sformatf("cancel_in_line: port %0d lookup of %h gave hit %h data %h", answers[i].port, answers[i].addr,
                         answers[i].hit, answers[i].data));
      end
      commit(1);
    end
    settle();
  endtask

  // A begin of thread 0 waits in restore and backoff while thread 1 holds its single-thread request, with stores and
  // its end behind it. That request falls only when thread 1's next transaction ends, so the begin of that
  // transaction must get past them. The second case raises the request while thread 0 is still in restore.
  // thread 0's transaction that waits behind its abort, sent again by completion after each refusal
  task automatic send_waiting_transaction();
    push_event(EV_BEGIN, 0, '0, 1'b1);
    st(0, line_addr(1682), 15, random_data());
    st(0, line_addr(1683), 15, random_data());
    tx_end(0);
  endtask

  // Step once, and send thread 0's transaction again once the abort-taken event of a refusal and the rest of the
  // refused transaction have gone out. An end waits for the thread's queued stores, so new stores must not go
  // ahead of an old end.
  int resent = 0;

  task automatic step_resending();
    bit queued = 1'b0;
    step();
    foreach (ev_q[i]) if (ev_q[i].thread == 0) queued = 1'b1;
    if (begins_refused[0] > resent && !discard[0] && !queued) begin
      resent = begins_refused[0];
      say("completion sends thread 0's transaction again");
      send_waiting_transaction();
    end
  endtask

  task automatic run_begin_in_backoff();
    longint start;
    int waited;
    int refused_before;
    int restored;
    int reported;
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 0) begin
        say("begin waits in backoff behind a yield, threshold 0");
        apb_write(REG_CTRL, 32'h10);
        tx_begin(0, '0, 1'b1);
        st(0, line_addr(1680), 15, random_data());
        wait_stores();
        tx_begin(1, '0, 1'b1);
        st(1, line_addr(1681), 15, random_data());
        push_event(EV_ABORT, 1, '0, 1'b0, 8'h61);
        wait_state(1, T_RESTORE, 40);
        wait_state(0, T_RESTORE, 200);
        if (!single_req[1] || last_cause[0] != CAUSE_YIELD)
          fail("begin_in_backoff: thread 1 did not raise its request and yield thread 0");
      end else begin
        // Thread 0 saves two pairs here, so a restore at the refusal would show on the register file port.
        say("begin waits in restore while the other thread raises its request, threshold 1");
        apb_write(REG_CTRL, 32'h11);
        while (retry_count[0] < 1) constrained_abort(0, 8'h62);
        while (retry_count[1] < 1) constrained_abort(1, 8'h63);
        tx_begin(1, '0, 1'b1);
        tx_begin(0, 16'h0003, 1'b1);
        wait_capture(0);
        push_event(EV_ABORT, 1, '0, 1'b0, 8'h64);
        wait_state(1, T_RESTORE, 40);
        push_event(EV_ABORT, 0, '0, 1'b0, 8'h65);
        wait_state(0, T_RESTORE, 40);
      end

      // send thread 0's next transaction right behind its abort-taken event, then thread 1's
      start = cycle;
      refused_before = begins_refused[0];
      resent = begins_refused[0];
      send_waiting_transaction();
      push_event(EV_BEGIN, 1, '0, 1'b1);
      st(1, line_addr(1684), 15, random_data());
      tx_end(1);
      waited = 0;
      while (!single_req[1]) begin
        step_resending();
        if (++waited > 200) fail("begin_in_backoff: thread 1 did not raise its single-thread request");
      end
      if (state[0] != T_RESTORE && state[0] != T_BACKOFF)
        fail($sformatf("begin_in_backoff: thread 0 in %s with thread 1's request raised, expected restore or backoff",
                       state_name(state[0])));

      // the begin at the head is refused, and thread 0 stays in backoff
      waited = 0;
      while (begins_refused[0] == refused_before) begin
        step_resending();
        if (++waited > 400) fail("begin_in_backoff: thread 0's begin was not refused while thread 1's request was raised");
      end
      if (last_cause[0] != CAUSE_YIELD || abort_cycle[0] != refused_cycle[0] || state[0] != T_BACKOFF)
        fail($sformatf("begin_in_backoff: refusal in cycle %0d left thread 0 in %s with last cause %s", refused_cycle[0],
                       state_name(state[0]), cause_name(last_cause[0])));
      say($sformatf("thread 0's begin refused in cycle %0d with cause yield, thread 0 stays in backoff", refused_cycle[0]));
      restored = rf_wr_count[0];
      reported = st_done_count[0];

      // wait for thread 1's commit, then for thread 0's retry
      waited = 0;
      while (commit_done_seen[1] < start) begin
        step_resending();
        if (++waited > 2000)
          fail($sformatf("begin_in_backoff: thread 1's next transaction did not commit in 2000 cycles, %0d events and %0d stores not taken",
                         ev_q.size(), st_q.size()));
      end
      if (single_req[1]) fail("begin_in_backoff: thread 1's request still raised after its commit");
      if (retry_cycle[0] >= start) fail("begin_in_backoff: thread 0 retried while thread 1's request was raised");
      say("thread 1 committed and dropped its request");
      waited = 0;
      while (retry_cycle[0] < commit_done_seen[1]) begin
        step_resending();
        if (++waited > 200) fail("begin_in_backoff: thread 0 did not retry after thread 1's commit");
      end
      if (rf_wr_count[0] != restored)
        fail($sformatf("begin_in_backoff: %0d restore pairs of thread 0 between the refusal and the retry",
                       rf_wr_count[0] - restored));
      if (st_done_count[0] != reported)
        fail("begin_in_backoff: a store held behind the refused begin was reported");
      say($sformatf("thread 0 retried after %0d refusals", begins_refused[0] - refused_before));

      // wait for thread 0's waiting transaction to commit
      waited = 0;
      while (commit_done_seen[0] < retry_cycle[0]) begin
        step_resending();
        if (++waited > 2000) fail("begin_in_backoff: thread 0's transaction did not commit after its retry");
      end
      say("thread 0 retried and committed");

      // the refusals left the record of the last abort and counted on ABORTS0
      settle();
      check_record(0, 10);
      check_counters();
    end
    settle();
  endtask

  // A store sent after the begin of the thread's next transaction waits behind that begin while the thread is in
  // verify or flush. A snoop of its line still aborts the thread, and the abort drops the begin and the store.
  task automatic run_snoop_held_store();
    logic [51:0] x;
    logic [51:0] y;
    longint when;
    int reports;
    int waited;
    x = line_addr(1690);
    y = line_addr(1691);

    say("snoop of a store behind the next begin, thread in verify");
    tx_begin(0);
    st(0, x, 15, random_data());
    wait_stores();
    ack_auto = 1'b0;
    tx_end(0);
    wait_events();
    wait_state(0, T_VERIFY);
    waited = 0;
    while (!list_done) begin
      step();
      if (++waited > 100) fail("snoop_held_store: the line list did not end");
    end

    // send the next begin and its store, which both wait
    push_event(EV_BEGIN, 0);
    while (ev_q.size() > 0) step();
    reports = st_done_count[0];
    st(0, y, 15, random_data());
    while (st_q.size() > 0) step();
    step(4);
    if (state[0] != T_VERIFY) fail($sformatf("snoop_held_store: thread 0 in %s before the snoop, expected verify", state_name(state[0])));

    // snoop the waiting store's line, then let the L2 acknowledge
    when = cycle;
    snoop(y, 2'b01);
    ack_due.push_back(when + 5);
    step(3);
    expect_abort_seen(0, when + 2, CAUSE_SNOOP, "snoop of a store behind the next begin in verify");
    ack_auto = 1'b1;
    wait_restful(0);
    wait_window(0);
    while (commit_open) step();
    step(4);
    if (state[0] != T_IDLE || st_done_count[0] != reports)
      fail($sformatf("snoop_held_store: after the abort in verify thread 0 is in %s with %0d store reports, expected idle and none",
                     state_name(state[0]), st_done_count[0] - reports));
    apb_expect(REG_STATUS, status_now(), "STATUS after the abort in verify");

    say("snoop of a store behind the next begin, thread in flush behind the other thread's commit");
    tx_begin(1);
    st(1, line_addr(1692), 15, random_data());
    wait_stores();
    ack_auto = 1'b0;
    tx_end(1);
    wait_events();
    wait_state(1, T_VERIFY);
    tx_begin(0);
    st(0, x, 15, random_data());
    wait_stores();
    tx_end(0);
    wait_events();
    push_event(EV_BEGIN, 0);
    while (ev_q.size() > 0) step();
    reports = st_done_count[0];
    st(0, y, 15, random_data());
    while (st_q.size() > 0) step();
    step(4);
    if (state[0] != T_FLUSH) fail($sformatf("snoop_held_store: thread 0 in %s before the snoop, expected flush", state_name(state[0])));

    // snoop the waiting store's line, then finish thread 1's commit
    when = cycle;
    snoop(y, 2'b01);
    step(3);
    expect_abort_seen(0, when + 2, CAUSE_SNOOP, "snoop of a store behind the next begin in flush");
    ack_due.push_back(cycle + 1);
    ack_auto = 1'b1;
    wait_state(1, T_IDLE);
    wait_restful(0);
    wait_window(0);
    step(4);
    if (state[0] != T_IDLE || st_done_count[0] != reports)
      fail($sformatf("snoop_held_store: after the abort in flush thread 0 is in %s with %0d store reports, expected idle and none",
                     state_name(state[0]), st_done_count[0] - reports));
    apb_expect(REG_STATUS, status_now(), "STATUS after the abort in flush");
    settle();
  endtask

  // Every bit of the line address, at both values, through each path that compares or carries it:
  // the stores' tag compare, the lookups, the snoop compare, the drain's beat addresses, and the
  // conflict address in the diagnostic record of a snoop abort and of an overflow. The base lines
  // are all ones and all zeros, and each neighbour differs from its base in one bit.
  function automatic logic [51:0] flip_line(logic [51:0] base, int b);
    return base ^ (52'h1 << (b + 7));
  endfunction

  task automatic run_address_bits();
    logic [51:0] base;
    logic [51:0] other;
    logic [127:0] data;
    longint when;
    int drained;
    for (int v = 0; v < 2; v++) begin
      base = (v == 0) ? {{45{1'b1}}, 7'h0} : 52'h0;

      say($sformatf("lookups and snoops of the 45 lines one bit away from line %h", base[51:7]));
      tx_begin(0);
      data = random_data();
      st(0, base + 52'h10, 15, data);
      wait_stores();
      step(2);
      answers.delete();
      for (int b = 0; b < 45; b++) begin
        other = flip_line(base, b);
        snoop(other, 2'b01);
        ld(b % 2, 0, other + 52'h10, 15);
        step();
      end
      ld(0, 0, base + 52'h10, 15);
      wait_loads();
      settle();
      if (state[0] != T_ACTIVE) fail("address_bits: a snoop of a line one bit away ended the transaction");
      foreach (answers[i]) begin
        if (answers[i].retry) continue;
        if (answers[i].addr[51:7] != base[51:7] && answers[i].hit != 0)
          fail($sformatf("address_bits: lookup of line %h hit %h, only line %h holds a store", answers[i].addr[51:7],
                         answers[i].hit, base[51:7]));
        if (answers[i].addr[51:7] == base[51:7] && (answers[i].hit != 16'hFFFF || answers[i].data != data))
          fail($sformatf("address_bits: lookup of line %h gave hit %h data %h, expected the store's bytes %h",
                         base[51:7], answers[i].hit, answers[i].data, data));
      end
      beat_log.delete();
      commit(0);
      drained = 0;
      foreach (beat_log[i]) if (beat_log[i].addr[46:2] == base[51:7]) drained++;
      if (beat_log.size() != 4 || drained != 4)
        fail($sformatf("address_bits: drained %0d beats, %0d of them of line %h, expected the four beats of that line",
                       beat_log.size(), drained, base[51:7]));

      for (int g = 0; g < 45; g += 15) begin
        say($sformatf("stores to line %h and to the lines one bit away in bits %0d to %0d, each in a line of its own",
                      base[51:7], g, g + 14));
        tx_begin(0);
        st(0, base, 15, random_data());
        for (int b = g; b < g + 15; b++) st(0, flip_line(base, b) + 52'(b % 8) * 52'h10, 15, random_data());
        wait_stores();
        apb_expect(REG_STATUS, status_now(), "STATUS with sixteen lines one bit apart");
        beat_log.delete();
        commit(0);
        if (beat_log.size() != 64)
          fail($sformatf("address_bits: sixteen lines drained %0d beats, expected 64", beat_log.size()));
        foreach (beat_log[i]) begin
          other = {beat_log[i].addr[46:2], 7'h0} ^ base;
          if (other != 0 && !($onehot(other) && other >= (52'h1 << (g + 7)) && other <= (52'h1 << (g + 21))))
            fail($sformatf("address_bits: beat address %h is not a line of the transaction", beat_log[i].addr));
        end
      end

      say($sformatf("snoop abort on line %h and its conflict address", base[51:7]));
      tx_begin(0);
      st(0, base + 52'h70, 15, random_data());
      wait_stores();
      step(2);
      when = cycle;
      snoop(base, 2'b01);
      step(3);
      expect_abort_seen(0, when + 2, CAUSE_SNOOP, "address_bits: snoop of the stored line");
      wait_restful(0);
      check_record(0, 5);

      say($sformatf("overflow on line %h and its conflict address", base[51:7]));
      tx_begin(0);
      for (int n = 0; n < 32; n++) st(0, line_addr(1700 + n), 0, random_data());
      wait_stores();
      st(0, base + 52'h40, 15, random_data());
      wait_state(0, T_RESTORE, 40);
      if (last_cause[0] != CAUSE_OVERFLOW) fail("address_bits: the 33rd line did not overflow");
      wait_restful(0);
      check_record(0, 5);
    end
    settle();
  endtask

  // start-up and the end of a run
  // hold both resets over four pclk edges, so that flops without a reset of their own have settled
  task automatic startup();
    step(36);
    @(negedge pclk);
    presetn = 1'b1;
    step();
    rst_n = 1'b1;
    while (!unit_up) step();
    step(4);
  endtask

  task automatic finish_run();
    int waited = 0;
    bit busy;
    forever begin
      busy = st_q.size() > 0 || ld_q[0].size() > 0 || ld_q[1].size() > 0 || lookups[0].size() > 0 || lookups[1].size() > 0
             || ev_q.size() > 0 || ev_inside.size() > 0 || cap_q.size() > 0 || stores_left(0) || stores_left(1) || commit_open;
      for (int t = 0; t < 2; t++) begin
        if (!(state[t] == T_IDLE || state[t] == T_ACTIVE) || discard[t]) busy = 1'b1;
        foreach (expects[t][i]) if (expects[t][i].definite) busy = 1'b1;
      end
      if (!busy) break;
      step();
      if (++waited > 5000) fail("the run did not come to rest");
    end
    step(20);
    say($sformatf("lookups %0d (hits %0d, retries %0d), beats %0d, commits %0d, aborts %0d, APB transfers %0d",
                  lookups_answered, lookups_hit, lookups_retried, beats_total, commit_total, abort_total, apb_transfers));
    say($sformatf("line list beats %0d, lookups of committing lines %0d held off and %0d answered, stale stores %0d, stale events %0d",
                  list_beats_total, lookups_held_off, lookups_committed, stale_dropped[0] + stale_dropped[1],
                  stale_events[0] + stale_events[1]));
    $display("BENCH PASS");
    $finish;
  endtask

  // each run in its own process, started once the unit is out of reset
  // The sign-off bench allows twelve runs, so the sequences of the second review
  // also run inside store_lookup, aborts, commit, retry and reset_clk. Each can still
  // be run alone by its own name.
  bit started = 1'b0;
  int core_choice = 6;

  initial begin
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    if ($value$plusargs("core_id=%d", core_choice)) cmp_core_id = core_choice[3:0];
    trace = $test$plusargs("trace");
    $display("run %s", run_name);
    if (!(run_name inside {"workload", "store_lookup", "merge", "conflicts", "snoop", "aborts", "commit", "retry", "snapshot", "parity",
                           "reset_clk", "reset_pclk", "stale_after_abort", "late_ack", "line_list", "lfsr_seed",
                           "sibling_commit", "store_after_end", "committed_lines", "nest_held_store",
                           "cancel_in_line", "late_credits", "apb_clk_reset", "snoop_held_store",
                           "begin_in_backoff", "address_bits"}))
      fail($sformatf("unknown run %s", run_name));
    startup();
    started = 1'b1;
  end

  initial begin
    wait (started);
    if (run_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "store_lookup") begin
      run_store_lookup();
      run_sibling_commit();
      run_committed_lines();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "merge") begin
      run_merge();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "conflicts") begin
      run_conflicts();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "snoop") begin
      run_snoop();
      run_snoop_held_store();
      run_address_bits();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "aborts") begin
      run_aborts();
      run_stale_after_abort();
      run_nest_held_store(0);
      run_nest_held_store(1);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "commit") begin
      run_commit();
      run_late_credits();
      run_late_ack();
      run_line_list();
      run_store_after_end();
      run_cancel_in_line();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "retry") begin
      run_retry();
      run_begin_in_backoff();
      run_lfsr_seed();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "snapshot") begin
      run_snapshot();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "parity") begin
      run_parity();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "reset_clk") begin
      run_reset_clk();
      run_apb_clk_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "reset_pclk") begin
      run_reset_pclk();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "stale_after_abort") begin
      run_stale_after_abort();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "late_ack") begin
      run_late_ack();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "line_list") begin
      run_line_list();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "lfsr_seed") begin
      run_lfsr_seed();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "sibling_commit") begin
      run_sibling_commit();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "store_after_end") begin
      run_store_after_end();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "committed_lines") begin
      run_committed_lines();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "nest_held_store") begin
      run_nest_held_store(0);
      run_nest_held_store(1);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "cancel_in_line") begin
      run_cancel_in_line();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "late_credits") begin
      run_late_credits();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "snoop_held_store") begin
      run_snoop_held_store();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "apb_clk_reset") begin
      run_apb_clk_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "begin_in_backoff") begin
      run_begin_in_backoff();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (run_name == "address_bits") begin
      run_address_bits();
      finish_run();
    end
  end

endmodule
