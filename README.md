# Rebun-TAS

Rebun-TAS is the per-stream time-aware transmit scheduler of a ten-port 1 Gb/s TSN switch, implemented on IHP SG13G2 at
120 MHz. It keeps each port's gate control list in eight 512x64 SRAMs, asks the queue manager for the head frame of every
open window's stream, checks that the frame fits in what is left of the window, and grants the best one to the port's
MAC, with IEEE 802.3br hold for preemptable traffic. The block is one flat level, `rebun_tas`.

![Clock tree database of closure run N: three SRAM pairs and two outer strips along the south edge, corners with rows, keep-out left of centre](runs/images/cts_run_n.png)

The picture shows the cells of closure run N after its clock tree stage (commit 64e313c, runs/closure_run_n.rst),
drawn by scripts/layout_image.tcl from that database: the eight SRAMs stand as three face-to-face pairs in the middle
of the south edge with one outer strip at each end facing into its corner, their wrappers sit in the 120 um channels
between the strips of each pair and beside the outer strips' pin edges, the corners beside the band hold ordinary
rows, and the empty square is the keep-out of the chip's temperature and process monitor.

![Routed design, supply grid and Metal1 hidden: Metal5 in red across the block and over the SRAMs](runs/images/routed_first.png)

The second picture is the final layout of commit 7e16aa3 (runs/routed_pass_first.rst), drawn by
scripts/layout_image.tcl (`make layout-image`): detailed routing stopped after seven passes with 9,551 violations, most of them north of the
outer SRAM pairs.

## Targets and measured results

Figures come from the runs named in the last column. A figure without a run is not measured yet.

