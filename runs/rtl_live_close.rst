RTL change after freeze: close term of the pick cycle
=====================================================

The reason is the clock tree timing of closure runs L and M (slow corner, placement parasitics, record Closure runs L
and M). The paths from the offset registers (``active_table.offset[*]``, the gate cycle units' offsets named after the
table's input port) into ``gnt_stream[*]`` were the worst family after the tree, at -1.236 ns on 120 endpoints in run
L. The same start also failed into ``pick.offer_full``, ``pick.offer_close``, the grant clock gates, ``express_q``,
``gnt_valid``, ``gnt_hold`` and ``pick.offer_mask``. Run M, with the close hold registered a cycle early, still had the
family at -1.173 ns, now through the table's live bits. Each live bit compared an entry's close with its port's offset
beside the table, went through the ten-way select and then into the pick's candidates, winners and grant data.

Change
------

We checked first whether the pick's view registers could supply the close. They hold each entry as it stood in the
cycle before the pick. A staged window moves in at the end of that cycle whenever the window ahead of it closes while
the port runs, at a wrap, or when the entry is empty, and in test mode at every edge. In those cycles ``view_close``
is the old window's close while ``entry_close`` is the new one. A moved entry has no cached head, so the difference
reaches a candidate only through a fresh reply that matches the new generation. The table and pick alone cannot rule
that out, so the view close was not used.

Commit 8e9b694 keeps the table's ``closed`` and ``retire`` logic and the fetch view as they were and drops only the
close term from ``check_live``. The table sends the staged close of the late select (``late_staged_close``) beside
the moved bit. The pick registers each entry's close as it will stand in the pick cycle. Where the late load bit or
test mode shows a move, this is the staged close, and otherwise it is the turn registers' window. A register of test
mode covers a move at the edge before, which the turn registers' load bit does not show. The pick then compares
``port_offset`` with that register, beside its existing open compare. The specification's Timing budget describes
the change (commit fa0531b).

Checks
------

- ``signoff run signoff/rebun_tas.toml --only lock,design,bench --out /var/cache/rebun_tas/live/signoff_bench -j 4``
  on commit 8e9b694 (worktree before the commit, same RTL): lock, design and bench pass, 16 of 16 runs, bench
  cycles 18,554.
- ``signoff run signoff/rebun_tas.toml --only lock,design,bench,coverage,mutants --out
  /var/cache/rebun_tas/live/signoff_function -j 4`` on commit 8e9b694: coverage 99.84% of lines (1,887 of 1,890) and
  98.89% of branches (624 of 631), mutants 27 of 30 and 19 of 20. The survivors are main's, renumbered lines: 4
  (``tas_gate_cycle.sv:140``, the offset of port 9 never reset) and 6 (``tas_active_table.sv:170``, ``entry_valid``
  never reset), covered by the lost reset proof, 25 (``tas_gate_cycle.sv:90``), covered by the gate cycle state
  proof, and 111 of the control draw (``tas_gate_cycle.sv:323``), covered by the gate cycle boundary proof. One new
  branch is not reached, ``tas_pick.sv:376`` with the test mode register high, because no bench run uses test mode.
- ``make proofs``: PROOFS PASS, 15 results as expected. The turn spacing proof instantiates the pick and gets the new
  input free.
- Equivalence, run outside the repository: yosys ``clk2fflogic`` with the clock gate cell's latch model,
  ``equiv_make``, ``equiv_simple -seq 4`` and ``equiv_induct -seq 4``. Main's table and pick (7aa7972) were compared
  with the new ones, connected as in the top, with every other input free. The offsets are registers of the free
  next offsets, running is the registered next running term with time valid, and the lookahead port is the early
  port one stage on, all reset to zero, as the gate cycle and fetch units produce them. Ports are held below 10 and
  entries below 3. The compared outputs are the grant pins, the walker and fetch views, the select registers, the
  head writes, the take and these matched terms: the old ``check_live`` against the new live term with the pick's
  close compare, the offset and the entry closes of the pick cycle's and the late select's port, and the close hold
  terms. The previous units had ``check_live`` in the table, so that name was not matched. The result was 9,526 of
  9,526 points proven, with the induction closed at step 1, in 616 s.
- Four broken copies of the new pick, each NOT PROVEN. With the view registers' close in place of the new register,
  3 points (the candidate bits) were left unproven. With the staged close from the turn registers, 78 points failed,
  with the test mode term dropped from the move 78, and with the test mode register dropped 72.
- ``make synth`` with 4 threads, and sta with the slow Liberty on the synthesized netlists (unplaced, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Figure
     - main (7aa7972)
     - close hold (eb82474)
     - this change (8e9b694)
   * - flip-flops
     - 18,362
     - 18,365
     - 18,438
   * - cells
     - 162,234
     - 164,361
     - 165,832
   * - area (um2)
     - 3,442,283
     - 3,495,998
     - 3,545,196
   * - worst into ``gnt_stream`` (ns, logic cells)
     - 0.860, 17
     - 0.952, 20
     - 1.246, 12
   * - offset registers into ``gnt_stream`` (ns, logic cells)
     - 1.391, 27
     - 1.339, 26
     - no path
   * - entry close registers into ``gnt_stream`` (ns, logic cells)
     - 1.414, 25
     - 1.514, 28
     - no path
   * - grant clock gate enables (ns)
     - 0.989
     - 1.026
     - 1.276
   * - ``pick.live_close`` (ns)
     -
     -
     - 2.578
   * - offset registers into ``qm_req_stream`` (ns)
     - 1.382
     - 1.145
     - 1.375

The change costs 73 flip-flops, 1,471 cells and 49,200 um2 (1.4%) against the close hold commit. The worst paths
into the grant registers now start at the table's cached head registers and have no offset compare.

Not done and open
-----------------

- No placement or clock tree run of this commit, so the placed gain is not known.
- The fetch unit's live bits keep the table's compare through the fetch port select. After the tree of run L two
  of its endpoints failed (``qm_req_stream[11]`` at -0.110 ns, ``fetch.request_generation[0]`` at -0.070 ns), and run M
  had none. It was not changed.
- In this synthesis the close hold register has -0.245 ns of unplaced slack (``config_unit.core_time[1]`` through a
  gate cycle unit's next offset to ``pick.hold_reach``), against 0.052 ns in the same flow at eb82474. The path is not
  changed here, and the start register's clock to output delay grew from 1.12 to 1.34 ns with its load. It is the
  only failing register input of the synthesized netlist, and it must be repaired after placement.
- The equivalence proof models the gate cycle and fetch outputs by the relations above and leaves every other input
  free. It does not cover the fetch unit, and it was not run from a clean checkout.
- We did not check whether the fetch unit can issue a reply that matches a window moved in at the edge into the pick
  cycle, which would make the view registers' close visible at the pins.
