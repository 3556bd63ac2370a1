// Gate cycle of one port: offset, wrap, decision point and swap state.
module tas_gate_cycle
  import tas_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // TIME
  input  logic [25:0] core_low,
  input  logic        time_valid,

  // LISTS
  input  logic [23:0] oper_cycle,
  input  logic        oper_enabled,  // operating cycle time not zero
  input  logic [23:0] admin_cycle,
  input  logic        admin_enabled, // administrative cycle time not zero
  input  logic [25:0] base_low,      // operating base time, low bits
  input  logic [25:0] admin_base_low,
  input  logic        swap_armed,
  input  logic        arm_late,      // lateness judged at the arm

  // SHARED CHECK
  output logic [2:0]  need,
  input  logic        check_valid,
  input  logic [2:0]  check_op,
  input  logic        change_not_after,
  input  logic        change_in_cycle,
  input  logic        change_due,
  input  logic        start_near,
  input  logic        start_soon,
  input  logic [63:0] value,

  // DIVIDER
  output logic        next_request,  // divide request after the coming edge
  input  logic        divide_done,
  input  logic        divide_use_base,
  input  logic [23:0] divide_delta,

  // TABLE AND WALKER
  output logic [24:0] offset,
  output logic [24:0] next_offset,   // offset of the next cycle
  output logic        tag,
  output logic        running,
  output logic        wrap,
  output logic        next_tag,
  output logic        next_running,  // without the next cycle's time valid term
  output logic        next_wrap,     // without the next cycle's time valid term
  output logic        restart,
  output logic        flush,
  output logic        stage_next,
  output logic        next_decided,  // decided after the coming edge
  output logic        next_take,     // swap take after the coming edge
  output logic        walk_hold,

  // CONFIGURATION
  output logic        swap_take,
  output logic [63:0] swap_boundary,
  output logic        swap_decided,
  output logic        swap_late
);

  typedef enum logic [2:0] {
    OFF,
    APPLY,
    PENDING,
    RUNNING,
    TAKE
  } state_t;

  state_t      state;
  logic [25:0] start_low;         // cycle start, low bits
  logic [25:0] bound_low;         // start plus cycle time, low bits
  logic        wrap_q;
  logic        valid_q;
  logic        decision_passed;
  logic        decision_armed;
  logic        decision_checked;
  logic        decided;
  logic        boundary_ready;
  logic        result_ready;
  logic        request_q;
  logic        start_moved;       // offset not yet from the new start
  logic        result_base;
  logic [25:0] result_start;      // first start of the list, low bits
  logic        result_soon;       // first start less than 32 ns after the boundary
  logic        divide_near;
  logic        divide_soon;
  logic        near_seen;
  logic        far;               // core time over 512 ns before the bound or boundary
  logic        moved;             // bound or start at the new list's first start
  logic        early_wrap;        // wrap or boundary reached against that start
  logic        take_running;

  logic        time_rise;
  logic        wrap_now;

  assign time_rise = time_valid && !valid_q;
  assign wrap_now = (state == RUNNING) && wrap_q;

  // SHARED CHECK RESULTS
  logic decide_result;
  logic boundary_result;
  logic off_result;
  logic near_result;
  logic off_decision;
  logic apply_now;

  assign decide_result = check_valid && (check_op == OP_DECIDE_RUNNING);
  assign boundary_result = check_valid && (check_op == OP_BOUNDARY);
  assign off_result = check_valid && (check_op == OP_DECIDE_OFF);
  assign near_result = check_valid && (check_op == OP_NEAR);
  assign off_decision = (state == OFF) && !decided && !oper_enabled && swap_armed && off_result && change_due;
  assign apply_now = (state == APPLY) && oper_enabled && result_ready;

  // OFFSET
  logic        start_load;
  logic [25:0] start_next;
  logic        start_clk;
  logic [25:0] diff_start;
  logic [25:0] diff_bound;
  logic [25:0] offset_next;
  logic [25:0] sum_low;
  logic        start_reached;
  logic        decision_reached;    // offset at least cycle time less the lead
  logic        off_reached;         // boundary of a disabled port reached in the last cycle
  logic [25:0] far_diff;

  assign diff_start = core_low - start_low;
  assign diff_bound = core_low - bound_low;
  assign far_diff = ((state == RUNNING) && !wrap_now) ? diff_bound : diff_start;
  assign offset_next = wrap_now ? diff_bound : diff_start;
  assign start_reached = !diff_start[25];

  // EARLY START
  // A swap whose new list starts less than 32 ns after the boundary moves the running
  // port's bound, or the disabled port's start, to that first start once the divider's
  // result is in. The wrap at that start then takes the swap and opens the new list's
  // windows at once, as at any other cycle start. The move begins only while the core
  // time is over 512 ns before the boundary, so the wrap is never judged against one
  // bound and taken against the other, and a new result ends it.
  logic move_ok;
  logic hold_move;
  logic move_start;
  logic moved_next;

  assign move_ok = decided && result_ready && result_soon && !divide_done && (moved || far);
  assign hold_move = (state == RUNNING) && !wrap_q && move_ok;
  assign move_start = (state == OFF) && !off_reached && move_ok && !moved;
  assign moved_next = time_valid && !time_rise && (hold_move || ((state == OFF) && !off_reached && move_ok));

  // LOCAL CYCLE TIME
  // The adder reads a copy beside this unit. It takes the administrative cycle time from
  // the edge into a swap's take, so that a list that starts at the take forms its bound
  // in the take cycle.
  logic [23:0] cycle_time;
  logic        take_cycle;

  assign take_cycle = next_take || (state == TAKE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_time <= '0;
    end else begin
      cycle_time <= take_cycle ? admin_cycle : oper_cycle;
    end
  end

  // The bound moves on at a wrap, takes the new list's first start when a list starts or
  // an early start is moved in, and is the start plus cycle time otherwise. Both sums and
  // the result are formed, and the wrap and result terms choose one through an AND-OR, so
  // that the late state terms do not steer an adder. The terms never hold together,
  // because each needs its own state or wrap_q.
  logic [25:0] bound_step;          // bound plus cycle time
  logic [25:0] start_step;          // start plus cycle time
  logic        result_term;

  assign bound_step = bound_low + {2'b00, cycle_time};
  assign start_step = start_low + {2'b00, cycle_time};
  assign result_term = apply_now || hold_move;
  assign sum_low = ({26{wrap_now}} & bound_step)
                 | ({26{result_term}} & result_start)
                 | ({26{!wrap_now && !result_term}} & start_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      wrap_q <= 1'b0;
      start_moved <= 1'b0;
      decision_reached <= 1'b0;
      off_reached <= 1'b0;
      far <= 1'b0;
      bound_low <= '0;
    end else begin
      offset <= offset_next[24:0];
      wrap_q <= (state == RUNNING) && !wrap_now && !diff_bound[25];
      // Registered like the offset, from the bound of the same cycle.
      decision_reached <= (state == RUNNING) && !wrap_now && ($signed(diff_bound) >= -$signed(26'(SWAP_LEAD_NS)));
      // A disabled port takes its boundary one cycle after reaching it, so that the walker and
      // the table see a registered wrap. No window of the port is open at that point.
      off_reached <= (state == OFF) && decided && start_reached;
      far <= $signed(far_diff) < -$signed(26'd512);
      bound_low <= sum_low;
      start_moved <= start_load && !wrap_now;
    end
  end

  // START REGISTER

  always_comb begin
    start_load = 1'b1;
    start_next = bound_low;
    if (!time_valid) begin
      start_load = 1'b0;
    end else if (time_rise) begin
      start_load = oper_enabled;
      start_next = value[25:0];
    end else if (off_decision) begin
      start_next = value[25:0];
    end else if (apply_now || move_start) begin
      start_next = result_start;
    end else begin
      start_load = wrap_now;
    end
  end

  tas_clock_gate start_gate (
    .clk       (clk),
    .enable    (start_load),
    .test_en   (test_mode),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_low <= '0;
    end else begin
      start_low <= start_next;
    end
  end

  // BOUNDARY REGISTER
  // The full 64-bit time is kept only for the swap record. It loads from the shared
  // check, which finds it in the port's slot. Every load needs a check result of the port,
  // so the clock gate opens on the check's valid register and the load term selects the
  // input. This keeps the state terms away from the gate's enable, which is checked
  // against the gate's earlier clock. In test mode the gate is open, and the register
  // loads at every edge.
  logic boundary_load;
  logic boundary_clk;

  assign boundary_load = time_valid && !time_rise
                      && (off_decision || ((state == RUNNING) && decided && !boundary_ready && boundary_result));

  tas_clock_gate boundary_gate (
    .clk       (clk),
    .enable    (check_valid),
    .test_en   (test_mode),
    .gated_clk (boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_boundary <= '0;
    end else if (boundary_load || test_mode) begin
      swap_boundary <= value;
    end
  end

  // DIVIDER RESULT
  // The result is kept as the first start itself. A running port counts from its bound,
  // any other from its start, and a swap takes the administrative base time.
  // Both sums are formed and the state chooses between them through an AND-OR, so that
  // synthesis does not share the adder and steer its input with the state.
  logic        result_clk;
  logic        result_bound;
  logic [25:0] bound_delta;
  logic [25:0] start_delta;
  logic [25:0] result_base_low;
  logic [25:0] result_next;

  assign result_bound = (state == RUNNING);
  assign bound_delta = bound_low + {2'b00, divide_delta};
  assign start_delta = start_low + {2'b00, divide_delta};
  assign result_base_low = decided ? admin_base_low : base_low;
  assign result_next = ({26{divide_use_base}} & result_base_low)
                     | ({26{!divide_use_base && result_bound}} & bound_delta)
                     | ({26{!divide_use_base && !result_bound}} & start_delta);

  tas_clock_gate result_gate (
    .clk       (clk),
    .enable    (divide_done),
    .test_en   (test_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_base <= 1'b0;
      result_start <= '0;
      result_soon <= 1'b0;
    end else begin
      result_base <= divide_use_base;
      result_start <= result_next;
      result_soon <= divide_use_base ? divide_soon : (divide_delta[23:5] == '0);
    end
  end

  // The shared check reports the dividend's flags with the divide. A base time at most
  // 2^24 ns after the boundary needs no near check, and one less than 32 ns after it is
  // an early start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_near <= 1'b0;
      divide_soon <= 1'b0;
    end else if (check_valid && (check_op == OP_DIVIDE)) begin
      divide_near <= start_near;
      divide_soon <= start_soon;
    end
  end

  // CYCLE AND SWAP CONTROL
  // A list's first start, also after a restart, is not a boundary, so a swap decided in the
  // first cycle takes the lateness judged at its arm instead of the change time against the start.
  logic late_q;
  logic first_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      tag <= 1'b0;
      valid_q <= 1'b0;
      decision_passed <= 1'b0;
      decision_armed <= 1'b0;
      decision_checked <= 1'b0;
      decided <= 1'b0;
      boundary_ready <= 1'b0;
      request_q <= 1'b0;
      result_ready <= 1'b0;
      near_seen <= 1'b0;
      late_q <= 1'b0;
      first_cycle <= 1'b1;
      moved <= 1'b0;
      early_wrap <= 1'b0;
      take_running <= 1'b0;
    end else begin
      valid_q <= time_valid;
      late_q <= 1'b0;
      moved <= moved_next;
      early_wrap <= moved;
      take_running <= next_take && early_wrap && admin_enabled;

      if (!time_valid || (state != RUNNING)) begin
        first_cycle <= 1'b1;
      end else if (wrap_q) begin
        first_cycle <= decided;
      end

      if (divide_done) begin
        request_q <= 1'b0;
        result_ready <= 1'b1;
      end

      if (!time_valid) begin
        state <= OFF;
        decided <= 1'b0;
        boundary_ready <= 1'b0;
        request_q <= 1'b0;
        result_ready <= 1'b0;
        decision_passed <= 1'b0;
        decision_armed <= 1'b0;
        decision_checked <= 1'b0;
        near_seen <= 1'b0;
      end else if (time_rise) begin
        decided <= 1'b0;
        boundary_ready <= 1'b0;
        result_ready <= 1'b0;
        decision_passed <= 1'b0;
        decision_armed <= 1'b0;
        decision_checked <= 1'b0;
        if (oper_enabled) begin
          state <= APPLY;
          request_q <= 1'b1;
        end else begin
          state <= OFF;
        end
      end else begin
        case (state)
          OFF: begin
            if (decided) begin
              if (off_reached) begin
                tag <= !tag;
                state <= TAKE;
              end
            end else if (off_decision) begin
              decided <= 1'b1;
              late_q <= arm_late;
              request_q <= admin_enabled;
            end
          end

          APPLY: begin
            if (!oper_enabled) begin
              state <= OFF;
            end else if (result_ready) begin
              near_seen <= !result_base || divide_near;
              result_ready <= 1'b0;
              state <= PENDING;
            end
          end

          PENDING: begin
            if (near_result && start_near) begin
              near_seen <= 1'b1;
            end
            if (near_seen && start_reached) begin
              state <= RUNNING;
            end
          end

          RUNNING: begin
            if (wrap_q) begin
              tag <= !tag;
              decision_passed <= 1'b0;
              decision_armed <= 1'b0;
              decision_checked <= 1'b0;
              if (decided) begin
                state <= TAKE;
              end
            end else begin
              if (!decision_passed && decision_reached) begin
                decision_passed <= 1'b1;
                decision_armed <= swap_armed;
              end
              if (decision_passed && decision_armed && !decision_checked && decide_result) begin
                decision_checked <= 1'b1;
                if (change_in_cycle) begin
                  decided <= 1'b1;
                  late_q <= first_cycle ? arm_late : change_not_after;
                end
              end
              if (decided && !boundary_ready && boundary_result) begin
                boundary_ready <= 1'b1;
                request_q <= admin_enabled;
              end
            end
          end

          // An early start goes on running from the take, and any other list waits for its start.
          default: begin
            decided <= 1'b0;
            boundary_ready <= 1'b0;
            if (!admin_enabled) begin
              state <= OFF;
            end else if (take_running) begin
              result_ready <= 1'b0;
              state <= RUNNING;
            end else begin
              state <= APPLY;
            end
          end
        endcase
      end
    end
  end

  // SHARED CHECK REQUEST
  always_comb begin
    need = OP_NONE;
    if (time_valid && valid_q) begin
      if ((state == RUNNING) && decision_passed && decision_armed && !decision_checked) begin
        need = OP_DECIDE_RUNNING;
      end else if ((state == RUNNING) && decided && !boundary_ready) begin
        need = OP_BOUNDARY;
      end else if ((state == OFF) && !decided && !oper_enabled && swap_armed) begin
        need = OP_DECIDE_OFF;
      end else if ((state == PENDING) && !near_seen) begin
        need = OP_NEAR;
      end
    end
  end

  // OUTPUTS
  assign next_offset = offset_next[24:0];
  assign running = ((state == RUNNING) || take_running) && time_valid;
  assign wrap = time_valid && !time_rise && (wrap_now || ((state == OFF) && decided && off_reached));
  assign restart = time_rise && oper_enabled;
  assign flush = !time_valid;
  assign stage_next = ((state == RUNNING) && decision_passed && (!decision_armed || decision_checked) && !(decided && !admin_enabled))
                   || ((state == OFF) && decided && admin_enabled);
  assign walk_hold = (state == TAKE) || ((state == OFF) && !decided) || !time_valid;

  // NEXT CYCLE FOR THE WALKER
  // The walker registers its stage 4 port's state a cycle ahead. Running and wrap of the
  // next cycle also need that cycle's time valid, which the walker adds, and the term of
  // the cycle before is in the expressions below.
  assign next_tag = tag ^ wrap;
  assign next_running = time_valid && !time_rise
                     && (((state == PENDING) && near_seen && start_reached)
                      || ((state == RUNNING) && !(wrap_q && decided))
                      || (take_running && admin_enabled)
                      || (next_take && early_wrap && admin_enabled));
  assign next_wrap = time_valid && !time_rise
                  && (((state == RUNNING) && !wrap_q && !diff_bound[25]) || ((state == OFF) && decided && start_reached && !off_reached));

  // TERMS FOR THE COMING EDGE
  // The walker registers its list select from these, and the shared check the terms of its
  // coming slot, so they follow the control above for the coming edge exactly. The divide
  // request waits while the offset is not yet from a start loaded at the edge before,
  // because the shared check forms the start from the offset. It also waits in TAKE,
  // because the shared check would register the old list's base and cycle time there.
  logic request_next;

  always_comb begin
    request_next = divide_done ? 1'b0 : request_q;
    if (!time_valid) begin
      request_next = 1'b0;
    end else if (time_rise) begin
      if (oper_enabled) begin
        request_next = 1'b1;
      end
    end else if (off_decision) begin
      request_next = admin_enabled;
    end else if ((state == RUNNING) && !wrap_q && decided && !boundary_ready && boundary_result) begin
      request_next = admin_enabled;
    end
  end

  assign next_request = request_next && !(start_load && !wrap_now) && (state != TAKE);
  assign next_take = time_valid && !time_rise && decided
                  && (((state == OFF) && off_reached) || ((state == RUNNING) && wrap_q));
  assign next_decided = time_valid && !time_rise
                     && (((state == OFF) && (decided || off_decision))
                      || (((state == APPLY) || (state == PENDING)) && decided)
                      || ((state == RUNNING) && (decided || (!wrap_q && decision_passed && decision_armed
                                                             && !decision_checked && decide_result && change_in_cycle))));

  assign swap_take = (state == TAKE);
  assign swap_decided = decided;
  assign swap_late = late_q;

endmodule
