// Store-cache tags

module tcu_tags
  import tcu_pkg::*;
#(
  parameter int LINES = 32
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Store compare and allocation
  input  logic [LINE_ADDR_BITS-1:0]              store_line_addr,
  input  logic                                   store_thread,
  output logic [LINES-1:0]                       store_hit_lines,
  output logic [LINES-1:0]                       free_line,
  output logic                                   any_free,
  input  logic                                   alloc_valid,
  input  logic [LINES-1:0]                       alloc_lines,

  // Store write
  input  logic                                   write_valid,
  input  logic [LINES-1:0]                       write_lines,
  input  logic [15:0]                            write_doublewords,
  input  logic [15:0]                            write_parity,

  // Load compares, own lines and committed lines of the other thread
  input  logic [LINE_ADDR_BITS-1:0]              load0_line_addr,
  input  logic                                   load0_thread,
  output logic [LINES-1:0]                       load0_hit_lines,
  output logic [LINES-1:0]                       load0_committed_lines,
  input  logic [LINE_ADDR_BITS-1:0]              load1_line_addr,
  input  logic                                   load1_thread,
  output logic [LINES-1:0]                       load1_hit_lines,
  output logic [LINES-1:0]                       load1_committed_lines,

  // Snoop compare
  input  logic [LINE_ADDR_BITS-1:0]              snoop_line_addr,
  output logic [1:0]                             snoop_hit,

  // Thread state
  input  logic [1:0]                             clear_threads,
  input  logic [1:0]                             committed,

  // Line state
  output logic [LINES-1:0]                       allocated,
  output logic [LINES-1:0]                       line_thread,
  output logic [LINES-1:0][LINE_ADDR_BITS-1:0]   tags,
  output logic [LINES-1:0][15:0]                 written,
  output logic [LINES-1:0][15:0]                 parity,
  output logic [1:0][5:0]                        held_lines
);

  logic [LINES-1:0] visible;
  logic [LINES-1:0] snoop_match;

  // Find whether the other thread of each load port has passed its commit point
  logic load0_other_committed;
  logic load1_other_committed;

  assign load0_other_committed = committed[!load0_thread];
  assign load1_other_committed = committed[!load1_thread];

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic allocate;
    logic store_write;
    logic clear;
    logic tag_clk;
    logic check_clk;

    assign allocate = alloc_valid & alloc_lines[line];
    assign store_write = write_valid & write_lines[line];
    assign clear = clear_threads[line_thread[line]];

    // Write tag and thread at allocation
    tcu_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (allocate),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    logic [LINE_ADDR_BITS-1:0] tag_q;
    logic                      thread_q;

    always_ff @(posedge tag_clk) begin
      tag_q <= store_line_addr;
      thread_q <= store_thread;
    end

    assign tags[line] = tag_q;
    assign line_thread[line] = thread_q;

    // Update written and parity bits
    tcu_clock_gate u_check_gate (
      .clk       (clk),
      .enable    (allocate | store_write),
      .scan_en   (scan_en),
      .gated_clk (check_clk)
    );

    logic [15:0] written_q;
    logic [15:0] parity_q;

    always_ff @(posedge check_clk) begin
      if (allocate) begin
        written_q <= '0;
      end else begin
        written_q <= written_q | write_doublewords;
        parity_q <= (parity_q & ~write_doublewords) | (write_parity & write_doublewords);
      end
    end

    assign written[line] = written_q;
    assign parity[line] = parity_q;

    // Set and clear the line bits, dropping an allocation whose thread aborts at this edge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocated[line] <= 1'b0;
        visible[line] <= 1'b0;
      end else if (allocate) begin
        allocated[line] <= !clear_threads[store_thread];
        visible[line] <= 1'b0;
      end else if (clear) begin
        allocated[line] <= 1'b0;
        visible[line] <= 1'b0;
      end else if (store_write) begin
        visible[line] <= 1'b1;
      end
    end

    // Qualify the line for each load port, off the compare path
    logic load0_own;
    logic load1_own;
    logic load0_other;
    logic load1_other;

    assign load0_own = visible[line] & (line_thread[line] == load0_thread);
    assign load1_own = visible[line] & (line_thread[line] == load1_thread);
    assign load0_other = visible[line] & (line_thread[line] != load0_thread) & load0_other_committed;
    assign load1_other = visible[line] & (line_thread[line] != load1_thread) & load1_other_committed;

    // Compare the four ports
    logic load0_match;
    logic load1_match;

    assign load0_match = tags[line] == load0_line_addr;
    assign load1_match = tags[line] == load1_line_addr;
    assign store_hit_lines[line] = allocated[line] & (line_thread[line] == store_thread)
                                   & (tags[line] == store_line_addr);
    assign load0_hit_lines[line] = load0_own & load0_match;
    assign load0_committed_lines[line] = load0_other & load0_match;
    assign load1_hit_lines[line] = load1_own & load1_match;
    assign load1_committed_lines[line] = load1_other & load1_match;
    assign snoop_match[line] = allocated[line] & (tags[line] == snoop_line_addr);
  end

  // Split snoop hits by thread
  assign snoop_hit[0] = |(snoop_match & ~line_thread);
  assign snoop_hit[1] = |(snoop_match & line_thread);

  // Find the lowest free line
  logic [LINES-1:0] free_lines;

  assign free_lines = ~allocated;
  assign free_line = LINES'(first_set(MAX_LINES'(free_lines)));
  assign any_free = |free_lines;

  // Count lines per thread
  logic [1:0][LINES-1:0] thread_lines;

  assign thread_lines[0] = allocated & ~line_thread;
  assign thread_lines[1] = allocated & line_thread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_lines <= '0;
    end else begin
      held_lines[0] <= count_ones(MAX_LINES'(thread_lines[0]));
      held_lines[1] <= count_ones(MAX_LINES'(thread_lines[1]));
    end
  end

endmodule
