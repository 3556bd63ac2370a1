// Configuration's long frame terms agree with LEAD, the unpreemptible time and the hold advance.
module long_terms
  import tas_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [31:0]      cfg_in_tdata,
  input  logic             cfg_in_tvalid,
  input  logic             cfg_in_tlast,
  input  logic             cfg_out_tready,
  input  logic [PORTS-1:0] swap_take,
  input  logic [63:0]      swap_boundary [PORTS],
  input  logic [PORTS-1:0] swap_decided,
  input  list_event_t      list_event [PORTS],
  input  logic             qm_protocol,
  input  logic             time_valid,
  input  logic [63:0]      core_time,
  input  logic             cal_rvalid,
  input  logic [63:0]      cal_rdata
);

  clock_toggle toggle (.clk);

  logic             cfg_in_tready;
  logic [31:0]      cfg_out_tdata;
  logic             cfg_out_tvalid;
  logic             cfg_out_tlast;
  list_t            admin_list [PORTS];
  list_t            oper_list [PORTS];
  logic [PORTS-1:0] admin_enabled;
  logic [PORTS-1:0] oper_enabled;
  logic [63:0]      change_time [PORTS];
  logic [PORTS-1:0] swap_armed;
  logic [PORTS-1:0] arm_late;
  port_param_t      param [PORTS];
  logic [PORTS-1:0] rate_written;
  time_param_t      time_param;
  logic             cal_req;
  logic             cal_write;
  logic [11:0]      cal_addr;
  logic [63:0]      cal_wdata;

  tas_config config_unit (.*);

  // REFERENCE
  // The terms as written in the specification, from the port's present registers.
  function automatic logic [77:0] expected(input logic [15:0] lead, input logic [17:0] unpreemptible,
                                           input logic [17:0] hold_advance);
    logic [18:0] lead_unpreemptible;
    logic [18:0] count;
    lead_unpreemptible = {3'd0, lead} + {1'b0, unpreemptible};
    if ({1'b0, hold_advance} >= lead_unpreemptible) begin
      count = {1'b0, hold_advance} + 19'd1 - {3'd0, lead};
    end else begin
      count = {1'b0, unpreemptible};
    end
    return {lead_unpreemptible, count, {1'b0, count} + {4'd0, lead}, {1'b0, count} + {1'b0, lead_unpreemptible}};
  endfunction

  // The registers start unknown, so the first cycle is in reset. Test mode opens every clock
  // gate, so it is held low.
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
    assume (!test_mode);
  end

  // A write strobe comes only in the commit cycle, and the sums of the judgement then still
  // stand for the present operands. The induction needs both.
  always_comb begin
    if (started && config_unit.port_write_q != '0) begin
      assert (config_unit.state_q == 4'd5);   // S_COMMIT
      assert (config_unit.judged_lead_unpreemptible_q == {3'd0, config_unit.terms_lead} + {1'b0, config_unit.terms_unpreemptible});
      assert (config_unit.judged_unpreemptible_q == config_unit.terms_unpreemptible);
      assert (config_unit.judged_hold_advance_q == config_unit.terms_hold_advance);
      assert (config_unit.judged_count_q == {1'b0, config_unit.terms_hold_advance} + 19'd1 - {3'd0, config_unit.terms_lead});
    end
  end

  // The ports are copies of one generate body, so the first and the last stand for all ten.
  always_comb begin
    for (int p = 0; p < PORTS; p += PORTS - 1) begin
      if (started) begin
        assert (param[p].hold_advance[18] == 1'b0);
        assert ({param[p].lead_unpreemptible, param[p].long_count, param[p].long_lead, param[p].long_wire}
                == expected(param[p].lead, param[p].unpreemptible_time, param[p].hold_advance[17:0]));
      end
    end
  end

endmodule
