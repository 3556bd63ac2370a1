// Time sampling, its crossing into the core clock and the core time.
module tas_time_sync (
  input  logic                 time_clk,
  input  logic                 time_rst_n,
  input  logic [63:0]          time_ns,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  tas_pkg::time_param_t time_param,
  output logic [63:0]          core_time,
  output logic                 time_valid,
  output logic [25:0]          port_core_low [tas_pkg::PORTS],   // copies for the gate cycle units
  output logic [tas_pkg::PORTS-1:0] port_time_valid
);

  localparam int FRACTION = 24;
  localparam int TIME_W = 64 + FRACTION;
  localparam int DEAD_BAND = 8;
  localparam int GUARD_W = 5;

  // TIME DOMAIN
  logic        time_rst_sync_n;
  logic        time_out_of_reset_q;
  logic [63:0] time_pin_q;
  logic [63:0] sample_q;        // no reset, held for the core
  logic        toggle_q;
  logic        ack_seen;
  logic        sample_load;
  logic        core_toggle_q;

  tas_reset_sync #(
    .STAGES (3)
  ) time_reset_sync (
    .clk       (time_clk),
    .rst_n_in  (time_rst_n),
    .test_mode (test_mode),
    .rst_n_out (time_rst_sync_n)
  );

  // A plain flop after the synchronizer carries the reset level to the core,
  // so no reset net is used as data and the level lasts three time_clk periods.
  always_ff @(posedge time_clk or negedge time_rst_sync_n) begin
    if (!time_rst_sync_n) begin
      time_out_of_reset_q <= 1'b0;
    end else begin
      time_out_of_reset_q <= 1'b1;
    end
  end

  always_ff @(posedge time_clk) begin
    time_pin_q <= time_ns;
  end

  tas_sync ack_sync (
    .clk   (time_clk),
    .rst_n (time_rst_sync_n),
    .d     (core_toggle_q),
    .q     (ack_seen)
  );

  // The sample only changes while the core has acknowledged the last one,
  // so it is stable whenever the core can capture it.
  assign sample_load = time_out_of_reset_q && (toggle_q == ack_seen);

  logic sample_clk;

  tas_clock_gate sample_gate (
    .clk       (time_clk),
    .enable    (sample_load),
    .test_en   (test_mode),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_q <= time_pin_q;
  end

  always_ff @(posedge time_clk or negedge time_rst_sync_n) begin
    if (!time_rst_sync_n) begin
      toggle_q <= 1'b0;
    end else if (sample_load) begin
      toggle_q <= ~toggle_q;
    end
  end

  // CORE HANDSHAKE
  logic               toggle_seen;
  logic               time_running;
  logic [GUARD_W-1:0] guard_q;
  logic               handshake_open;
  logic               discard_q;
  logic               capture;

  tas_sync toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle_q),
    .q     (toggle_seen)
  );

  tas_sync time_reset_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (time_out_of_reset_q),
    .q     (time_running)
  );

  // Hold the handshake for 16 cycles after either reset. The time side can
  // flip its toggle on a stale acknowledge for a few of its cycles after a
  // reset, and the core must not act on a toggle seen in that interval.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_q <= '0;
    end else if (!time_running) begin
      guard_q <= '0;
    end else if (!handshake_open) begin
      guard_q <= guard_q + 1'b1;
    end
  end

  assign handshake_open = time_running && guard_q[GUARD_W-1];
  assign capture = handshake_open && (toggle_seen != core_toggle_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_toggle_q <= 1'b0;
    end else if (!time_running) begin
      core_toggle_q <= 1'b0;
    end else if (capture) begin
      core_toggle_q <= toggle_seen;
    end
  end

  // The sample waiting at the end of the guard has aged for as long as the
  // core held it, so it is acknowledged and dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_q <= 1'b1;
    end else if (!time_running) begin
      discard_q <= 1'b1;
    end else if (capture) begin
      discard_q <= 1'b0;
    end
  end

  // SAMPLE PIPELINE
  // The 64-bit sums are split at bit 32. The low halves take one stage each, the high half
  // is formed beside the low difference and finished in the judge cycle, so the sample is
  // still compared with the core time of the cycle after its capture.
  logic [63:0] captured_q;        // held until the next capture, five or more cycles later
  logic [31:0] adjusted_low_q;
  logic        adjusted_carry_q;
  logic [32:0] difference_low_q;  // [32] borrow from the high half
  logic [33:0] step_low_q;        // low difference plus the whole ns of the increment, [33:32] signed carry
  logic [31:0] high_q;
  logic        captured_valid_q;
  logic        adjusted_valid_q;
  logic        difference_valid_q;
  logic        captured_clk;
  logic        adjusted_clk;
  logic        difference_clk;

  tas_clock_gate captured_gate (
    .clk       (clk),
    .enable    (capture && !discard_q),
    .test_en   (test_mode),
    .gated_clk (captured_clk)
  );

  tas_clock_gate adjusted_gate (
    .clk       (clk),
    .enable    (captured_valid_q),
    .test_en   (test_mode),
    .gated_clk (adjusted_clk)
  );

  tas_clock_gate difference_gate (
    .clk       (clk),
    .enable    (adjusted_valid_q),
    .test_en   (test_mode),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge captured_clk) begin
    captured_q <= sample_q;
  end

  always_ff @(posedge adjusted_clk) begin
    {adjusted_carry_q, adjusted_low_q} <= {1'b0, captured_q[31:0]} + {17'd0, time_param.sample_delay};
  end

  always_ff @(posedge difference_clk) begin
    difference_low_q <= {1'b0, adjusted_low_q} - {1'b0, core_time[31:0]};
    step_low_q <= {2'b0, adjusted_low_q} - {2'b0, core_time[31:0]} + {26'd0, time_param.increment[31:FRACTION]};
    high_q <= captured_q[63:32] + {31'd0, adjusted_carry_q} - core_time[63:32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid_q <= 1'b0;
      adjusted_valid_q <= 1'b0;
      difference_valid_q <= 1'b0;
    end else if (!handshake_open) begin
      captured_valid_q <= 1'b0;
      adjusted_valid_q <= 1'b0;
      difference_valid_q <= 1'b0;
    end else begin
      captured_valid_q <= capture && !discard_q;
      adjusted_valid_q <= captured_valid_q;
      difference_valid_q <= adjusted_valid_q;
    end
  end

  // CLASSIFICATION
  logic [63:0] difference;
  logic [63:0] step_whole;
  logic [63:0] magnitude_code;
  logic        negative;
  logic        beyond_bound;
  logic        beyond_dead_band;
  logic        judge;
  logic        step_now;
  logic        step_q;
  logic        synced_q;
  logic        faster_q;
  logic        slower_q;

  // A step adds the measured difference and one increment to the running time, so the
  // cycles spent measuring it are already counted.
  assign difference = {high_q - {31'd0, difference_low_q[32]}, difference_low_q[31:0]};
  assign step_whole = {high_q + {{30{step_low_q[33]}}, step_low_q[33:32]}, step_low_q[31:0]};

  // One's complement of a negative difference is its magnitude less one,
  // so a negative difference is beyond a limit when the code reaches it.
  assign negative = difference[63];
  assign magnitude_code = negative ? ~difference : difference;

  always_comb begin
    beyond_bound = |magnitude_code[63:FRACTION];
    if (negative && magnitude_code[FRACTION-1:0] >= time_param.step_bound) begin
      beyond_bound = 1'b1;
    end
    if (!negative && magnitude_code[FRACTION-1:0] > time_param.step_bound) begin
      beyond_bound = 1'b1;
    end
  end

  always_comb begin
    beyond_dead_band = |magnitude_code[63:4];
    if (negative && magnitude_code[3:0] >= 4'(DEAD_BAND)) begin
      beyond_dead_band = 1'b1;
    end
    if (!negative && magnitude_code[3:0] > 4'(DEAD_BAND)) begin
      beyond_dead_band = 1'b1;
    end
  end

  assign judge = handshake_open && difference_valid_q;
  assign step_now = judge && (!synced_q || beyond_bound);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced_q <= 1'b0;
      step_q <= 1'b0;
      faster_q <= 1'b0;
      slower_q <= 1'b0;
    end else if (!time_running) begin
      synced_q <= 1'b0;
      step_q <= 1'b0;
      faster_q <= 1'b0;
      slower_q <= 1'b0;
    end else begin
      step_q <= step_now;
      if (step_now) begin
        synced_q <= 1'b1;
        faster_q <= 1'b0;
        slower_q <= 1'b0;
      end else if (judge) begin
        faster_q <= beyond_dead_band && !negative;
        slower_q <= beyond_dead_band && negative;
      end
    end
  end

  // CORE TIME
  logic [32:0]       increment_faster;
  logic [32:0]       increment_slower;
  logic [32:0]       increment_next;
  logic [TIME_W-1:0] addend_q;
  logic [TIME_W-1:0] time_q;

  assign increment_faster = {1'b0, time_param.increment} + {6'd0, time_param.increment[31:5]};
  assign increment_slower = {1'b0, time_param.increment} - {6'd0, time_param.increment[31:5]};

  always_comb begin
    increment_next = {1'b0, time_param.increment};
    if (judge) begin
      if (beyond_dead_band && !negative) begin
        increment_next = increment_faster;
      end
      if (beyond_dead_band && negative) begin
        increment_next = increment_slower;
      end
    end else begin
      if (faster_q) begin
        increment_next = increment_faster;
      end
      if (slower_q) begin
        increment_next = increment_slower;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_q <= '0;
    end else if (step_now) begin
      addend_q <= {step_whole, time_param.increment[FRACTION-1:0]};
    end else begin
      addend_q <= {{(TIME_W-33){1'b0}}, increment_next};
    end
  end

  logic [TIME_W-1:0] time_next;

  assign time_next = time_q + addend_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_q <= '0;
    end else begin
      time_q <= time_next;
    end
  end

  assign core_time = time_q[TIME_W-1:FRACTION];

  // TIME VALID
  logic time_valid_next;

  assign time_valid_next = time_running && synced_q && !step_now && !step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_valid <= 1'b0;
    end else begin
      time_valid <= time_valid_next;
    end
  end

  // COPIES FOR THE GATE CYCLE UNITS
  // The low core time bits and time valid reach every unit of the block. Each gate cycle
  // unit gets its own copy, placed beside it, so that its offset subtractions start without
  // a buffer tree across the die. The keep holds the copies apart in synthesis.
  for (genvar p = 0; p < tas_pkg::PORTS; p++) begin : gen_copy
    logic [25:0] core_low_q;
    logic        time_valid_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        core_low_q <= '0;
        time_valid_q <= 1'b0;
      end else begin
        core_low_q <= time_next[FRACTION+25:FRACTION];
        time_valid_q <= time_valid_next;
      end
    end

    assign port_core_low[p] = core_low_q;
    assign port_time_valid[p] = time_valid_q;
  end

endmodule