| target (specification) | measured | commit | run |
|---|---|---|---|
| core clock 120 MHz at slow, 1.08 V, 125 C | sign-off on the routed layout (route stopped after seven passes): WNS -4.771 ns, TNS -2,525 ns, 2,682 of 37,479 endpoints, configuration unit read-back worst; met at typical (+0.645 ns) and fast. Closure run H (neither corner beside the band with rows): -2.597 ns, TNS -594 ns after the clock tree; -6.500 ns on its global route's wires before repair. Run I (legalisation without padding): -1.211 ns, TNS -265 ns after the clock tree; after the global route stage -3.307 ns, TNS -646 ns (one net at 4.9 ns slew, the next path -1.76 ns). Run J (split turn view, pick cycle): -0.653 ns, TNS -164 ns after placement; -1.489 ns, TNS -130 ns, 330 endpoints after the clock tree; -10.180 ns, TNS -2,850 ns on its global route's wires before repair (its setup repair still running). Run K (configuration write strobes and read index copies): -0.540 ns, TNS -115 ns after placement; -0.940 ns, TNS -171 ns, 280 endpoints after the clock tree, pick cycle worst. Run L (corners beside the band as placement area): -0.958 ns, TNS -493 ns after placement; -1.236 ns, TNS -217 ns, 280 endpoints after the clock tree, port offset into the grant's stream number worst. Run N (buffer trees built on the final placement, close terms beside the pick): -1.289 ns, TNS -1,039 ns after placement; -1.786 ns, TNS -140 ns, 304 endpoints after the clock tree, the lookahead port's lead and suspended sum worst. Run O (turn terms and walker checks retimed): -1.054 ns, TNS -461 ns, 1,639 endpoints after placement (run N rebuilt: -1.289 ns, TNS -1,039 ns, 2,667); -0.928 ns, TNS -18.6 ns, 70 endpoints after the clock tree, the swap check's change compares worst. Earlier runs in their records | 7e16aa3; e365ca3; ff63bdb; 1333b7f; 2185356 (run K); c93a2ea (run L); 64e313c (run N); 82c3bb6 (run O) | runs/routed_pass_first.rst; runs/closure_runs_h_k.rst; runs/closure_runs_l_m.rst; runs/closure_run_n.rst; runs/closure_run_o.rst |
| hold at fast, 50 ps uncertainty | sign-off: -0.029 ns at fast on 3 endpoints, -0.010 ns at typical on 1 | 7e16aa3 | runs/routed_pass_first.rst |
| time clock 125 MHz, scan shift 25 MHz | sign-off: time_clk setup +1.770 ns at slow in mode func; mode shift +13.56 ns at slow; hold as above | 7e16aa3 | runs/routed_pass_first.rst |
| port budgets 3.3 / 4.2 / 4.6 / 3.6 ns | constrained; no port path among the failing ones at the first placement | RTL b9f5e94, flow 101017c | runs/placement_first.rst |
| about 71,500 logic cells planned at ENTRIES = 3 (31,000 in the statement of work), 62,000 locked ceiling | 78,776 logic cells and 18,281 flip-flops at ENTRIES = 3 with the split turn view and pick cycle (74,206 and 18,021 before them); the configuration unit's write strobes and read index copies add 61 flip-flops (79,253 logic cells and 18,342 flip-flops in all), and the port enable flags 20 more. Counted the same way: every cell but the synthesis buffers and the SRAMs | 1333b7f; 2185356 | runs/rtl_turn_view_pick_cycle.rst; runs/rtl_config_write.rst |
| ENTRIES 3 to 6, nearest 31,000 cells | 3 | 101017c | runs/synthesis_entries.rst |
| 3:2 outline at 52% starting utilization | 2,840.64 x 1,893.78 um core, fixed at RTL freeze (52.28% on the freeze netlist). With the present netlist 54.84% after scan replacement (commit eb65e85, CI), which the floorplan check reports as waived on the freeze die (it fails outside 52 +/- 1% on any other die, and at the placement density) | d5394c1; eb65e85 | make check-floorplan (CI, clean clone) |
| keep-out 150 x 150 um at 35% / 60%, no cells, no Metal1-3 | placed, floorplan check 25 of 25 | d5394c1 | make check-floorplan (CI, clean clone) |
| pin sides, SRAM orientation, chains of at most 1,000 flops | floorplan check 25 of 25 on the final database; 20 chains, longest 900 flops. 25 of 25 on the globally placed database of the present netlist, longest chain 918 flops | 7e16aa3; d5394c1 | runs/routed_pass_first.rst; make check-floorplan (CI, clean clone) |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routed to Metal5 only; 9,551 router violations after seven passes (4 h 08 min at 12 threads); sign-off routing 9,126 markers and 2,914 shorts, DRC 2,585 markers (832 NW.b1 at the channel rows), LVS 364 shorts, 298 antenna nets. Probe of one router pass on run L's global route (before the placement change of 8d5e09d): 449,963 violations | 7e16aa3; c93a2ea | runs/routed_pass_first.rst; runs/closure_run_n.rst |
| static IR drop within 36 mV per rail, of which the block keeps 12 mV (1%), the share that sign-off holds it to | 0.755 mV (0.06%) on each rail at 103.0 mW, from the 1,577 feed points where the assumed chip TopMetal2 grid crosses the block's straps, on the grid of that run (straps every 34.2 um). The present grid (85.52 um) is estimated at about 0.13 mV against the block's 12 mV share and has not been signed off | 7e16aa3; 8b747f3 | runs/routed_pass_first.rst; doc/specification.rst, Power grid |
| head checks per 1,000 cycles at least 990 | 1,000 (bench run workload) | a305d95 | signoff --only bench |
| bench, twelve runs | 12 of 12 pass (16 of 16 bench items), ENTRIES = 3 | d5394c1 | make ci (CI, clean clone) |
| mutants 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (pass) on 18c5ac8. Survivors 5 (offset of port 9 never reset), 6 (`entry_valid` never reset) and 23 (the gate cycle state bit in the wrap term, port 3) of the full draw and 110 (the wrap case in the gate cycle boundary flag) of the control draw, the same places and changes as survivors 4, 6, 24 and 111 of 82c3bb6's draw, are proved to change no output (`make proofs`: lost reset, gate cycle state, gate cycle boundary; runs/bench_weaknesses.rst) | 18c5ac8 | signoff --only lock,design,bench,coverage,mutants |
| coverage 90% of lines and branches | 99.85% lines (1,984 of 1,987), 98.66% branches (661 of 670) | 18c5ac8 | signoff --only lock,design,bench,coverage,mutants |
| clock skew at the registers | sign-off: skew 0.439 ns, latency 2.82 ns at slow, clock slew 289 ps at typical against 150 ps at 96 pins; port skew 0.219 ns. Closure run C after the tree (placement estimate): 4 register clock pins over 0.23 ns at slow, the equivalent of 150 ps at typical, against 59 without the span limit on gate copies; no tree net over 8 loads | 7e16aa3; 8b747f3 | runs/routed_pass_first.rst; runs/closure_floorplan_grid.rst |
| RC and margin correlation | global-route estimate 19.6% under the nominal extraction in total wire capacitance, arrival 10.8% early on the 200 worst setup endpoints; Metal5 fitted at 2.5 times the platform's capacitance. Every corner's estimate now takes that corner's extraction scale. `make rc-correlation` and `make margin-check` are steps of `make signoff` and judge both results on the routed run; no routed run has had them, and the margin table is not derived yet (both stand in signoff/pending) | 7e16aa3 | runs/routed_pass_first.rst |

