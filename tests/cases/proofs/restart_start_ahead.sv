// One port restarting on the longest cycle time, which sets its start more than 2^24 ns ahead of the core time.
module restart_start_ahead
  import tas_pkg::*;
(
  input  logic clk
);

  clock_toggle toggle (.clk);

  // FIXED INPUTS
  // Port 0 runs the longest cycle time from base time 0, as an earlier swap left it. Time
  // becomes valid in the first cycle at or after RISE_NS, so the restart time lies 1 to 9 ns
  // after a cycle start, and the divider returns nearly a whole cycle time.
  localparam logic [23:0] CYCLE = 24'hFF_FFFF;
  localparam logic [63:0] RISE_NS = 64'd1000 * 64'(CYCLE) + 64'd1 - 64'(SWAP_LEAD_NS);
  localparam logic [87:0] INCREMENT = 88'h0855_5555;  // 8.333 ns in 8.24 fixed point

  logic [1:0]  count = '0;
  logic        rst_n;
  logic [87:0] time_q;
  logic [63:0] core_time;
  logic        time_valid;

  always_ff @(posedge clk) begin
    if (count != 2'd3) count <= count + 2'd1;
  end

  assign rst_n = (count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_q <= {RISE_NS - 64'd40, 24'd0};
      time_valid <= 1'b0;
    end else begin
      time_q <= time_q + INCREMENT;
      time_valid <= time_valid || (core_time >= RISE_NS);
    end
  end

  assign core_time = time_q[87:24];

  // LISTS
  // The other ports are disabled with no swap armed, so they ask nothing of the shared check.
  list_t       admin_list [PORTS];
  list_t       oper_list [PORTS];
  logic [63:0] change_time [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      admin_list[p] = '0;
      oper_list[p] = '0;
      change_time[p] = '0;
    end
    admin_list[0].cycle_time = CYCLE;
    oper_list[0].cycle_time = CYCLE;
  end

  // PORT 0
  logic [2:0]       need [PORTS];
  logic [24:0]      next_offset [PORTS];
  logic [PORTS-1:0] next_running;
  logic [PORTS-1:0] next_decided;
  logic [PORTS-1:0] next_request;
  logic [PORTS-1:0] check_valid;
  logic [2:0]       check_op;
  logic             change_not_after;
  logic             change_in_cycle;
  logic             change_due;
  logic             start_near;
  logic             start_soon;
  logic [63:0]      check_value;
  logic             divide_idle;
  logic             divide_load;
  logic [3:0]       divide_port;
  logic [64:0]      dividend;
  logic [23:0]      divisor;
  logic [PORTS-1:0] divide_done;
  logic             divide_use_base;
  logic [23:0]      divide_delta;

  logic [2:0]  need_0;
  logic [24:0] next_offset_0;
  logic        next_request_0;
  logic [24:0] offset_0;
  logic        tag_0;
  logic        running_0;
  logic        wrap_0;
  logic        next_tag_0;
  logic        next_running_0;
  logic        next_wrap_0;
  logic        restart_0;
  logic        flush_0;
  logic        stage_next_0;
  logic        next_decided_0;
  logic        next_take_0;
  logic        walk_hold_0;
  logic        swap_take_0;
  logic [63:0] swap_boundary_0;
  logic        swap_decided_0;
  logic        swap_late_0;

  tas_gate_cycle gate_cycle (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .core_low         (core_time[25:0]),
    .time_valid       (time_valid),
    .oper_cycle       (oper_list[0].cycle_time),
    .oper_enabled     (oper_list[0].cycle_time != '0),
    .admin_cycle      (admin_list[0].cycle_time),
    .admin_enabled    (admin_list[0].cycle_time != '0),
    .base_low         (oper_list[0].base_time[25:0]),
    .admin_base_low   (admin_list[0].base_time[25:0]),
    .swap_armed       (1'b0),
    .arm_late         (1'b0),
    .need             (need_0),
    .check_valid      (check_valid[0]),
    .check_op         (check_op),
    .change_not_after (change_not_after),
    .change_in_cycle  (change_in_cycle),
    .change_due       (change_due),
    .start_near       (start_near),
    .start_soon       (start_soon),
    .value            (check_value),
    .next_request     (next_request_0),
    .divide_done      (divide_done[0]),
    .divide_use_base  (divide_use_base),
    .divide_delta     (divide_delta),
    .offset           (offset_0),
    .next_offset      (next_offset_0),
    .tag              (tag_0),
    .running          (running_0),
    .wrap             (wrap_0),
    .next_tag         (next_tag_0),
    .next_running     (next_running_0),
    .next_wrap        (next_wrap_0),
    .restart          (restart_0),
    .flush            (flush_0),
    .stage_next       (stage_next_0),
    .next_decided     (next_decided_0),
    .next_take        (next_take_0),
    .walk_hold        (walk_hold_0),
    .swap_take        (swap_take_0),
    .swap_boundary    (swap_boundary_0),
    .swap_decided     (swap_decided_0),
    .swap_late        (swap_late_0)
  );

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      need[p] = OP_NONE;
      next_offset[p] = '0;
    end
    need[0] = need_0;
    next_offset[0] = next_offset_0;
    next_running = {{(PORTS-1){1'b0}}, next_running_0};
    next_decided = {{(PORTS-1){1'b0}}, next_decided_0};
    next_request = {{(PORTS-1){1'b0}}, next_request_0};
  end

  // SHARED CHECK AND DIVIDER
  tas_swap_check swap_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_time        (core_time),
    .time_valid       (time_valid),
    .change_time      (change_time),
    .admin_list       (admin_list),
    .oper_list        (oper_list),
    .need             (need),
    .next_offset      (next_offset),
    .next_running     (next_running),
    .next_decided     (next_decided),
    .next_request     (next_request),
    .check_valid      (check_valid),
    .check_op         (check_op),
    .change_not_after (change_not_after),
    .change_in_cycle  (change_in_cycle),
    .change_due       (change_due),
    .start_near       (start_near),
    .start_soon       (start_soon),
    .value            (check_value),
    .divide_idle      (divide_idle),
    .divide_load      (divide_load),
    .divide_port      (divide_port),
    .dividend         (dividend),
    .divisor          (divisor)
  );

  tas_start_divider start_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .time_valid    (time_valid),
    .idle          (divide_idle),
    .load          (divide_load),
    .load_port     (divide_port),
    .load_dividend (dividend),
    .load_divisor  (divisor),
    .done          (divide_done),
    .use_base      (divide_use_base),
    .delta         (divide_delta)
  );

  // OLD BOUND
  // The start as the gate cycle proof once assumed it while the port waits with near_seen set.
  logic [25:0] to_start;

  assign to_start = gate_cycle.start_low - core_time[25:0];

  always_comb begin
    if (!clk && rst_n && (gate_cycle.state == 3'd2) && gate_cycle.near_seen) begin
      assert (to_start <= 26'(1 << 24) || to_start >= 26'(3 << 24));
    end
  end

endmodule
