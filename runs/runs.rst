Runs
====

Each row is one run of the flow. Timing is mode ``func``, setup at the slow corner and hold at the fast corner, with 5%
derate and 0.25 ns setup uncertainty. Overflow is the share of global placement tiles over capacity until global
routing exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ENTRIES
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth sweep
     - 101017c
     - 3 to 6
     - synth
     -
     -
     -
     -
     -
     - 3,140,564 to 3,698,085
     - Synthesis at each ENTRIES value
   * - first place
     - b9f5e94 RTL, 101017c flow
     - 3
     - place
     - -6.265
     - -4,101.6
     - -0.28
     - 16.4% (gpl)
     - not routed
     - core 5,167,103
     - First placement of the full design
   * - routability stop
     - b9f5e94 RTL, gpl of 0c50a0f
     - 3
     - place
     - -5.33
     - -3,987
     - not read
     - 16.4% (gpl)
     - not routed
     - core 5,167,103
     - First placement of the full design
   * - timing pass
     - a305d95
     - 3
     - place
     - -0.040
     - -0.519
     - -0.415
     - 16.4% (gpl)
     - not routed
     - core 5,379,550
     - Placement after the timing pass
   * - clock tree trial
     - fdacc33
     - 3
     - cts
     - -4.876
     - -590.9
     - +0.088
     - not routed
     - not routed
     - core 5,379,550
     - Clock tree trial
   * - clock tree, second
     - 4b0c6ab
     - 3
     - cts
     - -4.377
     - -402.3
     - -0.163
     - not routed
     - not routed
     - design 3,413,692 (63%)
     - Clock tree, second run
   * - global route, stopped
     - 482fe4e
     - 3
     - grt (stopped after 55 min)
     -
     -
     -
     - 77,181 after three passes (probe)
     - not routed
     - design 3,413,692 (63%)
     - Global route on the second clock tree
   * - band blocked
     - 5068dea
     - 3
     - place
     - -0.978
     - -195.9
     - -0.462
     - 14.6% (gpl)
     - not routed
     - design 2,989,894 (56%)
     - Global route on the second clock tree
   * - clock tree, trimmed
     - 44c6a5b
     - 3
     - cts
     - -2.291
     - -507.1
     - +0.020
     - not routed
     - not routed
     - design 3,300,644 (61%)
     - Clock tree with longer buffer spacing and a skew trim
   * - global route probe, trimmed tree
     - 44c6a5b
     - 3
     - grt probe (three passes)
     -
     -
     -
     - 15,312 (all but 27 in the band)
     - not routed
     - design 3,300,644 (61%)
     - Global route on the second clock tree
   * - band A, corners open
     - aa27395 (earlier settings)
     - 3
     - place, grt probe
     - -1.564
     - -930.8
     - -0.367
     - 103,557 after three passes (probe)
     - not routed
     - design 3,149,120 (59%)
     - SRAM band: channels, rows and supply vias
   * - band B, single-cut SRAM vias
     - aa27395 (earlier settings)
     - 3
     - place, grt probe
     - -1.209
     - -651.6
     - -0.367
     - 97,378, 46,026 at lower adjustments (probe)
     - not routed
     - design 3,150,394 (59%)
     - SRAM band: channels, rows and supply vias
   * - band C, band rows only in channels
     - aa27395
     - 3
     - place, grt probe
     - -1.474
     - -415.0
     - -0.329
     - 9,630 after three passes (probe)
     - not routed
     - design 3,153,206 (59%)
     - SRAM band: channels, rows and supply vias
   * - clock tree, gate copies
     - d8ce205
     - 3
     - cts, grt probe
     - -3.161
     - -1,154.3
     - +0.032
     - 62,805 after three passes (probe)
     - not routed
     - design 3,517,442 (65%)
     - Clock tree with copied clock gates
   * - clock tree, root nets only
     - 7b68405
     - 3
     - cts, grt probe
     - -2.827
     - -840.5
     - +0.042
     - 12,978 after three passes (probe)
     - not routed
     - design 3,290,190 (61%)
     - Clock tree with copied clock gates
   * - clock tree, gate buffers
     - 69b1023
     - 3
     - cts
     - -2.000
     - -686.4
     - +0.044
     - see the record
     - not routed
     - design 3,304,729 (61%)
     - Clock tree with copied clock gates
   * - RTL walker register, placed
     - dc372db (6 threads, separate build)
     - 3
     - place
     - -1.325
     - -297.1
     - -0.242
     - not probed
     - not routed
     - design 3,169,536 (59%)
     - RTL change after freeze: walker write and swap check need
   * - clock tree, RTL 410c104
     - 4cefca5
     - 3
     - cts
     - -1.990
     - -342.6
     - +0.031
     - 2,305 after three passes on the placed database (probe)
     - not routed
     - design 3,314,474 (62%)
     - Global route to the end
   * - global route, adjustments 0.15 / 0.15 / 0.05 / 0.05
     - 32c2d71
     - 3
     - grt
     - -1.364
     - -175.6
     - +0.005
     - 0 after 15 passes
     - not routed
     - design 3,332,371 (62%)
     - Global route to the end
   * - clean build, clock tree (12 threads)
     - 32dae7d
     - 3
     - cts
     - -1.990
     - -342.6
     - +0.031
     - not probed
     - not routed
     - design 3,314,474 (62%)
     - First full pass from an empty build
   * - clean build, global route (12 threads)
     - 32dae7d
     - 3
     - grt
     - -1.364
     - -175.6
     - +0.005
     - 0 after 15 passes
     - not routed
     - design 3,332,371 (62%)
     - First full pass from an empty build
   * - proposed RTL timing changes, clock tree (4 threads, separate build)
     - 29465d6 (branch, not merged)
     - 3
     - cts
     - -1.475
     - -63.3
     - +0.043
     - not probed
     - not routed
     - design 3,329,230 (62%)
     - First full pass from an empty build
   * - proposed RTL timing changes, global route (stopped)
     - 29465d6 (branch, not merged)
     - 3
     - grt
     - -
     - -
     - -
     - 22 after 95 passes
     - not routed
     - -
     - First full pass from an empty build
   * - clean build, detailed route (12 threads, stopped unfinished)
     - 32dae7d
     - 3
     - drt
     - -
     - -
     - -
     - 0 after 15 passes (global route)
     - 9,551 router violations after 7 passes
     - -
     - First full pass from an empty build
   * - clean build, detailed route (12 threads, stopped after seven passes by ROUTE_PASSES) and whole sign-off
     - 7e16aa3
     - 3
     - final, sign-off
     - -4.771 (sign-off)
     - -2,525 (sign-off)
     - -0.029 (sign-off)
     - 0 after 15 passes (global route)
     - 9,551 router violations; sign-off 9,126 markers, 2,585 DRC markers, 364 LVS shorts
     - design 3,332,371 (61.9%)
     - First routed pass and whole sign-off
   * - RTL configuration read-back, synthesis only
     - 8d6f207
     - 3
     - synth
     - -
     - -
     - -
     - -
     - not routed
     - 3,273,065 incl. SRAMs (synthesis)
     - RTL change after freeze: registered configuration read-back
   * - SRAM route capacity, three-pass global route probe on the placed database (2 threads), before and after the
       initial route takes TopMetal1 with no capacity
     - 6f19873 and the change after it
     - 3
     - gpl (global route probe)
     - -
     - -
     - -
     - 96 before, 49 after (3 passes); 0 both, after 18 and 6 extra passes
     - not routed
     - -
     - Global route capacity over the SRAM strips
   * - closure A, clean build (6 threads), no unit guide
     - 063c369
     - 3
     - grt (stopped after 65 extra passes)
     - -1.775 (clock tree)
     - -496 (clock tree)
     - 0.046 (clock tree)
     - not ended
     - not routed
     - design 3,362,642 (63%)
     - Closure floorplan and grid
   * - closure B, clean build (6 threads), fetch unit held at the west edge
     - 063c369 with a fetch region
     - 3
     - grt (stopped on overflow)
     - -4.474 (clock tree)
     - -1,553 (clock tree)
     - 0.048 (clock tree)
     - 99 after 100 extra passes
     - not routed
     - design 3,362,539 (63%)
     - Closure floorplan and grid
   * - closure C, clean build (7 threads), registered read-back, gate copies within 200 um
     - 8b747f3
     - 3
     - cts (global route unfinished at hand-over)
     - -4.023 (clock tree)
     - -1,295 (clock tree)
     - 0.035 (clock tree)
     - initial route 17,543 (probe)
     - not routed
     - design 3,552,810 (66%)
     - Closure floorplan and grid
   * - closure C3, global route of run C's clock tree database at adjustments 0.15, 0.15, 0, 0 (4 threads)
     - 8b747f3 with those adjustments
     - 3
     - grt (stopped after hold repair on GRT-0232 in the incremental route)
     - -8.048 before repair, -6.039 after (global route)
     - -4,368 before repair, -3,685 after (global route)
     - -
     - 0 after 30 extra passes
     - not routed
     - -
     - Closure floorplan and grid
   * - closure C rebuilt from an empty cache (7 threads), global route with the repaired route step
     - 1fe3b1f
     - 3
     - grt (stopped during setup repair, -9.133 ns before it on global route wires)
     - -4.023 (clock tree)
     - -1,295 (clock tree)
     - 0.035 (clock tree)
     - 0 after 30 extra passes
     - not routed
     - design 3,552,810 (66%)
     - Closure run D
   * - closure D, registered views and offsets, test pins bounded, 1.5 ns data slew limit (8 threads)
     - 3e0817d
     - 3
     - grt (initial route stopped with overflow after 100 extra passes; -5.802 ns, TNS -4,062 ns on its wires before repair)
     - -1.529 (clock tree); -1.294 (place)
     - -148 (clock tree); -257 (place)
     - 0.040 (clock tree)
     - 290 after 100 extra passes (16,949 before them, probe)
     - not routed
     - design 3,575,034 (66%)
     - Closure run D
   * - closure E1, run D's clock tree database routed with Metal3 unadjusted (8 threads)
     - a9322fe (flow), 3e0817d (database)
     - 3
     - grt (stopped with overflow after 100 extra passes; -8.582 ns, TNS -1,743 ns on its wires before repair)
     - -
     - -
     - -
     - 178 after 100 extra passes (6,686 before them, probe)
     - not routed
     - -
     - Closure run E
   * - closure E, Metal3 unadjusted, west corner without rows (8 threads)
     - a9322fe
     - 3
     - grt (stopped with overflow after 72 extra passes)
     - -1.755 (clock tree); -1.645 (place)
     - -378 (clock tree); -829 (place)
     - 0.006 (clock tree)
     - 336 after 72 extra passes (6,566 before them, probe)
     - not routed
     - design 3,587,902 (67%)
     - Closure run E
   * - closure F, walker port state and close compare registered (6 threads)
     - 567d946
     - 3
     - grt (stopped during the initial route)
     - -2.248 (clock tree); -1.678 (place)
     - -480 (clock tree); -422 (place)
     - 0.017 (clock tree)
     - 85,145 before extra passes (probe)
     - not routed
     - design 3,649,435 (68%)
     - Closure run E
   * - closure G, walker port state only, run E's flow (6 threads)
     - dd29489 (tree)
     - 3
     - place
     - -1.370 (place)
     - -367 (place)
     - -0.401 (place, before hold repair)
     - 2,050 on the placed database (probe; run E's placed database 3,574)
     - not routed
     - design 3,340,701 (62%, place)
     - Closure run E
   * - closure H, walker port state, neither corner with rows (8 threads)
     - e365ca3 (flow), dd29489 (RTL)
     - 3
     - grt (stopped in its setup repair)
     - -6.500 (route wires, before repair); -2.597 (clock tree); -0.938 (place)
     - -1,639 (route wires); -594 (clock tree); -191 (place)
     - 0.043 (clock tree)
     - 0 after 14 extra passes
     - not routed
     - design 3,529,360 (66%, clock tree)
     - Closure runs H to K
   * - closure I, legalisation without padding (8 threads)
     - ff63bdb
     - 3
     - grt
     - -3.307 (grt stage; next path -1.76); -1.211 (clock tree); -0.780 (place)
     - -646 (grt stage); -265 (clock tree); -140 (place)
     - 0.017 (grt stage)
     - 0 after 9 extra passes, 0 after repair
     - not routed
     - design 3,525,880 (66%, clock tree)
     - Closure runs H to K
   * - closure J, split turn view and pick cycle (8 threads)
     - 1333b7f
     - 3
     - grt (setup repair running)
     - -10.180 (route wires, before repair); -1.489 (clock tree); -0.653 (place)
     - -2,850 (route wires); -130 (clock tree); -164 (place)
     - 0.042 (clock tree)
     - 0 after 30 extra passes
     - not routed
     - design 3,617,792 (67%, clock tree)
     - Closure runs H to K
   * - closure K, configuration write strobes and read index copies (8 threads)
     - 2185356
     - 3
     - grt (extra passes running)
     - -0.940 (clock tree); -0.540 (place)
     - -171 (clock tree); -115 (place)
     - 0.041 (clock tree)
     - over 52 extra passes, not finished
     - not routed
     - design 3,641,271 (68%, clock tree)
     - Closure runs H to K
   * - closure L, outer strips facing the corners, corners with rows (8 threads)
     - c93a2ea
     - 3
     - grt (stopped on overflow after 100 extra passes)
     - -1.236 (clock tree); -0.958 (place)
     - -217 (clock tree); -493 (place)
     - 0.029 (clock tree)
     - 1 after 100 extra passes (one edge over the first strip); placed database 8,375, 0 after 16 extra passes (probes)
     - not routed
     - design 3,687,306 (69%, clock tree)
     - Closure runs L and M
   * - closure M, run L with the close hold registered a cycle early (6 threads)
     - 03c6b67 (branch, not merged)
     - 3
     - grt (stopped on overflow after 100 extra passes)
     - -1.173 (clock tree); -0.750 (place)
     - -232 (clock tree); -199 (place)
     - 0.026 (clock tree)
     - 16 after 100 extra passes, over the first two strips
     - not routed
     - design 3,657,392 (68%, clock tree)
     - Closure runs L and M
   * - closure I, detailed route probe of four passes (8 threads)
     - ff63bdb
     - 3
     - drt (second pass running)
     - not read
     - not read
     - not read
     - 0 (global route)
     - 353,993 router violations after the first pass, 349,736 at 80% of the second
     - as run I
     - Closure runs H to K
   * - closure L, detailed route probe of one pass (8 threads)
     - c93a2ea
     - 3
     - drt (one pass, probe)
     - not read
     - not read
     - not read
     - 1 (global route, congested database)
     - 449,963 router violations after the first pass
     - as run L
     - Closure run N
   * - placement without kept trial buffers, on run L's netlist (4 threads)
     - d84b4a3 (branch)
     - 3
     - place
     - -1.180 (place)
     - -1,082 (place)
     - -0.391 (place, ideal clocks)
     - 257 (initial global route probe, flow adjustments); 0 within 40 extra passes at 0.65 / 0.5 / 0.15 / 0.15
     - not routed
     - design 3,290,003 (61%, place)
     - Closure run N
   * - closure N, trees on the final placement and close terms beside the pick (8 threads)
     - 64e313c
     - 3
     - grt (running when recorded)
     - -1.786 (clock tree); -1.289 (place)
     - -140 (clock tree); -1,039 (place)
     - 0.022 (clock tree)
     - not read
     - not routed
     - design 3,644,598 (68%, clock tree)
     - Closure run N
   * - RTL walker word checks, synthesis only
     - e30478e
     - 3
     - synth
     - -
     - -
     - -
     - -
     - not routed
     - 3,526,033 incl. SRAMs (synthesis)
     - RTL change after freeze: walker word checks
   * - turn terms and pending bits, synthesis only (4 threads)
     - 0c43cd0
     - 3
     - synth
     - -0.327 (unplaced, ideal clocks; main -0.245)
     - -0.474 (unplaced, 3 endpoints; main -0.245, 1)
     - not read
     -
     - not routed
     - synthesized 3,505,163 (main 3,545,196)
     - RTL change after freeze: port terms and pending bits of the turn
   * - closure N rebuilt, flow and RTL of run N (8 threads)
     - 2fbbdf8
     - 3
     - place (clock tree stage stopped)
     - -1.289 (place)
     - -1,038.6 (place)
     - -0.318 (place, ideal clocks)
     - 10 after 100 extra passes, all on edges with no capacity over two SRAM strips (global route probe of the placed database, flow adjustments)
     - not routed
     - design 3,334,728 (62%, place)
     - Closure run O
   * - closure O, retimed turn terms and walker checks (4 threads)
     - 82c3bb6; grt stage d745c10
     - 3
     - grt (stopped on 175 overflow after 83 extra passes)
     - -1.054 (place); -0.928 (cts)
     - -461.1 (place); -18.6 (cts)
     - -0.393 (place, ideal clocks); +0.045 (cts)
     - 175 (grt, Metal4 109, Metal5 59, Metal3 7)
     - not routed
     - design 3,339,407 (62%, place); 3,647,178 (68%, cts)
     - Closure run O
   * - closure P, pick and swap check retiming (4 threads)
     - 18c5ac8
     - 3
     - place (clock tree stage running when recorded)
     - -0.650 (place)
     - -611.8 (place)
     - -0.278 (place, ideal clocks)
     - not read
     - not routed
     - design 3,408,441 (63%, place)
     - Closure run O
   * - pick hold compare, pending streams, order matrix and counted time, synthesis only (3 threads)
     - 79330a9
     - 3
     - synth
     - -0.075 (unplaced, ideal clocks; main -0.019)
     - -0.075 (unplaced, 1 endpoint; main -0.019, 1)
     - not read
     -
     - not routed
     - synthesized 3,545,727 (main 3,545,931)
     - RTL change after freeze: hold compare, pending streams, order matrix and counted time of the pick
   * - swap check and gate cycle terms, synthesis only (3 threads)
     - 274ba34
     - 3
     - synth
     - 0.169 (unplaced, ideal clocks; main -0.019)
     - 0 (unplaced; main -0.019, 1 endpoint)
     - not read
     -
     - not routed
     - synthesized 3,661,307 (main 3,545,931)
     - RTL change after freeze: swap check and gate cycle terms
   * - closure Q, RTL before the scheduler mends (6 threads)
     - a28bc66
     - 3
     - place
     - -0.991 (place)
     - -1,161.4 (place)
     - -0.300 (place, ideal clocks)
     - 518 (global route probe of the placed database, 82 extra passes)
     - not routed
     - design 3,422,100 (64%, place)
     - Closure runs Q and R
   * - closure R, scheduler mends (6 threads)
     - acee04c
     - 3
     - place (clock tree stage stopped)
     - -3.652 (place)
     - -8,251.2 (place)
     - -0.399 (place, ideal clocks)
     - 1,131 (probe, 88 extra passes)
     - not routed
     - design 3,511,721 (65%, place)
     - Closure runs Q and R
   * - closure R2, run R with the west corner closed (4 threads)
     - 0c449a1
     - 3
     - place
     - -2.975 (place)
     - -9,477.1 (place)
     - -0.207 (place, ideal clocks)
     - 119 (probe)
     - not routed
     - design 3,497,860 (65%, place)
     - Closure runs Q and R
   * - closure R3, long frame count per port (5 threads)
     - 9941212
     - 3
     - place
     - -2.899 (place)
     - -14,226.1 (place)
     - -0.311 (place, ideal clocks)
     - not run
     - not routed
     - design 3,581,684 (67%, place)
     - Closure runs Q and R
   * - closure S, landing tree with the west corner closed (4 threads)
     - bccee2b
     - 3
     - place
     - -2.925 (place)
     - -11,059.9 (place)
     - -0.244 (place, ideal clocks)
     - not run on the placed database
     - not routed
     - design 3,545,512 (66%, place)
     - Closure runs Q and R
   * - closure S back end, clock tree and global route of run S (6 threads)
     - 1db957b
     - 3
     - cts, grt
     - -4.183 (cts)
     - -14,985.2 (cts)
     - +0.035 (cts)
     - 25,307 (grt stage, stopped on overflow)
     - not routed
     - design 3,861,033 (72%, cts)
     - Closure runs Q and R
   * - closure T, take records, release room, SWAP_LATE at the arm, retimed terms, 23 chains (4 threads)
     - 2d4ae16
     - 3
     - place
     - -0.974 (place)
     - -745.5 (place)
     - -0.179 (place, ideal clocks)
     - not run
     - not routed
     - design 3,703,666 (69%, place)
     - Closure run T
   * - closure T clock tree (6 threads)
     - 2d4ae16
     - 3
     - cts
     - -2.682 (cts)
     - -339.4 (cts)
     - +0.024 (cts)
     - not run
     - not routed
     - design 4,027,876 (75%, cts)
     - Closure run T
   * - closure T clock tree database, global route probes (30 passes, 6 and 5 threads)
     - 2d4ae16
     - 3
     - grt probe
     - -2.682 (cts)
     - -339.4 (cts)
     - +0.024 (cts)
     - 103,334 at adjustments 0.65/0.50/0.15/0.15; 28,787 at 0.45/0.35/0.10/0.10
     - not routed
     - design 4,027,876 (75%, cts)
     - Closure run U
   * - closure U, added cells spread before legalisation (6 threads)
     - 6ad839f
     - 3
     - place
     - -1.040 (place)
     - -1,079.8 (place)
     - -0.260 (place, ideal clocks)
     - not run
     - not routed
     - design 3,738,390 (69%, place)
     - Closure run U
   * - closure U clock tree (5 threads) and global route probe (30 passes, 5 threads)
     - 6ad839f
     - 3
     - cts, grt probe
     - -1.651 (cts)
     - -125.4 (cts)
     - +0.045 (cts)
     - 222 at adjustments 0.45/0.35/0.10/0.10
     - not routed
     - design 4,054,148 (75%, cts)
     - Closure run U
   * - closure U2, east corner rows in its upper half only (5 threads, not kept)
     - 6ad839f with the east corner change
     - 3
     - cts
     - -8.316 (cts); -0.669 (place)
     - -3,083.0 (cts); -345.5 (place)
     - +0.008 (cts)
     - not run
     - not routed
     - design 4,049,356 (75%, cts)
     - Closure run U
   * - closure U global route stage (6 threads)
     - 6db10f7
     - 3
     - grt, stopped on overflow
     - -1.651 (cts)
     - -125.4 (cts)
     - +0.045 (cts)
     - 57 after 100 passes (grt stage), all over the last two strips
     - not routed
     - design 4,054,148 (75%, cts)
     - Closure run U
   * - closure V global route stage, antenna repair held to no overflow (6 threads, stopped in its first antenna round)
     - e5c694a
     - 3
     - grt, stopped
     - -1.793 (grt setup repair, estimate)
     - -935.1 (grt setup repair, estimate)
     - +0.001 (grt hold repair)
     - 0 initial and after repair
     - not routed
     - not read
     - Closure run V
   * - closure V global route stage (6 threads)
     - ced8709
     - 3
     - grt
     - -8.965 (grt end, estimate)
     - -2,670.9 (grt end, estimate)
     - -0.226 (grt end, estimate)
     - 0 initial and after repair
     - not routed
     - design 4,095,773 (76%, grt)
     - Closure run V
   * - closure V detailed route, three passes (12 threads), extraction probe
     - ced8709
     - 3
     - drt, stopped
     - -6.492 (extracted, probe)
     - -1,636.6 (extracted, probe)
     - -0.076 (extracted, probe)
     - -
     - 62,649 router violations
     - design 4,095,773 (76%, drt)
     - Closure run V
   * - closure V3, outer channels open to the spreading (6 threads)
     - 59380fe
     - 3
     - place
     - -1.144 (place)
     - -1,261.1 (place)
     - -0.219 (place, ideal clocks)
     - not run
     - not routed
     - design 3,739,675 (70%, place)
     - Closure run V
   * - closure V3 clock tree (5 threads) and global route probe (without the SRAM diodes, 8 threads)
     - 59380fe
     - 3
     - cts, grt probe
     - -1.175 (cts)
     - -139.6 (cts)
     - +0.044 (cts)
     - 0 after 8 passes (probe)
     - not routed
     - design 4,060,112 (75%, cts)
     - Closure run V
   * - closure V3 repeated after a rebuild of the front end (6 threads)
     - 708a9c3
     - 3
     - place
     - -1.144 (place)
     - -1,261.1 (place)
     - -0.219 (place, ideal clocks)
     - not run
     - not routed
     - design 3,739,675 (70%, place)
     - Closure run W
   * - closure W, east corner and rows up to y = 1,000 um at 85% during the spreading (8 threads)
     - 0b7ef8a with the box to y = 1,000 um
     - 3
     - place
     - -2.134 (place)
     - -1,660.3 (place)
     - -0.299 (place, ideal clocks)
     - not run
     - not routed
     - design 3,740,816 (70%, place)
     - Closure run W
   * - closure W2, east corner beside the band at 85% during the spreading (6 threads)
     - 0b7ef8a
     - 3
     - place
     - -1.863 (place)
     - -1,545.3 (place)
     - -0.317 (place, ideal clocks)
     - not run
     - not routed
     - design 3,739,540 (70%, place)
     - Closure run W
   * - closure W clock tree (5 threads)
     - 0b7ef8a with the box to y = 1,000 um
     - 3
     - cts
     - -1.561 (cts)
     - -251.7 (cts)
     - +0.022 (cts)
     - not run
     - not routed
     - design 4,059,713 (75%, cts)
     - Closure run W