## Status

The design is not signed off. The last whole `signoff` run, in both modes on the routed full-size layout of commit
7e16aa3, ends SIGNOFF FAIL: 22 checks pass, and routing, antenna, drc, lvs, slack, clocks, electrical and record fail
(runs/routed_pass_first.rst; every miss stands in signoff/pending with its figure). No later run has reached detailed
routing. The closure work since then changed the RTL, the grid, the floorplan, the clock tree and legalisation, and
its runs now reach global route with no overflow (runs/closure_runs_h_k.rst), but setup on the route's wires still
misses by nanoseconds, so detailed routing has not been started.

Closed:
- Specification, interface note, integration notes and design review table (doc/). The plan takes the measured size,
  about 71,500 logic cells at ENTRIES = 3, with the function unchanged, and the floorplan keeps the outline of the RTL
  freeze (die 2,860.80 x 1,916.46 um) whatever the netlist.
- Full-size RTL of every unit, with the reference model and a self-checking bench whose twelve runs pass. The mutant
  and coverage bars are met and run in CI. The four survivors of the present draw have proofs that they change no
  output (`make proofs`, in CI), as runs/bench_weaknesses.rst and runs/rtl_live_close.rst describe.
- RTL freeze: the RTL of commit a305d95 is frozen. Later RTL changes need a reason from a report, a review or a
  failing test. Commit 410c104 registers the walker's placement decision and the swap check's port need, with the
  clock tree's worst path as the reason (runs/rtl_walker_write.rst). Commits a40fcca and 8d6f207 register the
  configuration read-back in two stages, with the routed worst path as the reason (runs/rtl_config_readback.rst).
  Commits 6b1124f to 64bdb55 register the walker's table view, the pick's turn view and pick-cycle offset, and the
  swap check's slot offset a cycle early, each an exact retiming, with the placed and clock tree worst paths as the
  reason (runs/rtl_retiming_views.rst). Commit bc684c4 registers the walker's port state from next state (runs/rtl_stage4_close.rst).
  Commits 32182a1 to 8c726f7 split the turn view into window, staged window and load bit and shorten the pick cycle,
  with run H's clock tree paths as the reason, and commits c8f0b0a and bb48ebf register the configuration unit's write
  strobes and copy its read index per port, with run I's global route paths as the reason, and commit e789576 registers
  each port's enable flags beside its cycle times, with run J's clock tree paths as the reason; each is an exact
  retiming proved equivalent outside the repository (runs/rtl_turn_view_pick_cycle.rst, runs/rtl_config_write.rst,
  runs/rtl_port_enables.rst). Commits 8c13ce3 and 8e9b694 register the turn's close hold a cycle early and compare
  the entries' close in the pick against the pick's own registers, with runs L and M's clock tree paths as the reason;
  both are exact, proved equivalent outside the repository, and cost 76 flip-flops and about 3,600 cells
  (runs/rtl_live_close.rst). Commit e30478e forms the walker's list step and events from registers of the word's
  checks, and commits 765d622 and 0c43cd0 sum the turn's port terms after the turn registers and form the turn's
  pending terms for each take, with run N's clock tree families as the reason; each is exact, proved equivalent
  outside the repository (1,407 and 11,678 points), and the three together take 34 flip-flops off
  (runs/rtl_walker_word.rst, runs/rtl_turn_terms.rst). Commits 87df1e3 and 79330a9 register the pick's hold point
  compare for every port, select the turn's pending streams a cycle early, compare the order matrix for both windows
  and choose the counted time before the turn registers, and commits 9cc7b39 to 274ba34 form the swap check's
  difference and slot terms a cycle ahead, choose the gate cycle's sums after the adders, open the boundary gate on the
  check's valid register and register the walker's list select, with run O's placement families as the reason; each
  is exact, proved equivalent outside the repository (11,668 and 9,138 points), and they add 167 flip-flops and 3.3%
  synthesized area (runs/rtl_pick_views.rst, runs/rtl_swap_terms.rst). Commit 8b03b77 registers the table's present
  and staged closes apart for the pick cycle and sums each port's lead and unpreemptible time ahead of the turn, with
  run O's clock tree families as the reason, exact by a proof outside the repository (5,838 points), for 94 flip-flops
  and 1.1% synthesized area (runs/rtl_pick_close.rst). Commits 87df1e3 and 79330a9 register every port's hold point
  compare, select the turn's pending streams and choose its counted time a cycle early, and compare the order matrix
  for both windows of each entry, with run O's placed families as the reason; they are exact, proved equivalent
  outside the repository (11,668 points), and add 100 flip-flops (runs/rtl_pick_views.rst).
