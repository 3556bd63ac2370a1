module tas_model
  import tas_bench_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         qm_req_valid,
  input logic         qm_req_ready,
  input logic [3:0]   qm_req_port,
  input logic [11:0]  qm_req_stream,
  input logic [9:0]   gnt_valid,
  input logic [119:0] gnt_stream,
  input logic [9:0]   gnt_express,
  input logic [9:0]   gnt_hold,
  input logic [9:0]   gnt_ready,
  input logic [9:0]   gnt_pready,
  input logic [9:0]   mac_preemptable,
  input logic         cfg_in_tready,
  input logic         cfg_out_tvalid
);

  localparam int RING = 64;
  localparam real LIVE_MARGIN = TIME_ERROR + 8.0;
  localparam real EVENT_TOLERANCE = 160.0;   // ns around an event where a register may read either way

  typedef logic [31:0] word_q[$];

  int errors = 0;
  int trace_port = -1;                         // +trace=P prints the traffic of port P
  bit checking = 0;
  bit wheel_checks = 1;
  longint cycles_checked = 0;
  int entries = int'(CAPABILITY_RESET[3:0]);  // as CAPABILITY reads in bring-up

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d at %0t: %s", rebun_tas_tb.clocks.cycle, $realtime, text);
    if (errors == 41)
      $display("further failures not printed");
  endfunction

  function automatic real period();
    return rebun_tas_tb.clocks.period;
  endfunction

  function automatic real network_now();
    return rebun_tas_tb.timer.now_ns();
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // REGISTER MIRROR
  logic [11:0] admin_base[PORTS];
  logic [11:0] admin_length[PORTS];
  logic [23:0] admin_cycle[PORTS];
  logic [63:0] admin_base_time[PORTS];
  logic [63:0] change_time[PORTS];
  logic [11:0] oper_base[PORTS];
  logic [11:0] oper_length[PORTS];
  logic [23:0] oper_cycle[PORTS];
  logic [63:0] oper_base_time[PORTS];
  real boundary_low[PORTS];                    // SWAP_BOUNDARY, as a range
  real boundary_high[PORTS];
  int overhead[PORTS];
  int rate[PORTS];
  int add_frag_size[PORTS];
  int lead[PORTS];
  int head_delay[PORTS];
  int hold_delay[PORTS];
  int head_delay_low[PORTS];                   // HEAD_DELAY as a range while a write may not have taken effect
  int head_delay_high[PORTS];
  longint head_delay_response[PORTS];          // response number of the last HEAD_DELAY write, or -1
  longint head_delay_written[PORTS];           // cycle in which that write was taken whole
  int old_overhead[PORTS];                     // values before the last OVERHEAD, RATE or ADD_FRAG_SIZE write
  int old_rate[PORTS];
  int old_add_frag_size[PORTS];
  longint parameter_response[PORTS];           // response number of that write, or -1
  longint parameter_written[PORTS];

  // SWAP STATE
  bit armed[PORTS];
  real swap_at[PORTS];                         // boundary chosen, network ns
  real swap_at_high[PORTS];                    // latest the boundary can be
  real swap_at_late[PORTS];                    // the following boundary where the arm is too close to call, or -1
  real swap_event_end[PORTS];
  tas_schedule alternative_old[PORTS];
  tas_schedule alternative_new[PORTS];
  real swap_decision[PORTS];
  real swap_event[PORTS];                      // network time of the last swap, for reads close to it
  bit swap_disabled_port[PORTS];
  int swap_late_state[PORTS];                  // 0 clear, 1 set, 2 either
  real arm_time[PORTS];

  // LIST ERROR ACCOUNTING
  real flags_cleared[PORTS][4];
  real count_cleared[PORTS];

  // GLOBAL REGISTERS
  logic [31:0] time_increment = 32'h0855_5555;
  logic [23:0] time_step_bound = 24'd1000;
  logic [15:0] time_sample_delay = 16'd40;
  int qm_protocol = 0;                         // 0 clear, 1 set, 2 either
  logic [31:0] time_high_low = 0;              // TIME_HI range after the last TIME_LO read
  logic [31:0] time_high_high = 0;
  real valid_from_sim = 1.0e30;                // time is surely valid from here on
  real invalid_from_sim = 0.0;                 // time is surely not valid from here, after the synchronizer,
  real invalid_until_sim = 1.0e30;             // up to here

  // CALENDAR MIRROR
  logic [63:0] calendar[4096];
  bit calendar_known[4096];

  // SCHEDULES
  tas_schedule_list schedules[PORTS];
  int schedule_ids = 0;
  bit allowed_stream[PORTS][4096];

  // PER STREAM
  tas_stream_state streams[int];

  // PER PORT CHECK STATE
  longint last_offer[PORTS];
  longint offers[PORTS];
  longint takes[PORTS];
  longint since[PORTS];
  longint since_stalls[PORTS];
  int live_delay[PORTS];
  bit live_on[PORTS];
  bit order_checks[PORTS];
  bit hold_checks[PORTS];
  real exempt_until[PORTS];                    // simulation time
  real p_close[PORTS];
  longint p_close_cycle[PORTS];
  real resume_close[PORTS];
  longint p_whole[PORTS];                      // whole preemptable frame on the wire, ns
  int p_length[PORTS];                         // its length, octets
  bit p_room[PORTS];                           // its window may have had room for the whole frame, so no hold is owed
  bit resume_unjudged[PORTS];                  // a core reset dropped the hold of a suspended frame
  logic [15:0] history_ready[PORTS];           // bit 0 is the cycle just ended
  logic [15:0] history_pready[PORTS];
  logic [15:0] history_hold[PORTS];
  logic [15:0] history_take[PORTS];
  logic [15:0] history_pframe[PORTS];
  longint hold_high_cycles[PORTS];
  longint moved_releases[PORTS];               // holds released into a window with another close offset
  longint releases[PORTS];                     // falls of gnt_hold past a hold point with a frame on the wire
  longint releases_under_express[PORTS];       // of them, with an express frame surely on the wire
  longint hold_followed[PORTS];                // last cycle whose gnt_hold the release check has seen
  real hold_reported[PORTS];                   // close of the last window reported for a missing hold
  bit hold_before[PORTS];
  longint release_since[PORTS];                // cycle from which a release is surely due
  longint wait_since[PORTS];                   // cycle from which an express head surely waits on gnt_ready
  longint wait_since_stalls[PORTS];
  longint express_holds[PORTS];                // cycles in which an express wait had to hold the port
  longint tie_wins[PORTS];                     // cached heads that an offer tied with them passed over
  bit mac_suspended[PORTS];                    // set by the MACs
  bit mac_express_busy[PORTS];
  longint wire_segments[PORTS];
  longint preemptions[PORTS];
  real frame_close[int];
  longint taken_instances[longint];

  // TAKE RECORDS
  // Kept on every port, judged only where a case turns them on. Class 1 is express, class 0 preemptable.
  bit record_checks[PORTS];
  bit exact_asks[PORTS];                       // every take is asked about again soon after its head delay
  longint class_last[PORTS][2];                // last take of each class, cycle, or -1
  int class_last_low[PORTS][2];
  int preemptable_pairs[PORTS];                // preemptable takes while another was surely pending
  int asks_judged[PORTS];
  longint port_request[PORTS];                 // cycle of the port's last request
  longint free_since[PORTS];                   // first cycle of the present run with a free open window, or -1
  longint free_stalls[PORTS];
  longint free_reported[PORTS];                // cycle of the last report of a missing request
  longint free_windows_judged[PORTS];          // cycles in which a free open window was seen
  longint unasked[int];                        // port x 4096 + stream: start of a wait already reported
  typedef struct {
    int port;
    int stream;
    longint from;
    longint due;
  } ask_t;
  ask_t asks[$];

  // OFFER LOG
  // Kept for outcomes that are decided after the fact.
  typedef struct {
    int port;
    int stream;
    real sim_time;
    real network;
  } offer_t;
  offer_t offer_log[$];

  // REQUEST WHEEL
  longint last_request = -1;
  int last_request_port = 0;
  int wheel_phase = -1;
  longint request_count = 0;

  // CYCLE RING
  real ring_network[RING];
  real ring_sim[RING];
  bit previous_reset = 1;

  function automatic real network_of(longint cycle);
    return ring_network[cycle % RING];
  endfunction

  function automatic real sim_of(longint cycle);
    return ring_sim[cycle % RING];
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // RESET STATE
  function automatic void reset_registers();
    for (int p = 0; p < PORTS; p++) begin
      admin_base[p] = 0;
      admin_length[p] = 0;
      admin_cycle[p] = 0;
      admin_base_time[p] = 0;
      change_time[p] = 0;
      oper_base[p] = 0;
      oper_length[p] = 0;
      oper_cycle[p] = 0;
      oper_base_time[p] = 0;
      boundary_low[p] = 0;
      boundary_high[p] = 0;
      overhead[p] = 20;
      rate[p] = 8;
      add_frag_size[p] = 0;
      lead[p] = 64;
      head_delay[p] = 24;
      head_delay_response[p] = -1;
      parameter_response[p] = -1;
      old_overhead[p] = 20;
      old_rate[p] = 8;
      old_add_frag_size[p] = 0;
      hold_delay[p] = 64;
      armed[p] = 0;
      swap_at[p] = 0;
      swap_at_late[p] = -1;
      swap_at_high[p] = 0;
      swap_decision[p] = 0;
      swap_event[p] = -1.0e30;
      swap_event_end[p] = -1.0e30;
      alternative_old[p] = null;
      alternative_new[p] = null;
      swap_disabled_port[p] = 0;
      swap_late_state[p] = 0;
      arm_time[p] = 0;
      for (int f = 0; f < 4; f++)
        flags_cleared[p][f] = -1.0e30;
      count_cleared[p] = -1.0e30;
      schedules[p].clear();
      for (int s = 0; s < 4096; s++)
        allowed_stream[p][s] = 0;
      last_offer[p] = -1000;
      since[p] = 0;
      since_stalls[p] = 0;
      p_close[p] = 1.0e30;
      p_close_cycle[p] = 0;
      resume_close[p] = 1.0e30;
      p_whole[p] = 0;
      p_length[p] = 0;
      p_room[p] = 0;
    end
    time_increment = 32'h0855_5555;
    time_step_bound = 24'd1000;
    time_sample_delay = 16'd40;
    qm_protocol = 0;
    time_high_low = 0;
    time_high_high = 0;
    last_request = -1;
    wheel_phase = -1;
  endfunction

  initial begin
    for (int p = 0; p < PORTS; p++)
      schedules[p] = new();
    if (!$value$plusargs("trace=%d", trace_port))
      trace_port = -1;
    reset_registers();
    for (int a = 0; a < 4096; a++) begin
      calendar[a] = 0;
      calendar_known[a] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      offers[p] = 0;
      takes[p] = 0;
      live_delay[p] = 10 * entries + 12 + 13;
      live_on[p] = 1;
      order_checks[p] = 1;
      hold_checks[p] = 0;
      resume_unjudged[p] = 0;
      exempt_until[p] = -1.0;
      history_ready[p] = 0;
      history_pready[p] = 0;
      history_hold[p] = 0;
      history_take[p] = 0;
      history_pframe[p] = 0;
      hold_high_cycles[p] = 0;
      moved_releases[p] = 0;
      releases[p] = 0;
      releases_under_express[p] = 0;
      hold_followed[p] = -1;
      hold_reported[p] = -1.0;
      hold_before[p] = 0;
      release_since[p] = -1;
      wait_since[p] = 0;
      wait_since_stalls[p] = 0;
      express_holds[p] = 0;
      tie_wins[p] = 0;
      mac_suspended[p] = 0;
      mac_express_busy[p] = 0;
      wire_segments[p] = 0;
      preemptions[p] = 0;
      clear_records(p);
      record_checks[p] = 0;
      exact_asks[p] = 0;
    end
    for (int i = 0; i < RING; i++) begin
      ring_network[i] = 0;
      ring_sim[i] = 0;
    end
  end

  function automatic tas_stream_state stream_state(int port, int stream);
    int key;
    key = port * 4096 + stream;
    if (!streams.exists(key))
      streams[key] = new();
    return streams[key];
  endfunction

  function automatic longint unpreemptible(int p);
    return unpreemptible_time(overhead[p], rate[p], add_frag_size[p]);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // SCHEDULE CONSTRUCTION
  function automatic real first_grid(longint base_time, longint cycle_time, real at_least);
    real n;
    if (real'(base_time) >= at_least)
      return real'(base_time);
    n = $ceil((at_least - real'(base_time)) / real'(cycle_time));
    return real'(base_time) + n * real'(cycle_time);
  endfunction

  // Windows of a list as the walker takes them: order and range errors skipped, overlap beyond the entries late.
  function automatic tas_schedule list_schedule(int p, logic [11:0] base, logic [11:0] length, longint cycle_time);
    tas_schedule r;
    int last_open;
    r = new();
    r.cycle_time = cycle_time;
    last_open = -1;
    for (int i = 0; i < int'(length); i++) begin
      logic [63:0] word;
      window_t w;
      int address;
      address = int'(base) + i;
      word = calendar[address % 4096];
      if (!word[0])
        continue;
      w.close = int'(word[63:40]);
      w.open = int'(word[39:16]);
      w.stream = int'(word[15:4]);
      w.prio = int'(word[3:1]);
      w.valid = 1;
      if (!(w.open < w.close && longint'(w.close) <= cycle_time)) begin
        r.bad_count++;
        r.bad_flags |= F_LIST_RANGE;
        continue;
      end
      if (w.open < last_open) begin
        r.bad_count++;
        r.bad_flags |= F_LIST_ORDER;
        continue;
      end
      last_open = w.open;
      r.windows.push_back(w);
      r.late.push_back(0);
      allowed_stream[p][w.stream] = 1;
    end
    for (int i = 0; i < r.windows.size(); i++) begin
      int open_before;
      open_before = 0;
      for (int j = 0; j < i; j++)
        if (r.windows[j].close > r.windows[i].open)
          open_before++;
      if (open_before >= entries) begin
        r.late[i] = 1;
        r.bad_count++;
        r.bad_flags |= F_LATE;
      end
    end
    return r;
  endfunction

  function automatic void close_schedules(int p, real at_sim);
    schedules[p].close(at_sim);
  endfunction

  function automatic void add_schedule(int p, tas_schedule r);
    schedule_ids++;
    schedules[p].add(r, schedule_ids);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // SWAP
  function automatic tas_schedule current_schedule(int p);
    return schedules[p].current();
  endfunction

  function automatic void arm(int p);
    real now;
    real tolerance;
    tas_schedule r;
    now = network_now();
    tolerance = TIME_ERROR + 20.0 * period();
    armed[p] = 1;
    arm_time[p] = now;
    for (int i = 0; i < int'(admin_length[p]); i++)
      allowed_stream[p][int'(calendar[(int'(admin_base[p]) + i) % 4096][15:4])] = 1;
    swap_at_late[p] = -1;
    r = current_schedule(p);
    if (oper_cycle[p] == 0 || r == null) begin
      real earliest;
      swap_disabled_port[p] = 1;
      earliest = real'(change_time[p]) - real'(SWAP_LEAD);
      if (now + tolerance < earliest) begin
        swap_decision[p] = earliest;
        swap_at[p] = real'(change_time[p]);
        swap_at_high[p] = swap_at[p] + period() + TIME_ERROR;
      end else begin
        swap_decision[p] = now;
        swap_at[p] = now - TIME_ERROR + real'(SWAP_LEAD);
        swap_at_high[p] = now + tolerance + real'(SWAP_LEAD);
        if (now - tolerance > earliest)
          swap_late_state[p] = 1;
        else if (swap_late_state[p] != 1)
          swap_late_state[p] = 2;
      end
    end else begin
      real first;
      real ct;
      real b;
      real swapped;
      real ends;

      // The boundaries are the ends of the list's cycles and the boundary of the last swap, which SWAP_BOUNDARY
      // holds. The first start of a list is not a boundary.
      ct = real'(r.cycle_time);
      swapped = (boundary_low[p] == boundary_high[p] && boundary_low[p] > 0.0) ? boundary_low[p] : -1.0;
      ends = $ceil((real'(change_time[p]) - r.first_start) / ct);
      if (ends < 1.0)
        ends = 1.0;
      first = r.first_start + ends * ct;
      if (swapped >= 0.0 && real'(change_time[p]) <= swapped && swapped < first)
        first = swapped;
      swap_disabled_port[p] = 0;
      b = first;
      while (b - real'(SWAP_LEAD) < now - tolerance) begin
        ends = $floor((b - r.first_start) / ct) + 1.0;
        if (ends < 1.0)
          ends = 1.0;
        b = r.first_start + ends * ct;
      end
      swap_at[p] = b;
      swap_at_high[p] = b;
      if (b - real'(SWAP_LEAD) <= now + tolerance) begin
        swap_at_late[p] = b + ct;
        if (swap_late_state[p] != 1)
          swap_late_state[p] = b == first ? 2 : 1;
      end else if (b != first) begin
        swap_late_state[p] = 1;
      end
      swap_decision[p] = b - real'(SWAP_LEAD);
    end
    if (p == trace_port)
      $display("arm at %0.1f: boundary %0.1f, later %0.1f, decision %0.1f", now, swap_at[p], swap_at_late[p], swap_decision[p]);
  endfunction

  // The swap takes effect at its boundary. Where the arm was too close to the decision point to call, both outcomes
  // stand as alternatives until the bench reads the boundary that the block took.
  function automatic void run_swaps(real now, real now_sim);
    for (int p = 0; p < PORTS; p++) begin
      tas_schedule r;
      real boundary_sim;
      if (!armed[p] || now < swap_at_high[p])
        continue;
      boundary_sim = now_sim - (now - swap_at[p]);
      r = list_schedule(p, admin_base[p], admin_length[p], longint'(admin_cycle[p]));
      r.from_sim = boundary_sim - (swap_disabled_port[p] ? 0.0 : TIME_ERROR);
      if (admin_cycle[p] != 0) begin
        r.first_start = first_grid(longint'(admin_base_time[p]), longint'(admin_cycle[p]), swap_at[p]);
        r.sure_start = r.first_start;
        if (first_grid(longint'(admin_base_time[p]), longint'(admin_cycle[p]), swap_at_high[p]) != r.first_start)
          fail($sformatf("port %0d: the bench chose a change time whose first start cannot be called", p));
      end
      if (swap_at_late[p] >= 0) begin
        tas_schedule old;
        tas_schedule sure;
        real span;
        span = swap_at_late[p] - swap_at[p];
        old = current_schedule(p);
        if (old != null) begin
          tas_schedule keep;
          keep = old.copy();
          keep.alternative = 1;
          keep.from_sim = boundary_sim;
          keep.until_sim = boundary_sim + span + TIME_ERROR;
          old.until_sim = boundary_sim + TIME_ERROR;
          add_schedule(p, keep);
          alternative_old[p] = old;
        end
        sure = r.copy();
        r.alternative = 1;
        r.until_sim = boundary_sim + span + TIME_ERROR;
        sure.from_sim = boundary_sim + span - TIME_ERROR;
        sure.sure_start = first_grid(longint'(admin_base_time[p]), longint'(admin_cycle[p]), swap_at_late[p]);
        add_schedule(p, r);
        add_schedule(p, sure);
        alternative_new[p] = r;
        swap_event_end[p] = swap_at_late[p] + EVENT_TOLERANCE;
        boundary_low[p] = swap_at[p];
        boundary_high[p] = swap_at_late[p];
      end else begin
        close_schedules(p, boundary_sim + (swap_disabled_port[p] ? 0.0 : TIME_ERROR));
        add_schedule(p, r);
        swap_event_end[p] = swap_at_high[p] + EVENT_TOLERANCE;
        boundary_low[p] = swap_at[p];
        boundary_high[p] = swap_at_high[p];
      end
      oper_base[p] = admin_base[p];
      oper_length[p] = admin_length[p];
      oper_cycle[p] = admin_cycle[p];
      oper_base_time[p] = admin_base_time[p];
      swap_event[p] = swap_at[p];
      armed[p] = 0;
      if (p == trace_port)
        for (int k = 0; k < schedules[p].items.size(); k++)
          $display("  after swap, schedule %0d: sim %0.1f to %0.1f, first start %0.1f, alternative %0b", schedules[p].items[k].id,
                   schedules[p].items[k].from_sim, schedules[p].items[k].until_sim, schedules[p].items[k].first_start, schedules[p].items[k].alternative);
    end
  endfunction

  // The bench read the boundary that the block took: the offers made between the two candidates must come from the
  // list that was operating under that outcome, and SWAP_LATE must agree.
  function automatic void check_swap_outcome(int p, logic [63:0] boundary);
    bit took_first;
    tas_schedule ruling;
    real from;
    real to;
    if (real'(boundary) != boundary_low[p] && real'(boundary) != boundary_high[p]) begin
      fail($sformatf("port %0d: SWAP_BOUNDARY %0d is neither %0.0f nor %0.0f", p, boundary, boundary_low[p],
                     boundary_high[p]));
      return;
    end
    took_first = real'(boundary) == boundary_low[p];
    ruling = took_first ? alternative_new[p] : alternative_old[p];
    from = boundary_low[p] + TIME_ERROR + PICK_LAG;
    to = boundary_high[p] - TIME_ERROR;
    foreach (offer_log[i]) begin
      bit found;
      if (offer_log[i].port != p || offer_log[i].network < from || offer_log[i].network > to)
        continue;
      found = 0;
      if (ruling != null)
        foreach (ruling.windows[k])
          if (ruling.windows[k].stream == offer_log[i].stream)
            found = 1;
      if (!found)
        fail($sformatf("port %0d: stream %0d offered at %0.0f from the list that the boundary %0d rules out", p,
                       offer_log[i].stream, offer_log[i].network, boundary));
    end
    if (swap_late_state[p] == 2)
      swap_late_state[p] = took_first ? 0 : 1;
    boundary_low[p] = real'(boundary);
    boundary_high[p] = real'(boundary);
    schedules[p].settle();
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // TIME EVENTS
  // The time domain was reset from assert_sim to release_sim. Windows close and every port restarts.
  function automatic void time_reset_start(real assert_sim);
    invalid_from_sim = assert_sim;
    invalid_until_sim = 1.0e30;
    valid_from_sim = 1.0e30;
  endfunction

  function automatic void time_reset(real assert_sim, real release_sim);
    real release_network;
    release_network = rebun_tas_tb.timer.at(release_sim);
    invalid_from_sim = assert_sim;
    invalid_until_sim = release_sim;
    valid_from_sim = release_sim + 400.0;
    for (int p = 0; p < PORTS; p++) begin
      tas_schedule old;
      tas_schedule r;
      old = current_schedule(p);
      close_schedules(p, assert_sim + 6.0 * period());
      exempt_until[p] = release_sim + 400.0;
      if (old == null || old.cycle_time == 0)
        continue;
      r = old.copy();
      r.from_sim = assert_sim;
      r.until_sim = 1.0e30;
      r.first_start = first_grid(longint'(oper_base_time[p]), old.cycle_time, release_network + real'(SWAP_LEAD));
      r.sure_start = first_grid(longint'(oper_base_time[p]), old.cycle_time, release_network + 400.0 + real'(SWAP_LEAD));
      add_schedule(p, r);
    end
  endfunction

  // The network time stepped by size at step_sim.
  function automatic void time_step(real step_sim, longint size);
    real after;
    after = rebun_tas_tb.timer.at(step_sim);
    invalid_from_sim = step_sim;
    invalid_until_sim = step_sim;
    valid_from_sim = step_sim + 400.0;
    for (int p = 0; p < PORTS; p++) begin
      tas_schedule old;
      tas_schedule shifted;
      tas_schedule r;
      old = current_schedule(p);
      close_schedules(p, step_sim);
      exempt_until[p] = step_sim + 400.0;
      if (old == null || old.cycle_time == 0)
        continue;
      shifted = old.copy();
      shifted.from_sim = step_sim;
      shifted.until_sim = step_sim + 400.0;
      shifted.shift = old.shift - real'(size);
      add_schedule(p, shifted);
      r = old.copy();
      r.shift = 0.0;
      r.from_sim = step_sim;
      r.until_sim = 1.0e30;
      r.first_start = first_grid(longint'(oper_base_time[p]), old.cycle_time, after + real'(SWAP_LEAD));
      r.sure_start = first_grid(longint'(oper_base_time[p]), old.cycle_time, after + 400.0 + real'(SWAP_LEAD));
      add_schedule(p, r);
    end
  endfunction

  // Core reset: registers return to reset values, ports are disabled, the calendar keeps its words.
  function automatic void core_reset();
    real now_sim;
    now_sim = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      close_schedules(p, now_sim);
      exempt_until[p] = now_sim + 100.0;
      resume_unjudged[p] = 1;
      clear_records(p);
    end
    reset_registers();
    valid_from_sim = 1.0e30;
    invalid_from_sim = now_sim;
    invalid_until_sim = now_sim;
  endfunction

  function automatic void time_valid_from(real sim_time);
    valid_from_sim = sim_time;
  endfunction

  // Lists and latencies follow the entries that the block reports, so that the bench holds at every size.
  function automatic void set_entries(int count);
    entries = count;
    for (int p = 0; p < PORTS; p++)
      live_delay[p] = 10 * entries + 12 + 13;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // WINDOW QUERIES
  // Find the window of stream s on port p that allows an offer at the grant pins in cycle g for counted time. A
  // preemptable head (whole above zero) checked at or past its window's hold point counts its whole time.
  function automatic bit legal_window(int p, int s, longint g, longint counted, longint whole, output real open_at,
                                      output real close_at, output int prio, output longint key);
    real t_grant;
    real s_grant;
    t_grant = network_of(g);
    s_grant = sim_of(g);
    for (int k = 0; k < schedules[p].items.size(); k++) begin
      tas_schedule r;
      r = schedules[p].items[k];
      if (!r.covers(s_grant) && !r.covers(s_grant - PICK_LAG - TIME_ERROR))
        continue;
      for (int i = 0; i < r.windows.size(); i++) begin
        if (r.windows[i].stream != s)
          continue;
        for (int view = 0; view < 2; view++) begin
          real t;
          real start;
          real opens;
          real closes;
          real offset_low;
          longint needed;
          t = view == 0 ? t_grant : t_grant - PICK_LAG - TIME_ERROR;
          start = r.cycle_start(t);
          if (start < 0)
            continue;
          opens = start + real'(r.windows[i].open);
          closes = start + real'(r.windows[i].close);
          if (t_grant < opens - TIME_ERROR)
            continue;
          if (t_grant - PICK_LAG - TIME_ERROR >= closes)
            continue;
          offset_low = opens - TIME_ERROR;
          if (t_grant - PICK_LAG - TIME_ERROR > offset_low)
            offset_low = t_grant - PICK_LAG - TIME_ERROR;
          needed = counted;
          if (whole > 0 && offset_low >= closes - real'(unpreemptible(p) + hold_delay[p]))
            needed = whole;
          if (real'(needed) <= closes - offset_low - real'(lead[p])) begin
            open_at = opens;
            close_at = closes;
            prio = r.windows[i].prio;
            key = (longint'(p) << 56) | (longint'(r.id % 256) << 48) | (longint'(i) << 40) | (r.cycle_index(t) & 40'hff_ffff_ffff);
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // Cycle of a response header, or -1 before it is sent. The driver keeps the last 64 headers, and one that it no
  // longer keeps was sent long ago.
  function automatic longint header_of(longint number);
    longint header;
    header = rebun_tas_tb.cfg.header_cycle(number);
    if (header < 0 && number < rebun_tas_tb.cfg.headers_seen)
      return 0;
    return header;
  endfunction

  // A write takes effect at some point from its last word to its response header, so a take within one cycle of that
  // time may load either value.
  function automatic bit delay_unsettled(int p, longint cycle);
    longint header;
    if (head_delay_response[p] < 0 || cycle + 1 < head_delay_written[p])
      return 0;
    header = header_of(head_delay_response[p]);
    return header < 0 || cycle <= header + 1;
  endfunction

  // The same for OVERHEAD, RATE and ADD_FRAG_SIZE, whose terms must all be in force by the response header.
  function automatic bit parameters_unsettled(int p, longint cycle);
    longint header;
    if (parameter_response[p] < 0 || cycle + 1 < parameter_written[p])
      return 0;
    header = header_of(parameter_response[p]);
    return header < 0 || cycle <= header + 1;
  endfunction

  function automatic void exchange_parameters(int p);
    int value;
    value = overhead[p];
    overhead[p] = old_overhead[p];
    old_overhead[p] = value;
    value = rate[p];
    rate[p] = old_rate[p];
    old_rate[p] = value;
    value = add_frag_size[p];
    add_frag_size[p] = old_add_frag_size[p];
    old_add_frag_size[p] = value;
  endfunction

  function automatic longint whole_time(int p, frame_t f);
    return f.preempt ? longint'(f.length + overhead[p]) * rate[p] : 0;
  endfunction

  // An offer or take judged at the present values, or at the values before a write whose response was not yet sent.
  function automatic bit legal_now(int p, int s, longint g, frame_t f, bit on_wire, output longint counted,
                                   output real open_at, output real close_at, output int prio, output longint key);
    bit legal;
    counted = counted_head(p, f, on_wire);
    legal = legal_window(p, s, g, counted, whole_time(p, f), open_at, close_at, prio, key);
    if (!legal && parameters_unsettled(p, g)) begin
      longint counted_before;
      exchange_parameters(p);
      counted_before = counted_head(p, f, on_wire);
      legal = legal_window(p, s, g, counted_before, whole_time(p, f), open_at, close_at, prio, key);
      exchange_parameters(p);
    end
    return legal;
  endfunction

  // The head delay of a take is the value of HEAD_DELAY in the cycle of the take.
  function automatic void take_delay(int p, longint g, output int low, output int high);
    low = head_delay[p];
    high = head_delay[p];
    if (delay_unsettled(p, g)) begin
      low = head_delay_low[p];
      high = head_delay_high[p];
    end
  endfunction

  // Pending as long as the block may hold the stream back.
  function automatic bit pending(int p, int s, longint cycle);
    return cycle < stream_state(p, s).released(cycle + 1, 1);
  endfunction

  function automatic longint counted_head(int p, frame_t f, bit preemptable_on_wire);
    longint t;
    t = counted_time(f.length, f.preempt, overhead[p], rate[p], add_frag_size[p]);
    if (!f.preempt && preemptable_on_wire)
      t = t + unpreemptible(p);
    return t;
  endfunction

  // Counted time of a head checked at an offset: a preemptable head at or past its window's hold point counts whole.
  function automatic longint counted_at(int p, frame_t f, bit preemptable_on_wire, real closes, real offset);
    if (f.preempt && !before_hold_point(p, closes, offset))
      return whole_time(p, f);
    return counted_head(p, f, preemptable_on_wire);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // TAKE RECORDS
  // Where a case turns them on, every taken stream is pending only until the port's first turn at least
  // HEAD_DELAY + 3 cycles after its take, and must then be asked about again within one turn for each current and next
  // cycle entry (exact_asks). A port whose table holds an open window of a stream that is surely not pending must make
  // a request at every turn, and each such stream with a frame queued must be asked about within the same allowance,
  // however many takes of the port are still pending.
  function automatic void clear_records(int p);
    for (int c = 0; c < 2; c++) begin
      class_last[p][c] = -1;
      class_last_low[p][c] = 0;
    end
    preemptable_pairs[p] = 0;
    asks_judged[p] = 0;
    port_request[p] = -1;
    free_since[p] = -1;
    free_stalls[p] = 0;
    free_reported[p] = -1;
    free_windows_judged[p] = 0;
    for (int i = asks.size() - 1; i >= 0; i--)
      if (asks[i].port == p)
        asks.delete(i);
  endfunction

  function automatic longint ask_slack();
    return 3 + 10 * longint'(2 * entries + 1);
  endfunction

  function automatic void note_take(int p, bit express, int s, longint g, int low, int high);
    int c;
    c = express ? 1 : 0;
    if (!express && class_last[p][0] >= 0 && g < class_last[p][0] + class_last_low[p][0])
      preemptable_pairs[p]++;
    class_last[p][c] = g;
    class_last_low[p][c] = low;
    if (exact_asks[p] && low > 0)
      asks.push_back('{p, s, g + low, g + high + ask_slack()});
  endfunction

  function automatic void note_request(int p, int s, longint t);
    port_request[p] = t;
    if (unasked.exists(p * 4096 + s))
      unasked.delete(p * 4096 + s);
    for (int i = asks.size() - 1; i >= 0; i--)
      if (asks[i].port == p && asks[i].stream == s && t >= asks[i].from) begin
        if (t > asks[i].due)
          fail($sformatf("port %0d: stream %0d asked about again %0d cycles after its head delay, over %0d", p, s,
                         t - asks[i].from, asks[i].due - asks[i].from));
        else
          asks_judged[p]++;
        asks.delete(i);
      end
  endfunction

  // A request still owed at the end of a case.
  function automatic void end_records(int p, longint now);
    foreach (asks[i])
      if (asks[i].port == p && now > asks[i].due)
        fail($sformatf("port %0d: stream %0d not asked about again %0d cycles after its head delay", p, asks[i].stream,
                       now - asks[i].from));
    record_checks[p] = 0;
    exact_asks[p] = 0;
    for (int i = asks.size() - 1; i >= 0; i--)
      if (asks[i].port == p)
        asks.delete(i);
    free_since[p] = -1;
  endfunction

  // First cycle from which stream s of port p is surely no longer pending: the first turn of the port at least
  // HEAD_DELAY + 3 cycles after its last take, with two cycles for the take to reach the block.
  function automatic longint free_from(int p, int s, longint g);
    return stream_state(p, s).released(g + 1, 1) + 3 + 10 + 2;
  endfunction

  // Open windows of streams that are surely not pending. The window must have been in its entry for a few cycles, so
  // a staged window that moved in at its open offset counts from then on.
  function automatic void check_requests(int p, longint g);
    real t;
    real s_now;
    int first_stream;
    bit found;
    t = network_of(g);
    s_now = sim_of(g);
    found = 0;
    first_stream = -1;
    if (record_checks[p] && s_now >= exempt_until[p] && s_now >= valid_from_sim) begin
      for (int k = 0; k < schedules[p].items.size(); k++) begin
        tas_schedule r;
        real start;
        r = schedules[p].items[k];
        if (!r.covers(s_now - 4.0 * period()) || !r.covers(s_now) || r.alternative)
          continue;
        start = r.cycle_start(t);
        if (start < 0 || start < r.sure_start || start != r.cycle_start(t - PICK_LAG - TIME_ERROR))
          continue;
        for (int i = 0; i < r.windows.size(); i++) begin
          window_t w;
          frame_t f;
          longint from;
          longint opened;
          tas_stream_state state;
          w = r.windows[i];
          if (r.late[i] || t < start + real'(w.open) + TIME_ERROR + PICK_LAG ||
              t + TIME_ERROR + PICK_LAG >= start + real'(w.close))
            continue;
          from = free_from(p, w.stream, g);
          if (g < from)
            continue;
          if (!found)
            first_stream = w.stream;
          found = 1;

          // this stream must be asked about
          if (!rebun_tas_tb.qm.head(p, w.stream, f))
            continue;
          opened = g - longint'($floor((t - (start + real'(w.open) + TIME_ERROR + PICK_LAG)) / period()));
          if (opened > from)
            from = opened;
          state = stream_state(p, w.stream);
          if (g - from > ask_slack() && state.request_in(from, g) < 0 && !unasked.exists(p * 4096 + w.stream)) begin
            fail($sformatf("port %0d: stream %0d not asked about for %0d cycles while its window is open and it is not pending, over %0d",
                           p, w.stream, g - from, ask_slack()));
            unasked[p * 4096 + w.stream] = from;
          end
        end
      end
    end
    if (!found) begin
      free_since[p] = -1;
      return;
    end
    free_windows_judged[p]++;
    if (free_since[p] < 0) begin
      free_since[p] = g;
      free_stalls[p] = rebun_tas_tb.qm.stalls;
    end
    if (port_request[p] > free_since[p]) begin
      free_since[p] = port_request[p];
      free_stalls[p] = rebun_tas_tb.qm.stalls;
    end
    // one report until the port asks again
    if (g - free_since[p] - (rebun_tas_tb.qm.stalls - free_stalls[p]) > 15 && port_request[p] >= free_reported[p]) begin
      fail($sformatf("port %0d: no request for %0d cycles while the window of stream %0d is open and the stream is not pending",
                     p, g - free_since[p], first_stream));
      free_reported[p] = g;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // OFFERS
  function automatic void check_offer(int p, longint g);
    int s;
    bit express;
    frame_t f;
    bit have;
    tas_stream_state state;
    longint taken;
    int delay;
    longint counted;
    real open_at;
    real close_at;
    int prio;
    longint key;
    bit exempt;

    s = int'(gnt_stream[12 * p +: 12]);
    express = gnt_express[p];
    exempt = sim_of(g) < exempt_until[p];
    offers[p]++;
    if (p == trace_port)
      $display("%0d offer stream %0d express %0b at %0.1f", g, s, express, network_of(g));
    offer_log.push_back('{p, s, sim_of(g), network_of(g)});
    if (offer_log.size() > 4000)
      void'(offer_log.pop_front());

    if (g - last_offer[p] < 10)
      fail($sformatf("port %0d: offers %0d cycles apart", p, g - last_offer[p]));
    last_offer[p] = g;

    if (express && !history_ready[p][2])
      fail($sformatf("port %0d: express offer of stream %0d without gnt_ready two cycles before", p, s));
    if (!express && !history_pready[p][2])
      fail($sformatf("port %0d: preemptable offer of stream %0d without gnt_pready two cycles before", p, s));
    if (!express && (history_hold[p][0] || history_hold[p][1]))
      fail($sformatf("port %0d: preemptable offer of stream %0d while gnt_hold is high", p, s));

    have = rebun_tas_tb.qm.head(p, s, f);
    if (!have) begin
      fail($sformatf("port %0d: offer of stream %0d, which has no frame queued", p, s));
      return;
    end
    if (express == f.preempt)
      fail($sformatf("port %0d: offer of stream %0d with gnt_express %0d for a %s head", p, s, express,
                     f.preempt ? "preemptable" : "express"));

    state = stream_state(p, s);
    taken = state.take_before(g);
    delay = state.delay_before(g, 0);
    if (g < taken + delay + 7)
      fail($sformatf("port %0d: stream %0d offered %0d cycles after its take, head delay %0d", p, s, g - taken, delay));
    else if (state.request_in(taken + delay, g - 7) < 0)
      fail($sformatf("port %0d: stream %0d offered without a request made after its head delay", p, s));

    if (exempt)
      return;
    if (!legal_now(p, s, g, f, history_pframe[p][4:0] == 5'b11111, counted, open_at, close_at, prio, key)) begin
      fail($sformatf("port %0d: offer of stream %0d (%0d octets, counted %0d ns) at network %0.1f fits no open window",
                     p, s, f.length, counted, network_of(g)));
      if (p == trace_port)
        for (int k = 0; k < schedules[p].items.size(); k++)
          $display("  schedule %0d: sim %0.1f to %0.1f, first start %0.1f, cycle %0d, %0d windows, alternative %0b", schedules[p].items[k].id,
                   schedules[p].items[k].from_sim, schedules[p].items[k].until_sim, schedules[p].items[k].first_start, schedules[p].items[k].cycle_time,
                   schedules[p].items[k].windows.size(), schedules[p].items[k].alternative);
      return;
    end
    if (order_checks[p]) begin
      check_order(p, g, s, prio, close_at);
      check_rank(p, g, s, f);
    end
  endfunction

  // Cycle from which a request for window i of r surely asked about this instance of it: after the cycle start and
  // after every earlier window of the same stream in the cycle has closed.
  function automatic longint instance_from(tas_schedule r, int i, real start, longint g, real t_grant);
    real from;
    from = start + 60.0;
    for (int k = 0; k < i; k++)
      if (r.windows[k].stream == r.windows[i].stream && start + real'(r.windows[k].close) + TIME_ERROR + 60.0 > from)
        from = start + real'(r.windows[k].close) + TIME_ERROR + 60.0;
    return g - longint'($floor((t_grant - from) / period()));
  endfunction

  // A head of the same class in a window that opened no later and closes no earlier, counting no more time, is
  // eligible whenever the offered head is, whatever the offset. If it ranks above the offered head, it must win.
  // Such a tie is judged only where the block surely holds that head, so no margin of time is needed. A stream that
  // recurs within two tables' worth of windows is passed by, because its request may have served the other window.
  function automatic void check_rank(int p, longint g, int s, frame_t offered);
    real t_grant;
    real s_grant;
    real t_view;
    longint counted;
    t_grant = network_of(g);
    s_grant = sim_of(g);
    t_view = t_grant - PICK_LAG - TIME_ERROR;
    counted = counted_time(offered.length, offered.preempt, overhead[p], rate[p], add_frag_size[p]);
    for (int k = 0; k < schedules[p].items.size(); k++) begin
      tas_schedule r;
      real start;
      int j;
      int found;
      window_t ws;
      r = schedules[p].items[k];
      if (!r.covers(s_grant - PICK_LAG - TIME_ERROR) || !r.covers(s_grant) || r.alternative)
        continue;
      start = r.cycle_start(t_view);
      if (start < 0 || start != r.cycle_start(t_grant) || start < r.sure_start)
        continue;

      // the offered window
      j = -1;
      found = 0;
      for (int i = 0; i < r.windows.size(); i++)
        if (r.windows[i].stream == s && t_grant + TIME_ERROR >= start + real'(r.windows[i].open) &&
            t_view < start + real'(r.windows[i].close)) begin
          j = i;
          found++;
        end
      if (found != 1 || r.late[j])
        continue;
      ws = r.windows[j];

      for (int i = 0; i < r.windows.size(); i++) begin
        window_t w;
        tas_stream_state state;
        int index;
        frame_t head;
        frame_t now_head;
        bit recurs;
        w = r.windows[i];
        if (i == j || r.late[i] || w.stream == s || w.prio == ws.prio)
          continue;
        if (w.open > ws.open || w.close < ws.close)
          continue;
        recurs = 0;
        for (int d = 1; d < 2 * entries; d++)
          if (r.windows[(i + d) % r.windows.size()].stream == w.stream)
            recurs = 1;
        if (recurs)
          continue;
        state = stream_state(p, w.stream);
        index = state.request_in(state.released(g, 1), g - 7);
        if (index < 0 || !state.request_have[index] || state.requests[index] < instance_from(r, i, start, g, t_grant))
          continue;
        head = state.request_head[index];
        if (!rebun_tas_tb.qm.head(p, w.stream, now_head) || now_head.id != head.id || pending(p, w.stream, g - 1))
          continue;
        if (head.preempt != offered.preempt ||
            counted_time(head.length, head.preempt, overhead[p], rate[p], add_frag_size[p]) > counted ||
            whole_time(p, head) > whole_time(p, offered))
          continue;
        if (w.prio > ws.prio)
          fail($sformatf("port %0d: offered stream %0d (prio %0d) over stream %0d (prio %0d), which fits whenever it does",
                         p, s, ws.prio, w.stream, w.prio));
        else
          tie_wins[p]++;
      end
    end
  endfunction

  // No other head that the block surely holds and surely finds eligible may rank above the offer.
  function automatic void check_order(int p, longint g, int s, int prio, real close_at);
    real t_grant;
    real s_grant;
    t_grant = network_of(g);
    s_grant = sim_of(g);
    for (int k = 0; k < schedules[p].items.size(); k++) begin
      tas_schedule r;
      real start;
      r = schedules[p].items[k];
      if (!r.covers(s_grant - PICK_LAG - TIME_ERROR) || !r.covers(s_grant) || r.alternative)
        continue;
      start = r.cycle_start(t_grant - PICK_LAG - TIME_ERROR);
      if (start < 0 || start != r.cycle_start(t_grant) || start < r.sure_start)
        continue;
      for (int i = 0; i < r.windows.size(); i++) begin
        window_t w;
        tas_stream_state state;
        int index;
        frame_t head;
        frame_t now_head;
        longint counted;
        bit ready;
        longint start_cycle;
        w = r.windows[i];
        if (w.stream == s || r.late[i])
          continue;
        if (!(w.prio > prio || (w.prio == prio && start + real'(w.close) < close_at - 1.0)))
          continue;
        if (t_grant - PICK_LAG - TIME_ERROR < start + real'(w.open) || t_grant + TIME_ERROR >= start + real'(w.close))
          continue;
        state = stream_state(p, w.stream);
        start_cycle = g - longint'($ceil((t_grant - start - 60.0) / period()));
        index = state.request_in(state.released(g, 1), g - 7);
        if (index < 0 || state.requests[index] < start_cycle || !state.request_have[index])
          continue;
        head = state.request_head[index];
        if (!rebun_tas_tb.qm.head(p, w.stream, now_head) || now_head.id != head.id)
          continue;
        if (pending(p, w.stream, g - 1))
          continue;
        counted = counted_at(p, head, history_pframe[p][5:0] != 0, start + real'(w.close), t_grant + TIME_ERROR);
        ready = head.preempt ? history_pready[p][2] && !history_hold[p][0] && !history_hold[p][1] : history_ready[p][2];
        if (!ready)
          continue;
        if (real'(counted) <= start + real'(w.close) - (t_grant + TIME_ERROR) - real'(lead[p]))
          fail($sformatf("port %0d: offered stream %0d (prio %0d) over eligible stream %0d (prio %0d, %0d ns)",
                         p, s, prio, w.stream, w.prio, counted));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // CALLS FROM THE QUEUE MANAGER AND THE MACS
  function automatic void on_request(longint t, int p, int s, bit have, frame_t head);
    tas_stream_state state;
    longint taken;
    request_count++;
    if (p >= PORTS) begin
      fail($sformatf("request for port %0d", p));
      return;
    end
    if (last_request >= 0 && wheel_checks) begin
      int distance;
      distance = (p - last_request_port + PORTS) % PORTS;
      if (distance == 0)
        distance = PORTS;
      if (t - last_request < distance)
        fail($sformatf("request for port %0d %0d cycles after port %0d breaks the wheel order", p, t - last_request,
                       last_request_port));
      if (rebun_tas_tb.qm.stall_mode == 0) begin
        int phase;
        phase = int'((t - longint'(p)) % PORTS);
        if (wheel_phase >= 0 && phase != wheel_phase)
          fail($sformatf("request for port %0d in cycle %0d is off its wheel slot", p, t));
        wheel_phase = phase;
      end
    end
    last_request = t;
    last_request_port = p;
    if (!allowed_stream[p][s])
      fail($sformatf("request for port %0d stream %0d, which no list of the port holds", p, s));
    state = stream_state(p, s);
    taken = state.take_before(t);
    if (t < state.released(t, 0))
      fail($sformatf("request for port %0d stream %0d %0d cycles after its take, head delay %0d", p, s, t - taken,
                     state.delay_before(t, 0)));
    note_request(p, s, t);
    state.add_request(t, have, head);
    if (p == trace_port)
      $display("%0d request stream %0d: %s %0d octets", t, s, have ? "head" : "empty", head.length);
  endfunction

  function automatic bit on_take(int p, int s, bit express, longint g, output frame_t f);
    int low;
    int high;
    real open_at;
    real close_at;
    int prio;
    longint key;
    longint counted;
    if (!rebun_tas_tb.qm.head(p, s, f))
      return 0;
    takes[p]++;
    resume_unjudged[p] = 0;
    if (p == trace_port)
      $display("%0d take stream %0d frame %0d", g, s, f.id);
    take_delay(p, g, low, high);
    stream_state(p, s).add_take(g, low, high);
    note_take(p, express, s, g, low, high);
    rebun_tas_tb.qm.take(p, s, f.id, g, low);
    if (sim_of(g) >= exempt_until[p] &&
        legal_now(p, s, g, f, history_pframe[p][4:0] == 5'b11111, counted, open_at, close_at, prio, key)) begin
      frame_close[f.id] = close_at;
      if (taken_instances.exists(key))
        taken_instances[key]++;
      else
        taken_instances[key] = 1;
      if (f.preempt) begin
        p_close[p] = close_at;
        p_close_cycle[p] = g;
        p_whole[p] = whole_time(p, f);
        p_length[p] = f.length;
        p_room[p] = real'(p_whole[p] + lead[p]) <= close_at - (network_of(g) - PICK_LAG - TIME_ERROR);
      end
    end else if (f.preempt) begin
      p_close[p] = 1.0e30;
      p_close_cycle[p] = g;
      p_length[p] = f.length;
      p_room[p] = 0;
    end

    // an express take while a preemptable frame is on the wire owes the hold at that frame's window
    if (!f.preempt && mac_preemptable[p])
      p_room[p] = 0;
    return 1;
  endfunction

  // Offset of a close within its gate cycle, or -1 where no schedule is known.
  function automatic real close_offset(int p, real close_at);
    tas_schedule r;
    real ct;
    real offset;
    r = current_schedule(p);
    if (r == null || r.cycle_time == 0 || close_at > 1.0e29)
      return -1.0;
    ct = real'(r.cycle_time);
    offset = close_at + r.shift - r.first_start;
    offset = offset - $floor(offset / ct) * ct;
    return offset == 0.0 ? ct : offset;
  endfunction

  // The MAC resumes a suspended frame, after its hold fell or after an express frame ended. The frame counts
  // against the window of its grant or of its last release.
  function automatic void on_resume(int p);
    follow_hold(p, rebun_tas_tb.clocks.cycle - 1);
    p_close_cycle[p] = rebun_tas_tb.clocks.cycle;
    resume_close[p] = p_close[p];
  endfunction

  // RELEASE
  // A fall of gnt_hold at or past the hold point of the window that a preemptable frame on the wire counts against
  // may be a release at the port's turn: the frame then counts against an open window before its own hold point or
  // with room for the whole frame. Where several qualify the block may choose any, so the model keeps the latest
  // close. A fall ahead of the hold point can only end an express wait, and the frame keeps its window. Following the
  // hold here and from the MAC's resume makes the outcome independent of the order of the two at one edge.
  function automatic void follow_hold(int p, longint g);
    bit hold;
    if (hold_followed[p] == g)
      return;
    hold_followed[p] = g;
    hold = gnt_hold[p];
    if (hold_before[p] && !hold && mac_preemptable[p])
      note_release(p, g);
    hold_before[p] = hold;
  endfunction

  function automatic void note_release(int p, longint g);
    real t;
    real edge_time;
    real latest;
    bit room;
    bit disabled;
    bit possible;
    bit sure;
    bit express_on_wire;
    t = network_of(g);
    edge_time = p_close[p] - real'(unpreemptible(p) + hold_delay[p]);
    if (p_close[p] < 1.0e29 && t < edge_time - TIME_ERROR - PICK_LAG)
      return;
    possible = release_possible(p, t, sim_of(g), room, latest, disabled);
    sure = p_close[p] < 1.0e29 && !p_room[p] && t >= edge_time + TIME_ERROR + 3.0 * period() &&
           g - p_close_cycle[p] > 5 && history_pframe[p][5:0] == 6'b111111;
    if (!possible && sure && sim_of(g) >= exempt_until[p] && !resume_unjudged[p])
      fail($sformatf("port %0d: gnt_hold fell for a held frame with no open window before its hold point or with room for it",
                     p));
    releases[p]++;
    if (disabled) begin
      p_close[p] = 1.0e30;
      p_room[p] = 1;
      return;
    end
    if (latest < 0.0)
      return;
    if (p_close[p] < 1.0e29 && close_offset(p, latest) != close_offset(p, p_close[p]))
      moved_releases[p]++;
    if (p_close[p] > 1.0e29 || latest > p_close[p])
      p_close[p] = latest;
    p_close_cycle[p] = g;

    // No room while an express frame may be on the wire. The model takes it away only where gnt_ready has been low
    // for the whole pick, so an express frame is surely on the wire.
    express_on_wire = history_ready[p][7:0] == 0 && mac_express_busy[p];
    p_room[p] = room && !express_on_wire;
    if (express_on_wire)
      releases_under_express[p]++;
  endfunction

  function automatic void on_segment(int p, int s, int id, int kind, bit last, real start_sim, real end_sim);
    real end_network;
    real close_at;
    wire_segments[p]++;
    if (!last)
      preemptions[p]++;
    if (rebun_tas_tb.timer.jump_time >= start_sim - 1000.0 || start_sim < exempt_until[p] + 2000.0)
      return;
    end_network = rebun_tas_tb.timer.at(end_sim);
    if (kind == 2 && resume_unjudged[p])
      return;
    if (kind == 2)
      close_at = resume_close[p];
    else if (frame_close.exists(id))
      close_at = frame_close[id];
    else
      return;
    if (end_network > close_at + WIRE_SLACK)
      fail($sformatf("port %0d: %s of stream %0d frame %0d ends at %0.1f, %0.1f ns after its window closes",
                     p, kind == 0 ? "express frame" : kind == 1 ? "preemptable frame" : "resumed fragment", s, id,
                     end_network, end_network - close_at));
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // LIVENESS
  // A head that stays eligible must be offered within the stated latency.
  function automatic void check_liveness(int p, longint g);
    real t;
    real s_now;
    bit eligible;
    t = network_of(g);
    s_now = sim_of(g);
    eligible = 0;
    if (live_on[p] && s_now >= exempt_until[p] && s_now >= valid_from_sim) begin
      for (int k = 0; k < schedules[p].items.size(); k++) begin
        tas_schedule r;
        real start;
        r = schedules[p].items[k];
        if (!r.covers(s_now - 4.0 * period()) || !r.covers(s_now) || r.alternative)
          continue;
        start = r.cycle_start(t);
        if (start < 0 || start < r.sure_start)
          continue;
        for (int i = 0; i < r.windows.size() && !eligible; i++) begin
          window_t w;
          frame_t f;
          bit ready;
          longint counted;
          w = r.windows[i];
          if (r.late[i])
            continue;
          if (t < start + real'(w.open) + TIME_ERROR + PICK_LAG)
            continue;
          if (!rebun_tas_tb.qm.head(p, w.stream, f))
            continue;
          if (pending(p, w.stream, g))
            continue;
          ready = f.preempt ? history_pready[p][2:0] == 3'b111 && history_hold[p][2:0] == 3'b000
                            : history_ready[p][2:0] == 3'b111;
          if (!ready)
            continue;
          counted = counted_at(p, f, history_pframe[p][5:0] != 0, start + real'(w.close), t + TIME_ERROR + PICK_LAG);
          if (real'(counted + lead[p]) + LIVE_MARGIN <= start + real'(w.close) - t)
            eligible = 1;
        end
      end
    end
    if (!eligible || gnt_valid[p]) begin
      since[p] = g;
      since_stalls[p] = rebun_tas_tb.qm.stalls;
    end else if (g - since[p] - (rebun_tas_tb.qm.stalls - since_stalls[p]) > live_delay[p]) begin
      fail($sformatf("port %0d: an eligible head waited %0d cycles without an offer", p, g - since[p]));
      since[p] = g;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // HOLD
  // A window at a network time t: surely or possibly before its hold point, and surely or possibly with room for the
  // whole suspended frame at the values in force.
  function automatic bit before_hold_point(int p, real closes, real offset);
    return offset < closes - real'(unpreemptible(p) + hold_delay[p]);
  endfunction

  function automatic bit room_for_whole(int p, real closes, real offset, real margin);
    return real'(longint'(p_length[p] + overhead[p]) * rate[p] + lead[p]) + margin <= closes - offset;
  endfunction

  // The hold of a suspended frame may fall: some window may be open before its hold point or with room for the
  // whole frame, or the port may be disabled. Room tells whether such a window had room for the whole frame, latest
  // gives the latest close among those windows (-1 for none), and disabled that the port may have no list.
  function automatic bit release_possible(int p, real t, real s_now, output bit room, output real latest,
                                          output bit disabled);
    bit possible;
    tas_schedule ruling;
    possible = 0;
    room = 0;
    latest = -1.0;
    disabled = 0;
    ruling = current_schedule(p);
    if (ruling == null) begin
      disabled = 1;
      return 1;
    end
    for (int k = 0; k < schedules[p].items.size(); k++) begin
      tas_schedule r;
      r = schedules[p].items[k];
      if (!r.covers(s_now) && !r.covers(s_now - PICK_LAG - TIME_ERROR))
        continue;
      if (r.cycle_time == 0) begin
        possible = 1;
        disabled = 1;
      end
      for (int view = 0; view < 2; view++) begin
        real start;
        start = r.cycle_start(view == 0 ? t : t - PICK_LAG - TIME_ERROR);
        if (start < 0)
          continue;
        for (int i = 0; i < r.windows.size(); i++) begin
          real closes;
          real early;
          bit qualifies;
          closes = start + real'(r.windows[i].close);
          early = t - PICK_LAG - TIME_ERROR;
          if (t < start + real'(r.windows[i].open) - TIME_ERROR || early >= closes)
            continue;
          qualifies = 0;
          if (before_hold_point(p, closes, early))
            qualifies = 1;
          if (room_for_whole(p, closes, early, 0.0)) begin
            qualifies = 1;
            room = 1;
          end
          if (qualifies) begin
            possible = 1;
            if (closes > latest)
              latest = closes;
          end
        end
      end
    end
    return possible;
  endfunction

  // The hold of a suspended frame is surely due to fall: a window is surely open and surely before its hold point or
  // with room for the whole frame, by a margin for the core time and the pick, or the port is disabled.
  function automatic bit release_due(int p, longint g, real t, real s_now);
    tas_schedule ruling;
    ruling = current_schedule(p);
    if (ruling != null && ruling.cycle_time == 0 && ruling.covers(s_now - 4.0 * period()))
      return 1;
    for (int k = 0; k < schedules[p].items.size(); k++) begin
      tas_schedule r;
      real start;
      r = schedules[p].items[k];
      if (!r.covers(s_now - 4.0 * period()) || !r.covers(s_now) || r.alternative)
        continue;
      start = r.cycle_start(t);
      if (start < 0 || start < r.sure_start || start != r.cycle_start(t - PICK_LAG - TIME_ERROR))
        continue;
      for (int i = 0; i < r.windows.size(); i++) begin
        real closes;
        closes = start + real'(r.windows[i].close);
        if (r.late[i] || t < start + real'(r.windows[i].open) + TIME_ERROR + PICK_LAG || t + TIME_ERROR >= closes)
          continue;
        if (before_hold_point(p, closes, t + TIME_ERROR + PICK_LAG) || room_for_whole(p, closes, t, LIVE_MARGIN))
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_hold(int p, longint g);
    real t;
    real edge_time;
    bit room;
    real latest;
    bit disabled;
    t = network_of(g);
    if (sim_of(g) >= exempt_until[p] && history_hold[p][0] && mac_suspended[p] && !mac_express_busy[p] &&
        history_ready[p][3:0] == 4'b1111 && p_close[p] < 1.0e29 && release_due(p, g, t, sim_of(g))) begin
      if (release_since[p] < 0)
        release_since[p] = g;
      else if (g - release_since[p] > live_delay[p]) begin
        fail($sformatf("port %0d: gnt_hold still high %0d cycles after the suspended frame (%0d octets) was due to resume",
                       p, g - release_since[p], p_length[p]));
        release_since[p] = -1;
      end
    end else begin
      release_since[p] = -1;
    end
    if (history_hold[p][0])
      hold_high_cycles[p]++;
    if (history_ready[p][3:1] == 3'b111 && history_pready[p][3:1] == 3'b111 && history_take[p][4:1] == 0 &&
        history_pframe[p][4:1] == 0 && history_hold[p][0])
      fail($sformatf("port %0d: gnt_hold high with both readies high and no preemptable frame on the wire", p));
    if (!hold_checks[p] || sim_of(g) < exempt_until[p] || p_close[p] > 1.0e29)
      return;
    // gnt_hold rises two cycles after the first cycle whose core time reaches the hold point, and the
    // core time is within TIME_ERROR of the network time, so the rise lies 2 to 3 periods after the
    // hold point in network time, widened by TIME_ERROR either way.
    edge_time = p_close[p] - real'(unpreemptible(p) + hold_delay[p]);
    // one report for each window
    if (history_pframe[p][5:0] == 6'b111111 && g - p_close_cycle[p] > 5 &&
        t >= edge_time + TIME_ERROR + 3.0 * period() && !history_hold[p][0] && !p_room[p] &&
        !release_possible(p, t, sim_of(g), room, latest, disabled) && hold_reported[p] != p_close[p]) begin
      fail($sformatf("port %0d: gnt_hold low %0.1f ns after the hold point of a window closing at %0.1f (offset %0.0f)", p,
                     t - edge_time, p_close[p], close_offset(p, p_close[p])));
      hold_reported[p] = p_close[p];
    end
    if (history_pframe[p][5:0] == 6'b111111 && g - p_close_cycle[p] > 5 && history_ready[p][3:1] == 3'b111 &&
        t + TIME_ERROR < edge_time + 2.0 * period() && history_hold[p][0])
      fail($sformatf("port %0d: gnt_hold high %0.1f ns before the hold point of a window closing at %0.1f", p, edge_time - t,
                     p_close[p]));
  endfunction

  // EXPRESS WAIT
  // The pick would surely choose an express head if both readies were high: an express head surely fits, and it
  // outranks every preemptable head that might be eligible.
  function automatic bit express_wins(int p, longint g, real t, real s_now);
    bit found;
    int best_prio;
    real best_close;
    found = 0;
    best_prio = -1;
    best_close = 0.0;
    for (int k = 0; k < schedules[p].items.size(); k++) begin
      tas_schedule r;
      real start;
      r = schedules[p].items[k];
      if (!r.covers(s_now - 4.0 * period()) || !r.covers(s_now) || r.alternative)
        continue;
      start = r.cycle_start(t);
      if (start < 0 || start < r.sure_start)
        continue;
      for (int i = 0; i < r.windows.size(); i++) begin
        window_t w;
        frame_t f;
        real closes;
        w = r.windows[i];
        closes = start + real'(w.close);
        if (r.late[i] || t < start + real'(w.open) + TIME_ERROR + PICK_LAG)
          continue;
        if (!rebun_tas_tb.qm.head(p, w.stream, f) || f.preempt || pending(p, w.stream, g))
          continue;
        if (real'(counted_head(p, f, history_pframe[p][5:0] != 0) + lead[p]) + LIVE_MARGIN > closes - t)
          continue;
        if (!found || w.prio > best_prio || (w.prio == best_prio && closes < best_close)) begin
          best_prio = w.prio;
          best_close = closes;
        end
        found = 1;
      end
    end
    if (!found)
      return 0;

    for (int k = 0; k < schedules[p].items.size(); k++) begin
      tas_schedule r;
      r = schedules[p].items[k];
      if (!r.covers(s_now) && !r.covers(s_now - PICK_LAG - TIME_ERROR))
        continue;
      for (int view = 0; view < 2; view++) begin
        real start;
        start = r.cycle_start(view == 0 ? t : t - PICK_LAG - TIME_ERROR);
        if (start < 0)
          continue;
        for (int i = 0; i < r.windows.size(); i++) begin
          window_t w;
          frame_t f;
          tas_stream_state state;
          bit preemptable;
          real closes;
          w = r.windows[i];
          closes = start + real'(w.close);
          if (t < start + real'(w.open) - TIME_ERROR - PICK_LAG || t >= closes + TIME_ERROR)
            continue;
          state = stream_state(p, w.stream);
          preemptable = rebun_tas_tb.qm.head(p, w.stream, f) && f.preempt;
          if (state.requests.size() > 0 && state.request_have[state.requests.size() - 1] &&
              state.request_head[state.requests.size() - 1].preempt)
            preemptable = 1;
          if (preemptable && !(w.prio < best_prio || (w.prio == best_prio && closes > best_close + 1.0)))
            return 0;
        end
      end
    end
    return 1;
  endfunction

  // gnt_hold must be high while that express head waits on a low gnt_ready, once the port has had its turns.
  function automatic void check_express_hold(int p, longint g);
    bit waiting;
    waiting = live_on[p] && sim_of(g) >= exempt_until[p] && sim_of(g) >= valid_from_sim &&
              history_ready[p][3:0] == 0 && express_wins(p, g, network_of(g), sim_of(g));
    if (!waiting) begin
      wait_since[p] = g;
      wait_since_stalls[p] = rebun_tas_tb.qm.stalls;
    end else if (g - wait_since[p] - (rebun_tas_tb.qm.stalls - wait_since_stalls[p]) > live_delay[p]) begin
      express_holds[p]++;
      if (!history_hold[p][0]) begin
        fail($sformatf("port %0d: gnt_hold low while an express head has waited %0d cycles on gnt_ready", p,
                       g - wait_since[p]));
        wait_since[p] = g;
        wait_since_stalls[p] = rebun_tas_tb.qm.stalls;
      end
    end
  endfunction

  // Windows that must have been taken once in each of the cycles n_from to n_to.
  function automatic void check_taken(int p, int schedule_id, int window, longint n_from, longint n_to);
    for (longint n = n_from; n <= n_to; n++) begin
      longint key;
      key = (longint'(p) << 56) | (longint'(schedule_id % 256) << 48) | (longint'(window) << 40) | (n & 40'hff_ffff_ffff);
      if (!taken_instances.exists(key))
        fail($sformatf("port %0d: window %0d of gate cycle %0d was never granted", p, window, n));
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // CYCLE
  always @(posedge clk) begin
    longint c;
    longint g;
    real now;
    c = rebun_tas_tb.clocks.cycle;
    g = c - 1;
    now = network_now();
    ring_network[c % RING] = now;
    ring_sim[c % RING] = $realtime;

    for (int p = 0; p < PORTS; p++) begin
      history_ready[p] = {history_ready[p][14:0], gnt_ready[p]};
      history_pready[p] = {history_pready[p][14:0], gnt_pready[p]};
      history_hold[p] = {history_hold[p][14:0], gnt_hold[p]};
      history_take[p] = {history_take[p][14:0], gnt_valid[p] && (gnt_express[p] ? gnt_ready[p] : gnt_pready[p])};
      history_pframe[p] = {history_pframe[p][14:0], mac_preemptable[p]};
    end

    // RESET
    if (checking && !rst_n && !previous_reset) begin
      if (qm_req_valid || gnt_valid != 0 || gnt_hold != 0 || cfg_in_tready || cfg_out_tvalid)
        fail($sformatf("outputs not low in core reset: qm_req_valid %0b gnt_valid %03h gnt_hold %03h cfg_in_tready %0b cfg_out_tvalid %0b",
                       qm_req_valid, gnt_valid, gnt_hold, cfg_in_tready, cfg_out_tvalid));
    end
    previous_reset = !rst_n;

    if (checking && rst_n) begin
      cycles_checked++;
      run_swaps(now, $realtime);
      for (int p = 0; p < PORTS; p++) begin
        if (gnt_valid[p])
          check_offer(p, g);
        check_liveness(p, g);
        check_requests(p, g);
        follow_hold(p, g);
        check_hold(p, g);
        check_express_hold(p, g);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // CONFIGURATION
  function automatic bit in_list(int address, logic [11:0] base, logic [11:0] length);
    int first;
    first = int'(base);
    return length != 0 && address >= first && address < first + int'(length) && (address >> 11) == (first >> 11);
  endfunction

  function automatic bit near(real t, real event_time);
    return t > event_time - EVENT_TOLERANCE && t < event_time + EVENT_TOLERANCE;
  endfunction

  function automatic bit swapping(int p, real t);
    return (t > swap_event[p] - EVENT_TOLERANCE && t < swap_event_end[p]) ||
           (armed[p] && (t > swap_at[p] - EVENT_TOLERANCE || swap_at_late[p] >= 0 && t > swap_decision[p] - EVENT_TOLERANCE));
  endfunction

  // List error flags and count of port p at network time t: sure bits, possible bits and a count range.
  function automatic void list_errors(int p, real t, output int sure, output int maybe, output int count_low,
                                      output int count_high);
    sure = 0;
    maybe = 0;
    count_low = 0;
    count_high = 0;
    for (int k = 0; k < schedules[p].items.size(); k++) begin
      tas_schedule r;
      real ct;
      real until_network;
      r = schedules[p].items[k];
      if (r.bad_count == 0 || r.cycle_time == 0)
        continue;
      ct = real'(r.cycle_time);
      until_network = r.until_sim > 1.0e29 ? 1.0e30 : rebun_tas_tb.timer.at(r.until_sim);
      for (real start = r.first_start; start < until_network && start - real'(SWAP_LEAD) < t + EVENT_TOLERANCE;
           start = start + ct) begin
        real walk_from;
        real walk_to;
        walk_from = start - real'(SWAP_LEAD) - EVENT_TOLERANCE;
        walk_to = start + ct + EVENT_TOLERANCE;
        for (int f = 0; f < 3; f++) begin
          if (!r.bad_flags[f])
            continue;
          if (walk_from >= flags_cleared[p][f] + EVENT_TOLERANCE && walk_to <= t)
            sure |= 1 << f;
          if (walk_to >= flags_cleared[p][f] - EVENT_TOLERANCE)
            maybe |= 1 << f;
        end
        if (walk_from >= count_cleared[p] + EVENT_TOLERANCE && walk_to <= t)
          count_low += r.bad_count;
        if (walk_to >= count_cleared[p] - EVENT_TOLERANCE)
          count_high += r.bad_count;
      end
    end
    if (swap_late_state[p] == 1)
      sure |= F_SWAP_LATE;
    if (swap_late_state[p] != 0)
      maybe |= F_SWAP_LATE;
  endfunction

  // Value and mask of a register read; returns the status.
  function automatic int read_register(int port, int address, output logic [31:0] value, output logic [31:0] mask,
                                       output bit ranged, output logic [31:0] low, output logic [31:0] high);
    real t;
    real s_now;
    t = network_now();
    s_now = $realtime;
    value = 0;
    mask = 32'hffff_ffff;
    ranged = 0;
    low = 0;
    high = 0;
    if (port == GLOBAL_PORT) begin
      case (address)
        G_CAPABILITY: value = CAPABILITY_RESET;
        G_TIME_INCREMENT: value = time_increment;
        G_TIME_STEP_BOUND: value = {8'd0, time_step_bound};
        G_TIME_SAMPLE_DELAY: value = {16'd0, time_sample_delay};
        G_GLOBAL_STATUS: begin
          value[0] = s_now >= valid_from_sim;
          if (!(s_now >= valid_from_sim || (s_now >= invalid_from_sim + 6.0 * period() && s_now < invalid_until_sim)))
            mask[0] = 0;
          value[1] = qm_protocol == 1;
          if (qm_protocol == 2)
            mask[1] = 0;
        end
        G_TIME_LO: begin
          logic [63:0] early;
          logic [63:0] late;
          early = 64'(longint'(t - TIME_ERROR - 8.0));
          late = 64'(longint'(t + TIME_ERROR + 30.0 * period()));
          ranged = 1;
          low = early[31:0];
          high = late[31:0];
          time_high_low = early[63:32];
          time_high_high = late[63:32];
          if (s_now < valid_from_sim)
            ranged = 0;
          if (s_now < valid_from_sim)
            mask = 0;
        end
        G_TIME_HI: begin
          value = time_high_low;
          if (time_high_low != time_high_high)
            mask = 0;
        end
        default: return ST_BAD_ADDRESS;
      endcase
      return ST_OK;
    end
    if (port >= PORTS)
      return ST_BAD_ADDRESS;
    case (address)
      R_ADMIN_BASE: value = {20'd0, admin_base[port]};
      R_ADMIN_LENGTH: value = {20'd0, admin_length[port]};
      R_ADMIN_CYCLE_TIME: value = {8'd0, admin_cycle[port]};
      R_ADMIN_BASE_TIME_LO: value = admin_base_time[port][31:0];
      R_ADMIN_BASE_TIME_HI: value = admin_base_time[port][63:32];
      R_CHANGE_TIME_LO: value = change_time[port][31:0];
      R_CHANGE_TIME_HI: value = change_time[port][63:32];
      R_SWAP_CONTROL: begin
        value[0] = armed[port];
        value[1] = armed[port] && t >= swap_decision[port];
        if (swapping(port, t))
          mask[1:0] = 0;
        if (armed[port] && near(t, swap_decision[port]))
          mask[1] = 0;
      end
      R_OPER_BASE, R_OPER_LENGTH, R_OPER_CYCLE_TIME, R_OPER_BASE_TIME_LO, R_OPER_BASE_TIME_HI: begin
        case (address)
          R_OPER_BASE: value = {20'd0, oper_base[port]};
          R_OPER_LENGTH: value = {20'd0, oper_length[port]};
          R_OPER_CYCLE_TIME: value = {8'd0, oper_cycle[port]};
          R_OPER_BASE_TIME_LO: value = oper_base_time[port][31:0];
          default: value = oper_base_time[port][63:32];
        endcase
        if (swapping(port, t))
          mask = 0;
      end
      R_SWAP_BOUNDARY_LO, R_SWAP_BOUNDARY_HI: begin
        logic [63:0] early;
        logic [63:0] late;
        early = 64'(longint'(boundary_low[port]));
        late = 64'(longint'($ceil(boundary_high[port])));
        if (address == R_SWAP_BOUNDARY_LO) begin
          ranged = 1;
          low = early[31:0];
          high = late[31:0];
        end else begin
          value = early[63:32];
          if (early[63:32] != late[63:32])
            mask = 0;
        end
        if (swapping(port, t)) begin
          ranged = 0;
          mask = 0;
        end
      end
      R_STATUS: begin
        int sure;
        int maybe;
        int count_low;
        int count_high;
        list_errors(port, t, sure, maybe, count_low, count_high);
        value = sure;
        mask = ~(maybe & ~sure);
      end
      R_ERROR_COUNT: begin
        int sure;
        int maybe;
        int count_low;
        int count_high;
        list_errors(port, t, sure, maybe, count_low, count_high);
        if (count_high > 65535)
          count_high = 65535;
        if (count_low > 65535)
          count_low = 65535;
        ranged = 1;
        low = count_low;
        high = count_high;
      end
      R_OVERHEAD: value = overhead[port];
      R_RATE: value = rate[port];
      R_ADD_FRAG_SIZE: value = add_frag_size[port];
      R_LEAD: value = lead[port];
      R_HEAD_DELAY: value = head_delay[port];
      R_HOLD_DELAY: value = hold_delay[port];
      R_OVERHEAD_TIME: value = 32'(overhead[port] * rate[port]);
      R_UNPREEMPTIBLE_TIME: value = 32'(unpreemptible(port));
      default: return ST_BAD_ADDRESS;
    endcase
    return ST_OK;
  endfunction

  function automatic int write_register(int port, int address, logic [31:0] data);
    real t;
    t = network_now();
    if (port == GLOBAL_PORT) begin
      case (address)
        G_TIME_INCREMENT: time_increment = data;
        G_TIME_STEP_BOUND: time_step_bound = data[23:0];
        G_TIME_SAMPLE_DELAY: time_sample_delay = data[15:0];
        G_GLOBAL_STATUS: if (data[1]) qm_protocol = 0;
        default: return ST_BAD_ADDRESS;
      endcase
      return ST_OK;
    end
    if (port >= PORTS)
      return ST_BAD_ADDRESS;
    if (address <= R_CHANGE_TIME_HI && armed[port])
      return ST_ARMED;
    case (address)
      R_ADMIN_BASE: admin_base[port] = data[11:0];
      R_ADMIN_LENGTH: begin
        if (data[11:0] > 2048)
          return ST_BAD_VALUE;
        admin_length[port] = data[11:0];
      end
      R_ADMIN_CYCLE_TIME: begin
        if (data[23:0] != 0 && data[23:0] < MIN_CYCLE)
          return ST_BAD_VALUE;
        admin_cycle[port] = data[23:0];
      end
      R_ADMIN_BASE_TIME_LO: admin_base_time[port][31:0] = data;
      R_ADMIN_BASE_TIME_HI: admin_base_time[port][63:32] = data;
      R_CHANGE_TIME_LO: change_time[port][31:0] = data;
      R_CHANGE_TIME_HI: change_time[port][63:32] = data;
      R_SWAP_CONTROL: begin
        if (!data[0])
          return ST_OK;
        if (armed[port])
          return ST_ARMED;
        if (int'(admin_base[port][10:0]) + int'(admin_length[port]) > 2048)
          return ST_BAD_VALUE;
        arm(port);
      end
      R_STATUS: begin
        for (int f = 0; f < 3; f++)
          if (data[f])
            flags_cleared[port][f] = t;
        if (data[3])
          swap_late_state[port] = 0;
      end
      R_ERROR_COUNT: count_cleared[port] = t;
      R_OVERHEAD, R_RATE, R_ADD_FRAG_SIZE: begin
        longint c;
        if (address == R_RATE && data[7:0] == 0)
          return ST_BAD_VALUE;
        c = rebun_tas_tb.clocks.cycle;
        if (!parameters_unsettled(port, c)) begin
          old_overhead[port] = overhead[port];
          old_rate[port] = rate[port];
          old_add_frag_size[port] = add_frag_size[port];
        end
        case (address)
          R_OVERHEAD: overhead[port] = int'(data[7:0]);
          R_RATE: rate[port] = int'(data[7:0]);
          default: add_frag_size[port] = int'(data[1:0]);
        endcase
        parameter_response[port] = rebun_tas_tb.cfg.commands_taken;
        parameter_written[port] = c;
      end
      R_LEAD: lead[port] = int'(data[15:0]);
      R_HEAD_DELAY: begin
        longint c;
        c = rebun_tas_tb.clocks.cycle;
        if (!delay_unsettled(port, c)) begin
          head_delay_low[port] = head_delay[port];
          head_delay_high[port] = head_delay[port];
        end
        head_delay[port] = int'(data[7:0]);
        if (head_delay[port] < head_delay_low[port])
          head_delay_low[port] = head_delay[port];
        if (head_delay[port] > head_delay_high[port])
          head_delay_high[port] = head_delay[port];
        head_delay_response[port] = rebun_tas_tb.cfg.commands_taken;
        head_delay_written[port] = c;
      end
      R_HOLD_DELAY: hold_delay[port] = int'(data[15:0]);
      default: return ST_BAD_ADDRESS;
    endcase
    return ST_OK;
  endfunction

  // A command has been taken whole: work out its response and apply its effect.
  function automatic void config_command(word_q command);
    logic [31:0] head;
    int opcode;
    int port;
    int address;
    int status;
    int want;
    word_q response;
    word_q mask;
    int range_index;
    logic [31:0] low;
    logic [31:0] high;

    head = command[0];
    opcode = int'(head[31:28]);
    port = int'(head[27:24]);
    address = int'(head[11:0]);
    range_index = -1;
    low = 0;
    high = 0;
    case (opcode)
      OP_WRITE: want = 2;
      OP_READ: want = 1;
      OP_CAL_WRITE: want = 3;
      OP_CAL_READ: want = 1;
      default: want = 0;
    endcase

    response.push_back(head);
    mask.push_back(32'hffff_ffff);
    if (want == 0) begin
      status = ST_BAD_OPCODE;
    end else if (command.size() != want) begin
      status = ST_BAD_LENGTH;
      if (opcode == OP_READ || opcode == OP_CAL_READ) begin
        response.push_back(0);
        mask.push_back(32'hffff_ffff);
      end
      if (opcode == OP_CAL_READ) begin
        response.push_back(0);
        mask.push_back(32'hffff_ffff);
      end
    end else begin
      case (opcode)
        OP_WRITE: status = write_register(port, address, command[1]);
        OP_READ: begin
          logic [31:0] value;
          logic [31:0] value_mask;
          bit ranged;
          status = read_register(port, address, value, value_mask, ranged, low, high);
          if (status != ST_OK) begin
            value = 0;
            value_mask = 32'hffff_ffff;
            ranged = 0;
          end
          response.push_back(value);
          mask.push_back(value_mask);
          if (ranged)
            range_index = 1;
        end
        OP_CAL_WRITE: begin
          status = ST_OK;
          for (int p = 0; p < PORTS; p++)
            if (armed[p] && in_list(address, admin_base[p], admin_length[p]))
              status = ST_ARMED;
          if (status == ST_OK)
            for (int p = 0; p < PORTS; p++)
              if (in_list(address, oper_base[p], oper_length[p]))
                status = ST_LIVE_LIST;
          if (status == ST_OK) begin
            calendar[address] = {command[2], command[1]};
            calendar_known[address] = 1;
          end
        end
        default: begin
          status = ST_OK;
          response.push_back(calendar[address][31:0]);
          response.push_back(calendar[address][63:32]);
          mask.push_back(calendar_known[address] ? 32'hffff_ffff : 32'h0);
          mask.push_back(calendar_known[address] ? 32'hffff_ffff : 32'h0);
        end
      endcase
    end
    response[0][15:12] = 4'(status);
    rebun_tas_tb.cfg.expect_response(response, mask, range_index, low, high);
  endfunction

endmodule
