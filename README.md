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

## Targets and measured results

Figures come from the runs named in the last column. A figure without a run is not measured yet.

| target (specification) | measured | commit | run |
|---|---|---|---|
| core clock 120 MHz at slow, 1.08 V, 125 C | after the clock tree: WNS -2.000 ns, TNS -686.4 ns (active table staging, 9.1 ns of logic), RTL of a305d95; placed -1.325 ns, TNS -297.1 ns with the RTL of 410c104 (swap check operands worst) | 69b1023, dc372db | runs/clock_tree_copies.rst, runs/rtl_walker_write.rst |
| hold at fast, 50 ps uncertainty | +0.044 ns after the clock tree's hold repair (margin 0.05 ns), estimated parasitics | 69b1023 | runs/clock_tree_copies.rst |
| time clock 125 MHz, scan shift 25 MHz | constrained (func.sdc, shift.sdc); time_clk met after the clock tree in mode func; shift mode not timed yet | 44c6a5b | runs/clock_tree_trim.rst |
| port budgets 3.3 / 4.2 / 4.6 / 3.6 ns | constrained; no port path among the failing ones at the first placement | RTL b9f5e94, flow 101017c | runs/placement_first.rst |
| about 31,000 cells, 62,000 ceiling | 71,465 logic cells, 17,137 flip-flops at ENTRIES = 3 (65,164 before the timing pass) | a305d95 | runs/placement_timing_pass.rst |
| ENTRIES 3 to 6, nearest 31,000 cells | 3 | 101017c | runs/synthesis_entries.rst |
| 3:2 outline at 52% starting utilization | 2,840.64 x 1,893.78 um, 52.28% after scan replacement | d8ce205 | make check-floorplan (CI, clean clone) |
| keep-out 150 x 150 um at 35% / 60%, no cells, no Metal1-3 | placed, floorplan check 25 of 25 | d8ce205 | make check-floorplan (CI, clean clone) |
| pin sides, SRAM orientation, chains of at most 1,000 flops | floorplan check 25 of 25; 20 chains, longest 895 flops | d8ce205 | make check-floorplan (CI, clean clone) |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in the flow; three-pass global route probe 13,490 on the clock tree database, 88% horizontal, most of it above the band (was 62,805, and 15,312 in the band alone); full global route not finished, detailed route not run | 69b1023 | runs/clock_tree_copies.rst, runs/band_channels.rst |
| static IR drop within 36 mV per rail | not measured; feed points where an assumed chip TopMetal2 grid crosses the block's straps (doc/integration.rst) | 2f801f6 | |
| head checks per 1,000 cycles at least 990 | 1,000 (bench run workload) | a305d95 | signoff --only bench |
| bench, twelve runs | 12 of 12 pass, ENTRIES = 3 | dc372db | signoff --only bench (CI, clean clone) |
| mutants 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 (pass) | dc372db | signoff --only mutants (CI, clean clone) |
| coverage 90% of lines and branches | 99.82% lines, 99.48% branches, in CI | dc372db | signoff --only coverage (CI, clean clone) |
| clock skew at the registers | registers trimmed to 3.124 ns (latest); clock gates' own clock 0.7 ns earlier; SRAM clocks within 0.12 ns of their capture registers | 69b1023 | runs/clock_tree_copies.rst |
| RC and margin correlation | not measured (needs a routed run) | | |

## Status

The design is not signed off. No whole `signoff` run has been made, because the layout has not been routed yet.

Closed:
- Specification, interface note, integration notes and design review table (doc/).
- Full-size RTL of every unit, with the reference model and a self-checking bench whose twelve runs pass. The mutant
  and coverage bars are met and both run in CI.
- RTL freeze: the RTL of commit a305d95 is frozen. Later RTL changes need a reason from a report, a review or a
  failing test. Commit 410c104 registers the walker's placement decision and the swap check's port need, with the
  clock tree's worst path as the reason (runs/rtl_walker_write.rst).
- Flow through the clock tree with scan chains, the floorplan check, and `signoff --early` on the placed database
  (SIGNOFF PARTIAL). On the clock tree database, sign-off's size, structure, equiv, rtl, crossings and gatesim
  checks pass with the copied clock gates (runs/logic_checks_clock_tree.rst).
- The SRAM band no longer holds foreign logic: fenced 120 um channels, no rows in the band outside them, and
  single-cut supply vias over the strips (runs/band_channels.rst).
- The project's own scan shift and four-state simulations, each seen to fail once on a damaged input
  (runs/own_checks.rst).
- `make signoff` runs every stage to the views, the whole sign-off and those checks.

Open:
- Setup misses by 2.000 ns after the clock tree (RTL of a305d95). The worst paths are logic: the active table's view
  of a port through the walker's placement decision into the staging clock gates (9.1 ns), and the swap check's
  selection of a port's operating list. The RTL of commit 410c104 puts a register into both, which cuts the unplaced
  depth to the staging gates from 20 to 7 levels. With it, placed setup is -1.325 ns (was -1.474 ns), worst now in the
  swap check's operand selection; the clock tree has not run with it.
- The bench does not reach a window placed in the wrap cycle, and one new mutant survives in the swap check
  (runs/rtl_walker_write.rst).
- Global route: the three-pass probe leaves 13,490 overflow on the clock tree database, mostly above the band in the
  configuration lists and the active table. The full global route (up to 100 passes) was stopped twice without a
  result: after 15 passes (45 minutes) on the root-net tree, and after 23 passes (83 minutes) on the current tree. It
  prints no overflow between passes, so neither run shows whether it was converging.
- Detailed route, GDS, the whole sign-off run in both modes, IR drop, the RC correlation and the margin table have
  not run.
- The design has about twice the planned cells (signoff/pending, cell_count).
- The LEF view is written with every layer bloated over the whole outline, so it does not show the keep-out's
  opening on Metal1 to Metal3 (doc/integration.rst).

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
| `make cts`, `grt`, `drt`, `fill`, `final`, `views`, `eco` | clock tree to hand-off views (written; run through the clock tree only) |
| `make power-sources` | the chip's feed points for the IR-drop check, from the final database |
| `make scan-shift`, `four-state`, `four-state-rtl` | the project's own scan shift and four-state simulations |
| `make signoff` | every stage to the views, the whole `signoff run`, then the project's own checks |
| `make bench` | lock, design and bench checks of `signoff` |
| `make ci` | what CI runs |

The test command is `.ci/run`, which installs what it needs and calls `make ci`.

Tools the project needs, all on the `chip` machine image: `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT` with its platform files in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, common `rebun_tas.sdc`) |
| `flow/` | technology set-up, settings by stage, one script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface note, integration notes, design review |
| `runs/` | run table and run records |
