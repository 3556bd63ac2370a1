// The swap check with its slot terms registered a cycle ahead gives the results of the reference, which selects them in the slot cycle.
module swap_check_offset
  import tas_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      core_time,
  input  logic             time_valid,
  input  logic [63:0]      change_time [PORTS],
  input  list_t            admin_list [PORTS],
  input  list_t            oper_list [PORTS],
  input  logic [2:0]       need [PORTS],
  input  logic [24:0]      next_offset [PORTS],
  input  logic [PORTS-1:0] next_running,
  input  logic [PORTS-1:0] next_decided,
  input  logic [PORTS-1:0] next_request,
  input  logic             divide_idle
);

  // GATE CYCLE REGISTERS
  // Each gate cycle unit loads its offset register from its next offset, and its running
  // state, decision and divide request from their terms for the coming edge.
  logic [24:0]      offset [PORTS];
  logic [PORTS-1:0] add_cycle;
  logic [PORTS-1:0] use_admin;
  logic [PORTS-1:0] divide_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) offset[p] <= '0;
      add_cycle <= '0;
      use_admin <= '0;
      divide_request <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) offset[p] <= next_offset[p];
      add_cycle <= next_running;
      use_admin <= next_decided;
      divide_request <= next_request;
    end
  end

  // BOTH UNITS
  typedef struct packed {
    logic [PORTS-1:0] check_valid;
    logic [2:0]       check_op;
    logic             change_not_after;
    logic             change_in_cycle;
    logic             change_due;
    logic             start_near;
    logic             start_soon;
    logic [63:0]      value;
    logic             divide_load;
    logic [3:0]       divide_port;
    logic [64:0]      dividend;
    logic [23:0]      divisor;
  } result_t;

  result_t expected;
  result_t actual;

  swap_check_reference reference (
    .clk, .rst_n, .core_time, .time_valid, .change_time, .admin_list, .oper_list, .need, .offset, .add_cycle,
    .use_admin, .divide_request, .divide_idle,
    .check_valid (expected.check_valid), .check_op (expected.check_op),
    .change_not_after (expected.change_not_after), .change_in_cycle (expected.change_in_cycle),
    .change_due (expected.change_due), .start_near (expected.start_near), .start_soon (expected.start_soon),
    .value (expected.value),
    .divide_load (expected.divide_load), .divide_port (expected.divide_port), .dividend (expected.dividend),
    .divisor (expected.divisor)
  );

  tas_swap_check unit (
    .clk, .rst_n, .core_time, .time_valid, .change_time, .admin_list, .oper_list, .need, .next_offset,
    .next_running, .next_decided, .next_request, .divide_idle,
    .check_valid (actual.check_valid), .check_op (actual.check_op),
    .change_not_after (actual.change_not_after), .change_in_cycle (actual.change_in_cycle),
    .change_due (actual.change_due), .start_near (actual.start_near), .start_soon (actual.start_soon),
    .value (actual.value),
    .divide_load (actual.divide_load), .divide_port (actual.divide_port), .dividend (actual.dividend),
    .divisor (actual.divisor)
  );

  // CHECKS
  // The registers without reset load from the inputs in every cycle, so four reset cycles make both units equal.
  // The induction also needs the two units' registers to match, and the registers that only the unit has to hold the
  // slot's offset, its port terms, the coming slot and the partial difference.
  logic [2:0] cycles = '0;

  always @(posedge clk) begin
    if (cycles != 3'd7) cycles <= cycles + 3'd1;
  end

  always @* begin
    if (cycles < 3'd4) assume (!rst_n);
  end

  always @(posedge clk) begin
    if (rst_n && cycles >= 3'd4) begin
      assert (actual == expected);
      assert (unit.slot == reference.slot && unit.slot_select == reference.slot_select);
      assert (unit.slot_need == reference.slot_need && unit.divide_busy == reference.divide_busy);
      assert (unit.op_q == reference.op_q && unit.port_q == reference.port_q && unit.valid_q == reference.valid_q);
      assert (unit.restart_time == reference.restart_time && unit.value_q == reference.value_q);
      assert (unit.minuend_q == reference.minuend_q && unit.subtrahend_q == reference.subtrahend_q);
      assert (unit.addend_q == reference.addend_q && unit.cycle_q == reference.cycle_q);
      assert (unit.slot_change == reference.slot_change && unit.slot_cycle_lead == reference.slot_cycle_lead);
      assert (unit.slot_oper_base == reference.slot_oper_base && unit.slot_admin_base == reference.slot_admin_base);
      assert (unit.slot_cycle == reference.slot_cycle && unit.slot_admin_cycle == reference.slot_admin_cycle);
      assert (unit.slot_offset == offset[unit.slot]);
      assert (unit.slot_divide == reference.slot_divide && unit.slot_admin == reference.slot_admin);
      assert (unit.slot_add_cycle == reference.slot_add_cycle);
      assert (unit.partial_q == {1'b0, reference.minuend_q} - {1'b0, reference.subtrahend_q});
      for (int p = 0; p < PORTS; p++) begin
        assert (unit.ahead_select[p] == (reference.slot_next == p[3:0]));
      end
    end
  end

endmodule
