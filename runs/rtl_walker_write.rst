RTL change after freeze: walker write and swap check need
=========================================================

The RTL was frozen at commit a305d95. This change has its reason in the timing report of the clock tree stage (record
Clock tree with copied clock gates, commit 69b1023):

::

   Startpoint: active_table.view_select[0]$_DFF_PN0_
   Endpoint: active_table.gen_port[8].gen_entry[0].staged_gate.gate_cell
             (rising clock gating-check end-point clocked by clk)
      3.07 ^ active_table.view_select[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
     12.19   data arrival time
     -2.00   slack (VIOLATED)

and in the placement report of run C in the record SRAM band (commit aa27395), -1.47 ns from
``config_unit.oper_list[643]`` to ``swap_check.subtrahend_q[10]``.

Changes
-------

- Walker: the placement decision ends in a register. Valid, port, entry and tag are reset, the window's open, close,
  stream and priority are not. The active table takes the staged write one cycle later, and the walker's list
  position and last open offset load from registered copies in the same cycle. ``view_select`` also ran through the
  close compare into the walker's own position gates, which the report's five paths did not show. A window of the
  ending cycle that meets the wrap in the decision cycle is now dropped by the walker, and one that meets it in the
  write cycle by the table, as before.
- Swap check: ``oper_list[643]`` is a cycle time bit that feeds the port's ``enabled`` zero test and its need. The
  port's need is now selected a cycle ahead of its slot into a register, like the other operands. The divide request
  stays in the slot cycle, because the offset follows a newly loaded start one cycle late.
- The specification's swap decision lead and timing budget describe both. The interface note is unchanged.

Depth
-----

Unplaced estimate: Yosys ``read_slang`` and ``synth -flatten`` with ABC at 8,333 ps on the slow Liberty, then ``sta``
with ideal clocks, no wires, 0.25 ns uncertainty and 5% derate. The figures only compare the two RTL versions.

.. list-table::
   :header-rows: 1

   * - Path
     - before
     - after
   * - Worst path to a ``staged_gate`` enable
     - from ``view_select``, 6.55 ns, 20 levels
     - from gate cycle state, 4.21 ns, 7 levels
   * - Worst path to a walker position gate enable
     - from ``view_select``, 6.61 ns, 19 levels
     - 4.76 ns, 10 levels
   * - Worst path to ``swap_check.subtrahend_q``
     - from ``oper_list``, 5.61 ns, 22 levels
     - from ``slot_select`` through the divide request, 4.89 ns, 14 levels

The longest path from ``view_select`` now ends at plain registers (6.37 ns, 21 levels). The change adds about 98
flip-flops and 464 cells.

Checks
------

::

   signoff run signoff/rebun_tas.toml --only lock,design,bench -j 4
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 69 s
   signoff run signoff/rebun_tas.toml --only mutants -j 4
   PASS  mutants      2 of 2 items passed, 847 s      (all 26 of 30, control 16 of 20)
   signoff run signoff/rebun_tas.toml --only coverage -j 4
   PASS  coverage     3 of 3 items passed, 70 s       (lines 99.819%, branches 99.476%)

Lint (``verilator --lint-only -Wall``) gives the same warnings as before the change, and Yosys elaboration none.

Behaviour
---------

- A window reaches its entry one cycle later, up to three cycles after its placement check instead of two. The
  interface note gives no figure for this.
- A window placed in the last two cycles before a wrap is dropped at the wrap while still staged, instead of sitting
  in its entry for one cycle. Such a window has at most 24 ns left, less than ``LEAD`` (64 ns), so it could not be
  granted either way.
- A swap check need that appears in the cycle before the port's slot waits one turn. The swap decision lead grows
  by about one cycle.

A side-by-side simulation of the old and new walker and active table (random lists and wraps, 30 seeds of 200,000
cycles, not part of the repository) gave identical SRAM read addresses and list events every cycle and 1,040,289
identical window loads within one cycle. The only differences were 1,130 windows with 24 ns or less left. With the new
drop term removed, the 16 seeds that reach the drop case failed, so the comparison can fail.

Placement
---------

The flow ran through placement with this RTL (commit dc372db) in a separate build folder at 6 threads, so its figures
differ slightly from a run at the front end's pinned 8 threads. The outline is unchanged (52.1% estimate, same core).

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of a305d95 (run C, 8 threads)
     - RTL of 410c104 (6 threads)
   * - Placed setup WNS / TNS (ns)
     - -1.474 / -415.0
     - -1.325 / -297.1
   * - Hold WNS before repair (ns)
     - -0.329
     - -0.242
   * - Flip-flops
     - 17,137
     - 17,235
   * - Design area
     - 3,153,206 um2 (59%)
     - 3,169,536 um2 (59%)

The worst placed path is now inside the swap check, from ``slot_select[7]`` through the operand selection to
``addend_q[18]`` (8.74 ns, two ``sg13g2_nand4_1`` of 1.49 and 1.27 ns on long nets). The clock tree stage, where the
staging gates were worst, has not run with this RTL.

Weaknesses
----------

- The bench never placed a window of the ending cycle in the wrap cycle: with the new drop term removed, all twelve
  runs still passed. The time jump run now uses a list whose last 24 ns windows are placed within a few cycles of the
  wrap. A probe copy of the RTL counted, in that run, 6 window writes decided one cycle before
  the wrap and 3 window words of the ending cycle decided in the wrap cycle; the original twelve runs had none.

  - The active table's term (``!(wrap[p] && (write_tag == tag[p]))``) is now tested: with it removed from a copy of the
    RTL, the time jump run fails with 23 failures, the first ``port 2: window 2 of gate cycle 1 was never granted``.
  - The walker's term (``!(port_wrap && !port_next)``) still cannot be made to fail. In the probe, all 3 window words
    decided in the wrap cycle were skipped as passed before the term is reached: in a running port's wrap cycle the
    offset register already holds at least the cycle time. The term therefore looks redundant. This contradicts the
    side-by-side comparison above, in which removing it failed 16 seeds; that comparison is not in the repository and
    was not rerun, so the contradiction stands open.
- Mutant 0 of the draw (``slot_select`` stuck at 1 in ``swap_check.slot_add_cycle``) survived. It changes a divide
  for a port that is not running only where the base time lies exactly one cycle after the restart time. The time
  jump run now ends with a phase that swaps each port to such a base and steps the time source through every
  nanosecond of its 8 ns sample grid; mutant 0 then fails with ``offer after a restart one cycle (18176 ns) before its
  base time``. The phase relies on the restart time falling within the ports' 72 ns range of bases, so a change to the
  time synchronizer's latency could make it pass without testing anything.
- Clock tree timing with this RTL: see the runs table.
