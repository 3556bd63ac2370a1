RTL change after freeze: configuration write strobes and read index copies
==========================================================================

The reason is setup on the repaired global route of closure run I (slow corner, global-route parasitics, record
Closure runs H to K). Two families of the configuration unit were among the failing ones:

.. list-table::
   :header-rows: 1

   * - Family
     - Path
     - Worst (ns)
     - Failing endpoints
   * - commit strobes
     - ``config_unit.status_q`` through ``commit_ok``, the register write and each port's compare into about 15 clock
       gate enables per port, ten ports across the configuration area
     - -0.887
     - 106
   * - read-back index
     - ``config_unit.read_index_q`` steering the 25-way word multiplexer of every port into
       ``config_unit.port_readback[*].word_q``
     - -1.759
     - 40

Changes
-------

Both are exact retimings for functional use (test mode low).

- Write strobes (commit c8f0b0a): the judgement is a combinational ``judged_status`` that ``status_q`` loads as before.
  The judgement state is the only way into the commit state, so ten per-port write strobes and one global strobe load
  in the judgement cycle from the judgement, the write flag and the port or global compare. In the commit cycle each
  port's clock gate enables decode registers only.
- Read index copies (commit bb48ebf): the next read index is combinational, and ``read_index_q`` and one 5-bit copy per
  port load it. Each port's first read stage is steered by its own copy. Synthesis merges equal flip-flops, so each
  copy and ``read_index_q`` carry a keep attribute on their ``always_ff``. The synthesized netlist holds the 55
  flip-flops (5 of ``config_unit.read_index_q`` and 5 of ``port_readback[p].index_q`` for each port).

The specification's Timing budget describes both (commit ee53fc4).

Checks
------

On commit 2185356 (both changes on the tree of the record RTL change after freeze: split turn view and pick cycle):

- ``signoff run --only lock,design,bench``: 16 of 16 items.
- ``signoff run --only lock,design,bench,coverage,mutants``: coverage 99.84% of lines (1,843 of 1,846) and 99.51% of
  branches (614 of 617), mutants 27 of 30 and 19 of 20. Survivors 4, 6 and 25 of the full draw are those of the
  earlier record. Survivor 110 of the control draw is new: ``rtl/tas_gate_cycle.sv:326``, the ``if (wrap_q)`` case
  stuck at 0 in the logic of ``gen_port[1].gate_cycle.boundary_ready``. A wrap with a decision moves the unit to its
  take state, which never reads ``boundary_ready`` and clears it. The proof ``gate_cycle_boundary`` shows that the
  changed unit equals the original, and its control, which also takes that branch's request, fails.
- ``make proofs``: PROOFS PASS, 15 results as expected.
- Equivalence of the configuration unit before and after, run outside the repository (yosys ``clk2fflogic`` with the
  clock gate cell's latch model, ``equiv_make``, ``equiv_add`` tying each index copy to ``read_index_q``,
  ``equiv_simple`` and ``equiv_induct -seq 2``), same free inputs, test mode held low: 6,876 points proved, none left,
  induction closed at step 1. The base case holds from any state after one reset step with the clock low (the clock
  gates' latches have no reset). Broken copies (strobe taken from ``status_q``, a copy loaded from ``read_index_q``, a
  copy reset to one) each failed. In test mode the two differ, because the command registers reload at every edge
  there, and the strobes rely on test mode being low.

.. list-table:: Synthesis (the flow's script) and unplaced timing (slow corner, ideal clocks)
   :header-rows: 1

   * - Netlist
     - Flip-flops
     - Cells
     - Area (um2)
     - Unplaced slack below 0 / 0 to 0.5 ns (endpoints)
   * - before (8c726f7)
     - 18,281
     - 162,127
     - 3,482,792
     - 0 / 3
   * - after (2185356)
     - 18,342
     - 163,127
     - 3,480,624
     - 2 / 6

The two endpoints below zero after the change are in the time synchronizer (``time_sync.addend_q[79]`` at -0.494 ns and
``[87]`` at -0.209 ns), which the change does not touch. The same path had 0.09 ns before it and fails after the clock
tree in every recent run, so it varies with mapping. The configuration unit grew from 13,555 to 14,418 cells.

Not done
--------

- No placement or global route of these commits is recorded here, so the two families' routed figures are not
  measured yet (closure run K, in progress).
- ``config_unit.oper_list`` into the gate cycle units' start and bound registers (-1.489 ns after run J's tree) was
  read and left alone: the ``oper_cycle != 0`` compare lies inside each gate cycle unit, and an exact retiming needs a
  flag loaded beside the list and a new port.
