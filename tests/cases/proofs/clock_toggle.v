// Clock of a proof, toggled at every step.
module clock_toggle (
  input clk
);

  reg last_clk = 1'b0;

  always @($global_clock) last_clk <= clk;

  always @* assume (clk != last_clk);

endmodule
