// Calendar of eight SRAMs shared by the configuration unit and the walker.
module tas_calendar
  import tas_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // CONFIGURATION ACCESS
  input  logic                  cal_req,
  input  logic                  cal_write,
  input  logic [CAL_ADDR_W-1:0] cal_addr,
  input  logic [63:0]           cal_wdata,
  output logic                  cal_rvalid,
  output logic [63:0]           cal_rdata,

  // WALKER READ
  input  logic                  walk_req,
  input  logic [CAL_ADDR_W-1:0] walk_addr,
  output logic                  walk_grant,
  output logic [63:0]           walk_rdata
);

  localparam int SRAMS = 8;

  // ACCESS RESET
  // The request stage and the SRAM access registers take a reset that asserts at a clk
  // edge, so that a core reset never moves them between edges.
  logic access_rst_n;

  tas_edge_reset #(
    .STAGES (2)
  ) access_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (access_rst_n)
  );

  // COMMAND STAGE
  // The configuration unit's command registers clear asynchronously in a core reset,
  // which may fall inside the cycle of a request. Address, write flag and data are
  // therefore taken one edge before the request, when they have been stable since the
  // command was decoded, and a request caught by the reset writes only its own word.
  logic [CAL_ADDR_W-1:0] command_addr_q;
  logic                  command_write_q;
  logic [63:0]           cfg_wdata_q;

  always_ff @(posedge clk) begin
    command_addr_q <= cal_addr;
    command_write_q <= cal_write;
    cfg_wdata_q <= cal_wdata;
  end

  // REQUEST STAGE
  logic                  cfg_req_q;
  logic                  cfg_write_q;
  logic [CAL_ADDR_W-1:0] cfg_addr_q;

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      cfg_req_q <= 1'b0;
    end else begin
      cfg_req_q <= cal_req;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= command_write_q;
    cfg_addr_q <= command_addr_q;
  end

  // The write data meets the registered address and controls in the SRAM wrappers. It
  // holds while a request is in the request stage, so the macro writes the data taken
  // before the request.
  logic [63:0] cfg_wdata_qq;
  logic        wdata_clk;

  tas_clock_gate wdata_gate (
    .clk       (clk),
    .enable    (!cfg_req_q),
    .test_en   (test_mode),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    cfg_wdata_qq <= cfg_wdata_q;
  end

  // ARBITRATION
  logic [SRAMS-1:0] cfg_hit;
  logic [SRAMS-1:0] walk_hit;
  logic [SRAMS-1:0] sram_read;
  logic [SRAMS-1:0] sram_write;
  logic [8:0]       sram_addr [SRAMS];
  logic [63:0]      sram_rdata [SRAMS];

  // Configuration goes first on a shared SRAM, the walker holds its request.
  assign walk_grant = walk_req && !(cfg_req_q && (cfg_addr_q[11:9] == walk_addr[11:9]));

  always_comb begin
    for (int s = 0; s < SRAMS; s++) begin
      cfg_hit[s] = cfg_req_q && (cfg_addr_q[11:9] == s[2:0]);
      walk_hit[s] = walk_grant && (walk_addr[11:9] == s[2:0]);
      sram_write[s] = cfg_hit[s] && cfg_write_q;
      sram_read[s] = (cfg_hit[s] && !cfg_write_q) || walk_hit[s];
      sram_addr[s] = cfg_hit[s] ? cfg_addr_q[8:0] : walk_addr[8:0];
    end
  end

  // SRAMS
  for (genvar s = 0; s < SRAMS; s++) begin : gen_sram
    tas_sram sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .access_rst_n (access_rst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .read         (sram_read[s]),
      .write        (sram_write[s]),
      .addr         (sram_addr[s]),
      .wdata        (cfg_wdata_qq),
      .rdata        (sram_rdata[s])
    );
  end

  // READ SELECT PIPELINE
  // Access register, macro and capture register: the data of a granted read is in its
  // capture register three cycles after the grant.
  logic [2:0] walk_sram [1:3];
  logic       cfg_read [1:3];
  logic [2:0] cfg_sram [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        walk_sram[s] <= '0;
        cfg_read[s] <= 1'b0;
        cfg_sram[s] <= '0;
      end
      cal_rvalid <= 1'b0;
    end else begin
      walk_sram[1] <= walk_addr[11:9];
      cfg_read[1] <= cfg_req_q && !cfg_write_q;
      cfg_sram[1] <= cfg_addr_q[11:9];
      for (int s = 2; s <= 3; s++) begin
        walk_sram[s] <= walk_sram[s-1];
        cfg_read[s] <= cfg_read[s-1];
        cfg_sram[s] <= cfg_sram[s-1];
      end
      cal_rvalid <= cfg_read[3];
    end
  end

  // READ MUX
  assign walk_rdata = sram_rdata[walk_sram[3]];

  always_ff @(posedge clk) begin
    if (cfg_read[3]) begin
      cal_rdata <= sram_rdata[cfg_sram[3]];
    end
  end

endmodule
