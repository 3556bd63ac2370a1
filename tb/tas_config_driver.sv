module tas_config_driver
  import tas_bench_pkg::*;
(
  input  logic        clk,
  output logic [31:0] cfg_in_tdata,
  output logic        cfg_in_tvalid,
  output logic        cfg_in_tlast,
  input  logic        cfg_in_tready,
  input  logic [31:0] cfg_out_tdata,
  input  logic        cfg_out_tvalid,
  input  logic        cfg_out_tlast,
  output logic        cfg_out_tready
);

  typedef logic [31:0] word_q[$];

  int out_ready_percent = 100;
  int in_gap_percent = 0;
  int unsigned random_state = 32'hc0f1_9000;
  bit checking = 0;

  // COMMAND IN PROGRESS
  word_q current;
  int beat = 0;
  bit busy = 0;
  longint last_accept = -1;                // cycle of the last word taken

  // RESPONSES
  word_q expected[$];
  word_q masks[$];
  word_q lows[$];
  word_q highs[$];
  int ranged[$];                           // index of a word checked against a range, or -1
  word_q partial;
  int sequence_received = 0;
  longint words_received = 0;
  longint last_progress = 0;
  longint commands_taken = 0;              // number of the next command's response
  longint headers_seen = 0;
  longint header_cycles[longint];          // cycle in which each response header was first presented
  bit header_open = 0;

  // OUTPUT HOLD
  logic        last_valid = 0;
  logic        last_ready = 0;
  logic [31:0] last_data = 0;
  logic        last_last = 0;

  initial begin
    cfg_in_tdata = 0;
    cfg_in_tvalid = 0;
    cfg_in_tlast = 0;
    cfg_out_tready = 0;
  end

  task automatic wait_response(int number, output word_q words);
    while (rebun_tas_tb.commands.answered <= number)
      @(posedge clk);
    words = rebun_tas_tb.commands.received[number];
  endtask

  function automatic longint header_cycle(longint number);
    if (!header_cycles.exists(number))
      return -1;
    return header_cycles[number];
  endfunction

  task automatic drain();
    while (rebun_tas_tb.commands.answered < rebun_tas_tb.commands.queued)
      @(posedge clk);
  endtask

  // A core reset drops every response that was not sent whole. The bench resets only between commands.
  function automatic void core_reset();
    expected.delete();
    masks.delete();
    ranged.delete();
    lows.delete();
    highs.delete();
    partial.delete();
    header_open = 0;
    last_valid = 0;
    sequence_received = int'(commands_taken);
    headers_seen = commands_taken;
    rebun_tas_tb.commands.answered = int'(commands_taken);
  endfunction

  // The model gives the expected response when the last word of a command is taken.
  function automatic void expect_response(word_q words, word_q mask, int range_index, logic [31:0] low, logic [31:0] high);
    word_q l;
    word_q h;
    expected.push_back(words);
    masks.push_back(mask);
    ranged.push_back(range_index);
    l.push_back(low);
    h.push_back(high);
    lows.push_back(l);
    highs.push_back(h);
  endfunction

  always @(posedge clk) begin
    longint c;
    c = rebun_tas_tb.clocks.cycle;

    // COMMAND SIDE
    if (cfg_in_tvalid && cfg_in_tready) begin
      last_accept = c - 1;
      if (cfg_in_tlast) begin
        rebun_tas_tb.model.config_command(current);
        commands_taken++;
        busy = 0;
      end else begin
        beat++;
      end
    end
    if (!busy && rebun_tas_tb.commands.commands.size() > 0) begin
      current = rebun_tas_tb.commands.commands.pop_front();
      beat = 0;
      busy = 1;
    end
    if (busy && (cfg_in_tvalid && !cfg_in_tready || (next_random(random_state) % 100) >= in_gap_percent)) begin
      cfg_in_tvalid <= 1;
      cfg_in_tdata <= current[beat];
      cfg_in_tlast <= beat == current.size() - 1;
    end else begin
      cfg_in_tvalid <= 0;
      cfg_in_tdata <= 32'(next_random(random_state));
      cfg_in_tlast <= next_random(random_state) % 2;
    end

    // RESPONSE SIDE
    if (cfg_out_tvalid && !header_open) begin
      header_cycles[headers_seen] = c;
      if (header_cycles.exists(headers_seen - 64))
        header_cycles.delete(headers_seen - 64);
      headers_seen++;
      header_open = 1;
    end
    if (cfg_out_tvalid && cfg_out_tready && cfg_out_tlast)
      header_open = 0;
    if (checking && last_valid && !last_ready) begin
      if (!cfg_out_tvalid || cfg_out_tdata != last_data || cfg_out_tlast != last_last)
        rebun_tas_tb.model.fail("cfg_out word changed or dropped before it was taken");
    end
    if (checking && cfg_out_tvalid && cfg_out_tready) begin
      int index;
      index = partial.size();
      words_received++;
      last_progress = c;
      if (expected.size() == 0) begin
        rebun_tas_tb.model.fail($sformatf("cfg_out word %08h with no command outstanding", cfg_out_tdata));
      end else if (index >= expected[0].size()) begin
        rebun_tas_tb.model.fail($sformatf("cfg_out response longer than %0d words", expected[0].size()));
      end else begin
        logic [31:0] want;
        logic [31:0] mask;
        want = expected[0][index];
        mask = masks[0][index];
        if (ranged[0] == index) begin
          if (cfg_out_tdata < lows[0][0] || cfg_out_tdata > highs[0][0])
            rebun_tas_tb.model.fail($sformatf("cfg_out response %0d word %0d: %08h outside %08h..%08h (command %08h)",
                                              sequence_received, index, cfg_out_tdata, lows[0][0], highs[0][0], expected[0][0]));
        end else if ((cfg_out_tdata & mask) != (want & mask)) begin
          rebun_tas_tb.model.fail($sformatf("cfg_out response %0d word %0d: got %08h, expected %08h mask %08h",
                                            sequence_received, index, cfg_out_tdata, want, mask));
        end
        if (cfg_out_tlast != (index == expected[0].size() - 1))
          rebun_tas_tb.model.fail($sformatf("cfg_out response %0d: tlast wrong on word %0d", sequence_received, index));
      end
      partial.push_back(cfg_out_tdata);
      if (cfg_out_tlast) begin
        string problem;
        problem = rebun_tas_tb.commands.check_packet(sequence_received, partial);
        if (problem != "")
          rebun_tas_tb.model.fail(problem);
        partial.delete();
        sequence_received++;
        if (expected.size() > 0) begin
          void'(expected.pop_front());
          void'(masks.pop_front());
          void'(ranged.pop_front());
          void'(lows.pop_front());
          void'(highs.pop_front());
        end
      end
    end
    if (checking && cfg_out_tvalid && cfg_in_tready)
      rebun_tas_tb.model.fail("cfg_in_tready high while a response waits on cfg_out");
    if (checking && expected.size() > 0 && c - last_progress > 3000) begin
      rebun_tas_tb.model.fail("configuration response missing");
      last_progress = c;
    end
    if (expected.size() == 0)
      last_progress = c;

    last_valid = cfg_out_tvalid;
    last_ready = cfg_out_tready;
    last_data = cfg_out_tdata;
    last_last = cfg_out_tlast;
    cfg_out_tready <= (next_random(random_state) % 100) < out_ready_percent;
  end

endmodule
