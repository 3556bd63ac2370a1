`timescale 1ns / 1ps

module tas_xcheck_tb;

  localparam int RESET_CYCLES = 8;      // each reset, in cycles of its own clock
  localparam int RUN_CYCLES = 400;      // clk cycles after the core reset is released

  // INPUTS
  // Every ready is held high, the idle level of the queue manager, the MACs and the configuration receiver.
  logic         clk = 1'b0;
  logic         time_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         time_rst_n = 1'b1;
  logic [63:0]  time_ns = 64'd1_000_000;
  logic         qm_req_ready = 1'b1;
  logic         qm_rsp_valid = 1'b0;
  logic [13:0]  qm_rsp_length = '0;
  logic         qm_rsp_preempt = 1'b0;
  logic         qm_rsp_empty = 1'b0;
  logic [9:0]   gnt_ready = '1;
  logic [9:0]   gnt_pready = '1;
  logic [31:0]  cfg_in_tdata = '0;
  logic         cfg_in_tvalid = 1'b0;
  logic         cfg_in_tlast = 1'b0;
  logic         cfg_out_tready = 1'b1;

  // OUTPUTS
  wire          qm_req_valid;
  wire  [3:0]   qm_req_port;
  wire  [11:0]  qm_req_stream;
  wire  [9:0]   gnt_valid;
  wire  [119:0] gnt_stream;
  wire  [9:0]   gnt_express;
  wire  [9:0]   gnt_hold;
  wire          cfg_in_tready;
  wire  [31:0]  cfg_out_tdata;
  wire          cfg_out_tvalid;
  wire          cfg_out_tlast;
  wire  [22:0]  scan_out;

  rebun_tas dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .time_clk       (time_clk),
    .time_rst_n     (time_rst_n),
    .qm_req_valid   (qm_req_valid),
    .qm_req_ready   (qm_req_ready),
    .qm_req_port    (qm_req_port),
    .qm_req_stream  (qm_req_stream),
    .qm_rsp_valid   (qm_rsp_valid),
    .qm_rsp_length  (qm_rsp_length),
    .qm_rsp_preempt (qm_rsp_preempt),
    .qm_rsp_empty   (qm_rsp_empty),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (gnt_ready),
    .gnt_pready     (gnt_pready),
    .gnt_stream     (gnt_stream),
    .gnt_express    (gnt_express),
    .gnt_hold       (gnt_hold),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (cfg_out_tready),
    .time_ns        (time_ns),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (23'd0),
    .scan_out       (scan_out)
  );

  // FLOP DELAYS
  // The netlist has no delays, so a flop behind more clock buffers than its driver would take the driver's new
  // value. The runner therefore lists every flop for a 10 ps clock-to-Q delay.
`ifdef FLOP_DELAYS
  initial begin
