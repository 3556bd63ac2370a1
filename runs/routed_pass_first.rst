First routed pass and whole sign-off
====================================

The record First full pass from an empty build ended with a detailed route that would not finish in a working
session. This pass limits the router's passes (``ROUTE_PASSES = 6``, commit fed9077, which gave seven), takes what it
leaves through fill, the final database, GDS and the views, and runs the whole sign-off on it with ``make signoff``.
The layout is known to be dirty; the point is a complete pass whose failures are the next work.

Detailed route with a pass limit
--------------------------------

``make drt`` resumed from the global route database of commit 32dae7d (the stamps of every earlier stage matched),
at 12 threads, with ``ROUTE_PASSES = 6`` and no antenna rounds.

The router's first six passes gave exactly the counts of the earlier, interrupted run (158,587, 91,301, 88,614,
26,000, 15,415, 11,891). The router numbers its passes from zero and runs through the one it is given, so
``ROUTE_PASSES = 6`` gave seven passes, not six; the seventh also matched, at 9,551 violations. The stage took
14,888 s (4 h 08 min, 9.9 GB) and left:

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing     2014      0    321      0    313      0     64
   Short             3906      1   1647      1    856      2    426

   antenna rounds after routing  0
   nets with antenna violations  298
   router violations             9551

Wire length 13.86 m (Metal2 3.15 m, Metal3 4.70 m, Metal4 2.90 m, Metal5 3.10 m), 1,103,362 vias. 98% of the
violations lie between y = 800 and 1,400 um, and 83% in the two windows over the outer pairs (3,095 west, 4,806
east), much as after the sixth pass of the earlier run (97% and 82%).

Fill took seconds. The final stage first stopped on its own check that a SPEF holds an extracted net: the check
read the first 1 MB of the file, and at full size the name map ahead of the first net is 11 MB, so a good SPEF
failed. Commit 7e16aa3 reads up to the first net; the check still fails on a file cut after its name map.

Sign-off trial before detailed routing
--------------------------------------

To find the checks that fail for reasons other than routing, and how long each takes at this size, a copy of the
configuration with its files pointed at a separate build folder was run on the global route database with filler
cells and a GDS (``flow/fill.tcl`` and ``flow/final.tcl`` run there by hand; extraction then stops, as the database has
no detailed routes). This trial is not a sign-off run and its figures are not in the README's table.

- At ``-j 3``: size, structure, placement, grid, macros, crossings and equiv passed; routing, antenna, lvs, power and
  ir failed or stopped on the missing routes, as expected, and every timing check stopped on the missing extraction.
  lvs took about 21 minutes of one core.
- gatesim passed 24 of 24 items and rtl 6 of 6 in a second trial run (``--only gatesim,rtl,drc``), which took 2,712 s
  at ``-j 3`` in all.
- The kit's extra DRC rules ran in six parts; one took 22 minutes of one core and another had not ended after 35,
  when the trial was stopped. The configuration now leaves them out (``extra_rules = false``, commit 6e39c5b), as a
  release run does above 10,000 cells; every run prints that they were not run.
- The main DRC deck found one rule broken, ``NW.b1`` (p-well width of 1.8 um between n-wells of different nets), with
  832 markers: 104 along each side of each SRAM channel, one for each n-well row. A marker runs from
  x = 2,139.405 um to 2,141.04 um beside the strip of ``gen_sram[6]``, whose edge is at 2,139.18 um, so the SRAM's
  n-well ends 0.225 um outside the strip and the nearest cell's n-well starts 0.24 um outside the cell. The channel
  rows began 2.10 to 2.22 um from the strips, which leaves 1.64 um of p-well. Rows that stop 3 um from the strip sides
  (3.06 to 3.18 um on the site grid, checked on a new floorplan) leave at least 2.6 um. That change moves the
  floorplan and so every later stage, so it is not in this pass (see below).
- The project's own scan shift simulation passed on that netlist in 371 s, and the four-state simulation in 147 s;
  the feed points generated from that database equal the committed ones.

Where the outer windows' wiring goes
------------------------------------

