// Start bound of one gate cycle unit with the shared check and divider, connected as in the top.
module restart_start_bound
  import tas_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      core_time,
  input  logic             time_valid,
  input  list_t            admin_list [PORTS],
  input  list_t            other_oper_list [PORTS],
  input  logic [63:0]      change_time [PORTS],
  input  logic             swap_armed,
  input  logic [2:0]       other_need [PORTS],
  input  logic [24:0]      other_next_offset [PORTS],
  input  logic [PORTS-1:0] other_next_running,
  input  logic [PORTS-1:0] other_next_decided,
  input  logic [PORTS-1:0] other_next_request
);

  clock_toggle toggle (.clk);

  // OPERATING LIST OF PORT 0
  // Loaded from the administrative list at a swap, with its flag, as the configuration unit does.
  list_t       oper_q;
  logic        oper_enabled_q;
  logic        admin_enabled;
  logic        swap_take;
  list_t       oper_list [PORTS];

  assign admin_enabled = (admin_list[0].cycle_time != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oper_q <= '0;
      oper_enabled_q <= 1'b0;
    end else if (swap_take) begin
      oper_q <= admin_list[0];
      oper_enabled_q <= admin_enabled;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      oper_list[p] = other_oper_list[p];
    end
    oper_list[0] = oper_q;
  end

  // PORT 0 AND THE SHARED UNITS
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
    .oper_enabled     (oper_enabled_q),
    .admin_cycle      (admin_list[0].cycle_time),
    .admin_enabled    (admin_enabled),
    .base_low         (oper_list[0].base_time[25:0]),
    .admin_base_low   (admin_list[0].base_time[25:0]),
    .swap_armed       (swap_armed),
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
    .swap_take        (swap_take),
    .swap_boundary    (swap_boundary_0),
    .swap_decided     (swap_decided_0),
    .swap_late        (swap_late_0)
  );

  // The other ports ask the shared check and the divider anything at any time.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      need[p] = other_need[p];
      next_offset[p] = other_next_offset[p];
    end
    need[0] = need_0;
    next_offset[0] = next_offset_0;
    next_running = {other_next_running[PORTS-1:1], next_running_0};
    next_decided = {other_next_decided[PORTS-1:1], next_decided_0};
    next_request = {other_next_request[PORTS-1:1], next_request_0};
  end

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

  // INPUTS
  // The configuration refuses cycle times from 1 to 16,383 ns. The time unit lowers time valid
  // in the cycle after it decides on a step and moves the core time a cycle later, so in every
  // cycle with time valid, and in the one after it falls, the core time has only added its
  // increment (below 264 ns even when slewed faster). Time below 2^63 ns keeps the 64-bit sums
  // below from wrapping.
  logic [63:0] last_core;
  logic        last_valid;
  logic        clocked = 1'b0;

  always_ff @(posedge clk) begin
    last_core <= core_time;
    clocked <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= time_valid;
    end
  end

  always_comb begin
    assume (admin_list[0].cycle_time == '0 || admin_list[0].cycle_time >= 24'd16384);
    if (!clk) begin
      assume (!core_time[63]);
      if (time_valid || last_valid) begin
        assume (core_time - last_core < 64'd512);
      end
    end
  end

  // The configuration unit refuses administrative writes while the port's swap is armed,
  // and the arm clears only at the take. No proof covers the unit for this, so both stay
  // assumed here.
  list_t last_admin;
  logic  last_armed;
  logic  last_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_admin <= '0;
      last_armed <= 1'b0;
      last_take <= 1'b0;
    end else begin
      last_admin <= admin_list[0];
      last_armed <= swap_armed;
      last_take <= swap_take;
    end
  end

  always_comb begin
    if (!clk && rst_n && last_armed) begin
      assume (admin_list[0] == last_admin);
      assume (swap_armed || last_take);
    end
  end

  // FULL START, BOUND AND RESULT
  // The unit's start, bound and result registers as 64-bit times, loaded as the unit loads them.
  logic        [63:0] start_time;
  logic        [63:0] bound_time;
  logic        [63:0] result_time;
  logic        [63:0] start_time_next;
  logic        [63:0] bound_time_next;
  logic        [63:0] anchor_time;
  logic        [63:0] oper_base;
  logic signed [65:0] start_ahead;   // start time less core time
  logic signed [65:0] early_after;   // result time less the recorded boundary

  assign oper_base = oper_q.base_time;
  assign start_ahead = $signed({2'b00, start_time}) - $signed({2'b00, core_time});
  assign early_after = $signed({2'b00, result_time}) - $signed({2'b00, swap_boundary_0});
  assign anchor_time = (gate_cycle.state == 3'd3) ? bound_time : start_time;

  always_comb begin
    if (gate_cycle.time_rise || gate_cycle.off_decision) begin
      start_time_next = check_value;
    end else if (gate_cycle.apply_now || gate_cycle.move_start) begin
      start_time_next = result_time;
    end else begin
      start_time_next = bound_time;
    end
    if (gate_cycle.wrap_now) begin
      bound_time_next = bound_time + 64'(gate_cycle.cycle_time);
    end else if (gate_cycle.result_term) begin
      bound_time_next = result_time;
    end else begin
      bound_time_next = start_time + 64'(gate_cycle.cycle_time);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_time <= '0;
      bound_time <= '0;
      result_time <= '0;
    end else begin
      if (gate_cycle.start_load) start_time <= start_time_next;
      bound_time <= bound_time_next;
      if (divide_done[0]) begin
        result_time <= divide_use_base ? (gate_cycle.decided ? admin_list[0].base_time : oper_base)
                                       : anchor_time + 64'(divide_delta);
      end
    end
  end

  // REMAINING ASSUMPTIONS
  // The core time passes a waiting start only after the port has waited in APPLY for the
  // shared divider, and this proof does not bound that wait, since the other ports here may
  // keep the divider busy for ever. A restarting port would have to wait more than
  // 2^24 + 8,192 ns to break the first. The second keeps the start in APPLY within the
  // signed 25-bit offset that the shared check counts a divide from.
  always_comb begin
    if (!clk && rst_n && (gate_cycle.state == 3'd2) && gate_cycle.near_seen) begin
      assume (start_ahead >= -66'sd16777216);
    end
    if (!clk && rst_n && (gate_cycle.state == 3'd1)) begin
      assume (start_ahead > -66'sd16777216);
    end
  end

  // INVARIANTS
  // A restart sets the start one decision lead (8,192 ns) ahead, and a disabled port's
  // decision at most DUE_NS (128 ns) further. A running port's start, the bound that it wraps
  // at and the boundary of a swap have been reached.
  always_comb begin
    if (!clk && rst_n) begin
      assert (start_time[25:0] == gate_cycle.start_low);
      assert (bound_time[25:0] == gate_cycle.bound_low);
      assert (result_time[25:0] == gate_cycle.result_start);
      assert (oper_enabled_q == (oper_q.cycle_time != '0));
      if (clocked) begin
        assert (swap_check.restart_time == last_core + 64'(SWAP_LEAD_NS));
      end
      assert (gate_cycle.valid_q == last_valid);
      assert (swap_check.valid_q == last_valid);
      if ((gate_cycle.state != 3'd0) || gate_cycle.decided) begin
        assert (last_valid);
      end
      if (gate_cycle.state == 3'd1) begin
        assert (start_ahead <= 66'sd8192);
      end
      if ((gate_cycle.state == 3'd2) || (gate_cycle.state == 3'd3)) begin
        assert (gate_cycle.cycle_time == oper_q.cycle_time);
      end
      if ((gate_cycle.state == 3'd2) && !gate_cycle.near_seen) begin
        assert (start_time == oper_base);
      end
      if (gate_cycle.state == 3'd3) begin
        assert (start_ahead <= 66'sd0);
        assert (start_ahead >= -66'sd16779264);
        if (gate_cycle.moved) begin
          assert (bound_time == result_time);
        end else begin
          assert (bound_time == start_time + 64'(gate_cycle.cycle_time));
        end
        if (gate_cycle.wrap_q) begin
          assert ($signed({2'b00, bound_time}) <= $signed({2'b00, core_time}));
        end
      end
      if (gate_cycle.state == 3'd4) begin
        assert (start_ahead <= 66'sd0);
      end
      if ((gate_cycle.state == 3'd0) && gate_cycle.decided) begin
        // An early start lies at most 31 ns after the boundary.
        assert (start_ahead <= (gate_cycle.moved ? 66'sd8351 : 66'sd8320));
        assert (start_ahead > -66'sd1024);
        if (gate_cycle.off_reached) begin
          assert (start_ahead <= 66'sd0);
        end
      end
    end
  end

  // DIVIDER ANSWERS
  // The gate cycle proof assumes that the divider answers only a request of the unit while
  // the time stays valid. An answer to a dividend loaded just before the time fell comes in
  // a cycle that clears the result.
  always_comb begin
    if (!clk && rst_n && divide_done[0] && time_valid && gate_cycle.valid_q) begin
      assert (gate_cycle.request_q);
    end
  end

  // DIVIDE PATH
  // A divide of the port, from its slot to the divider's answer, belongs to the request
  // that the unit still holds. Its answer comes a fixed number of cycles after the slot,
  // which is never the port's own slot, so the request ends before it can be sent again.
  always_comb begin
    if (!clk && rst_n) begin
      // unit state
      assert (swap_check.slot <= 4'd9);
      assert (gate_cycle.state <= 3'd4);
      assert (oper_q.cycle_time == '0 || oper_q.cycle_time >= 24'd16384);
      if ((gate_cycle.state == 3'd1) || (gate_cycle.state == 3'd2) || (gate_cycle.state == 3'd3)) begin
        assert (oper_enabled_q);
      end
      assert (!(gate_cycle.request_q && gate_cycle.result_ready));
      if ((gate_cycle.state == 3'd1) || (gate_cycle.state == 3'd2)) begin
        assert (!gate_cycle.decided);
      end
      if (gate_cycle.decided || gate_cycle.decision_armed) begin
        assert (swap_armed);
      end
      if (gate_cycle.decision_armed || gate_cycle.decision_passed) begin
        assert (gate_cycle.state == 3'd3);
        assert (gate_cycle.decision_passed);
      end
      if (gate_cycle.decided && !admin_enabled) begin
        assert (!gate_cycle.request_q && !gate_cycle.result_ready);
      end
      if (gate_cycle.boundary_ready) begin
        assert (gate_cycle.decided && ((gate_cycle.state == 3'd3) || (gate_cycle.state == 3'd4)));
      end
      if (gate_cycle.moved) begin
        assert (gate_cycle.decided && gate_cycle.result_ready && gate_cycle.result_soon);
        assert ((gate_cycle.state == 3'd0) || (gate_cycle.state == 3'd3));
      end
      if (gate_cycle.take_running) begin
        assert (gate_cycle.state == 3'd4);
      end
      if (((gate_cycle.state == 3'd0) && !gate_cycle.decided) || (gate_cycle.state == 3'd2)
          || ((gate_cycle.state == 3'd3) && !(gate_cycle.decided && gate_cycle.boundary_ready))) begin
        assert (!gate_cycle.request_q && !gate_cycle.result_ready);
      end
      // divider stages against the slot
      if (divide_load) begin
        assert (32'(swap_check.slot) == (32'(divide_port) + 32'd2) % 32'd10);
      end
      if (start_divider.early) begin
        assert (32'(swap_check.slot) == (32'(start_divider.port) + 32'd3) % 32'd10);
      end
      if (start_divider.busy) begin
        assert (32'(swap_check.slot) == (32'(start_divider.port) + 32'd3 + 32'(start_divider.step)) % 32'd10);
      end
      // request held through the divide
      if ((swap_check.op == OP_DIVIDE) && (swap_check.slot == 4'd0) && time_valid) begin
        assert (gate_cycle.request_q);
      end
      if ((swap_check.op_q == OP_DIVIDE) && (swap_check.port_q == 4'd0)) begin
        assert (gate_cycle.request_q || !time_valid);
      end
      if (divide_load && (divide_port == 4'd0)) begin
        assert (gate_cycle.request_q);
      end
      if (start_divider.early && (start_divider.port == 4'd0)) begin
        assert (gate_cycle.request_q);
      end
      if (start_divider.busy && (start_divider.port == 4'd0)) begin
        assert (gate_cycle.request_q);
      end
    end
  end

  // RESULT IN HAND
  // A kept result lies at or after the start or bound that its divide counted from, which the
  // unit holds until the result is used. A result from the divider's remainder is less than a
  // cycle time after it. A base time result is the base time of the list that the port will
  // run, and keeps the check's flags of the same dividend, so near and soon still bound its
  // distance from that point.
  logic signed [65:0] result_after;  // result time less the unit's start or bound

  assign result_after = $signed({2'b00, result_time}) - $signed({2'b00, anchor_time});

  always_comb begin
    if (!clk && rst_n && gate_cycle.result_ready) begin
      assert (result_after >= 66'sd0);
      if (gate_cycle.result_base) begin
        assert (result_time == (gate_cycle.decided ? admin_list[0].base_time : oper_base));
        assert (gate_cycle.result_soon == gate_cycle.divide_soon);
        if (gate_cycle.divide_near) begin
          assert (result_after <= 66'sd16777216);
        end
        if (gate_cycle.divide_soon) begin
          assert (result_after <= 66'sd31);
        end
      end else begin
        assert (result_after < 66'sd16777216);
        if (gate_cycle.result_soon) begin
          assert (result_after <= 66'sd31);
        end
      end
    end
  end

  // EARLY START
  // The gate cycle proof assumes this of the shared check and the divider: a result marked
  // soon lies 0 to 31 ns after the boundary that the swap recorded, in a running port's
  // bound and in a disabled port's start.
  always_comb begin
    if (!clk && rst_n && gate_cycle.decided && gate_cycle.result_ready && gate_cycle.result_soon) begin
      assert (early_after >= 66'sd0 && early_after <= 66'sd31);
    end
    if (!clk && rst_n && gate_cycle.decided && ((gate_cycle.state == 3'd3) || (gate_cycle.state == 3'd0))) begin
      assert (swap_boundary_0 == ((gate_cycle.state == 3'd3) ? start_time + 64'(gate_cycle.cycle_time) : start_time)
              || ((gate_cycle.state == 3'd0) && gate_cycle.moved) || ((gate_cycle.state == 3'd3) && !gate_cycle.boundary_ready));
    end
  end

  // START BOUND
  // In full time the start is at most 2^24 + 8,192 ns ahead while the port waits with
  // near_seen set. With the remaining assumption this gives the bound of the gate cycle proof.
  logic [25:0] to_start;

  assign to_start = gate_cycle.start_low - core_time[25:0];

  always_comb begin
    if (!clk && rst_n && (gate_cycle.state == 3'd2) && gate_cycle.near_seen) begin
      assert (start_ahead <= 66'sd16785408);
      assert (to_start <= 26'((1 << 24) + 8192) || to_start >= 26'(3 << 24));
    end
  end

endmodule
