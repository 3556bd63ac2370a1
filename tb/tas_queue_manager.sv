module tas_queue_manager
  import tas_bench_pkg::*;
(
  input  logic        clk,
  input  logic        qm_req_valid,
  output logic        qm_req_ready,
  input  logic [3:0]  qm_req_port,
  input  logic [11:0] qm_req_stream,
  output logic        qm_rsp_valid,
  output logic [13:0] qm_rsp_length,
  output logic        qm_rsp_preempt,
  output logic        qm_rsp_empty
);

  localparam int SLOTS = 512;
  localparam int PATTERN = 8;

  int unsigned random_state = 32'h0bad_cafe;

  // READY PATTERN
  int stall_mode = 0;                      // 0 always ready, 1 random, 2 one cycle in ten
  int stall_percent = 0;
  int stall_phase = 0;                     // the port whose requests the one-in-ten stall follows
  longint phase_transfer = 0;

  // FRAME QUEUES
  int slot_count = 0;
  int slot_of[int];                        // port x 4096 + stream
  int slot_port[SLOTS];
  int slot_stream[SLOTS];
  frame_t frames[SLOTS][$];
  int pattern_length[SLOTS][PATTERN];
  bit pattern_preempt[SLOTS][PATTERN];
  int pattern_size[SLOTS];
  int pattern_next[SLOTS];
  int refill[SLOTS];                       // frames kept queued, 0 for none
  longint filled_cycle[SLOTS];             // last cycle an empty queue got a frame
  int next_id = 1;

  // REPLIES AND DEQUEUES
  typedef struct {
    longint due;
    bit empty;
    int length;
    bit preempt;
  } reply_t;
  reply_t replies[$];

  typedef struct {
    longint due;
    int slot;
    int id;
  } dequeue_t;
  dequeue_t dequeues[$];

  // FAULTS
  longint spurious_cycle = -1;             // a reply with no request
  longint drop_after = -1;                 // leave out the reply of the first request after this cycle

  longint transfers = 0;
  longint stalls = 0;                      // cycles with a request held
  longint port_transfers[PORTS];

  // REQUEST HOLD
  logic        last_valid = 0;
  logic        last_ready = 0;
  logic [3:0]  last_port = 0;
  logic [11:0] last_stream = 0;
  bit          checking = 0;

  initial begin
    qm_req_ready = 0;
    qm_rsp_valid = 0;
    qm_rsp_length = 0;
    qm_rsp_preempt = 0;
    qm_rsp_empty = 0;
    for (int p = 0; p < PORTS; p++)
      port_transfers[p] = 0;
    for (int s = 0; s < SLOTS; s++) begin
      pattern_size[s] = 0;
      pattern_next[s] = 0;
      refill[s] = 0;
      filled_cycle[s] = 0;
      slot_port[s] = 0;
      slot_stream[s] = 0;
    end
  end

  function automatic int slot(int port, int stream);
    int key;
    key = port * 4096 + stream;
    if (!slot_of.exists(key)) begin
      if (slot_count == SLOTS)
        $fatal(1, "queue manager model out of stream slots");
      slot_of[key] = slot_count;
      slot_port[slot_count] = port;
      slot_stream[slot_count] = stream;
      slot_count++;
    end
    return slot_of[key];
  endfunction

  // STREAM SET-UP
  task automatic stream(int port, int stream_id, int lengths[$], bit preempts[$], int keep);
    int s;
    s = slot(port, stream_id);
    pattern_size[s] = lengths.size();
    for (int i = 0; i < lengths.size() && i < PATTERN; i++) begin
      pattern_length[s][i] = lengths[i];
      pattern_preempt[s][i] = preempts[i % preempts.size()];
    end
    pattern_next[s] = 0;
    refill[s] = keep;
    top_up(s);
  endtask

  // Frames queued once, with no refill. Frames left from earlier use of the stream are dropped, so no dequeue may
  // still be due on it.
  task automatic frames_once(int port, int stream_id, int lengths[$], bit preempts[$]);
    int s;
    s = slot(port, stream_id);
    refill[s] = 0;
    pattern_size[s] = 0;
    frames[s].delete();
    foreach (lengths[i])
      push_frame(s, lengths[i], preempts[i % preempts.size()]);
  endtask

  function automatic void push_frame(int s, int length, bit preempt);
    frame_t f;
    f.id = next_id;
    f.length = length;
    f.preempt = preempt;
    next_id++;
    if (frames[s].size() == 0)
      filled_cycle[s] = rebun_tas_tb.clocks.cycle;
    frames[s].push_back(f);
  endfunction

  function automatic void top_up(int s);
    while (refill[s] > 0 && pattern_size[s] > 0 && frames[s].size() < refill[s]) begin
      push_frame(s, pattern_length[s][pattern_next[s]], pattern_preempt[s][pattern_next[s]]);
      pattern_next[s] = (pattern_next[s] + 1) % pattern_size[s];
    end
  endfunction

  function automatic void clear_streams();
    for (int s = 0; s < slot_count; s++) begin
      frames[s].delete();
      refill[s] = 0;
      pattern_size[s] = 0;
    end
  endfunction

  function automatic bit head(int port, int stream_id, output frame_t f);
    int s;
    s = slot(port, stream_id);
    if (frames[s].size() == 0)
      return 0;
    f = frames[s][0];
    return 1;
  endfunction

  function automatic longint filled(int port, int stream_id);
    return filled_cycle[slot(port, stream_id)];
  endfunction

  // The MAC took the head in cycle taken; the queue shows the dequeue from cycle taken + delay on.
  function automatic void take(int port, int stream_id, int id, longint taken, int delay);
    dequeue_t d;
    d.due = taken + delay + (rebun_tas_tb.fault == "dequeue" ? 30 : 0);
    d.slot = slot(port, stream_id);
    d.id = id;
    dequeues.push_back(d);
  endfunction

  function automatic void apply_dequeues(longint upto);
    int i;
    i = 0;
    while (i < dequeues.size()) begin
      if (dequeues[i].due <= upto) begin
        int s;
        s = dequeues[i].slot;
        if (frames[s].size() == 0 || frames[s][0].id != dequeues[i].id)
          rebun_tas_tb.model.fail($sformatf("queue manager: frame %0d of port %0d stream %0d taken twice or out of order",
                                            dequeues[i].id, slot_port[s], slot_stream[s]));
        else
          void'(frames[s].pop_front());
        top_up(s);
        dequeues.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  // CYCLE
  always @(posedge clk) begin
    reply_t r;
    frame_t f;
    bit have;
    longint cycle;

    cycle = rebun_tas_tb.clocks.cycle;

    // cycle - 1 has just ended
    apply_dequeues(cycle - 1);

    if (checking && last_valid && !last_ready) begin
      if (!qm_req_valid)
        rebun_tas_tb.model.fail("qm_req_valid fell without a transfer");
      else if (qm_req_port != last_port || qm_req_stream != last_stream)
        rebun_tas_tb.model.fail("qm_req payload changed before its transfer");
    end
    if (checking && qm_req_valid && !qm_req_ready)
      stalls++;
    last_valid = qm_req_valid;
    last_ready = qm_req_ready;
    last_port = qm_req_port;
    last_stream = qm_req_stream;

    if (qm_req_valid && qm_req_ready && checking) begin
      transfers++;
      if (int'(qm_req_port) == stall_phase)
        phase_transfer = cycle - 1;
      if (qm_req_port < PORTS)
        port_transfers[qm_req_port]++;
      have = (qm_req_port < PORTS) ? head(int'(qm_req_port), int'(qm_req_stream), f) : 0;
      r.due = rebun_tas_tb.fault == "reply" ? cycle + 2 : cycle + 3;
      r.empty = !have;
      r.length = have ? f.length : int'(next_random(random_state) % 16384);
      r.preempt = have ? f.preempt : next_random(random_state) % 2;
      if (drop_after >= 0 && cycle > drop_after) begin
        drop_after = -1;
      end else begin
        replies.push_back(r);
      end
      rebun_tas_tb.model.on_request(cycle - 1, int'(qm_req_port), int'(qm_req_stream), have, f);
    end

    // present the reply due in this cycle
    qm_rsp_valid <= 0;
    qm_rsp_length <= 14'(next_random(random_state));
    qm_rsp_preempt <= next_random(random_state) % 2;
    qm_rsp_empty <= next_random(random_state) % 2;
    if (replies.size() > 0 && replies[0].due == cycle) begin
      r = replies.pop_front();
      qm_rsp_valid <= 1;
      qm_rsp_length <= 14'(r.length);
      qm_rsp_preempt <= r.preempt;
      qm_rsp_empty <= r.empty;
    end else if (spurious_cycle >= 0 && spurious_cycle <= cycle) begin
      qm_rsp_valid <= 1;
      spurious_cycle = -1;
    end

    // ready for this cycle
    case (stall_mode)
      1: qm_req_ready <= (next_random(random_state) % 100) >= stall_percent;
      2: qm_req_ready <= (cycle - phase_transfer) % 10 != 0;
      default: qm_req_ready <= 1;
    endcase
  end

  function automatic void flush();
    replies.delete();
  endfunction

endmodule
