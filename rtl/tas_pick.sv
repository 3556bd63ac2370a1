// Eligibility, choice among a port's heads, grant and hold registers.
module tas_pick
  import tas_pkg::*;
#(
  parameter int ENTRIES = 3,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // GRANT PINS
  output logic [PORTS-1:0]   gnt_valid,
  input  logic [PORTS-1:0]   gnt_ready,
  input  logic [PORTS-1:0]   gnt_pready,
  output logic [119:0]       gnt_stream,
  output logic [PORTS-1:0]   gnt_express,
  output logic [PORTS-1:0]   gnt_hold,

  // CHECKED REPLY
  input  logic               check_turn,
  input  logic [3:0]         check_port,
  input  logic [ENTRY_W-1:0] check_entry,
  input  logic [1:0]         check_generation,
  input  logic               check_empty,
  input  logic               check_preempt,
  input  logic               check_long,
  input  logic [22:0]        check_full,
  input  logic [13:0]        check_length,

  // PORT STATE
  input  port_param_t        param [PORTS],
  input  logic [PORTS-1:0]   oper_enabled,
  input  logic [24:0]        next_offset [PORTS],
  input  logic [PORTS-1:0]   running,
  input  logic [PORTS-1:0]   pending_express_held,   // at the next edge, unless the port's grant is taken
  input  logic [11:0]        pending_express_stream [PORTS],
  input  logic [PORTS-1:0]   pending_preempt_held,
  input  logic [11:0]        pending_preempt_stream [PORTS],

  // NEXT TURN
  input  logic [3:0]         request_port,    // port of the request register, four cycles ahead of the lookahead port
  input  logic [3:0]         lookahead_port,
  input  logic               tag_turn,
  input  logic               tag_reply,
  input  logic [ENTRY_W-1:0] tag_entry,
  input  logic [1:0]         tag_generation,

  // TABLE VIEW OF THE NEXT TURN
  input  logic [PORTS-1:0]   turn_select,
  input  logic [ENTRIES-1:0] turn_valid,
  input  logic [ENTRIES-1:0] turn_moved,
  input  logic [ENTRIES-1:0] turn_cached,
  input  logic [23:0]        late_staged_close [ENTRIES],
  input  logic [ENTRIES-1:0] early_empty,
  input  logic [ENTRIES-1:0] early_preempt,
  input  logic [ENTRIES-1:0] early_long,
  input  logic [22:0]        early_full [ENTRIES],
  input  logic [ENTRIES-1:0] early_load,
  input  logic [11:0]        early_window_stream [ENTRIES],
  input  logic [2:0]         early_window_prio [ENTRIES],
  input  logic [23:0]        early_window_open [ENTRIES],
  input  logic [23:0]        early_window_close [ENTRIES],
  input  logic [1:0]         early_window_generation [ENTRIES],
  input  logic [11:0]        early_staged_stream [ENTRIES],
  input  logic [2:0]         early_staged_prio [ENTRIES],
  input  logic [23:0]        early_staged_open [ENTRIES],
  input  logic [23:0]        early_staged_close [ENTRIES],

  // TABLE IN THE PICK CYCLE
  output logic [PORTS-1:0]   check_select,
  input  logic [ENTRIES-1:0] check_live,

  // HEAD WRITE
  output logic               head_write,
  output logic [3:0]         head_port,
  output logic [ENTRY_W-1:0] head_entry,
  output logic [1:0]         head_generation,
  output logic               head_empty,
  output logic               head_preempt,
  output logic               head_long,
  output logic [22:0]        head_full,
  output logic [13:0]        head_length,

  // TAKEN GRANT
  output logic               take_valid,
  output logic [3:0]         take_port,
  output logic [11:0]        take_stream,
  output logic               take_express,
  output logic [ENTRIES-1:0] take_mask,
  output logic [ENTRIES-1:0] take_entry,
  input  logic [13:0]        take_length       // of the taken entry's head
);

  // READY REGISTERS
  logic [PORTS-1:0] ready_q;
  logic [PORTS-1:0] pready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      pready_q <= '0;
    end else begin
      ready_q <= gnt_ready;
      pready_q <= gnt_pready;
    end
  end

  // HOLD STATE
  logic [PORTS-1:0] on_wire;        // a preemptable frame of this port may be on the wire
  logic [PORTS-1:0] on_wire_next;
  logic [PORTS-1:0] close_hold;
  logic [PORTS-1:0] express_wait;
  logic [PORTS-1:0] room;           // the frame had room for its whole time in its window
  logic [PORTS-1:0] express_on_wire;        // an express frame of this port may be on the wire
  logic [PORTS-1:0] express_on_wire_next;
  logic [PORTS-1:0] express_taken_last;     // its take was in the last cycle
  logic [25:0]      hold_point [PORTS];    // signed offset at which the close hold rises
  logic [13:0]      suspended_length [PORTS];
  logic [PORTS-1:0] close_hold_next;
  logic             take_turn_port;     // the take of this cycle is on the next turn's port

  // PORT TERMS OF THE NEXT TURN
  // Selected with the lookahead port. Configuration forms the sums with the unpreemptible
  // time and the long frame count for every port, so they are only selected here.
  logic [15:0] turn_lead;
  logic [18:0] turn_lead_unpreemptible;
  logic [18:0] turn_hold_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_lead <= '0;
      turn_lead_unpreemptible <= '0;
      turn_hold_advance <= '0;
    end else begin
      turn_lead <= param[lookahead_port].lead;
      turn_lead_unpreemptible <= param[lookahead_port].lead_unpreemptible;
      turn_hold_advance <= param[lookahead_port].hold_advance;
    end
  end

  // LONG FRAME COUNT
  // A long preemptable frame counts its unpreemptible time only while the offset is before
  // its window's hold point, and its whole time from there on. Both rules together are one
  // count, the lesser of the whole time and the larger of the unpreemptible time and the
  // hold advance plus one less the lead.
  logic [18:0] lookahead_hold_advance;
  logic [15:0] lookahead_lead;
  logic [18:0] lookahead_lead_unpreemptible;
  logic [18:0] lookahead_long_count;
  logic [19:0] lookahead_long_lead;
  logic [19:0] lookahead_long_wire;
  logic [19:0] turn_long_lead;

  assign lookahead_hold_advance = param[lookahead_port].hold_advance;
  assign lookahead_lead = param[lookahead_port].lead;
  assign lookahead_lead_unpreemptible = param[lookahead_port].lead_unpreemptible;
  assign lookahead_long_count = param[lookahead_port].long_count;
  assign lookahead_long_lead = param[lookahead_port].long_lead;
  assign lookahead_long_wire = param[lookahead_port].long_wire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_long_lead <= '0;
    end else begin
      turn_long_lead <= lookahead_long_lead;
    end
  end

  // SUSPENDED FRAME
  // The whole time of the port's frame on the wire with the lead. A held frame is released
  // into an open window where the offset is at most its close less the lesser of this time
  // and the hold advance plus one, that is before the window's hold point or with room for
  // the whole frame. The product needs a cycle from registers, so the port's terms are
  // selected two cycles ahead, with the port from the request register four cycles ahead of
  // the lookahead cycle. The suspended length changes only at its port's take, two cycles
  // after that port's pick and at least eight before its next selection. Where the rate,
  // overhead or lead has changed since the selection, the time is unknown, so that turn
  // releases only before the hold point and gives no room. So does a turn while an express
  // frame of the port may be on the wire, since that frame delays the rest of the held one.
  logic [3:0]  request_port_last;
  logic [3:0]  far_port;
  logic [13:0] far_length;
  logic [7:0]  far_rate;
  logic [15:0] far_overhead_time;
  logic [15:0] far_lead;
  logic [22:0] lookahead_whole;
  logic [7:0]  whole_rate;              // terms of lookahead_whole
  logic [15:0] whole_overhead_time;
  logic [15:0] whole_lead;
  logic        whole_stale;
  logic [22:0] turn_whole;
  logic [22:0] turn_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_port_last <= '0;
      far_port <= '0;
      far_length <= '0;
      far_rate <= '0;
      far_overhead_time <= '0;
      far_lead <= '0;
      lookahead_whole <= '0;
      whole_rate <= '0;
      whole_overhead_time <= '0;
      whole_lead <= '0;
    end else begin
      request_port_last <= request_port;
      far_port <= request_port_last;
      far_length <= suspended_length[far_port];
      far_rate <= param[far_port].rate;
      far_overhead_time <= param[far_port].overhead_time;
      far_lead <= param[far_port].lead;
      lookahead_whole <= ({9'd0, far_length} * {15'd0, far_rate}) + {7'd0, far_overhead_time} + {7'd0, far_lead};
      whole_rate <= far_rate;
      whole_overhead_time <= far_overhead_time;
      whole_lead <= far_lead;
    end
  end

  assign whole_stale = (whole_rate != param[lookahead_port].rate) || (whole_overhead_time != param[lookahead_port].overhead_time)
                    || (whole_lead != lookahead_lead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_whole <= '0;
      turn_release <= '0;
    end else begin
      if (whole_stale) begin
        turn_whole <= '1;
      end else begin
        turn_whole <= lookahead_whole;
      end
      if (!whole_stale && !express_on_wire[lookahead_port] && (lookahead_whole <= {4'd0, lookahead_hold_advance})) begin
        turn_release <= lookahead_whole;
      end else begin
        turn_release <= {4'd0, lookahead_hold_advance} + 23'd1;
      end
    end
  end

  // The fetch unit loads a port's pending stream from the take at the edge it is taken, and
  // every one of them at every edge in test mode, so a take on the lookahead port is passed on.
  logic        lookahead_take;
  logic [11:0] lookahead_express_stream;
  logic [11:0] lookahead_preempt_stream;
  logic [11:0] turn_express_stream;
  logic [11:0] turn_preempt_stream;

  always_comb begin
    lookahead_take = 1'b0;
    lookahead_express_stream = '0;
    lookahead_preempt_stream = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (lookahead_port == p[3:0]) begin
        lookahead_take = test_mode || (take_valid && (take_port == p[3:0]));
        lookahead_express_stream = pending_express_stream[p];
        lookahead_preempt_stream = pending_preempt_stream[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_express_stream <= '0;
      turn_preempt_stream <= '0;
    end else begin
      turn_express_stream <= (lookahead_take && (take_express || test_mode)) ? take_stream : lookahead_express_stream;
      turn_preempt_stream <= (lookahead_take && (!take_express || test_mode)) ? take_stream : lookahead_preempt_stream;
    end
  end

  // ENTRIES OF THE NEXT TURN
  // Loaded from the table's early view, so they hold the entry and head data of the cycle
  // before the pick. The present and the staged window are registered apart from the load
  // bit, which chooses between them after the registers.
  logic [ENTRIES-1:0] turn_empty;
  logic [ENTRIES-1:0] turn_preempt;
  logic [22:0]        turn_full [ENTRIES];
  logic [23:0]        turn_counted_lead [ENTRIES];   // counted time and LEAD
  logic [23:0]        turn_counted_wire [ENTRIES];   // counted time, LEAD and unpreemptible time
  logic [23:0]        lookahead_counted_lead [ENTRIES];
  logic [23:0]        lookahead_counted_wire [ENTRIES];
  logic [ENTRIES-1:0] turn_load;
  logic [11:0]        turn_window_stream [ENTRIES];
  logic [2:0]         turn_window_prio [ENTRIES];
  logic [23:0]        turn_window_open [ENTRIES];
  logic [23:0]        turn_window_close [ENTRIES];
  logic [1:0]         turn_window_generation [ENTRIES];
  logic [11:0]        turn_staged_stream [ENTRIES];
  logic [2:0]         turn_staged_prio [ENTRIES];
  logic [23:0]        turn_staged_open [ENTRIES];
  logic [23:0]        turn_staged_close [ENTRIES];

  // The counted time is either the full time or the long frame count, so its sums with
  // the lead terms are the full time's sums or the port's long terms. The compare and the
  // sums are formed side by side, and the slack of the next cycle subtracts one term.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic long_counted;
      long_counted = early_long[e] && (early_full[e] > {4'd0, lookahead_long_count});
      if (long_counted) begin
        lookahead_counted_lead[e] = {4'd0, lookahead_long_lead};
        lookahead_counted_wire[e] = {4'd0, lookahead_long_wire};
      end else begin
        lookahead_counted_lead[e] = {1'b0, early_full[e]} + {8'd0, lookahead_lead};
        lookahead_counted_wire[e] = {1'b0, early_full[e]} + {5'd0, lookahead_lead_unpreemptible};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_empty <= '0;
      turn_preempt <= '0;
      turn_load <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        turn_full[e] <= '0;
        turn_counted_lead[e] <= '0;
        turn_counted_wire[e] <= '0;
        turn_window_stream[e] <= '0;
        turn_window_prio[e] <= '0;
        turn_window_open[e] <= '0;
        turn_window_close[e] <= '0;
        turn_window_generation[e] <= '0;
        turn_staged_stream[e] <= '0;
        turn_staged_prio[e] <= '0;
        turn_staged_open[e] <= '0;
        turn_staged_close[e] <= '0;
      end
    end else begin
      turn_empty <= early_empty;
      turn_preempt <= early_preempt;
      turn_load <= early_load;
      for (int e = 0; e < ENTRIES; e++) begin
        turn_full[e] <= early_full[e];
        turn_counted_lead[e] <= lookahead_counted_lead[e];
        turn_counted_wire[e] <= lookahead_counted_wire[e];
        turn_window_stream[e] <= early_window_stream[e];
        turn_window_prio[e] <= early_window_prio[e];
        turn_window_open[e] <= early_window_open[e];
        turn_window_close[e] <= early_window_close[e];
        turn_window_generation[e] <= early_window_generation[e];
        turn_staged_stream[e] <= early_staged_stream[e];
        turn_staged_prio[e] <= early_staged_prio[e];
        turn_staged_open[e] <= early_staged_open[e];
        turn_staged_close[e] <= early_staged_close[e];
      end
    end
  end

  // ENTRIES AS THEY STAND IN THE PICK CYCLE
  logic [11:0] turn_stream [ENTRIES];
  logic [23:0] turn_open [ENTRIES];
  logic [23:0] turn_close [ENTRIES];
  logic [1:0]  turn_generation [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      turn_stream[e] = turn_load[e] ? turn_staged_stream[e] : turn_window_stream[e];
      turn_open[e] = turn_load[e] ? turn_staged_open[e] : turn_window_open[e];
      turn_close[e] = turn_load[e] ? turn_staged_close[e] : turn_window_close[e];
      turn_generation[e] = turn_window_generation[e] + {1'b0, turn_load[e]};
    end
  end

  // TURN PREPARATION
  // Everything of the pick that does not depend on the offset or the fresh reply is formed
  // in the cycle before, from the registers above. Each slack is the window's close less
  // lead and counted time, and the pick cycle only subtracts the offset. The close terms
  // are formed from the present and the staged window alike, and the load bit chooses the
  // results, so that it stays out of the subtractions.

  // The choice is an AND-OR, because synthesis shares two subtractions that feed one
  // multiplexer and moves the multiplexer in front, back onto the load bit's path.
  function automatic logic [26:0] choose(input logic load, input logic [26:0] staged, input logic [26:0] window);
    return ({27{load}} & staged) | ({27{!load}} & window);
  endfunction

  function automatic logic ahead(input logic [2:0] prio, input logic [23:0] close, input logic [2:0] other_prio,
                                 input logic [23:0] other_close);
    return (prio != other_prio) ? (prio > other_prio) : (close <= other_close);
  endfunction

  logic               turn_wire;
  logic               turn_express_held;
  logic               turn_preempt_held;
  logic               turn_head_delay;      // a grant taken now starts a pending head delay
  logic               turn_take;
  logic [ENTRIES-1:0] turn_pending;
  logic [26:0]        turn_slack [ENTRIES];
  logic [26:0]        turn_resumed [ENTRIES];
  logic [ENTRIES-1:0] turn_better [ENTRIES];
  logic               fresh_load;
  logic [23:0]        fresh_window_close;
  logic [23:0]        fresh_staged_close;
  logic [26:0]        fresh_lead;
  logic [26:0]        fresh_wire;
  logic [26:0]        fresh_long;

  always_comb begin
    turn_wire = 1'b0;
    turn_express_held = 1'b0;
    turn_preempt_held = 1'b0;
    turn_head_delay = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (turn_select[p]) begin
        turn_wire = turn_wire | on_wire_next[p];
        turn_express_held = turn_express_held | pending_express_held[p];
        turn_preempt_held = turn_preempt_held | pending_preempt_held[p];
        turn_head_delay = turn_head_delay | (param[p].head_delay != '0);
      end
    end
    turn_take = take_valid && take_turn_port;

    for (int e = 0; e < ENTRIES; e++) begin
      logic        wire_wait;
      logic        express_same;
      logic        preempt_same;
      logic        pending_kept;
      logic        pending_express;
      logic        pending_preempt;
      logic [26:0] slack_lead;
      logic [26:0] slack_wire;
      slack_lead = choose(turn_load[e], {3'd0, turn_staged_close[e]} - {3'd0, turn_counted_lead[e]},
                          {3'd0, turn_window_close[e]} - {3'd0, turn_counted_lead[e]});
      slack_wire = choose(turn_load[e], {3'd0, turn_staged_close[e]} - {3'd0, turn_counted_wire[e]},
                          {3'd0, turn_window_close[e]} - {3'd0, turn_counted_wire[e]});
      // An express frame also waits for the unpreemptible part of a frame on the wire. The
      // wire bit is late, so it chooses between finished slacks.
      wire_wait = !turn_preempt[e] && turn_wire;
      turn_slack[e] = wire_wait ? slack_wire : slack_lead;
      turn_resumed[e] = choose(turn_load[e], {3'd0, turn_staged_close[e]} - {4'd0, turn_release},
                               {3'd0, turn_window_close[e]} - {4'd0, turn_release});

      // A grant of the turn's port taken at this edge restarts that class's head delay. The
      // take is late, so it chooses between the three finished terms. Both windows are
      // compared with the pending streams, and the load bit chooses the results.
      express_same = turn_load[e] ? (turn_staged_stream[e] == turn_express_stream) : (turn_window_stream[e] == turn_express_stream);
      preempt_same = turn_load[e] ? (turn_staged_stream[e] == turn_preempt_stream) : (turn_window_stream[e] == turn_preempt_stream);
      pending_kept = (turn_express_held && express_same) || (turn_preempt_held && preempt_same);
      pending_express = (turn_head_delay && express_same) || (turn_preempt_held && preempt_same);
      pending_preempt = (turn_express_held && express_same) || (turn_head_delay && preempt_same);
      turn_pending[e] = turn_take ? (take_express ? pending_express : pending_preempt) : pending_kept;
    end

    // better[f][e]: higher priority, then earlier close, then lower entry. Each pair is
    // compared once, the reverse order is its complement. The pair is compared for each
    // window of either entry, and the two load bits choose the result.
    for (int f = 0; f < ENTRIES; f++) begin
      turn_better[f][f] = 1'b0;
      for (int e = f + 1; e < ENTRIES; e++) begin
        logic window_window;
        logic window_staged;
        logic staged_window;
        logic staged_staged;
        window_window = ahead(turn_window_prio[f], turn_window_close[f], turn_window_prio[e], turn_window_close[e]);
        window_staged = ahead(turn_window_prio[f], turn_window_close[f], turn_staged_prio[e], turn_staged_close[e]);
        staged_window = ahead(turn_staged_prio[f], turn_staged_close[f], turn_window_prio[e], turn_window_close[e]);
        staged_staged = ahead(turn_staged_prio[f], turn_staged_close[f], turn_staged_prio[e], turn_staged_close[e]);
        if (turn_load[f]) begin
          turn_better[f][e] = turn_load[e] ? staged_staged : staged_window;
        end else begin
          turn_better[f][e] = turn_load[e] ? window_staged : window_window;
        end
        turn_better[e][f] = !turn_better[f][e];
      end
    end

    fresh_load = turn_load[tag_entry];
    fresh_window_close = turn_window_close[tag_entry];
    fresh_staged_close = turn_staged_close[tag_entry];
    fresh_lead = choose(fresh_load, {3'd0, fresh_staged_close} - {11'd0, turn_lead}, {3'd0, fresh_window_close} - {11'd0, turn_lead});
    fresh_wire = choose(fresh_load, {3'd0, fresh_staged_close} - {8'd0, turn_lead_unpreemptible}, {3'd0, fresh_window_close} - {8'd0, turn_lead_unpreemptible});
    fresh_long = choose(fresh_load, {3'd0, fresh_staged_close} - {7'd0, turn_long_lead}, {3'd0, fresh_window_close} - {7'd0, turn_long_lead});
  end

  // PICK VIEW REGISTERS
  logic [ENTRIES-1:0] view_cached;
  logic [ENTRIES-1:0] view_empty;
  logic [ENTRIES-1:0] view_preempt;
  logic [ENTRIES-1:0] view_pending;
  logic [22:0]        view_full [ENTRIES];
  logic [11:0]        view_stream [ENTRIES];
  logic [23:0]        view_open [ENTRIES];
  logic [23:0]        view_close [ENTRIES];
  logic [26:0]        view_slack [ENTRIES];
  logic [26:0]        view_resumed [ENTRIES];
  logic [ENTRIES-1:0] view_better [ENTRIES];
  logic [26:0]        fresh_base;           // close less lead
  logic [26:0]        fresh_base_express;   // also less a frame on the wire
  logic [26:0]        fresh_base_long;      // less the long frame count instead of a counted time
  logic [15:0]        view_lead;
  logic [22:0]        view_whole;
  logic [18:0]        hold_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_select <= '0;
      view_cached <= '0;
      view_empty <= '0;
      view_preempt <= '0;
      view_pending <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        view_full[e] <= '0;
        view_stream[e] <= '0;
        view_open[e] <= '0;
        view_close[e] <= '0;
        view_slack[e] <= '0;
        view_resumed[e] <= '0;
        view_better[e] <= '0;
      end
      fresh_base <= '0;
      fresh_base_express <= '0;
      fresh_base_long <= '0;
      view_lead <= '0;
      view_whole <= '0;
      hold_advance <= '0;
    end else begin
      check_select <= turn_select;
      view_cached <= turn_cached;
      view_empty <= turn_empty;
      view_preempt <= turn_preempt;
      view_pending <= turn_pending;
      for (int e = 0; e < ENTRIES; e++) begin
        view_full[e] <= turn_full[e];
        view_stream[e] <= turn_stream[e];
        view_open[e] <= turn_open[e];
        view_close[e] <= turn_close[e];
        view_slack[e] <= turn_slack[e];
        view_resumed[e] <= turn_resumed[e];
        view_better[e] <= turn_better[e];
      end
      fresh_base <= fresh_lead;
      fresh_base_express <= turn_wire ? fresh_wire : fresh_lead;
      fresh_base_long <= fresh_long;
      view_lead <= turn_lead;
      view_whole <= turn_whole;
      hold_advance <= turn_hold_advance;
    end
  end

  // CLOSE IN THE PICK CYCLE
  // The view registers miss a window that moves in at the edge into the pick cycle, so the
  // close compare has its own registers, with the late select's staged close beside the
  // present one. Test mode opens the window clock gates at every edge, this one and the one
  // before. The moved bit follows the table's close compare, so it is registered alone and
  // chooses between the two compares in the pick cycle.
  logic               test_last;              // test mode at the last edge
  logic [23:0]        present_close [ENTRIES];
  logic [23:0]        live_close [ENTRIES];
  logic [23:0]        live_staged_close [ENTRIES];
  logic [ENTRIES-1:0] live_moved;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      present_close[e] = test_last ? turn_staged_close[e] : turn_close[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_last <= 1'b0;
      live_moved <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        live_close[e] <= '0;
        live_staged_close[e] <= '0;
      end
    end else begin
      test_last <= test_mode;
      live_moved <= turn_moved | {ENTRIES{test_mode}};
      for (int e = 0; e < ENTRIES; e++) begin
        live_close[e] <= present_close[e];
        live_staged_close[e] <= late_staged_close[e];
      end
    end
  end

  // PORT OF THIS TURN
  logic [3:0]  port;
  logic [24:0] port_offset;        // for the open and close compares
  logic [24:0] slack_offset;       // for the fits
  logic [24:0] hold_offset;        // for the release and the hold terms
  logic        port_ready;
  logic        port_pready;
  logic        port_hold;
  logic        port_holding;      // close hold of the last cycle

  assign port = check_port;

  // The late select is the pick cycle's select one cycle early, and each gate cycle unit's
  // next offset is its offset register's input, so this register holds the selected offset.
  logic [24:0] turn_offset;

  always_comb begin
    turn_offset = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (turn_select[p]) begin
        turn_offset = turn_offset | next_offset[p];
      end
    end
  end

  // Three equal copies, each placed beside its own compares. The keep holds them apart in
  // synthesis.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_offset <= '0;
      slack_offset <= '0;
      hold_offset <= '0;
    end else begin
      port_offset <= turn_offset;
      slack_offset <= turn_offset;
      hold_offset <= turn_offset;
    end
  end

  always_comb begin
    port_ready = 1'b0;
    port_pready = 1'b0;
    port_hold = 1'b0;
    port_holding = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (check_select[p]) begin
        port_ready = port_ready | ready_q[p];
        port_pready = port_pready | pready_q[p];
        port_hold = port_hold | gnt_hold[p];
        port_holding = port_holding | close_hold[p];
      end
    end
  end

  // FRESH ENTRY
  // Replies for a stream whose grant was taken since the request carry the old head. An
  // entry that moved has a new generation, so no reply of an earlier request matches it.
  // The match is made a cycle early from the inputs of the check and view registers, so
  // the pick cycle starts from a one-hot register.
  logic [ENTRIES-1:0] fresh_entry_next;
  logic [ENTRIES-1:0] fresh_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fresh_entry_next[e] = tag_turn && tag_reply && (tag_entry == e[ENTRY_W-1:0]) && turn_valid[e]
                         && ((turn_generation[e] + {1'b0, turn_moved[e]}) == tag_generation)
                         && !turn_pending[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_entry <= '0;
    end else begin
      fresh_entry <= fresh_entry_next;
    end
  end

  // HEADS WITH THE FRESH REPLY
  logic               fresh;
  logic [26:0]        fresh_slack;
  logic [26:0]        fresh_slack_long;
  logic [ENTRIES-1:0] cached;
  logic [ENTRIES-1:0] empty;
  logic [ENTRIES-1:0] preempt;
  logic [22:0]        full [ENTRIES];

  assign fresh = |fresh_entry;
  assign fresh_slack = (check_preempt ? fresh_base : fresh_base_express)
                     - {2'd0, slack_offset} - {4'd0, check_full};
  assign fresh_slack_long = fresh_base_long - {2'd0, slack_offset};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic here;
      here = fresh_entry[e];
      cached[e] = here || view_cached[e];
      empty[e] = here ? check_empty : view_empty[e];
      preempt[e] = here ? check_preempt : view_preempt[e];
      full[e] = here ? check_full : view_full[e];
    end
  end

  assign head_write = fresh;
  assign head_port = port;
  assign head_entry = check_entry;
  assign head_generation = check_generation;
  assign head_empty = check_empty;
  assign head_preempt = check_preempt;
  assign head_long = check_long;
  assign head_full = check_full;
  assign head_length = check_length;

  // FIT
  // The fresh entry's fit ends a three-operand sum, so everything that follows from the fits is
  // formed for either value of it, and the sign selects at the end. A long preemptable head
  // fits with its whole time, or with the long frame count, which holds it to the hold point.
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] cached_fits;     // fit of every entry but the fresh one
  logic               fresh_fits;
  logic [ENTRIES-1:0] fits [2];        // by value of fresh_fits
  logic [ENTRIES-1:0] releases;

  assign fresh_fits = !fresh_slack[26] || (check_long && !fresh_slack_long[26]);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic        here;
      logic        before_close;
      logic        open;
      logic [26:0] slack;
      logic [26:0] slack_resumed;
      here = fresh_entry[e];
      before_close = live_moved[e] ? (port_offset < {1'b0, live_staged_close[e]}) : (port_offset < {1'b0, live_close[e]});
      open = check_live[e] && ({1'b0, view_open[e]} <= port_offset) && before_close;
      slack = view_slack[e] - {2'd0, slack_offset};
      slack_resumed = view_resumed[e] - {2'd0, hold_offset};
      candidate[e] = check_turn && open && cached[e] && !empty[e] && !view_pending[e];
      cached_fits[e] = !slack[26];
      fits[0][e] = !here && cached_fits[e];
      fits[1][e] = here || cached_fits[e];
      releases[e] = check_turn && open && !slack_resumed[26];
    end
  end

  // CHOICE WITH BOTH READIES HIGH
  logic [ENTRIES-1:0] eligible_idle [2];
  logic [ENTRIES-1:0] winner_idle [2];
  logic               fit_idle_express [2];
  logic               idle_express;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        eligible_idle[k][e] = candidate[e] && fits[k][e] && !(preempt[e] && port_hold);
      end
      fit_idle_express[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        winner_idle[k][e] = eligible_idle[k][e];
        for (int f = 0; f < ENTRIES; f++) begin
          if (f != e) begin
            winner_idle[k][e] = winner_idle[k][e] && !(eligible_idle[k][f] && view_better[f][e]);
          end
        end
        fit_idle_express[k] = fit_idle_express[k] | (winner_idle[k][e] && !preempt[e]);
      end
    end
  end

  assign idle_express = fit_idle_express[fresh_fits];

  // CHOICE
  // A preemptable grant must also see the hold low in the cycle it is offered. The hold
  // follows from the choice with both readies high, so the choice and its grant data are
  // formed for either value of the hold, and the hold selects between them at the end. The
  // close hold needs no term, because it is high only while the port's pready was low.
  logic               hold_ahead;
  logic [ENTRIES-1:0] eligible [2][2];    // by fresh_fits, then by hold_ahead
  logic [ENTRIES-1:0] fit_winner [2][2];
  logic [ENTRIES-1:0] winner [2];         // by hold_ahead

  assign hold_ahead = port_hold || (idle_express && !port_ready);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int h = 0; h < 2; h++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          eligible[k][h][e] = candidate[e] && fits[k][e] && (preempt[e] ? (port_pready && (h == 0)) : port_ready);
        end
        for (int e = 0; e < ENTRIES; e++) begin
          fit_winner[k][h][e] = eligible[k][h][e];
          for (int f = 0; f < ENTRIES; f++) begin
            if (f != e) begin
              fit_winner[k][h][e] = fit_winner[k][h][e] && !(eligible[k][h][f] && view_better[f][e]);
            end
          end
        end
      end
    end

    for (int h = 0; h < 2; h++) begin
      winner[h] = fit_winner[fresh_fits][h];
    end
  end

  // GRANT DATA BY HOLD
  logic               choice_granted [2];
  logic [11:0]        choice_stream [2];
  logic               choice_express [2];
  logic [22:0]        choice_full [2];
  logic [23:0]        choice_close [2];
  logic [ENTRIES-1:0] choice_same [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      choice_granted[h] = |winner[h];
      choice_stream[h] = '0;
      choice_express[h] = 1'b0;
      choice_full[h] = '0;
      choice_close[h] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        choice_stream[h] = choice_stream[h] | (winner[h][e] ? view_stream[e] : '0);
        choice_express[h] = choice_express[h] | (winner[h][e] && !preempt[e]);
        choice_full[h] = choice_full[h] | (winner[h][e] ? full[e] : '0);
        choice_close[h] = choice_close[h] | (winner[h][e] ? view_close[e] : '0);
      end

      // Entries of the granted stream lose their cached head when the grant is taken.
      for (int e = 0; e < ENTRIES; e++) begin
        choice_same[h][e] = 1'b0;
        for (int f = 0; f < ENTRIES; f++) begin
          choice_same[h][e] = choice_same[h][e] || (winner[h][f] && (view_stream[f] == view_stream[e]));
        end
      end
    end
  end

  // GRANT
  logic               granted;
  logic [11:0]        grant_stream;
  logic               grant_express;
  logic [22:0]        grant_full;
  logic [23:0]        grant_close;
  logic [ENTRIES-1:0] grant_entry;
  logic [ENTRIES-1:0] same_stream;

  assign granted = choice_granted[hold_ahead];
  assign grant_stream = choice_stream[hold_ahead];
  assign grant_express = choice_express[hold_ahead];
  assign grant_full = choice_full[hold_ahead];
  assign grant_close = choice_close[hold_ahead];
  assign grant_entry = winner[hold_ahead];
  assign same_stream = choice_same[hold_ahead];

  // RELEASE
  // A held frame is released into any open window of the port that is before its hold
  // point or has room for the frame's whole time. The lowest such entry is taken.
  logic               release_found;
  logic [23:0]        release_close;

  always_comb begin
    release_found = 1'b0;
    release_close = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (releases[e]) begin
        release_found = 1'b1;
        release_close = view_close[e];
      end
    end
  end

  // GRANT REGISTERS
  logic [PORTS-1:0] grant_load;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant_load[p] = check_turn && check_select[p] && granted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gnt_valid <= '0;
    end else begin
      gnt_valid <= grant_load;
    end
  end

  // OFFER PIPELINE
  logic               offer_valid [7:8];
  logic [3:0]         offer_port [7:8];
  logic               offer_express [7:8];
  logic [11:0]        offer_stream [7:8];
  logic [22:0]        offer_full [7:8];
  logic [23:0]        offer_close;
  logic [25:0]        offer_point;    // offset at which the close hold rises
  logic [ENTRIES-1:0] offer_mask [7:8];
  logic [ENTRIES-1:0] offer_entry [7:8];
  logic [25:0]        offer_start;    // offset and lead of the pick
  logic               offer_room;     // the offered frame has room for its whole time
  logic               release_valid;
  logic [3:0]         release_port;
  logic [23:0]        release_window_close;
  logic [25:0]        release_base;   // offset, lead and whole time of the held frame
  logic [18:0]        turn_advance;   // hold advance of the offer and release ports

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 7; s <= 8; s++) begin
        offer_valid[s] <= 1'b0;
        offer_port[s] <= '0;
        offer_express[s] <= 1'b0;
        offer_stream[s] <= '0;
        offer_full[s] <= '0;
        offer_mask[s] <= '0;
        offer_entry[s] <= '0;
      end
      offer_close <= '0;
      offer_point <= '0;
      offer_start <= '0;
      offer_room <= 1'b0;
      release_valid <= 1'b0;
      release_port <= '0;
      release_window_close <= '0;
      release_base <= '0;
      turn_advance <= '0;
    end else begin
      offer_valid[7] <= check_turn && granted;
      offer_port[7] <= port;
      offer_express[7] <= grant_express;
      offer_stream[7] <= grant_stream;
      offer_full[7] <= grant_full;
      offer_close <= grant_close;
      offer_mask[7] <= same_stream;
      offer_entry[7] <= grant_entry;
      offer_start <= {1'b0, hold_offset} + {10'd0, view_lead};
      offer_valid[8] <= offer_valid[7];
      offer_port[8] <= offer_port[7];
      offer_express[8] <= offer_express[7];
      offer_stream[8] <= offer_stream[7];
      offer_full[8] <= offer_full[7];
      offer_point <= {2'b00, offer_close} - {7'd0, turn_advance};
      offer_mask[8] <= offer_mask[7];
      offer_entry[8] <= offer_entry[7];
      offer_room <= {3'd0, offer_close} >= ({1'b0, offer_start} + {4'd0, offer_full[7]});
      release_valid <= check_turn && port_holding && release_found;
      release_port <= port;
      release_window_close <= release_close;
      release_base <= {1'b0, hold_offset} + {3'd0, view_whole};
      turn_advance <= hold_advance;
    end
  end

  // The take's port and the turn select load at the same edge, from the offer's port and the
  // lookahead port, so the two are compared before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_turn_port <= 1'b0;
    end else begin
      take_turn_port <= (offer_port[7] == lookahead_port) && (lookahead_port < 4'(PORTS));
    end
  end

  // The released frame's new hold point and room are formed in the cycle they load.
  logic [25:0] release_point;
  logic        release_room;

  assign release_point = {2'b00, release_window_close} - {7'd0, turn_advance};
  assign release_room = {2'b00, release_window_close} >= release_base;

  // TAKE
  // The offer was on the pins one cycle ago, and the ready registers show that cycle now.
  assign take_valid = offer_valid[8] && (offer_express[8] ? ready_q[offer_port[8]] : pready_q[offer_port[8]]);
  assign take_port = offer_port[8];
  assign take_stream = offer_stream[8];
  assign take_express = offer_express[8];
  assign take_mask = offer_mask[8];
  assign take_entry = offer_entry[8];

  // HOLD POINT REACHED
  // Each port compares its next offset with its hold point as it will stand after the
  // edge, so the hold starts from a register. The offset and
  // every hold point reset to zero, so the register resets as reached. Test mode opens
  // the hold clock gates at every edge.
  logic [PORTS-1:0] point_next_take;
  logic [PORTS-1:0] point_next_load;
  logic [25:0]      point_next [PORTS];
  logic [PORTS-1:0] point_reached_next;
  logic [PORTS-1:0] point_reached;      // offset at or past the hold point

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (point_next_load[p] || test_mode) begin
        point_next[p] = point_next_take[p] ? offer_point : release_point;
      end else begin
        point_next[p] = hold_point[p];
      end
      point_reached_next[p] = ($signed({1'b0, next_offset[p]}) >= $signed(point_next[p]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_reached <= '1;
    end else begin
      point_reached <= point_reached_next;
    end
  end

  // EXPRESS FRAME ON THE WIRE
  // From the express take until the ready register shows gnt_ready high. The MAC may start
  // the frame two cycles after it takes it and keep gnt_ready high until then, so the ready
  // register ends it only from the second cycle after the take.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      express_on_wire_next[p] = (take_valid && (take_port == p[3:0]) && take_express)
                             || (express_on_wire[p] && (express_taken_last[p] || !ready_q[p]));
    end
  end

  // HOLD
  // A release drops the hold at the edge that loads the turn's grant, and its hold point
  // and room load at the next. A frame with room for its whole time is not held in its
  // window. An express frame on the wire delays the rest of the frame past that room, so
  // a grant or release gives no room while one may be on the wire, and an express take
  // clears it. A disabled port has no window to hold for, so it drops the hold.
  logic [PORTS-1:0] room_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic take_here;
      logic release_now;
      logic release_here;
      logic room_given;
      take_here = take_valid && (take_port == p[3:0]) && !take_express;
      release_now = check_turn && check_select[p] && release_found;
      release_here = release_valid && (release_port == p[3:0]);
      close_hold_next[p] = !take_here && !release_now && !release_here && oper_enabled[p] && on_wire[p] && !pready_q[p]
                        && (close_hold[p] || (running[p] && point_reached[p] && !room[p]));
      if (take_here) begin
        room_given = offer_room;
      end else if (release_here) begin
        room_given = release_room;
      end else begin
        room_given = room[p];
      end
      room_next[p] = room_given && !express_on_wire_next[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      on_wire_next[p] = (take_valid && (take_port == p[3:0]) && !take_express) || (on_wire[p] && !pready_q[p]);
    end
  end

  // An express head that would win with both readies high holds the port until it is taken.
  logic [PORTS-1:0] express_wait_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      express_wait_next[p] = express_wait[p];
      if (check_turn && check_select[p]) begin
        express_wait_next[p] = idle_express;
      end else if (take_valid && (take_port == p[3:0]) && take_express) begin
        express_wait_next[p] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_wire <= '0;
      close_hold <= '0;
      room <= '0;
      express_on_wire <= '0;
      express_taken_last <= '0;
      express_wait <= '0;
      gnt_hold <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        express_wait[p] <= express_wait_next[p];

        room[p] <= room_next[p];
        express_on_wire[p] <= express_on_wire_next[p];
        express_taken_last[p] <= take_valid && (take_port == p[3:0]) && take_express;

        on_wire[p] <= on_wire_next[p];

        close_hold[p] <= close_hold_next[p];
        gnt_hold[p] <= close_hold_next[p] || (express_wait_next[p] && !ready_q[p]);
      end
    end
  end

  // PORT DATA
  // Grant streams and hold data change at most once per turn, so each port's set loads
  // through a clock gate.
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic take_preempt;
    logic release_here;
    logic hold_load;
    logic grant_clk;
    logic hold_clk;

    assign take_preempt = take_valid && (take_port == p) && !take_express;
    assign release_here = release_valid && (release_port == p) && !take_preempt;
    assign hold_load = take_preempt || release_here;
    assign point_next_take[p] = take_preempt;
    assign point_next_load[p] = hold_load;

    tas_clock_gate grant_gate (
      .clk       (clk),
      .enable    (grant_load[p]),
      .test_en   (test_mode),
      .gated_clk (grant_clk)
    );

    tas_clock_gate hold_gate (
      .clk       (clk),
      .enable    (hold_load),
      .test_en   (test_mode),
      .gated_clk (hold_clk)
    );

    logic [11:0] stream_q;
    logic        express_q;
    logic [25:0] point_q;
    logic [13:0] length_q;

    always_ff @(posedge grant_clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_q <= '0;
        express_q <= 1'b0;
      end else begin
        stream_q <= grant_stream;
        express_q <= grant_express;
      end
    end

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        point_q <= '0;
        length_q <= '0;
      end else if (take_preempt) begin
        point_q <= offer_point;
        length_q <= take_length;
      end else begin
        point_q <= release_point;
      end
    end

    assign gnt_stream[12*p +: 12] = stream_q;
    assign gnt_express[p] = express_q;
    assign hold_point[p] = point_q;
    assign suspended_length[p] = length_q;
  end

endmodule
