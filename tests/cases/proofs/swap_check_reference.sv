// Swap check with the slot's offset and port terms selected in the slot cycle, the reference for the registered ones.
module swap_check_reference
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
  input  logic [24:0]      offset [PORTS],
  input  logic [PORTS-1:0] add_cycle,         // divide from the end of the running cycle
  input  logic [PORTS-1:0] use_admin,
  input  logic [PORTS-1:0] divide_request,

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
  logic [3:0] slot;
  logic [3:0] slot_next;

  assign slot_next = (slot == 4'(PORTS - 1)) ? '0 : slot + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot_next;
    end
  end

  // SLOT OPERANDS
  // The configuration operands of the coming slot are selected one cycle ahead, so the
  // slot cycle reads local registers. The offset must be of the same cycle as the restart
  // time and is selected in the slot cycle.
  logic [PORTS-1:0] slot_select;
  logic [2:0]       slot_need;
  logic [63:0]      slot_change;
  logic [63:0]      slot_oper_base;
  logic [63:0]      slot_admin_base;
  logic [23:0]      slot_cycle;
  logic [23:0]      slot_admin_cycle;
  logic [26:0]      slot_cycle_lead;    // cycle time less the decision lead, signed

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select <= '0;
      slot_need <= OP_NONE;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        slot_select[p] <= (slot_next == p[3:0]);
      end
      slot_need <= need[slot_next];
    end
  end

  always_ff @(posedge clk) begin
    slot_change <= change_time[slot_next];
    slot_oper_base <= oper_list[slot_next].base_time;
    slot_admin_base <= admin_list[slot_next].base_time;
    slot_cycle <= oper_list[slot_next].cycle_time;
    slot_admin_cycle <= admin_list[slot_next].cycle_time;
    slot_cycle_lead <= {3'b000, oper_list[slot_next].cycle_time} - 27'(SWAP_LEAD_NS);
  end

  // OPERATION OF THE SLOT
  // The divider is fed only when it is idle and no dividend is on its way. The port's
  // need is one cycle old, which only delays a new need by one turn, since every result
  // is checked against the port's state when it returns. The divide request must be of
  // the slot cycle, because a start loaded just before leaves the offset one cycle behind.
  logic [2:0]  op;
  logic        divide_busy;
  logic        slot_divide;
  logic        slot_admin;
  logic        slot_add_cycle;
  logic [24:0] slot_offset;

  always_comb begin
    slot_divide = 1'b0;
    slot_admin = 1'b0;
    slot_add_cycle = 1'b0;
    slot_offset = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (slot_select[p]) begin
        slot_divide = slot_divide | divide_request[p];
        slot_admin = slot_admin | use_admin[p];
        slot_add_cycle = slot_add_cycle | add_cycle[p];
        slot_offset = slot_offset | offset[p];
      end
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

  logic [26:0] signed_offset;

  assign signed_offset = {{2{slot_offset[24]}}, slot_offset};

  always_ff @(posedge clk) begin
    case (op)
      OP_DECIDE_RUNNING: begin
        minuend_q <= slot_change;
        subtrahend_q <= restart_time;
        addend_q <= signed_offset + 27'(SWAP_LEAD_NS);
      end
      OP_BOUNDARY: begin
        minuend_q <= restart_time;
        subtrahend_q <= '0;
        addend_q <= slot_cycle_lead - signed_offset;
      end
      OP_DIVIDE: begin
        minuend_q <= restart_time;
        subtrahend_q <= slot_admin ? slot_admin_base : slot_oper_base;
        addend_q <= (slot_add_cycle ? slot_cycle_lead : -27'(SWAP_LEAD_NS)) - signed_offset;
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
    cycle_q <= (slot_admin && (op == OP_DIVIDE)) ? slot_admin_cycle : slot_cycle;
  end

  // DIFFERENCE
  logic [64:0] difference;
  logic        negative;
  logic        zero;
  logic        narrow;

  assign difference = {1'b0, minuend_q} - {1'b0, subtrahend_q} + {{38{addend_q[26]}}, addend_q};
  assign negative = difference[64];
  assign zero = (difference == '0);
  assign narrow = !negative && (difference[63:24] == '0);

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
      change_in_cycle <= negative || (narrow && (difference[23:0] <= cycle_q));
      change_due <= negative || (difference[63:0] <= 64'(DUE_NS));
      start_near <= !negative || (difference[63:24] == '1);
      start_soon <= negative && ($signed(difference) >= -65'sd31);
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