- The whole flow to GDS and the hand-off views: `make signoff` from the committed files runs every stage, the whole
  sign-off and the project's own checks. Detailed routing runs to the router's own limit with antenna rounds, and
  `ROUTE_PASSES` stops it early in a probe only.
- The supply grid is sized from the IR budget and the band geometry (specification, Power grid): TopMetal1 straps every
  85.52 um instead of 34.2 um, 12,752 stacks to Metal1 instead of 26,780, 9 to 10% more Metal2, Metal4 and Metal5
  tracks, and half the initial global route overflow on the same placement (runs/closure_floorplan_grid.rst).
- The floorplan and the specification agree on the band: three face-to-face pairs and an outer strip at each end
  that faces into its corner, so the corners beside the band are placement area again (rows 4.10 mm2 instead of
  3.47 mm2; cells 60.7% of the rows after run L's clock tree against 70.2% in run K), and no rows between strips'
  backs (runs/closure_runs_l_m.rst; the earlier arrangement's corner overflow in runs/closure_run_e.rst). A guide for
  the fetch unit to the west edge was tried and dropped, as it pulled the active table away from pick.
- The zero-capacity global route edges inside every SRAM strip came from the router copying the SRAMs' Metal4
  obstruction onto Metal5, its top layer. The initial route now also takes TopMetal1 with no capacity, and Metal5 over
  a strip has 12.7 free tracks an edge instead of 3.0 (runs/sram_route_capacity.rst).
- Clock tree: gate copies are split by span as well as by count, and the tree's nets keep to eight loads. After the
  tree, 4 register clock pins exceed the slow-corner equivalent of the 150 ps limit, against 59 before.
- On the routed layout of 7e16aa3, sign-off's function checks, logic checks, placement, macros, grid, power, IR drop,
  corners, parasitics, sdc, constrained, exceptions and goals pass (runs/routed_pass_first.rst).
- The LEF view opens the keep-out on Metal1 to Metal3, and `make check-lef` checks it, so far on a LEF written from the
  globally placed database, since no final database of the present flow exists (runs/own_checks.rst).
- The SRAM band holds no foreign logic: fenced 120 um channels during global placement, and single-cut supply vias
  over the strips (runs/band_channels.rst).

Open:
- Setup on global route wires. Global route now ends with no overflow (runs H, I and J; 5 to 10 minutes). Run H's
  clock tree stage moved 9,239 cells more than 50 um in its legalisation, since the rows above the SRAM band were 90
  to 100% full once the padding was counted, and its route's wires gave -6.5 ns. Legalisation now packs without
  padding (run I: 392 cells moved more than 50 um, -1.211 ns after the tree, -3.307 ns after the global route stage
  with one outlier net, the next path at -1.76 ns). The split turn view and the shorter pick cycle (run J) took the
  clock tree stage to -1.489 ns and TNS -130 ns, but the netlist is 6% larger, the tiles of the row above the band
  reach 88 to 96%, the route needed 30 extra passes and 9% more wire, and setup on its wires before repair is
  -10.18 ns, with single gates on long nets in the configuration unit (its setup repair was still running at this
  writing). Run K adds the configuration unit's write strobes and read index copies: -0.540 ns after placement,
  -0.940 ns and TNS -171 ns after the tree (68% of the core), and its route was still in its extra passes after 52
  of them. Run L (commit c93a2ea) opens both corners beside the band to placement with the outer strips turned to
  face them, and takes the cells from 70.2% to 60.7% of the rows after the tree; its wires are 11% longer and the
  tree stage ends at -1.236 ns, TNS -217 ns (runs/closure_runs_l_m.rst). The configuration lists into the gate
  cycle units (registered enable flags of e789576) are no longer among its worst families. Left: the pick cycle
  from the port offset into the grant's stream number (120 endpoints, -1.236 ns after run L's tree; the close hold
  change of branch rtl-close-hold, run M, does not remove it), and the time synchronizer's adder. Run L's global route
  ran all 100 extra passes and stopped with one overflow, on an edge over the top of the first strip, and 23.1 M um
  of wire, 15% over run J's; run M stopped with 16, over the first two strips. Run N (commit 64e313c's flow with the
  close terms of commit 8e9b694) is described below; its clock tree stage ends at -1.786 ns and TNS
  -140 ns on 304 endpoints, the offset and close compares are gone from the pick cycle (the family into the grant's
  stream number now fails by 0.609 ns), and the worst families are the lookahead port's lead and suspended sum, the
  walker's list word and the fetch unit's clear port (runs/closure_run_n.rst). Its global route stage was
  stopped without a figure. Commits 765d622 and 0c43cd0 retime the first and the third of those families and
  commit e30478e the second, exactly in the RTL. Run O (commit 82c3bb6) carries them: after placement -1.054 ns, TNS
  -461 ns on 1,639 endpoints, against -1.289 ns, TNS -1,039 ns on 2,667 for run N rebuilt from its commit, and the
  retimed families no longer fail. Its clock tree stage ends at -0.928 ns, TNS -18.6 ns on 70 endpoints (run N:
  -1.786 ns, TNS -140 ns, 304), hold +0.045 ns, the swap check's change compares worst, then the table's entry close
  into the pick's live close (25 endpoints, -0.803 ns) (runs/closure_run_o.rst). The change compares, the hold
  reach and the swap take's paths into the walker are retimed in commits 87df1e3 to 274ba34, which run P carries.
