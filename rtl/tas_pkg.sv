// Shared sizes and register views of the scheduler.
package tas_pkg;

  // SIZES
  localparam int PORTS = 10;
  localparam int STREAM_W = 12;
  localparam int OFFSET_W = 24;
  localparam int LENGTH_W = 14;
  localparam int CAL_ADDR_W = 12;
  localparam int SCAN_CHAINS = 20;

  // swap decision lead and shortest cycle, ns
  localparam int SWAP_LEAD_NS = 8192;
  localparam int MIN_CYCLE_NS = 16384;

  // LIST REGISTERS
  typedef struct packed {
    logic        bank;
    logic [10:0] base;
    logic [11:0] length;
    logic [23:0] cycle_time;
    logic [63:0] base_time;
  } list_t;

  // PORT PARAMETERS
  typedef struct packed {
    logic [7:0]  rate;               // ns per octet
    logic [8:0]  unpreemptible_len;  // 123 + 64 x ADD_FRAG_SIZE
    logic [15:0] overhead_time;      // OVERHEAD x RATE
    logic [17:0] unpreemptible_time; // (unpreemptible_len + OVERHEAD) x RATE
    logic [18:0] hold_advance;       // unpreemptible_time + HOLD_DELAY
    logic [15:0] lead;
    logic [7:0]  head_delay;
    logic [18:0] lead_unpreemptible; // LEAD + unpreemptible_time
    logic [18:0] long_count;         // count of a long preemptable frame
    logic [19:0] long_lead;          // long_count + LEAD
    logic [19:0] long_wire;          // long_count + lead_unpreemptible
  } port_param_t;

  // TIME PARAMETERS
  typedef struct packed {
    logic [31:0] increment;    // 8.24 fixed point
    logic [23:0] step_bound;
    logic [15:0] sample_delay;
  } time_param_t;

  // LIST EVENTS
  typedef struct packed {
    logic order;
    logic range;
    logic late;
    logic swap_late;
  } list_event_t;

  // SHARED GATE CYCLE OPERATIONS
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_DECIDE_RUNNING = 3'd1;  // change time against the running cycle
  localparam logic [2:0] OP_BOUNDARY = 3'd2;        // end of the running cycle
  localparam logic [2:0] OP_DECIDE_OFF = 3'd3;      // change time of a disabled port
  localparam logic [2:0] OP_NEAR = 3'd4;            // core time against a distant base time
  localparam logic [2:0] OP_DIVIDE = 3'd5;          // boundary less base time for the divider

endpackage
