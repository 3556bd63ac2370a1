# Rebun-TAS

Rebun-TAS is the per-stream time-aware transmit scheduler of a ten-port 1 Gb/s TSN switch, implemented on IHP SG13G2 at
120 MHz. It keeps each port's gate control list in eight 512x64 SRAMs, asks the queue manager for the head frame of every
open window's stream, checks that the frame fits in what is left of the window, and grants the best one to the port's
MAC, with IEEE 802.3br hold for preemptable traffic. The block is one flat level, `rebun_tas`.

![Detailed route of closure run V after three router passes: signal wiring on Metal2 to Metal5 over the whole block, the eight SRAM strips along the south edge, the west corner beside them without rows](runs/images/routed_run_v.png)

The picture shows the database of closure run V after three passes of detailed routing (commit ced8709,
runs/closure_run_v.rst), drawn by `scripts/layout_image.tcl` with the supply grid, Metal1 and the top metals hidden:
the eight SRAMs stand as three face-to-face pairs in the middle of the south edge with one outer strip at each end
facing into its corner, and their wrappers sit in the 120 um channels beside the pin edges. The route is stopped, not
finished: 62,649 router violations remain.

## Targets and measured results

Figures come from the runs named in the last column. A figure without a run is not measured yet. The history of each
figure is in runs/runs.rst and the run records.

| target (specification) | measured | commit | run |
|---|---|---|---|
| core clock 120 MHz at slow, 1.08 V, 125 C | sign-off on the last routed layout (route stopped after seven passes): WNS -4.771 ns, TNS -2,525 ns, 2,682 of 37,479 endpoints. Present RTL and flow: placement -1.863 ns, TNS -1,545.3 ns (run W2); its clock tree stage has not finished; with the box up to y = 1,000 um, placement -2.134 ns and clock tree stage -1.561 ns, TNS -251.7 ns (run W). Without the east corner's partial blockage during spreading (run V3, repeated exactly at 708a9c3 in run W): placement -1.144 ns, TNS -1,261.1 ns, clock tree stage -1.175 ns, TNS -139.6 ns. On the former placement (run U: placement -1.040 ns, clock tree stage -1.651 ns): global route stage -1.793 ns after its setup repair and -8.965 ns, TNS -2,670.9 ns at its end, after its legalisations moved cells in the east corner up to 314 um; extraction of the detailed route stopped after three passes -6.492 ns, TNS -1,636.6 ns, 1,470 endpoints (probe; run V). Before the spreading of the added cells: placement -0.974 ns, TNS -745.5 ns on 1,957 endpoints, clock tree stage -2.682 ns, TNS -339.4 ns (run T); before the scheduler mends, placement -0.991 ns, TNS -1,161 ns on 2,592 endpoints (run Q) | 7e16aa3; 0b7ef8a; 59380fe; ced8709; 6ad839f; 2d4ae16; a28bc66 | runs/routed_pass_first.rst; runs/closure_run_w.rst; runs/closure_run_v.rst; runs/closure_run_u.rst; runs/closure_run_t.rst; runs/closure_runs_q_r.rst |
| hold at fast, 50 ps uncertainty | sign-off: -0.029 ns at fast on 3 endpoints, -0.010 ns at typical on 1. Present RTL on run U's placement: -0.076 ns, TNS -0.301 ns on extraction of the stopped detailed route (probe, run V) | 7e16aa3; ced8709 | runs/routed_pass_first.rst; runs/closure_run_v.rst |
| time clock 125 MHz, scan shift 25 MHz | sign-off: time_clk setup +1.770 ns at slow in mode func; mode shift +13.56 ns at slow | 7e16aa3 | runs/routed_pass_first.rst |
| port budgets 3.3 / 4.2 / 4.6 / 3.6 ns | constrained; no port path among the failing ones at the first placement | RTL b9f5e94, flow 101017c | runs/placement_first.rst |
| about 71,500 logic cells planned at ENTRIES = 3 (31,000 in the statement of work), 62,000 locked ceiling | 103,105 logic cells and 21,537 flip-flops at ENTRIES = 3 (every cell but the synthesis buffers and the SRAMs); sign-off's size check, which counts its own way, passed on the last whole run (7e16aa3) | 2d4ae16 | runs/closure_run_t.rst |
| ENTRIES 3 to 6, nearest 31,000 cells | 3 | 101017c | runs/synthesis_entries.rst |
| 3:2 outline at 52% starting utilization | 2,840.64 x 1,893.78 um core, fixed at RTL freeze (52.28% on the freeze netlist); the floorplan check reports the present netlist's figure as waived on the freeze die | d5394c1 | make check-floorplan (CI) |
| keep-out 150 x 150 um at 35% / 60%, no cells, no Metal1-3 | placed, floorplan check passes | d5394c1 | make check-floorplan (CI) |
| pin sides, SRAM orientation, chains of at most 1,000 flops | floorplan check on the globally placed database: 26 items, 0 failed, 1 waived; 23 chains, longest 973 flops | 2d4ae16 | make check-floorplan |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1 | last routed layout: 9,551 router violations after seven passes; sign-off routing 9,126 markers and 2,914 shorts, DRC 2,585 markers, LVS 364 shorts, 298 antenna nets. Present RTL on run U's placement: global route stage with no overflow before and after repair, 4 nets over the antenna ratio; detailed route stopped after three passes at 62,649 violations (126,333 after the first), 157 antenna nets (run V). Present flow: initial global route of run V3's clock tree database with no overflow after 8 extra passes (probe, without the SRAM diodes). Earlier: 57 overflow after 100 passes with Metal4 and Metal5 at 0.10 (run U) | 7e16aa3; ced8709; 59380fe; 6db10f7 | runs/routed_pass_first.rst; runs/closure_run_v.rst; runs/closure_run_u.rst |
| static IR drop within 36 mV per rail, of which the block keeps 12 mV (1%), the share that sign-off holds it to | 0.755 mV on each rail at 103.0 mW on the grid of that run (straps every 34.2 um); the present grid (85.52 um) is estimated at about 0.13 mV and has not been signed off | 7e16aa3; 8b747f3 | runs/routed_pass_first.rst; doc/specification.rst, Power grid |
| head checks per 1,000 cycles at least 990 | 1,000 (bench run workload) | 08d3fcc | signoff --only lock,design,bench,coverage,mutants |
| bench | sign-off's twelve runs pass (16 of 16 bench items, 26.5 s of simulation together); `tb/run_bench.sh` 22 of 22 runs; `make sram-pins` 2 of 2 | 08d3fcc; sram-pins 340fde2 | signoff --only lock,design,bench |
| mutants 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20. Survivors 8 and 22 of the full draw (a table entry's valid bit and port 9's offset never reset) and 101 of the control draw (the fetch unit's cycle count never reset) are reasoned to change no output, since the core reset lasts at least two edges with the time not valid and every take record is reset; survivor 28 (a pending port's state taken as running for a wrap) needs a wrap flag that only a running port sets. None of the four is proved yet | 08d3fcc | signoff --only lock,design,bench,coverage,mutants |
| coverage 90% of lines and branches | 99.33% lines, 97.99% branches | 08d3fcc | signoff --only lock,design,bench,coverage,mutants |
| clock skew at the registers | sign-off: skew 0.439 ns, latency 2.82 ns at slow, clock slew 289 ps at typical against 150 ps at 96 pins; port skew 0.219 ns | 7e16aa3 | runs/routed_pass_first.rst |
| RC and margin correlation | global-route estimate 19.6% under the nominal extraction in total wire capacitance, arrival 10.8% early on the 200 worst setup endpoints. `make rc-correlation` and `make margin-check` are steps of `make signoff`; no routed run of the present flow has had them, and the margin table is not derived (both stand in signoff/pending) | 7e16aa3 | runs/routed_pass_first.rst |

