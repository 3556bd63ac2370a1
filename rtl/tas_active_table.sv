// Active windows of every port, each with a staged window behind it and a cached head.
module tas_active_table
  import tas_pkg::*;
#(
  parameter int ENTRIES = 3,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // PORT TIMING
  input  logic [24:0]        offset [PORTS],
  input  logic [PORTS-1:0]   tag,
  input  logic [PORTS-1:0]   running,
  input  logic [PORTS-1:0]   wrap,
  input  logic [PORTS-1:0]   flush,

  // WALKER WRITE
  input  logic               write_valid,
  input  logic [3:0]         write_port,
  input  logic [ENTRY_W-1:0] write_entry,
  input  logic               write_tag,
  input  logic [23:0]        write_open,
  input  logic [23:0]        write_close,
  input  logic [11:0]        write_stream,
  input  logic [2:0]         write_prio,

  // HEAD WRITE
  input  logic               head_write,
  input  logic [3:0]         head_port,
  input  logic [ENTRY_W-1:0] head_entry,
  input  logic [1:0]         head_generation,
  input  logic               head_empty_in,
  input  logic               head_preempt_in,
  input  logic               head_long_in,
  input  logic [22:0]        head_full_in,
  input  logic [13:0]        head_length_in,

  // HEAD CLEAR
  input  logic               clear_valid,
  input  logic [3:0]         clear_port,
  input  logic [ENTRIES-1:0] clear_mask,
  input  logic [PORTS-1:0]   drop_heads,      // every cached head of the port, after a rate term write

  // TAKEN HEAD
  input  logic [ENTRIES-1:0] take_entry,
  output logic [13:0]        take_length,

  // WALKER VIEW
  input  logic [PORTS-1:0]   view_select,     // port of the walker's stage 3
  output logic [ENTRIES-1:0] view_valid,
  output logic [ENTRIES-1:0] view_staged,
  output logic [ENTRIES-1:0] view_moved,      // the staged window moves in at the coming edge
  output logic [ENTRIES-1:0] view_window_tag,
  output logic [ENTRIES-1:0] view_staged_tag,
  output logic [23:0]        view_window_close [ENTRIES],
  output logic [23:0]        view_staged_close [ENTRIES],

  // FETCH VIEW
  input  logic [3:0]         fetch_port,
  output logic [ENTRIES-1:0] fetch_live,      // window of the current cycle, not closed
  output logic [ENTRIES-1:0] fetch_next,      // window of the next cycle
  output logic [ENTRIES-1:0] fetch_cached,
  output logic [11:0]        fetch_stream [ENTRIES],
  output logic [1:0]         fetch_generation [ENTRIES],

  // TURN VIEW
  // The port of the next turn is known from the tag pipeline two cycles before the pick. Its
  // entry and head data are selected with an early one-hot select, and its control bits with
  // a late one a cycle later.
  input  logic [3:0]         early_port,
  input  logic [3:0]         turn_port,
  output logic [PORTS-1:0]   turn_select,
  output logic [ENTRIES-1:0] turn_valid,      // valid in the pick cycle
  output logic [ENTRIES-1:0] turn_moved,      // a staged window moves in for the pick cycle
  output logic [ENTRIES-1:0] turn_cached,     // head cached in the pick cycle
  output logic [23:0]        late_staged_close [ENTRIES],
  output logic [ENTRIES-1:0] early_empty,
  output logic [ENTRIES-1:0] early_preempt,
  output logic [ENTRIES-1:0] early_long,
  output logic [22:0]        early_full [ENTRIES],
  output logic [ENTRIES-1:0] early_load,      // the staged window moves in at the coming edge
  output logic [11:0]        early_window_stream [ENTRIES],
  output logic [2:0]         early_window_prio [ENTRIES],
  output logic [23:0]        early_window_open [ENTRIES],
  output logic [23:0]        early_window_close [ENTRIES],
  output logic [1:0]         early_window_generation [ENTRIES],
  output logic [11:0]        early_staged_stream [ENTRIES],
  output logic [2:0]         early_staged_prio [ENTRIES],
  output logic [23:0]        early_staged_open [ENTRIES],
  output logic [23:0]        early_staged_close [ENTRIES],

  // PICK CYCLE
  input  logic [PORTS-1:0]   check_select,
  output logic [ENTRIES-1:0] check_live        // of the current cycle and running
);

  // ENTRIES
  logic        entry_valid [PORTS][ENTRIES];
  logic        entry_tag [PORTS][ENTRIES];
  logic [23:0] entry_open [PORTS][ENTRIES];
  logic [23:0] entry_close [PORTS][ENTRIES];
  logic [11:0] entry_stream [PORTS][ENTRIES];
  logic [2:0]  entry_prio [PORTS][ENTRIES];
  logic [1:0]  entry_generation [PORTS][ENTRIES];

  // CACHED HEADS
  logic        head_valid [PORTS][ENTRIES];
  logic        head_empty [PORTS][ENTRIES];
  logic        head_preempt [PORTS][ENTRIES];
  logic        head_long [PORTS][ENTRIES];     // preemptable and longer than the unpreemptible part
  logic [22:0] head_full [PORTS][ENTRIES];     // (length + overhead) x rate
  logic [13:0] head_length [PORTS][ENTRIES];

  // STAGED WINDOWS
  logic        staged_valid [PORTS][ENTRIES];
  logic        staged_tag [PORTS][ENTRIES];
  logic [23:0] staged_open [PORTS][ENTRIES];
  logic [23:0] staged_close [PORTS][ENTRIES];
  logic [11:0] staged_stream [PORTS][ENTRIES];
  logic [2:0]  staged_prio [PORTS][ENTRIES];

  // CLOSE COMPARISON
  // Every entry compares its close each cycle, because a staged window must move in
  // at the close. The open offset is compared only for the port being picked.
  logic current [PORTS][ENTRIES];
  logic closed [PORTS][ENTRIES];
  logic retire [PORTS][ENTRIES];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        current[p][e] = entry_valid[p][e] && (entry_tag[p][e] == tag[p]);
        closed[p][e] = (offset[p] >= {1'b0, entry_close[p][e]});
        // A wrap retires every window of the ending cycle.
        retire[p][e] = current[p][e] && ((running[p] && closed[p][e]) || wrap[p]);
      end
    end
  end

  // LOAD DECISIONS
  // The walker writes only staged windows. A staged window moves in when its entry closes
  // or is empty, so every entry register has a single source and needs no input multiplexer.
  logic load_window [PORTS][ENTRIES];
  logic load_staged [PORTS][ENTRIES];
  logic load_head [PORTS][ENTRIES];
  logic next_valid [PORTS][ENTRIES];
  logic next_staged [PORTS][ENTRIES];
  logic next_cached [PORTS][ENTRIES];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic written;
        logic staged_keep;
        logic clear_here;

        // A window of the ending cycle that arrives at the wrap is dropped.
        written = write_valid && (write_port == p[3:0]) && (write_entry == e[ENTRY_W-1:0]) && !(wrap[p] && (write_tag == tag[p]));
        staged_keep = staged_valid[p][e] && !(wrap[p] && (staged_tag[p][e] == tag[p]));
        clear_here = clear_valid && (clear_port == p[3:0]) && clear_mask[e];

        load_window[p][e] = !flush[p] && staged_keep && (retire[p][e] || !entry_valid[p][e]);
        load_staged[p][e] = !flush[p] && written;
        load_head[p][e] = head_write && (head_port == p[3:0]) && (head_entry == e[ENTRY_W-1:0]) && entry_valid[p][e]
                       && (head_generation == entry_generation[p][e]) && !retire[p][e] && !clear_here;

        next_valid[p][e] = !flush[p] && (load_window[p][e] || (entry_valid[p][e] && !retire[p][e]));
        next_staged[p][e] = !flush[p] && (written || (staged_keep && !load_window[p][e]));
        next_cached[p][e] = !flush[p] && !drop_heads[p] && !load_window[p][e] && !clear_here && (head_valid[p][e] || load_head[p][e]);
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          entry_valid[p][e] <= 1'b0;
          staged_valid[p][e] <= 1'b0;
          head_valid[p][e] <= 1'b0;
        end
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          entry_valid[p][e] <= next_valid[p][e];
          staged_valid[p][e] <= next_staged[p][e];
          head_valid[p][e] <= next_cached[p][e];
        end
      end
    end
  end

  // DATA
  // The data of each entry, staged window and head loads through its own clock gate, so
  // that the 6,000 data flops need no hold multiplexers.
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
      logic window_clk;
      logic staged_clk;
      logic head_clk;

      tas_clock_gate window_gate (
        .clk       (clk),
        .enable    (load_window[p][e]),
        .test_en   (test_mode),
        .gated_clk (window_clk)
      );

      tas_clock_gate staged_gate (
        .clk       (clk),
        .enable    (load_staged[p][e]),
        .test_en   (test_mode),
        .gated_clk (staged_clk)
      );

      tas_clock_gate head_gate (
        .clk       (clk),
        .enable    (load_head[p][e]),
        .test_en   (test_mode),
        .gated_clk (head_clk)
      );

      logic        window_tag;
      logic [23:0] window_open;
      logic [23:0] window_close;
      logic [11:0] window_stream;
      logic [2:0]  window_prio;
      logic [1:0]  window_generation;
      logic        behind_tag;
      logic [23:0] behind_open;
      logic [23:0] behind_close;
      logic [11:0] behind_stream;
      logic [2:0]  behind_prio;
      logic        cached_empty;
      logic        cached_preempt;
      logic        cached_long;
      logic [22:0] cached_full;
      logic [13:0] cached_length;

      always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
          window_tag <= 1'b0;
          window_open <= '0;
          window_close <= '0;
          window_stream <= '0;
          window_prio <= '0;
          window_generation <= '0;
        end else begin
          window_tag <= behind_tag;
          window_open <= behind_open;
          window_close <= behind_close;
          window_stream <= behind_stream;
          window_prio <= behind_prio;
          window_generation <= window_generation + 2'd1;
        end
      end

      always_ff @(posedge staged_clk or negedge rst_n) begin
        if (!rst_n) begin
          behind_tag <= 1'b0;
          behind_open <= '0;
          behind_close <= '0;
          behind_stream <= '0;
          behind_prio <= '0;
        end else begin
          behind_tag <= write_tag;
          behind_open <= write_open;
          behind_close <= write_close;
          behind_stream <= write_stream;
          behind_prio <= write_prio;
        end
      end

      always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
          cached_empty <= 1'b0;
          cached_preempt <= 1'b0;
          cached_long <= 1'b0;
          cached_full <= '0;
          cached_length <= '0;
        end else begin
          cached_empty <= head_empty_in;
          cached_preempt <= head_preempt_in;
          cached_long <= head_long_in;
          cached_full <= head_full_in;
          cached_length <= head_length_in;
        end
      end

      assign entry_tag[p][e] = window_tag;
      assign entry_open[p][e] = window_open;
      assign entry_close[p][e] = window_close;
      assign entry_stream[p][e] = window_stream;
      assign entry_prio[p][e] = window_prio;
      assign entry_generation[p][e] = window_generation;
      assign staged_tag[p][e] = behind_tag;
      assign staged_open[p][e] = behind_open;
      assign staged_close[p][e] = behind_close;
      assign staged_stream[p][e] = behind_stream;
      assign staged_prio[p][e] = behind_prio;
      assign head_empty[p][e] = cached_empty;
      assign head_preempt[p][e] = cached_preempt;
      assign head_long[p][e] = cached_long;
      assign head_full[p][e] = cached_full;
      assign head_length[p][e] = cached_length;
    end
  end

  // VIEWS
  // The walker registers its view, so it gets each entry's next state. The present and the
  // staged window go out side by side with the load bit, and the walker chooses after its
  // compares, so the load decision reaches one register per entry. Entry data loads at every
  // edge in test mode, because its clock gates are then open.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      view_valid[e] = 1'b0;
      view_staged[e] = 1'b0;
      view_moved[e] = test_mode;
      view_window_tag[e] = 1'b0;
      view_staged_tag[e] = 1'b0;
      view_window_close[e] = '0;
      view_staged_close[e] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (view_select[p]) begin
          view_valid[e] = view_valid[e] | next_valid[p][e];
          view_staged[e] = view_staged[e] | next_staged[p][e];
          view_moved[e] = view_moved[e] | load_window[p][e];
          view_window_tag[e] = view_window_tag[e] | entry_tag[p][e];
          view_staged_tag[e] = view_staged_tag[e] | staged_tag[p][e];
          view_window_close[e] = view_window_close[e] | entry_close[p][e];
          view_staged_close[e] = view_staged_close[e] | staged_close[p][e];
        end
      end

      fetch_live[e] = current[fetch_port][e] && !(running[fetch_port] && closed[fetch_port][e]);
      fetch_next[e] = entry_valid[fetch_port][e] && (entry_tag[fetch_port][e] != tag[fetch_port]);
      fetch_cached[e] = head_valid[fetch_port][e];
      fetch_stream[e] = entry_stream[fetch_port][e];
      fetch_generation[e] = entry_generation[fetch_port][e];
    end
  end

  // TURN SELECT
  logic [PORTS-1:0] early_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_select <= '0;
      turn_select <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        early_select[p] <= (early_port == p[3:0]);
        turn_select[p] <= (turn_port == p[3:0]);
      end
    end
  end

  // TURN VIEW
  // Entry data goes to the pick as the present and the staged window with the load bit of the
  // coming edge, and the pick registers all three, so the load decision ends in one register
  // per entry instead of steering every data bit. Heads of the next turn's port are written
  // only at that port's own turns, at least ten cycles apart, so the cached head data cannot
  // change at that edge. A proof on the fetch and pick units holds the head writes to this.
  // Valid, moved and cached bits depend on the edge after, and stay on the late select. So
  // does the staged close that moves in at that edge, which the walker can write a cycle late.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      turn_valid[e] = 1'b0;
      turn_moved[e] = 1'b0;
      turn_cached[e] = 1'b0;
      late_staged_close[e] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (turn_select[p]) begin
          turn_valid[e] = turn_valid[e] | next_valid[p][e];
          turn_moved[e] = turn_moved[e] | load_window[p][e];
          turn_cached[e] = turn_cached[e] | next_cached[p][e];
          late_staged_close[e] = late_staged_close[e] | staged_close[p][e];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      early_load[e] = 1'b0;
      early_empty[e] = 1'b0;
      early_preempt[e] = 1'b0;
      early_long[e] = 1'b0;
      early_full[e] = '0;
      early_window_open[e] = '0;
      early_window_close[e] = '0;
      early_window_stream[e] = '0;
      early_window_prio[e] = '0;
      early_window_generation[e] = '0;
      early_staged_open[e] = '0;
      early_staged_close[e] = '0;
      early_staged_stream[e] = '0;
      early_staged_prio[e] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (early_select[p]) begin
          early_load[e] = early_load[e] | load_window[p][e];
          early_empty[e] = early_empty[e] | head_empty[p][e];
          early_preempt[e] = early_preempt[e] | head_preempt[p][e];
          early_long[e] = early_long[e] | head_long[p][e];
          early_full[e] = early_full[e] | head_full[p][e];
          early_window_open[e] = early_window_open[e] | entry_open[p][e];
          early_window_close[e] = early_window_close[e] | entry_close[p][e];
          early_window_stream[e] = early_window_stream[e] | entry_stream[p][e];
          early_window_prio[e] = early_window_prio[e] | entry_prio[p][e];
          early_window_generation[e] = early_window_generation[e] | entry_generation[p][e];
          early_staged_open[e] = early_staged_open[e] | staged_open[p][e];
          early_staged_close[e] = early_staged_close[e] | staged_close[p][e];
          early_staged_stream[e] = early_staged_stream[e] | staged_stream[p][e];
          early_staged_prio[e] = early_staged_prio[e] | staged_prio[p][e];
        end
      end
    end
  end

  // TAKEN HEAD VIEW
  // The take is two cycles after its pick, and the port's next head write comes at its next
  // pick, so the taken entry still holds the granted head's length.
  always_comb begin
    take_length = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if ((clear_port == p[3:0]) && take_entry[e]) begin
          take_length = take_length | head_length[p][e];
        end
      end
    end
  end

  // PICK CYCLE VIEW
  // The pick compares the close with its own copy of the offset.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      check_live[e] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        check_live[e] = check_live[e] | (check_select[p] && current[p][e] && running[p]);
      end
    end
  end

endmodule
