Closure floorplan and grid
==========================

The first routed pass (record First routed pass and whole sign-off) left most of its router violations in the windows
north of the outer SRAM pairs, a supply grid far denser than the IR-drop budget needs, clock slew over its limit at
96 register pins and a read-back multiplexer as the worst path. This record covers the changes to the floorplan, the
grid, the clock gate copies and the global route that followed, each judged on the placed database or by the global
route probe below. No run of this record reached detailed routing.

The probe is the global route stage's own set-up on a placed database (``global_route -congestion_iterations 0
-allow_congestion``, the flow's layer adjustments, TopMetal1 with no capacity) and reads the overflow of the initial
route before any extra pass.

Supply grid
-----------

The grid is derived in the specification (Power grid). Every TopMetal1 strap now repeats at 85.44 um (VDD to VDD)
instead of 34.2 um, the widest pitch at which each channel keeps a VDD and a VSS strap and every strip's ``VDD!``
band lies under a VDD strap, and the Metal5 straps at 241.92 um instead of 60.48 um. The estimate puts the static
drop at about 0.13 mV against the 12 mV that the block keeps of its 36 mV budget. Sign-off measures the drop on the
final layout only, and no run of this record got there.

A first attempt gave the strips straps of their own in the SRAM grid, at 34.2 um, with a sparse core grid. The core
straps were then cut over the strips, the strip straps met no core strap or Metal5 strap, and every SRAM supply shape
was left unconnected (``PSM-0069 Check connectivity failed on VDD``), so the pitch was taken from the band geometry
instead.

The stacks from Metal1 to TopMetal1 went from 26,780 to 12,752 (count of Via1 arrays on the power grid database of run A).
The same placed database (closure run, commit 8b747f3, before clock tree) was probed with both grids:

.. list-table::
   :header-rows: 1

   * - Layer
     - Router resource before adjustment, grid of the first routed pass
     - Same, present grid
     - Gain
   * - Metal2
     - 1,057,280
     - 1,164,856
     - +10.2%
   * - Metal3
     - 1,363,811
     - 1,389,693
     - +1.9%
   * - Metal4
     - 1,067,024
     - 1,174,633
     - +10.1%
   * - Metal5
     - 1,517,577
     - 1,657,649
     - +9.2%
   * - Initial route overflow (probe)
     - 35,462
     - 17,543
     - -51%

Band corners and unit regions
-----------------------------

The specification calls the corners beside the SRAM band ordinary placement area, and the flow now keeps their rows.
Only the 4 um row pieces between neighbouring pairs are removed (624 segments). In the first global placement of this
record the west corner took 4,130 instances, almost all of them unnamed logic, and the east corner 6,757.

The specification put the fetch unit at the west edge by the queue manager pins, while the placer had put it beside
the active table in the east. Three global placements compared the two, at the same flow settings:

.. list-table::
   :header-rows: 1

   * - Run
     - Guide
     - Placed HPWL
     - Placed WNS / TNS (ns)
     - After the clock tree (ns)
     - Global route
   * - A (commit 063c369, registered read-back not yet in)
     - none
     - 13.23 m
     - -1.68 / -643
     - -1.78 / -496
     - stopped after 65 extra passes, still overflowed
   * - B (same commit)
     - fetch unit in a region at the west edge
     - 11.47 m
     - -4.27 / -2,600
     - -4.47 / -1,553
     - 99 overflow after 100 extra passes
   * - C, first try (commit f87643d, read-back registered)
     - fetch unit in a region at the west edge
     - 12.32 m
     - -3.04 / -4,463
     - not run
     - not run

With the fetch unit held west the active table followed it, away from pick and the grant pins, and the paths from
the active table to pick became the worst. The flow therefore guides no unit. The region for the configuration unit
in the north-west was also tried and stopped global placement in its timing-driven buffering (``RSZ-2008 buffering
pin _253164_/Y: wire step options empty``, on the reset net of the active table). The legalizer crashed on an
inclusive region (segmentation fault in ``dpl::PlacementDRC::checkPadding``). Both are tool faults met on the way and
no longer in the flow's path.

