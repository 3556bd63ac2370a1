module tas_mac
  import tas_bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        gnt_valid,
  input  logic [11:0] gnt_stream,
  input  logic        gnt_express,
  input  logic        gnt_hold,
  output logic        gnt_ready,
  output logic        gnt_pready,
  output logic        preemptable_active      // a preemptable frame is sent or suspended
);

  localparam int PREAMBLE = 8;             // octets ahead of the destination address
  localparam int MCRC = 4;

  typedef enum int {IDLE, SENDING, SUSPENDED} state_t;

  // READY PATTERN
  int ready_percent = 100;                 // chance that an idle MAC shows ready in a cycle
  int unsigned random_state = 32'h5eed_0000;
  bit ready_mask = 1;
  bit pready_mask = 1;

  // EXPRESS FRAME
  bit express_busy = 0;
  real express_start = 0.0;
  real express_end = 0.0;
  int express_stream = 0;
  int express_id = 0;

  // PREEMPTABLE FRAME
  state_t state = IDLE;
  int p_stream = 0;
  int p_id = 0;
  int p_length = 0;
  int p_sent = 0;                          // octets sent in finished fragments
  int p_fragments = 0;
  real fragment_start = 0.0;
  real fragment_end = 0.0;
  bit fragment_cut = 0;
  int cut_octets = 0;

  // A MAC may keep gnt_ready high in the cycle after it takes an express frame, ahead of the frame's start.
  bit ready_lag = 0;
  longint express_taken = -1000;

  longint frames_sent = 0;
  longint fragments_sent = 0;
  longint preemptions = 0;
  longint last_take = -1000;
  bit taking = 0;

  assign preemptable_active = state != IDLE;

  initial begin
    gnt_ready = 0;
    gnt_pready = 0;
    random_state = 32'h5eed_0000 + PORT;
  end

  function automatic real period();
    return rebun_tas_tb.clocks.period;
  endfunction

  // Earliest split of the fragment on the wire at or after time from, if 802.3br allows one.
  function automatic void plan_cut(real from);
    int rate;
    int afs;
    int octets;
    int minimum;
    rate = rebun_tas_tb.model.rate[PORT];
    afs = rebun_tas_tb.model.add_frag_size[PORT];
    if (fragment_cut)
      return;
    octets = (from <= fragment_start) ? 0 : int'($ceil((from - fragment_start) / rate)) - PREAMBLE;
    if (octets < 0)
      octets = 0;
    minimum = 60 + 64 * afs;
    if (octets < minimum)
      octets = minimum;
    if (p_sent + octets > p_length - 64)
      return;
    if (fragment_start + real'(PREAMBLE + octets) * rate >= fragment_end)
      return;
    fragment_cut = 1;
    cut_octets = octets;
    fragment_end = fragment_start + real'(octets + MCRC + rebun_tas_tb.model.overhead[PORT]) * rate;
    preemptions++;
  endfunction

  function automatic void start_fragment(real at);
    fragment_start = at;
    fragment_cut = 0;
    fragment_end = at + real'(p_length - p_sent + rebun_tas_tb.model.overhead[PORT]) * rebun_tas_tb.model.rate[PORT];
    state = SENDING;
  endfunction

  always @(posedge clk) begin
    real now;
    real cycle_start;
    frame_t f;
    bit ok;
    longint c;

    now = $realtime;
    c = rebun_tas_tb.clocks.cycle;
    cycle_start = now - period();

    // FINISHED SEGMENTS
    if (express_busy && express_end <= now) begin
      express_busy = 0;
      frames_sent++;
      rebun_tas_tb.model.on_segment(PORT, express_stream, express_id, 0, 1, express_start, express_end);
    end
    if (state == SENDING && fragment_end <= now) begin
      fragments_sent++;
      if (fragment_cut) begin
        rebun_tas_tb.model.on_segment(PORT, p_stream, p_id, p_fragments == 0 ? 1 : 2, 0, fragment_start, fragment_end);
        p_sent = p_sent + cut_octets;
        p_fragments++;
        state = SUSPENDED;
        fragment_cut = 0;
      end else begin
        rebun_tas_tb.model.on_segment(PORT, p_stream, p_id, p_fragments == 0 ? 1 : 2, 1, fragment_start, fragment_end);
        frames_sent++;
        state = IDLE;
      end
    end

    // TAKE
    // Outputs are not judged, nor grants taken, before reset has acted.
    taking = gnt_valid && (gnt_express ? gnt_ready : gnt_pready) && rebun_tas_tb.model.checking;
    if (taking) begin
      last_take = c - 1;
      ok = rebun_tas_tb.model.on_take(PORT, int'(gnt_stream), gnt_express, c - 1, f);
      if (ok && gnt_express) begin
        express_busy = 1;
        express_taken = c - 1;
        express_stream = int'(gnt_stream);
        express_id = f.id;
        express_start = cycle_start + 2.0 * period();
        if (state == SENDING) begin
          plan_cut(cycle_start);
          if (fragment_end > express_start)
            express_start = fragment_end;
        end
        express_end = express_start + real'(f.length + rebun_tas_tb.model.overhead[PORT]) * rebun_tas_tb.model.rate[PORT];
      end else if (ok) begin
        if (state != IDLE)
          rebun_tas_tb.model.fail($sformatf("port %0d: preemptable frames interleave", PORT));
        p_stream = int'(gnt_stream);
        p_id = f.id;
        p_length = f.length;
        p_sent = 0;
        p_fragments = 0;
        start_fragment(cycle_start + 2.0 * period());
      end
    end

    // HOLD AND RESUME
    if (gnt_hold && state == SENDING && rebun_tas_tb.fault != "hold")
      plan_cut(cycle_start + real'(rebun_tas_tb.model.hold_delay[PORT]));
    if (!gnt_hold && state == SUSPENDED && !express_busy) begin
      rebun_tas_tb.model.on_resume(PORT);
      start_fragment(now + period());
    end

    rebun_tas_tb.model.mac_suspended[PORT] = state == SUSPENDED;
    rebun_tas_tb.model.mac_express_busy[PORT] = express_busy;

    // READIES
    ready_percent = rebun_tas_tb.mac_ready_percent;
    if (next_random(random_state) % 100 >= ready_percent)
      ready_mask = !ready_mask;
    else
      ready_mask = 1;
    if (next_random(random_state) % 100 >= ready_percent)
      pready_mask = !pready_mask;
    else
      pready_mask = 1;
    gnt_ready <= (!express_busy || (ready_lag && express_taken == c - 1)) && ready_mask;
    gnt_pready <= state == IDLE && !express_busy && pready_mask;
  end

endmodule
