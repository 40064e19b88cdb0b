// TCU shared definitions

package tcu_pkg;

  localparam int PA_BITS = 52;
  localparam int LINE_ADDR_BITS = 45;
  localparam int LINE_INDEX_BITS = 5;
  localparam int MAX_LINES = 32;
  localparam int L2_CREDITS = 8;
  localparam int SEQUENCE_BITS = 4;

  // Abort causes
  localparam logic [2:0] CAUSE_SNOOP = 3'd1;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd2;
  localparam logic [2:0] CAUSE_PARITY = 3'd3;
  localparam logic [2:0] CAUSE_EXPLICIT = 3'd4;
  localparam logic [2:0] CAUSE_YIELD = 3'd5;
  localparam logic [2:0] CAUSE_NEST = 3'd6;

  // Completion event types
  localparam logic [1:0] EVENT_BEGIN = 2'd0;
  localparam logic [1:0] EVENT_END = 2'd1;
  localparam logic [1:0] EVENT_ABORT = 2'd2;
  localparam logic [1:0] EVENT_ABORT_TAKEN = 2'd3;

  // Thread states
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_ACTIVE,
    STATE_FLUSH,
    STATE_VERIFY,
    STATE_DRAIN,
    STATE_WAIT_DONE,
    STATE_RESTORE,
    STATE_BACKOFF
  } thread_state_t;

  // Isolate the lowest set bit with a prefix-OR tree
  function automatic logic [MAX_LINES-1:0] first_set(input logic [MAX_LINES-1:0] bits);
    logic [MAX_LINES-1:0] prefix;
    prefix = bits;
    for (int level = 0; level < LINE_INDEX_BITS; level++) begin
      prefix = prefix | (prefix << (1 << level));
    end
    return bits & ~(prefix << 1);
  endfunction

  // Encode a one-hot vector
  function automatic logic [LINE_INDEX_BITS-1:0] encode(input logic [MAX_LINES-1:0] onehot);
    logic [LINE_INDEX_BITS-1:0] index;
    index = '0;
    for (int line = 0; line < MAX_LINES; line++) begin
      if (onehot[line]) begin
        index = index | LINE_INDEX_BITS'(line);
      end
    end
    return index;
  endfunction

  // Count set bits with an adder tree
  function automatic logic [5:0] count_ones(input logic [MAX_LINES-1:0] bits);
    logic [1:0] level1 [16];
    logic [2:0] level2 [8];
    logic [3:0] level3 [4];
    logic [4:0] level4 [2];
    for (int i = 0; i < 16; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    end
    return {1'b0, level4[0]} + {1'b0, level4[1]};
  endfunction

  // List byte lanes covered within a quadword
  function automatic logic [15:0] quadword_bytes(input logic [3:0] offset, input logic [3:0] size);
    logic [4:0] last;
    logic [15:0] lanes;
    last = {1'b0, offset} + {1'b0, size};
    for (int lane = 0; lane < 16; lane++) begin
      lanes[lane] = (5'(lane) >= {1'b0, offset}) && (5'(lane) <= last);
    end
    return lanes;
  endfunction

  // Find mask macros holding bytes of a quadword
  function automatic logic [2:0] quadword_masks(input logic [2:0] quadword, input logic [15:0] lanes);
    logic [2:0] masks;
    masks = '0;
    for (int lane = 0; lane < 16; lane++) begin
      if (lanes[lane]) begin
        if ({quadword, 4'(lane)} < 7'd46) begin
          masks[0] = 1'b1;
        end else if ({quadword, 4'(lane)} < 7'd92) begin
          masks[1] = 1'b1;
        end else begin
          masks[2] = 1'b1;
        end
      end
    end
    return masks;
  endfunction

  // Join the three mask macro words
  function automatic logic [127:0] line_mask(input logic [3*46-1:0] words);
    return {words[92 +: 36], words[46 +: 46], words[0 +: 46]};
  endfunction

  // Split a line byte mask into mask macro words
  function automatic logic [3*46-1:0] mask_words(input logic [127:0] bytes);
    return {10'b0, bytes[92 +: 36], bytes[46 +: 46], bytes[0 +: 46]};
  endfunction

  // Place a store between the first and last begins handled for its transaction
  function automatic logic store_current(input logic [SEQUENCE_BITS-1:0] stamp,
                                         input logic [SEQUENCE_BITS-1:0] opened,
                                         input logic [SEQUENCE_BITS-1:0] handled);
    logic [SEQUENCE_BITS-1:0] from_open;
    logic [SEQUENCE_BITS-1:0] span;
    from_open = stamp - opened;
    span = handled - opened;
    return from_open <= span;
  endfunction

  // Find a store sent after a begin that still waits in the event buffer
  function automatic logic store_later(input logic [SEQUENCE_BITS-1:0] stamp,
                                       input logic [SEQUENCE_BITS-1:0] handled);
    logic [SEQUENCE_BITS-1:0] ahead;
    ahead = stamp - handled;
    return (ahead == SEQUENCE_BITS'(1)) || (ahead == SEQUENCE_BITS'(2));
  endfunction

endpackage
