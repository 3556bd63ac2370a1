// Wrap of one gate cycle unit, as the walker relies on it.
module gate_cycle_wrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [25:0] core_low,
  input  logic        time_valid,
  input  logic [23:0] admin_cycle,
  input  logic [25:0] base_low,
  input  logic [25:0] admin_base_low,
  input  logic        swap_armed,
  input  logic        arm_late,
  input  logic        check_valid,
  input  logic [2:0]  check_op,
  input  logic        change_not_after,
  input  logic        change_in_cycle,
  input  logic        change_due,
  input  logic        start_near,
  input  logic        start_soon,
  input  logic [63:0] value,
  input  logic        divide_done,
  input  logic        divide_use_base,
  input  logic [23:0] divide_delta
);

  clock_toggle toggle (.clk);

  logic [23:0] oper_cycle;
  logic        oper_enabled;
  logic        admin_enabled;
  logic [2:0]  need;
  logic        next_request;
  logic [24:0] offset;
  logic [24:0] next_offset;
  logic        tag;
  logic        running;
  logic        wrap;
  logic        next_tag;
  logic        next_running;
  logic        next_wrap;
  logic        restart;
  logic        flush;
  logic        stage_next;
  logic        next_decided;
  logic        next_take;
  logic        walk_hold;
  logic        swap_take;
  logic [63:0] swap_boundary;
  logic        swap_decided;
  logic        swap_late;

  tas_gate_cycle gate_cycle (.test_mode(1'b0), .*);

  // OPERATING CYCLE TIME
  // Loaded from the administrative one at a swap, with its flag, as the configuration unit does.
  assign admin_enabled = (admin_cycle != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oper_cycle <= '0;
      oper_enabled <= 1'b0;
    end else if (swap_take) begin
      oper_cycle <= admin_cycle;
      oper_enabled <= admin_enabled;
    end
  end

  // LAST CYCLE
  logic        last_valid;
  logic [25:0] last_core;
  logic [23:0] last_oper_cycle;
  logic        last_swap_take;
  logic        last_restart;
  logic        last_flush;
  logic        last_wrap;
  logic [23:0] last_admin_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_core <= '0;
      last_oper_cycle <= '0;
      last_swap_take <= 1'b0;
      last_restart <= 1'b0;
      last_flush <= 1'b0;
      last_wrap <= 1'b0;
      last_admin_cycle <= '0;
    end else begin
      last_valid <= time_valid;
      last_core <= core_low;
      last_oper_cycle <= oper_cycle;
      last_swap_take <= swap_take;
      last_restart <= restart;
      last_flush <= flush;
      last_wrap <= wrap;
      last_admin_cycle <= admin_cycle;
    end
  end

  // INPUTS
  // The configuration refuses cycle times from 1 to 16,383 ns. While the time stays valid the
  // core time only adds its increment, which is below 264 ns even when slewed faster.
  logic [25:0] time_step;

  assign time_step = core_low - last_core;

  // A port waits for its start only once the shared check has found it at most 2^24 ns
  // ahead of the core time, so the start is never reached from the far side of the 26-bit
  // range.
  logic [25:0] to_start;

  assign to_start = gate_cycle.start_low - core_low;

  // An early start lies less than 32 ns after the boundary, the bound of a running port
  // or the boundary recorded by a disabled one.
  logic [25:0] boundary_low;
  logic [25:0] early_after;

  assign boundary_low = (gate_cycle.state == 3'd0) ? gate_cycle.swap_boundary[25:0]
                                                   : gate_cycle.start_low + {2'b00, gate_cycle.cycle_time};
  assign early_after = gate_cycle.result_start - boundary_low;

  always_comb begin
    assume (admin_cycle == '0 || admin_cycle >= 24'd16384);
    if (!clk && (gate_cycle.state == 3'd2) && gate_cycle.near_seen) begin
      // A restart sets near_seen with the start up to a cycle time past core time plus 8,192 ns.
      assume (to_start <= 26'((1 << 24) + 8192) || to_start >= 26'(3 << 24));
    end
    // The configuration unit refuses administrative writes while a swap is armed, and the
    // arm clears only at the take, so the administrative cycle time holds into the take.
    if (!clk && rst_n && (gate_cycle.state == 3'd4)) begin
      assume (admin_cycle == last_admin_cycle);
    end
    // A disabled port's boundary lies at most 8,320 ns ahead when it decides, and its
    // early start at most 31 ns later. Once reached, it is taken within two steps.
    if (!clk && rst_n && (gate_cycle.state == 3'd0) && gate_cycle.decided && time_valid) begin
      assume (to_start <= 26'd8351 || -to_start < 26'd1024);
    end
    // The divider answers only a request of the unit while the time stays valid.
    if (!clk && divide_done && time_valid && gate_cycle.valid_q) begin
      assume (gate_cycle.request_q);
    end
    if (!clk && gate_cycle.decided && gate_cycle.result_ready && gate_cycle.result_soon
        && ((gate_cycle.state == 3'd0) || (gate_cycle.state == 3'd3))) begin
      assume (early_after < 26'd32);
    end
    if (!clk && last_valid && time_valid) begin
      assume (time_step < 26'd512);
    end
  end

  // INVARIANTS
  // Proved with the guarantee. A disabled port with valid time has no operating cycle time,
  // and a running port keeps its bound one cycle time after its start and its offset below
  // 2^24 ns plus a few steps.
  always_comb begin
    if (!clk && rst_n) begin
      assert (oper_cycle == '0 || oper_cycle >= 24'd16384);
      assert (oper_enabled == (oper_cycle != '0));
      if ((gate_cycle.state == 3'd0) && gate_cycle.valid_q) begin
        assert (oper_cycle == '0);
      end
      if ((gate_cycle.state == 3'd2) || (gate_cycle.state == 3'd3)) begin
        assert (gate_cycle.cycle_time == oper_cycle);
        assert (oper_cycle != '0);
      end
      // A moved bound or start belongs to a decided swap with its early result, and a take
      // goes on running only from such a bound.
      if (gate_cycle.moved) begin
        assert (gate_cycle.decided && gate_cycle.result_ready && gate_cycle.result_soon);
        assert ((gate_cycle.state == 3'd0) || (gate_cycle.state == 3'd3));
      end
      if (gate_cycle.take_running) begin
        assert (gate_cycle.state == 3'd4);
      end
      if (gate_cycle.state == 3'd3) begin
        if (gate_cycle.moved) begin
          assert (gate_cycle.bound_low == gate_cycle.result_start);
        end else begin
          assert (gate_cycle.bound_low == gate_cycle.start_low + {2'b00, gate_cycle.cycle_time});
        end
        if (time_valid) begin
          assert (gate_cycle.diff_start <= 26'(16779264));
        end
      end
    end
  end

  // GUARANTEE
  always_comb begin
    if (!clk && rst_n && wrap) begin
      assert (!last_swap_take && !last_restart && !last_flush && !last_wrap && !flush);
      assert (running ? (offset >= {1'b0, last_oper_cycle}) : (last_oper_cycle == '0));
    end
  end

endmodule
