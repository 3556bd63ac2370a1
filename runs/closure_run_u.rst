Closure run U: room for the cells added after global placement
==============================================================

Run U carries the RTL and floorplan of run T (commit 2d4ae16, ENTRIES = 3) through placement and the clock tree,
with the cells that the placement stage adds spread by an incremental global placement (commit 6ad839f). Run U2 adds
to it a floorplan whose east corner beside the SRAM band keeps rows only in its channel and its upper half; it was
not kept. Global route probes ran the flow's route settings, with the layer adjustments named in each row, on copies
of the clock tree databases, by a scratch script outside the repository that stops the router after 30 extra
passes. Placement ran at 6 threads (5 for run U2), the clock tree stages at 5.

Where the rows fill
-------------------

Run T's global placement filled the rows above the SRAM band fairly evenly, 52 to 72% of each 200 um square away
from the keep-out. The
placement stage then added 385,000 um2, most of it clock gate copies (4,565 sg13g2_slgcp_1, 140,806 um2) and
electrical repair buffers, and the clock tree stage another 324,000 um2 (4,565 gate buffers, 2,220 trim buffers,
2,162 leaf buffers, 1,541 hold cells). Both land beside the registers that they serve, so the squares around the
configuration unit gained 17 to 20% of their area at placement and 11 to 12% more at the clock tree, against 4 to 11%
and 5 to 8% elsewhere above the band. Over the whole block the rows above the band held 71% after placement and 80%
after the clock tree, those around the configuration unit 94 to 96%.

.. code-block:: text

   200 um squares at y 1,400 to 1,600 um, x 400 to 1,400 um (cell area over square area, %)
   run T, global placement     64  64  66  66  65
   run T, placement            84  83  82  83  76
   run T, clock tree           96  95  94  94  85

The east corner beside the band (x 2,399 to 2,851 um) held 183,000 um2 of cells after global placement, 126,000 um2 of
them named for the active table. East of its channel the squares were 72 to 73% full after global placement and 92 to
99% after the clock tree.

Global route of run T's clock tree database
-------------------------------------------

The flow's route settings stop on any overflow. Probes of run T's clock tree database:

.. list-table::
   :header-rows: 1

   * - Layer adjustments (Metal2, Metal3, Metal4, Metal5)
     - Overflow after 30 passes
     - Use of the adjusted tracks
     - Wire (um)
     - Where
   * - 0.65, 0.50, 0.15, 0.15 (flow)
     - 103,334
     - 79.4%
     - 24,971,220
     - rows around the configuration unit (x 0 to 1,400 um, y 1,000 to 1,800 um) and the east corner
   * - 0.45, 0.35, 0.10, 0.10
     - 28,787
     - 63.8%
     - 23,213,707
     - about 28,000 in the east corner and over the last two strips, a few hundred around the configuration unit

Spreading
---------

The placement stage now takes up every cell that it added (gate copies, port buffers, the first electrical repair)
and places them again with an incremental global placement, which then moves every cell until the overflow is 0.04.
Three details decided whether it moved anything:

- Incremental placement does nothing when every cell is placed (GPL-0156), so the added cells are marked unplaced.
- With the channel fences in force, the channel regions stood at overflow 0.60 to 0.72 for over 2,000 passes and
  the wire length did not change, so no cell moved, and the trial was stopped. The fences now go first, their cells
  are held and the channels are blocked during the spread.
- With the padding of global placement the rows are 93% full (GPL-1004), so the target density of 0.62 cannot be
  met, and the default overflow target of 0.1 ended the spread at its first estimate (0.098).

A second trial, on a copy of run T's clock tree database, spread the logic as the clock tree stage would, with the
registers and the clock network held and the logic of every 50 um bin over 85% taken up. The held registers fill most of each bin, so the placer could not meet any
density target: after 2,000 passes the overflow stood at 0.48 and the wire length had grown from 1.37e7 to 8.9e7.
It was stopped and is not in the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T
     - Run U (spreading)
     - Run U2 (spreading, east corner half closed)
   * - Placement WNS / TNS (ns)
     - -0.974 / -745.5
     - -1.040 / -1,079.8
     - -0.669 / -345.5
   * - Design area after placement
     - 3,703,666 um2 (69%)
     - 3,738,390 um2 (69%)
     - 3,725,481 um2 (69%)
   * - Clock tree stage WNS / TNS (ns)
     - -2.682 / -339.4
     - -1.651 / -125.4
     - -8.316 / -3,083.0
   * - Hold at the clock tree stage (ns)
     - +0.024
     - +0.045
     - +0.008
   * - Largest move in the clock tree stage's legalisations (um)
     - not read
     - 143 to 197
     - 189 to 902
   * - Design area after the clock tree
     - 4,027,876 um2 (75%)
     - 4,054,148 um2 (75%)
     - 4,049,356 um2 (75%)
   * - Global route probe at 0.45, 0.35, 0.10, 0.10: overflow after 30 passes, use, wire (um)
     - 28,787, 63.8%, 23,213,707
     - 222, 53.1%, 18,997,552
     - not finished
   * - Global route probe at the flow's 0.65, 0.50, 0.15, 0.15
     - 103,334, 79.4%, 24,971,220
     - 14,269, 68.4%, 21,337,164
     - not run

After run U's placement the squares around the configuration unit hold 74 to 80% where run T's held 82 to 84%, and
the middle of the block takes up the difference. Its clock tree stage's first setup pass ends at -0.835 ns, hold
repair adds 1,540 buffers, and the last setup pass ends at -1.522 ns. The report reads -1.651 ns on
``gen_port[0].gate_cycle.time_valid`` into ``gnt_stream``, with 10,157 clock buffers. Of the probe's 222 overflow, 34 lie in a column north of the keep-out (x 800 to
1,000 um) and 188 over the last two strips (x 2,000 to 2,400 um, y below 600 um).

Run U2 places best, but its clock tree stage legalised cells up to 902 um from where repair left them (run U: at most
197 um), and the report reads -8.316 ns, with the core reset's recovery paths into the fetch unit at -3.28 ns and
single-strength gates taking 1.8 to 2.3 ns on its worst path. Where the displaced cells stood was not read. The
floorplan change was not kept.

Not done
--------

- The flow's global route stage (commit 6db10f7, 6 threads) on run U's clock tree database ended its initial route
  after 100 extra passes (36 minutes) with 57 overflow (Metal3 1, Metal4 25, Metal5 31), 53.2% of the adjusted tracks
  in use and 19,044,388 um of wire, and stopped there, as the flow intends on any overflow. All 57 lie over the last
  two strips south of y 400 um (x 2,000 to 2,400 um), where the router has 5 to 13 horizontal tracks a tile. The
  nets it names there include read data of SRAMs 2 to 5 (``calendar.gen_sram[N].sram.rdata``), which cross the strips
  eastwards to loads in the east corner. In run U's clock tree database the read data registers of SRAMs 2 to 5
  stand in their channels, and the wire buffers and gates that they drive stand at x 2,537 to 2,661 um, y 49 to
  128 um, at the bottom of the east corner (four nets read). Its repair steps and antenna repair have not run.
- No detailed route or sign-off of the present RTL. The lighter adjustments leave the detailed router fewer spare
  tracks for pin access; their cost in detailed routing is not measured.
- Run U2's global route probe did not finish.
- About 250,000 um2 of the added area are the 4,565 clock gate copies and their 4,565 sg13g2_buf_8 gate buffers.
  Gates that drive buffers in place of registers would need far fewer copies, at some cost to the enable paths'
  timing; this was not tried.
