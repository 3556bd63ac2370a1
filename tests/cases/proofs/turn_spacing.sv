// A port's fresh head meets neither its own taken grant nor the early view of its next turn, and no take meets the next turn.
module turn_spacing
  import tas_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               qm_req_ready,
  input  logic               qm_rsp_valid,
  input  logic [13:0]        qm_rsp_length,
  input  logic               qm_rsp_preempt,
  input  logic               qm_rsp_empty,
  input  logic [2:0]         fetch_live,
  input  logic [2:0]         fetch_next,
  input  logic [2:0]         fetch_cached,
  input  logic [11:0]        fetch_stream [3],
  input  logic [1:0]         fetch_generation [3],
  input  port_param_t        param [PORTS],
  input  logic [PORTS-1:0]   oper_enabled,
  input  logic [PORTS-1:0]   gnt_ready,
  input  logic [PORTS-1:0]   gnt_pready,
  input  logic [24:0]        offset [PORTS],
  input  logic [24:0]        next_offset [PORTS],
  input  logic [PORTS-1:0]   running,
  input  logic [PORTS-1:0]   turn_select,
  input  logic [2:0]         turn_valid,
  input  logic [2:0]         turn_moved,
  input  logic [2:0]         turn_cached,
  input  logic [23:0]        late_staged_close [3],
  input  logic [2:0]         early_empty,
  input  logic [2:0]         early_preempt,
  input  logic [2:0]         early_long,
  input  logic [22:0]        early_full [3],
  input  logic [2:0]         early_load,
  input  logic [11:0]        early_window_stream [3],
  input  logic [2:0]         early_window_prio [3],
  input  logic [23:0]        early_window_open [3],
  input  logic [23:0]        early_window_close [3],
  input  logic [1:0]         early_window_generation [3],
  input  logic [11:0]        early_staged_stream [3],
  input  logic [2:0]         early_staged_prio [3],
  input  logic [23:0]        early_staged_open [3],
  input  logic [23:0]        early_staged_close [3],
  input  logic [2:0]         check_live,
  input  logic [13:0]        take_length
);

  clock_toggle toggle (.clk);

  logic               test_mode;
  logic               qm_req_valid;
  logic [3:0]         qm_req_port;
  logic [11:0]        qm_req_stream;
  logic [3:0]         fetch_port;
  logic               take_valid;
  logic [3:0]         take_port;
  logic [11:0]        take_stream;
  logic               take_express;
  logic [2:0]         take_mask;
  logic [11:0]        pending_express_stream [PORTS];
  logic [11:0]        pending_preempt_stream [PORTS];
  logic [PORTS-1:0]   pending_express_held;
  logic [PORTS-1:0]   pending_preempt_held;
  logic [3:0]         early_port;
  logic [3:0]         lookahead_port;
  logic               tag_turn;
  logic               tag_request;
  logic [3:0]         tag_port;
  logic [1:0]         tag_entry;
  logic [1:0]         tag_generation;
  logic               tag_reply;
  logic               check_turn;
  logic [3:0]         check_port;
  logic [1:0]         check_entry;
  logic [1:0]         check_generation;
  logic               check_empty;
  logic               check_preempt;
  logic               check_long;
  logic [22:0]        check_full;
  logic [13:0]        check_length;
  logic [3:0]         request_port;
  logic               qm_protocol;
  logic [PORTS-1:0]   gnt_valid;
  logic [119:0]       gnt_stream;
  logic [PORTS-1:0]   gnt_express;
  logic [PORTS-1:0]   gnt_hold;
  logic [PORTS-1:0]   check_select;
  logic               head_write;
  logic [3:0]         head_port;
  logic [1:0]         head_entry;
  logic [1:0]         head_generation;
  logic               head_empty;
  logic               head_preempt;
  logic               head_long;
  logic [22:0]        head_full;
  logic [13:0]        head_length;
  logic [2:0]         take_entry;

  assign test_mode = 1'b0;
  assign request_port = qm_req_port;

  tas_fetch #(.ENTRIES(3)) fetch (.*);
  tas_check #(.ENTRIES(3)) check (.*);
  tas_pick #(.ENTRIES(3)) pick (.*);

  // The request register holds the port before the wheel's slot.
  always_comb begin
    if (!clk && rst_n) begin
      assert (fetch.slot <= 4'd9);
      assert (fetch.qm_req_port <= 4'd9);
      if (fetch.request_turn) begin
        assert (fetch.slot == ((fetch.qm_req_port == 4'd9) ? 4'd0 : fetch.qm_req_port + 4'd1));
      end
    end
  end

  // The table clears the cached heads of a taken grant's port in the cycle a fresh head
  // of that port could load, so the two must never meet.
  always_comb begin
    assert (!(head_write && take_valid && (head_port == take_port)));
  end

  // The table's early select, registered from the fetch unit's early port as the table does.
  // The table takes the next turn's cached heads with it as they stand, so no head of that
  // port may be written at the same edge.
  logic [PORTS-1:0] early_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_select <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        early_select[p] <= (early_port == p[3:0]);
      end
    end
  end

  always_comb begin
    assert (!(head_write && early_select[head_port]));
  end

  // The pick forms the turn's pending bits for a take on the turn's port as well, which
  // keeps the unit exact on its own. In the top no grant of that port is taken then.
  always_comb begin
    assert (!(take_valid && pick.take_turn_port));
  end

endmodule
