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
| core clock 120 MHz at slow, 1.08 V, 125 C | after the clock tree: WNS -3.161 ns, TNS -1,154.3 ns (active table staging, 10.0 ns of logic); placed -1.474 ns | d8ce205 | runs/clock_tree_copies.rst |
| hold at fast, 50 ps uncertainty | +0.032 ns after the clock tree's hold repair (margin 0.05 ns), estimated parasitics | d8ce205 | runs/clock_tree_copies.rst |
| time clock 125 MHz, scan shift 25 MHz | constrained (func.sdc, shift.sdc); time_clk met after the clock tree in mode func; shift mode not timed yet | 44c6a5b | runs/clock_tree_trim.rst |
| port budgets 3.3 / 4.2 / 4.6 / 3.6 ns | constrained; no port path among the failing ones at the first placement | RTL b9f5e94, flow 101017c | runs/placement_first.rst |
| about 31,000 cells, 62,000 ceiling | 71,465 logic cells, 17,137 flip-flops at ENTRIES = 3 (65,164 before the timing pass) | a305d95 | runs/placement_timing_pass.rst |
| ENTRIES 3 to 6, nearest 31,000 cells | 3 | 101017c | runs/synthesis_entries.rst |
| 3:2 outline at 52% starting utilization | 2,840.64 x 1,893.78 um, 52.28% after scan replacement | d8ce205 | make check-floorplan (CI, clean clone) |
| keep-out 150 x 150 um at 35% / 60%, no cells, no Metal1-3 | placed, floorplan check 25 of 25 | d8ce205 | make check-floorplan (CI, clean clone) |
| pin sides, SRAM orientation, chains of at most 1,000 flops | floorplan check 25 of 25; 20 chains, longest 895 flops | d8ce205 | make check-floorplan (CI, clean clone) |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in the flow; global route overflows in the SRAM band (15,312 after three passes on the trimmed tree), detailed route not run | 44c6a5b | runs/global_route_band.rst |
| static IR drop within 36 mV per rail | not measured; feed points where an assumed chip TopMetal2 grid crosses the block's straps (doc/integration.rst) | 2f801f6 | |
| head checks per 1,000 cycles at least 990 | 1,000 (bench run workload) | a305d95 | signoff --only bench |
| bench, twelve runs | 12 of 12 pass, ENTRIES = 3 | a305d95 | signoff --only bench |
| mutants 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 (pass) | d32130d | signoff --only mutants (CI) |
| coverage 90% of lines and branches | 99.82% lines, 99.48% branches, in CI | d32130d | signoff --only coverage (CI) |
| clock skew at the registers | trimmed to 3.516 ns at the latest register; clock gates' clock up to 1.2 ns earlier (report_clock_skew) | d8ce205 | runs/clock_tree_copies.rst |
| RC and margin correlation | not measured (needs a routed run) | | |

## Status

The design is not signed off. No whole `signoff` run has been made, because the layout has not been routed yet.

Closed:
- Specification, interface note, integration notes and design review table (doc/).
- Full-size RTL of every unit, with the reference model and a self-checking bench whose twelve runs pass. The mutant
  and coverage bars are met and both run in CI.
- RTL freeze: the RTL of commit a305d95 is frozen. Later RTL changes need a reason from a report, a review or a
  failing test.
- Flow through placement with scan chains, the floorplan check, and `signoff --early` on the placed database
  (SIGNOFF PARTIAL).
- The project's own scan shift and four-state simulations, each seen to fail once on a damaged input
  (runs/own_checks.rst). The four-state simulation passes on the synthesized netlist; the scan shift simulation
  passed on a placed netlist with the tie net renamed, which the flow now does itself.
- `make signoff` runs every stage to the views, the whole sign-off and those checks.

Open:
- The design has about twice the planned cells (signoff/pending, cell_count).
- Routing. The first global route overflowed in the SRAM band, where the placer had put logic beside the strips
  (runs/global_route_band.rst). The band outside the pairs is now blocked, and placed timing went from -0.040 to
  -0.978 ns. The read multiplexer of the walker still lands in a channel and pulls the other pairs' read buses across
  the band on Metal5. A fence for each channel's wrappers made global placement diverge (target density -0.01 in
  the fence), so it is not in the flow.
- Clock tree: a buffer every 400 um and a skew trim replaced the deep tree of the first two runs
  (runs/clock_tree_second.rst, runs/clock_tree_trim.rst). Clock gate enables remain the worst setup paths,
  since the gates' clocks arrive 1.6 to 2.0 ns before their registers'.
- Detailed route, GDS, the whole sign-off run in both modes, IR drop, the RC correlation and the margin table have
  not run. On the clock tree database, sign-off's size, structure, equiv, rtl, crossings and gatesim checks pass
  (runs/logic_checks_clock_tree.rst); they must be repeated on the final database.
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
