RTL change after freeze: port terms and pending bits of the turn
=================================================================

The reason is the clock tree timing of closure run N (slow corner, placement parasitics, record Closure run N).
Its two worst families both ended in the pick's turn preparation:

.. list-table::
   :header-rows: 1

   * - Family
     - Endpoints, TNS, worst (ns)
   * - ``active_table.turn_port`` to ``pick.turn_lead_suspended``
     - 15, -16.4, -1.786
   * - ``active_table.clear_port`` to ``pick.fresh_entry``
     - 3, -4.4, -1.659
   * - ``active_table.turn_port`` to ``pick.turn_lead_unpreemptible``
     - 7, -3.1, -0.876

``active_table.turn_port`` is the fetch unit's lookahead port register, named after the table's input in the
netlist. It selected each port term across the ten ports, and ``LEAD`` was added to the suspended frame and to the
unpreemptible time in the same cycle. ``active_table.clear_port`` is the pick's register of the taken grant's port. The
take went into the fetch unit's next pending bit of every port, the turn select chose one of them, and the pending
term then cleared the fresh entry's match.

Changes
-------

Both are exact. Every pin keeps its value in every cycle.

- Port terms (commit 765d622): the turn registers hold the selected lead, unpreemptible time and suspended frame, and
  the two sums are formed after them, in the turn preparation cycle beside the subtractions that use them. Selecting
  the suspended frame a cycle earlier with the early port was not needed, and ``LEAD`` cannot be selected early,
  because configuration can write it at any edge.
- Pending bits (commit 0c43cd0): the fetch unit sends each port's pending bits as they stay without a take
  (``pending_express_held``, ``pending_preempt_held``). The pick forms each entry's pending term for no take, an
  express take and a preemptable take of the turn's port, and the take selects at the end. A new register,
  ``take_turn_port``, holds whether the take is on the turn's port, from the offer's port and the lookahead port, which
  load the take's port and the turn select at the same edge.
- Proofs (commit 205b4aa): the turn spacing proof also asserts that no grant is taken on the port of the coming turn,
  so the take terms never act in the top. They keep the pick exact on its own, as the release term of the close hold
  does.

The specification's Timing budget describes both changes.

Checks
------

- ``signoff run signoff/rebun_tas.toml --only lock,design,bench --out /var/cache/rebun_tas/pick/bench -j 4`` on
  commit 0c43cd0: lock, design and bench pass, 16 of 16 runs, bench cycles 18,554 and
  ``bench_head_checks_per_kcycle`` 1000, as on main.
- ``signoff run signoff/rebun_tas.toml --only lock,design,bench,coverage,mutants --out
  /var/cache/rebun_tas/pick/function -j 3`` on commit 0c43cd0 (three jobs, because an equivalence run held the fourth
  thread): coverage 99.84% of lines (1,900 of 1,903) and 98.42% of branches (623 of 633), mutants 27 of 30 and 19 of
  20. The survivors are main's 4, 6, 25 and 111, with no new one. Three new branch points are not reached, the take
  branches of ``tas_pick.sv:300``, because the top never takes a grant on the turn's port. The turn spacing proof
  shows that, and the equivalence proof covers the terms themselves.
- ``make proofs`` on the tree of commit 205b4aa: PROOFS PASS, 16 results as expected. The new control compares the take with
  every other port and fails at the new assertion (step 18).
- Equivalence, run outside the repository: yosys ``clk2fflogic`` with the clock gate cell's latch model,
  ``equiv_make``, ``equiv_struct``, ``equiv_simple -seq 4`` and ``equiv_induct -seq 4``. Main's fetch unit, check,
  active table and pick (2fbbdf8) were compared with those of 0c43cd0, connected as in the top. The clock toggles at
  every step of the proof. Every other input is free, reset included: the queue manager and grant pins, the
  parameters, test mode, the walker's writes and view select, and every gate cycle output (offset, next offset, tag,
  running, next running, time valid, wrap, flush). No relation between them is assumed, because neither change
  depends on one. The lookahead port, the turn select and the take come from the units themselves. The new
  ``take_turn_port`` register was matched to main's turn select bit of the take's port, and the harness's copy of the
  other version's pending nets was deleted before matching. The result was 11,678 of 11,678 points proven (1,203 by
  ``equiv_struct``, the rest by ``equiv_simple``, none left for the induction) in 315 s.