## Status

The design is not signed off. The last whole `signoff` run, on the routed layout of commit 7e16aa3, ends SIGNOFF FAIL:
22 checks pass, and routing, antenna, drc, lvs, slack, clocks, electrical and record fail. Every miss stands in
signoff/pending with its figure. Since then one layout of the present RTL has reached detailed routing (run V,
stopped after three router passes); it had no ECO, final database or sign-off.

Closed:
- Specification, interface note, integration notes and design review table (doc/), brought to the present RTL.
- Full-size RTL of every unit, frozen at commit a305d95. Every later change has a reason from a report, a review or a
  failing test, and its record in runs/ (runs/rtl_*.rst). The retimings are exact. Their equivalence checks are
  listed in the run records, and one of the last retiming's, the whole pick unit against its earlier form, ended
  without an answer, so the pick rests on the checks of its parts and the bench (runs/closure_run_t.rst).
- Six scheduler faults found by directed tests are mended, each with a bench case that fails on the RTL of commit
  a28bc66: pending over every take, release of a held preemptable frame, the whole frame counted past a window's hold
  point, cached heads after a rate term write, the first windows after a swap, and calendar writes during a core reset
  (runs/rtl_scheduler_mends.rst).
- Three later faults are mended, each with a bench case that fails on the RTL of commit 1db957b: the fetch unit keeps
  five take records a port and no longer stops a port's requests, a preemptable frame gets no room while an express
  frame of its port may be on the wire, and `SWAP_LATE` is judged from the arm's own time (runs/rtl_scheduler_mends.rst).
