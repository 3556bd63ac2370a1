Closure run D: registered views, bounded test pins, data slew limit
===================================================================

Run D rebuilds the retimed RTL (record RTL change after freeze: table views and offsets registered a cycle early)
from an empty cache at 8 threads, with three flow changes found from the reports of the rebuilt run C
(commit 1fe3b1f, whose placed and clock tree figures repeated run C's exactly).

Scan enable and test mode
-------------------------

The flow timed ``scan_en`` and ``test_mode`` at the functional period. Neither sign-off mode times them, because
both hold them by case analysis. On run C's placed database 5,953 of the 7,938 failing endpoints started at one of
the two pins, ending at scan flop SCE pins, clock gate SCE pins and reset multiplexers, and repair had built the
scan enable tree of ``sg13g2_buf_1`` chains to meet them (-2.149 ns at ``change_time[153]/SCE``). The flow now bounds
their setup by the shift period less the tester's 2 ns and still repairs their hold. The bound is a flow constraint
(flow/flow_constraints.tcl) and not part of the SDC: in the SDC it failed sign-off's exception check in CI, since it
matched no path in either mode::

   FAIL  exceptions   2 of 3 items passed, 126 s
           fail paths: 1 of 11 exceptions match no path in any mode: set_max_delay at constraints/rebun_tas.sdc:70

Data slew
---------

On the placed database of the retimed RTL the worst paths still held single-strength gates at the ends of long wires,
which Liberty's limits allow::

   Cap     Slew    Delay    Time   Description
   0.128   2.278   2.080   7.248 v _226182_/Y (sg13g2_nand4_1)
   0.106   1.595   1.342   9.823 ^ _226910_/Y (sg13g2_o21ai_1)

4,804 pins were over 1.5 ns and 19,009 over 1.0 ns. The flow now sets a 1.5 ns data slew limit before each
electrical repair. At 1.0 ns the placement stage's repair had not ended after 23 minutes and was stopped. At 1.5 ns
placement repaired 2,218 slews and 442 capacitances with 7,090 buffers and 1,360 resized cells, and the stage took
25 minutes instead of 8.

Clock tree repair
-----------------

The clock tree stage now repairs every failing endpoint, not only the worst. Its three repair rounds (before and after
hold repair, and after the rebuffer chains are removed) took 45 minutes.

Results
-------

Timing at the slow corner with placement estimates scaled as the slow extraction; clock tree figures with the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS / TNS (ns)
     - Clock tree WNS / TNS (ns)
     - Clock tree failing endpoints
     - Area after the tree
   * - C (8b747f3), rebuilt on 1fe3b1f
     - -2.690 / -1,700
     - -4.023 / -1,295
     - about 1,600
     - 3,552,810 um2 (66%)
   * - D without the slew limit (7fce320)
     - -2.664 / -1,439
     - not run
     -
     -
   * - D (3e0817d)
     - -1.294 / -257
     - -1.529 / -148
     - 416
     - 3,575,034 um2 (66%)

Hold after the tree is +0.040 ns (598 hold buffers for 650 endpoints). Clock latency is about 3.07 ns at slow.

After the tree the worst endpoints are the walker's step and list event registers, from its stage 4 select through
the port state multiplexer (``walker.step_q[1]``, -1.529 ns), then the pick's early view, where the offset compare
that decides a window's move steers the selected data (``pick.turn_open``).

Global route
------------

The clock tree database went to global route with the flow's adjustments (0.15, 0.15, 0, 0). Before extra passes the
route of that database (a probe at 3 threads) overflowed by 16,949, against 8,033 on run C's placed database with the
same adjustments. The stage's route then ran all 100 extra passes in 50 minutes and stopped with 290 left, so the
stage wrote grt_congested.odb and no repair ran::

   Metal3          1144249        746889           65.27%             1 /  0 /  3
   Metal4          1174633        479994           40.86%             0 /  1 / 180
   Metal5          1657649        741061           44.71%             2 /  1 / 107
   [WARNING GRT-0115] Global routing finished with congestion.

Every remaining overflowed edge lies between x = 400 and 800 um and below y = 1,200 um, the corner west of the
first SRAM pair and its channel (270 markers, 251 of them below y = 800 um). Run C's initial congestion was around
the keep-out instead. The corner beside the band is placement area since the closure floorplan, and it now holds more
cells: the slew repair put in 7,090 buffers and the clock tree stage's repair more.

Setup on the congested route's wires, read on grt_congested.odb with the slow corner's scale (outside the flow): WNS
-5.802 ns, TNS -4,062 ns, 3,495 failing endpoints, worst ``pick.turn_open[18]``, against -8.048 ns, -4,368 ns and 3,987
in run C3. The move from the clock tree estimate (-1.529 ns) to global route wires is still about 4 ns on the same
paths, far more than the 0.6 ns the kit's notes give for a block of this kind, so either the placement estimate or
the fitted global route parasitics are off on this die. Only an extraction of a routed run can say which.

Open
----

- Global route does not converge at these adjustments: the west corner beside the band needs fewer cells or more
  room (a partial blockage there, or the slew repair's buffers kept out of it).
- Setup on global route wires is -5.8 ns. The remaining families are the pick's early view, where the offset compare
  that decides a window's move steers the selected data, and the walker's stage 4 port state multiplexer. Both can
  take the move decision from registers a cycle early as the views now do.
- The gap between the clock tree estimate and global route wires needs the routed extraction to settle.