Global route over the SRAM strips
---------------------------------

The cause of the zero-capacity edges inside every strip and its fix are in the record Global route capacity over the
SRAM strips. Runs A and B ran without it, and every global route from run C on has it.

Clock gate copies
-----------------

After the clock tree of run A, 59 register clock pins had a slew over 0.23 ns at the slow corner (the equivalent of
the 150 ps sign-off limit at typical), worst 0.387 ns at ``config_unit.increment_q[10]``. All but one of them were
behind the clock buffer of a gate copy whose eight registers spread over up to 900 um. Copies are now also split by span:

.. list-table::
   :header-rows: 1

   * - Span limit
     - Gate copies
     - Clock pins over 0.23 ns after the tree (placement estimate)
   * - none (run A)
     - 1,408 added to 330 gates
     - 59, worst 0.387 ns
   * - 100 um (run C, first try)
     - 5,465 added to 340 gates
     - not run
   * - 200 um (run C)
     - 2,638 added to 340 gates
     - 4, worst 0.323 ns at ``active_table.write_open[23]``

The fanout limit now also binds the tree's top levels. One net over eight loads (the time_clk root of the first
routed pass had 16) was split in run C.

Run C
-----

Run C (commit 8b747f3, 7 threads) has the registered read-back, the grid and corners above, no unit guide, gate copies
within 200 um, and estimates at each corner scaled as that corner's extraction (slow 1.12, fast 0.88).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - placement
     - -2.690
     - -1,700
     - ``active_table.view_select[0]`` to the walker's list event register, 10.4 ns arrival
   * - clock tree
     - -4.023
     - -1,295
     - ``active_table.turn_select[2]`` to ``pick.view_pending[0]``, a chain of four ``sg13g2_a221oi_1`` at 0.7 to
       1.45 ns each

Its global route still overflowed after 62 extra passes (86 minutes) and was stopped. 70% of the overflow of its
initial route lay in the 800 um square around the keep-out and west of it, where the configuration unit and check
stand (overflow by 400 um tile, probe on the placed database):

.. code-block:: text

   y\x       0    400    800   1200   1600   2000   2400   2800
   1600      0      0      0      0      0      0      0      0
   1200      0    674   3037     10      3     17      0      0
    800    740   3747   5977      6      0      0      0      0
    400     51    865    962    264    316    236     35      0
      0      0     69     21    171    167    171      4      0

Three changes were tried on that placement. Extra padding for the configuration unit's cells in global placement
changed nothing (17,644, the placement came out the same, since global placement does not read per-instance padding).
Lower layer adjustments on the same placement:

.. list-table::
   :header-rows: 1

   * - Adjustments Metal2 / Metal3 / Metal4 / Metal5
     - Initial route overflow
     - Worst horizontal tile
   * - 0.30 / 0.30 / 0 / 0 (flow)
     - 17,543
     - 24
   * - 0.30 / 0.15 / 0 / 0
     - 9,374
     - 22
   * - 0.15 / 0.15 / 0 / 0
     - 8,033
     - 20

Sign-off DRC on the placed layout
---------------------------------

The channel rows now stop 3 um from the strips (commit 7df47e9), where 2.10 to 2.22 um had given 832 NW.b1 markers.
Before any routed run, the placed database of run C was filled with the flow's filler cells and written to GDS as the
final stage writes it, and sign-off's DRC ran on it alone with a trial configuration that names those files
(``signoff run ... --only drc``, 4 jobs):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 707 s
         gds/wires    0 shapes of the database are missing from the GDS
         deck         ran 590 KLayout rules
         drc_violations 0

So the cells, the channel rows, the fillers and the new supply grid (straps, stacks and the single cuts over the
strips) are clean against the main deck. The layout has no signal wires, the SRAMs are black boxes to the check, and
the kit's extra rules and density were not run.

