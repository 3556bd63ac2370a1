First full pass from an empty build
===================================

The build folder of the earlier runs was lost with its machine, so ``make signoff`` was started on commit 32dae7d
from an empty build folder. This record covers how far that run got, what it reproduced, and a second build of the
proposed RTL timing changes (branch ``timing-after-cts``) beside it.

Reproduced stages
-----------------

Every stage up to global route gave the same figures as the records Placement after the timing pass, Global route to
the end and RTL change after freeze. Under ``make signoff`` the clock tree and global route stages ran at 12 threads,
not at the 6 that the back end pins, because make passed the detailed route target's thread count on to its
prerequisites. Their figures were the same as at 6 threads. Commit 1c61c8b makes that thread count private to
detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - This run
     - Earlier run
     - Run time here
   * - place (8 threads)
     - WNS / TNS
     - -1.325 / -297.102 ns
     - -1.325 / -297.102 ns
     - 578 s
   * - cts (12 threads)
     - WNS / TNS / hold
     - -1.990 / -342.557 / +0.031 ns
     - -1.990 / -342.6 / +0.031 ns
     - 1,639 s (2,753 s at 6)
   * - cts
     - cells, area
     - 108,768, 3,314,474 um2
     - 3,314,474 um2
     -
   * - grt (12 threads)
     - overflow, passes
     - 0 after 15
     - 0 after 15
     - 2,031 s (2,983 s at 6)
   * - grt
     - WNS / TNS / hold
     - -1.364 / -175.563 / +0.005 ns
     - -1.364 / -175.6 / +0.005 ns
     -
   * - grt
     - cells, area
     - 110,570, 3,332,371 um2
     - 110,570, 3,332,371 um2
     -

Synthesis took 86 s, floorplan, scan and power grid 22 s together, and global placement 479 s.

Detailed route
--------------

``make drt`` started on that global route at 12 threads. The router's first pass gave exactly the count of the earlier,
interrupted attempt, most of it shorts and spacing on Metal2 and Metal3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 158587.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  21255      0   1083      0   1784      0   2281
   Recheck            103      0  10839      0   8184      0   4823      0   3292
   Short                0     94  59380    293  29053     67   4001    204  11608

Wire length after that pass: Metal2 3.46 m, Metal3 4.78 m, Metal4 2.62 m, Metal5 3.03 m; 1,032,661 vias.

The passes that followed:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 1
     - 158,587
     - 45
   * - 2
     - 91,301
     - 44
   * - 3
     - 88,614
     - 42
   * - 4
     - 26,000
     - 41
   * - 5
     - 15,415
     - 26
   * - 6
     - 11,891
     - 20
   * - 7
     - 9,551
     - 22

The run was stopped after the seventh pass, four hours in: the last passes removed about 2,000 violations each in
20 minutes, so no routed database, GDS or whole sign-off run came of it.
The report after the sixth pass (``drt_violations.rpt-5.rpt``) places 97% of the 11,891 violations between y = 800
and 1,400 um, just north of the SRAM band, whose top edge is near y = 790 um. 82% lie in two 400 um wide windows over
the outer pairs: x = 400 to 800 um (4,056 violations), where the configuration unit and the administrative list
registers sit, and x = 1,950 to 2,350 um (5,744), where the active table and the fetch unit sit. Cells fill 64% and
74% of those windows, and 68% of the window over the middle pairs, which has few violations. The cause there is
the wiring that meets in those windows, where the pairs' buses leave their channels, more than the cell density.

Proposed RTL timing changes, second build
-----------------------------------------

The proposed RTL changes after the clock tree (branch ``timing-after-cts``, commits d2742f4 and 29465d6, not on main)
were built beside the main run in a separate build folder at 4 threads, with the outline held at the frozen 501 rows
by 5,918 sites.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main RTL (410c104)
     - Proposed RTL
   * - place WNS / TNS
     - -1.325 / -297.1 ns
     - -0.917 / -39.6 ns
   * - cts WNS / TNS / hold
     - -1.990 / -342.6 / +0.031 ns
     - -1.475 / -63.3 / +0.043 ns
   * - cells after the clock tree
     - 108,768
     - 109,810
   * - global route demand, Metal2 to Metal5
     - 51.4 / 57.3 / 32.8 / 33.7%
     - 55.3 / 61.7 / 42.9 / 42.8%
   * - global route wire length
     - 16.16 m
     - 18.75 m
   * - global route result
     - 0 overflow after 15 passes, 293 s
     - 22 overflow after 95 passes, 2 h 02 min; stage stopped
   * - mutants (all / control)
     - 27 of 30 / 19 of 20 (CI at 99b95bb)
     - 27 of 30 / 17 of 20
   * - bench, coverage
     - pass, 99.82 / 99.48%
     - pass (3 uncovered lines)

After the clock tree the proposed RTL's worst path runs from ``time_sync.high_q[0]`` to ``time_sync.slower_q``
through an ``sg13g2_o21ai_1`` that takes 1.70 ns. Among the five worst paths, the others end at ``time_sync.faster_q``,
``time_sync.addend_q`` and the configuration unit's read-back data. The global route stopped on its own overflow check:

.. code-block:: text

   Metal3         1129874        697552           61.74%             1 /  0 /  5
   Metal4         1032185        443093           42.93%             0 /  1 /  7
   Metal5         1225581        524484           42.79%             1 /  0 / 10
   Error: grt.tcl, 43 global route ends with an overflow of 22

Fourteen of the 22 overflowed edges have a capacity of 0, and thirteen of them lie in one column at x = 2,088 to
2,102 um, inside the SRAM strip of ``gen_sram[6]`` about 45 um from its pin edge, the same kind of edge as in the
record Global route to the end. The wire length grows by 16%, mostly on Metal4 and Metal5. The proposal carries each
port's offset a cycle ahead to the walker, the swap check and the pick unit, and the walker registers the table view
with both the entry and the staged closes. The proposal is not merged. Its setup gain is real, but at this outline it
does not route, and the next version must keep the new buses local.

