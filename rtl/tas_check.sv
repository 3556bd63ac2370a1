// Reply registers and rate scaling of each head frame.
module tas_check
  import tas_pkg::*;
#(
  parameter int ENTRIES = 3,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic                clk,
  input  logic                rst_n,

  // QUEUE MANAGER REPLY
  input  logic                qm_rsp_valid,
  input  logic [LENGTH_W-1:0] qm_rsp_length,
  input  logic                qm_rsp_preempt,
  input  logic                qm_rsp_empty,

  // TAG
  input  port_param_t         param [PORTS],
  input  logic [3:0]          lookahead_port,
  input  logic                tag_turn,
  input  logic                tag_request,
  input  logic [3:0]          tag_port,
  input  logic [ENTRY_W-1:0]  tag_entry,
  input  logic [1:0]          tag_generation,
  output logic                tag_reply,       // a reply for the tag's request

  // CHECKED REPLY
  output logic                check_turn,
  output logic [3:0]          check_port,
  output logic [ENTRY_W-1:0]  check_entry,
  output logic [1:0]          check_generation,
  output logic                check_empty,
  output logic                check_preempt,
  output logic                check_long,
  output logic [22:0]         check_full,
  output logic [LENGTH_W-1:0] check_length,
  output logic                qm_protocol
);

  // REPLY REGISTERS
  logic                rsp_valid_q;
  logic [LENGTH_W-1:0] rsp_length_q;
  logic                rsp_preempt_q;
  logic                rsp_empty_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_length_q <= '0;
      rsp_preempt_q <= 1'b0;
      rsp_empty_q <= 1'b0;
    end else begin
      rsp_valid_q <= qm_rsp_valid;
      rsp_length_q <= qm_rsp_length;
      rsp_preempt_q <= qm_rsp_preempt;
      rsp_empty_q <= qm_rsp_empty;
    end
  end

  // PORT TERMS
  // Selected one cycle early so that the reply cycle holds only the product and one add.
  logic [7:0]  rate_q;
  logic [15:0] overhead_time_q;
  logic [8:0]  unpreemptible_len_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_q <= '0;
      overhead_time_q <= '0;
      unpreemptible_len_q <= '0;
    end else begin
      rate_q <= param[lookahead_port].rate;
      overhead_time_q <= param[lookahead_port].overhead_time;
      unpreemptible_len_q <= param[lookahead_port].unpreemptible_len;
    end
  end

  // RATE SCALING
  logic [22:0] full;
  logic        long_frame;

  assign full = ({9'd0, rsp_length_q} * {15'd0, rate_q}) + {7'd0, overhead_time_q};
  assign long_frame = rsp_preempt_q && (rsp_length_q > {5'd0, unpreemptible_len_q});
  assign tag_reply = tag_request && rsp_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_turn <= 1'b0;
      check_port <= '0;
      check_entry <= '0;
      check_generation <= '0;
      check_empty <= 1'b0;
      check_preempt <= 1'b0;
      check_long <= 1'b0;
      check_full <= '0;
      check_length <= '0;
      qm_protocol <= 1'b0;
    end else begin
      check_turn <= tag_turn;
      check_port <= tag_port;
      check_entry <= tag_entry;
      check_generation <= tag_generation;
      check_empty <= rsp_empty_q;
      check_preempt <= rsp_preempt_q;
      check_long <= long_frame;
      check_full <= full;
      check_length <= rsp_length_q;
      // A missing reply, or one that no request asked for.
      qm_protocol <= (tag_request != rsp_valid_q);
    end
  end

endmodule
