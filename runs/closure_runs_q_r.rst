Closure runs Q and R: the present netlist through placement, and the west corner beside the band
================================================================================================

The build cache of the earlier runs was lost between sessions, so every figure here comes from a new build. Run Q is
commit a28bc66 (the RTL before the six scheduler mends, runs/rtl_scheduler_mends.rst) through placement at 6
threads. Runs R, R2 and R3 carry the mends: R and R3 on the present floorplan, R2 with the west corner beside the SRAM
band closed to placement. Global route probes ran the flow's route settings (layer adjustments 0.65, 0.5, 0.15, 0.15,
TopMetal1 with no capacity, 100 extra passes) on a copy of a database, by a scratch script outside the repository.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS / TNS (ns)
     - Failing endpoints
     - Legalised wire (um)
     - Design area
   * - Q
     - a28bc66
     - -0.991 / -1,161
     - 2,592
     - 12,605,319
     - 3,422,100 um2 (64%)
   * - R
     - acee04c
     - -3.652 / -8,251
     - 8,717
     - 12,971,427
     - 3,511,721 um2 (65%)
   * - R2 (west corner closed)
     - 0c449a1 (acee04c with the corner's rows cut)
     - -2.975 / -9,477
     - not grouped
     - 12,321,268
     - 3,497,860 um2 (65%)
   * - R3
     - 9941212
     - -2.899 / -14,226
     - 17,899
     - 14,027,426
     - 3,581,684 um2 (67%)

Placement repair works on the worst endpoint, so a path that it cannot mend leaves every other path at its unrepaired
slack. In run Q the worst families end at -0.9 ns (the turn's lead from the turn port, the hold reach, the time valid
bit into the gate cycle starts). In run R the mended pick's long frame count ran the lookahead port's select, two
compares and a subtraction into ``turn_counted``, -18.3 ns before repair and -3.652 ns after it on 69 endpoints:

::

    Startpoint: active_table.turn_port[0]$_DFF_PN0_
    Endpoint: pick.turn_counted[49]$_DFF_PN0_
              -3.65   slack (VIOLATED)

Commit d97e613 forms that count for every port from its own registers, so the lookahead port only selects it
(exact, proved outside the repository). Run R3 carries it, and its worst families are now the mended gate cycle's
first start (``divide_delta`` and the gate cycle state into ``result_start``, -2.76 ns), the table offset into the
pick's fresh entry (-2.90 ns, one endpoint), the check's parameters into ``turn_counted`` (-2.72 ns, 54 endpoints),
and the staged close into the view slack. Families that ended at -0.9 ns in run Q stay at about -2.6 ns behind them,
for example the time valid bit into the gate cycle starts (-2.641 ns, 247 endpoints), since repair did not reach them.
Run R3's wire is 8% longer than run R's for a change of a few hundred cells, which was not looked into.

Global route over the band
--------------------------

Run Q's placed database: 518 overflow after 82 extra passes (Metal3 9, Metal4 300, Metal5 209), 18,558,921 um of wire.
Of the overflow, 480 lies at x 400 to 1,000 um and y 0 to 1,000 um, over and north of the first two strips. Tiles
north of those strips (x 465 to 860 um, y 806 to 980 um) hold Metal3 at 98 to 99%, Metal5 at 85 to 96%, Metal2 at
92 to 96% and Metal4 at 71 to 90% of their tracks. The west corner beside the band held 170,470 um2 of cells there,
among them the check (32,216 um2), the configuration unit (32,086 um2), the calendar (16,056 um2) and the walker
(12,708 um2), whose wires to the rest of the block cross the rows north of the first strips or the strips themselves.

Run R2 keeps rows in that corner only in the west channel of the first strip. On the globally placed databases the
route needed 13,691,203 um against 14,325,516 um for run R (both without overflow), and the legalised wire after
placement is 5% shorter. The placed databases of the same netlist give:

.. list-table::
   :header-rows: 1

   * - Placed database
     - Overflow
     - Extra passes
     - Wire (um)
     - Overflow at x < 1,000 um, y < 1,000 um
   * - R, west corner open
     - 1,131 (Metal2 35, Metal3 48, Metal4 548, Metal5 500)
     - 88, stopped by the router (GRT-0230)
     - 19,488,808
     - 937
   * - R2, west corner closed
     - 119 (Metal2 1, Metal3 11, Metal4 24, Metal5 83)
     - stopped by the router (GRT-0230)
     - 18,584,582
     - 10 on one vertical edge at x 1,000 um; the rest lies north-west, over the configuration unit (x 400 to 800
       um, y 1,000 to 1,800 um), mostly on Metal5

The floorplan now closes the west corner (commit 9339ec8). Run R2's placement timing is no guide, as it carries the
long frame count family of run R.

Run S
-----

Run S is the landing tree (commit bccee2b: the mends, the per-port long frame count, the take fix and the closed west
corner) through placement at 4 threads: -2.925 ns, TNS -11,060 ns on 15,274 endpoints, legalised wire 13,011,592 um,
design area 3,545,512 um2 (66%), hold -0.244 ns with ideal clocks. Its worst families:

.. list-table::
   :header-rows: 1

   * - Family
     - Endpoints, worst (ns)
   * - ``pick.port_offset`` to the grant registers (``express_q``, ``gnt_stream``, ``offer_*``)
     - 111, -2.925
   * - ``check.param`` to ``pick.turn_counted``
     - 69, -2.913
   * - ``walker.word`` to ``active_table.write_valid``
     - 1, -2.852
   * - ``start_divider.busy`` to ``swap_check.subtrahend_q``
     - 62, -2.819
   * - ``fetch.take_express`` and ``config_unit.core_time`` to ``pick.point_reached``
     - 7, -2.796

The pick cycle from the port offset into the grant registers, which ended at -0.9 ns before the mends, is worst again,
and the check's parameters reach the turn's counted time through the long frame count.

Run S clock tree and global route
--------------------------------

The clock tree and global route stages ran on run S's placed database (``make cts grt``, 6 threads, commit 1db957b,
the same RTL and flow as bccee2b). It is the first clock tree database of the mended RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run S
   * - Clock tree stage, setup at slow, propagated clocks
     - -4.183 ns, TNS -14,985 ns (setup repair of every endpoint, 22,621 failing at its start)
   * - Hold at the clock tree stage
     - +0.035 ns after 1,256 hold buffers
   * - Clock network
     - 9,580 clock buffers, latency 2.59 to 3.14 ns, skew 0.555 ns
   * - Area after the clock tree
     - 3,861,033 um2, 72% (66% after placement)
   * - Stage times
     - clock tree 59.6 min, global route 96.7 min
   * - Global route of the clock tree database
     - overflow 25,307 after 64 congestion iterations, when the router stopped since the overflow no longer fell

The global route stage stops on any overflow, as the flow intends, and writes no routed database. Usage was 78.9% on
Metal2, 81.5% on Metal3, 71.2% on Metal4 and 65.9% on Metal5. By 400 um squares of its congestion report, 5,644 of
the overflow lies at x 400 to 800 um, y 1,200 to 1,600 um, and the west half above the SRAM band (x below 1,600 um, y
800 to 2,000 um) holds about 21,000 of the 25,307. The global route probe of the placed database of run R2 had ended
at 119 with its overflow in the same region. The clock tree adds 9,580 buffers and the repair another 1,500 cells, and
the placed-database probe routes the clock nets without their tree, so that probe does not foresee this stage.

Not done
--------

- Run R's clock tree stage was stopped after the placement figures showed the long frame count family. Run S's clock
  tree and global route are above; no detailed route of the mended RTL has run.
- The families of run R3 are the next RTL work. No detailed route probe was run, since no placed database routed
  globally without overflow.
