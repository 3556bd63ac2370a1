// Request wheel, head request register and reply tag pipeline.
module tas_fetch
  import tas_pkg::*;
#(
  parameter int ENTRIES = 3,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // QUEUE MANAGER REQUEST
  output logic               qm_req_valid,
  input  logic               qm_req_ready,
  output logic [3:0]         qm_req_port,
  output logic [11:0]        qm_req_stream,

  // TABLE VIEW
  output logic [3:0]         fetch_port,
  input  logic [ENTRIES-1:0] fetch_live,
  input  logic [ENTRIES-1:0] fetch_next,
  input  logic [ENTRIES-1:0] fetch_cached,
  input  logic [11:0]        fetch_stream [ENTRIES],
  input  logic [1:0]         fetch_generation [ENTRIES],

  // TAKEN GRANTS
  input  port_param_t        param [PORTS],
  input  logic               take_valid,
  input  logic [3:0]         take_port,
  input  logic [11:0]        take_stream,
  input  logic               take_express,
  output logic [11:0]        pending_express_stream [PORTS],
  output logic [11:0]        pending_preempt_stream [PORTS],
  output logic [PORTS-1:0]   pending_express_held,   // at the next edge, unless the port's grant is taken
  output logic [PORTS-1:0]   pending_preempt_held,

  // TAG PIPELINE
  output logic [3:0]         early_port,       // port of the reply two cycles ahead
  output logic [3:0]         lookahead_port,   // port of the reply one cycle ahead
  output logic               tag_turn,
  output logic               tag_request,
  output logic [3:0]         tag_port,
  output logic [ENTRY_W-1:0] tag_entry,
  output logic [1:0]         tag_generation
);

  // PENDING STREAMS
  // A port keeps its last take of each class and three earlier takes, each with the cycle
  // count of its last pending cycle. A take moves its class's last take, while that is still
  // pending, into the lowest free earlier record. Five records cover every take that the
  // readies let be pending at once. A take with a head delay of zero is not kept. Whether a
  // record is in its last cycle is compared a cycle ahead, so the takes, the pick and the
  // request choice read registers.
  localparam int EARLIER = 3;

  logic [7:0]         cycle_count;
  logic [7:0]         cycle_next;
  logic [7:0]         take_delay;
  logic [7:0]         take_expiry;
  logic [11:0]        express_stream [PORTS];
  logic [11:0]        preempt_stream [PORTS];
  logic [11:0]        earlier_stream [PORTS][EARLIER];
  logic [7:0]         express_expiry [PORTS];
  logic [7:0]         preempt_expiry [PORTS];
  logic [7:0]         earlier_expiry [PORTS][EARLIER];
  logic [PORTS-1:0]   express_active;
  logic [PORTS-1:0]   preempt_active;
  logic [EARLIER-1:0] earlier_active [PORTS];
  logic [PORTS-1:0]   express_ending;       // last pending cycle
  logic [PORTS-1:0]   preempt_ending;
  logic [EARLIER-1:0] earlier_ending [PORTS];
  logic [PORTS-1:0]   express_reaches;      // the next cycle is the last
  logic [PORTS-1:0]   preempt_reaches;
  logic [EARLIER-1:0] earlier_reaches [PORTS];
  logic [PORTS-1:0]   express_stay;         // active and not ending in this cycle
  logic [PORTS-1:0]   preempt_stay;
  logic [EARLIER-1:0] earlier_stay [PORTS];
  logic [PORTS-1:0]   express_take;
  logic [PORTS-1:0]   preempt_take;
  logic [PORTS-1:0]   move_earlier;         // a take moves its class's last take back
  logic [PORTS-1:0]   overflow;             // and finds every earlier record pending
  logic [EARLIER-1:0] earlier_load [PORTS];
  logic               every_stream [PORTS]; // the last earlier record matches every stream
  logic [11:0]        moved_stream [PORTS];
  logic [7:0]         moved_expiry [PORTS];
  logic [PORTS-1:0]   moved_reaches;

  always_comb begin
    take_delay = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (take_port == p[3:0]) begin
        take_delay = param[p].head_delay;
      end
    end
  end

  assign cycle_next = cycle_count + 8'd1;
  assign take_expiry = cycle_count + take_delay;

  // A take that finds every earlier record pending is outside the readies' rules. It
  // overwrites the last earlier record, which then holds every stream of the port pending
  // for 255 cycles, the longest head delay, so no dropped stream is asked about early.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic below_free;
      express_take[p] = take_valid && (take_port == p[3:0]) && take_express && (param[p].head_delay != '0);
      preempt_take[p] = take_valid && (take_port == p[3:0]) && !take_express && (param[p].head_delay != '0);
      express_reaches[p] = (cycle_next == express_expiry[p]);
      preempt_reaches[p] = (cycle_next == preempt_expiry[p]);
      express_stay[p] = express_active[p] && !express_ending[p];
      preempt_stay[p] = preempt_active[p] && !preempt_ending[p];
      move_earlier[p] = (express_take[p] && express_stay[p]) || (preempt_take[p] && preempt_stay[p]);

      below_free = 1'b0;
      for (int k = 0; k < EARLIER; k++) begin
        earlier_reaches[p][k] = (cycle_next == earlier_expiry[p][k]);
        earlier_stay[p][k] = earlier_active[p][k] && !earlier_ending[p][k];
        earlier_load[p][k] = move_earlier[p] && !earlier_stay[p][k] && !below_free;
        below_free = below_free || !earlier_stay[p][k];
      end
      overflow[p] = move_earlier[p] && !below_free;
      earlier_load[p][EARLIER-1] = earlier_load[p][EARLIER-1] || overflow[p];

      moved_stream[p] = take_express ? express_stream[p] : preempt_stream[p];
      moved_expiry[p] = take_express ? express_expiry[p] : preempt_expiry[p];
      moved_reaches[p] = take_express ? express_reaches[p] : preempt_reaches[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      express_active <= '0;
      preempt_active <= '0;
      express_ending <= '0;
      preempt_ending <= '0;
      for (int p = 0; p < PORTS; p++) begin
        earlier_active[p] <= '0;
        earlier_ending[p] <= '0;
      end
    end else begin
      cycle_count <= cycle_next;
      express_active <= express_take | express_stay;
      preempt_active <= preempt_take | preempt_stay;
      for (int p = 0; p < PORTS; p++) begin
        express_ending[p] <= express_take[p] ? (take_delay == 8'd1) : express_reaches[p];
        preempt_ending[p] <= preempt_take[p] ? (take_delay == 8'd1) : preempt_reaches[p];
        earlier_active[p] <= earlier_load[p] | earlier_stay[p];
        for (int k = 0; k < EARLIER; k++) begin
          if (earlier_load[p][k]) begin
            earlier_ending[p][k] <= moved_reaches[p] && !overflow[p];
          end else begin
            earlier_ending[p][k] <= earlier_reaches[p][k];
          end
        end
      end
    end
  end

  // The records load only when they change, each through its own clock gate.
  for (genvar p = 0; p < PORTS; p++) begin : gen_pending
    logic express_clk;
    logic preempt_clk;

    tas_clock_gate express_gate (
      .clk       (clk),
      .enable    (express_take[p]),
      .test_en   (test_mode),
      .gated_clk (express_clk)
    );

    tas_clock_gate preempt_gate (
      .clk       (clk),
      .enable    (preempt_take[p]),
      .test_en   (test_mode),
      .gated_clk (preempt_clk)
    );

    always_ff @(posedge express_clk or negedge rst_n) begin
      if (!rst_n) begin
        express_stream[p] <= '0;
        express_expiry[p] <= '0;
      end else begin
        express_stream[p] <= take_stream;
        express_expiry[p] <= take_expiry;
      end
    end

    always_ff @(posedge preempt_clk or negedge rst_n) begin
      if (!rst_n) begin
        preempt_stream[p] <= '0;
        preempt_expiry[p] <= '0;
      end else begin
        preempt_stream[p] <= take_stream;
        preempt_expiry[p] <= take_expiry;
      end
    end

    for (genvar k = 0; k < EARLIER; k++) begin : gen_earlier
      logic earlier_clk;

      tas_clock_gate earlier_gate (
        .clk       (clk),
        .enable    (earlier_load[p][k]),
        .test_en   (test_mode),
        .gated_clk (earlier_clk)
      );

      always_ff @(posedge earlier_clk or negedge rst_n) begin
        if (!rst_n) begin
          earlier_stream[p][k] <= '0;
          earlier_expiry[p][k] <= '0;
        end else begin
          earlier_stream[p][k] <= moved_stream[p];
          if ((k == EARLIER - 1) && overflow[p]) begin
            earlier_expiry[p][k] <= cycle_count + 8'd255;
          end else begin
            earlier_expiry[p][k] <= moved_expiry[p];
          end
        end
      end

      if (k == EARLIER - 1) begin : gen_every
        always_ff @(posedge earlier_clk or negedge rst_n) begin
          if (!rst_n) begin
            every_stream[p] <= 1'b0;
          end else begin
            every_stream[p] <= overflow[p];
          end
        end
      end
    end
  end

  // The pick sees the last take of each class.
  assign pending_express_stream = express_stream;
  assign pending_preempt_stream = preempt_stream;
  assign pending_express_held = express_stay;
  assign pending_preempt_held = preempt_stay;

  // ENTRY CHOICE
  // Windows of the next cycle are asked about too, so that the heads of windows that
  // open at the wrap are cached before it.
  logic [3:0]         slot;
  logic [ENTRY_W-1:0] last_asked [PORTS];
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] uncached;
  logic [ENTRIES-1:0] uncached_next;
  logic [ENTRIES-1:0] after_last;
  logic               ask;
  logic [ENTRY_W-1:0] choice;

  assign fetch_port = slot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic pending;
      pending = (express_active[slot] && (fetch_stream[e] == express_stream[slot]))
             || (preempt_active[slot] && (fetch_stream[e] == preempt_stream[slot]))
             || (earlier_active[slot][EARLIER-1] && every_stream[slot]);
      for (int k = 0; k < EARLIER; k++) begin
        pending = pending || (earlier_active[slot][k] && (fetch_stream[e] == earlier_stream[slot][k]));
      end
      candidate[e] = (fetch_live[e] || fetch_next[e]) && !pending;
      uncached[e] = candidate[e] && fetch_live[e] && !fetch_cached[e];
      uncached_next[e] = candidate[e] && fetch_next[e] && !fetch_cached[e];
      after_last[e] = candidate[e] && (e[ENTRY_W-1:0] > last_asked[slot]);
    end

    // Lowest uncached entry of this cycle, else of the next cycle, else the next
    // candidate after the one asked last.
    ask = |candidate;
    choice = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (candidate[e]) begin
        choice = e[ENTRY_W-1:0];
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (after_last[e]) begin
        choice = e[ENTRY_W-1:0];
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (uncached_next[e]) begin
        choice = e[ENTRY_W-1:0];
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (uncached[e]) begin
        choice = e[ENTRY_W-1:0];
      end
    end
  end

  // REQUEST REGISTER
  logic               request_turn;
  logic [ENTRY_W-1:0] request_entry;
  logic [1:0]         request_generation;
  logic               advance;

  // The ready pin reaches only these load enables, so a held request never changes.
  assign advance = !qm_req_valid || qm_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      qm_req_valid <= 1'b0;
      qm_req_port <= '0;
      qm_req_stream <= '0;
      request_turn <= 1'b0;
      request_entry <= '0;
      request_generation <= '0;
      for (int p = 0; p < PORTS; p++) begin
        last_asked[p] <= '0;
      end
    end else if (advance) begin
      slot <= (slot == 4'(PORTS - 1)) ? '0 : slot + 4'd1;
      request_turn <= 1'b1;
      qm_req_valid <= ask;
      qm_req_port <= slot;
      qm_req_stream <= fetch_stream[choice];
      request_entry <= choice;
      request_generation <= fetch_generation[choice];
      if (ask) begin
        last_asked[slot] <= choice;
      end
    end
  end

  // TAG PIPELINE
  logic               ready_q;
  logic               stage_turn [1:5];
  logic               stage_request [1:5];
  logic [3:0]         stage_port [1:5];
  logic [ENTRY_W-1:0] stage_entry [1:5];
  logic [1:0]         stage_generation [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      for (int s = 1; s <= 5; s++) begin
        stage_turn[s] <= 1'b0;
        stage_request[s] <= 1'b0;
        stage_port[s] <= '0;
        stage_entry[s] <= '0;
        stage_generation[s] <= '0;
      end
    end else begin
      ready_q <= qm_req_ready;
      stage_turn[1] <= request_turn;
      stage_request[1] <= qm_req_valid;
      stage_port[1] <= qm_req_port;
      stage_entry[1] <= request_entry;
      stage_generation[1] <= request_generation;

      // A turn completes when its request transfers, or at once when it has none.
      stage_turn[2] <= stage_turn[1] && (!stage_request[1] || ready_q);
      stage_request[2] <= stage_turn[1] && stage_request[1] && ready_q;
      stage_port[2] <= stage_port[1];
      stage_entry[2] <= stage_entry[1];
      stage_generation[2] <= stage_generation[1];

      for (int s = 3; s <= 5; s++) begin
        stage_turn[s] <= stage_turn[s-1];
        stage_request[s] <= stage_request[s-1];
        stage_port[s] <= stage_port[s-1];
        stage_entry[s] <= stage_entry[s-1];
        stage_generation[s] <= stage_generation[s-1];
      end
    end
  end

  assign early_port = stage_port[3];
  assign lookahead_port = stage_port[4];
  assign tag_turn = stage_turn[5];
  assign tag_request = stage_request[5];
  assign tag_port = stage_port[5];
  assign tag_entry = stage_entry[5];
  assign tag_generation = stage_generation[5];

endmodule