- Detailed routing: a probe of four router passes on run I's global route ended its first pass with 353,993
  violations (158,587 on the first routed run), and one pass on run L's global route with 449,963, most of them
  shorts on Metal2 and Metal3, the layers that global route derated least (runs/closure_runs_h_k.rst,
  runs/closure_run_n.rst). Global placement had kept buffer trees built before it finished: run L's reset tree
  spanned 1.72 M um of net half-perimeter with leaf nets of 454 um for five loads. Placement now keeps none of its
  trial buffers, and repair buffers every net on the final placement (commit 8d5e09d): on run L's netlist the
  reset tree drops to 256,000 um, the legalised wire length from 15.9 M to 11.2 M um, and the initial global route
  of the placed database from 10,837 overflow and 19.95 M um of wire to 257 and 14.72 M um, for placement timing of
  -1.180 ns against -0.958 ns. Global route now derates Metal2 to Metal5 by 0.65, 0.5, 0.15 and 0.15 (commit
  64e313c), which routed that database with no overflow within 40 extra passes. On the placed database of run N's
  netlist, rebuilt, the same probe ended after 100 extra passes with 10 overflow, every one on a vertical edge with no
  capacity over the first two SRAM strips, one net each, and run O's placed database with 19. The tiles north of the
  first two strips are full on Metal3 and Metal5, so the router runs nets from the west corner along Metal5 in the
  last tile row inside a strip and up through a closed edge. The router's grid origin option does not move its tiles,
  and a one-row region adjustment changes nothing. Closing Metal5 in that row with a three-row region per strip
  (commit a2ac101, reverted) left run O's global route stage with 175 overflow after 83 extra passes, on the rows just
  below and on closed vertical edges over the west corner and the first three strips, so the demand north of and
  beside the first strips has to come down in the floorplan (runs/closure_run_o.rst). Run P (commit 18c5ac8, the pick
  and swap check retiming) places at -0.650 ns, TNS -612 ns on 3,029 endpoints with 7% more wire than run O, and its
  clock tree stage is running. No detailed route has run on the new placement yet.
