// Shared 64-bit arithmetic of the gate cycle units, one port per cycle.
module tas_swap_check
  import tas_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      core_time,
  input  logic             time_valid,
  input  logic [63:0]      change_time [PORTS],
  input  list_t            admin_list [PORTS],
  input  list_t            oper_list [PORTS],

  // PORT REQUESTS
  input  logic [2:0]       need [PORTS],
  input  logic [24:0]      next_offset [PORTS],
  input  logic [PORTS-1:0] next_running,      // after the coming edge, divide from the end of the running cycle
  input  logic [PORTS-1:0] next_decided,      // after the coming edge, divide for the administrative list
  input  logic [PORTS-1:0] next_request,      // divide request after the coming edge

  // RESULT
  output logic [PORTS-1:0] check_valid,
  output logic [2:0]       check_op,
  output logic             change_not_after,  // difference at most zero
  output logic             change_in_cycle,   // difference at most the cycle time
  output logic             change_due,        // difference at most DUE_NS
  output logic             start_near,        // core time at most 2^24 ns before the start
  output logic             start_soon,        // boundary 1 to 31 ns before the base time
  output logic [63:0]      value,             // boundary, or the restart time while the time rises

  // DIVIDER
  input  logic             divide_idle,
  output logic             divide_load,
  output logic [3:0]       divide_port,
  output logic [64:0]      dividend,
  output logic [23:0]      divisor
);

  // A disabled port decides this much before its change time less the lead, so that
  // a swap armed in time is taken exactly at its change time even though each port
  // is looked at only every ten cycles.
  localparam int DUE_NS = 128;

  // RESTART TIME
  // Core time of the last cycle plus the decision lead. With the offset of the same
  // cycle it also gives the 64-bit start of a running port.
  logic [63:0] restart_time;
  logic        valid_q;
  logic        time_rise;

  always_ff @(posedge clk) begin
    restart_time <= core_time + 64'(SWAP_LEAD_NS);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= time_valid;
    end
  end

  assign time_rise = time_valid && !valid_q;

  // SLOT
  logic [3:0]       slot;
  logic [3:0]       slot_next;
  logic [3:0]       slot_after;
  logic [PORTS-1:0] ahead_select;   // one-hot of the coming slot

  assign slot_next = (slot == 4'(PORTS - 1)) ? '0 : slot + 4'd1;
  assign slot_after = (slot_next == 4'(PORTS - 1)) ? '0 : slot_next + 4'd1;

  // The slot moves on at every edge, so the coming slot's select is decoded a cycle ahead and
  // the slot operands are taken through an AND-OR of registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      ahead_select <= PORTS'(2);
    end else begin
      slot <= slot_next;
      for (int p = 0; p < PORTS; p++) begin
        ahead_select[p] <= (slot_after == p[3:0]);
      end
    end
  end

  // SLOT OPERANDS
  // The configuration operands of the coming slot are selected one cycle ahead, so the
  // slot cycle reads local registers. The offset must be of the same cycle as the restart
  // time, so the slot's offset is taken from the gate cycle unit's next offset, which its
  // offset register loads at the same edge.
  logic [PORTS-1:0] slot_select;
  logic [2:0]       slot_need;
  logic [63:0]      slot_change;
  logic [63:0]      slot_oper_base;
  logic [63:0]      slot_admin_base;
  logic [23:0]      slot_cycle;
  logic [23:0]      slot_admin_cycle;
  logic [26:0]      slot_cycle_lead;    // cycle time less the decision lead, signed
  logic [24:0]      slot_offset;

  logic [2:0]       ahead_need;
  logic [24:0]      ahead_offset;
  logic [63:0]      ahead_change;
  logic [63:0]      ahead_oper_base;
  logic [63:0]      ahead_admin_base;
  logic [23:0]      ahead_cycle;
  logic [23:0]      ahead_admin_cycle;

  always_comb begin
    ahead_need = '0;
    ahead_offset = '0;
    ahead_change = '0;
    ahead_oper_base = '0;
    ahead_admin_base = '0;
    ahead_cycle = '0;
    ahead_admin_cycle = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (ahead_select[p]) begin
        ahead_need = ahead_need | need[p];
        ahead_offset = ahead_offset | next_offset[p];
        ahead_change = ahead_change | change_time[p];
        ahead_oper_base = ahead_oper_base | oper_list[p].base_time;
        ahead_admin_base = ahead_admin_base | admin_list[p].base_time;
        ahead_cycle = ahead_cycle | oper_list[p].cycle_time;
        ahead_admin_cycle = ahead_admin_cycle | admin_list[p].cycle_time;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select <= '0;
      slot_need <= OP_NONE;
      slot_offset <= '0;
    end else begin
      slot_select <= ahead_select;
      slot_need <= ahead_need;
      slot_offset <= ahead_offset;
    end
  end

  always_ff @(posedge clk) begin
    slot_change <= ahead_change;
    slot_oper_base <= ahead_oper_base;
    slot_admin_base <= ahead_admin_base;
    slot_cycle <= ahead_cycle;
    slot_admin_cycle <= ahead_admin_cycle;
    slot_cycle_lead <= {3'b000, ahead_cycle} - 27'(SWAP_LEAD_NS);
  end

  // OPERATION OF THE SLOT
  // The divider is fed only when it is idle and no dividend is on its way. The port's
  // need is one cycle old, which only delays a new need by one turn, since every result
  // is checked against the port's state when it returns. The divide request, the decision
  // and the running state must be of the slot cycle, because a start loaded just before
  // leaves the offset one cycle behind. Each gate cycle unit gives them for the coming
  // edge, so they are registered with the other slot operands.
  logic [2:0]  op;
  logic        divide_busy;
  logic        slot_divide;
  logic        slot_admin;
  logic        slot_add_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_divide <= 1'b0;
      slot_admin <= 1'b0;
      slot_add_cycle <= 1'b0;
    end else begin
      slot_divide <= |(ahead_select & next_request);
      slot_admin <= |(ahead_select & next_decided);
      slot_add_cycle <= |(ahead_select & next_running);
    end
  end

  assign op = (slot_divide && divide_idle && !divide_busy) ? OP_DIVIDE : slot_need;

  // OPERANDS
  // The restart time less the lead and the port's offset of the same cycle is the
  // port's cycle start, so no port needs a 64-bit adder of its own. The offset is
  // signed while the port waits for its start.
  logic [2:0]  op_q;
  logic [3:0]  port_q;
  logic [63:0] minuend_q;
  logic [63:0] subtrahend_q;
  logic [64:0] partial_q;     // minuend less subtrahend
  logic [26:0] addend_q;      // signed
  logic [23:0] cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_q <= OP_NONE;
      port_q <= '0;
      divide_busy <= 1'b0;
    end else begin
      op_q <= time_valid ? op : OP_NONE;
      port_q <= slot;
      if (divide_load || !time_valid) begin
        divide_busy <= 1'b0;
      end else if (time_valid && (op == OP_DIVIDE)) begin
        divide_busy <= 1'b1;
      end
    end
  end

  // Addend terms
  logic [26:0] signed_offset;
  logic [26:0] offset_lead;     // offset plus the lead
  logic [26:0] cycle_less;      // cycle time less the lead and the offset
  logic [26:0] lead_less;       // less the lead and the offset

  assign signed_offset = {{2{slot_offset[24]}}, slot_offset};
  assign offset_lead = signed_offset + 27'(SWAP_LEAD_NS);
  assign cycle_less = slot_cycle_lead - signed_offset;
  assign lead_less = -27'(SWAP_LEAD_NS) - signed_offset;

  // Partial differences
  // Every operation's minuend less subtrahend is formed from the slot registers, and the
  // late operation select only chooses one. The choice is an AND-OR, because synthesis
  // shares subtractions that feed one multiplexer and moves the select in front of them.
  logic [64:0] change_less;     // change time less restart time
  logic [64:0] oper_less;       // restart time less operating base time
  logic [64:0] admin_less;      // restart time less administrative base time
  logic        take_change;
  logic        take_restart;
  logic        take_oper;
  logic        take_admin;

  assign change_less = {1'b0, slot_change} - {1'b0, restart_time};
  assign oper_less = {1'b0, restart_time} - {1'b0, slot_oper_base};
  assign admin_less = {1'b0, restart_time} - {1'b0, slot_admin_base};
  assign take_restart = (op == OP_BOUNDARY);
  assign take_oper = (op == OP_NEAR) || ((op == OP_DIVIDE) && !slot_admin);
  assign take_admin = (op == OP_DIVIDE) && slot_admin;
  assign take_change = !take_restart && !take_oper && !take_admin;

  always_ff @(posedge clk) begin
    case (op)
      OP_DECIDE_RUNNING: begin
        minuend_q <= slot_change;
        subtrahend_q <= restart_time;
        addend_q <= offset_lead;
      end
      OP_BOUNDARY: begin
        minuend_q <= restart_time;
        subtrahend_q <= '0;
        addend_q <= cycle_less;
      end
      OP_DIVIDE: begin
        minuend_q <= restart_time;
        subtrahend_q <= slot_admin ? slot_admin_base : slot_oper_base;
        addend_q <= ({27{slot_add_cycle}} & cycle_less) | ({27{!slot_add_cycle}} & lead_less);
      end
      OP_NEAR: begin
        minuend_q <= restart_time;
        subtrahend_q <= slot_oper_base;
        addend_q <= -27'(SWAP_LEAD_NS);
      end
      default: begin
        minuend_q <= slot_change;
        subtrahend_q <= restart_time;
        addend_q <= '0;
      end
    endcase
    partial_q <= ({65{take_change}} & change_less)
               | ({65{take_restart}} & {1'b0, restart_time})
               | ({65{take_oper}} & oper_less)
               | ({65{take_admin}} & admin_less);
    cycle_q <= (slot_admin && (op == OP_DIVIDE)) ? slot_admin_cycle : slot_cycle;
  end

  // DIFFERENCE
  // The addend moves the partial difference. Its 27 low bits are added, and the upper part
  // moves by that carry less the addend's sign, so by one down, none or one up. The upper
  // part's flags are taken from the partial difference for each move, so that no flag waits
  // for a 65-bit carry.
  logic [27:0] low_sum;
  logic [37:0] upper;
  logic [37:0] upper_sum;
  logic        move_up;
  logic        move_down;
  logic        rest_zero;         // upper part below its sign bit, zero
  logic        rest_one;          // one
  logic        rest_ones;         // all ones
  logic        rest_ones_but_one; // all ones but bit 0
  logic        sum_rest_zero;
  logic        sum_rest_ones;
  logic [64:0] difference;
  logic        negative;
  logic        zero;
  logic        narrow;

  assign low_sum = {1'b0, partial_q[26:0]} + {1'b0, addend_q};
  assign upper = partial_q[64:27];
  assign move_up = low_sum[27] && !addend_q[26];
  assign move_down = !low_sum[27] && addend_q[26];

  assign rest_zero = (upper[36:0] == '0);
  assign rest_one = (upper[36:0] == 37'd1);
  assign rest_ones = (upper[36:0] == '1);
  assign rest_ones_but_one = (upper[36:0] == {{36{1'b1}}, 1'b0});

  always_comb begin
    if (move_up) begin
      upper_sum = upper + 38'd1;
      sum_rest_zero = rest_ones;
      sum_rest_ones = rest_ones_but_one;
      negative = upper[37] ^ rest_ones;
    end else if (move_down) begin
      upper_sum = upper - 38'd1;
      sum_rest_zero = rest_one;
      sum_rest_ones = rest_zero;
      negative = upper[37] ^ rest_zero;
    end else begin
      upper_sum = upper;
      sum_rest_zero = rest_zero;
      sum_rest_ones = rest_ones;
      negative = upper[37];
    end
  end

  assign difference = {upper_sum, low_sum[26:0]};
  assign zero = !negative && sum_rest_zero && (low_sum[26:0] == '0);
  assign narrow = !negative && sum_rest_zero && (low_sum[26:24] == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_op <= OP_NONE;
      change_not_after <= 1'b0;
      change_in_cycle <= 1'b0;
      change_due <= 1'b0;
      start_near <= 1'b0;
      start_soon <= 1'b0;
      divide_load <= 1'b0;
      divide_port <= '0;
    end else begin
      check_valid <= '0;
      check_valid[port_q] <= time_valid && (op_q != OP_NONE);
      check_op <= op_q;
      change_not_after <= negative || zero;
      change_in_cycle <= negative || (narrow && (low_sum[23:0] <= cycle_q));
      change_due <= negative || (sum_rest_zero && (low_sum[26:0] <= 27'(DUE_NS)));
      start_near <= !negative || (sum_rest_ones && (low_sum[26:24] == '1));
      start_soon <= negative && sum_rest_ones && (low_sum[26:5] == '1) && (low_sum[4:0] != '0);
      divide_load <= time_valid && (op_q == OP_DIVIDE);
      divide_port <= port_q;
    end
  end

  // VALUE
  // A late arm on a disabled port takes the decision time plus the lead.
  logic [63:0] value_q;

  always_ff @(posedge clk) begin
    if (op_q == OP_DECIDE_OFF) begin
      value_q <= negative ? subtrahend_q : minuend_q;
    end else begin
      value_q <= difference[63:0];
    end
    dividend <= difference;
    divisor <= cycle_q;
  end

  // Every port restarts from the same time, so the restart time shares the value bus.
  assign value = time_rise ? restart_time : value_q;

endmodule
