// Load lookup pipeline

module tcu_load_pipe
  import tcu_pkg::*;
#(
  parameter int LINES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Skid buffer head
  input  logic                     head_valid,
  input  logic                     head_thread,
  input  logic [5:0]               head_id,
  input  logic [PA_BITS-1:0]       head_addr,
  input  logic [3:0]               head_size,

  // Tags
  input  logic [LINES-1:0]         hit_lines,
  input  logic [LINES-1:0]         committed_lines,
  input  logic [LINES-1:0][15:0]   tag_written,
  input  logic [LINES-1:0][15:0]   tag_parity,

  // Read ports
  output logic                     read_request,
  output logic [6:0]               read_need,
  output logic [6:0]               read_entry,
  output logic [4:0]               mask_entry,
  output logic                     urgent,
  input  logic                     read_grant,
  input  logic [3:0][63:0]         bank_read_data,
  input  logic [3*46-1:0]          mask_read_data,

  // Parity error
  output logic [1:0]               parity_error,
  output logic [PA_BITS-1:0]       parity_address,

  // Response
  output logic                     rsp_valid,
  output logic [5:0]               rsp_id,
  output logic                     rsp_retry,
  output logic [127:0]             rsp_data,
  output logic [15:0]              rsp_hit
);

  // Stage 1: compare tags
  logic [15:0] s1_lanes;
  logic [1:0]  s1_doublewords;
  logic [2:0]  s1_masks;
  logic [3:0]  s1_banks;

  assign s1_lanes = quadword_bytes(head_addr[3:0], head_size);
  assign s1_doublewords = {|s1_lanes[15:8], |s1_lanes[7:0]};
  assign s1_masks = quadword_masks(head_addr[6:4], s1_lanes);
  assign s1_banks = head_addr[4] ? {s1_doublewords, 2'b00} : {2'b00, s1_doublewords};

  // Refuse a lookup that matches its own line and a committed line of the other thread
  logic             s1_own;
  logic             s1_other;
  logic [LINES-1:0] s1_lines;

  assign s1_own = |hit_lines;
  assign s1_other = |committed_lines;
  assign s1_lines = hit_lines | committed_lines;

  logic                        s2_valid;
  logic                        s2_hit;
  logic                        s2_blocked;
  logic [LINES-1:0]            s2_lines;
  logic [LINE_INDEX_BITS-1:0]  s2_index;
  logic                        s2_line_thread;
  logic [5:0]                  s2_id;
  logic [PA_BITS-1:4]          s2_addr;
  logic [3:0]                  s2_offset;
  logic [3:0]                  s2_size;
  logic [1:0]                  s2_doublewords;
  logic [6:0]                  s2_need;
  logic                        s2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= head_valid;
    end
  end

  tcu_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (head_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_hit <= s1_own ^ s1_other;
    s2_blocked <= s1_own & s1_other;
    s2_lines <= s1_lines;
    s2_index <= encode(MAX_LINES'(s1_lines));
    s2_line_thread <= head_thread ^ s1_other;
    s2_id <= head_id;
    s2_addr <= head_addr[PA_BITS-1:4];
    s2_offset <= head_addr[3:0];
    s2_size <= head_size;
    s2_doublewords <= s1_doublewords;
    s2_need <= {s1_masks, s1_banks};
  end

  // Stage 2: request read ports
  logic [2:0]  refused;
  logic [15:0] s2_line_written;
  logic [15:0] s2_line_parity;

  assign read_request = s2_valid & s2_hit;
  assign read_need = s2_need;
  assign read_entry = {s2_index, s2_addr[6:5]};
  assign mask_entry = s2_index;
  assign urgent = refused[2];

  // Count refusals in a row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= '0;
    end else if (read_request & read_grant) begin
      refused <= '0;
    end else if (read_request & !urgent) begin
      refused <= refused + 3'd1;
    end
  end

  // Sample written and parity bits with the read
  always_comb begin
    s2_line_written = '0;
    s2_line_parity = '0;
    for (int line = 0; line < LINES; line++) begin
      s2_line_written = s2_line_written | (tag_written[line] & {16{s2_lines[line]}});
      s2_line_parity = s2_line_parity | (tag_parity[line] & {16{s2_lines[line]}});
    end
  end

  logic                        s3_valid;
  logic                        s3_hit;
  logic                        s3_blocked;
  logic                        s3_granted;
  logic                        s3_line_thread;
  logic [5:0]                  s3_id;
  logic [PA_BITS-1:4]          s3_addr;
  logic [3:0]                  s3_offset;
  logic [3:0]                  s3_size;
  logic [1:0]                  s3_check;
  logic [1:0]                  s3_parity;
  logic                        s3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  tcu_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_hit <= s2_hit;
    s3_blocked <= s2_blocked;
    s3_granted <= read_grant;
    s3_line_thread <= s2_line_thread;
    s3_id <= s2_id;
    s3_addr <= s2_addr;
    s3_offset <= s2_offset;
    s3_size <= s2_size;
    s3_check <= s2_doublewords & s2_line_written[2*s2_addr[6:4] +: 2];
    s3_parity <= s2_line_parity[2*s2_addr[6:4] +: 2];
  end

  // Stage 3: read macros and check parity
  logic             s3_good;
  logic [1:0][63:0] s3_words;
  logic [1:0]       s3_error;
  logic [127:0]     s3_line_mask;

  assign s3_good = s3_hit & s3_granted;
  assign s3_line_mask = line_mask(mask_read_data);

  for (genvar half = 0; half < 2; half++) begin : g_check
    assign s3_words[half] = bank_read_data[{s3_addr[4], 1'(half)}];
    assign s3_error[half] = s3_good & s3_check[half] & ((^s3_words[half]) != s3_parity[half]);
  end

  logic                        s4_valid;
  logic                        s4_good;
  logic                        s4_retry;
  logic [5:0]                  s4_id;
  logic [3:0]                  s4_offset;
  logic [3:0]                  s4_size;
  logic [127:0]                s4_data;
  logic [15:0]                 s4_mask;
  logic                        s4_clk;
  logic                        s4_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      parity_error <= '0;
    end else begin
      s4_valid <= s3_valid;
      parity_error[0] <= s3_valid & |s3_error & !s3_line_thread;
      parity_error[1] <= s3_valid & |s3_error & s3_line_thread;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid & |s3_error) begin
      parity_address <= {s3_addr, !s3_error[0], 3'b000};
    end
  end

  tcu_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_good <= s3_good & !(|s3_error);
    s4_retry <= (s3_hit & !s3_granted) | s3_blocked;
    s4_id <= s3_id;
    s4_offset <= s3_offset;
    s4_size <= s3_size;
  end

  // Register the macro words before the rotate
  tcu_clock_gate u_s4_data_gate (
    .clk       (clk),
    .enable    (s3_valid & s3_good),
    .scan_en   (scan_en),
    .gated_clk (s4_data_clk)
  );

  always_ff @(posedge s4_data_clk) begin
    s4_data <= s3_words;
    s4_mask <= s3_line_mask[{s3_addr[6:4], 4'b0000} +: 16];
  end

  // Stage 4: rotate to request order
  logic [127:0] s4_rotated;
  logic [15:0]  s4_mask_rotated;
  logic [15:0]  s4_hit;
  logic [127:0] s4_bytes;
  logic [15:0]  s4_size_lanes;

  assign s4_size_lanes = 16'((17'd2 << s4_size) - 17'd1);
  assign s4_rotated = s4_data >> {s4_offset, 3'b000};
  assign s4_mask_rotated = s4_mask >> s4_offset;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign s4_hit[lane] = s4_good & s4_mask_rotated[lane] & s4_size_lanes[lane];
    assign s4_bytes[8*lane +: 8] = s4_rotated[8*lane +: 8] & {8{s4_hit[lane]}};
  end

  // Register the response, zero while not valid
  logic rsp_clk;

  tcu_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (s4_valid | rsp_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (rst_n & s4_valid) begin
      rsp_valid <= 1'b1;
      rsp_id <= s4_id;
      rsp_retry <= s4_retry;
      rsp_data <= s4_bytes;
      rsp_hit <= s4_hit;
    end else begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_retry <= 1'b0;
      rsp_data <= '0;
      rsp_hit <= '0;
    end
  end

endmodule
