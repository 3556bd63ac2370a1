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
  // One slot per class, since a preemptable frame and an express frame can be
  // taken within one head delay of each other.
  logic [7:0] express_timer [PORTS];
  logic [7:0] preempt_timer [PORTS];
  logic [PORTS-1:0] pending_express;
  logic [PORTS-1:0] pending_preempt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        express_timer[p] <= '0;
        preempt_timer[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (take_valid && (take_port == p[3:0]) && take_express) begin
          express_timer[p] <= param[p].head_delay;
        end else if (express_timer[p] != '0) begin
          express_timer[p] <= express_timer[p] - 8'd1;
        end
        if (take_valid && (take_port == p[3:0]) && !take_express) begin
          preempt_timer[p] <= param[p].head_delay;
        end else if (preempt_timer[p] != '0) begin
          preempt_timer[p] <= preempt_timer[p] - 8'd1;
        end
      end
    end
  end

  // The streams load only on a taken grant, each through its own clock gate.
  for (genvar p = 0; p < PORTS; p++) begin : gen_pending
    logic express_take;
    logic preempt_take;
    logic express_clk;
    logic preempt_clk;

    assign express_take = take_valid && (take_port == p) && take_express;
    assign preempt_take = take_valid && (take_port == p) && !take_express;

    tas_clock_gate express_gate (
      .clk       (clk),
      .enable    (express_take),
      .test_en   (test_mode),
      .gated_clk (express_clk)
    );

    tas_clock_gate preempt_gate (
      .clk       (clk),
      .enable    (preempt_take),
      .test_en   (test_mode),
      .gated_clk (preempt_clk)
    );

    always_ff @(posedge express_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_express_stream[p] <= '0;
      end else begin
        pending_express_stream[p] <= take_stream;
      end
    end

    always_ff @(posedge preempt_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_preempt_stream[p] <= '0;
      end else begin
        pending_preempt_stream[p] <= take_stream;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pending_express[p] = (express_timer[p] != '0);
      pending_preempt[p] = (preempt_timer[p] != '0);
      pending_express_held[p] = (express_timer[p] > 8'd1);
      pending_preempt_held[p] = (preempt_timer[p] > 8'd1);
    end
  end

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
      candidate[e] = (fetch_live[e] || fetch_next[e])
                  && !(pending_express[slot] && (fetch_stream[e] == pending_express_stream[slot]))
                  && !(pending_preempt[slot] && (fetch_stream[e] == pending_preempt_stream[slot]));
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
