Closure run E: Metal3 adjustment, west corner, walker port state and close registers
====================================================================================

Run D's global route stopped with 290 overflow after 100 passes, and its setup on the congested route's wires was
about 4 ns below the clock tree estimate. This record covers what was read from that route, the route-only trial on
run D's clock tree database (E1), the placement trials that were dropped, and the two runs that followed: run E
(flow change only, RTL of run D) and run F (the same flow with the registered walker port state and close compare,
record RTL change after freeze: walker port state and close compare). All runs used 8 threads, except run F with 6.

Where run D's route time went
-----------------------------

On run D's congested route the worst path's first net, ``config_unit.oper_list[744]`` to a buffer, has its three pins
within 507 um of each other along one row (x = 279 to 779 um, y = 1,040 um), in the middle of the overflowed area,
and its global route guides add up to 4,378 um. With that wire the flop drives 0.735 pF with a 4.6 ns slew and
takes 3.06 ns, where the clock tree estimate had the whole path's first stage at 0.41 ns. The congestion passes push
such nets round the overflowed edges, so much of the 4 ns between the estimate and the route comes from detours in an
overflowed route rather than from the parasitics per micron.

The initial route of run D (a probe with no extra passes) overflowed 16,949 in all, 12,973 of it on the horizontal
layers::

   Metal2          938098        522507           55.70%             1 /  4 / 345
   Metal3         1144249        722370           63.13%            11 /  1 / 6510
   Metal4         1174633        383812           32.68%             1 / 10 / 3631
   Metal5         1657649        682766           41.19%            14 /  2 / 6463

Most of it lay around the configuration unit west of the keep-out, whose ten ports' list buses (``oper_list``,
``admin_list``) run east to the gate cycle units, the walker and the swap check. Metal4 carried a third of its tracks.

Metal3 adjustment
-----------------

The same probe on run D's clock tree database with three sets of adjustments:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4 / Metal5
     - Initial overflow
     - Metal3
     - Metal5
   * - 0.15 / 0.15 / 0 / 0 (run D)
     - 16,949
     - 6,510
     - 6,463
   * - 0.15 / 0 / 0 / 0
     - 6,686
     - 1,496
     - 2,366
   * - 0 / 0 / 0 / 0
     - 5,737
     - 1,186
     - 2,230
   * - 0.30 / 0 / 0 / 0
     - 8,599
     - 1,771
     - 2,646

The flow now leaves Metal3 unadjusted and keeps 0.15 on Metal2 for pin access.

Route-only trial E1
-------------------

Run D's clock tree database was routed by the present global route stage with the new adjustments. After 100 passes
(24 minutes) 178 overflow was left, against 290 in run D::

   Metal3         1389693        834766           60.07%             1 /  0 /  3
   Metal4         1174633        402392           34.26%             0 /  1 / 122
   Metal5         1657649        613782           37.03%             1 /  1 / 53

Every remaining marker lies over the first strip (x = 403 to 560 um, y = 14 to 1,065 um). Of the 1,088 nets with
Metal4 or Metal5 guides over that strip, the largest groups run from the calendar's wrappers in the first channel to
logic west of the strip (193 nets), and between cells west of the strip and repair buffers east of it (235). The corner west of the
band faces the back of the first strip, so its cells reach the channel only across the strip. The flow therefore
removes the rows of that corner (208 row segments). The east corner showed no overflow in either route and stays
placement area.

Setup on E1's congested route, read with the slow corner's scale: WNS -8.582 ns, TNS -1,743 ns, 2,477 failing
endpoints, against -5.802 ns, -4,062 ns and 3,495 in run D. The worst path is again one detoured net, an
``sg13g2_a22oi_1`` in the configuration unit's read-back driving 0.694 pF (6.45 ns); the next endpoints are at
-3.32 and -3.18 ns.

Trials dropped
--------------

- Global placement with the global router's congestion (``-routability_use_grt``) in place of its own estimate. It
  wanted 126% more cell area to relieve the congestion it saw, over the 0.99 density limit, so it reverted the
  inflation as before. It then stopped with a floating point exception in the detailed placer
  (``dpl::Opendp::pointOffMacro``) during the timing-driven repair. Not pursued.
- A partial placement blockage of 30% over the west corner (``create_blockage -max_density 30``). Global placement
  stopped with ``GPL-0307 RePlAce divergence detected``. Not pursued, and the corner's rows were removed instead.
