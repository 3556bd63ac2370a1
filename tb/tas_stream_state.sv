class tas_stream_state;

  longint takes[$];             // cycles of taken grants, enough for any head delay at the shortest frame
  int take_low[$];              // head delay of each take, as a range
  int take_high[$];
  longint requests[$];          // cycles of transferred requests
  bit request_have[$];
  tas_bench_pkg::frame_t request_head[$];

  function new();
  endfunction

  // Cycle of that take.
  function automatic longint take_before(longint cycle);
    int index;
    index = ruling_take(cycle);
    return index < 0 ? -1000000 : takes[index];
  endfunction

  // End of the head delay over every take before cycle: the earliest end, or with sure set the latest. An earlier
  // take with a longer delay may end after a later one.
  function automatic longint released(longint cycle, bit sure);
    longint latest;
    latest = -1000000;
    for (int i = 0; i < takes.size(); i++)
      if (takes[i] < cycle && takes[i] + (sure ? take_high[i] : take_low[i]) > latest)
        latest = takes[i] + (sure ? take_high[i] : take_low[i]);
    return latest;
  endfunction

  // Index of the take before cycle whose head delay ends last, or -1.
  function automatic int ruling_take(longint cycle);
    longint latest;
    int index;
    latest = -1000000;
    index = -1;
    for (int i = 0; i < takes.size(); i++)
      if (takes[i] < cycle && takes[i] + take_low[i] > latest) begin
        latest = takes[i] + take_low[i];
        index = i;
      end
    return index;
  endfunction

  function automatic int delay_before(longint cycle, bit sure);
    int index;
    index = ruling_take(cycle);
    if (index < 0)
      return 0;
    return sure ? take_high[index] : take_low[index];
  endfunction

  function automatic void add_request(longint cycle, bit have, tas_bench_pkg::frame_t head);
    requests.push_back(cycle);
    request_have.push_back(have);
    request_head.push_back(head);
    if (requests.size() > 16) begin
      void'(requests.pop_front());
      void'(request_have.pop_front());
      void'(request_head.pop_front());
    end
  endfunction

  function automatic void add_take(longint cycle, int low, int high);
    takes.push_back(cycle);
    take_low.push_back(low);
    take_high.push_back(high);
    if (takes.size() > 32) begin
      void'(takes.pop_front());
      void'(take_low.pop_front());
      void'(take_high.pop_front());
    end
  endfunction

  // Latest request in [from, to], or -1.
  function automatic int request_in(longint from, longint to);
    for (int i = requests.size() - 1; i >= 0; i--)
      if (requests[i] >= from && requests[i] <= to)
        return i;
    return -1;
  endfunction

endclass
