// Calendar SRAM pins may change only at a rising edge of clk while scan shift is off.
module tas_sram_pin_watch;

  localparam int PINS = 140;

  longint samples = 0;
  longint resets = 0;
  real last_edge = -1.0;

  // PIN SAMPLES
  // Values are held just after each rising edge of clk and compared at every other point where something can
  // move: the falling edge, both edges of rst_n and of time_rst_n, and each rising edge of time_clk. The bench
  // changes its other inputs at rising edges of clk and ties scan_en low.
  for (genvar s = 0; s < 8; s++) begin : sram
    logic [PINS-1:0] held;
    bit known = 0;
    longint edges = 0;
    longint sampled = 0;

    function automatic logic [PINS-1:0] pins();
      return {rebun_tas_tb.dut.calendar.gen_sram[s].sram.memory.A_MEN,
              rebun_tas_tb.dut.calendar.gen_sram[s].sram.memory.A_WEN,
              rebun_tas_tb.dut.calendar.gen_sram[s].sram.memory.A_REN,
              rebun_tas_tb.dut.calendar.gen_sram[s].sram.memory.A_ADDR,
              rebun_tas_tb.dut.calendar.gen_sram[s].sram.memory.A_DIN,
              rebun_tas_tb.dut.calendar.gen_sram[s].sram.memory.A_BM};
    endfunction

    function automatic void compare(string where);
      if (!known || !rebun_tas_tb.model.checking)
        return;

      // A compare in the same time step as a clk edge's sample may run first and see that edge's change, so it is
      // left out until the sample is taken.
      if (sampled != edges)
        return;
      samples++;
      if (pins() !== held)
        rebun_tas_tb.model.fail($sformatf("SRAM %0d pins changed between rising edges of clk, seen %0.3f ns after the last one at %s",
                                          s, $realtime - last_edge, where));
      held = pins();
    endfunction

    always @(posedge rebun_tas_tb.clk) begin
      edges++;
      #0.001;
      held = pins();
      sampled = edges;
      known = 1;
      last_edge = $realtime - 0.001;
    end

    always @(negedge rebun_tas_tb.clk)
      compare("the falling edge of clk");

    always @(rebun_tas_tb.rst_n) begin
      #0.01;
      compare($sformatf("rst_n %0b", rebun_tas_tb.rst_n));
    end

    always @(rebun_tas_tb.time_rst_n) begin
      #0.01;
      compare("time_rst_n");
    end

    always @(posedge rebun_tas_tb.time_clk) begin
      #0.01;
      compare("time_clk");
    end
  end

  always @(negedge rebun_tas_tb.rst_n)
    resets++;

  final
    $display("SRAM pin samples judged %0d, core resets %0d", samples, resets);

endmodule
