// Store pipeline

module tcu_store_pipe
  import tcu_pkg::*;
#(
  parameter int LINES = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Skid buffer head
  input  logic                          head_valid,
  input  logic                          head_thread,
  input  logic [PA_BITS-1:0]            head_addr,
  input  logic [3:0]                    head_size,
  input  logic [127:0]                  head_data,
  input  logic [SEQUENCE_BITS-1:0]      head_sequence,
  input  logic                          head_discard,
  output logic                          head_pop,

  // Thread control
  input  logic [1:0]                    store_enable,
  input  logic [1:0][SEQUENCE_BITS-1:0] handled_sequence,
  input  logic [1:0][SEQUENCE_BITS-1:0] open_sequence,
  input  logic [1:0]                    abort_now,
  output logic [1:0]                    overflow,
  output logic [1:0]                    pipe_busy,

  // Tags
  input  logic [LINES-1:0]              hit_lines,
  input  logic [LINES-1:0]              free_line,
  input  logic                          any_free,
  output logic                          alloc_valid,
  output logic [LINES-1:0]              alloc_lines,
  input  logic [LINES-1:0][15:0]        tag_written,
  input  logic [LINES-1:0][15:0]        tag_parity,
  output logic                          write_valid,
  output logic [LINES-1:0]              write_lines,
  output logic [15:0]                   write_doublewords,
  output logic [15:0]                   write_parity,

  // Merge read
  output logic                          read_request,
  output logic [3:0]                    read_banks,
  output logic [6:0]                    read_entry,
  input  logic                          read_grant,
  input  logic [3:0][63:0]              bank_read_data,

  // Macro writes
  output logic [3:0]                    bank_write_enable,
  output logic [6:0]                    bank_write_address,
  output logic [3:0][63:0]              bank_write_data,
  output logic                          mask_write_enable,
  output logic [4:0]                    mask_write_address,
  output logic [3*46-1:0]               mask_write_data,
  output logic [3*46-1:0]               mask_write_mask,

  // Merge read parity error
  output logic [1:0]                    parity_error,
  output logic [PA_BITS-1:0]            parity_address,

  // Error injection
  input  logic                          inject_armed,
  output logic                          inject_used,

  // Written store report
  output logic                          lsu_st_done,
  output logic                          lsu_st_done_thread
);

  // Stage 2 registers
  logic                        s2_valid;
  logic                        s2_thread;
  logic [LINES-1:0]            s2_lines;
  logic [LINE_INDEX_BITS-1:0]  s2_index;
  logic [LINE_ADDR_BITS-1:0]   s2_line_addr;
  logic [2:0]                  s2_quadword;
  logic [15:0]                 s2_lanes;
  logic [127:0]                s2_data;
  logic                        s2_allocate;
  logic [1:0]                  s2_partial;
  logic [1:0]                  s2_written;

  // Stage 3 registers
  logic                        s3_valid;
  logic                        s3_thread;
  logic [LINES-1:0]            s3_lines;
  logic [LINE_INDEX_BITS-1:0]  s3_index;
  logic [LINE_ADDR_BITS-1:0]   s3_line_addr;
  logic [2:0]                  s3_quadword;
  logic [15:0]                 s3_lanes;
  logic [127:0]                s3_data;
  logic                        s3_allocate;
  logic [1:0]                  s3_read;
  logic [1:0]                  s3_parity;
  logic [1:0]                  s3_new_parity;
  logic [1:0]                  s3_doublewords;

  // Write history
  logic                        history_valid;
  logic [LINE_INDEX_BITS-1:0]  history_index;
  logic [2:0]                  history_quadword;
  logic [1:0]                  history_doublewords;
  logic [1:0][63:0]            history_data;

  // Stage 1: compare tags or allocate

  logic             s1_enabled;
  logic             s1_hit;
  logic             s1_overflow;
  logic             s1_advance;
  logic [LINES-1:0] s1_lines;
  logic [15:0]      s1_lanes;
  logic [1:0]       s1_partial;
  logic [15:0]      s1_line_written;
  logic [1:0]       s1_written;
  logic             s2_go;

  logic             s1_current;
  logic             s1_later;
  logic             s1_hold;

  // Hold a store whose begin still waits, and drop one of an ended or aborted transaction.
  // A waiting begin can follow an end that is also waiting, so even a thread
  // with an open transaction cannot take the store before its begin is handled.
  // A store taken in a discard window is dropped at once, without waiting for any begin.
  assign s1_current = store_current(head_sequence, open_sequence[head_thread], handled_sequence[head_thread]);
  assign s1_later = store_later(head_sequence, handled_sequence[head_thread]);
  assign s1_hold = s1_later & !head_discard;
  assign s1_enabled = head_valid & !head_discard & s1_current & store_enable[head_thread];
  assign s1_hit = |hit_lines;
  assign s1_overflow = s1_enabled & !s1_hit & !any_free;
  assign s1_advance = s1_enabled & !s1_overflow & (!s2_valid | s2_go);
  assign s1_lines = s1_hit ? hit_lines : free_line;

  assign head_pop = head_valid & !s1_hold & (!s1_enabled | s1_overflow | s1_advance);
  assign alloc_valid = s1_advance & !s1_hit;
  assign alloc_lines = free_line;

  assign overflow[0] = s1_overflow & !head_thread;
  assign overflow[1] = s1_overflow & head_thread;

  // Find byte lanes and partial doublewords
  assign s1_lanes = quadword_bytes(head_addr[3:0], head_size);

  for (genvar half = 0; half < 2; half++) begin : g_partial
    assign s1_partial[half] = |s1_lanes[8*half +: 8] & ~&s1_lanes[8*half +: 8];
  end

  // Select the written bits of a hit line
  always_comb begin
    s1_line_written = '0;
    for (int line = 0; line < LINES; line++) begin
      s1_line_written = s1_line_written | (tag_written[line] & {16{hit_lines[line]}});
    end
  end

  // Add the write that lands at this edge
  logic s1_history_match;
  logic s2_history_match;

  assign s1_history_match = s3_valid & (|(s3_lines & hit_lines)) & (s3_quadword == head_addr[6:4]);
  assign s1_written = s1_line_written[2*head_addr[6:4] +: 2] | (s3_doublewords & {2{s1_history_match}});

  // Stage 2: request the merge read

  logic [1:0] s2_need;
  logic       s2_clk;

  assign s2_need = s2_partial & s2_written;
  assign s2_go = s2_valid & (!(|s2_need) | read_grant);

  assign read_request = s2_valid & |s2_need;
  assign read_banks = s2_quadword[0] ? {s2_need, 2'b00} : {2'b00, s2_need};
  assign read_entry = {s2_index, s2_quadword[2:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (!s2_valid | s2_go) begin
      s2_valid <= s1_advance & !abort_now[head_thread];
    end else begin
      s2_valid <= !abort_now[s2_thread];
    end
  end

  // Track writes that land while the store waits
  assign s2_history_match = s3_valid & (s3_index == s2_index) & (s3_quadword == s2_quadword);

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_written <= s1_written;
    end else if (s2_history_match) begin
      s2_written <= s2_written | s3_doublewords;
    end
  end

  tcu_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_advance),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_thread <= head_thread;
    s2_lines <= s1_lines;
    s2_index <= encode(MAX_LINES'(s1_lines));
    s2_line_addr <= head_addr[PA_BITS-1:7];
    s2_quadword <= head_addr[6:4];
    s2_lanes <= s1_lanes;
    s2_data <= head_data;
    s2_allocate <= !s1_hit;
    s2_partial <= s1_partial;
  end

  // Sample parity of the two doublewords
  logic [15:0] s2_line_parity;

  always_comb begin
    s2_line_parity = '0;
    for (int line = 0; line < LINES; line++) begin
      s2_line_parity = s2_line_parity | (tag_parity[line] & {16{s2_lines[line]}});
    end
  end

  // Take the parity of the store's own bytes early
  logic [1:0] s2_new_parity;

  for (genvar half = 0; half < 2; half++) begin : g_new_parity
    logic [63:0] own_bits;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign own_bits[8*lane +: 8] = s2_data[64*half + 8*lane +: 8] & {8{s2_lanes[8*half + lane]}};
    end

    assign s2_new_parity[half] = ^own_bits;
  end

  // Stage 3: merge, add parity and write

  logic s3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_go & !abort_now[s2_thread];
    end
  end

  tcu_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_go),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_thread <= s2_thread;
    s3_lines <= s2_lines;
    s3_index <= s2_index;
    s3_line_addr <= s2_line_addr;
    s3_quadword <= s2_quadword;
    s3_lanes <= s2_lanes;
    s3_data <= s2_data;
    s3_allocate <= s2_allocate;
    s3_read <= s2_need;
    s3_parity <= s2_line_parity[2*s2_quadword +: 2];
    s3_new_parity <= s2_new_parity;
  end

  logic [1:0]       history_hit;
  logic [1:0][63:0] read_word;
  logic [1:0][63:0] old_word;
  logic [1:0][63:0] merged_word;
  logic [1:0]       flip;
  logic [1:0]       merged_parity;
  logic [1:0]       read_error;
  logic             s3_kill;

  assign s3_kill = abort_now[s3_thread];

  for (genvar half = 0; half < 2; half++) begin : g_merge
    assign s3_doublewords[half] = |s3_lanes[8*half +: 8];
    assign read_word[half] = bank_read_data[{s3_quadword[0], 1'(half)}];

    // A read at the edge of the previous write returned the old word, so take it from the history
    assign history_hit[half] = history_valid & (history_index == s3_index)
                               & (history_quadword == s3_quadword) & history_doublewords[half];

    assign old_word[half] = history_hit[half] ? history_data[half]
                          : s3_read[half] ? read_word[half]
                          : 64'd0;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign merged_word[half][8*lane +: 8] = s3_lanes[8*half + lane] ? s3_data[64*half + 8*lane +: 8]
                                                                      : old_word[half][8*lane +: 8];
    end

    // Add the parity of the kept old bytes, so the macro output does not wait for the merge
    logic [63:0] keep_bits;
    logic [63:0] kept_read;
    logic [63:0] kept_history;
    logic        old_parity;

    for (genvar lane = 0; lane < 8; lane++) begin : g_keep
      assign keep_bits[8*lane +: 8] = {8{!s3_lanes[8*half + lane]}};
    end

    assign kept_read = read_word[half] & keep_bits;
    assign kept_history = history_data[half] & keep_bits;
    assign old_parity = history_hit[half] ? ^kept_history
                      : s3_read[half] ? ^kept_read
                      : 1'b0;
    assign merged_parity[half] = s3_new_parity[half] ^ old_parity ^ flip[half];
    assign read_error[half] = s3_read[half] & !history_hit[half] & ((^read_word[half]) != s3_parity[half]);
  end

  // Flip the first written doubleword when armed
  assign flip[0] = inject_armed & s3_doublewords[0];
  assign flip[1] = inject_armed & s3_doublewords[1] & !s3_doublewords[0];
  assign inject_used = s3_valid & inject_armed & !s3_kill;

  // Write the data banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_write
    assign bank_write_enable[bank] = s3_valid & s3_doublewords[bank % 2] & (s3_quadword[0] == 1'(bank / 2));
    assign bank_write_data[bank] = merged_word[bank % 2];
  end

  assign bank_write_address = {s3_index, s3_quadword[2:1]};

  // Write byte masks, in full for a new line
  logic [127:0] s3_line_bytes;

  assign s3_line_bytes = 128'(s3_lanes) << {s3_quadword, 4'b0000};
  assign mask_write_enable = s3_valid;
  assign mask_write_address = s3_index;
  assign mask_write_data = mask_words(s3_line_bytes);
  assign mask_write_mask = s3_allocate ? {3*46{1'b1}} : mask_words(s3_line_bytes);

  // Update the tags
  assign write_valid = s3_valid;
  assign write_lines = s3_lines;
  assign write_doublewords = 16'(s3_doublewords) << {s3_quadword, 1'b0};
  assign write_parity = 16'(merged_parity) << {s3_quadword, 1'b0};

  // Keep this write as history
  logic history_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= s3_valid & !s3_kill;
    end
  end

  tcu_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_index <= s3_index;
    history_quadword <= s3_quadword;
    history_doublewords <= s3_doublewords;
    history_data <= merged_word;
  end

  // Report parity errors and written stores
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= '0;
      lsu_st_done <= 1'b0;
      lsu_st_done_thread <= 1'b0;
    end else begin
      parity_error[0] <= s3_valid & |read_error & !s3_thread;
      parity_error[1] <= s3_valid & |read_error & s3_thread;
      lsu_st_done <= s3_valid & !s3_kill;
      lsu_st_done_thread <= s3_valid & !s3_kill & s3_thread;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid & |read_error) begin
      parity_address <= {s3_line_addr, s3_quadword, !read_error[0], 3'b000};
    end
  end

  // Flag stores still in the pipe
  assign pipe_busy[0] = (s2_valid & !s2_thread) | (s3_valid & !s3_thread);
  assign pipe_busy[1] = (s2_valid & s2_thread) | (s3_valid & s3_thread);

endmodule
