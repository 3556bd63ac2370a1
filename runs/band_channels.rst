SRAM band: channels, rows and supply vias
=========================================

The global route of the record Global route in the SRAM band ended with 15,312 overflow after three passes on the
trimmed clock tree, all but 27 in the band. The walker's read multiplexer stood in one channel, and the read buses of
the other pairs crossed the strips on Metal5. This record covers the floorplan and placement changes that followed,
each judged on the placed database by the same three-pass global route probe (``global_route
-congestion_iterations 3 -allow_congestion``, 4 threads) and by placed timing at the slow corner.

Changes
-------

- Each channel is an exclusive fence for its pair's wrappers and the tie cells at their pins during global placement.
  The first attempt failed because global placement counts every placement blockage against every fence (GPL-0017
  reported 833,174 um2 of fixed area in a 54,914 um2 fence, hence a target density of -0.01). The band outside the
  channels now has no rows instead of blockages, and the fences then place normally (15.9% utilization in each fence).
  The placement stage removes the fences, so that repair and the clock tree can buffer inside the channels.
- The channels are 120 um wide instead of 70 um. Two read buses, the write bus once hold repair splits it at each
  SRAM, the addresses, controls and clock make about 290 nets that leave a channel northward on Metal2 and Metal4,
  and a 70 um channel has 290 such tracks before the router's adjustments.
- The four pairs stand side by side, 10 um apart, in the middle of the south edge.
- Each clock gate is copied until no copy drives more than eight registers (330 gates became 1,738), so that its
  clock arrives with its registers' clock. The clock tree stage, which this was aimed at, has not been judged yet in
  this record.
- Rebuffer chains are removed after setup repair (see below).

Runs
----

All runs used 8 threads for global placement and placement. The first two ran with the pairs side by side and the
corners beside the band open to placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan and supply vias
     - Placed WNS / TNS (ns)
     - Probe overflow on the placed database
   * - earlier record (commit 5068dea)
     - pairs spread over the width, band between them blocked, channels open, 70 um
     - -0.978 / -195.9
     - 11,711 (band only)
   * - A
     - fenced 120 um channels, compact band, corners open, full via arrays
     - -1.564 / -930.8
     - 103,557
   * - B
     - as A with single-cut SRAM supply vias and rebuffer chains removed
     - -1.209 / -651.6
     - 97,378, or 46,026 with adjustments 0.30 / 0.30 / 0.15 / 0.15
   * - C (commit aa27395)
     - as B with no rows in the band outside the channels, adjustments 0.30 / 0.30 / 0.15 / 0.15
     - -1.474 / -415.0
     - 9,630

Metal5 over the strips
----------------------

In run A many overflowed tiles over the strips reported a capacity of 0 for horizontal wires. The strips' supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 stripes every 5.6 um, and every TopMetal1 strap that crosses one
dropped a via stack with a 2.2 x 2.8 um Metal5 pad. The SRAM grid now connects with single cuts
(``add_pdn_connect -max_rows 1 -max_columns 1``), whose Metal5 pad is 0.62 x 0.62 um. On the unrepaired global
placement the probe's Metal5 resource rose only from 1,060,383 to 1,068,184 and the overflow fell from 81,141 to
75,508, so the pads were not the main cause.

Corners
-------

Binned by position, run B's band overflow sat over the outermost strips (x 400 to 600 um and 2,200 to 2,600 um). The
placer had put configuration registers in the open corners (429 ``change_time`` flops, the read-back register
``cal_rdata`` and both stages of the broadcast write data ``cfg_wdata_q`` and ``cfg_wdata_qq`` in the west corner),
and their nets to the channels crossed the strips on Metal5, the only layer there. Run C removes the rows of the
whole band outside the channels. Its probe leaves 2,800 overflow in the band, almost all at the band's top edge, and
most of the rest between 600 and 1,200 um, above the band, on the configuration lists (``admin_list``,
``config_unit.oper_list``) and the active table's comparison buses.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          731516        399805           54.65%             1 /  4 / 148
   Metal3          908096        582931           64.19%             6 /  1 / 3204
   Metal4          899241        428042           47.60%             1 /  5 / 864
   Metal5         1077718        536991           49.83%             6 /  1 / 5414
   Total          3616571       1947769           53.86%            14 / 11 / 9630

Layer adjustments
-----------------

The adjustments of 0.65 on Metal2 and 0.50 on Metal3 left about half the tracks of those layers to the router. On run
B's placed database they gave 97,378 overflow, and 0.30 / 0.30 / 0.15 / 0.15 gave 46,026, which also cleared most of
the logic area (above 800 um: 14,300 down to 3,300). The flow now uses the lower figures. Detailed routing may take
longer for it, which is not measured yet.

Rebuffer chains
---------------

Run A's worst path went through 23 ``sg13g2_buf_1`` rebuffer cells in a row (2.4 ns) that setup repair had strung on
the staging logic of the active table. Setup repair at placement, after the clock tree and at global route now
removes every rebuffer cell that drives only another one, and the rest of that pass may size and swap but not
buffer. In run B this removed 70 cells.

Timing
------

Run C's worst path runs from a port's operating list (``config_unit.oper_list``) through the swap check's port
selection to ``swap_check.subtrahend_q``, with an ``sg13g2_a22oi_1`` of 1.83 ns on a long net. The path and the active
table's staging paths are the next timing work. Placed timing is read with ideal clocks, so the clock gate copies
show their effect only after the clock tree.

Not checked
-----------

The probes stop after three passes, so they show where the overflow lies, not whether the full global route ends
without it. Run B used a separate build folder; runs A and C the flow's own.
