// A preemptable grant is offered only while the port's hold is low.
module hold_offer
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
  logic [PORTS-1:0]   turn_select;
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

  // The table's late select, registered from the lookahead port as the table does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_select <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        turn_select[p] <= (lookahead_port == p[3:0]);
      end
    end
  end

  // The close hold has no term in the choice, because it rises only while the port's
  // pready register is low, which already keeps every preemptable head out.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      assert (!(gnt_valid[p] && !gnt_express[p] && gnt_hold[p]));
    end
  end

endmodule
