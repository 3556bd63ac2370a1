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
| core clock 120 MHz at slow, 1.08 V, 125 C | after global route: WNS -1.364 ns, TNS -175.6 ns (walker.word to walker.step_q worst), global route parasitics; after the clock tree -1.990 ns, TNS -342.6 ns; RTL of 410c104; both repeated exactly from an empty build | 32c2d71, 4cefca5, 32dae7d | runs/global_route_first.rst, runs/full_pass_first.rst |
| hold at fast, 50 ps uncertainty | +0.005 ns after global route's hold repair (margin 0.05 ns), global route parasitics | 32c2d71 | runs/global_route_first.rst |
| time clock 125 MHz, scan shift 25 MHz | constrained (func.sdc, shift.sdc); time_clk met after the clock tree in mode func; shift mode not timed yet | 44c6a5b | runs/clock_tree_trim.rst |
| port budgets 3.3 / 4.2 / 4.6 / 3.6 ns | constrained; no port path among the failing ones at the first placement | RTL b9f5e94, flow 101017c | runs/placement_first.rst |
| about 31,000 cells, 62,000 ceiling | 71,465 logic cells, 17,137 flip-flops at ENTRIES = 3 (65,164 before the timing pass) | a305d95 | runs/placement_timing_pass.rst |
| ENTRIES 3 to 6, nearest 31,000 cells | 3 | 101017c | runs/synthesis_entries.rst |
| 3:2 outline at 52% starting utilization | 2,840.64 x 1,893.78 um, 52.28% after scan replacement | d8ce205 | make check-floorplan (CI, clean clone) |
| keep-out 150 x 150 um at 35% / 60%, no cells, no Metal1-3 | placed, floorplan check 25 of 25 | d8ce205 | make check-floorplan (CI, clean clone) |
| pin sides, SRAM orientation, chains of at most 1,000 flops | floorplan check 25 of 25; 20 chains, longest 895 flops | d8ce205 | make check-floorplan (CI, clean clone) |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in the flow; global route ends with no overflow after 15 passes (adjustments 0.15 / 0.15 / 0.05 / 0.05); detailed route unfinished, 9,551 violations after seven passes, stopped | 32c2d71, 32dae7d | runs/global_route_first.rst, runs/full_pass_first.rst |
| static IR drop within 36 mV per rail | not measured; feed points where an assumed chip TopMetal2 grid crosses the block's straps (doc/integration.rst) | 2f801f6 | |
| head checks per 1,000 cycles at least 990 | 1,000 (bench run workload) | a305d95 | signoff --only bench |
| bench, twelve runs | 12 of 12 pass (16 of 16 bench items), ENTRIES = 3 | 99b95bb | signoff --only bench (CI, clean clone) |
| mutants 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (pass); survivors 5, 6, 28, 110 | 99b95bb | signoff --only mutants (CI, clean clone) |
| coverage 90% of lines and branches | 99.82% lines, 99.48% branches, in CI | 99b95bb | signoff --only coverage (CI, clean clone) |
| clock skew at the registers | registers trimmed to 2.939 ns (latest); a staging clock gate's clock 0.86 ns before its launching register's; SRAM clocks within 0.17 ns of their capture registers | 4cefca5 | runs/global_route_first.rst |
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
- Global route of the full-size clock tree database ends with no overflow (runs/global_route_first.rst), and a build
  from an empty folder repeats every figure up to global route exactly (runs/full_pass_first.rst).

Open:
- Detailed route has not finished. From the global route of commit 32dae7d, at 12 threads, its passes left 158,587,
  91,301, 88,614, 26,000, 15,415, 11,891 and 9,551 violations, mostly shorts and spacing on Metal2 and Metal3, after
  about four hours; the run was stopped there. The violations that remain lie just north of the SRAM band, over the
  outer pairs, where the pairs' buses meet the configuration unit and the active table (runs/full_pass_first.rst).
- Setup misses by 1.364 ns after global route (TNS -175.6 ns) and by 1.990 ns after the clock tree, with the RTL of
  commit 410c104. The worst paths are logic and long wires: the walker's step decision, the configuration unit's list
  events and read-back data, the swap check's operands, the queue manager requests and the pick unit's grant clock
  gates (runs/global_route_first.rst). A proposed set of RTL changes (branch `timing-after-cts`, not merged) reaches
  -1.475 ns and TNS -63.3 ns after the clock tree, but its global route stops with 22 overflow after 95 passes,
  because its wider offset and table view buses add 16% of wire (runs/full_pass_first.rst).
- Every SRAM strip has a column of global route edges with no capacity, 32 to 51 um inside its pin edge, whose cause
  is not found; it stops the route from ending at higher layer adjustments (runs/full_pass_first.rst).
- Bench weaknesses: the walker's wrap drop term cannot be made to fail the bench and looks redundant, which
  contradicts an earlier side-by-side comparison that is not in the repository (runs/rtl_walker_write.rst). The pick
  unit's close hold term of the pick cycle is redundant (proven equal with `>` for `>=`), and a 1 ns change of the
  hold point that drives `gnt_hold` is not visible to the bench (runs/full_pass_first.rst). Mutants 5, 6, 28 and 110
  survive.
- Nine SRAM inputs break the SRAM's transition limit after global route (0.63 ns against 0.38 ns at worst).
- GDS, the whole sign-off run in both modes, IR drop, the RC correlation and the margin table have not run.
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
| `make cts`, `grt`, `drt`, `fill`, `final`, `views`, `eco` | clock tree to hand-off views (run through global route) |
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
