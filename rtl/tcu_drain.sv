// Commit engine: line list, verify pass, L2 handshake and drain

module tcu_drain
  import tcu_pkg::*;
#(
  parameter int LINES = 32
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Thread control
  input  logic [1:0]                           flush_ready,
  input  logic [1:0]                           abort_now,
  output logic [1:0]                           commit_start,
  output logic                                 busy,
  output logic                                 commit_point,
  output logic                                 drain_end,
  output logic                                 commit_complete,
  output logic                                 thread,

  // Tags
  input  logic [LINES-1:0]                     allocated,
  input  logic [LINES-1:0]                     line_thread,
  input  logic [LINES-1:0][LINE_ADDR_BITS-1:0] tags,
  input  logic [LINES-1:0][15:0]               tag_written,
  input  logic [LINES-1:0][15:0]               tag_parity,

  // Read ports
  output logic                                 drain_request,
  output logic [6:0]                           drain_entry,
  output logic [4:0]                           drain_mask_entry,
  output logic                                 verify_request,
  output logic [3:0]                           verify_banks,
  output logic [6:0]                           verify_entry,
  input  logic                                 verify_grant,
  input  logic [3:0][63:0]                     bank_read_data,
  input  logic [3*46-1:0]                      mask_read_data,

  // Parity results
  output logic [1:0]                           parity_error,
  output logic [PA_BITS-1:0]                   parity_address,
  output logic                                 poisoned,

  // Error injection
  input  logic                                 drain_inject_armed,
  output logic                                 drain_inject_used,

  // L2 port
  input  logic                                 l2_commit_ack,
  input  logic                                 l2_commit_done,
  input  logic                                 l2_credit,
  output logic                                 l2_commit_req,
  output logic                                 l2_commit_thread,
  output logic                                 l2_commit_cancel,
  output logic                                 l2_valid,
  output logic [46:0]                          l2_addr,
  output logic [255:0]                         l2_data,
  output logic [31:0]                          l2_be,
  output logic                                 l2_last,
  output logic                                 l2_poison
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_VERIFY,
    ENGINE_DRAIN,
    ENGINE_WAIT_DONE,
    ENGINE_CANCELLED
  } engine_state_t;

  engine_state_t state;

  // Check stage and verify result
  logic                      check_valid;
  logic                      check_drain;
  logic [3:0]                check_written;
  logic [3:0]                check_parity;
  logic [LINE_ADDR_BITS-1:0] check_tag;
  logic [1:0]                check_beat;
  logic                      check_last;
  logic                      check_clk;
  logic [3:0]                check_error;
  logic                      verify_failed;
  logic                      ack_seen;

  // Land the L2 inputs
  logic ack_q;
  logic done_q;
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      done_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      ack_q <= l2_commit_ack;
      done_q <= l2_commit_done;
      credit_q <= l2_credit;
    end
  end

  // Pick a thread to commit
  logic [1:0] candidate;
  logic       start;
  logic       start_thread;

  assign candidate = flush_ready & ~abort_now;
  assign start = (state == ENGINE_IDLE) & |candidate;
  assign start_thread = !candidate[0];
  assign commit_start[0] = start & !start_thread;
  assign commit_start[1] = start & start_thread;

  assign busy = (state == ENGINE_VERIFY) | (state == ENGINE_DRAIN) | (state == ENGINE_WAIT_DONE);

  // Walk the thread's lines
  logic [LINES-1:0]            remaining;
  logic                        next_valid;
  logic [LINES-1:0]            next_lines;
  logic                        cur_valid;
  logic [LINE_INDEX_BITS-1:0]  cur_index;
  logic [LINE_ADDR_BITS-1:0]   cur_tag;
  logic [15:0]                 cur_written;
  logic [15:0]                 cur_parity;
  logic [1:0]                  beat;
  logic                        walk_init;
  logic                        walk_done;
  logic                        issue;
  logic                        advance;
  logic                        refill;
  logic [LINES-1:0]            remaining_first;
  logic [LINES-1:0]            thread_lines;
  logic                        last_beat;
  logic [3:0]                  credits;
  logic                        credit_ready;
  logic                        room;
  logic                        abort_thread;
  logic                        walking;
  logic                        line_listed;

  assign abort_thread = abort_now[thread];
  assign commit_point = (state == ENGINE_VERIFY) & !walk_init & walk_done & !check_valid & !verify_failed
                        & (ack_seen | ack_q) & !abort_thread;
  assign walk_done = !cur_valid & !next_valid & !(|remaining);
  assign remaining_first = LINES'(first_set(MAX_LINES'(remaining)));
  assign thread_lines = allocated & (thread ? line_thread : ~line_thread);

  assign walking = ((state == ENGINE_VERIFY) | (state == ENGINE_DRAIN)) & !walk_init;
  assign verify_banks = cur_written[4*beat +: 4];
  assign verify_request = walking & (state == ENGINE_VERIFY) & cur_valid & line_listed & |verify_banks;
  assign verify_entry = {cur_index, beat};
  assign drain_request = walking & (state == ENGINE_DRAIN) & cur_valid & room;
  assign drain_entry = {cur_index, beat};
  assign drain_mask_entry = cur_index;

  assign issue = drain_request
                 | (walking & (state == ENGINE_VERIFY) & cur_valid & line_listed & (!(|verify_banks) | verify_grant));
  assign advance = walking & (!cur_valid | (issue & (beat == 2'd3)));
  assign refill = walking & (!next_valid | advance);
  assign last_beat = (beat == 2'd3) & !next_valid & !(|remaining);
  assign drain_end = drain_request & last_beat;

  // List each line to the L2 as the verify pass reaches it
  // The verify reads of a line wait for its list beat, which waits for a credit.
  logic cur_listed;
  logic list_beat;
  logic list_last;

  assign list_beat = walking & (state == ENGINE_VERIFY) & cur_valid & !cur_listed & credit_ready;
  assign list_last = !next_valid & !(|remaining);
  assign line_listed = cur_listed | list_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_listed <= 1'b0;
    end else if (walk_init | advance) begin
      cur_listed <= 1'b0;
    end else if (list_beat) begin
      cur_listed <= 1'b1;
    end
  end

  // Start the walk in the first cycle of each pass, off the abort path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_init <= 1'b0;
    end else begin
      walk_init <= start | commit_point;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      next_valid <= 1'b0;
      cur_valid <= 1'b0;
      beat <= '0;
    end else if (walk_init) begin
      remaining <= thread_lines;
      next_valid <= 1'b0;
      cur_valid <= 1'b0;
      beat <= '0;
    end else begin
      if (refill) begin
        next_valid <= |remaining;
        remaining <= remaining & ~remaining_first;
      end
      if (advance) begin
        cur_valid <= next_valid;
        beat <= '0;
      end else if (issue) begin
        beat <= beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      next_lines <= remaining_first;
    end
  end

  // Load the next line's tag and check bits
  logic [LINE_ADDR_BITS-1:0] next_tag;
  logic [15:0]               next_written;
  logic [15:0]               next_parity;
  logic                      line_clk;

  always_comb begin
    next_tag = '0;
    next_written = '0;
    next_parity = '0;
    for (int line = 0; line < LINES; line++) begin
      next_tag = next_tag | (tags[line] & {LINE_ADDR_BITS{next_lines[line]}});
      next_written = next_written | (tag_written[line] & {16{next_lines[line]}});
      next_parity = next_parity | (tag_parity[line] & {16{next_lines[line]}});
    end
  end

  tcu_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (advance & next_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    cur_index <= encode(MAX_LINES'(next_lines));
    cur_tag <= next_tag;
    cur_written <= next_written;
    cur_parity <= next_parity;
  end

  // Check parity one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= issue & !(abort_thread & (state == ENGINE_VERIFY));
    end
  end

  tcu_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_drain <= state == ENGINE_DRAIN;
    check_written <= cur_written[4*beat +: 4];
    check_parity <= cur_parity[4*beat +: 4];
    check_tag <= cur_tag;
    check_beat <= beat;
    check_last <= last_beat;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    assign check_error[bank] = check_written[bank] & ((^bank_read_data[bank]) != check_parity[bank]);
  end

  // Report verify pass errors
  logic [1:0] first_error;

  assign first_error = check_error[0] ? 2'd0 : check_error[1] ? 2'd1 : check_error[2] ? 2'd2 : 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= '0;
    end else begin
      parity_error[0] <= check_valid & !check_drain & |check_error & !thread;
      parity_error[1] <= check_valid & !check_drain & |check_error & thread;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid & !check_drain & |check_error) begin
      parity_address <= {check_tag, check_beat, first_error, 3'b000};
    end
  end

  // Step the engine

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
      thread <= 1'b0;
      ack_seen <= 1'b0;
      verify_failed <= 1'b0;
    end else begin
      unique case (state)
        ENGINE_IDLE: begin
          if (start) begin
            state <= ENGINE_VERIFY;
            thread <= start_thread;
            ack_seen <= 1'b0;
            verify_failed <= 1'b0;
          end
        end
        ENGINE_VERIFY: begin
          if (abort_thread) begin
            state <= ENGINE_CANCELLED;
          end else if (commit_point) begin
            state <= ENGINE_DRAIN;
          end
          if (ack_q) begin
            ack_seen <= 1'b1;
          end
          if (check_valid & |check_error) begin
            verify_failed <= 1'b1;
          end
        end
        ENGINE_DRAIN: begin
          if (drain_end) begin
            state <= ENGINE_WAIT_DONE;
          end
        end
        ENGINE_WAIT_DONE: begin
          if (done_q) begin
            state <= ENGINE_IDLE;
          end
        end
        ENGINE_CANCELLED: begin
          // Start no request until the L2 has released the cancelled one, since a
          // late acknowledge of it carries no thread and would pass for the next.
          if (done_q) begin
            state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  assign commit_complete = (state == ENGINE_WAIT_DONE) & done_q;

  // Count beat credits at the port, a landed credit being usable in its own cycle
  logic send;

  assign credit_ready = (credits != 4'd0) | credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(L2_CREDITS);
    end else begin
      credits <= credits - {3'b000, send} + {3'b000, credit_q};
    end
  end

  // Drive the commit handshake
  logic cancel;

  assign cancel = (state == ENGINE_VERIFY) & abort_thread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_commit_req <= 1'b0;
      l2_commit_cancel <= 1'b0;
      l2_commit_thread <= 1'b0;
    end else begin
      l2_commit_req <= start;
      l2_commit_cancel <= cancel;
      l2_commit_thread <= (start & start_thread) | (cancel & thread);
    end
  end

  // Drive beats, zero while not valid
  logic         beat_valid;
  logic [127:0] beat_line_mask;
  logic [31:0]  beat_enables;
  logic [255:0] beat_data;
  logic         beat_clk;

  assign beat_valid = check_valid & check_drain;

  // Send the held beat first, else the checked one, each only with a credit.
  // Reads run one beat ahead of the credits, so a checked beat without one
  // waits in the hold register, and no read is granted while it would stay full.
  logic         hold_valid;
  logic         send_hold;
  logic         send_check;
  logic         park;
  logic         hold_next;
  logic [46:0]  hold_addr;
  logic [255:0] hold_data;
  logic [31:0]  hold_be;
  logic         hold_last;
  logic         hold_poison;
  logic         hold_clk;
  logic         beat_poison;

  assign send_hold = hold_valid & credit_ready;
  assign send_check = beat_valid & !hold_valid & credit_ready;
  assign park = beat_valid & !send_check;
  assign hold_next = (hold_valid & !send_hold) | park;
  assign room = !hold_next;
  assign send = send_hold | send_check | list_beat;

  // Fail one beat on request
  assign drain_inject_used = drain_inject_armed & beat_valid & |check_written;
  assign beat_line_mask = line_mask(mask_read_data);
  assign beat_enables = beat_line_mask[32*check_beat +: 32];
  assign beat_poison = |check_error | drain_inject_used;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign beat_data[8*lane +: 8] = bank_read_data[lane / 8][8*(lane % 8) +: 8] & {8{beat_enables[lane]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_next;
    end
  end

  tcu_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (park),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= {check_tag, check_beat};
    hold_data <= beat_data;
    hold_be <= beat_enables;
    hold_last <= check_last;
    hold_poison <= beat_poison;
  end

  tcu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_valid | hold_valid | list_beat | l2_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst_n & send_hold) begin
      l2_valid <= 1'b1;
      l2_addr <= hold_addr;
      l2_data <= hold_data;
      l2_be <= hold_be;
      l2_last <= hold_last;
      l2_poison <= hold_poison;
    end else if (rst_n & send_check) begin
      l2_valid <= 1'b1;
      l2_addr <= {check_tag, check_beat};
      l2_data <= beat_data;
      l2_be <= beat_enables;
      l2_last <= check_last;
      l2_poison <= beat_poison;
    end else if (rst_n & list_beat) begin
      l2_valid <= 1'b1;
      l2_addr <= {cur_tag, 2'b00};
      l2_data <= '0;
      l2_be <= '0;
      l2_last <= list_last;
      l2_poison <= 1'b0;
    end else begin
      l2_valid <= 1'b0;
      l2_addr <= '0;
      l2_data <= '0;
      l2_be <= '0;
      l2_last <= 1'b0;
      l2_poison <= 1'b0;
    end
  end

  assign poisoned = l2_valid & l2_poison;

endmodule
