// Thread state machines, abort and retry

module tcu_abort_ctl
  import tcu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Event skid buffer head
  input  logic                       ev_valid,
  input  logic [1:0]                 ev_type,
  input  logic                       ev_thread,
  input  logic [15:0]                ev_mask,
  input  logic                       ev_constrained,
  input  logic [7:0]                 ev_code,
  input  logic [63:0]                ev_iaddr,
  output logic                       ev_pop,
  input  logic [1:0]                 port_abort_taken,

  // Abort sources
  input  logic [1:0]                 snoop_hit,
  input  logic [LINE_ADDR_BITS-1:0]  snoop_line_addr,
  input  logic [1:0]                 overflow,
  input  logic [LINE_ADDR_BITS-1:0]  overflow_line_addr,
  input  logic [3:0][1:0]            parity_error,
  input  logic [3:0][PA_BITS-1:0]    parity_address,

  // Store and line state
  input  logic [1:0]                 store_busy,
  input  logic [1:0]                 holds_lines,
  input  logic [1:0][5:0]            held_lines,

  // Commit engine
  input  logic                       commit_busy,
  input  logic [1:0]                 commit_start,
  input  logic                       commit_point,
  input  logic                       drain_end,
  input  logic                       commit_complete,
  input  logic                       commit_thread,
  output logic [1:0]                 flush_ready,

  // Snapshot
  input  logic [1:0]                 capture_pending,
  input  logic [1:0]                 restore_done,
  output logic                       capture_start,
  output logic                       capture_thread,
  output logic [15:0]                capture_mask,
  output logic [1:0]                 restore_request,
  output logic [1:0][4:0][63:0]      record,
  output logic [1:0][15:0]           save_mask,

  // Control registers
  input  logic [15:0]                lfsr,
  input  logic [3:0]                 retry_threshold,
  input  logic [3:0]                 backoff_limit,

  // Tags and store pipe
  output logic [1:0]                 abort_now,
  output logic [1:0]                 store_enable,
  output logic [1:0]                 clear_threads,
  output logic [1:0]                 store_window,

  // Begins handled, to place stores
  output logic [1:0][SEQUENCE_BITS-1:0] handled_sequence,
  output logic [1:0][SEQUENCE_BITS-1:0] open_sequence,
  output logic [1:0]                 abortable,

  // Status
  output logic [1:0]                 open,
  output logic [1:0]                 committed,
  output logic [1:0][3:0]            retry_count,

  // Completion port
  output logic [1:0]                 cmp_abort,
  output logic [5:0]                 cmp_abort_cause,
  output logic [1:0]                 cmp_commit_done,
  output logic [1:0]                 cmp_retry,
  output logic [1:0]                 cmp_single_thread_req,

  // Register file read request
  output logic                       rf_rd_req,
  output logic                       rf_rd_thread,
  output logic [15:0]                rf_rd_mask
);

  // Decode the head event
  logic is_begin;
  logic is_end;
  logic is_abort;
  logic is_abort_taken;

  assign is_begin = ev_type == EVENT_BEGIN;
  assign is_end = ev_type == EVENT_END;
  assign is_abort = ev_type == EVENT_ABORT;
  assign is_abort_taken = ev_type == EVENT_ABORT_TAKEN;

  // Per-thread registers
  logic [1:0][3:0]           depth;
  logic [1:0]                constrained;
  logic [1:0][63:0]          begin_iaddr;
  logic [1:0][15:0]          backoff_timer;
  logic [1:0]                single_request;
  logic [1:0][2:0]           record_cause;
  logic [1:0][7:0]           record_code;
  logic [1:0][63:0]          record_iaddr;
  logic [1:0][PA_BITS-1:0]   record_conflict;
  logic [1:0][5:0]           record_lines;
  logic [1:0]                aborted;
  logic [1:0]                event_window;

  // Per-thread decisions
  logic [1:0] event_here;
  logic [1:0] event_live;
  logic [1:0] take;
  logic [1:0] nest_open;
  logic [1:0] explicit_abort;
  logic [1:0] nest_abort;
  logic [1:0] yield_abort;
  logic [1:0] parity_any;
  logic [1:0][PA_BITS-1:0] parity_first;
  logic [1:0][2:0] cause;
  logic [1:0] timer_done;
  logic [1:0] wants_single;
  logic [1:0] begin_waiting;
  logic [1:0] refuse;
  logic [1:0] raise_single;
  logic [1:0] retry_fire;
  logic [1:0] commit_empty;
  logic [1:0] commit_now;
  logic [1:0] idle;

  // Raise one single-thread request, thread 0 first
  assign raise_single[0] = timer_done[0] & wants_single[0] & !single_request[1];
  assign raise_single[1] = timer_done[1] & wants_single[1] & !single_request[0] & !raise_single[0];

  for (genvar thread = 0; thread < 2; thread++) begin : g_thread
    localparam logic THREAD = 1'(thread);

    thread_state_t current;

    assign idle[thread] = current == STATE_IDLE;

    // Take or hold the event. Abort-taken events, and every event in the discard window, never wait
    assign event_here[thread] = ev_valid & (ev_thread == THREAD);
    assign event_live[thread] = event_here[thread] & !event_window[thread] & !is_abort_taken;

    always_comb begin
      if (event_window[thread] | is_abort_taken) begin
        take[thread] = 1'b1;
      end else begin
        case (current)
          STATE_IDLE:    take[thread] = 1'b1;
          STATE_CAPTURE: take[thread] = !is_end;
          STATE_ACTIVE:  take[thread] = 1'b1;
          STATE_RESTORE: take[thread] = !is_begin;
          STATE_BACKOFF: take[thread] = !is_begin | refuse[thread];
          default:       take[thread] = 1'b0;
        endcase
      end
    end

    assign abortable[thread] = (current == STATE_CAPTURE) | (current == STATE_ACTIVE)
                               | (current == STATE_FLUSH) | (current == STATE_VERIFY);
    assign nest_open[thread] = (current == STATE_CAPTURE) | (current == STATE_ACTIVE);
    assign store_enable[thread] = nest_open[thread] | (current == STATE_FLUSH);
    assign committed[thread] = (current == STATE_DRAIN) | (current == STATE_WAIT_DONE);
    assign open[thread] = abortable[thread] | committed[thread];

    // Collect abort sources
    assign explicit_abort[thread] = event_live[thread] & is_abort
                                    & ((current == STATE_CAPTURE) | (current == STATE_ACTIVE));
    assign nest_abort[thread] = event_live[thread] & is_begin & (depth[thread] == 4'd15)
                                & ((current == STATE_CAPTURE) | (current == STATE_ACTIVE));
    assign yield_abort[thread] = raise_single[1 - thread];
    assign parity_any[thread] = parity_error[0][thread] | parity_error[1][thread]
                                | parity_error[2][thread] | parity_error[3][thread];

    assign parity_first[thread] = parity_error[0][thread] ? parity_address[0]
                                : parity_error[1][thread] ? parity_address[1]
                                : parity_error[2][thread] ? parity_address[2]
                                : parity_address[3];

    // Pick the cause by priority
    assign cause[thread] = parity_any[thread] ? CAUSE_PARITY
                         : snoop_hit[thread] ? CAUSE_SNOOP
                         : overflow[thread] ? CAUSE_OVERFLOW
                         : explicit_abort[thread] ? CAUSE_EXPLICIT
                         : nest_abort[thread] ? CAUSE_NEST
                         : CAUSE_YIELD;

    assign abort_now[thread] = (abortable[thread] & (parity_any[thread] | snoop_hit[thread] | overflow[thread]
                                                     | explicit_abort[thread] | nest_abort[thread]
                                                     | yield_abort[thread]))
                               | refuse[thread];

    // Decide commits
    assign flush_ready[thread] = (current == STATE_FLUSH) & !store_busy[thread] & holds_lines[thread];
    assign commit_empty[thread] = (current == STATE_FLUSH) & !store_busy[thread] & !holds_lines[thread]
                                  & !commit_busy & !abort_now[thread];
    assign commit_now[thread] = commit_empty[thread]
                                | ((current == STATE_WAIT_DONE) & commit_complete & (commit_thread == THREAD));
    assign clear_threads[thread] = abort_now[thread]
                                   | (commit_complete & (commit_thread == THREAD) & (current == STATE_WAIT_DONE));

    // End the backoff
    assign timer_done[thread] = (current == STATE_BACKOFF) & (backoff_timer[thread] == 16'd0);
    assign wants_single[thread] = retry_count[thread] > retry_threshold;
    assign retry_fire[thread] = timer_done[thread] & (!wants_single[thread] | raise_single[thread]);

    // Refuse an own begin that would wait for the other thread's request, with an abort of cause
    // yield and no restore. Held at the head of the port, it would stop the events that the other
    // thread needs to commit and lower that request. Completion sends the begin again later.
    assign begin_waiting[thread] = event_live[thread] & is_begin;
    assign refuse[thread] = timer_done[thread] & wants_single[thread] & single_request[1 - thread]
                            & begin_waiting[thread];

    // Build the backoff mask from count and limit
    logic [3:0]  limit;
    logic [4:0]  mask_bits;
    logic [15:0] backoff_mask;

    assign limit = (backoff_limit == 4'd0) ? 4'd1 : backoff_limit;
    assign mask_bits = ({1'b0, retry_count[thread]} + 5'd1 < {1'b0, limit}) ? {1'b0, retry_count[thread]} + 5'd1
                                                                              : {1'b0, limit};
    assign backoff_mask = 16'((17'd1 << mask_bits) - 17'd1);

    // State machine
    logic opens;

    assign opens = event_live[thread] & is_begin & (current == STATE_IDLE);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current <= STATE_IDLE;
        depth[thread] <= '0;
        constrained[thread] <= 1'b0;
        save_mask[thread] <= '0;
        retry_count[thread] <= '0;
        backoff_timer[thread] <= '0;
        single_request[thread] <= 1'b0;
      end else begin
        unique case (current)
          STATE_IDLE: begin
            if (opens) begin
              if (ev_mask == 16'd0) begin
                current <= STATE_ACTIVE;
              end else begin
                current <= STATE_CAPTURE;
              end
              depth[thread] <= 4'd1;
              constrained[thread] <= ev_constrained;
              save_mask[thread] <= ev_mask;
            end
          end
          STATE_CAPTURE, STATE_ACTIVE, STATE_FLUSH, STATE_VERIFY: begin
            if (abort_now[thread]) begin
              current <= STATE_RESTORE;
              if (constrained[thread] & (retry_count[thread] != 4'd15)) begin
                retry_count[thread] <= retry_count[thread] + 4'd1;
              end
            end else if (current == STATE_CAPTURE) begin
              if (event_live[thread] & is_begin) begin
                depth[thread] <= depth[thread] + 4'd1;
              end
              if (!capture_pending[thread]) begin
                current <= STATE_ACTIVE;
              end
            end else if (current == STATE_ACTIVE) begin
              if (event_live[thread] & is_begin) begin
                depth[thread] <= depth[thread] + 4'd1;
              end else if (event_live[thread] & is_end) begin
                depth[thread] <= depth[thread] - 4'd1;
                if (depth[thread] == 4'd1) begin
                  current <= STATE_FLUSH;
                end
              end
            end else if (current == STATE_FLUSH) begin
              if (commit_start[thread]) begin
                current <= STATE_VERIFY;
              end else if (commit_empty[thread]) begin
                current <= STATE_IDLE;
              end
            end else if (commit_point & (commit_thread == THREAD)) begin
              current <= STATE_DRAIN;
            end
          end
          STATE_DRAIN: begin
            if (drain_end & (commit_thread == THREAD)) begin
              current <= STATE_WAIT_DONE;
            end
          end
          STATE_WAIT_DONE: begin
            if (commit_now[thread]) begin
              current <= STATE_IDLE;
            end
          end
          STATE_RESTORE: begin
            if (restore_done[thread]) begin
              if (constrained[thread]) begin
                current <= STATE_BACKOFF;
              end else begin
                current <= STATE_IDLE;
              end
              backoff_timer[thread] <= lfsr & backoff_mask;
            end
          end
          STATE_BACKOFF: begin
            if (!timer_done[thread]) begin
              backoff_timer[thread] <= backoff_timer[thread] - 16'd1;
            end else if (retry_fire[thread]) begin
              current <= STATE_IDLE;
            end
          end
        endcase

        // Clear the retry count at commit
        if (commit_now[thread]) begin
          retry_count[thread] <= '0;
        end

        // Raise and drop the single-thread request
        if (raise_single[thread]) begin
          single_request[thread] <= 1'b1;
        end else if (commit_now[thread] | abort_now[thread]) begin
          single_request[thread] <= 1'b0;
        end
      end
    end

    // Keep the begin address
    always_ff @(posedge clk) begin
      if (opens) begin
        begin_iaddr[thread] <= ev_iaddr;
      end
    end

    // Count begins handled, and note the one that opened the transaction.
    // A discarded begin counts too, so that the stores stamped behind it are released.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        handled_sequence[thread] <= '0;
        open_sequence[thread] <= '0;
      end else if (event_here[thread] & is_begin & take[thread]) begin
        handled_sequence[thread] <= handled_sequence[thread] + SEQUENCE_BITS'(1);
        if (opens) begin
          open_sequence[thread] <= handled_sequence[thread] + SEQUENCE_BITS'(1);
        end
      end
    end

    // Open both discard windows at the abort. The store window closes when the
    // abort-taken event is taken at the port, the event window when it leaves the
    // buffer, so that events taken ahead of it are still discarded.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_window[thread] <= 1'b0;
        event_window[thread] <= 1'b0;
      end else begin
        if (abort_now[thread]) begin
          store_window[thread] <= 1'b1;
        end else if (port_abort_taken[thread]) begin
          store_window[thread] <= 1'b0;
        end
        if (abort_now[thread]) begin
          event_window[thread] <= 1'b1;
        end else if (event_here[thread] & is_abort_taken) begin
          event_window[thread] <= 1'b0;
        end
      end
    end

    // Latch the abort record
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        aborted[thread] <= 1'b0;
      end else begin
        aborted[thread] <= abort_now[thread];
      end
    end

    always_ff @(posedge clk) begin
      if (abort_now[thread]) begin
        record_cause[thread] <= cause[thread];
        record_code[thread] <= (cause[thread] == CAUSE_EXPLICIT) ? ev_code : 8'd0;
        record_iaddr[thread] <= (cause[thread] == CAUSE_EXPLICIT) ? ev_iaddr : 64'd0;
        case (cause[thread])
          CAUSE_PARITY:   record_conflict[thread] <= parity_first[thread];
          CAUSE_SNOOP:    record_conflict[thread] <= {snoop_line_addr, 7'd0};
          CAUSE_OVERFLOW: record_conflict[thread] <= {overflow_line_addr, 7'd0};
          default:        record_conflict[thread] <= '0;
        endcase
      end
      if (aborted[thread]) begin
        record_lines[thread] <= held_lines[thread];
      end
    end

    // Assemble record doublewords
    assign record[thread][0] = {38'd0, THREAD, constrained[thread], retry_count[thread], depth[thread],
                                record_code[thread], 5'd0, record_cause[thread]};
    assign record[thread][1] = begin_iaddr[thread];
    assign record[thread][2] = record_iaddr[thread];
    assign record[thread][3] = {12'd0, record_conflict[thread]};
    assign record[thread][4] = {42'd0, record_lines[thread], save_mask[thread]};

    assign restore_request[thread] = current == STATE_RESTORE;
  end

  assign ev_pop = ev_valid & take[ev_thread];

  // Request the capture
  assign capture_start = ev_pop & is_begin & idle[ev_thread] & !event_window[ev_thread] & (ev_mask != 16'd0);
  assign capture_thread = ev_thread;
  assign capture_mask = ev_mask;

  // Register the port outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_abort <= '0;
      cmp_abort_cause <= '0;
      cmp_commit_done <= '0;
      cmp_retry <= '0;
      rf_rd_req <= 1'b0;
      rf_rd_thread <= 1'b0;
      rf_rd_mask <= '0;
    end else begin
      cmp_abort <= abort_now;
      cmp_abort_cause[2:0] <= abort_now[0] ? cause[0] : 3'd0;
      cmp_abort_cause[5:3] <= abort_now[1] ? cause[1] : 3'd0;
      cmp_commit_done <= commit_now;
      cmp_retry <= retry_fire;
      rf_rd_req <= capture_start;
      rf_rd_thread <= capture_start & capture_thread;
      rf_rd_mask <= capture_start ? capture_mask : 16'd0;
    end
  end

  assign cmp_single_thread_req = single_request;

endmodule