The initial global route of the clock tree database was repeated in probes (not flow stages) at two sets of layer
adjustments, and the guides of every net were summed per layer over the windows of the earlier record. The figure is
guide area over window area, a relative measure of demand.

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2 to Metal5)
     - Window
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - 0.15 / 0.15 / 0.05 / 0.05 (the flow's)
     - west, x = 400 to 800 um, y = 800 to 1,400 um
     - 15.92
     - 16.73
     - 8.50
     - 11.90
   * - 
     - middle, x = 1,200 to 1,600 um
     - 14.10
     - 14.10
     - 5.61
     - 6.80
   * - 
     - east, x = 1,950 to 2,350 um
     - 15.86
     - 16.39
     - 9.55
     - 11.78
   * - 0.30 / 0.30 / 0 / 0
     - west
     - 14.59
     - 15.10
     - 10.66
     - 13.55
   * - 
     - middle
     - 12.98
     - 12.70
     - 7.51
     - 8.65
   * - 
     - east
     - 14.45
     - 14.84
     - 11.56
     - 13.62

The windows over the outer pairs, where the router's violations outlast its first passes, carry 28% more guides than
the middle window, most of the difference on Metal4 and Metal5: long wires pass through them, not only the wiring of
the cells inside. Over the whole die the flow's adjustments load Metal2 and Metal3 to 51.5% and 57.3% of their
tracks and Metal4 and Metal5 to 32.7% and 33.8%. At 0.30, 0.30, 0 and 0 the route still ends with no overflow (after
20 passes, against 16), with 15% less demand on Metal2 and Metal3 (391,192 and 552,137 against 460,650 and 647,093),
25% more on Metal4 and Metal5, 1.3% more wire (16.38 m) and 4.6% more vias. In the outer windows Metal2 and Metal3
lose 8 to 10% of their guides.

Whole sign-off
--------------

``make signoff THREADS=8`` on commit 7e16aa3 (its stamps matched the route above, so fill, the final database, GDS
and the views were the stages it ran) then ran the power feed point comparison (unchanged), ``signoff run
signoff/rebun_tas.toml -j 8`` and the project's own checks. The sign-off run took about 44 minutes, rtl last.
Excerpt: runs/excerpts/signoff_routed_first.txt.

Verdict: ``SIGNOFF FAIL rebun_tas (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks,
electrical, record; not applicable: frozen, rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass: bench 16 of 16; coverage 99.82% of lines, 99.48% of branches; mutants 90% of 30 and 95% of 20 (survivors
       5, 6, 28, 110); gatesim 24 of 24 on the synthesised and the final netlist
   * - size, equiv, rtl, structure, crossings
     - pass (equiv and rtl compared with scan_en = 0 and test_mode = 0)
   * - placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals
     - pass: utilization 61.9%, 110,562 placed cells; power 103.0 mW on the workload (clock 54.8 mW); static drop
       0.755 mV (0.06%) on each net from the 1,577 feed points
   * - routing
     - fail, 4 of 16 items: 9,126 checker markers (Metal2 shorts 3,662 and spacing 1,978, Metal3 1,565 and 312,
       Metal4 814 and 302, Metal5 425 and 64, 4 cut shorts) and 2,914 shorts between nets in the trace
   * - antenna
     - fail: 298 nets, up to a ratio of 298 against 200
   * - drc
     - fail, 3 of 11 items, 2,585 markers: NW.b1 832 (the channel rows, as in the trial), M2.b 1,225, M4.b 228,
       M3.b 188, M5.b 74, M2.a 30, M5.e 7, M4.e 1; of the 1,760 metal markers in the deck's reports (a marker on a
       tile line can count twice), 96% lie between y = 800 and 1,400 um and 81% in the two windows of the router's
       violations
   * - lvs
     - fail, 9 of 10 items: 364 shorts, among them VDD to VSS through signal wires of the unfinished route
   * - slack
     - fail, 34 of 39 items: setup -4.771 ns at the slow corner in mode func, 2,682 of 37,479 endpoints, -2,525 ns in
       all, worst from ``config_unit.read_port_select_q[6]`` to ``config_unit.response_data_q[26]``; setup met at the
       typical (+0.645 ns) and fast corners and in mode shift (+13.56 ns at slow); hold -0.029 ns at fast (3
       endpoints) and -0.010 ns at typical (1), worst from ``check.param[284]`` to a scan input of
       ``fetch.express_timer[24]``, in both modes
   * - clocks
     - fail, 14 of 16 items: clock slew 289 ps at the typical corner against 150 ps, at 96 of 17,235 pins; skew at the
       registers 0.439 ns, latency 2.82 ns at slow
   * - electrical
     - fail, 1 of 19 items: 399 pins over their slew limit at slow (worst 4.39 ns against 2.51), 404 over their
       capacitance limit (worst 472 fF against 300), and ``clkbuf_0_time_clk_regs`` drives 16 loads against 8;
       at typical and fast, two SRAM data inputs (``A_DIN[38]`` of ``gen_sram[0]`` and ``[1]``) are over 0.476 and
       0.38 ns
   * - record
     - error: runs/signoff.csv has no row; this run's figures are not recorded, since the layout is not routed clean
       and they will move

The worst setup path runs through an ``sg13g2_nor4_2`` that drives 208 fF (2.15 ns) and an ``sg13g2_nand4_1`` that
drives 248 fF (3.49 ns): the routed wires of the configuration unit's read-back select, in the west window, carry
far more load than the global route estimated. The estimate put the total wire capacitance 19.6% under the nominal
extraction, and the arrival at the 200 worst setup endpoints 10.8% early on average (worst 21.5%); the per-layer fit
below shows where. No timing repair runs after detailed routing in this flow yet; the ECO stage is written but was
not run on this layout.

RC correlation
--------------

``scripts/rc_correlation.tcl`` compared the global-route estimate with OpenRCX on the final database (excerpt:
runs/excerpts/rc_correlation_routed_first.txt). Its first run on this database showed three faults of the script,
mended in commit 7b41e8d: it read the routers' per-layer lengths by routing level rather than by the technology's
layer number (every length read 0), it took 674 endpoints (the 200 worst of each path group) where it claimed 200,
and its fit returned zeros for every layer when one layer (Metal1) carried no wire.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global route (m)
     - Routed (m)
     - Estimate (pF/um)
     - Fitted (pF/um)
     - Estimate (ohm/um)
     - Fitted (ohm/um)
   * - Metal2
     - 4.70
     - 3.15
     - 1.691e-04
     - 1.785e-04
     - 2.535
     - 1.538
   * - Metal3
     - 4.67
     - 4.70
     - 1.828e-04
     - 2.142e-04
     - 1.543
     - 1.247
   * - Metal4
     - 2.47
     - 2.90
     - 1.665e-04
     - 1.993e-04
     - 0.631
     - 0.685
   * - Metal5
     - 3.01
     - 3.10
     - 8.574e-05
     - 2.173e-04
     - 0.684
     - 0.835

The fit regresses each net's extracted capacitance, and each two-pin net's resistance, on its global-route length per
layer, so the vias and the difference between the guides and the routed wires fall into the figures. Total wire
capacitance: estimate 2,318 pF, nominal extraction 2,882 pF, slow corner scale 3,227 pF. The platform's Metal5
capacitance is 2.5 times under the fit. This comes from a route with 9,551 violations, whose detours add wire.

Project checks
--------------

After the sign-off run, ``make signoff`` ran the project's own checks on the final database and netlist; 5 of its 6
steps passed, the sign-off run being the one that failed.

- Floorplan check on build/flow/final.odb: 25 items, 0 failed (channel straps, routing up to Metal5, supply pins on
  TopMetal1 only, nothing on TopMetal2, 20 chains with the longest at 900 flops).
- Scan shift on build/flow/final.v: pass in 332 s; 17,235 scan flops, all on chains; 20 chains (19 of 900 flops on
  ``clk``, one of 135 on ``time_clk``), 2,894 cycles with three shifts and two captures, every shifted and captured
  bit compared.
- Four-state simulation on the final netlist and on the RTL: pass; 34 of 34 control bits unknown before reset, none
  after.

``make signoff`` took 3,459 s in all, from the routed database.

What changes for the next run
-----------------------------

Each change below is justified by a figure above; none of them is in the layout of this record, and each moves every
stage from the one it changes, so the next run starts from an empty build folder or from synthesis.

- Floorplan (commit 7df47e9): channel rows stop 3 um from the strips' sides, for NW.b1.
- Global route (commit 08b4abb): adjustments 0.30, 0.30, 0 and 0 on Metal2 to Metal5, which move 15% of the Metal2
  and Metal3 demand to Metal4 and Metal5 with no overflow in the probe above.
- Parasitics (commit e3ae34e): the fitted per-layer values above in flow/rc.tcl, in place of the platform's, so that
  placement, the tree and global route see the loads that extraction finds.
- Detailed route (commit 679c0b9): ``ROUTE_PASSES`` counts passes (7 gives the seven of this run).

