// Reset chain whose assertion and release both fall on clk edges.
module tas_edge_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,   // asserted asynchronously
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage_q;

  // The chain has no asynchronous clear, so a reset that falls between edges reaches its
  // registers only at a later edge.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], rst_n_in};
  end

  // Scan must control every reset from the pin, so test mode passes the raw reset around
  // the flops.
  assign rst_n_out = test_mode ? rst_n_in : stage_q[STAGES-1];

endmodule