Zero-capacity edges over the SRAMs
----------------------------------

The zero-capacity edges that stop the global route from ending at higher adjustments were looked at again on the
clock tree database, with ``global_route -congestion_iterations 3 -allow_congestion`` at adjustments of 0.30, 0.30,
0.15 and 0.15 (probe, not a flow stage). About 555 of the reported edges have a capacity of 0. They form one column
in each SRAM strip, 32 to 51 um inside its pin edge (x = 554, 756, 1,065, 1,267, 1,577, 1,778, 2,088 and 2,297 um),
over the strip's whole height. The supply grid puts a via stack from the SRAM's Metal4 pins to TopMetal1 every
11.24 um along two columns beside the one at x = 2,088 um, with Metal5 pads of 2.2 by 1.26 um, so the earlier
record's reading that no supply shape lies there was wrong. A copy with every supply shape and via on Metal4 and
Metal5 below y = 800 um removed still gave 565 such edges, in the same columns, so the supply grid is not their
cause. The SRAM's obstruction covers Metal1 whole and Metal2 to Metal4 in detail, and has no Metal5 shape. The
cause is open.

Bench against the proposal's faults
-----------------------------------

Two damaged copies of the proposed RTL had passed all twelve bench runs: a walker that decides on a table view one
cycle old (the active table giving its entries' present state in place of the next edge's), and ``>`` for ``>=`` in
the pick unit's close hold compare of the pick cycle. Commit 99b95bb adds two phases.

- The abutting run ends with a chain of host, staged and third windows on every port. The third window opens 95 ns
  after the host closes, and a walker with a stale view finds the offset 91 to 100 ns past that close in one phase
  of ten, so it places the window late. The stale copy fails with ``port 0 STATUS after windows that wait for a
  staged place: reads 00000004, expected 00000000`` on all ten ports.
- The preempt run ends with one shared list in which HOLD_DELAY 64 + p puts the ten ports' hold points on consecutive
  nanoseconds, so the offset meets some port's hold point exactly in every hold window. It fails when the MAC ignores
  the hold (``+fault=hold``: ``port 0: 0 of 6 frames preempted at a hold point``).

The ``>`` copy still passes, and cannot fail any bench. The close hold term of the pick cycle is used only where it is
ANDed with the preemptable ready, and it contains the inverse of that ready, so it never changes an offer; a Yosys
equivalence run (``equiv_make``, ``equiv_simple``, ``equiv_induct``) on the proposal's pick unit against the damaged
one proved all 3,022 points equal, while the same script left 10 points unproven for a control change. Main's RTL has
the same redundant term. A ``>`` in the per-port close hold that drives ``gnt_hold`` also passes: the specification
gives no cycle-exact delay from the offset to ``gnt_hold``, and the bench knows the core time only within its stated
error, so a hold point moved by 1 ns is not visible at the ports. The staged chain catches the stale view only where
a close falls late enough in the walker's turn, which happened one to three times per port in this run.

CI at commit 99b95bb (clean clone, empty HOME, 1,693 s on a loaded machine): 4 passed, 0 failed. Bench 16 of 16
items, coverage 99.82% of lines and 99.48% of branches, mutants 27 of 30 and 19 of 20 (mutant 96 is now caught;
5, 6, 28 and 110 survive), ``signoff --early`` on the placed database and the floorplan check 25 of 25.

Where the routing demand comes from
-----------------------------------

The router's first passes leave most of their violations on Metal2 and Metal3, and the second and third passes
removed few of them. Two readings of the global route database (probes, not flow stages) say where the demand
comes from.

- Wire length. The half-perimeter length of the 110,000 signal nets adds up to 12.5 m. Nets longer than 200 um are
  18,394 of them and carry 8.7 m, 70% of the total; 23,360 nets are driven by placement's repair buffers, which
  mark long wires. Traced back through buffers to the first driver that is not a buffer, the flattened logic carries
  5.2 m, the active table 1.25 m, the SRAM read data 1.03 m, the configuration unit 0.98 m and the administrative
  list registers 0.49 m.
- Supply stacks. The grid joins every Metal1 rail to the TopMetal1 straps (34.2 um pitch) with a stacked via
  (26,780 of them, each 2.2 by 0.44 um with five cuts), so each stack puts a pad on Metal2, Metal3, Metal4 and
  Metal5. Along each strap the vertical tracks of Metal2 and Metal4 are broken every 7.56 um, and on Metal3 the
  tracks over the rails are broken every 34.2 um.
- Cell density. Over 40 um tiles the cells fill a median of 62% of the area, and the signal pin density has a
  median of 0.11 and a maximum of 0.20 pins per um2.

What to change first is not settled. The violations that outlast the first passes lie in the two windows over the
outer pairs, so the first candidates are local: room for the wiring where the pairs' buses meet the configuration
unit and the active table, and the bus locality of those units. The supply stacks point at the grid: the flow
platform's stock grid for this kit puts its TopMetal1 straps 75.6 um apart, which would halve the stacks, but our
pitch also places a strap pair in every SRAM channel and supply band, and the IR-drop limit has not been measured.
Rebuilt at 75.6 um on a copy of the clock tree database (probe), the grid stopped with ``[ERROR PDN-0179] Unable to
repair all channels`` at a Metal1 channel at (1,427.52, 789.80) above the band, so that pitch needs the channel straps
placed on their own. Each change needs a new run from the stage it changes, judged at global route and on the
router's first passes before a full detailed route.
