# Rebun-TAS

Rebun-TAS is the per-stream time-aware transmit scheduler of a ten-port 1 Gb/s TSN switch, implemented on IHP SG13G2 at
120 MHz. It keeps each port's gate control list in eight 512x64 SRAMs, asks the queue manager for the head frame of every
open window's stream, checks that the frame fits in what is left of the window, and grants the best one to the port's
MAC, with IEEE 802.3br hold for preemptable traffic. The block is one flat level, `rebun_tas`.

![Placed design: SRAM pairs along the south edge, keep-out left of centre](runs/images/placed.png)

The picture shows the placement of commit aa27395 (runs/band_channels.rst): the eight SRAMs stand in four
face-to-face pairs side by side in the middle of the south edge, their wrappers sit in the 120 um channels between
the strips of each pair, the band has no rows outside the channels, and the empty square is the keep-out of the
chip's temperature and process monitor.

![Routed design, supply grid and Metal1 hidden: Metal5 in red across the block and over the SRAMs](runs/images/routed_first.png)

The second picture is the final layout of commit 7e16aa3 (runs/routed_pass_first.rst), drawn by
scripts/layout_image.tcl (`make layout-image`): detailed routing stopped after seven passes with 9,551 violations, most of them north of the
outer SRAM pairs.

## Targets and measured results

Figures come from the runs named in the last column. A figure without a run is not measured yet.

| target (specification) | measured | commit | run |
|---|---|---|---|
| core clock 120 MHz at slow, 1.08 V, 125 C | sign-off on the routed layout (route stopped after seven passes): WNS -4.771 ns, TNS -2,525 ns, 2,682 of 37,479 endpoints, configuration unit read-back worst; met at typical (+0.645 ns) and fast; after global route -1.364 ns, TNS -175.6 ns | 7e16aa3, 32dae7d | runs/routed_pass_first.rst, runs/full_pass_first.rst |
| hold at fast, 50 ps uncertainty | sign-off: -0.029 ns at fast on 3 endpoints, -0.010 ns at typical on 1 | 7e16aa3 | runs/routed_pass_first.rst |
| time clock 125 MHz, scan shift 25 MHz | sign-off: time_clk setup +1.770 ns at slow in mode func; mode shift +13.56 ns at slow; hold as above | 7e16aa3 | runs/routed_pass_first.rst |
| port budgets 3.3 / 4.2 / 4.6 / 3.6 ns | constrained; no port path among the failing ones at the first placement | RTL b9f5e94, flow 101017c | runs/placement_first.rst |
| about 71,500 logic cells planned at ENTRIES = 3 (31,000 in the statement of work), 62,000 locked ceiling | 71,465 logic cells, 17,137 flip-flops at ENTRIES = 3 (65,164 before the timing pass) | a305d95 | runs/placement_timing_pass.rst |
| ENTRIES 3 to 6, nearest 31,000 cells | 3 | 101017c | runs/synthesis_entries.rst |
| 3:2 outline at 52% starting utilization | 2,840.64 x 1,893.78 um, 52.28% after scan replacement | d8ce205 | make check-floorplan (CI, clean clone) |
| keep-out 150 x 150 um at 35% / 60%, no cells, no Metal1-3 | placed, floorplan check 25 of 25 | d8ce205 | make check-floorplan (CI, clean clone) |
| pin sides, SRAM orientation, chains of at most 1,000 flops | floorplan check 25 of 25 on the final database; 20 chains, longest 900 flops | 7e16aa3 | runs/routed_pass_first.rst |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routed to Metal5 only; 9,551 router violations after seven passes (4 h 08 min at 12 threads); sign-off routing 9,126 markers and 2,914 shorts, DRC 2,585 markers (832 NW.b1 at the channel rows), LVS 364 shorts, 298 antenna nets | 7e16aa3 | runs/routed_pass_first.rst |
| static IR drop within 36 mV per rail | 0.755 mV (0.06%) on each rail at 103.0 mW, from the 1,577 feed points where the assumed chip TopMetal2 grid crosses the block's straps | 7e16aa3 | runs/routed_pass_first.rst |
| head checks per 1,000 cycles at least 990 | 1,000 (bench run workload) | a305d95 | signoff --only bench |
| bench, twelve runs | 12 of 12 pass (16 of 16 bench items), ENTRIES = 3 | 807c5ba | signoff --only lock,design,bench,coverage,mutants (runs/bench_weaknesses.rst) |
| mutants 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (pass); survivors 5, 6, 28, 110, each proved to change no output | 807c5ba | signoff --only mutants, make proofs (runs/bench_weaknesses.rst) |
| coverage 90% of lines and branches | 99.82% lines, 99.48% branches | 807c5ba | signoff --only coverage (runs/bench_weaknesses.rst) |
| clock skew at the registers | sign-off: skew 0.439 ns, latency 2.82 ns at slow, clock slew 289 ps at typical against 150 ps at 96 pins; port skew 0.219 ns | 7e16aa3 | runs/routed_pass_first.rst |
| RC and margin correlation | global-route estimate 19.6% under the nominal extraction in total wire capacitance, arrival 10.8% early on the 200 worst setup endpoints; Metal5 fitted at 2.5 times the platform's capacitance; margin table not made | 7e16aa3 | runs/routed_pass_first.rst |

## Status

The design is not signed off. The first whole `signoff` run, in both modes on the routed full-size layout of commit
7e16aa3, ends SIGNOFF FAIL: 22 checks pass, and routing, antenna, drc, lvs, slack, clocks, electrical and record fail
(runs/routed_pass_first.rst; every miss stands in signoff/pending with its figure). Detailed routing was stopped
after seven passes by design of that run, so the layout is not clean.