- Two earlier runs of the same proof with a free clock did not close. Without the match of ``take_turn_port`` 3
  points (``pick.turn_pending``) were left. With the match they were still left, because the induction starts in
  states in which the turn select register holds several ports. That register is a decode of the lookahead port, so
  a single clock edge makes it one-hot or zero, and with the clock toggling the proof closes.
- Three broken copies of the new pick, each NOT PROVEN with the toggling clock. With the suspended frame selected by
  the lookahead port after the turn registers (one port too late), 24 points (``turn_lead_suspended``) were left. With
  ``take_turn_port`` compared against the offer's port a stage late, 1 point (``take_turn_port``) was left. With the
  express and preemptable take terms swapped, 3 points (``turn_pending``) were left. Each took 484 to 524 s.
- ``make synth`` with 4 threads, and ``sta`` with the slow Liberty on the synthesized netlists (unplaced, ideal
  clocks, ``constraints/func.sdc``):

.. list-table::
   :header-rows: 1

   * - Figure
     - main (2fbbdf8)
     - this change (0c43cd0)
   * - flip-flops
     - 18,438
     - 18,419
   * - cells
     - 165,832
     - 165,940
   * - area (um2)
     - 3,545,196
     - 3,505,163
   * - lookahead port into the pick, worst (ns)
     - 1.562, into ``turn_lead_suspended``
     - 5.774, into ``turn_unpreemptible``
   * - ``turn_lead_suspended``, ``turn_lead_unpreemptible`` (ns)
     - 1.562, 1.625
     - no register
   * - ``turn_suspended``, ``take_turn_port`` (ns)
     - no register
     - 5.803, 6.201
   * - taken grant's port into ``fresh_entry`` (ns)
     - 2.131
     - 4.018
   * - taken grant's port into ``view_pending`` (ns)
     - 2.898
     - 4.462
   * - ``fresh_entry``, worst (ns)
     - 1.978, from a wrap register
     - 1.862, from a wrap register
   * - ``view_resumed`` (ns)
     - 0.540
     - 0.785
   * - ``view_slack`` (ns)
     - 0.409
     - 0.628
   * - ``fresh_base_express`` (ns)
     - 1.645
     - 1.248
   * - ``fresh_base_resumed`` (ns)
     - 1.673
     - 1.323
   * - ``gnt_stream`` registers (ns)
     - 1.246
     - 0.817
   * - ``pick.port_offset`` into ``gnt_stream`` (ns)
     - 1.926
     - 1.672
   * - worst of clock ``clk`` (ns)
     - -0.245, ``pick.hold_reach``
     - -0.327, ``swap_check.restart_time[44]``

The lookahead port now ends in plain selects, with about 4.2 ns more slack. The sums moved into the turn preparation,
where the fresh entry's close less the sums lost 0.35 to 0.40 ns and each entry's slacks gained 0.22 to 0.25 ns,
because the sums are formed from registers beside each entry's close less counted time. The taken grant's port has about
1.9 ns more into the fresh entry. The change removes 19 flip-flops and adds 108 cells.

The pick cycle and the swap check were not changed, but in this synthesis the grant stream registers lost 0.43 ns,
the port offset into them 0.25 ns, and ``swap_check.restart_time`` (the core time through its adder) went from 1.123
to -0.327 ns, while ``pick.hold_reach`` went from -0.245 to 0.239 ns. These follow the mapping of the whole flattened
netlist, whose input changed, and not the RTL of those paths. The new worst path of the synthesized netlist must be
repaired after placement, as the old one had to be.

Not done and open
-----------------

- No placement or clock tree run of these commits, so the placed gain is not known.
- The third family of run N, ``pick.port_offset`` into ``gnt_stream`` (120 endpoints, -0.609 ns), is not changed. Its
  offset terms (the open and close compares and the slack signs) could be formed a cycle early only from the next
  offset of the late select. That offset arrives late in the turn preparation, where the close hold compare on it has
  0.239 ns of unplaced slack, so we judged that the cycle has no room for them. No trial was made.
- The take branches of the new pending terms are never reached by the bench. The turn spacing proof shows that the
  top cannot reach them, and the equivalence proof covers them in the unit.
- The equivalence proof covers the fetch unit, check, table and pick with free inputs and a toggling clock, not the
  top. The top's change only renames two nets between the fetch unit and the pick, and it was read, not proved. The
  proof's harness is not in the repository, and the proof was not run from a clean checkout.