- The timing lost by the mends is regained at placement by exact retiming: run T places at -0.974 ns, TNS -745.5 ns on
  1,957 endpoints, against run Q's -0.991 ns, TNS -1,161 ns on 2,592 before the mends (runs/closure_run_t.rst). The
  block has 23 scan chains. The present flow, which spreads the cells added at placement with the outer channels
  open and 15% of the east corner's sites held empty, places the same RTL at -1.863 ns, TNS -1,545.3 ns (run W2,
  runs/closure_run_w.rst), 0.872 ns and 384 ns of TNS short of run Q; the loss stands in signoff/pending. Without the
  held sites it places at -1.144 ns, TNS -1,261.1 ns and reaches -1.175 ns after the clock tree (run V3,
  runs/closure_run_v.rst); with the outer channels blocked as well, at -1.040 ns, TNS -1,079.8 ns (run U,
  runs/closure_run_u.rst).
- The reference model and self-checking bench, the mutant and coverage bars, the proofs of logic that no bench run
  reaches (`make proofs`) and the SRAM pin watch run in CI.
- The flow to GDS and the hand-off views: `make signoff` runs every stage, the whole sign-off and the project's own
  checks, among them the RC fit, the stage margins and the LEF view.
- The supply grid is sized from the IR budget (specification, Power grid). The channels of the SRAM band are fenced
  for the SRAM wrappers during global placement; afterwards the outer channels also take their corners' logic.
- Global route of the present RTL ends with no overflow before and after its repairs (run V, runs/closure_run_v.rst),
  with no layer adjustment on Metal4 and Metal5, and antenna diodes at every SRAM pin and at the loads of the SRAM
  outputs, which the SRAM's abstract hides from check_antennas.

Open:
- Setup at 120 MHz. With the present flow, placement misses by 1.863 ns, TNS -1,545.3 ns (run W2,
  runs/closure_run_w.rst); its clock tree stage has not finished. On run U's placement the global route stage's setup
  repair reaches -1.793 ns, but the stage ends at -8.965 ns (run V, runs/closure_run_v.rst): the east corner beside
  the band was 93 to 103% full after the clock tree while the outer channel beside it held 3 to 20%, so every repair
  buffer and diode added there pushed cells up to 314 um from their nets. The present flow holds 15% of the corner's
  sites empty while it spreads the added cells: its placed squares there reach at most 89.7%, against up to 102.1%
  without (run W2 against run V3 repeated), for 0.719 ns of placed setup. With the box reaching y = 1,000 um (run
  W) the clock tree stage ends at -1.561 ns, TNS -251.7 ns, hold +0.022 ns, with no square of the corner at 90% or
  more after the tree, against -1.175 ns and 21 such squares for run V3. Whether that saves the global route stage's
  setup is not measured, since no global route stage has run on either. Squares at 98% or more remain along the west
  edge, around the configuration unit and the keep-out, and north-east of the pick.
- Detailed routing and every routed figure of the present RTL. Its detailed route, stopped after three passes,
  leaves 62,649 violations, densest in the east corner, around the configuration unit and, as Metal5 shorts, over
  the last strips, where Metal5 is the only signal layer (run V). No ECO, final database or sign-off of the present
  RTL has run, so routing, antenna, drc, lvs, hold, electrical limits, clock skew, IR drop on the present grid,
  runs/signoff.csv, `make margin-check`, `make rc-correlation` and the margin table stay open. No script or patch of
  an ECO or metal change of an earlier layout exists; the flow's ECO stage is the only one.
- The proof of a waiting port's start bound after a restart, which the gate cycle wrap proof assumes, is undecided since the first start change: its induction gave no answer in 50 minutes, and `make proofs` stops it at 600 s and reports it open (signoff/pending). Its base case passes and its controls fail as they must. A divide still open at a swap's take is no longer sent from TAKE, a fault that the proof's induction trace showed and no bench run reaches.
- Bench weaknesses (runs/bench_weaknesses.rst, runs/rtl_scheduler_mends.rst): the hold point is checked within the
  core time's error; the lower bound of a waiting port's start stays assumed in the proofs; the fetch unit's re-ask
  limit is the bench's own allowance; the `ADD_FRAG_SIZE` part of the parameter write case does not fail on the old
  RTL; the hold point and room of a frame already on the wire keep the values of its grant or release after a
  parameter write; no bench run reaches the fetch unit's third earlier record or its overflow rule.
- The five take records rely on frames sent at 1 Gb/s (interface note, Check and pick). A MAC that sends faster, as
  the bench's MAC does at `RATE` below 8, can bring more takes into one head delay, and the port then asks about no
  stream for up to 255 cycles (runs/rtl_scheduler_mends.rst).
- The LEF view keeps Metal4 to TopMetal1 covered over the keep-out, so the monitor's own connections need a decision
  at chip level (doc/integration.rst). The kit's extra DRC rules are left out of every run (`extra_rules = false`).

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
