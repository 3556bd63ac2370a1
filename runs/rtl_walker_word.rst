RTL change after freeze: walker word checks
===========================================

The reason is the clock tree timing of closure run N (slow corner, placement parasitics, record Closure run N). After
the tree, the paths from the walker's read word (``walker.word``) were the third and fourth families. Ten endpoints
failed into the list event registers (``config_unit.list_event``, named after the configuration unit's input) with a
worst slack of -1.318 ns, and ten into the walker's step registers (``walker.step_q``) with -1.273 ns. In the decision
cycle the word's open and close offsets went through the range, order, late and passed compares and the entry
compares (``found``), then into skip and place, and from there into one register per port for the step and four per
port for the events. The step registers drive the position clock gates of every port, and the event registers feed
the configuration unit's status flags and error counters, so the decision's result had to be spread across the ports
in the same cycle as the compares.

Change
------

Commit e30478e keeps the decision cycle and the table write as they were. Beside the table write, the cycle now ends
in eight registers of the check results instead of the step and event registers:

- ``skip_q``, ``found_q`` and ``passed_q``;
- ``order_q``, ``range_q`` and ``late_q``, each with the word's valid bit;
- ``event_port_q``, the accepted word's port (one bit per port);
- ``step_port_q``, that port's step condition, which is the accepted port with no flush, restart or wrap start.

In the next cycle the step of each port is ``step_port_q`` where ``skip_q`` or ``found_q`` is set, and the open
offset loads with it where ``passed_q`` is set or ``found_q`` is set without ``skip_q``. A word that is not skipped
is valid, so skip or found equals skip or place. The events are ``event_port_q`` with ``order_q``, with ``range_q``,
and with ``late_q`` where ``passed_q`` or ``found_q`` is set. This is the old late term, because a late word is
neither out of range nor out of order, so it is placed exactly when it is valid, not passed and an entry is found.
Every term equals the register it replaces in every cycle, reset included, so the list position, the position clock
gates and the configuration unit see no change. The walker's own next word of the port still comes ten cycles later
at the earliest. The stage 4 terms that the wrap drop proof names (``accept``, ``place``, ``port_wrap`` and
``port_next``) and the passed line that its control changes are unchanged, so that proof was not touched. The
specification's Timing budget describes the change.

Checks
------

- ``signoff run signoff/rebun_tas.toml --only lock,design,bench --out /var/cache/rebun_tas/walk/bench -j 3`` on commit
  e30478e (worktree before the commit, same RTL): lock, design and bench pass, 16 of 16 runs, bench cycles 18,554.
- ``signoff run signoff/rebun_tas.toml --only lock,design,bench,coverage,mutants --out
  /var/cache/rebun_tas/walk/function -j 3`` on commit e30478e: coverage 99.84% of lines (1,898 of 1,901) and 98.89%
  of branches (626 of 633), with no uncovered line or branch in the walker. Mutants 27 of 30 and 19 of 20. The
  walker's changed lines move the draw. Survivors 4 (``tas_gate_cycle.sv:140``, the offset of port 9 never reset), 6
  (``tas_active_table.sv:170``, ``entry_valid`` never reset) and 111 of the control draw (``tas_gate_cycle.sv:323``)
  are main's. Survivor 24 (``tas_gate_cycle.sv:90``, ``state[0]`` stuck at 1 in ``wrap_now`` of port 3) has the
  line of main's survivor 25. Main's draw was not rerun here, so its port was not compared. The gate cycle state
  proof makes this change in the unit that every port instantiates, so it covers the survivor. No walker mutant
  survived.
- ``make proofs`` (build link to ``/var/cache/rebun_tas/walk/build``): PROOFS PASS, 15 results as expected, in
  356 s. The walker wrap drop proof passes and its control fails, both unchanged.
- Equivalence, run outside the repository: yosys ``clk2fflogic`` with the clock gate cell's latch model,
  ``equiv_make``, ``equiv_simple -seq 4`` and ``equiv_induct -seq 4``. Main's walker (2fbbdf8) was compared with the
  new one with every input free, test mode and reset included. No constraint from a producing unit is needed,
  because the new registers sample the same stage 4 terms that the old ones did. Main's registered step and open
  flag were matched to the new step and open terms, and main's stage 4 step was left unmatched. The matched points
  include every output (calendar request and address, view select, table write, list events) and the list
  positions, last open offsets, position clock gate enables and gated clocks. The result was 1,407 of 1,407 points
  proven, 1,306 by ``equiv_simple`` and the last 101 by induction at step 1, in 330 s.
- Four broken copies of the new walker, each NOT PROVEN. With the step taken on ``skip_q`` alone, and with the wrap
  start dropped from ``step_port_q``, the ten step bits were left unproven (1,397 of 1,407 points proven). With the
  late event on ``found_q`` alone, the ten late event bits were left unproven. With the open flag set by ``found_q``
  on a skipped word, the open flag was left unproven (1,406 of 1,407). Each run took 315 to 333 s.
- ``make synth`` with 3 threads, and sta with the slow Liberty on the synthesized netlists (unplaced, ideal clocks,
  ``constraints/func.sdc``):

.. list-table::
   :header-rows: 1

   * - Figure
     - main (2fbbdf8)
     - this change (e30478e)
   * - flip-flops
     - 18,438
     - 18,423
   * - cells
     - 165,832
     - 166,931
   * - area (um2)
     - 3,545,196
     - 3,526,033
   * - word into the list event registers (ns, logic cells)
     - 2.619, 41
     - no register
   * - word into the step registers (ns, logic cells)
     - 3.061, 37
     - no register
   * - word into the open flag register (ns, logic cells)
     - 3.258, 35
     - no register
   * - word into the check registers (ns, logic cells)
     -
     - 4.359, 32 (``found_q``); 4.385 (``skip_q``, ``passed_q``), 4.458 (``late_q``), 4.601 (``order_q``), 4.766
       (``range_q``)
   * - word into the table write (ns, logic cells)
     - 3.162, 37
     - 4.005, 35
   * - step or check registers into the position clock gates (ns, logic cells)
     - 6.922, 7
     - 6.425, 12
   * - step or check registers into ``walker.active`` (ns)
     - 6.626
     - 5.845
   * - event or check registers into the error counters, error clock gates, status flags (ns)
     - 6.755, 6.886, 7.328
     - 6.265, 6.094, 6.645
   * - worst into ``step_port_q`` and ``event_port_q`` from any start except ``config_unit.time_valid`` (ns)
     -
     - 3.898 (gate cycle ``wrap_q``), 6.417

The change takes 15 flip-flops and 19,200 um2 (0.5%) off and adds 1,099 cells. The word's worst path now ends in the
table write, at 4.005 ns, 1.39 ns better than the list events before, and the new check registers sit beside it. The
cycle after them has at least 5.8 ns of slack unplaced.

In this synthesis ``config_unit.time_valid`` drives 231 cell inputs directly (3.62 ns on the net), where main's netlist
drives one buffer and one flip-flop. Every register group that reads time valid starts its worst path there:
``walker.index`` 0.712 ns against 3.501, ``walker.entry_valid`` 0.599 against 3.258, the table's window clock gates
1.428 against 3.986, ``step_port_q`` 1.678 and ``event_port_q`` 2.794. The last row of the table was measured with that
register's paths set false in sta. Main's worst paths into these groups do not start there and are the same either way.
The walker reads time valid in the same terms as before, and we did not find why the mapping left this net unbuffered.
The floorplan stage removes every synthesis buffer and repair builds its own trees, so we expect the difference to
stay in the unplaced figures.

Not done and open
-----------------

- No placement or clock tree run of this commit, so the placed gain on the two families is not known.
- The table write (``write_valid``, ``write_entry``) still takes the word's compares in the decision cycle, and it is
  now the word's worst path. It is not among the families that the record of run N lists, and it was not changed.
- The unbuffered ``config_unit.time_valid`` net of this synthesis was not explained. Its buffer tree after placement
  repair was not checked.
- The equivalence proof covers the walker alone and was not run from a clean checkout.
