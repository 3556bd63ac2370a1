Closure run W: room beside the band during the spreading
=========================================================

Runs W and W2 hold part of the east corner's sites empty while the placement stage spreads the cells that it added,
so that the cells added later by the clock tree and the global route stage's repairs and diodes find room near their
nets (RTL of commit 2d4ae16, ENTRIES = 3). Figures are the flow's own reports unless a line names a probe; probes are
scratch scripts outside the repository. Fill is counted in 100 um squares as cell area, plus 15 um2 for each register
(about the area that the clock tree adds per register), over row area.

Rebuild and repeat of run V3
----------------------------

The databases of the earlier runs were not at hand, so the front end was built again from commit 708a9c3 on this
machine: synthesis 167 s, floorplan, scan and grid 29 s, global placement 1,142 s at 8 threads. A second global
placement gave a database with the same checksum. The placement stage at 6 threads on it (flow of commit 708a9c3)
repeats run V3 exactly: -1.144 ns, TNS -1,261.132 ns, 3,739,675 um2. It took 4,685 s here, against 1,946 s for run
V3, and the placement stages below took 4,331 to 4,628 s.

The change
----------

From commit 0b7ef8a, after the channel blockages are made, the placement stage puts a partial blockage
(``dbBlockage`` with a maximum density) over each box in ``spread_limit_boxes`` (flow settings, section SPREADING).
Global placement turns a partial blockage into fixed dummy cells on the share of its sites that cells may not take,
so the spreading keeps the box's cells below the core's uniform density (0.89 in this spreading). The blockages go
with the channel blockages before repair and legalisation, so the sites they held stay free for later cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Box (um), share cells may take
     - Threads
     - WNS (ns)
     - TNS (ns)
     - Hold, ideal clocks (ns)
     - Design area (um2)
     - East corner and channel, x >= 2,400 um, y < 800 um: squares >= 98%, >= 90%, fullest
     - Whole core: squares >= 98%, >= 90%
   * - V3 repeat (commit 708a9c3)
     - none
     - 6
     - -1.144
     - -1,261.1
     - -0.219
     - 3,739,675
     - 9, 22, 102.1%
     - 23, 99
   * - W (0b7ef8a with its box to y = 1,000 um)
     - 2,396 to 2,860 by 0 to 1,000, 85%
     - 8
     - -2.134
     - -1,660.3
     - -0.299
     - 3,740,816
     - 0, 0, 89.4%
     - 20, 85
   * - W2 (commit 0b7ef8a)
     - 2,396 to 2,860 by 0 to 796 (the band's top), 85%
     - 6
     - -1.863
     - -1,545.3
     - -0.317
     - 3,739,540
     - 0, 0, 89.7%
     - 21, 83

Of the 415 squares with rows, the mean is 74.2 to 74.3% in all three runs: the box moves its cells out, it does not
take any away. Run W's box also emptied the rows north of the band up to y = 1,000 um (mean 73.3% there, against
78.5% in the repeat), where the active table stands; run W2 leaves them (84.1%, two squares at 90 and 93%).

The worst paths of the repeat are the SRAM configuration reads into ``cal_rdata`` (-1.14 ns) and the gate cycle's
``decided`` into ``pick.view_cached`` (-1.10 ns). Run W's are ``active_table.offset`` into the pick
(``fresh_entry``, ``view_cached``, -2.13 to -1.96 ns) and the walker's read select, which reaches ``walker.word``
through eight wire buffers (-2.07 ns). Run W2's are ``decided`` and ``wrap_q`` into ``pick.view_cached`` (-1.86 and
-1.77 ns) and the active table's ``turn_port`` and ``clear_port`` into the pick (-1.78 and -1.77 ns). Both boxes
cost placed setup because the pick and the active table stand in and beside the corner. The placement stage's setup
repair follows the worst endpoint only, so the clock tree stage, which repairs every failing endpoint, is where the
loss is judged; run V3's clock tree stage ended at -1.175 ns from -1.144 ns placed.

Squares at 98% or more remain elsewhere, untouched by the box (run W2): along the west edge by the queue manager's
pins (x < 100 um, y = 1,100 to 1,800 um, up to 107%), around the configuration unit and the keep-out (x = 700 to
1,300 um, y = 1,100 to 1,400 um, up to 112%) and north-east of the pick (x = 2,500 to 2,700 um, y = 1,500 to
1,800 um, up to 107%).

Clock tree
----------

Run W's clock tree stage (flow of commit 0b7ef8a with run W's box, 5 threads, 8,073 s) ends at -1.561 ns, TNS
-251.7 ns, hold +0.022 ns, with 4,059,713 um2 of design area (75%); run V3's ended at -1.175 ns, TNS -139.6 ns,
+0.044 ns. The worst path is again ``gen_port[*].gate_cycle.time_valid`` into the grant registers (``gnt_stream``,
-1.56 and -1.51 ns). Counting the cells as placed after the tree (no allowance), the 50 squares east of x = 2,400 um
and south of y = 1,000 um read at most 89.6%, none at 90% or more, mean 72.4%; after run V3's tree 5 of them read
98% or more and 21 read 90% or more (with the allowance). Over the whole core 10 squares read 98% or more and 60 read
90% or more, the fullest 107.1%, at x = 1,000 um, y = 1,100 um beside the keep-out.

Run W2's clock tree stage (5 threads) was running when this record was written; its figures are not in it.

Not done
--------

- No global route stage, detailed route or sign-off ran on run W or W2. Whether the box lowers the global route
  stage's legalisation moves in the corner, and so its setup at the stage's end (-8.965 ns on run U's database,
  run V), is not measured.
- The other full squares above are not treated.
