// Two-entry skid buffer

module tcu_skid #(
  parameter int WIDTH = 8,
  parameter bit HOLD = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             tail_valid,
  output logic [WIDTH-1:0] tail_data,
  input  logic             pop
);

  logic ready_q;
  logic push;
  logic take;
  logic load_head;
  logic shift;
  logic load_tail;
  logic head_valid_next;
  logic tail_valid_next;
  logic head_clk;

  // Ready falls with the reset, and after a cycle in which the head was held
  assign in_ready = ready_q & rst_n;
  assign push = in_valid & in_ready;
  assign take = (pop | !HOLD) & head_valid;

  // Move entries
  assign shift = take & tail_valid;
  assign load_head = push & (!head_valid | (take & !tail_valid));
  assign load_tail = push & head_valid & !take;
  assign head_valid_next = tail_valid | (head_valid & !take) | push;
  assign tail_valid_next = !take & (tail_valid | load_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      ready_q <= !(head_valid_next & tail_valid_next) & !(head_valid & !take);
    end
  end

  // Load the head entry
  tcu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head | shift),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= shift ? tail_data : in_data;
  end

  // Load the tail entry, left out where the head is never held
  if (HOLD) begin : g_tail
    logic tail_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_valid <= 1'b0;
      end else begin
        tail_valid <= tail_valid_next;
      end
    end

    tcu_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (load_tail),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_data <= in_data;
    end
  end else begin : g_no_tail
    assign tail_valid = 1'b0;
    assign tail_data = '0;
  end

endmodule
