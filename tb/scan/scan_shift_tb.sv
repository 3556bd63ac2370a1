// Plays scan stimulus into the netlist and records scan_out once a cycle.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 23;

  logic              clk = 1'b0;
  logic              time_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              time_rst_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are held low. The outputs are not observed.
  rebun_tas dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .time_clk       (time_clk),
    .time_rst_n     (time_rst_n),
    .qm_req_valid   (),
    .qm_req_ready   (1'b0),
    .qm_req_port    (),
    .qm_req_stream  (),
    .qm_rsp_valid   (1'b0),
    .qm_rsp_length  (14'd0),
    .qm_rsp_preempt (1'b0),
    .qm_rsp_empty   (1'b0),
    .gnt_valid      (),
    .gnt_ready      (10'd0),
    .gnt_pready     (10'd0),
    .gnt_stream     (),
    .gnt_express    (),
    .gnt_hold       (),
    .cfg_in_tdata   (32'd0),
    .cfg_in_tvalid  (1'b0),
    .cfg_in_tlast   (1'b0),
    .cfg_in_tready  (),
    .cfg_out_tdata  (),
    .cfg_out_tvalid (),
    .cfg_out_tlast  (),
    .cfg_out_tready (1'b0),
    .time_ns        (64'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string             stimulus_path;
  string             record_path;
  int                stimulus_file;
  int                record_file;
  int                fields;
  int                cycles;
  logic              next_scan_en;
  logic [CHAINS-1:0] next_scan_in;

  // SHIFT CYCLE
  // Stimulus and record at 5 ns, time_clk rises at 10 ns and clk at 20 ns of each 40 ns cycle. The offset makes a
  // chain that mixes the two clocks lose a bit in simulation instead of shifting correctly by coincidence.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("record=%s", record_path)) begin
      $display("SCAN HARNESS ERROR +stimulus and +record are required");
      $finish;
    end
    stimulus_file = $fopen(stimulus_path, "r");
    record_file = $fopen(record_path, "w");
    if (stimulus_file == 0 || record_file == 0) begin
      $display("SCAN HARNESS ERROR cannot open %s or %s", stimulus_path, record_path);
      $finish;
    end

    // Test mode routes both reset pins straight to the flops.
    #2;
    rst_n = 1'b1;
    time_rst_n = 1'b1;
    #3;

    cycles = 0;
    forever begin
      $fwrite(record_file, "%b\n", scan_out);
      fields = $fscanf(stimulus_file, "%b %b\n", next_scan_en, next_scan_in);
      if (fields != 2) begin
        break;
      end
      scan_en = next_scan_en;
      scan_in = next_scan_in;
      #5 time_clk = 1'b1;
      #10 clk = 1'b1;
      #10 time_clk = 1'b0;
      #10 clk = 1'b0;
      #5;
      cycles = cycles + 1;
    end

    $fclose(record_file);
    $display("SCAN HARNESS DONE %0d cycles", cycles);
    $finish;
  end

endmodule
