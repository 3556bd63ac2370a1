// One calendar SRAM with its access and read capture registers at the macro pins.
module tas_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_rst_n,  // asserts and releases on clk edges
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // ACCESS REGISTERS
  // Address and controls are registered beside the macro, so the wide spread from the
  // arbitration to eight macros gets a cycle of its own. The macro's clock keeps running
  // through a core reset, so these registers must change only at clk edges. An
  // asynchronous clear would move the controls and the address inside the macro's setup
  // and hold window, and a write in progress could land on another word. The controls
  // take the edge reset, and the address needs none.
  logic        read_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic        select;
  logic        capture_q;
  logic        capture_clk;
  logic [63:0] dout;

  always_ff @(posedge clk) begin
    if (!access_rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= read;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
  end

  // Scan shift must never access the array.
  assign select = (read_q || write_q) && !scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= read_q && !write_q && !scan_en;
    end
  end

  tas_clock_gate capture_gate (
    .clk       (clk),
    .enable    (capture_q),
    .test_en   (test_mode),
    .gated_clk (capture_clk)
  );

  // A_DOUT arrives late in the cycle, so nothing may sit between it and this register.
  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
