RTL change after freeze: registered port enables
================================================

The reason is the clock tree timing of closure run J (slow corner, placement parasitics, record Closure runs H to K):
the paths from the configuration unit's operating lists (``config_unit.oper_list[*]``) into the gate cycle units'
start and bound registers and boundary clock gates were the worst family after the tree, at -1.489 ns on 61
endpoints. Each gate cycle unit formed ``enabled = (oper_cycle != '0)`` and ``admin_enabled = (admin_cycle != '0)``,
24-bit compares at the far end of the list wires, in its start, bound and state logic.

Change
------

Commit e789576 registers both answers in the configuration unit. ``admin_enabled`` loads with the administrative
cycle time from the written word, and ``oper_enabled`` loads from it at a swap, on the swap gate with the operating
list. Each flag shares the clock gate of its cycle time, which test mode and a core reset open as well, so it equals
the compare in every cycle. The gate cycle units read the flags and no longer take the administrative cycle time. The
walker and the swap check still read the cycle times. The flags add 20 flip-flops. The specification's Timing budget
describes the change (commit 9a4844f).

A second change built with it, the time synchronizer's step sum formed from registered neighbours of the high half,
was left out: its direct equivalence run against the old unit was undecided after 25 minutes, and only a split proof
(an invariant of the new unit and a lemma over retyped expressions) stood in. The bench also does not reach one of its
new branches.

Checks
------

- ``signoff run --only lock,design,bench,coverage,mutants`` on commit 9a4844f: coverage 99.84% of lines and 99.51% of
  branches, mutants 27 of 30 and 19 of 20. The survivors are those of the record RTL change after freeze:
  configuration write strobes and read index copies, renumbered lines: 4 (``tas_gate_cycle.sv:140``, the offset of
  port 9 never reset), 6 (``tas_active_table.sv:169``), 25 (``tas_gate_cycle.sv:90``) and 110 of the control draw
  (``tas_gate_cycle.sv:323``), each covered by its proof.
- ``make proofs``: PROOFS PASS, 15 results as expected. The gate cycle wrap proof models both flags and asserts that the operating flag
  equals the compare; its control still fails.
- Equivalence, run outside the repository (yosys ``clk2fflogic`` with the clock gate cell's latch model,
  ``equiv_make``, ``equiv_add`` tying each old ``enabled`` to the new ``oper_enabled``, ``equiv_simple`` and
  ``equiv_induct -seq 2``; the configuration unit with the ten gate cycle units, test mode free): 10,616 of 10,616
  points proved, and the base case holds from reset. Three broken copies (the administrative flag ignoring bit 23,
  the operating flag loaded only at a swap take, the take state reading the flag) each left points unproven.
- Not done: no placement or clock tree run of this commit.