Closed:
- Specification, interface note, integration notes and design review table (doc/). The plan takes the measured size,
  about 71,500 logic cells at ENTRIES = 3, with the function unchanged, and the floorplan keeps the outline of the RTL
  freeze (die 2,860.80 x 1,916.46 um) whatever the netlist.
- Full-size RTL of every unit, with the reference model and a self-checking bench whose twelve runs pass. The mutant
  and coverage bars are met and both run in CI.
- RTL freeze: the RTL of commit a305d95 is frozen. Later RTL changes need a reason from a report, a review or a
  failing test. Commit 410c104 registers the walker's placement decision and the swap check's port need, with the
  clock tree's worst path as the reason (runs/rtl_walker_write.rst).
  Commit 8d6f207 registers the configuration read-back in two stages, with the routed worst path as the reason
  (runs/rtl_config_readback.rst); it has not been placed or routed yet.
- The whole flow to GDS and the hand-off views: `make signoff` from the committed files runs every stage, the whole
  sign-off and the project's own checks. Detailed routing ends after `ROUTE_PASSES` router passes (seven) with what
  violations remain, so that a pass fits in a working session (runs/routed_pass_first.rst).
- On the routed layout, sign-off's function checks (bench, coverage, mutants, gatesim on both netlists), logic
  checks (size, equiv, rtl, structure, crossings), placement, macros, grid, power, IR drop (0.755 mV), corners,
  parasitics, sdc, constrained, exceptions and goals pass (runs/routed_pass_first.rst).
- The floorplan check passes 25 of 25 on the final database, and the project's own scan shift and four-state
  simulations pass on the final netlist in `make signoff` (runs/own_checks.rst, runs/routed_pass_first.rst).
- The first data for the RC fit: the global-route estimate against OpenRCX per layer, in total wire capacitance and
  on the 200 worst setup endpoints (runs/routed_pass_first.rst).
- The SRAM band holds no foreign logic: fenced 120 um channels, no rows in the band outside them, and single-cut
  supply vias over the strips (runs/band_channels.rst).

Open:
- Routing: 9,551 router violations after seven passes, 83% of them in two windows north of the outer SRAM pairs,
  where 28% more wiring passes than over the middle pairs (runs/routed_pass_first.rst); hence the routing, drc (1,753
  metal markers), lvs (364 shorts) and antenna (298 nets) misses.
- DRC NW.b1 (832 markers): the channel rows began 2.10 to 2.22 um from the SRAM strips. The floorplan now stops them
  3 um away (commit 7df47e9); no routed run has this floorplan yet.
- Setup misses by 4.771 ns at sign-off (TNS -2,525 ns), against 1.364 ns after global route: the routed wires of the
  congested windows carry far more load than estimated, and no timing repair runs after detailed routing yet. Hold
  misses by 0.029 ns at fast on 3 endpoints. 399 pins break their slew limit and 404 their capacitance limit at slow;
  clock slew is 289 ps at typical against 150 ps; one time_clk buffer drives 16 loads against 8; two SRAM data
  inputs break their slew limit at typical and fast.
- Changes for the next run, committed after this run and not yet built to a routed layout: global-route adjustments
  0.30, 0.30, 0 and 0, which move 15% of the Metal2 and Metal3 demand up with no overflow in a probe (commit
  08b4abb), and the per-layer RC values fitted on this run (flow/rc.tcl, commit e3ae34e).
- Sign-off's record check has no runs/signoff.csv to compare with; the first routed run is not recorded while its
  figures still move.
- Every SRAM strip has a column of global route edges with no capacity, 32 to 51 um inside its pin edge, whose cause
  is not found (runs/full_pass_first.rst).
- A proposed set of RTL timing changes (branch `timing-after-cts`, not merged) reaches -1.475 ns after the clock tree,
  but its global route stopped with 22 overflow at the earlier adjustments (runs/full_pass_first.rst).
- Bench weaknesses: a 1 ns change of the hold point that drives `gnt_hold` is not visible to the bench, because the
  bench knows the core time only within its stated error. The specification now fixes the hold timing to the cycle
  and the bench checks it within that error (runs/bench_weaknesses.rst). Mutants 5, 6, 28 and 110 still count as
  survivors in the mutant check, and each has a proof that it changes no output (`make proofs`). The walker's wrap
  drop term is redundant by a proof that assumes the shared check's start-near result, which has no proof of its own.
  The pick unit's close hold term of the pick cycle is redundant too (runs/full_pass_first.rst).
- The margin table has not been made.
- The LEF view is written with every layer bloated over the whole outline, so it does not show the keep-out's
  opening on Metal1 to Metal3 (doc/integration.rst).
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
| `make cts`, `grt`, `drt`, `fill`, `final`, `views`, `eco` | clock tree to hand-off views; `drt` stops after `ROUTE_PASSES` passes |
| `make rc-correlation`, `layout-image` | global-route estimate against extraction; picture of the final layout |
| `make power-sources` | the chip's feed points for the IR-drop check, from the final database |
| `make scan-shift`, `four-state`, `four-state-rtl` | the project's own scan shift and four-state simulations |
| `make signoff` | every stage to the views, the whole `signoff run`, then the project's own checks |
| `make bench` | lock, design and bench checks of `signoff` |
| `make proofs` | proofs of logic that no bench run reaches, each with a changed copy that must fail |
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