Two more global routes of run C's clock tree database ran with lower adjustments (4 threads each). With 0.15,
0.15, 0 and 0 (run C3) the initial route ended with no overflow after 30 extra passes (14 minutes 54 seconds), with
20.83 m of wire; with 0.30, 0.15, 0 and 0 (run C2) it still overflowed after 34. The flow now uses 0.15, 0.15, 0
and 0. At those adjustments an earlier, more congested design left most of its detailed routing violations as shorts
on Metal2 and Metal3 (commit 32dae7d), so the first detailed route at them must be watched for that.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          938098        547761           58.39%             0 /  0 /  0
   Metal3         1144249        710512           62.09%             0 /  0 /  0
   Metal4         1174633        471977           40.18%             0 /  0 /  0
   Metal5         1657649        704835           42.52%             0 /  0 /  0

With the global route's wires and the slow corner's scale, setup repair in run C3 began at -8.048 ns, TNS -4,368 ns
and 3,987 failing endpoints, worst again ``pick.view_pending[0]`` (-4.023 ns after the clock tree on placement
estimates). Repairing every failing endpoint took 1,400 passes and left -6.039 ns, TNS -3,685 ns and 3,863 failing
endpoints, with 309 cells sized up, 132 buffers added and 86 pin swaps:

.. code-block:: text

   [INFO RSZ-0099] Repairing 3987 out of 3987 (100.00%) violating endpoints...
      0* | ... |   -8.048 |    -4367.9 |    -3421.7 |   3987 | pick.view_pending\[0\]$_DFF_PN0_/D
   final | ... |   -6.039 |    -3684.6 |    -2944.4 |   3863 | pick.view_pending\[0\]$_DFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

After that repair and the hold repair (376 endpoints at either corner), the incremental global route that follows
stopped run C3's stage, so no global route database was written:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The whole route before the repairs had ended with no overflow, so the cells that repair put in, and the detailed
placement that made room for them, pushed a few edges over. The stage now lets its incremental routes pass through
congestion and routes the repaired netlist whole again, holding that route to no overflow (flow/grt.tcl, repaired
route). That version has not run yet.

Repair cannot close a gap of this size. It is the paths themselves: a select that fans out across a unit of
0.4 mm2 before a ten-way and-or, and the compares behind it, in one cycle.

A guide for the configuration unit to the north-west, away from the keep-out's rows, stopped timing-driven global
placement twice with ``RSZ-2008`` on the reset net of the active table, once with its driver's reset nets held
untouched, so it could not be judged.

Open
----

- No run of this record reached detailed routing, so the margin table and every routed figure are not measured.
- The congestion around the keep-out is mostly horizontal (4,739 of the 5,003 overflowed edges in the 800 um square
  around it). Among the named nets on those edges, the configuration unit's own nets and the ``admin_list`` buses
  are about equal (17,489 and 17,295 mentions). The administrative and operating lists of all ten ports, 1,120 bits
  each, leave the configuration unit for the walker, the swap check and the gate cycle units, which each select one
  port at a time, and they cross the keep-out's rows, where Metal5 is the only horizontal layer. Lower adjustments
  let the route end without overflow, but the demand there stays the highest of the die.
- Setup at global route is 8 ns short before repair, and 4 ns after the clock tree, on the paths from the active
  table to pick. The one-hot turn select fans out over the active table's ten ports of entries in the east half, so
  the select itself takes 2 ns of buffering before the and-or chain. After the clock tree these paths ran through
  weak cells that the repair at the clock tree stage, which follows the worst endpoint only, did not size.
- A change that registers pick's turn terms a cycle early was tried on the RTL (bench, coverage, mutants and a
  k-induction proof of equality passed). On the unplaced netlist it moved the worst ``view_pending`` path only from
  7.28 to 7.14 ns, because the fanout of the one-hot turn select into the active table's turn view stays in the path,
  and it added grant terms that can never act (coverage 99.59% and 98.81%). It was not taken. The turn select's
  fanout is the next cause to work on.
- The IR drop, clock skew and every routed figure wait for a routed run.