`include "flop_delays.vh"
  end
`endif

  // CLOCKS
  // clk is high for 4.166 ns and low for 4.167 ns. time_clk starts 1.3 ns later, so its edges drift against clk.
  initial begin
    forever begin
      #4.166 clk = 1'b1;
      #4.167 clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #4.0 time_clk = 1'b1;
      #4.0 time_clk = 1'b0;
    end
  end

  // Time advances by one period on every falling edge, so it is stable at the rising edge.
  always @(negedge time_clk)
    time_ns <= time_ns + 64'd8;

  // RESETS
  // Both resets fall before the first clock edge, as at power-up. Each rises 1 ns after a falling edge of its own
  // clock, clear of the edges that sample it.
  int  reset_cycle = 0;                 // clk rising edges since the core reset fell
  int  cycle = 0;                       // clk rising edges since it was released
  real core_release_ns = 0.0;
  real time_release_ns = 0.0;

  initial begin
    #2.0;
    rst_n = 1'b0;
    time_rst_n = 1'b0;
  end

  initial begin
    #2.0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    #1.0;
    rst_n = 1'b1;
    core_release_ns = $realtime;
  end

  initial begin
    #2.0;
    repeat (RESET_CYCLES) @(posedge time_clk);
    @(negedge time_clk);
    #1.0;
    time_rst_n = 1'b1;
    time_release_ns = $realtime;
  end

  always @(posedge clk)
    if (rst_n)
      cycle = cycle + 1;
    else
      reset_cycle = reset_cycle + 1;

  // CHECKS
  int samples = 0;
  int unknown_control = 0;
  int unknown_data = 0;
  int unknown_scan = 0;

  function automatic string when_text();
    if (!rst_n)
      return $sformatf("at %.3f ns, reset cycle %0d", $realtime, reset_cycle);
    return $sformatf("at %.3f ns, cycle %0d after release", $realtime, cycle);
  endfunction

  task automatic check_control(string name, logic [9:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown_control++;
        if (width == 1)
          $display("UNKNOWN %s = %b %s", name, value[0], when_text());
        else
          $display("UNKNOWN %s[%0d] = %b %s", name, bit_index, value[bit_index], when_text());
      end
    end
  endtask

  // A data bit counts only while the valid that qualifies it is high.
  task automatic check_data(string name, logic [31:0] value, int width, int offset, logic valid);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (valid) begin
          unknown_control++;
          $display("UNKNOWN %s[%0d] = %b with its valid high %s", name, offset + bit_index, value[bit_index],
                   when_text());
        end else begin
          unknown_data++;
        end
      end
    end
  endtask

  task automatic check_outputs();
    samples++;
    check_control("qm_req_valid", {9'd0, qm_req_valid}, 1);
    check_control("gnt_valid", gnt_valid, 10);
    check_control("gnt_express", gnt_express, 10);
    check_control("gnt_hold", gnt_hold, 10);
    check_control("cfg_in_tready", {9'd0, cfg_in_tready}, 1);
    check_control("cfg_out_tvalid", {9'd0, cfg_out_tvalid}, 1);
    check_control("cfg_out_tlast", {9'd0, cfg_out_tlast}, 1);
    check_data("qm_req_port", {28'd0, qm_req_port}, 4, 0, qm_req_valid);
    check_data("qm_req_stream", {20'd0, qm_req_stream}, 12, 0, qm_req_valid);
    for (int port = 0; port < 10; port++)
      check_data("gnt_stream", {20'd0, gnt_stream[12 * port +: 12]}, 12, 12 * port, gnt_valid[port]);
    check_data("cfg_out_tdata", cfg_out_tdata, 32, 0, cfg_out_tvalid);
    for (int bit_index = 0; bit_index < 20; bit_index++)
      if ($isunknown(scan_out[bit_index]))
        unknown_scan++;
  endtask

  // Registers start unknown, so the outputs must be unknown before the first reset. Known outputs here would mean
  // that the simulation is not four-state or that something initialised the netlist.
  wire [33:0] control_bits = {qm_req_valid, gnt_valid, gnt_express, gnt_hold, cfg_in_tready, cfg_out_tvalid,
                              cfg_out_tlast};
  int unknown_at_start = 0;

  initial begin
    #1.0;
    for (int bit_index = 0; bit_index < $bits(control_bits); bit_index++)
      if ($isunknown(control_bits[bit_index]))
        unknown_at_start++;
    $display("before reset: %0d of %0d control bits unknown", unknown_at_start, $bits(control_bits));
  end

  // The first sample follows the reset's fall before any clock edge, so only an asynchronous clear can make it
  // known. Later samples are taken at every falling edge of clk, half a period after the outputs change.
  initial begin
    #3.0;
    check_outputs();
    forever begin
      @(negedge clk);
      check_outputs();
    end
  end

  // VERDICT
  initial begin
    wait (cycle == RUN_CYCLES);
    @(negedge clk);
    #0.1;
    $display("%0d samples over %0d reset cycles and %0d cycles after release", samples, reset_cycle, cycle);
    $display("rst_n released at %.3f ns, time_rst_n at %.3f ns", core_release_ns, time_release_ns);
    $display("data bits unknown while their valid was low: %0d (not an error)", unknown_data);
    $display("scan_out bits unknown: %0d (not checked)", unknown_scan);
    $display("control bits unknown: %0d", unknown_control);
    if (unknown_at_start == 0)
      $display("FOUR-STATE FAIL: outputs were known before reset, so the run does not start from unknown registers");
    else if (unknown_control != 0)
      $display("FOUR-STATE FAIL");
    else
      $display("FOUR-STATE PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #((RESET_CYCLES + RUN_CYCLES + 20) * 8.333);
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