- The router's ``-use_cugr`` option reported ``Global adjustment: 0%`` and ignores the layer adjustments, so its
  overflow cannot be compared with the flow's. Not pursued.
- Gain-based buffering in the placement stage's electrical repair (``repair_design -buffer_gain 4.0``), tried on run
  F's globally placed database against the weak buffer chains described under run F. It put in 15,627 buffers on
  59,689 nets instead of 6,733, and placed timing came to -2.156 ns and TNS -735 ns against -1.678 ns and -422 ns
  without it, with 270,000 um2 more cell area. Not pursued.

Run E: flow change on run D's RTL
---------------------------------

Run E (commit a9322fe) is run D's RTL with the Metal3 adjustment and the west corner's rows removed.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS / TNS (ns)
     - Clock tree WNS / TNS (ns)
     - Clock tree failing endpoints
     - Area after the tree
     - Initial route overflow
   * - D (3e0817d)
     - -1.294 / -257
     - -1.529 / -148
     - 416
     - 3,575,034 um2 (66%)
     - 16,949 (6,686 with Metal3 at 0)
   * - E (a9322fe)
     - -1.645 / -829
     - -1.755 / -378
     - 663
     - 3,587,902 um2 (67%)
     - 6,566
   * - F (567d946)
     - -1.678 / -422
     - -2.248 / -480
     - 1,466
     - 3,649,435 um2 (68%)
     - 85,145

The corner's cells moved north into the configuration unit's area, and setup after the tree is worse than run D's,
led again by the walker's stage 4 (``config_unit.list_event[33]``). The tree was trimmed to 3.492 ns, and the
latest register arrival is 3.589 ns at ``admin_list[988]``, a list register of the kind that stood in the corner in
run D, whose latency was about 3.07 ns. The initial
route's markers moved from the corner to the area north of the first channel and around the configuration unit.

Run E's global route stopped by itself after 72 extra passes (1 h 14 min) with 336 overflow::

   Metal3         1390545        849762           61.11%             1 /  0 /  9
   Metal4         1177961        426260           36.19%             0 /  2 / 218
   Metal5         1659353        615463           37.09%             2 /  1 / 108

Every remaining marker now lies over the last strip (x = 2,200 to 2,400 um, y = 0 to 800 um), whose back faces the
east corner, as the first strip's faces the west corner. The flow therefore removes the rows of both corners
(commit e365ca3), and run H repeats the flow with that change and the walker port state.

Run F: walker port state and close compare
------------------------------------------

Run F (commit 567d946, 6 threads) adds the RTL change of the record RTL change after freeze: walker port state and
close compare. The walker's stage 4 family left the worst paths. Its initial route on the clock tree database,
however, overflowed 85,145 (Metal3 51,254, Metal5 30,581), almost all between x = 800 and 1,600 um north of the band.
The active table had moved there, next to the gate cycle units whose next offset its new close registers read: it
made up 39% of the cell area in x = 800 to 1,200 um, y = 1,200 to 1,700 um, where the tiles were 85 to 87% full. The
route was stopped, and the close compare was withdrawn (commit dd29489). Run G, the walker port state alone on run
E's flow, placed at -1.370 ns and TNS -367 ns, and its placed database's initial route overflowed 2,050 against
3,574 for run E's placed database.

After the tree, run F's worst path was a one-hot select of the early turn view (``active_table.early_select[7]``)
driving its port's entries through seven repair buffers in a row, four of them ``sg13g2_buf_1`` or ``sg13g2_buf_2``
(4.5 ns), to ``pick.turn_open[60]`` at -2.248 ns. The electrical repair builds such chains for the fanout limit of 8.

Run H: both corners without rows, walker port state
---------------------------------------------------

Run H (flow of commit e365ca3, RTL of dd29489, 8 threads) removes 416 row segments from the two corners. The
legaliser moved a south port buffer 801.8 um, which is why its vertical reach is now 1,000 um. Placement came to
-0.938 ns and TNS -191 ns (3,331,745 um2, 62%), the best placed timing of these runs. The probe on its placed
database overflowed 3,256 (Metal2 389, Metal3 331, Metal4 1,914, Metal5 622), against 2,050 for run G and 3,574 for
run E. Most of it is on Metal4 between x = 1,700 and 1,850 um and y = 400 to 800 um, over the pin edge of the sixth
strip beside the third channel, where the strips' Metal4 obstruction leaves the router little room. Its clock tree
and global route are in the record Closure runs H to K: the route of its clock tree database ended with no overflow after
14 extra passes, where the probe on the placed database ran none.