- Every routed figure waits for a routed run of this flow: routing, antenna, drc (the NW.b1 fix of commit 7df47e9 is
  in a sign-off DRC trial on the placed layout, runs/closure_floorplan_grid.rst), lvs, hold, electrical limits,
  clock skew, IR drop on the new grid, and runs/signoff.csv.
- The ECO stage (flow/eco.tcl: its own extraction of the routed database, the list of endpoints that fail before it
  for `make margin-check`, then setup, hold and electrical repair and an incremental route) is written but has not
  run, since no routed database exists for the present flow. The same holds for `make margin-check` and the verdict
  of `make rc-correlation`.
- The margin table per stage has not been derived: it needs the shift from global route to extraction on a routed run
  of the present flow, which `make margin-check` and `make rc-correlation` then judge.
- Bench weaknesses: a 1 ns change of the hold point that drives `gnt_hold` is not visible to the bench, because the
  bench knows the core time only within its stated error. The specification fixes the hold timing to the cycle and the
  bench checks it within that error (runs/bench_weaknesses.rst). The walker's wrap drop term is redundant by a proof
  that assumes a bound on a waiting port's start. After a restart the start can lie up to 2^24 + 8,192 ns ahead of the
  core time, and the proof now allows for that. This upper bound is proved on the gate cycle unit with the shared
  check and divider. The lower bound, a start never more than 2^24 ns behind the core time, stays assumed, because no
  proof bounds how long the divider keeps a port waiting (runs/bench_weaknesses.rst). The pick unit's close hold term
  of the pick cycle is redundant too (runs/full_pass_first.rst).
- The hand-off views (doc/integration.rst, Hand-off views) now include Liberty timing and SPEF at the typical corner
  as well as slow and fast, but no view of the present flow has been written, since no final database exists.
- The LEF view keeps Metal4 to TopMetal1 covered over the keep-out, so the monitor's own connections need a decision
  at chip level (doc/integration.rst).
- The kit's extra DRC rules are left out of every run (`extra_rules = false`), as a release run leaves them out above
  10,000 cells.

## Building

The flow is our own Yosys and OpenROAD Tcl, one script per stage, driven by make. Every stage saves a database under
`build/` and reruns only when the content of its inputs changes.

| target | result |
|---|---|
| `make synth` | `build/flow/synth.v`, mapped netlist |
| `make floorplan` | outline, keep-out, SRAM pairs and pins |
| `make scan` | scan flops swapped in, before the power grid |
| `make pdn` | power grid |
| `make gpl` | global placement with scan chains stitched |
| `make place` | repaired and legalized placement, timing report |
| `make check-floorplan` | floorplan and scan targets held against the placed database |
| `make cts`, `grt`, `drt`, `eco`, `fill`, `final`, `views` | clock tree to hand-off views; the ECO stage repairs the routed database before fill |
| `make rc-correlation`, `margin-check`, `layout-image` | global-route estimate against extraction, the setup margin of global route against extraction before the ECO, picture of the final layout |
| `make unit-areas` | area of each unit in the synthesized netlist |
| `make check-lef` | the LEF view against the outline, the keep-out and the pins |
| `make power-sources` | the chip's feed points for the IR-drop check, from the final database |
| `make scan-shift`, `four-state`, `four-state-rtl` | the project's own scan shift and four-state simulations |
| `make sram-pins` | bench runs with every calendar SRAM's control, address and data pins watched for a change between clock edges |
| `make signoff` | every stage to the views, the whole `signoff run`, then the project's own checks (feed points, floorplan, scan shift, four-state, RC fit, stage margins, LEF view) |
| `make bench` | lock, design and bench checks of `signoff` |
| `make proofs` | proofs of logic that no bench run reaches, each with a changed copy that must fail, and a bounded counterexample with a changed copy that must pass |
| `make ci` | what CI runs |

The test command is `.ci/run`, which installs what it needs and calls `make ci`.

Tools the project needs, all on the `chip` machine image: `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT` with its platform files in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/cases/` | proofs and their wrappers, written for this project |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, common `rebun_tas.sdc`) |
| `flow/` | technology set-up, settings by stage, one script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface note, integration notes, design review |
| `runs/` | run table and run records |
