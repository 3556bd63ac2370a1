`timescale 1ns / 1ps

module rebun_tas_tb;
  import tas_bench_pkg::*;

  typedef logic [31:0] word_q[$];
  typedef window_t window_q[$];
  typedef int int_q[$];
  typedef bit bit_q[$];

  // ---------------------------------------------------------------------------------------------------------------
  // DESIGN AND COMPONENTS
  logic         clk;
  logic         time_clk;
  logic         rst_n;
  logic         time_rst_n;
  logic [63:0]  time_ns;
  logic         qm_req_valid;
  logic         qm_req_ready;
  logic [3:0]   qm_req_port;
  logic [11:0]  qm_req_stream;
  logic         qm_rsp_valid;
  logic [13:0]  qm_rsp_length;
  logic         qm_rsp_preempt;
  logic         qm_rsp_empty;
  logic [9:0]   gnt_valid;
  logic [9:0]   gnt_ready;
  logic [9:0]   gnt_pready;
  logic [119:0] gnt_stream;
  logic [9:0]   gnt_express;
  logic [9:0]   gnt_hold;
  logic [9:0]   mac_preemptable;
  logic [31:0]  cfg_in_tdata;
  logic         cfg_in_tvalid;
  logic         cfg_in_tlast;
  logic         cfg_in_tready;
  logic [31:0]  cfg_out_tdata;
  logic         cfg_out_tvalid;
  logic         cfg_out_tlast;
  logic         cfg_out_tready;
  logic [22:0]  scan_out;

  rebun_tas dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .time_clk       (time_clk),
    .time_rst_n     (time_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (23'd0),
    .scan_out       (scan_out),
    .time_ns        (time_ns),
    .qm_req_valid   (qm_req_valid),
    .qm_req_ready   (qm_req_ready),
    .qm_req_port    (qm_req_port),
    .qm_req_stream  (qm_req_stream),
    .qm_rsp_valid   (qm_rsp_valid),
    .qm_rsp_length  (qm_rsp_length),
    .qm_rsp_preempt (qm_rsp_preempt),
    .qm_rsp_empty   (qm_rsp_empty),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (gnt_ready),
    .gnt_pready     (gnt_pready),
    .gnt_stream     (gnt_stream),
    .gnt_express    (gnt_express),
    .gnt_hold       (gnt_hold),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (cfg_out_tready)
  );

  tas_clock_reset clocks (
    .clk      (clk),
    .time_clk (time_clk),
    .rst_n    (rst_n)
  );

  tas_time_source timer (
    .time_clk   (time_clk),
    .time_ns    (time_ns),
    .time_rst_n (time_rst_n)
  );

  tas_queue_manager qm (
    .clk            (clk),
    .qm_req_valid   (qm_req_valid),
    .qm_req_ready   (qm_req_ready),
    .qm_req_port    (qm_req_port),
    .qm_req_stream  (qm_req_stream),
    .qm_rsp_valid   (qm_rsp_valid),
    .qm_rsp_length  (qm_rsp_length),
    .qm_rsp_preempt (qm_rsp_preempt),
    .qm_rsp_empty   (qm_rsp_empty)
  );

  tas_config_driver cfg (
    .clk            (clk),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (cfg_out_tready)
  );

  for (genvar p = 0; p < PORTS; p++) begin : port
    tas_mac #(.PORT(p)) mac (
      .clk                (clk),
      .gnt_valid          (gnt_valid[p]),
      .gnt_stream         (gnt_stream[12 * p +: 12]),
      .gnt_express        (gnt_express[p]),
      .gnt_hold           (gnt_hold[p]),
      .gnt_ready          (gnt_ready[p]),
      .gnt_pready         (gnt_pready[p]),
      .preemptable_active (mac_preemptable[p])
    );
  end

  tas_model model (
    .clk             (clk),
    .rst_n           (rst_n),
    .qm_req_valid    (qm_req_valid),
    .qm_req_ready    (qm_req_ready),
    .qm_req_port     (qm_req_port),
    .qm_req_stream   (qm_req_stream),
    .gnt_valid       (gnt_valid),
    .gnt_stream      (gnt_stream),
    .gnt_express     (gnt_express),
    .gnt_hold        (gnt_hold),
    .gnt_ready       (gnt_ready),
    .gnt_pready      (gnt_pready),
    .mac_preemptable (mac_preemptable),
    .cfg_in_tready   (cfg_in_tready),
    .cfg_out_tvalid  (cfg_out_tvalid)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // RUN SETTINGS
  string test = "workload";
  string fault = "";                         // +fault= breaks one bench component on purpose, to see the checks fail
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int tag = 0;
  int mac_ready_percent = 100;
  int entries = int'(CAPABILITY_RESET[3:0]);   // windows that may overlap on a port
  longint epoch = 64'd1_099_511_627_776;
  real watchdog_ns = 2_000_000.0;

  function automatic int unsigned random_below(int unsigned limit);
    return next_random(random_state) % limit;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // CONFIGURATION ACCESS
  // Commands are queued without waiting. The driver checks every response word against the model, and against the
  // status, length or value that a test attaches. Only drain and the tasks built on it wait. The queue is a class so
  // that its methods stay calls rather than being copied into every run.
  tas_command_queue commands = new();

  function automatic int send(word_q words, int status = -1, int length = -1, string text = "command");
    return commands.send(words, status, length, text);
  endfunction

  function automatic void write_register(int port, int address, logic [31:0] data, int want = ST_OK);
    commands.write_register(port, address, data, want);
  endfunction

  function automatic int read_number(int port, int address, int want = ST_OK);
    return commands.read_number(port, address, want);
  endfunction

  function automatic void read_register(int port, int address, int want = ST_OK);
    void'(commands.read_number(port, address, want));
  endfunction

  function automatic void check_register(int port, int address, logic [31:0] value, logic [31:0] mask, string text);
    commands.check_register(port, address, value, mask, text);
  endfunction

  function automatic void write_window(int address, window_t w, int want = ST_OK);
    commands.write_window(address, w, want);
  endfunction

  function automatic void read_window(int address);
    commands.read_window(address);
  endfunction

  function automatic void write_wide(int port, int address_low, longint value, int want = ST_OK);
    commands.write_wide(port, address_low, value, want);
  endfunction

  task automatic drain();
    cfg.drain();
  endtask

  task automatic read_wide(int port, int address_low, output longint value);
    int low;
    int high;
    low = read_number(port, address_low);
    high = read_number(port, address_low + 1);
    cfg.drain();
    value = {commands.data_of(high), commands.data_of(low)};
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // SCHEDULE SET-UP
  function automatic longint network_now();
    return longint'(timer.now_ns());
  endfunction

  function automatic void load_list(int bank, int base, window_q windows);
    commands.load_list(bank, base, windows);
  endfunction

  function automatic void set_admin(int p, int bank, int base, int length, longint cycle_time, longint base_time);
    commands.set_admin(p, bank, base, length, cycle_time, base_time);
  endfunction

  function automatic void arm(int p, longint change, int want = ST_OK);
    commands.arm(p, change, want);
  endfunction

  // First cycle start of a list at or after a time.
  function automatic longint grid_after(longint base_time, longint cycle_time, longint at_least);
    if (base_time >= at_least)
      return base_time;
    return base_time + ((at_least - base_time + cycle_time - 1) / cycle_time) * cycle_time;
  endfunction

  // Program and arm a list on a disabled port so that its first cycle starts at the first grid point after at_least,
  // or after the earliest time that leaves the swap lead. The change time sits 1,000 ns ahead of that start, so the
  // boundary is never in doubt.
  task automatic start_port(int p, int bank, int base, window_q windows, longint cycle_time, longint base_time,
                            longint at_least, output longint first_start);
    load_list(bank, base, windows);
    set_admin(p, bank, base, windows.size(), cycle_time, base_time);
    cfg.drain();
    if (at_least < network_now() + SWAP_LEAD + 2500)
      at_least = network_now() + SWAP_LEAD + 2500;
    first_start = grid_after(base_time, cycle_time, at_least);
    arm(p, first_start - 1000);
    cfg.drain();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // BRING-UP
  task automatic wait_time_valid();
    logic [31:0] status;
    int polls;
    int number;
    status = 0;
    polls = 0;
    while (!status[0]) begin
      number = read_number(GLOBAL_PORT, G_GLOBAL_STATUS);
      cfg.drain();
      status = commands.data_of(number);
      polls++;
      if (polls > 200) begin
        model.fail("core time never became valid");
        break;
      end
    end
    model.time_valid_from($realtime);
  endtask

  // The model checks every read of CAPABILITY against its reset value. Lists are shaped by the entries that it
  // reports, so that a table of any size sees the same cases.
  task automatic read_entries();
    int number;
    number = read_number(GLOBAL_PORT, G_CAPABILITY);
    cfg.drain();
    entries = int'(commands.data_of(number) & 32'hF);
    if (entries < MIN_ENTRIES || entries > MAX_ENTRIES) begin
      model.fail($sformatf("CAPABILITY reports %0d entries, outside %0d to %0d", entries, MIN_ENTRIES, MAX_ENTRIES));
      entries = int'(CAPABILITY_RESET[3:0]);
    end
    model.set_entries(entries);
  endtask

  task automatic bring_up();
    timer.start(epoch);
    repeat (4) @(posedge clk);
    model.checking = 1;
    repeat (4) @(posedge clk);
    #5.0;
    time_rst_n = 1;
    model.invalid_until_sim = $realtime;
    repeat (2) @(posedge clk);
    qm.checking = 1;
    cfg.checking = 1;
    clocks.release_reset();
    wait_time_valid();
    read_entries();
    if (fault == "lead") begin
      for (int p = 0; p < PORTS; p++)
        write_register(p, R_LEAD, 16);
      cfg.drain();
      for (int p = 0; p < PORTS; p++)
        model.lead[p] = 64;
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // END OF RUN
  task automatic finish_run();
    cfg.drain();
    read_register(GLOBAL_PORT, G_GLOBAL_STATUS);
    cfg.drain();
    for (int p = 0; p < PORTS; p++) begin
      $write("port %0d: %0d offers, %0d takes, %0d segments, %0d preemptions, %0d moved releases, ", p, model.offers[p],
             model.takes[p], model.wire_segments[p], model.preemptions[p], model.moved_releases[p]);
      $display("hold high %0d cycles, express wait judged in %0d cycles", model.hold_high_cycles[p], model.express_holds[p]);
    end
    $display("requests %0d, stalled cycles %0d, configuration words %0d", qm.transfers, qm.stalls, cfg.words_received);
    $display("FIGURE cycles %0d", clocks.cycle);
    if (model.errors != 0 || model.cycles_checked == 0) begin
      $display("%0d mismatches", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    random_state = seed * 32'h9e37_79b9 + 1;
    epoch = epoch + longint'(seed % 977) * 1_000_003;
    timer.random_state = seed;
    qm.random_state = seed + 17;
    cfg.random_state = seed + 29;
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns);
    model.fail($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // RUNS
  // Wait until the network time reaches t.
  task automatic wait_network(longint t);
    cfg.drain();
    while (network_now() < t)
      @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int_q ints(int a, int b = -1, int c = -1, int d = -1);
    int_q q;
    q.push_back(a);
    if (b >= 0) q.push_back(b);
    if (c >= 0) q.push_back(c);
    if (d >= 0) q.push_back(d);
    return q;
  endfunction

  function automatic bit_q flags(bit a, bit b = 0, int count = 1);
    bit_q q;
    q.push_back(a);
    if (count > 1) q.push_back(b);
    return q;
  endfunction

  function automatic window_t w(int open, int close, int stream, int prio);
    return make_window(open, close, stream, prio);
  endfunction

  // Every window of the port's current list must have been taken in gate cycles n_from to n_to.
  task automatic expect_taken(int p, int_q windows, longint n_from, longint n_to);
    tas_schedule r;
    r = model.current_schedule(p);
    if (r == null) begin
      model.fail($sformatf("port %0d has no schedule to check", p));
      return;
    end
    foreach (windows[i])
      model.check_taken(p, r.id, windows[i], n_from, n_to);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // MIXED LIST, used by workload, backpressure and core_reset
  // Five windows of distinct streams cover the cycle with two or three open at a time. A valid window of another stream
  // follows each list in the calendar, and must never be read as part of it. Variant 1 moves the lists, streams and
  // cycle times, so that nothing left over from variant 0 can pass for them.
  function automatic window_q mixed_list(longint ct, int s);
    window_q q;
    q.push_back(w(0, int'(ct * 3 / 10), s, 3));
    q.push_back(w(0, int'(ct / 2), s + 1, 5));
    q.push_back(w(int'(ct * 3 / 10), int'(ct * 7 / 10), s + 2, 4));
    q.push_back(w(int'(ct / 2), int'(ct), s + 3, 6));
    q.push_back(w(int'(ct * 7 / 10), int'(ct), s + 4, 2));
    return q;
  endfunction

  task automatic mixed_streams(int p, int s);
    qm.stream(p, s, ints(64, 200, 512), flags(0), 4);
    qm.stream(p, s + 1, ints(1500, 300, 800), flags(1), 4);
    qm.stream(p, s + 2, ints(128, 1000), flags(0), 4);
    qm.stream(p, s + 3, ints(1522, 64), flags(1), 4);
    qm.stream(p, s + 4, ints(256, 90, 700), flags(0), 4);
  endtask

  task automatic start_mixed(output longint latest, input int variant = 0);
    longint first;
    latest = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint ct;
      int s;
      int bank;
      int base;
      int decoy;
      ct = 16384 + 1024 * p + 512 * variant;
      s = 16 * p + 1 + 8 * variant;
      bank = (p + variant) % 2;
      base = 40 * p + 8 * variant;
      decoy = 3000 + 16 * p + variant;
      mixed_streams(p, s);
      qm.stream(p, decoy, ints(64), flags(0), 2);
      write_window(bank * 2048 + base + 5, w(0, int'(ct), decoy, 7));
      start_port(p, bank, base, mixed_list(ct, s), ct, 13 + 7 * p, network_now() + SWAP_LEAD + 1500, first);
      if (first > latest)
        latest = first;
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // WORKLOAD RUN
  // All ports busy, queue manager always ready, MACs at line rate.
  task automatic run_workload();
    longint latest;
    longint first_cycle;
    longint first_requests;
    longint cycles;
    longint figure;
    bring_up();
    start_mixed(latest);
    wait_network(latest + 2000);
    first_cycle = clocks.cycle;
    first_requests = qm.transfers;
    wait_cycles(10500);
    cycles = clocks.cycle - first_cycle;
    figure = (qm.transfers - first_requests) * 1000 / cycles;
    $display("FIGURE head_checks_per_kcycle %0d", figure);
    $display("measured over %0d cycles, %0d requests", cycles, qm.transfers - first_requests);
    if (figure < 990)
      model.fail($sformatf("head checks per 1,000 cycles %0d, below 990", figure));
    for (int p = 0; p < PORTS; p++)
      if (model.takes[p] == 0)
        model.fail($sformatf("port %0d transmitted nothing", p));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // WHEEL RUN
  // Every port requests each turn, each port's heads of its own length.
  task automatic run_wheel();
    longint latest;
    longint first;
    longint longest;
    bring_up();
    latest = 0;
    longest = 0;
    for (int p = 0; p < PORTS; p++) begin
      window_q q;
      int length;
      int span;
      longint ct;
      int s;
      length = (p % 2 == 0) ? 300 + 30 * p : 64 + 30 * p;
      span = (length + 20) * 8 + 64 + 600;
      ct = 4 * (span + 300);
      if (ct < MIN_CYCLE)
        ct = MIN_CYCLE;
      if (ct > longest)
        longest = ct;
      s = 100 + 8 * p;
      for (int k = 0; k < 4; k++) begin
        q.push_back(w(k * (span + 300), k * (span + 300) + span, s + k, k + 1));
        qm.stream(p, s + k, ints(length), flags(0), 3);
      end
      start_port(p, 1 - p % 2, 100 + 20 * p, q, ct, 1000 + p, network_now() + SWAP_LEAD + 1500, first);
      if (first > latest)
        latest = first;
    end
    wait_network(latest + 2 * longest + 500);
    for (int p = 0; p < PORTS; p++)
      expect_taken(p, ints(0, 1, 2, 3), 0, 1);
    case_swap_late_every_port();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // HEAD DELAY RUN
  // The head changes exactly HEAD_DELAY cycles after a take.
  task automatic run_head_delay();
    longint latest;
    longint first;
    int delays[4];
    bring_up();
    delays = '{24, 60, 3, 150};
    latest = 0;
    for (int p = 0; p < 8; p++) begin
      window_q q;
      longint ct;
      int s;
      s = 300 + 4 * p;
      if (p < 4) begin
        ct = 20000;
        q.push_back(w(0, 17000, s, 3));
        qm.stream(p, s, ints(1000, 64), flags(0), 3);
        write_register(p, R_HEAD_DELAY, delays[p]);
      end else if (p < 6) begin
        ct = 16384;
        for (int k = 0; k < 6; k++)
          q.push_back(w(k * 1300, k * 1300 + 1200, s, 4));
        q.push_back(w(9000, 15000, s + 1, 2));
        qm.stream(p, s, ints(64, 70), flags(0), 3);
        qm.stream(p, s + 1, ints(400, 64), flags(0), 3);
        write_register(p, R_HEAD_DELAY, 100);
      end else begin
        ct = 20000;
        q.push_back(w(0, 17000, s, 3));
        qm.stream(p, s, ints(1000, 64), flags(1), 3);
        write_register(p, R_HEAD_DELAY, p == 6 ? 24 : 90);
      end
      start_port(p, p % 2, 60 * p, q, ct, 77 + p, network_now() + SWAP_LEAD + 1500, first);
      if (first > latest)
        latest = first;
    end
    wait_network(latest + 50000);
    for (int p = 0; p < 8; p++)
      if (model.takes[p] < 4)
        model.fail($sformatf("port %0d took only %0d frames", p, model.takes[p]));
    head_delay_steps();
    head_delay_changes();
    case_pending_takes();
    case_take_records();
    case_requests_after_takes();
  endtask

  // Every port takes preemptable and express heads under ten head delays in turn, one for each half gate cycle, so
  // that the end of each pending time meets every phase of the port's request turn. The delay changes only in the gap
  // between windows, when nothing of the port is pending, and differs from port to port.
  task automatic head_delay_steps();
    longint ct;
    longint change;
    longint start;
    longint taken_before[PORTS];
    ct = 16384;
    for (int p = 0; p < PORTS; p++) begin
      int s;
      s = 400 + 4 * p;
      qm.stream(p, s, ints(64), flags(1), 3);
      qm.stream(p, s + 1, ints(64), flags(0), 3);
      load_list(1 - p % 2, 1200 + 8 * p, '{w(500, 7000, s, 5), w(500, 7000, s + 1, 3), w(8692, 15000, s, 5),
                                            w(8692, 15000, s + 1, 3)});
    end
    cfg.drain();
    change = network_now() + SWAP_LEAD + 3000;
    start = change + 20000 + 2500;
    for (int p = 0; p < PORTS; p++) begin
      set_admin(p, 1 - p % 2, 1200 + 8 * p, 4, ct, start);
      arm(p, change);
    end
    cfg.drain();
    for (int k = 0; k < 10; k++) begin
      wait_network(start + (k / 2) * ct + (k % 2 == 1 ? 7200 : -700));
      for (int p = 0; p < PORTS; p++)
        write_register(p, R_HEAD_DELAY, 20 + (k + p) % 10);
      cfg.drain();
      if (k == 0)
        for (int p = 0; p < PORTS; p++)
          taken_before[p] = model.takes[p];
    end
    wait_network(start + 5 * ct);
    for (int p = 0; p < PORTS; p++)
      if (model.takes[p] - taken_before[p] < 20)
        model.fail($sformatf("port %0d took only %0d frames under the stepped head delays", p,
                             model.takes[p] - taken_before[p]));
  endtask

  // HEAD_DELAY is written while takes are pending, and a take keeps the value in force in its cycle. The values rise
  // and fall across the pending times, so a block that applied a later value would ask for a stream too early or too
  // late.
  //
  // Each third of the cycle holds one window per entry, and only one of them has frames, so the other entries keep
  // their empty heads cached. A take must clear the cached head of its own entry. A stale head would be offered once
  // the stream is no longer pending and the MAC is idle again, unless the fetch, which asks for cached heads in
  // rotation, reaches that entry first. Delays of 100, 110 and 210 cycles, longer than a frame, leave the rotation at
  // either side of the entry, and the frames swap class so that a stale head also shows in gnt_express. The stream
  // with frames takes each entry of every port in turn. Ports 6 and 7 come in with a suspended frame of 1,000 octets
  // from the start of the run, so each window is long enough to take that frame back.
  task automatic head_delay_changes();
    longint ct;
    longint change;
    longint start;
    longint taken_before[PORTS];
    int delays[4];
    tas_schedule old_list;
    ct = 30720;
    delays = '{100, 210, 110, 40};
    for (int p = 0; p < PORTS; p++) begin
      window_q q;
      for (int third = 0; third < 3; third++)
        for (int k = 0; k < 3; k++) begin
          int s;
          s = 440 + 10 * p + 3 * third + k;
          q.push_back(w(10240 * third, 10240 * third + 9600, s, 2 + k));
          if (k == (p + third) % 3)
            qm.stream(p, s, ints(64, 64), flags(0, 1, 2), 3);
        end
      load_list(p % 2, 1300 + 16 * p, q);
    end
    cfg.drain();
    change = network_now() + SWAP_LEAD + 3000;
    old_list = model.current_schedule(0);
    start = grid_after(longint'(old_list.first_start), ct, change);
    for (int p = 0; p < PORTS; p++) begin
      set_admin(p, p % 2, 1300 + 16 * p, 9, ct, start);
      arm(p, change);
    end
    cfg.drain();
    for (int p = 0; p < PORTS; p++) begin
      write_register(p, R_HEAD_DELAY, delays[p % 4]);
      taken_before[p] = model.takes[p];
    end
    for (int k = 1; start + 1300 * k < start + 3 * ct; k++) begin
      wait_network(start + 1300 * k);
      for (int p = 0; p < PORTS; p++)
        write_register(p, R_HEAD_DELAY, delays[(k + p) % 4]);
    end
    wait_network(start + 3 * ct);
    for (int p = 0; p < PORTS; p++)
      if (model.takes[p] - taken_before[p] < 40)
        model.fail($sformatf("port %0d took only %0d frames under the changing head delays", p,
                             model.takes[p] - taken_before[p]));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // ABUTTING RUN
  // Full tables at the cycle end, abutting windows, and a long window beside later ones, then windows that wait for a
  // staged place.
  // Of the windows that open together at the start of a cycle only one has frames. The block may take a lower
  // priority head whose reply comes first, and the one MAC would then hold the others past their closes.
  // The windows that fill a table close by 3,950 ns, or 3,500 ns beside the long window, whatever the entries, so
  // that the abutting windows after them never find the table full. The windows that close at the cycle end open
  // 1,000 ns apart, and the last gets 2,000 ns. A window can then wait out a frame of the one before it and still fit
  // its own, at any number of entries.
  task automatic run_abutting();
    longint latest;
    longint first;
    longint ct;
    int sizes[PORTS];
    bring_up();
    ct = 16384;
    latest = 0;
    for (int p = 0; p < PORTS; p++) begin
      window_q q;
      int s;
      int busy;
      s = 500 + 16 * p;
      if (p < 5) begin
        busy = 0;
        for (int j = 0; j < entries; j++)
          q.push_back(w(0, 1250 + 2700 * j / (entries - 1), s + j, 7 - j));
        for (int j = 0; j < 4; j++)
          q.push_back(w(5000 + 1000 * j, 6000 + 1000 * j, s + entries + j, 3));
        for (int j = 0; j < entries; j++)
          q.push_back(w(int'(ct) - 1000 * (entries - j) - 1000, int'(ct), s + entries + 4 + j, 8 - entries + j));
      end else begin
        busy = 1;
        q.push_back(w(0, 15000, s, 1));
        for (int j = 0; j < entries - 1; j++)
          q.push_back(w(0, 1500 + 2000 * j / (entries - 2), s + 1 + j, 6 - j));
        for (int j = 0; j < 4; j++)
          q.push_back(w(4000 + 1000 * j, 5000 + 1000 * j, s + entries + j, 3));
      end
      for (int k = 0; k < q.size(); k++)
        qm.stream(p, s + k, ints(64), flags(0), (k < entries && k != busy) ? 0 : 2);
      sizes[p] = q.size();
      start_port(p, p % 2, 64 * p, q, ct, 5 + p, network_now() + SWAP_LEAD + 1500, first);
      if (first > latest)
        latest = first;
    end
    wait_network(latest + 3 * ct + 500);
    for (int p = 0; p < PORTS; p++) begin
      int_q windows;
      windows.push_back(p < 5 ? 0 : 1);
      for (int k = entries; k < sizes[p]; k++)
        windows.push_back(k);
      expect_taken(p, windows, 0, 2);
      if (model.express_holds[p] == 0)
        model.fail($sformatf("port %0d: no express head waited on a busy MAC, so the express hold went unchecked", p));
    end
    staged_chain();
    moving_close_groups();
    write_at_wrap();
  endtask

  // One entry of each port runs a chain of groups while whole-cycle windows hold the others. In a group a host window
  // has a short window staged behind it, and a third window finds no place until the host closes and the short window
  // moves in. The walker comes back to the port every ten cycles and sees the short window in its entry from the cycle
  // after the offset reaches the close. The offset is then at most 91 ns past the close, or 94 ns with the core time
  // slewed fast, so the third window, which opens 95 ns after the close, must never be placed late. A walker that
  // decides on a table view one cycle old waits a further turn in one phase out of ten, and then finds the offset 91 to
  // 100 ns past the close. Groups repeat every 842 ns, one cycle more than ten turns, so the close meets every phase of
  // the port's walker turn.
  function automatic window_q chain_list(longint ct, int s);
    window_q q;
    for (int j = 0; j < entries - 1; j++)
      q.push_back(w(0, int'(ct), s + j, 2));
    for (int g = 0; g < 18; g++) begin
      int host_open;
      int host_close;
      host_open = 500 + 842 * g;
      host_close = host_open + 300;
      q.push_back(w(host_open, host_close, s + 8, 2));
      q.push_back(w(host_close, host_close + 40, s + 9, 2));
      q.push_back(w(host_close + 95, host_close + 495, s + 10, 2));
    end
    return q;
  endfunction

  task automatic staged_chain();
    window_q q;
    longint ct;
    longint change;
    ct = 16384;
    q = chain_list(ct, 1900);
    load_list(1, 1200, q);
    for (int p = 0; p < PORTS; p++)
      set_admin(p, 1, 1200, q.size(), ct, 97 * p);
    cfg.drain();
    change = network_now() + SWAP_LEAD + 2500;
    for (int p = 0; p < PORTS; p++)
      arm(p, change);
    wait_network(change + 3 * ct + 1000);
    for (int p = 0; p < PORTS; p++) begin
      check_register(p, R_STATUS, 0, F_LATE, $sformatf("port %0d STATUS after windows that wait for a staged place", p));
      read_register(p, R_ERROR_COUNT);
    end
    cfg.drain();
  endtask

  // The walker decides on a view of the table taken a cycle ahead, in which a staged window that moves in at that edge
  // stands in its entry. In a group the first entry holds a window whose staged successor stays open past the open
  // of a later window W, and the second entry holds a window whose staged successor closes before W opens. Every
  // other entry holds a whole-cycle window. W finds no place until the second entry's window closes, and must then
  // go behind the short successor there. A view that still showed the first entry's old window at the edge where its
  // successor moves in would place W behind the long successor, where W never opens. Groups repeat every 3,408 ns,
  // 409 cycles less 0.04, so that edge meets every phase of the port's walker turn.
  // All ten ports swap to the groups at one change time, with the new base on the boundary. The shared divider then
  // serves them one after another, and the last must still start its list at the boundary, where the second
  // window of the first group carries a frame that only a start within about 250 ns can fit.
  function automatic window_q group_list(longint ct, int s);
    window_q q;
    for (int g = 0; g < 12; g++) begin
      int t;
      t = 3408 * g;
      q.push_back(w(t, t + 600, s, 2));
      q.push_back(w(t, t + 1000, g == 0 ? s + 5 : s + 1, 2));
      if (g == 0)
        for (int k = 0; k < entries - 2; k++)
          q.push_back(w(0, int'(ct), s + 6 + k, 1));
      q.push_back(w(t + 600, t + 3200, s + 2, 2));
      q.push_back(w(t + 1000, t + 1300, s + 3, 2));
      q.push_back(w(t + 1600, t + 3200, s + 4, 6));
    end
    return q;
  endfunction

  task automatic moving_close_groups();
    window_q q;
    longint ct;
    longint change;
    longint boundary[PORTS];
    longint swapped;
    int_q behind_windows;
    int_q start_window;
    ct = 50000;
    q = group_list(ct, 2200);
    load_list(0, 1400, q);
    cfg.drain();
    change = network_now() + SWAP_LEAD + 7000;
    for (int p = 0; p < PORTS; p++) begin
      boundary[p] = grid_after(97 * p, 16384, change);
      for (int k = 0; k < 10; k++)
        qm.stream(p, 2200 + k, ints(64), flags(0), (k == 4 || k == 5) ? 2 : 0);
      set_admin(p, 0, 1400, q.size(), ct, boundary[p]);
    end
    cfg.drain();
    for (int p = 0; p < PORTS; p++)
      arm(p, change);
    cfg.drain();
    foreach (boundary[p])
      if (network_now() > boundary[p] - SWAP_LEAD - 500)
        model.fail($sformatf("port %0d was armed %0d ns before its decision point", p, boundary[p] - SWAP_LEAD - network_now()));
    foreach (q[i])
      if (q[i].stream == 2204)
        behind_windows.push_back(i);
    start_window.push_back(1);
    wait_network(boundary[PORTS - 1] + 2 * ct + 1000);

    // CHECKS
    for (int p = 0; p < PORTS; p++) begin
      read_wide(p, R_SWAP_BOUNDARY_LO, swapped);
      if (swapped != boundary[p])
        model.fail($sformatf("port %0d swapped to the groups at %0d, not %0d", p, swapped, boundary[p]));
      expect_taken(p, start_window, 0, 0);
      expect_taken(p, behind_windows, 0, 1);
      check_register(p, R_STATUS, 0, F_LATE, $sformatf("port %0d STATUS after the moving close groups", p));
    end
    cfg.drain();
  endtask

  // A window W of the next cycle waits for the staged place of the second entry, whose window of the ending cycle
  // closes 50 ns before the wrap. W is then written in the cycle of the wrap in one phase of the walker turn out of
  // ten, and the table must keep it, since only windows of the ending cycle are dropped there. With this bench's time
  // source a cycle time of 16,421 ns moves the wrap against the walker turn by a little under half a period each
  // cycle, so every port meets the phase in two or three cycles in a row, with both tag values, within 30 cycles.
  task automatic write_at_wrap();
    window_q q;
    longint ct;
    longint change;
    longint stop;
    int wait_index;
    ct = 16421;
    q.push_back(w(0, int'(ct), 2230, 1));
    q.push_back(w(0, 2000, 2231, 2));
    for (int k = 0; k < entries - 2; k++)
      q.push_back(w(0, int'(ct), 2232 + k, 1));
    wait_index = q.size();
    q.push_back(w(12000, int'(ct) - 50, 2239, 4));
    load_list(1, 1600, q);
    for (int p = 0; p < PORTS; p++) begin
      qm.stream(p, 2239, ints(64), flags(0), 2);
      set_admin(p, 1, 1600, q.size(), ct, 0);
    end
    cfg.drain();
    change = network_now() + SWAP_LEAD + 2500;
    for (int p = 0; p < PORTS; p++)
      arm(p, change);
    wait_network(change + 50000 + 2 * ct);
    stop = 0;
    for (int p = 0; p < PORTS; p++) begin
      tas_schedule r;
      r = model.current_schedule(p);
      if (r.cycle_time != ct)
        model.fail($sformatf("port %0d did not swap to the list with the write at the wrap", p));
      else if (longint'(r.first_start) > stop)
        stop = longint'(r.first_start);
    end
    wait_network(stop + 30 * ct + 1000);
    for (int p = 0; p < PORTS; p++) begin
      expect_taken(p, ints(wait_index), 0, 29);
      check_register(p, R_STATUS, 0, F_LATE, $sformatf("port %0d STATUS after the writes at the wrap", p));
    end
    cfg.drain();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // SWAP RUN
  // Arms around the decision point, an unaligned new base time, and the longest cycle.
  task automatic swap_at(int p, longint target, longint decision);
    wait_network(target - 17);
    write_register(p, R_SWAP_CONTROL, 1);
    cfg.drain();
    $display("port %0d: last word of the arm taken %0.0f ns from the decision point", p, model.arm_time[p] - real'(decision));
  endtask

  task automatic run_swap();
    longint ct;
    longint at_least;
    longint s0;
    longint first;
    longint b;
    longint boundary;
    longint arm_ahead;
    longint change[PORTS];
    longint want[PORTS];
    logic [31:0] value;
    bring_up();
    ct = 16384;
    at_least = network_now() + SWAP_LEAD + 20000;
    qm.stream(5, 250, ints(100), flags(0), 3);
    qm.stream(5, 251, ints(100), flags(0), 3);
    start_port(5, 0, 200, '{w(0, 3000, 250, 2), w(2000, 16777215, 251, 3)}, 16777215, at_least + 2000, at_least, first);
    for (int p = 0; p < PORTS; p++) begin
      if (p == 5)
        continue;
      qm.stream(p, 100 + p, ints(200), flags(0), 3);
      qm.stream(p, 110 + p, ints(200), flags(0), 3);
      qm.stream(p, 200 + p, ints(150), flags(0), 3);
      qm.stream(p, 210 + p, ints(150), flags(0), 3);
      start_port(p, 0, 16 * p, '{w(0, 6000, 100 + p, 3), w(8000, 16000, 110 + p, 3)}, ct, 0, at_least, s0);
    end

    // new lists in bank 1, once the first swap has cleared the arms
    // Port 9 swaps to cycle time zero and stops at its boundary. Each port has its own change time, and ports whose numbers differ in one bit mostly take different boundaries,
    // so a swap that reads another port's change time shows in the boundary or in SWAP_LATE.
    wait_network(s0 + 200);
    b = s0 + 2 * ct;
    $display("lists start at %0d, boundary %0d", s0, b);
    change = '{b - 5000, b + ct - 5010, b + 2 * ct - 5020, b - 5030, b + ct - 5040, 0, b - 5060, b + ct - 5070,
               b + ct - 5080, b - 5090};
    want = '{b, b + ct, b + 2 * ct, b + ct, b + ct, 0, b, b + ct, b + ct, b};
    for (int p = 0; p < PORTS; p++) begin
      if (p == 5)
        continue;
      load_list(1, 16 * p, '{w(1000, 7000, 200 + p, 3), w(9000, 15000, 210 + p, 3)});
      if (p == 4)
        set_admin(p, 1, 16 * p, 2, 20000, b + 7000);
      else if (p == 9)
        set_admin(p, 1, 16 * p, 2, 0, 0);
      else
        set_admin(p, 1, 16 * p, 2, ct, 0);
      write_wide(p, R_CHANGE_TIME_LO, change[p]);
    end
    wait_network(s0 + 1000);
    foreach (want[p])
      if (p == 0 || p == 4 || p >= 6)
        write_register(p, R_SWAP_CONTROL, 1);
    if (!$value$plusargs("arm_ahead=%d", arm_ahead))
      arm_ahead = 60;
    swap_at(3, b - SWAP_LEAD + 2000, b - SWAP_LEAD);
    swap_at(1, b + ct - SWAP_LEAD - arm_ahead, b + ct - SWAP_LEAD);
    swap_at(2, b + 2 * ct - SWAP_LEAD + 8, b + 2 * ct - SWAP_LEAD);
    wait_network(b + 3 * ct + 3000);

    // outcomes
    for (int p = 0; p < PORTS; p++) begin
      if (p == 5)
        continue;
      read_wide(p, R_SWAP_BOUNDARY_LO, boundary);
      case (p)
        1, 2: begin
          $display("port %0d armed one cycle %s the decision point swapped %s", p, p == 1 ? "before" : "after",
                   boundary == want[p] ? "at that boundary" : "one cycle later");
          model.check_swap_outcome(p, boundary);
        end
        3: if (boundary != want[p]) model.fail($sformatf("port 3 armed after the decision point swapped at %0d", boundary));
        default: if (boundary != want[p]) model.fail($sformatf("port %0d swapped at %0d, not %0d", p, boundary, want[p]));
      endcase
      read_register(p, R_SWAP_CONTROL);
      if (p == 3)
        check_register(p, R_STATUS, 32'h8, 32'h8, "port 3 SWAP_LATE");
      else
        read_register(p, R_STATUS);
      read_register(p, R_OPER_BASE);
      read_register(p, R_OPER_LENGTH);
      read_register(p, R_OPER_CYCLE_TIME);
      read_register(p, R_OPER_BASE_TIME_LO);
      read_register(p, R_OPER_BASE_TIME_HI);
    end
    read_register(5, R_STATUS);
    read_register(5, R_ERROR_COUNT);
    read_register(5, R_OPER_CYCLE_TIME);
    expect_taken(5, ints(1), 0, 0);
    base_before_change();
    case_swap_first_start();
  endtask

  // A disabled port's new list whose base time lies just before the change time starts one cycle after its base. The
  // shared check then divides a boundary that is a few ns past the base, from a restart time that is still before it,
  // so the low part of the sum carries into the upper part. The change times are 737 ns apart, longer than a division,
  // so that every port divides in its first slot after its decision. The ports meet their slots at different phases,
  // and in about half of them the divide comes before the base time.
  task automatic base_before_change();
    longint ct;
    longint off_change;
    longint t;
    longint change[PORTS];
    ct = 16384;
    off_change = network_now() + SWAP_LEAD + 2000;
    for (int p = 0; p < PORTS; p++) begin
      if (p == 5 || p == 9)
        continue;
      set_admin(p, 1, 16 * p, 2, 0, 0);
      arm(p, off_change);
    end
    cfg.drain();
    wait_network(off_change + 20000 + 3000);
    t = network_now() + SWAP_LEAD + 20000;
    for (int p = 0; p < PORTS; p++) begin
      if (p == 5)
        continue;
      change[p] = t + 737 * p;
      qm.stream(p, 300 + p, ints(100), flags(0), 3);
      load_list(0, 400 + 4 * p, '{w(0, 4000, 300 + p, 3)});
      set_admin(p, 0, 400 + 4 * p, 1, ct, change[p] - 1);
      arm(p, change[p]);
    end
    cfg.drain();
    wait_network(t + 737 * PORTS + 2 * ct + 5000);
    for (int p = 0; p < PORTS; p++) begin
      longint boundary;
      if (p == 5)
        continue;
      read_wide(p, R_SWAP_BOUNDARY_LO, boundary);
      if (boundary != change[p])
        model.fail($sformatf("port %0d with its base time before the change time swapped at %0d, not %0d", p, boundary,
                             change[p]));
      expect_taken(p, ints(0), 0, 1);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // TIME RESET RUN
  // Time_rst_n pulses in mid-traffic.
  function automatic window_q plain_list(int p, int s);
    return '{w(0, 8000, s, 4), w(8000, 16000, s + 1, 3)};
  endfunction

  task automatic start_plain(int s_base, output longint latest);
    longint first;
    latest = 0;
    for (int p = 0; p < PORTS; p++) begin
      qm.stream(p, s_base + 2 * p, ints(300, 128), flags(0), 3);
      qm.stream(p, s_base + 2 * p + 1, ints(100, 64), flags(1), 3);
      start_port(p, p % 2, 8 * p, plain_list(p, s_base + 2 * p), 16384, 3 + p, network_now() + SWAP_LEAD + 1500, first);
      if (first > latest)
        latest = first;
    end
  endtask

  task automatic time_reset_pulse(real length_ns);
    real asserted;
    real released;
    logic [31:0] value;
    word_q response;
    int number;
    #(real'(random_below(8000)) / 1000.0);
    asserted = $realtime;
    time_rst_n = 0;
    model.time_reset_start(asserted);
    if (length_ns > 500.0) begin
      #(length_ns / 2.0);
      check_register(GLOBAL_PORT, G_GLOBAL_STATUS, 0, 1, "time valid during time_rst_n");
      cfg.drain();
      #(length_ns / 2.0);
    end else begin
      #(length_ns);
    end
    time_rst_n = 1;
    released = $realtime;
    model.time_reset(asserted, released);
    tag = (tag + 1) % 256;
    number = commands.push('{header(OP_READ, GLOBAL_PORT, tag, G_GLOBAL_STATUS)});
    cfg.wait_response(number, response);
    wait_time_valid();
    $display("time_rst_n low for %0.1f ns; time valid again %0.1f ns after release", released - asserted,
             $realtime - released);
    wait_network(network_now() + SWAP_LEAD + 16384 + 3000);
  endtask

  task automatic run_time_reset();
    longint latest;
    longint value;
    bring_up();
    start_plain(700, latest);
    wait_network(latest + 3000);
    time_reset_pulse(3.0);
    time_reset_pulse(2.5);
    time_reset_pulse(1500.0);
    time_reset_pulse(4.0);
    time_reset_pulse(5000.0);
    read_register(GLOBAL_PORT, G_TIME_LO);
    read_register(GLOBAL_PORT, G_TIME_HI);
    for (int p = 0; p < PORTS; p++)
      if (model.takes[p] < 6)
        model.fail($sformatf("port %0d took only %0d frames", p, model.takes[p]));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // TIME JUMP RUN
  // Jitter across wraps, then steps by seconds.

  // The windows that open together at 600 ns need every entry, and close 1,500 ns apart so that each gets a frame.
  // At the cycle end one entry holds a window closing 48 ns before the wrap with a 24 ns window staged behind it, and
  // every other entry a window closing at the wrap. The last 24 ns window then finds a place only after the first
  // closes, which puts its placement within a few cycles of the wrap. Such a window must never reach the next cycle,
  // where it would hold an entry and keep one of the first windows from opening.
  function automatic window_q wrap_tail_list(longint ct, int s);
    window_q q;
    for (int j = 0; j < entries; j++)
      q.push_back(w(600 + 100 * j, 5000 + 1500 * j, s + j, 4));
    q.push_back(w(int'(ct) - 3000, int'(ct) - 48, s + entries, 5));
    for (int j = 1; j < entries; j++)
      q.push_back(w(int'(ct) - 3000, int'(ct), s + entries + j, 5));
    q.push_back(w(int'(ct) - 48, int'(ct) - 24, s + 2 * entries, 5));
    q.push_back(w(int'(ct) - 24, int'(ct), s + 2 * entries + 1, 5));
    return q;
  endfunction

  // The first count windows, each in the gate cycles n_from to n_to.
  task automatic expect_wrap_tail(longint n_from, longint n_to, int count);
    int_q windows;
    for (int j = 0; j < count; j++)
      windows.push_back(j);
    for (int p = 0; p < PORTS; p++)
      expect_taken(p, windows, n_from, n_to);
  endtask

  task automatic time_step(longint size);
    longint value;
    timer.step(size);
    model.time_step(timer.jump_time, size);
    wait_time_valid();
    read_register(GLOBAL_PORT, G_TIME_LO);
    read_register(GLOBAL_PORT, G_TIME_HI);
    wait_network(network_now() + SWAP_LEAD + 16384 + 256 * 9 + 6000 + 1500 * entries);
  endtask

  task automatic run_time_jump();
    longint latest;
    longint first;
    longint value;
    bring_up();
    latest = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint ct;
      int s;
      ct = 16384 + 256 * p;
      s = 800 + 16 * p;
      for (int j = 0; j < entries; j++)
        qm.stream(p, s + j, ints(64), flags(0), 3);
      qm.stream(p, s + entries, ints(100), flags(0), 3);
      for (int j = 1; j < entries; j++)
        qm.stream(p, s + entries + j, ints(64), flags(0), 0);
      qm.stream(p, s + 2 * entries, ints(64), flags(0), 2);
      qm.stream(p, s + 2 * entries + 1, ints(64), flags(0), 2);
      start_port(p, p % 2, 16 * p, wrap_tail_list(ct, s), ct, 11 * p, network_now() + SWAP_LEAD + 1500, first);
      if (first > latest)
        latest = first;
    end
    wait_network(latest + 1000);
    timer.jitter = 1;
    wait_network(latest + 3 * (16384 + 256 * 9) + 1000);
    timer.jitter = 0;
    expect_wrap_tail(0, 2, entries + 1);
    read_register(GLOBAL_PORT, G_TIME_LO);
    read_register(GLOBAL_PORT, G_TIME_HI);
    time_step(64'd3_000_000_000);
    expect_wrap_tail(0, 0, entries);
    time_step(-64'd1_500_000_000);
    expect_wrap_tail(0, 0, entries);
    restart_before_base();
  endtask

  // A restart must never start a list before its base time. Each port's base lies one cycle after a candidate restart
  // time, 8 ns apart from port to port, because the samples of this time source lie on an 8 ns grid. Eight steps
  // then move the restart time through every nanosecond of that grid, so one restart in the range falls exactly one
  // cycle before some port's base. The block must wait for the base there, and no port may be offered anything.
  task automatic restart_before_base();
    longint target;
    longint change;
    longint size;
    longint offers_before[PORTS];
    target = network_now() + 100000;
    change = network_now() + SWAP_LEAD + 3000;
    for (int p = 0; p < PORTS; p++) begin
      longint ct;
      ct = 16384 + 256 * p;
      set_admin(p, p % 2, 16 * p, 2 * entries + 3, ct, target + 8 * p + ct);
      arm(p, change);
    end
    wait_network(change + 16384 + 256 * 9 + 1000);
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < PORTS; p++)
        offers_before[p] = model.offers[p];
      size = target - SWAP_LEAD - 49 - i - timer.nominal;
      timer.step(size);
      model.time_step(timer.jump_time, size);
      wait_time_valid();
      wait_network(target + 1500);
      for (int p = 0; p < PORTS; p++)
        if (model.offers[p] != offers_before[p])
          model.fail($sformatf("port %0d: offer after a restart one cycle (%0d ns) before its base time", p, 16384 + 256 * p));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // PREEMPT RUN
  // Hold at the close, the MAC preempts and resumes, then offsets that land exactly on a hold point.
  task automatic run_preempt();
    longint at_least;
    longint first;
    longint latest;
    longint longest;
    int fragments[5];
    int hold_delays[5];
    bring_up();
    at_least = network_now() + SWAP_LEAD + 12000;
    latest = 0;
    longest = 0;
    write_register(1, R_ADD_FRAG_SIZE, 3);
    write_register(4, R_HOLD_DELAY, 200);
    qm.stream(0, 900, ints(1522), flags(1), 3);
    qm.stream(0, 901, ints(100), flags(0), 3);
    qm.stream(0, 902, ints(400), flags(1), 3);
    qm.stream(1, 910, ints(315, 400, 1000), flags(1), 3);
    qm.stream(1, 911, ints(200), flags(0), 3);
    qm.stream(1, 912, ints(400), flags(1), 3);
    qm.stream(2, 920, ints(300), flags(0), 3);
    qm.stream(2, 921, ints(200, 600), flags(1), 3);
    qm.stream(2, 922, ints(200), flags(1), 3);
    qm.stream(3, 930, ints(500), flags(0), 4);
    qm.stream(3, 931, ints(1500), flags(1), 3);
    qm.stream(3, 932, ints(200), flags(1), 3);
    qm.stream(4, 940, ints(600), flags(1), 3);
    qm.stream(4, 941, ints(300), flags(0), 3);
    qm.stream(4, 942, ints(300), flags(1), 3);

    // A frame held at the close of the first window resumes in the third, whose close differs.
    start_port(0, 0, 0, '{w(0, 14500, 900, 3), w(14500, 16384, 901, 5), w(16384, 32000, 902, 3)}, 32768, 0, at_least,
               first);
    if (first > latest)
      latest = first;
    start_port(1, 0, 8, '{w(0, 12000, 910, 3), w(12000, 16384, 911, 4), w(16384, 30000, 912, 3)}, 32768, 0, at_least,
               first);
    if (first > latest)
      latest = first;
    start_port(2, 0, 16, '{w(0, 10000, 920, 2), w(0, 10000, 921, 5), w(12000, 20000, 922, 3)}, 20000, 0, at_least,
               first);
    if (first > latest)
      latest = first;
    start_port(3, 0, 24, '{w(0, 8000, 930, 6), w(0, 16000, 931, 2), w(16384, 32000, 932, 3)}, 32768, 0, at_least,
               first);
    if (first > latest)
      latest = first;
    start_port(4, 0, 32, '{w(0, 9000, 940, 3), w(9000, 10500, 941, 4), w(10500, 19500, 942, 3)}, 20000, 0, at_least,
               first);
    if (first > latest)
      latest = first;

    // the other ports, each with its own fragment size and hold delay
    fragments = '{1, 2, 0, 3, 1};
    hold_delays = '{100, 64, 150, 80, 120};
    for (int p = 5; p < PORTS; p++) begin
      int s;
      int close;
      longint ct;
      s = 950 + 10 * (p - 5);
      write_register(p, R_ADD_FRAG_SIZE, fragments[p - 5]);
      write_register(p, R_HOLD_DELAY, hold_delays[p - 5]);
      close = 8000 + int'(unpreemptible_time(20, 8, fragments[p - 5])) + 8224 + 1500 + 200 * (p - 5);
      ct = close + 1000;
      if (ct > longest)
        longest = ct;
      qm.stream(p, s, ints(1000), flags(1), 3);
      qm.stream(p, s + 1, ints(100), flags(0), 3);
      qm.stream(p, s + 2, ints(400), flags(1), 3);
      start_port(p, 0, 40 + 8 * p, '{w(0, 7000, s, 3), w(7000, 8000, s + 1, 4), w(8000, close, s + 2, 3)}, ct, 0,
                 at_least, first);
      if (first > latest)
        latest = first;
    end
    for (int p = 0; p < PORTS; p++)
      model.hold_checks[p] = 1;
    check_register(1, R_UNPREEMPTIBLE_TIME, 2680, 32'hffff_ffff, "UNPREEMPTIBLE_TIME with ADD_FRAG_SIZE 3");
    wait_network(latest + 3 * 32768 + 1000);
    for (int p = 0; p < PORTS; p++) begin
      if (model.takes[p] < 3)
        model.fail($sformatf("port %0d took only %0d frames", p, model.takes[p]));
      if (model.preemptions[p] == 0)
        model.fail($sformatf("port %0d: no frame was preempted at a close", p));
      if (model.moved_releases[p] == 0)
        model.fail($sformatf("port %0d: no hold was released into a window with another close", p));
    end
    exact_hold_points();
  endtask

  // Every port then swaps to one list with one base time, so all ports see the same offsets, and HOLD_DELAY 64 + p puts
  // their hold points on ten consecutive nanoseconds. The offset moves by 8 or 9 ns a cycle, so in every hold window the
  // offset lands exactly on the hold point of at least one port. A 500-octet preemptable frame starts near the open of
  // each hold window and is still on the wire at the hold point, which lies 1,208 + p ns ahead of the close. Without the
  // hold it would run about 2,400 ns past the close. A 64-octet preemptable head in the following window then takes the
  // suspended frame, whose remainder ends well ahead of that window's own hold point.
  // The old lists end at different boundaries, and the new base time lies beyond all of them, so that no window is open
  // while the hold settings change. A hold point that moved under a frame on the wire would have no stated outcome. A
  // frame that the old list left suspended can only be released in the second window, so the first cycle of the new
  // list is not judged.
  function automatic window_q hold_point_list(int s);
    return '{w(500, 2300, s, 3), w(2300, 8000, s + 1, 3), w(8696, 10496, s, 3), w(10496, 16192, s + 1, 3)};
  endfunction

  task automatic exact_hold_points();
    window_q q;
    longint change;
    longint latest;
    longint base;
    longint boundary[PORTS];
    longint preemptions[PORTS];
    longint moved_releases[PORTS];
    q = hold_point_list(1700);
    for (int p = 0; p < PORTS; p++) begin
      qm.stream(p, 1700, ints(500), flags(1), 3);
      qm.stream(p, 1701, ints(64), flags(1), 3);
    end
    load_list(1, 512, q);
    cfg.drain();

    // swap at the first old boundary after the change time
    // The 80 writes that set up and arm the ports take about 7,000 ns.
    change = network_now() + SWAP_LEAD + 10000;
    latest = 0;
    for (int p = 0; p < PORTS; p++) begin
      tas_schedule r;
      r = model.current_schedule(p);
      boundary[p] = grid_after(longint'(r.first_start), r.cycle_time, change);
      if (boundary[p] > latest)
        latest = boundary[p];
    end
    base = latest + 8000;
    for (int p = 0; p < PORTS; p++) begin
      set_admin(p, 1, 512, q.size(), MIN_CYCLE, base);
      arm(p, change);
    end
    cfg.drain();
    if (network_now() > change - SWAP_LEAD)
      model.fail($sformatf("hold point lists armed %0d ns after the decision point", network_now() - change + SWAP_LEAD));

    // hold settings between the boundaries and the new base time
    // The twenty writes take about 5,200 ns.
    wait_network(latest + 20);
    for (int p = 0; p < PORTS; p++) begin
      write_register(p, R_ADD_FRAG_SIZE, 0);
      write_register(p, R_HOLD_DELAY, 64 + p);
    end
    cfg.drain();
    if (network_now() >= base)
      model.fail($sformatf("hold settings answered %0d ns after the hold point lists started", network_now() - base));

    // three judged cycles
    wait_network(base + MIN_CYCLE);
    for (int p = 0; p < PORTS; p++) begin
      preemptions[p] = model.preemptions[p];
      moved_releases[p] = model.moved_releases[p];
    end
    wait_network(base + 4 * MIN_CYCLE + 500);
    for (int p = 0; p < PORTS; p++) begin
      expect_taken(p, ints(0, 1, 2, 3), 1, 3);
      if (model.preemptions[p] - preemptions[p] < 6)
        model.fail($sformatf("port %0d: %0d of 6 frames preempted at a hold point", p,
                             model.preemptions[p] - preemptions[p]));
      if (model.moved_releases[p] - moved_releases[p] < 6)
        model.fail($sformatf("port %0d: %0d of 6 holds released into the following window", p,
                             model.moved_releases[p] - moved_releases[p]));
    end
    case_suspended_resume();
    case_hold_past_close();
    case_release_under_express();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // FIT RUN
  // Tied heads first, then frames sized to their windows, under each port's own overhead, rate and lead.

  // Each group holds one window for every entry, all opening and closing together with heads of one length, so only
  // the priority tells them apart. They fit over 80 ns of offset, at most one turn. Groups repeat every 834 ns, two
  // thirds of a nanosecond more than ten turns, so within 125 groups the last turn that fits meets every phase at the
  // edge of the range, and the list order of each group turns over to move the top priority from entry to entry.
  // All ports share the list because each calendar write takes about 50 cycles. RATE is 1 to keep groups short, and
  // the four lengths give the counted times both values of their low bits.
  task automatic tie_groups();
    window_q q;
    longint first;
    longint change;
    longint offers_before[PORTS];
    int groups;
    int period;
    int base;
    groups = 20;
    period = 834;
    base = 1024;
    for (int g = 0; g < groups; g++) begin
      int c;
      int open;
      int close;
      c = g % 4;
      open = 200 + period * g;
      close = open + int'(counted_time(64 + c, 0, 20, 1, 0)) + 64 + 80;
      for (int k = 0; k < entries; k++) begin
        int j;
        j = (k + g) % entries;
        q.push_back(w(open, close, 1600 + 8 * c + j, 7 - j));
      end
    end
    load_list(1, base, q);
    for (int p = 0; p < PORTS; p++) begin
      write_register(p, R_RATE, 1);
      for (int c = 0; c < 4; c++)
        for (int j = 0; j < entries; j++)
          qm.stream(p, 1600 + 8 * c + j, ints(64 + c), flags(0), 2);
      set_admin(p, 1, base, q.size(), groups * period, 7 * p);
    end
    cfg.drain();
    first = grid_after(0, groups * period, network_now() + SWAP_LEAD + 2500);
    for (int p = 0; p < PORTS; p++) begin
      arm(p, first - 1000);
      offers_before[p] = model.offers[p];
    end
    wait_network(first + 7 * groups * period);

    // back to disabled ports at the reset rate
    change = network_now() + SWAP_LEAD + 1000;
    for (int p = 0; p < PORTS; p++) begin
      set_admin(p, 1, base, 0, 0, 0);
      arm(p, change);
    end
    wait_network(change + groups * period + 1000);
    for (int p = 0; p < PORTS; p++) begin
      write_register(p, R_RATE, 8);
      $display("port %0d: %0d offers to tied groups, passing over %0d cached heads tied with them", p,
               model.offers[p] - offers_before[p], model.tie_wins[p]);
      if (model.offers[p] - offers_before[p] < 5 * groups)
        model.fail($sformatf("port %0d: only %0d offers to tied groups", p, model.offers[p] - offers_before[p]));
      if (model.tie_wins[p] == 0)
        model.fail($sformatf("port %0d: no offer was judged against a tied head", p));
    end
    cfg.drain();
  endtask

  task automatic run_fit();
    int rates[PORTS];
    int overheads[PORTS];
    int leads[PORTS];
    int fragments[PORTS];
    longint latest;
    longint longest;
    longint first;
    bring_up();
    tie_groups();
    rates = '{8, 10, 40, 8, 16, 8, 8, 12, 8, 8};
    overheads = '{20, 24, 20, 20, 12, 20, 20, 20, 30, 20};
    leads = '{64, 64, 64, 200, 64, 64, 100, 64, 64, 64};
    fragments = '{0, 0, 0, 0, 1, 0, 2, 0, 0, 3};
    latest = 0;
    longest = 0;
    for (int p = 0; p < PORTS; p++) begin
      window_q q;
      int lengths[5];
      bit preempt[5];
      int fits[5];
      int open;
      int s;
      longint ct;
      write_register(p, R_RATE, rates[p]);
      write_register(p, R_OVERHEAD, overheads[p]);
      write_register(p, R_LEAD, leads[p]);
      write_register(p, R_ADD_FRAG_SIZE, fragments[p]);
      lengths = '{200 + 10 * p, 150 + 10 * p, 118 + 64 * fragments[p], 300 + 64 * fragments[p], 64};
      preempt = '{0, 0, 1, 1, 0};
      fits = '{150, -25, 150, -25, 150};
      open = 1000;
      s = 1000 + 8 * p;
      for (int k = 0; k < 5; k++) begin
        longint counted;
        int span;
        counted = counted_time(lengths[k], preempt[k], overheads[p], rates[p], fragments[p]);
        span = int'(counted) + leads[p] + fits[k];
        q.push_back(w(open, open + span, s + k, 3));
        qm.stream(p, s + k, ints(lengths[k]), flags(preempt[k]), 2);
        open = open + span + 2000;
      end
      ct = open < MIN_CYCLE ? MIN_CYCLE : open;
      if (ct > longest)
        longest = ct;
      model.live_delay[p] = 14;
      if (fault == "lead") begin
        write_register(p, R_LEAD, leads[p] - 32);
        cfg.drain();
        model.lead[p] = leads[p];
      end
      start_port(p, p % 2, 8 * p, q, ct, 21 * p, network_now() + SWAP_LEAD + 1500, first);
      if (first > latest)
        latest = first;
    end
    wait_network(latest + 3 * longest + 500);
    for (int p = 0; p < PORTS; p++)
      expect_taken(p, ints(0, 2, 4), 0, 2);
    case_parameter_write();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // BACKPRESSURE RUN
  // Queue manager stalls, random MAC readies, random cfg_out_tready.
  task automatic configuration_traffic(longint until_network);
    logic [31:0] value;
    logic [63:0] word;
    int p;
    while (network_now() < until_network) begin
      p = random_below(PORTS);
      for (int address = 0; address <= R_UNPREEMPTIBLE_TIME; address++)
        if (address != 'h0F)
          read_register(p, address);
      read_window((p % 2) * 2048 + 40 * p + random_below(5));
      read_register(GLOBAL_PORT, G_TIME_LO);
      read_register(GLOBAL_PORT, G_TIME_HI);
      cfg.drain();
    end
  endtask

  task automatic run_backpressure();
    longint latest;
    bring_up();
    qm.stall_mode = 2;
    qm.stall_phase = 3;
    mac_ready_percent = 80;
    cfg.out_ready_percent = 30;
    cfg.in_gap_percent = 20;
    start_mixed(latest);
    wait_network(latest + 1000);
    configuration_traffic(latest + 25000);
    qm.stall_mode = 1;
    qm.stall_percent = 25;
    configuration_traffic(latest + 45000);
    for (int p = 0; p < PORTS; p++)
      if (model.takes[p] < 3)
        model.fail($sformatf("port %0d took only %0d frames under backpressure", p, model.takes[p]));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // CORE RESET RUN
  // Rst_n alone in mid-traffic.
  function automatic void read_all_registers(int p);
    commands.read_all(p);
  endfunction

  task automatic run_core_reset();
    longint latest;
    longint released;
    logic [31:0] value;
    logic [63:0] word;
    int number;
    word_q response;
    bring_up();
    start_mixed(latest);
    wait_network(latest + 9000);
    cfg.drain();

    @(posedge clk);
    #(clocks.period / 4.0);
    clocks.assert_reset();
    model.core_reset();
    repeat (20) @(posedge clk);
    tag = (tag + 1) % 256;
    number = commands.push('{header(OP_READ, 3, tag, R_RATE)});
    @(negedge clk);
    clocks.deassert_reset();
    released = clocks.cycle;
    cfg.wait_response(number, response);
    $display("first configuration word taken %0d cycles after rst_n rose", cfg.last_accept - released);
    if (cfg.last_accept - released > 4)
      model.fail($sformatf("configuration word waited %0d cycles after reset release", cfg.last_accept - released));
    wait_time_valid();

    for (int p = 0; p < PORTS; p++)
      read_all_registers(p);
    for (int address = 0; address <= G_TIME_HI; address++)
      read_register(GLOBAL_PORT, address);
    read_register(GLOBAL_PORT, 7, ST_BAD_ADDRESS);
    for (int i = 0; i < 5; i++)
      read_window(i);

    start_mixed(latest, 1);
    wait_network(latest + 20000);
    for (int p = 0; p < PORTS; p++)
      if (model.takes[p] < 4)
        model.fail($sformatf("port %0d took only %0d frames", p, model.takes[p]));
    case_calendar_reset();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // REGISTER PATTERNS AND ERROR LISTS, used by config
  // Each port gets its own value in every writable register, then the complement, so that a stuck bit or a write that
  // lands on another port shows in the read-back. Range rules keep both values legal.
  function automatic logic [31:0] register_pattern(int p, int address, bit invert);
    logic [31:0] value;
    value = (32'h9E37_79B9 * (p + 1)) ^ (32'h85EB_CA6B * (address + 1));
    if (invert)
      value = ~value;
    case (address)
      R_ADMIN_LENGTH: value[11:0] = invert ? 12'h2AA ^ 12'(p) : 12'h555 ^ 12'(p);
      R_ADMIN_CYCLE_TIME: value[23:0] = invert ? 24'hA5A5A5 ^ 24'(p << 8) : 24'h5A5A5A ^ 24'(p << 8);
      R_RATE: value[7:0] = invert ? 8'hA5 ^ 8'(p) : 8'h5A ^ 8'(p);
      default: ;
    endcase
    return value;
  endfunction

  function automatic int_q writable_registers();
    return '{R_ADMIN_BASE, R_ADMIN_LENGTH, R_ADMIN_CYCLE_TIME, R_ADMIN_BASE_TIME_LO, R_ADMIN_BASE_TIME_HI,
             R_CHANGE_TIME_LO, R_CHANGE_TIME_HI, R_OVERHEAD, R_RATE, R_ADD_FRAG_SIZE, R_LEAD, R_HEAD_DELAY,
             R_HOLD_DELAY};
  endfunction

  task automatic register_patterns();
    int_q addresses;
    addresses = writable_registers();
    for (int invert = 0; invert < 2; invert++) begin
      for (int p = 0; p < PORTS; p++)
        foreach (addresses[i])
          write_register(p, addresses[i], register_pattern(p, addresses[i], invert));
      for (int p = 0; p < PORTS; p++) begin
        foreach (addresses[i])
          read_register(p, addresses[i]);
        read_register(p, R_OVERHEAD_TIME);
        read_register(p, R_UNPREEMPTIBLE_TIME);
      end
    end
    write_register(GLOBAL_PORT, G_TIME_STEP_BOUND, 32'h5A5A_5A5A);
    read_register(GLOBAL_PORT, G_TIME_STEP_BOUND);
    write_register(GLOBAL_PORT, G_TIME_STEP_BOUND, 32'hA5A5_A5A5);
    read_register(GLOBAL_PORT, G_TIME_STEP_BOUND);
    write_register(GLOBAL_PORT, G_TIME_STEP_BOUND, 1000);

    // Only the fraction bits of the increment move, so the core time drifts by well under a nanosecond.
    write_register(GLOBAL_PORT, G_TIME_INCREMENT, 32'h0855_5555 ^ 32'h000A_5A5A);
    read_register(GLOBAL_PORT, G_TIME_INCREMENT);
    write_register(GLOBAL_PORT, G_TIME_INCREMENT, 32'h0855_5555 ^ 32'h0005_A5A5);
    read_register(GLOBAL_PORT, G_TIME_INCREMENT);
    write_register(GLOBAL_PORT, G_TIME_INCREMENT, 32'h0855_5555);

    // reset values back
    for (int p = 0; p < PORTS; p++) begin
      for (int address = R_ADMIN_BASE; address <= R_CHANGE_TIME_HI; address++)
        write_register(p, address, 0);
      write_register(p, R_OVERHEAD, 20);
      write_register(p, R_RATE, 8);
      write_register(p, R_ADD_FRAG_SIZE, 0);
      write_register(p, R_LEAD, 64);
      write_register(p, R_HEAD_DELAY, 24);
      write_register(p, R_HOLD_DELAY, 64);
    end
    cfg.drain();
  endtask

  // One window more than the entries open at 0, so that the last of them is placed late, then a window that is
  // not. Ranked windows get mixed priorities, the others all priority 3.
  function automatic window_q overfull_list(int s, bit ranked);
    window_q q;
    int ranks[MAX_ENTRIES];
    ranks = '{3, 4, 5, 2, 7, 1};
    for (int k = 0; k < entries; k++)
      q.push_back(w(0, 3000, s + k, ranked ? ranks[k] : 3));
    q.push_back(w(0, 4000, s + entries, ranked ? 6 : 3));
    q.push_back(w(5000, 6000, s + entries + 1, 3));
    return q;
  endfunction

  // A list of port p with its own mix of range, order and late errors.
  function automatic window_q error_list(int p);
    window_q q;
    window_t skipped;
    int s;
    int range_errors;
    int order_errors;
    bit late;
    s = 1300 + 32 * p;
    range_errors = p % 3 + 1;
    order_errors = (p / 2) % 3;
    late = p % 4 == 1;
    if (late) begin
      q = overfull_list(s + 16, 0);
      void'(q.pop_back());
    end else begin
      q.push_back(w(0, 1500 + 100 * p, s, 3));
    end
    q.push_back(w(5000, 6000, s + 5, 3));
    if (range_errors > 0)
      q.push_back(w(7000, 7000, s + 9, 3));
    if (range_errors > 1)
      q.push_back(w(7000, 6500, s + 10, 3));
    if (range_errors > 2)
      q.push_back(w(7000, 17000, s + 11, 3));
    q.push_back(w(7000, 8000, s + 6, 3));
    if (order_errors > 0)
      q.push_back(w(6500, 6800, s + 12, 3));
    if (order_errors > 1)
      q.push_back(w(6000, 9000, s + 13, 3));
    if (p % 2 == 0) begin
      skipped = w(100, 50, s + 14, 3);
      skipped.valid = 0;
      q.push_back(skipped);
    end
    q.push_back(w(9000, 10000, s + 7, 3));
    q.push_back(w(11000, 12000 + 100 * p, s + 8, 3));
    return q;
  endfunction

  // Writes to other registers of a port must leave its ERROR_COUNT alone.
  task automatic error_counts_kept(int p, int address, logic [31:0] value);
    write_register(p, address, value);
    read_register(p, R_ERROR_COUNT);
    read_register(p, R_STATUS);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // CONFIG RUN
  // Register rules, status codes, calendar access and list errors.
  task automatic run_config();
    logic [31:0] value;
    logic [63:0] word;
    word_q response;
    longint first;
    longint latest;
    longint ct;
    longint group_start;
    int_q admin_bases;
    bring_up();
    ct = 16384;
    admin_bases = '{'h7FF, 'h800, 'hFFF, 'h1, 'h400};

    // reset values
    read_all_registers(0);
    read_all_registers(9);
    for (int address = 0; address <= G_TIME_HI; address++)
      read_register(GLOBAL_PORT, address);
    check_register(GLOBAL_PORT, G_CAPABILITY, CAPABILITY_RESET, 32'hffff_ffff, "CAPABILITY");
    register_patterns();

    // opcodes and lengths
    void'(send('{header(0, 0, 1, 0)}, ST_BAD_OPCODE, 1, "opcode 0"));
    void'(send('{header(5, 0, 2, 0), 32'h1234}, ST_BAD_OPCODE, 1, "opcode 5"));
    void'(send('{header(15, 15, 3, 0)}, ST_BAD_OPCODE, -1, "opcode 15"));
    void'(send('{header(OP_WRITE, 0, 4, R_LEAD)}, ST_BAD_LENGTH, -1, "write without data"));
    void'(send('{header(OP_WRITE, 0, 5, R_LEAD), 32'd100, 32'd200}, ST_BAD_LENGTH, -1, "write with three words"));
    void'(send('{header(OP_READ, 0, 6, R_RATE), 32'd0}, ST_BAD_LENGTH, 2, "read with two words"));
    void'(send('{header(OP_CAL_WRITE, 0, 7, 5), 32'd1, 32'd2, 32'd3}, ST_BAD_LENGTH, -1, "calendar write with four words"));
    void'(send('{header(OP_CAL_WRITE, 0, 8, 5), 32'd1}, ST_BAD_LENGTH, -1, "calendar write with two words"));
    void'(send('{header(OP_CAL_READ, 0, 9, 5), 32'd0, 32'd0}, ST_BAD_LENGTH, 3, "calendar read with three words"));
    read_register(0, R_LEAD);

    // addresses
    read_register(10, R_RATE, ST_BAD_ADDRESS);
    read_register(14, R_ADMIN_BASE, ST_BAD_ADDRESS);
    write_register(12, R_RATE, 5, ST_BAD_ADDRESS);
    read_register(0, 'h0F, ST_BAD_ADDRESS);
    read_register(0, 'h1A, ST_BAD_ADDRESS);
    read_register(3, 'hFFF, ST_BAD_ADDRESS);
    read_register(GLOBAL_PORT, 'h07, ST_BAD_ADDRESS);
    begin
      int_q read_only;
      read_only = '{R_OPER_BASE, R_OPER_LENGTH, R_OPER_CYCLE_TIME, R_OPER_BASE_TIME_LO, R_OPER_BASE_TIME_HI,
                    R_SWAP_BOUNDARY_LO, R_SWAP_BOUNDARY_HI, R_OVERHEAD_TIME, R_UNPREEMPTIBLE_TIME, 'h0F, 'h20};
      foreach (read_only[i])
        write_register(4, read_only[i], 32'h1, ST_BAD_ADDRESS);
    end
    write_register(GLOBAL_PORT, G_CAPABILITY, 1, ST_BAD_ADDRESS);
    write_register(GLOBAL_PORT, G_TIME_LO, 1, ST_BAD_ADDRESS);
    write_register(GLOBAL_PORT, G_TIME_HI, 1, ST_BAD_ADDRESS);
    write_register(GLOBAL_PORT, 'h09, 1, ST_BAD_ADDRESS);

    // values and reserved bits
    write_register(0, R_ADMIN_CYCLE_TIME, 1, ST_BAD_VALUE);
    write_register(0, R_ADMIN_CYCLE_TIME, 16383, ST_BAD_VALUE);
    write_register(0, R_ADMIN_CYCLE_TIME, 16384);
    write_register(0, R_ADMIN_CYCLE_TIME, 24'hFF_FFFF);
    read_register(0, R_ADMIN_CYCLE_TIME);
    write_register(0, R_ADMIN_CYCLE_TIME, 0);
    write_register(0, R_RATE, 0, ST_BAD_VALUE);
    write_register(0, R_RATE, 32'h0000_0100, ST_BAD_VALUE);
    read_register(0, R_RATE);
    write_register(7, R_ADMIN_LENGTH, 2049, ST_BAD_VALUE);
    write_register(7, R_ADMIN_LENGTH, 32'hFFFF_F800);
    for (int address = 0; address <= R_HOLD_DELAY; address++)
      if (address != R_SWAP_CONTROL && address != R_ADMIN_LENGTH && !(address >= R_OPER_BASE && address <= 'h0F))
        write_register(7, address, 32'hFFFF_FFFF);
    read_all_registers(7);
    foreach (admin_bases[i]) begin
      write_register(8, R_ADMIN_BASE, admin_bases[i]);
      read_register(8, R_ADMIN_BASE);
    end
    write_register(7, R_ADMIN_BASE, 0);
    write_register(7, R_ADMIN_LENGTH, 0);
    write_register(7, R_OVERHEAD, 20);
    write_register(7, R_RATE, 8);
    write_register(7, R_ADD_FRAG_SIZE, 0);
    write_register(7, R_LEAD, 64);
    write_register(7, R_HEAD_DELAY, 24);
    write_register(7, R_HOLD_DELAY, 64);
    read_register(7, R_UNPREEMPTIBLE_TIME);
    write_register(7, R_ADD_FRAG_SIZE, 2);
    check_register(7, R_UNPREEMPTIBLE_TIME, (123 + 128 + 20) * 8, 32'hffff_ffff, "UNPREEMPTIBLE_TIME with ADD_FRAG_SIZE 2");
    write_register(7, R_OVERHEAD, 33);
    write_register(7, R_RATE, 100);
    check_register(7, R_OVERHEAD_TIME, 3300, 32'hffff_ffff, "OVERHEAD_TIME of 33 octets at 100 ns");
    read_register(7, R_UNPREEMPTIBLE_TIME);
    write_register(GLOBAL_PORT, G_TIME_STEP_BOUND, 32'hFF00_03E8);
    write_register(GLOBAL_PORT, G_TIME_SAMPLE_DELAY, 32'hFFFF_0028);
    write_register(GLOBAL_PORT, G_TIME_INCREMENT, 32'h0855_5555);
    for (int address = G_TIME_INCREMENT; address <= G_TIME_SAMPLE_DELAY; address++)
      read_register(GLOBAL_PORT, address);

    // calendar
    for (int i = 0; i < 4; i++) begin
      write_window(100 + i, w(100 * i, 100 * i + 50, 7 + i, i));
      write_window(2048 + 2000 + i, w(10 * i, 10 * i + 5, 4000 + i, 7 - i));
    end
    for (int i = 0; i < 4; i++) begin
      read_window(100 + i);
      read_window(2048 + 2000 + i);
    end
    word = 64'hFEDC_BA98_7654_3211;
    void'(send('{header(OP_CAL_WRITE, 9, 10, 4095), word[31:0], word[63:32]}, ST_OK, 1, "calendar write at the last word"));
    read_window(4095);

    // lists with errors
    begin
      window_q errors_list;
      window_q late_list;
      window_t skipped;
      errors_list.push_back(w(0, 2000, 1100, 3));
      errors_list.push_back(w(4000, 6000, 1101, 3));
      errors_list.push_back(w(3000, 5000, 1102, 3));
      errors_list.push_back(w(5000, 20000, 1103, 3));
      errors_list.push_back(w(7000, 7000, 1104, 3));
      errors_list.push_back(w(8000, 9000, 1105, 3));
      skipped = w(100, 50, 1106, 3);
      skipped.valid = 0;
      errors_list.push_back(skipped);
      errors_list.push_back(w(10000, 12000, 1107, 3));
      for (int k = 0; k < 8; k++)
        qm.stream(0, 1100 + k, ints(100), flags(0), 2);
      late_list = overfull_list(1110, 1);
      foreach (late_list[k])
        qm.stream(1, late_list[k].stream, ints(100), flags(0), 2);
      model.live_on[1] = 0;
      start_port(0, 0, 0, errors_list, ct, 9, 0, first);
      start_port(1, 1, 0, late_list, ct, 9, 0, latest);
    end
    write_window(3, w(1, 2, 3, 4), ST_ARMED);

    // the other ports, each with its own mix of errors
    for (int p = 2; p < PORTS; p++) begin
      window_q q;
      q = error_list(p);
      load_list(p % 2, 600 + 20 * p, q);
      set_admin(p, p % 2, 600 + 20 * p, q.size(), ct, 9);
    end
    cfg.drain();
    group_start = grid_after(9, ct, network_now() + SWAP_LEAD + 5000);
    for (int p = 2; p < PORTS; p++)
      arm(p, group_start - 1000);
    cfg.drain();
    if (group_start > latest)
      latest = group_start;

    // refusals
    wait_network((first > latest ? first : latest) + 200);
    write_window(3, w(1, 2, 3, 4), ST_LIVE_LIST);
    write_window(2048 + 2, w(1, 2, 3, 4), ST_LIVE_LIST);
    write_window(8, w(1, 2, 3, 4));
    load_list(0, 300, '{w(0, 1000, 1200, 1), w(2000, 3000, 1201, 1)});
    set_admin(2, 0, 300, 2, ct, 0);
    arm(2, network_now() + 64'd10_000_000_000);
    write_register(2, R_SWAP_CONTROL, 1, ST_ARMED);
    for (int address = R_ADMIN_BASE; address <= R_CHANGE_TIME_HI; address++)
      write_register(2, address, 32'h40, ST_ARMED);
    write_window(300, w(1, 2, 3, 4), ST_ARMED);
    write_window(301, w(1, 2, 3, 4), ST_ARMED);
    write_window(302, w(1, 2, 3, 4));
    write_register(2, R_OVERHEAD, 22);
    check_register(2, R_SWAP_CONTROL, 1, 1, "SWAP_CONTROL after an arm");
    read_all_registers(2);
    write_register(3, R_ADMIN_BASE, 2000);
    write_register(3, R_ADMIN_LENGTH, 100);
    write_register(3, R_SWAP_CONTROL, 1, ST_BAD_VALUE);
    read_register(3, R_SWAP_CONTROL);

    // queue manager protocol errors
    model.qm_protocol = 2;
    qm.spurious_cycle = clocks.cycle + 3;
    wait_cycles(30);
    model.qm_protocol = 1;
    check_register(GLOBAL_PORT, G_GLOBAL_STATUS, 2, 2, "QM_PROTOCOL after a reply without a request");
    write_register(GLOBAL_PORT, G_GLOBAL_STATUS, 32'h2);
    read_register(GLOBAL_PORT, G_GLOBAL_STATUS);
    wait_network(first + 1000);
    model.qm_protocol = 2;
    qm.drop_after = clocks.cycle;
    wait_cycles(40);
    model.qm_protocol = 1;
    check_register(GLOBAL_PORT, G_GLOBAL_STATUS, 2, 2, "QM_PROTOCOL after a missing reply");
    write_register(GLOBAL_PORT, G_GLOBAL_STATUS, 32'h3);
    read_register(GLOBAL_PORT, G_GLOBAL_STATUS);
    read_register(GLOBAL_PORT, G_TIME_LO);
    read_register(GLOBAL_PORT, G_TIME_HI);

    // list error flags and counts after two walks
    wait_network(first + 2 * ct + 4000);
    for (int p = 2; p < PORTS; p++) begin
      read_register(p, R_STATUS);
      error_counts_kept(p, R_HOLD_DELAY, 64);
      error_counts_kept(p, R_STATUS, 0);
    end
    check_register(0, R_STATUS, 3, 3, "port 0 LIST_ORDER and LIST_RANGE");
    read_register(0, R_ERROR_COUNT);
    check_register(1, R_STATUS, 4, 4, "port 1 LATE");
    read_register(1, R_ERROR_COUNT);
    write_register(0, R_STATUS, 32'h1);
    read_register(0, R_STATUS);
    write_register(0, R_ERROR_COUNT, 32'h0);
    read_register(0, R_ERROR_COUNT);
    write_register(1, R_STATUS, 32'hF);
    read_register(1, R_STATUS);
    wait_network(first + 3 * ct + 4000);
    read_register(0, R_STATUS);
    read_register(0, R_ERROR_COUNT);
    read_register(1, R_ERROR_COUNT);
    wait_network(group_start + 3 * ct + 4000);
    for (int p = 1; p < PORTS; p++) begin
      error_counts_kept(p, R_LEAD, 64);
      error_counts_kept(p, R_ADD_FRAG_SIZE, 0);
    end
    case_swap_late();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // CASES ON A FEW PORTS
  // Each case moves its ports to lists of its own, whatever ran before, so it can follow another run or stand alone.
  // The lists lie at calendar words 1900 to 1950 of bank 0, which no other run uses.
  task automatic disable_ports(int_q ports);
    longint change;
    bit waiting;
    change = network_now() + SWAP_LEAD + 1000;
    foreach (ports[i]) begin
      tas_schedule r;
      r = model.current_schedule(ports[i]);
      if (r == null || r.cycle_time == 0)
        continue;
      set_admin(ports[i], 0, 0, 0, 0, 0);
      arm(ports[i], change);
    end
    cfg.drain();
    waiting = 1;
    while (waiting && network_now() < change + 60000) begin
      waiting = 0;
      foreach (ports[i]) begin
        tas_schedule r;
        r = model.current_schedule(ports[i]);
        if (r != null && r.cycle_time != 0)
          waiting = 1;
      end
      if (waiting)
        wait_cycles(10);
    end
    if (waiting)
      model.fail("ports of a case still enabled 60 us after their swap to cycle time zero");
    wait_network(network_now() + 1000);
  endtask

  task automatic reset_parameters(int p);
    write_register(p, R_OVERHEAD, 20);
    write_register(p, R_RATE, 8);
    write_register(p, R_ADD_FRAG_SIZE, 0);
    write_register(p, R_LEAD, 64);
    write_register(p, R_HEAD_DELAY, 24);
    write_register(p, R_HOLD_DELAY, 64);
  endtask

  // Start disabled ports on one list that lies in the calendar already, all with the same first cycle start.
  task automatic start_ports(int_q ports, int bank, int base, int length, longint cycle_time, longint base_time,
                             output longint first_start);
    foreach (ports[i])
      set_admin(ports[i], bank, base, length, cycle_time, base_time);
    cfg.drain();
    first_start = grid_after(base_time, cycle_time, network_now() + SWAP_LEAD + 2500);
    foreach (ports[i])
      arm(ports[i], first_start - 1000);
    cfg.drain();
  endtask

  function automatic int takes_of(int p, int s, longint from_cycle);
    tas_stream_state state;
    int count;
    state = model.stream_state(p, s);
    count = 0;
    foreach (state.takes[i])
      if (state.takes[i] >= from_cycle)
        count++;
    return count;
  endfunction

  // PENDING TAKES
  // Two windows of one class cover the whole cycle, so takes of both streams of a port come one frame time apart,
  // well within one head delay. Every take must keep its own stream pending: HEAD_DELAY 200 and 100 at RATE 8, 63 at
  // RATE 1 with a frame time of 10 cycles, and 200 with preemptable frames on port 3.
  task automatic case_pending_takes();
    int_q ports;
    int delays[4];
    longint first;
    longint from_cycle;
    ports = '{0, 1, 2, 3};
    delays = '{200, 100, 63, 200};
    disable_ports(ports);
    load_list(0, 1900, '{w(0, 20000, 10, 7), w(0, 20000, 11, 1)});
    foreach (ports[i]) begin
      reset_parameters(ports[i]);
      write_register(ports[i], R_HEAD_DELAY, delays[i]);
      if (ports[i] == 2)
        write_register(ports[i], R_RATE, 1);
      qm.stream(ports[i], 10, ints(64), flags(ports[i] == 3), 1);
      qm.stream(ports[i], 11, ints(64), flags(ports[i] == 3), 1);
    end
    start_ports(ports, 0, 1900, 2, 20000, 0, first);
    from_cycle = clocks.cycle;
    wait_network(first + 3 * 20000);
    foreach (ports[i])
      for (int s = 10; s <= 11; s++)
        if (takes_of(ports[i], s, from_cycle) < 6)
          model.fail($sformatf("port %0d: stream %0d taken %0d times in three cycles of the pending case", ports[i], s,
                               takes_of(ports[i], s, from_cycle)));
  endtask

  // SUSPENDED FRAME
  // Port 0: a 1,500-octet preemptable frame is held at the hold point of window A, and window B, which has only
  // express frames, opens before its own hold point. Port 1: two preemptable streams, the long frames held at the
  // first close. Port 2: the only window holds its frame at the hold point, and the port swaps to cycle time zero
  // at the next cycle start while the frame is suspended. Every suspended frame must resume and finish.
  task automatic case_suspended_resume();
    int_q ports;
    longint first;
    longint from_cycle;
    ports = '{0, 1, 2};
    disable_ports(ports);
    load_list(0, 1910, '{w(1000, 5000, 12, 3), w(6000, 19500, 20, 3)});
    load_list(0, 1914, '{w(1000, 6000, 30, 3), w(8000, 16000, 31, 3)});
    load_list(0, 1918, '{w(1000, 5000, 40, 3)});
    foreach (ports[i]) begin
      reset_parameters(ports[i]);
      model.hold_checks[ports[i]] = 1;
    end
    qm.stream(0, 12, ints(1500), flags(1), 1);
    qm.stream(0, 20, ints(200), flags(0), 3);
    qm.stream(1, 30, ints(1400, 1500, 1450), flags(1), 2);
    qm.stream(1, 31, ints(64, 200, 128), flags(1), 2);
    qm.stream(2, 40, ints(1500), flags(1), 1);
    set_admin(0, 0, 1910, 2, 20000, 0);
    set_admin(1, 0, 1914, 2, 30000, 0);
    start_ports('{2}, 0, 1918, 1, 20000, 0, first);
    arm(0, first - 1000);
    arm(1, first - 1000);
    from_cycle = clocks.cycle;

    // port 2 off at the next cycle start, with its frame suspended
    wait_network(first + 5000);
    set_admin(2, 0, 0, 0, 0, 0);
    arm(2, first + 19500);
    cfg.drain();
    if (network_now() > first + 20000 - SWAP_LEAD - 500)
      model.fail("port 2 was armed too late to disable it at its next cycle start");

    wait_network(first + 4 * 30000);
    if (takes_of(0, 12, from_cycle) < 3)
      model.fail($sformatf("port 0: the 1,500-octet frames of window A were taken %0d times in six cycles",
                           takes_of(0, 12, from_cycle)));
    if (takes_of(1, 30, from_cycle) < 2 || takes_of(1, 31, from_cycle) < 2)
      model.fail($sformatf("port 1: streams 30 and 31 taken %0d and %0d times in four cycles", takes_of(1, 30, from_cycle),
                           takes_of(1, 31, from_cycle)));
    if (model.mac_suspended[2] || gnt_hold[2])
      model.fail("port 2: a frame still suspended and held after the port was disabled");
  endtask

  // HOLD DELAY LONGER THAN THE LEAD
  // Preemptable frames of 200 to 1,500 octets back to back in one window, with HOLD_DELAY 3,000 on ports 3 and 5 and
  // 65,535 on port 4. A frame granted past the hold point must fit whole, or the MAC preempts it HOLD_DELAY after the hold
  // rises and its fragment runs past the close.
  task automatic case_hold_past_close();
    int_q ports;
    longint first;
    longint from_cycle;
    ports = '{3, 4, 5};
    disable_ports(ports);
    load_list(0, 1922, '{w(1000, 16000, 71, 3)});
    foreach (ports[i]) begin
      reset_parameters(ports[i]);
      model.hold_checks[ports[i]] = 1;
    end
    qm.stream(3, 71, '{1135, 555, 200, 1500, 800, 347, 1024, 640}, flags(1), 3);
    qm.stream(4, 71, '{1135, 555, 200, 1500, 800, 347, 1024, 640}, flags(1), 3);
    qm.stream(5, 71, '{200, 1500, 640, 900, 1200, 420, 555, 1135}, flags(1), 3);
    write_register(3, R_HOLD_DELAY, 3000);
    write_register(4, R_HOLD_DELAY, 65535);
    write_register(5, R_HOLD_DELAY, 3000);
    start_ports(ports, 0, 1922, 1, 30000, 0, first);
    from_cycle = clocks.cycle;
    wait_network(first + 6 * 30000);
    foreach (ports[i])
      if (takes_of(ports[i], 71, from_cycle) < 12)
        model.fail($sformatf("port %0d: only %0d frames taken in six cycles of the hold delay case", ports[i],
                             takes_of(ports[i], 71, from_cycle)));
  endtask

  // PARAMETER WRITES
  // Three windows of one priority open at 6,000 ns, with heads cached well before. In each cycle a write to one port
  // is answered 40 to 100 ns ahead of the open, sooner than the port asks again about every cached head. It changes
  // RATE on port 0 (900 octets, 10 and 8 ns), OVERHEAD on port 1 (1,090 octets, 40 and 20) or ADD_FRAG_SIZE on port 2
  // (400-octet preemptable frames in 2,000 ns windows, 3 and 0), each value twice in turn.
  // Under the first value of each pair no head fits, under the second one does. A frame of port 2 admitted for its
  // remainder is held at the hold point, and a later window with short preemptable frames takes it back.
  task automatic case_parameter_write();
    int_q ports;
    longint first;
    longint from_cycle;
    longint latency;
    ports = '{0, 1, 2};
    disable_ports(ports);
    load_list(0, 1926, '{w(6000, 15000, 70, 3), w(6000, 15000, 71, 3), w(6000, 15000, 72, 3)});
    load_list(0, 1930, '{w(6000, 15000, 73, 3), w(6000, 15000, 74, 3), w(6000, 15000, 75, 3)});
    load_list(0, 1934, '{w(6000, 8000, 76, 3), w(6000, 8000, 77, 3), w(6000, 8000, 78, 3), w(9000, 19000, 79, 3)});
    foreach (ports[i])
      reset_parameters(ports[i]);
    for (int k = 0; k < 3; k++) begin
      qm.stream(0, 70 + k, ints(900), flags(0), 3);
      qm.stream(1, 73 + k, ints(1090), flags(0), 3);
      qm.stream(2, 76 + k, ints(400), flags(1), 3);
    end
    qm.stream(2, 79, ints(64), flags(1), 3);
    set_admin(0, 0, 1926, 3, 20000, 0);
    set_admin(1, 0, 1930, 3, 20000, 0);
    start_ports('{2}, 0, 1934, 4, 20000, 0, first);
    arm(0, first - 1000);
    arm(1, first - 1000);
    cfg.drain();
    from_cycle = clocks.cycle;
    latency = 300;
    for (int k = 0; k < 12; k++) begin
      longint start;
      longint sent;
      int p;
      bit first_value;
      start = first + k * 20000;
      p = k % 3;
      first_value = (k / 3) % 2 == 0;
      wait_network(start + 5940 - 30 * (k / 6) - latency);
      sent = network_now();
      case (p)
        0: write_register(0, R_RATE, first_value ? 10 : 8);
        1: write_register(1, R_OVERHEAD, first_value ? 40 : 20);
        default: write_register(2, R_ADD_FRAG_SIZE, first_value ? 3 : 0);
      endcase
      cfg.drain();
      latency = network_now() - sent;
      if (network_now() >= start + 6000)
        model.fail($sformatf("port %0d: parameter write answered at offset %0d, after the windows' open", p,
                             network_now() - start));
    end
    wait_network(first + 12 * 20000);
    if (takes_of(0, 70, from_cycle) + takes_of(0, 71, from_cycle) + takes_of(0, 72, from_cycle) < 2)
      model.fail("port 0: no 900-octet frame taken in the cycles at RATE 8");
    foreach (ports[i])
      reset_parameters(ports[i]);
  endtask

  // FIRST START AFTER A SWAP
  // Each port swaps between lists A and B every two to three cycles. The change time lies L + 12 us ahead, so that the
  // 72 register writes of the nine ports are answered well before the earliest decision point. The new base time lies
  // on the boundary or 8 to 48 ns after it, or whole cycles back so that the first start is 0 to 72 ns after the
  // boundary. Every stream has frames queued, so the head of the window at offset 0 is cached before it opens, and
  // its first offer must come within 12 cycles plus the core time's error of the first start.
  function automatic real first_offer(int p, int s, longint start);
    real best;
    best = 1.0e30;
    foreach (model.offer_log[i])
      if (model.offer_log[i].port == p && model.offer_log[i].stream == s && model.offer_log[i].network >= real'(start) - 200.0 &&
          model.offer_log[i].network < real'(start) + 6000.0 && model.offer_log[i].network < best)
        best = model.offer_log[i].network;
    return best - real'(start);
  endfunction

  task automatic case_swap_first_start();
    int_q ports;
    longint ct;
    longint first;
    real bound;
    real worst_swapped;
    real worst_ordinary;
    ports = '{0, 1, 2, 3, 4, 6, 7, 8, 9};
    ct = 16384;
    bound = 12.0 * clocks.period + TIME_ERROR;
    worst_swapped = 0.0;
    worst_ordinary = 0.0;
    disable_ports(ports);
    load_list(0, 1940, '{w(0, 6000, 60, 3), w(8000, 12000, 61, 3)});
    load_list(0, 1944, '{w(0, 6000, 62, 3), w(8000, 12000, 63, 3)});
    foreach (ports[i]) begin
      reset_parameters(ports[i]);
      for (int s = 60; s < 64; s++)
        qm.stream(ports[i], s, ints(64), flags(0), 3);
    end
    start_ports(ports, 0, 1940, 2, ct, 0, first);
    wait_network(first + ct + 500);
    for (int k = 0; k < 8; k++) begin
      longint starts[PORTS];
      longint change;
      longint latest;
      longint decision;
      int stream;
      change = network_now() + SWAP_LEAD + 12000;
      latest = 0;
      decision = change + ct;
      stream = k % 2 == 0 ? 62 : 60;
      foreach (ports[i]) begin
        tas_schedule r;
        longint boundary;
        longint base;
        int variant;
        r = model.current_schedule(ports[i]);
        boundary = grid_after(longint'(r.first_start), r.cycle_time, change);
        variant = (5 * k + 3 * i) % 16;
        if (variant < 7) begin
          base = boundary + 8 * variant;
          starts[ports[i]] = base;
        end else begin
          starts[ports[i]] = boundary + 9 * (variant - 7);
          base = starts[ports[i]] - 3 * ct;
        end
        if (starts[ports[i]] > latest)
          latest = starts[ports[i]];
        if (boundary - SWAP_LEAD < decision)
          decision = boundary - SWAP_LEAD;
        set_admin(ports[i], 0, k % 2 == 0 ? 1944 : 1940, 2, ct, base);
        arm(ports[i], change);
      end
      cfg.drain();
      if (network_now() > decision - 1000)
        model.fail($sformatf("swap arms answered with %0d ns left to the earliest decision point, under 1000 ns", decision - network_now()));
      wait_network(latest + ct + 1000);
      foreach (ports[i]) begin
        real swapped;
        real ordinary;
        swapped = first_offer(ports[i], stream, starts[ports[i]]);
        ordinary = first_offer(ports[i], stream, starts[ports[i]] + ct);
        if (swapped > worst_swapped)
          worst_swapped = swapped;
        if (ordinary > worst_ordinary)
          worst_ordinary = ordinary;
        if (swapped > bound)
          model.fail($sformatf("port %0d: first offer %0.1f ns after the first start of a swapped-in list (start %0d ns past its boundary, base %s), over %0.1f ns",
                               ports[i], swapped, starts[ports[i]] % ct, (5 * k + 3 * i) % 16 < 7 ? "at or after the boundary" : "in the past", bound));
        if (ordinary > bound)
          model.fail($sformatf("port %0d: first offer %0.1f ns after an ordinary cycle start, over %0.1f ns", ports[i],
                               ordinary, bound));
      end
    end
    $display("first offers after a swapped-in first start within %0.1f ns, after an ordinary start within %0.1f ns",
             worst_swapped, worst_ordinary);
  endtask

  // CORE RESET DURING CALENDAR WRITES
  // Words are written at seven addresses of every SRAM. A further write to word 0x1A5 of one SRAM is then cut by a
  // core reset whose assertion falls 0.5 ns before to 0.85 ns after a clk edge, one to four or 40 to 60 edges after
  // the command's last word. The write reaches the SRAM pins about 50 cycles after that word. That word may hold either value and is written again after the reset. Every other word must read
  // back as written.
  function automatic window_t calendar_pattern(int address, int version);
    return w((address * 37 + version * 101) % 1000000, 2000000 + address + version, (address + 7 * version) % 4096,
             (address + version) % 8);
  endfunction

  task automatic case_calendar_reset();
    int addresses[7];
    real phases[6];
    int resets;
    addresses = '{'h000, 'h001, 'h0A5, 'h1A4, 'h1A5, 'h1A6, 'h1FF};
    phases = '{-0.5, -0.25, 0.0, 0.25, 0.5, 0.85};
    for (int s = 0; s < 8; s++)
      foreach (addresses[i])
        write_window(512 * s + addresses[i], calendar_pattern(512 * s + addresses[i], 0));
    cfg.drain();
    resets = 0;
    for (int edges = 1; edges <= 60; edges = edges == 4 ? 40 : edges + 1)
      foreach (phases[f]) begin
        int address;
        longint taken;
        address = 512 * ((edges + f) % 8) + 'h1A5;
        taken = cfg.commands_taken;
        write_window(address, calendar_pattern(address, 1 + resets));
        while (cfg.commands_taken == taken)
          @(posedge clk);
        repeat (edges - 1)
          @(posedge clk);
        #(clocks.period + phases[f]);
        clocks.assert_reset();
        model.core_reset();
        cfg.core_reset();
        qm.flush();
        resets++;
        repeat (12) @(posedge clk);
        @(negedge clk);
        clocks.deassert_reset();
        write_window(address, calendar_pattern(address, 1 + resets));
        cfg.drain();
      end
    wait_time_valid();
    for (int s = 0; s < 8; s++)
      foreach (addresses[i])
        read_window(512 * s + addresses[i]);
    cfg.drain();
    $display("%0d core resets during calendar writes", resets);
  endtask

  // TAKE RECORDS
  // Three windows of a port cover the whole cycle, with one 64-octet frame always queued on each stream, so takes come
  // about one frame time apart, well within one head delay. Two preemptable streams around an express one keep a
  // preemptable take in the earlier record. Three streams of one class take a third stream while the first two are
  // still pending. Every take must be asked about again soon after its head delay, and the port must keep asking
  // about the streams that are no longer pending. The first half runs the mixed set on even ports and three
  // preemptable streams on odd ones. The second runs three express streams on even ports and the mixed set on odd
  // ones, so every port takes a second preemptable stream while its first is pending.
  // The first half's highest priority stream is stream 0, the value that every take record holds after a core reset,
  // so a record that never ends would keep that stream pending and unasked.
  task automatic case_take_records();
    int_q ports;
    int delays[PORTS];
    delays = '{200, 220, 63, 63, 255, 255, 230, 210, 200, 240};
    for (int p = 0; p < PORTS; p++)
      ports.push_back(p);
    for (int half = 0; half < 2; half++) begin
      longint first;
      int s;
      int top;
      s = 80 + 4 * half;
      top = half == 0 ? 0 : s;
      disable_ports(ports);
      load_list(0, 1960 + 4 * half, '{w(0, 20000, top, 7), w(0, 20000, s + 1, 5), w(0, 20000, s + 2, 3)});
      foreach (ports[i]) begin
        int p;
        bit mixed;
        bit express;
        p = ports[i];
        mixed = (p % 2) == half;
        express = half == 1 && !mixed;
        reset_parameters(p);
        write_register(p, R_HEAD_DELAY, delays[p]);
        if (p == 2 || p == 3)
          write_register(p, R_RATE, 1);
        qm.stream(p, top, ints(64), flags(!express), 1);
        qm.stream(p, s + 1, ints(64), flags(!express && !mixed), 1);
        qm.stream(p, s + 2, ints(64), flags(!express), 1);
        model.clear_records(p);
        model.record_checks[p] = 1;
        model.exact_asks[p] = 1;
      end
      start_ports(ports, 0, 1960 + 4 * half, 3, 20000, 0, first);
      wait_network(first + 3 * 20000);
      foreach (ports[i]) begin
        int p;
        bit mixed;
        p = ports[i];
        mixed = (p % 2) == half;
        $display("take records, port %0d %s: %0d preemptable takes with another pending, %0d re-asks judged, %0d cycles with a free open window",
                 p, mixed ? "mixed" : half == 0 ? "three preemptable" : "three express", model.preemptable_pairs[p],
                 model.asks_judged[p], model.free_windows_judged[p]);
        if ((mixed || half == 0) && model.preemptable_pairs[p] < 4)
          model.fail($sformatf("port %0d: only %0d preemptable takes while another was pending", p,
                               model.preemptable_pairs[p]));
        if (model.asks_judged[p] < 12)
          model.fail($sformatf("port %0d: only %0d re-asks judged", p, model.asks_judged[p]));
        if (model.free_windows_judged[p] < 300)
          model.fail($sformatf("port %0d: only %0d cycles judged with a free open window", p, model.free_windows_judged[p]));
        model.end_records(p, clocks.cycle);
      end
    end
  endtask

  // REQUESTS AFTER TAKES
  // Port 0 takes streams 10, 11 and 12 one frame time apart under HEAD_DELAY 255, so the third take finds the other
  // two pending. Stream 12's window closes at 2,400 ns, and stream 13's window, staged behind it, enters its entry
  // at its open offset. Stream 13 was never taken, so its first offer must come within 10 + 12 cycles of 2,400 ns
  // plus the core time's error. One 64-octet frame per stream is queued 900 ns ahead of each cycle. Where the table
  // holds more than three entries, windows of streams without frames fill them, as on a larger table. Stream 12's
  // window closes before its head delay ends, so port 0 is not held to ask about each take again.
  // Ports 1 to 3 take three streams of one class with frames of 64 to 90 octets, HEAD_DELAY 200 at RATE 8 (express
  // on port 1, preemptable on port 2) and 100 at RATE 4 on port 3. The model checks that each port keeps asking
  // while an open window's stream is not pending, and that each such stream is asked about.
  task automatic case_requests_after_takes();
    int_q ports;
    window_q q;
    longint first;
    real bound;
    real worst;
    ports = '{0, 1, 2, 3};
    bound = real'(10 * 1 + 12) * clocks.period + TIME_ERROR;
    worst = 0.0;
    disable_ports(ports);
    q = '{w(0, 19000, 10, 7), w(0, 19000, 11, 6), w(0, 2400, 12, 5)};
    for (int k = 3; k < entries; k++)
      q.push_back(w(0, 19000, 14 + k, 1));
    q.push_back(w(2400, 19000, 13, 4));
    load_list(0, 1970, q);
    load_list(0, 1980, '{w(0, 20000, 90, 7), w(0, 20000, 91, 5), w(0, 20000, 92, 3)});
    foreach (ports[i]) begin
      reset_parameters(ports[i]);
      model.clear_records(ports[i]);
      model.record_checks[ports[i]] = 1;
      model.exact_asks[ports[i]] = ports[i] != 0;
    end
    write_register(0, R_HEAD_DELAY, 255);
    write_register(1, R_HEAD_DELAY, 200);
    write_register(2, R_HEAD_DELAY, 200);
    write_register(3, R_HEAD_DELAY, 100);
    write_register(3, R_RATE, 4);
    for (int p = 1; p <= 3; p++) begin
      qm.stream(p, 90, '{64, 90, 77, 64}, flags(p == 2), 1);
      qm.stream(p, 91, '{90, 64, 71, 83}, flags(p == 2), 1);
      qm.stream(p, 92, '{77, 83, 64, 90}, flags(p == 2), 1);
    end
    set_admin(0, 0, 1970, q.size(), 20000, 0);
    start_ports('{1, 2, 3}, 0, 1980, 3, 20000, 0, first);
    arm(0, first - 1000);
    cfg.drain();

    for (int n = 0; n < 3; n++) begin
      longint start;
      longint queued;
      longint taken[3];
      real offered;
      start = first + 20000 * n;
      wait_network(start - 900);
      queued = clocks.cycle;
      for (int s = 10; s <= 13; s++)
        qm.frames_once(0, s, ints(64), flags(0));
      wait_network(start + 6000);

      // three takes within one head delay
      for (int s = 10; s <= 12; s++) begin
        tas_stream_state state;
        state = model.stream_state(0, s);
        taken[s - 10] = -1;
        foreach (state.takes[i])
          if (state.takes[i] >= queued)
            taken[s - 10] = state.takes[i];
      end
      if (taken[0] < 0 || taken[1] < 0 || taken[2] < 0)
        model.fail($sformatf("port 0: streams 10, 11 and 12 not all taken in cycle %0d of the requests case", n));
      else if (taken[2] - taken[0] >= 255)
        model.fail($sformatf("port 0: third take %0d cycles after the first, not within the head delay", taken[2] - taken[0]));
      offered = first_offer(0, 13, start + 2400);
      $display("requests after takes, cycle %0d: takes of streams 10 to 12 in cycles %0d, %0d, %0d, first offer of stream 13 %0.1f ns after 2,400",
               n, taken[0], taken[1], taken[2], offered);
      if (offered > worst)
        worst = offered;
      if (offered > bound)
        model.fail($sformatf("port 0: first offer of stream 13 %0.1f ns after its window entered at 2,400 ns, over %0.1f ns",
                             offered, bound));
    end
    wait_network(first + 3 * 20000);
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      $display("requests after takes, port %0d: %0d takes, %0d re-asks judged, %0d cycles with a free open window", p,
               model.takes[p], model.asks_judged[p], model.free_windows_judged[p]);
      if (p > 0 && model.asks_judged[p] < 30)
        model.fail($sformatf("port %0d: only %0d re-asks judged in the requests case", p, model.asks_judged[p]));
      if (model.free_windows_judged[p] < 1000)
        model.fail($sformatf("port %0d: only %0d cycles judged with a free open window", p, model.free_windows_judged[p]));
      model.end_records(p, clocks.cycle);
      reset_parameters(p);
    end
    $display("requests after takes: first offers of stream 13 within %0.1f ns of 2,400 ns, bound %0.1f ns", worst, bound);
  endtask

  // RELEASE UNDER AN EXPRESS FRAME
  // Port 0: window A [1,000, 5,000) for stream 30 (priority 6) and window B [1,000, 5,800) for stream 31 (priority
  // 5). A 200-octet preemptable frame on stream 30 is granted with room for its whole time in A, and a 367-octet
  // express frame on stream 31, which fits only B, preempts it after its first fragment and runs from about 1,730 to
  // 4,826 ns, past A's hold point. At the first turn after the hold rises, B is before its own hold point and has room
  // for the whole preemptable frame, so the frame may be released into B, but the express frame still delays its rest
  // until 4,826 ns, and the rest would end about 313 ns past B's close. Port 1 does the same with a 400-octet
  // preemptable frame, a 700-octet express frame, A [1,000, 7,000) and B [1,000, 9,500), where the rest would end
  // about 880 ns past B's close. Port 1's MAC keeps gnt_ready high in the cycle after an express take, as the readies
  // allow. One frame per stream is queued 900 ns ahead of every other cycle, so each suspended frame can finish in the
  // cycle between. The model checks each fragment's end against the close of the window it counts against, and the
  // hold at that window's hold point.
  task automatic case_release_under_express();
    int_q ports;
    longint first;
    longint preemptions[2];
    longint releases[2];
    frame_t left;
    ports = '{0, 1};
    disable_ports(ports);
    load_list(0, 1990, '{w(1000, 5000, 30, 6), w(1000, 5800, 31, 5)});
    load_list(0, 1994, '{w(1000, 7000, 32, 6), w(1000, 9500, 33, 5)});
    foreach (ports[i]) begin
      reset_parameters(ports[i]);
      model.hold_checks[ports[i]] = 1;
      preemptions[i] = model.preemptions[ports[i]];
      releases[i] = model.releases_under_express[ports[i]];
    end
    port[1].mac.ready_lag = 1;
    set_admin(0, 0, 1990, 2, 20000, 0);
    start_ports('{1}, 0, 1994, 2, 20000, 0, first);
    arm(0, first - 1000);
    cfg.drain();
    for (int n = 0; n < 6; n += 2) begin
      wait_network(first + 20000 * n - 900);
      qm.frames_once(0, 30, ints(200), flags(1));
      qm.frames_once(0, 31, ints(367), flags(0));
      qm.frames_once(1, 32, ints(400), flags(1));
      qm.frames_once(1, 33, ints(700), flags(0));
      wait_network(first + 20000 * n + 1500);
      foreach (ports[i])
        for (int s = 30 + 2 * i; s <= 31 + 2 * i; s++)
          if (qm.head(ports[i], s, left))
            model.fail($sformatf("port %0d: stream %0d not taken by offset 1,500 in the release case", ports[i], s));
    end
    wait_network(first + 6 * 20000);
    foreach (ports[i]) begin
      $display("release under an express frame, port %0d: %0d preemptions, %0d releases with an express frame on the wire",
               ports[i], model.preemptions[ports[i]] - preemptions[i], model.releases_under_express[ports[i]] - releases[i]);
      if (model.preemptions[ports[i]] - preemptions[i] < 3)
        model.fail($sformatf("port %0d: only %0d preemptions in the release case", ports[i],
                             model.preemptions[ports[i]] - preemptions[i]));
      if (model.releases_under_express[ports[i]] - releases[i] < 3)
        model.fail($sformatf("port %0d: only %0d releases with an express frame on the wire", ports[i],
                             model.releases_under_express[ports[i]] - releases[i]));
    end
    port[1].mac.ready_lag = 0;
  endtask

  // SWAP_LATE
  // Port 0 swaps at boundary B1 to a list whose first start lies 100,000 ns after B1. 2,000 ns after B1, in the gap
  // before that first start, a swap is armed with change time B1 + 10,000. The first start is not a boundary, so the
  // swap takes the end of the new list's first cycle, about 110 us after the arm, and SWAP_LATE must stay clear. In the
  // same gap of the next list, an arm whose change time lies before the boundary just taken is late and must set it.
  // Port 5, disabled, is armed 16 times for a swap to cycle time zero, with the response header 20 to 170 ns before
  // change time - L. Ten arms lie about 27 ns ahead, one in each phase of a ten-cycle turn, and six 60 to 160 ns ahead.
  // An arm that lands outside 20 to 170 ns is not judged and is repeated. A write takes effect before its response
  // header, so each arm lies at least a cycle more than that ahead, beyond the core time's error, and SWAP_LATE must
  // stay clear. A last arm whose header comes 600 ns after change time - L must set it.
  task automatic case_swap_late();
    longint ct;
    longint first;
    longint change;
    longint boundary;
    longint start;
    longint swapped;
    longint latency;
    real leads[$];
    int judged;
    ct = 20000;
    disable_ports('{0, 5});
    reset_parameters(0);
    load_list(0, 1984, '{w(1000, 5000, 93, 3)});
    load_list(0, 1986, '{w(1000, 5000, 94, 3)});
    load_list(0, 1988, '{w(1000, 5000, 95, 3)});
    for (int s = 93; s <= 95; s++)
      qm.stream(0, s, ints(64), flags(0), 1);
    write_register(0, R_STATUS, 32'hF);
    write_register(5, R_STATUS, 32'hF);
    start_ports('{0}, 0, 1984, 1, ct, 0, first);
    wait_network(first + 200);

    // to the list with a distant first start
    change = network_now() + SWAP_LEAD + 3000;
    boundary = grid_after(first, ct, change);
    start = boundary + 100000;
    set_admin(0, 0, 1986, 1, ct, start);
    arm(0, change);
    cfg.drain();
    if (network_now() > boundary - SWAP_LEAD - 500)
      model.fail("port 0 was armed too late for the boundary before the distant first start");
    wait_network(boundary + 300);
    read_wide(0, R_SWAP_BOUNDARY_LO, swapped);
    if (swapped != boundary)
      model.fail($sformatf("port 0 swapped to the list with the distant first start at %0d, not %0d", swapped, boundary));

    // armed in the gap
    set_admin(0, 0, 1988, 1, ct, start + ct + 20000);
    write_wide(0, R_CHANGE_TIME_LO, boundary + 10000);
    wait_network(boundary + 2000);
    write_register(0, R_SWAP_CONTROL, 1);
    cfg.drain();
    $display("port 0 armed %0d ns after the boundary, %0d ns before the first start", network_now() - boundary,
             start - network_now());
    wait_network(start + ct - SWAP_LEAD + 500);
    check_register(0, R_STATUS, 0, F_SWAP_LATE, "port 0 SWAP_LATE once a swap armed before a first start is decided");
    wait_network(start + ct + 1000);
    read_wide(0, R_SWAP_BOUNDARY_LO, swapped);
    if (swapped != start + ct)
      model.fail($sformatf("port 0: swap armed before a first start took effect at %0d, not at the first start + %0d (%0d)",
                           swapped, ct, start + ct));
    check_register(0, R_STATUS, 0, F_SWAP_LATE, "port 0 SWAP_LATE after a swap armed before a first start");
    cfg.drain();

    // control: armed in the next gap with a change time before the boundary just taken, which is late
    boundary = start + ct;
    start = boundary + 20000;
    set_admin(0, 0, 1984, 1, ct, 0);
    write_wide(0, R_CHANGE_TIME_LO, boundary - 5000);
    wait_network(boundary + 2000);
    write_register(0, R_SWAP_CONTROL, 1);
    wait_network(start + ct - SWAP_LEAD + 500);
    check_register(0, R_STATUS, F_SWAP_LATE, F_SWAP_LATE,
                   "port 0 SWAP_LATE after a swap armed before a first start with its change time before its boundary");
    wait_network(start + ct + 1000);
    read_wide(0, R_SWAP_BOUNDARY_LO, swapped);
    if (swapped != start + ct)
      model.fail($sformatf("port 0: late swap armed before a first start took effect at %0d, not at %0d", swapped,
                           start + ct));
    write_register(0, R_STATUS, F_SWAP_LATE);
    cfg.drain();

    // disabled port
    // The latency from the bench's call to the response header is measured on a write that does nothing, and then
    // follows each arm.
    set_admin(5, 0, 0, 0, 0, 0);
    begin
      int number;
      longint sent_at;
      cfg.drain();
      sent_at = network_now() + 200;
      wait_network(sent_at);
      number = commands.queued;
      write_register(5, R_SWAP_CONTROL, 0);
      cfg.drain();
      latency = longint'(model.network_of(cfg.header_cycle(number))) - sent_at;
    end
    judged = 0;
    for (int attempt = 0; attempt < 30 && judged <= 16; attempt++) begin
      longint target;
      longint sent_at;
      int number;
      real header;
      real lead;
      bit control;
      longint send_cycle;
      control = judged == 16;
      if (control)
        target = -600;
      else if (judged < 10)
        target = 27;
      else
        target = 60 + 20 * (judged - 10);

      // the arm's cycle steps through the ten phases of the shared check's turn
      change = network_now() + SWAP_LEAD + 1000;
      send_cycle = clocks.cycle + longint'(real'(change - SWAP_LEAD - target - latency - network_now()) / clocks.period);
      change = change + longint'(real'((judged % 10 - send_cycle % 10 + 10) % 10) * clocks.period);
      write_wide(5, R_CHANGE_TIME_LO, change);
      cfg.drain();
      sent_at = change - SWAP_LEAD - target - latency;
      wait_network(sent_at);
      number = commands.queued;
      write_register(5, R_SWAP_CONTROL, 1);
      cfg.drain();
      header = model.network_of(cfg.header_cycle(number));
      lead = real'(change - SWAP_LEAD) - header;
      latency = latency + longint'(real'(target) - lead);
      wait_network(change + 500);
      if (control) begin
        $display("port 5: control arm with its response header %0.1f ns after change time - L", -lead);
        check_register(5, R_STATUS, F_SWAP_LATE, F_SWAP_LATE,
                       $sformatf("port 5 SWAP_LATE after an arm whose response header came %0.1f ns after change time - L", -lead));
        judged++;
      end else if (lead >= 20.0 && lead <= 170.0) begin
        leads.push_back(lead);
        judged++;
        check_register(5, R_STATUS, 0, F_SWAP_LATE,
                       $sformatf("port 5 SWAP_LATE after an arm whose response header came %0.1f ns before change time - L", lead));
      end else begin
        $display("port 5: arm %0d has its response header %0.1f ns before change time - L, outside 20 to 170 ns, not judged",
                 attempt, lead);
        read_register(5, R_STATUS);
      end
      write_register(5, R_STATUS, F_SWAP_LATE);
      cfg.drain();
    end
    $display("port 5: %0d arms judged, response headers %0.1f to %0.1f ns before change time - L", leads.size(),
             leads.min()[0], leads.max()[0]);
    if (judged < 17)
      model.fail($sformatf("port 5: only %0d of 16 arms landed 20 to 170 ns before change time - L, or no control arm",
                           leads.size()));
  endtask

  // SWAP_LATE ON EVERY PORT
  // With every port disabled, one half is armed 20 us ahead of change time - L and then the other half after its
  // change time. Each port must keep the lateness of its own arm, whatever other ports are armed between its arm and
  // its decision. The halves then change roles. Every port must be free of arms and on a short cycle first, so the
  // case follows the wheel run.
  task automatic case_swap_late_every_port();
    longint change;
    disable_ports('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9});
    for (int p = 0; p < PORTS; p++) begin
      set_admin(p, 0, 0, 0, 0, 0);
      write_register(p, R_STATUS, F_SWAP_LATE);
    end
    cfg.drain();
    for (int round = 0; round < 2; round++) begin
      int_q ahead;
      int_q behind;
      for (int p = 0; p < PORTS; p++)
        if ((p < PORTS / 2) == (round == 0))
          ahead.push_back(p);
        else
          behind.push_back(p);
      change = network_now() + SWAP_LEAD + 20000;
      foreach (ahead[i])
        arm(ahead[i], change);
      foreach (behind[i])
        arm(behind[i], network_now() - 1000);
      cfg.drain();
      if (network_now() > change - SWAP_LEAD - 2000)
        model.fail($sformatf("round %0d of the arms on every port ended %0d ns before change time - L, not 2,000", round,
                             change - SWAP_LEAD - network_now()));
      wait_network(change + 1000);
      foreach (ahead[i])
        check_register(ahead[i], R_STATUS, 0, F_SWAP_LATE,
                       $sformatf("port %0d SWAP_LATE after an arm 20 us before change time - L", ahead[i]));
      foreach (behind[i])
        check_register(behind[i], R_STATUS, F_SWAP_LATE, F_SWAP_LATE,
                       $sformatf("port %0d SWAP_LATE after an arm past its change time", behind[i]));
      for (int p = 0; p < PORTS; p++)
        write_register(p, R_STATUS, F_SWAP_LATE);
      cfg.drain();
    end
  endtask

  task automatic run_case(string name);
    bring_up();
    case (name)
      "pending_takes": case_pending_takes();
      "take_records": case_take_records();
      "requests_after_takes": case_requests_after_takes();
      "suspended_resume": case_suspended_resume();
      "hold_past_close": case_hold_past_close();
      "parameter_write": case_parameter_write();
      "swap_first_start": case_swap_first_start();
      "release_under_express": case_release_under_express();
      "swap_late": begin
        case_swap_late();
        case_swap_late_every_port();
      end
      default: case_calendar_reset();
    endcase
  endtask

  initial begin
    #0.5;
    case (test)
      "workload": run_workload();
      "wheel": run_wheel();
      "head_delay": run_head_delay();
      "abutting": run_abutting();
      "swap": run_swap();
      "time_reset": run_time_reset();
      "time_jump": run_time_jump();
      "preempt": run_preempt();
      "fit": run_fit();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "config": run_config();
      "pending_takes", "take_records", "requests_after_takes", "suspended_resume", "hold_past_close", "parameter_write",
      "swap_first_start", "release_under_express", "swap_late", "calendar_reset":
        run_case(test);
      default: begin
        model.fail($sformatf("unknown test %s", test));
      end
    endcase
    finish_run();
  end

endmodule
