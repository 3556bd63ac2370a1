Closure runs H to K: legalisation padding, split turn view, pick cycle and configuration strobes
================================================================================================

Run H (record Closure run E) reached global route with no overflow for the first time, but its clock tree stage's
legalisation spread crowded cells over hundreds of microns, and setup on the route's wires fell to -6.5 ns. Run I
legalises without padding and keeps its cells in place. Run J adds two RTL changes for the pick's worst families
(record RTL change after freeze: split turn view and pick cycle), and run K a third for the configuration unit.

Run H after the clock tree
--------------------------

Run H (flow of commit e365ca3, RTL of dd29489, 8 threads) finished its clock tree stage at -2.597 ns, TNS -594 ns,
852 failing endpoints, hold +0.043 ns at fast. Design area 3,529,360 um2 (66% of the core), with 6,321 clock buffers,
34,373 repair buffers and 587 hold buffers. Setup moved through the stage as follows (from the stage's log):

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - Failing endpoints
   * - tree built, before repair
     - -7.367
     - 1,991
   * - first setup repair
     - -1.968
     - 1,798
   * - hold repair (587 buffers), second setup repair
     - -2.094
     - 1,813
   * - 131 rebuffer chain cells removed, third repair without buffering
     - -2.403
     - 667
   * - last legalisation (stage result)
     - -2.597
     - 852

Of the 852 failing endpoints after the tree (TNS -594.1 ns), 587 fall into five families (worst path of each endpoint,
grouped by start and end registers):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - TNS (ns)
     - Worst (ns)
   * - ``active_table.entry_close``
     - ``pick.turn_open/close/stream/prio/generation``
     - 120
     - -141.7
     - -2.597
   * - ``active_table.head_entry`` (the check unit's reply entry)
     - grant, offer and head registers, grant and head clock gates
     - 285
     - -261.1
     - -1.593
   * - ``active_table.entry_close``
     - ``walker.entry_close``
     - 70
     - -54.4
     - -1.622
   * - ``config_unit.product_next``
     - ``check.param``
     - 57
     - -32.5
     - -1.119
   * - ``swap_check.addend_q``
     - ``swap_check.value_q``, one gate cycle start register
     - 55
     - -18.9
     - -2.437

Its global route (the first of this flow to end with no overflow) needed 14 extra passes and 5 min 04 s at 8 threads.
Usage after routing: Metal2 59.3%, Metal3 58.4%, Metal4 44.1%, Metal5 32.7%; 20,959,675 um of wire on 119,899 nets.
Setup on the route's wires before repair: WNS -6.500 ns, TNS -1,639 ns. The worst paths run through the configuration
unit's shared multiplier, whose cells sat within 40 um of each other at placement (around x = 10 to 53 um, y = 1,455
to 1,497 um) and were spread over 430 um of the west edge by the clock tree stage's legalisation, so that single gates
(``sg13g2_xnor2_1``, ``sg13g2_inv_1``) drove 0.10 to 0.26 pF. The stage was stopped in its setup repair (-5.264 ns,
2,723 endpoints after electrical repair) to free the machine for run I.

Legalisation in the clock tree stage
------------------------------------

Between the placed and the clock tree databases of run H, 9,239 cells moved more than 50 um, up to 655 um (port and
fanout buffers at the west edge, y = 1,236 to 1,319 um, moved to the top rows). Every legalisation kept the same
one-site padding as global placement, so padding counted, the rows above the SRAM band (y = 1,000 to 1,600 um) were
90 to 100% full in 200 um tiles after the tree (82 to 87% without the padding), and the legaliser found no room
near the new clock, trim, hold and repair cells. Global placement keeps its padding as the reserve for those cells;
every legalisation now packs without padding (run I).

Run I: legalisation without padding
-----------------------------------

Run I (commit ff63bdb: run H's flow and RTL, every legalisation without padding, 8 threads) against run H:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H
     - Run I
   * - placement WNS / TNS (ns)
     - -0.938 / -191
     - -0.780 / -140
   * - after the tree, before repair (ns)
     - -7.367
     - -1.232
   * - clock tree stage WNS / TNS (ns), failing endpoints
     - -2.597 / -594, 852
     - -1.211 / -265, 397
   * - largest move in the stage's last legalisation (um)
     - 271.0
     - 43.7
   * - cells moved over 50 um, placement to clock tree database
     - 9,239 (up to 655 um)
     - 392 (up to 158 um)
   * - clock tree trim buffers
     - 1,954
     - 1,661
   * - design area after the tree (um2)
     - 3,529,360
     - 3,525,880
   * - global route extra passes, overflow after them
     - 14, 0
     - 9, 0
   * - global route wire length (um)
     - 20,959,675
     - 18,468,892
   * - setup on the route's wires before repair (ns)
     - -6.500 / -1,639
     - -1.723 / -691

After run I's tree, 397 endpoints fail, and the two families that the RTL changes below take on hold most of them:
the early turn view (``active_table.entry_close`` into ``pick.turn_*`` and the walker's view, 141 endpoints, worst
-1.211 ns) and the pick cycle (into the grant, offer and hold registers, from the port offsets and the hold points,
224 endpoints, worst -1.163 ns).

Run I's global route stage repaired setup on its own wires from -1.726 ns (1,432 endpoints) to -1.496 ns, and both its
first route and the full route after repair ended with no overflow. Setup on the final route of the stage is
-3.307 ns, TNS -646 ns, 1,266 failing endpoints, hold +0.017 ns. The worst path is a single net:
``_236473_`` (``sg13g2_nand3_1``, in the swap check's administrative base select) drives its wire with a 4.86 ns slew
(3.71 ns of delay). Repair had ended at -1.496 ns, so that wire is longer in the stage's full route after repair than
in the route that repair read; the wire lengths of the two routes were not compared. The next path is at -1.76 ns.
Grouped as before, the families on the route's wires are:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ns)
   * - port offsets (``active_table.offset``), hold points (``pick.gen_port[*].point_q``)
     - grant, offer and hold registers, grant clock gates
     - 224
     - -1.618
   * - ``active_table.entry_close``
     - ``pick.turn_*``, the walker's view
     - 157
     - -1.531
   * - ``config_unit.status_q``
     - per-port registers' clock gate enables and flags
     - 106
     - -0.887
   * - ``config_unit.read_index_q``
     - ``config_unit.port_readback[*].word_q``
     - 40
     - -1.759
   * - ``active_table.clear_port``
     - ``pick.view_slack``
     - 37
     - -0.524
   * - ``config_unit.oper_list``
     - gate cycle ``start_low`` and boundary clock gates
     - 87
     - -0.475

Run J: split turn view and pick cycle
-------------------------------------

Run J (commit 1333b7f: run I's flow with the RTL change of the record RTL change after freeze: split turn view and pick
cycle, 8 threads) adds 4,570 logic cells and 260 flip-flops to the netlist (78,776 and 18,281).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run I
     - Run J
   * - placement WNS / TNS (ns)
     - -0.780 / -140
     - -0.653 / -164
   * - placed design area (um2)
     - 3,331,041 (62%)
     - 3,421,496 (64%)
   * - clock tree stage WNS / TNS (ns), failing endpoints
     - -1.211 / -265, 397
     - -1.489 / -130, 330
   * - design area after the tree (um2)
     - 3,525,880 (66%)
     - 3,617,792 (67%)
   * - global route extra passes, overflow after them
     - 9, 0
     - 30, 0
   * - global route wire length (um)
     - 18,468,892
     - 20,108,736
   * - setup on the route's wires before repair (ns)
     - -1.723 / -691
     - -10.180 / -2,850

After run J's tree the early turn view no longer fails, and the pick cycle's family is at -0.755 ns (120 endpoints
into the grant stream registers, against -1.156 ns in run I). The worst paths now run from the configuration unit's
operational lists into the gate cycle units' start and bound registers (-1.489 ns, 61 endpoints), through the
``oper_cycle != 0`` compare inside each gate cycle unit.

Run J's route used 20,108,736 um of wire, 9% more than run I, and needed 30 extra passes, where run I needed 9. After
the tree, the 200 um tiles of the row just above the SRAM band (y = 1,000 to 1,200 um) between x = 1,000 and 2,200 um
are 88 to 96% full without padding, against 78 to 86% in run I. The active table's cells in that strip grew from 71,052 to 101,019 um2, and the walker's
moved out of it (17,836 to 2,110 um2). The worst paths
on its wires before repair are single gates on long nets: ``_277815_`` (``sg13g2_nor2_1``) on the path from the
configuration unit's read-back index drives 0.801 pF with a 10.2 ns slew (7.07 ns of delay), and that
register's clock arrives 1.5 ns later than its capture register's. Electrical repair on the route then fixed 557 slew
and 43 capacitance violations (566 buffers), and setup repair started from -8.403 ns on 2,463 endpoints.
That setup repair had not printed its first progress line after about 100 minutes, and it was stopped to free the
machine for run K, which holds the same RTL and more.

Run K: configuration write strobes and read index copies
--------------------------------------------------------

Run K (commit 2185356 and the records of this landing, run J's flow, 8 threads) adds the RTL change of the record RTL
change after freeze: configuration write strobes and read index copies, with 79,253 logic cells and 18,342
flip-flops. It placed at -0.540 ns, TNS -115 ns (3,421,882 um2, 64%), the best placed timing of these runs.
After its tree, the first setup repair reached -1.011 ns on 1,036 endpoints (run J -0.782 ns on 734), hold repair
added 756 buffers, and the second setup repair started from -1.455 ns on 1,049 endpoints. The stage ended at
-0.940 ns, TNS -171 ns, 280 failing endpoints, hold +0.041 ns, design area 3,641,271 um2 (68%). The configuration
families no longer fail after the tree, and neither do the operating lists into the gate cycle units in this
placement. What is left is the pick cycle: from the gate cycle units' offsets (``active_table.offset`` in the
netlist) through the close hold of the turn's port into the grant registers, grant clock gates and request stream
(-0.940 ns, 174 endpoints), and from the table's close registers into the offer registers (-0.854 ns, 64
endpoints).
Run K's global route was still in its extra passes when this record was written, at 52 passes after about 50
minutes, where run J needed 30 and run I 9; its cells after the tree take 0.6% more area than run J's.

A further exact retiming of the pick cycle was built and proved but not merged: the turn's port close hold formed a
cycle early from next-state values (branch rtl-close-hold, induction over the pick, 3,425 points, failing controls
shown; bench, coverage 99.84% of lines and 99.04% of branches, mutants 27 of 30 and 19 of 20). It adds 2,351 cells
(1.6% of the synthesized area) to a block whose crowding already limits the route, its new register has only
0.21 ns of unplaced slack, and the unplaced estimate does not show the gain on the path it targets.

Detailed route probe on run I
-----------------------------

To measure how the router's first passes behave on a route with no overflow, and to give the parasitic fit a routed
database, run I's global route database is routed by the detailed route stage with a limit of four passes
(``ROUTE_PASSES=4``, 8 threads), a probe setting. The first pass took 1 h 13 min and ended with 353,993 violations, against 158,587 after the first pass of
the first routed run (record First routed pass and whole sign-off). Shorts on Metal2 and Metal3 are most of them::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        2      0  33985      0   2321      0   3364      0   2376
    Recheck            124      0  12515      0   9531      0   5927      0   3099
    Short                0     98 132734    488 100959    142  18584    270  27224

The route holds 16,074,889 um of wire, 24% of it on Metal2 and 34% on Metal3. Global route leaves Metal3 unadjusted
and Metal2 at 0.15 (record Closure run E), which let it end without overflow, and the first pass's shorts lie on
exactly those two layers, so the global route's capacity there is likely more than the detailed router can use among
the pins of cells packed up to 96% in 200 um tiles (run I's clock tree database). The later passes show whether the
router clears them; the probe's second pass was still at 349,736 violations after 80% of the block (about 55 minutes) when
this record was written, so four passes do not finish within the session and the probe writes no routed database.
