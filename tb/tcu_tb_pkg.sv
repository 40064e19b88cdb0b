// TCU testbench types
package tcu_tb_pkg;

  localparam int LINES = 32;
  localparam int L2_CREDITS = 8;

  // abort cause codes
  localparam logic [2:0] CAUSE_SNOOP = 3'd1;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd2;
  localparam logic [2:0] CAUSE_PARITY = 3'd3;
  localparam logic [2:0] CAUSE_EXPLICIT = 3'd4;
  localparam logic [2:0] CAUSE_YIELD = 3'd5;
  localparam logic [2:0] CAUSE_NEST = 3'd6;

  // event types
  localparam logic [1:0] EV_BEGIN = 2'd0;
  localparam logic [1:0] EV_END = 2'd1;
  localparam logic [1:0] EV_ABORT = 2'd2;
  localparam logic [1:0] EV_TAKEN = 2'd3;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_INJECT = 12'h00C;
  localparam logic [11:0] REG_LFSR = 12'h010;
  localparam logic [11:0] REG_COMMITS0 = 12'h020;
  localparam logic [11:0] REG_COMMITS1 = 12'h024;
  localparam logic [11:0] REG_ABORTS0 = 12'h028;
  localparam logic [11:0] REG_ABORTS1 = 12'h02C;
  localparam logic [11:0] REG_RETRIES = 12'h030;
  localparam logic [11:0] REG_SNAPSHOT = 12'h800;

  typedef enum int {
    T_IDLE,
    T_CAPTURE,
    T_ACTIVE,
    T_FLUSH,
    T_VERIFY,
    T_DRAIN,
    T_WAIT_DONE,
    T_RESTORE,
    T_BACKOFF
  } thread_state_t;

  // one line of one thread as the model sees it
  typedef struct {
    logic [1023:0] data;
    logic [127:0] held;
    logic [15:0] written;
    logic [15:0] bad_parity;
    longint dw_take [16];
    int slot;
    bit slot_exact;
    longint first_take;
  } line_t;

  // a store taken by the unit and not yet reported
  typedef struct {
    int id;
    bit thread;
    logic [51:0] addr;
    logic [3:0] size;
    logic [127:0] data;
    longint take;
    longint start;
    longint report;
    bit maybe;
    bit dropped;
    bit held;
    bit inject;
  } store_t;

  // a new line waiting for store cycle 1
  typedef struct {
    bit thread;
    logic [44:0] line;
    longint take;
    int id;
  } alloc_t;

  // a lookup in flight
  typedef struct {
    bit thread;
    logic [5:0] id;
    logic [51:0] addr;
    logic [3:0] size;
    longint take;
    bit visible;
    logic [15:0] held;
    logic [127:0] data;
    bit parity_error;
    bit commit_gone;
    int other;
    logic [15:0] other_held;
    logic [127:0] other_data;
  } lookup_t;

  // an abort that the model expects or allows
  typedef struct {
    logic [2:0] cause;
    longint first;
    longint last;
    bit definite;
    logic [63:0] conflict;
    logic [7:0] code;
    logic [63:0] iaddr;
  } abort_expect_t;

  // a drain beat
  typedef struct {
    logic [46:0] addr;
    logic [255:0] data;
    logic [31:0] be;
    bit last;
  } beat_t;

  // requests waiting for a port
  typedef struct {
    bit thread;
    logic [51:0] addr;
    logic [3:0] size;
    logic [127:0] data;
    bit stale;
  } store_req_t;

  typedef struct {
    bit thread;
    logic [51:0] addr;
    logic [3:0] size;
  } load_req_t;

  typedef struct {
    logic [44:0] line;
    logic [1:0] threads;
  } snoop_req_t;

  typedef struct {
    logic [1:0] kind;
    bit thread;
    logic [15:0] mask;
    bit constrained;
    logic [7:0] code;
    logic [63:0] iaddr;
    longint due;
    bit stale;
  } event_req_t;

  typedef struct {
    longint due;
    bit thread;
    logic [3:0] pair;
    logic [127:0] data;
  } capture_req_t;

  // an answer of a load port, kept for the runs to inspect
  typedef struct {
    int port;
    bit thread;
    logic [51:0] addr;
    longint take;
    bit retry;
    logic [15:0] hit;
    logic [127:0] data;
  } answer_t;

  function automatic logic [15:0] lfsr_next(logic [15:0] value);
    return value[0] ? ((value >> 1) ^ 16'hB400) : (value >> 1);
  endfunction

  function automatic logic [15:0] lfsr_seed(logic [3:0] core);
    return 16'hACE1 ^ {core, 12'h000};
  endfunction

  // rank of a cause in the priority list, lowest first
  function automatic int cause_rank(logic [2:0] cause);
    case (cause)
      CAUSE_PARITY: return 0;
      CAUSE_SNOOP: return 1;
      CAUSE_OVERFLOW: return 2;
      CAUSE_EXPLICIT: return 3;
      CAUSE_NEST: return 4;
      CAUSE_YIELD: return 5;
      default: return 9;
    endcase
  endfunction

  function automatic string cause_name(logic [2:0] cause);
    case (cause)
      CAUSE_PARITY: return "parity";
      CAUSE_SNOOP: return "snoop";
      CAUSE_OVERFLOW: return "overflow";
      CAUSE_EXPLICIT: return "explicit";
      CAUSE_NEST: return "nest";
      CAUSE_YIELD: return "yield";
      default: return "none";
    endcase
  endfunction

  function automatic string state_name(thread_state_t state);
    case (state)
      T_IDLE: return "idle";
      T_CAPTURE: return "capture";
      T_ACTIVE: return "active";
      T_FLUSH: return "flush";
      T_VERIFY: return "verify";
      T_DRAIN: return "drain";
      T_WAIT_DONE: return "wait_done";
      T_RESTORE: return "restore";
      default: return "backoff";
    endcase
  endfunction

endpackage
