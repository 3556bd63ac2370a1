RTL change after freeze: table views and offsets registered a cycle early
=========================================================================

The reason is the placed and clock tree timing of the closure flow on commit 1fe3b1f, rebuilt from an empty cache
(7 threads, same figures as run C: -2.690 ns after placement, -4.023 ns after the clock tree). Read with scan enable
and test mode bounded by the shift period (commit 445a355), the failing endpoints after placement fell into a few
families, each a select register that fans out across a unit before a ten-way and-or and a compare:

.. list-table::
   :header-rows: 1

   * - Family
     - Worst path after placement
     - Slack (ns)
     - Failing endpoints
   * - walker view
     - ``active_table.view_select[0]`` to ``config_unit.list_event[25]``, 10.4 ns arrival
     - -2.690
     - 931 (configuration unit, walker, active table)
   * - pick turn view
     - ``active_table.turn_select[4]`` to ``pick.view_resumed[22]``, a nor4_2 into 182 fF taking 2.0 ns
     - -2.270
     - 444
   * - swap check slot
     - ``swap_check.slot_select[1]`` through the offset multiplexer to ``swap_check.addend_q[26]``
     - -2.438
     - 273
   * - pick cycle
     - ``offset`` through the ten-way offset multiplexer to ``gnt_stream``, ``gnt_valid`` and ``gnt_hold``
     - -2.024
     - 140

After the clock tree the pick turn view was the worst family (-4.023 ns at ``pick.view_pending[0]``), and on global
route wires it was -8.048 ns (run C3, record Closure floorplan and grid).

Changes
-------

Each change is an exact retiming: a new register holds, in the cycle where it is read, exactly the value that the
old combinational select gave, so the pins behave as before.

- Walker view: the walker's stage 3 port selects the table view one cycle early into walker registers. The table
  supplies each entry's next state (valid and staged as they will load, the staged window's tag and close where a
  window moves in at that edge, every entry in test mode).
- Pick turn view: fetch's third tag stage gives the turn's port two cycles ahead. An early one-hot select takes the
  port's entry data as it will stand after the coming edge, and the cached heads as they stand, into pick registers.
  The slack, order, pending and fresh-base arithmetic of the next cycle reads only those registers. The valid, moved,
  cached, wire and pending bits stay on the late select.
- Pick cycle offset and swap check offset: each gate cycle unit exports its next offset, the input of its offset
  register. The pick (with the late turn select) and the swap check (with its next slot) register the selected one,
  and read it where they read the ten-way offset multiplexer before.

The specification's Timing budget describes the new schedule (entries selected at t+4, slacks at t+5, pick at t+6).

Checks
------

- Bench 16 of 16, coverage 99.83% of lines and 99.50% of branches, mutants 26 of 30 and 17 of 20 (both bars met),
  on the merged RTL of commit 7fce320 (``signoff run --only lock,design,bench,coverage,mutants``). The draw follows
  the RTL, and two new survivors (30, the walker view's staged close choice, and 110, the table's drop of a write at
  the wrap) were killed by new checks in the abutting run, which brought the figures to 27 of 30 and 18 of 20. The
  record Bench weaknesses lists the rest.
- ``make proofs`` passes. The turn spacing proof now also asserts that no head write meets the early select, with a
  control that takes the early port two stages late and fails. A new proof holds the swap check with its registered
  offset equal to a reference unit that selects the offset in the slot cycle (k-induction, depth 14), with a control
  that takes the present slot's next offset and fails at step 6.
- Equivalence of the walker and table views, run outside the repository on temporary harnesses: old against new
  walker and table by k-induction (ABC ``dprove``, K = 1), closed in three steps, each with a control that fails.
- Equivalence of the turn view and pick offset, also outside the repository: a bounded check of old against new
  active table, fetch, check and pick from reset reached 11 cycles (a bound, not a proof), and a lockstep simulation
  of the old and new top under every bench run compared all outputs in 293,866 cycles with no difference; a control
  that ignores the staged data differed in 4,575 cycles of the workload run.

Depth
-----

Unplaced estimate (synthesized netlist, slow corner, ideal clocks, no wires), endpoints of clk by slack:

.. list-table::
   :header-rows: 1

   * - Netlist
     - below 0
     - 0 to 0.5 ns
     - 0.5 to 1 ns
     - 1 to 1.5 ns
     - cells with synthesis buffers
   * - before (1fe3b1f)
     - 30
     - 352
     - 120
     - 891
     - 143,298
   * - after (7fce320)
     - 55
     - 196
     - 102
     - 722
     - 151,826

The change adds 414 flip-flops (17,576 to 17,990: the pick's turn registers and offset, the walker view, the swap
check offset and the early select) and 3% of cell area.
