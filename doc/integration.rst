Rebun-TAS integration notes
===========================

Rebun-TAS is delivered to the chip as one hard block, ``rebun_tas``, implemented flat on IHP SG13G2. It has one supply
pair (``VDD`` and ``VSS``), two clocks, its signal pins on Metal2 and Metal3 around all four edges, and its supply pins
on TopMetal1. TopMetal2 is left to the chip, which feeds the block through it. The behaviour at the pins is stated in
the Rebun-TAS interface note, and the reasons for the floorplan in the Rebun-TAS specification, Floorplan.

Outline
-------

The outline is a 3:2 rectangle, width to height, fixed at RTL freeze from that netlist at 52% starting utilization.
It stays the same when the netlist changes.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - (0, 0)
     - (2,860.80, 1,916.46)
     - 2,860.80 x 1,916.46
   * - Core
     - (10.08, 11.34)
     - (2,850.72, 1,905.12)
     - 2,840.64 x 1,893.78

The core is a whole number of rows (3.78 um) and sites (0.48 um), and the margins of 10.08 um on the west and east
edges and 11.34 um on the south and north edges are rounded the same way.

The eight SRAMs stand as vertical strips in a band along the south edge of the core, 784.48 um high. The west and east
pins are placed above this band.

Keep-out for the monitor
------------------------

We leave a 150 x 150 um square for the chip's temperature and process monitor. Its centre is at 35% of the core width
and 60% of the core height, measured from the core's south-west corner, so in die coordinates it lies from
(929.304, 1,072.608) to (1,079.304, 1,222.608) um.

- A hard placement blockage keeps every cell out, and the rows are cut at its edges, so no Metal1 rail enters it.
- Obstructions on Metal1, Metal2 and Metal3 keep all routing on those layers out.
- Metal4 and Metal5 are not blocked. Signal routes may cross the square on them, and the block's Metal5 and TopMetal1
  supply straps, with the TopVia1 arrays between them, cross it in the placed database.

The LEF view shows the opening. On Metal1, Metal2 and Metal3 its obstructions cover the outline except the keep-out,
as four rectangles around it, so a chip placer that reads the LEF can put the monitor in the square. On Metal4, Metal5
and TopMetal1 they still cover the whole outline, the square included, because the block's own wires and straps may
cross it there.

Note that the block provides no pin or channel for the monitor's own signals and supply. In the LEF every route into
the square from outside the block is obstructed, so the chip cannot connect the monitor through this abstract as it
stands.

Pins
----

Pins are placed by edge and interface. Pins on the north and south edges are on Metal2 and pins on the west and east
edges on Metal3, at least two tracks apart. The spans are fractions of the die width on the north edge, and fractions
of the edge above the SRAM band on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Pins
     - Layer
     - Span
   * - North
     - Clocks and resets
     - ``clk``, ``rst_n``, ``time_clk``, ``time_rst_n``
     - 4
     - Metal2
     - 45% to 55%
   * - North
     - Configuration
     - ``cfg_in_*``, ``cfg_out_*``
     - 70
     - Metal2
     - 2% to 42%
   * - North
     - Time
     - ``time_ns[63:0]``
     - 64
     - Metal2
     - 58% to 98%
   * - West
     - Queue manager
     - ``qm_req_*``, ``qm_rsp_*``
     - 35
     - Metal3
     - 10% to 90%
   * - East
     - Grants
     - ``gnt_*``
     - 170
     - Metal3
     - 10% to 90%
   * - South
     - Scan and test
     - ``scan_en``, ``test_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - 48
     - Metal2
     - East of the SRAM band, x = 2,455.6 to 2,845.7 um

The pin placer puts each pin within its span near the logic that it serves, so the pins of an interface may sit close
together rather than spread over the whole span.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - Metal1
     - Cell pins, the supply rails along the rows (0.44 um) and detailed routing at the pins
   * - Metal2 to Metal5
     - Signal and clock routing
   * - Metal5
     - Also horizontal supply straps, 2.0 um wide, a ``VDD`` and a ``VSS`` strap every 241.92 um (64 rows), each centred
       in a row clear of the rails
   * - TopMetal1
     - Vertical supply straps, which are the block's ``VDD`` and ``VSS`` pins. No signals
   * - TopMetal2
     - Not used. It belongs to the chip

Sign-off holds every signal and clock net to Metal5 and every supply wire to TopMetal1, so the chip may route over the
block on TopMetal2 alone.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
     - Serves
   * - ``clk``
     - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - Everything except the time input register, the sample register and the time side of the handshake
   * - ``time_clk``
     - ``time_clk``
     - 8.0 ns (125 MHz)
     - 40 ns (25 MHz)
     - The time domain, and scan chain 22

The two clocks are asynchronous. Every crossing between them is synchronized inside the block, so the chip may take
them from unrelated sources. The block builds its own clock tree from each clock pin. Timing uses 0.25 ns of setup and
0.05 ns of hold uncertainty, with 5% early and late derates on cells and nets.

Resets
------

Both resets are active low. They are asserted asynchronously, and each is released synchronously to its own clock by a
synchronizer inside the block, so the chip may drive them from any source. The constraints bound each reset pin to half
a core period and give it no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Resets the core domain. The active table, the request wheel, the tag pipeline and every grant and hold are
       cleared, and every register returns to its reset value, so every list has length 0 and every port is disabled.
       The calendar SRAMs keep their contents. A reset at any phase of ``rst_n`` writes no calendar word other than
       that of a calendar write that it meets, which is written or left as it was. While the core is in reset,
       ``cfg_in_tready``, ``qm_req_valid``, ``gnt_valid``, ``gnt_hold`` and ``cfg_out_tvalid`` are low. The time
       domain keeps running, and the core takes the next sample that it offers
   * - ``time_rst_n``
     - Resets the time domain. The core sees the reset within three ``clk`` cycles of its assertion, however short the
       pulse. Time is then not valid, so no window is open and no grant is offered, until the second sample taken
       after the release

``cfg_in_tready`` rises in the second cycle after the synchronized core reset is released. ``rst_n`` is released
through a two-stage synchronizer, so ``cfg_in_tready`` rises at the third ``clk`` edge that samples ``rst_n`` high. The
calendar's request valid and the SRAM access controls take the synchronized core reset through a further two-flop
chain, so it reaches them only at ``clk`` edges. In shift mode ``test_mode`` bypasses both synchronizers and that
chain, so a reset pin then acts on the registers directly.

Port budgets
------------

The budgets are the input and output delays of the specification, in functional mode. They count from the mean clock
arrival at the block's port registers, so the chip's own registers must be balanced against the clock as it arrives
there, not against the clock pin. Every input is registered next to its pin and every output comes from a register. The
exceptions are ``qm_req_ready`` and ``cfg_out_tready``, which reach their output registers' enables through one gate
level.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - Queue manager
     - ``qm_*``
     - ``clk``
     - 3.3
     - 3.3
   * - Grants
     - ``gnt_*``
     - ``clk``
     - 4.2
     - 4.2
   * - Configuration
     - ``cfg_*``
     - ``clk``
     - 4.6
     - 4.6
   * - Time
     - ``time_ns*``
     - ``time_clk``
     - 3.6
     -
   * - Scan and test
     - ``scan_en``, ``test_mode``, chains 0 to 21
     - ``clk``
     - 2.0
     - 2.0
   * - Scan chain 22
     - ``scan_in[22]``, ``scan_out[22]``
     - ``time_clk``
     - 2.0
     - 2.0

Every minimum delay is 0 ns. An input must therefore not change before the clock reaches the port registers, and an
output may change right after that edge. The block is timed
with an ``sg13g2_buf_2`` driving every input and 15 fF on every output. The functional budgets also hold in shift mode.

Test pins
---------

There are 23 scan chains of at most 1,000 flip-flops each. Chains 0 to 21 hold the ``clk`` flip-flops and chain 22
the ``time_clk`` flip-flops. In shift mode both clocks run at 40 ns with ``test_mode`` and ``scan_en`` high.

In functional use the chip must hold ``test_mode`` and ``scan_en`` low.

- ``test_mode`` high bypasses both reset synchronizers and the calendar's reset chain, and enables every clock gate.
- ``scan_en`` high holds every SRAM deselected and switches every flip-flop to its scan input.

Every ``scan_in`` pin must be driven or tied, since it is a cell input. Each ``scan_out`` pin carries the output of the
last flip-flop of its chain and may be left open in functional use.

Hand-off views
--------------

``make final`` writes the database, DEF, netlists, GDS and SPEF from the filled database, or from another one given as
``FINAL_SOURCE`` (the ECO database, for example). ``make views`` then writes the LEF and Liberty views. All files are
under ``build/flow``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``final.gds``
     - Streamed from ``final.def`` with the kit's standard-cell and SRAM GDS merged in, layers by the platform's map
   * - LEF
     - ``rebun_tas.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, with the keep-out then cut out of the
       Metal1 to Metal3 obstructions
   * - Liberty
     - ``rebun_tas_slow.lib``, ``rebun_tas_typ.lib``, ``rebun_tas_fast.lib``
     - ``write_timing_model`` in ``sta``, one corner per session, from the final netlist and that corner's SPEF
   * - Netlist
     - ``final.v``, ``final_physical.v``
     - ``final.v`` without fill cells, ``final_physical.v`` with the supply pins
   * - DEF
     - ``final.def``
     - Written before extraction, so that it keeps the router's patches
   * - SPEF
     - ``rebun_tas_slow.spef``, ``rebun_tas_typ.spef``, ``rebun_tas_fast.spef``
     - One OpenRCX extraction with the nominal rules, capacitance scaled by 1.12 for slow, 1.0 for typical and 0.88
       for fast
   * - SDC
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - Committed. Each sets its mode and reads ``constraints/rebun_tas.sdc``

The slow corner is 1.08 V and 125 C, the typical corner 1.2 V and 25 C, and the fast corner 1.32 V and -40 C (the
SRAM's fast view is at -55 C).

The Liberty views carry no driving cell on the ports, because the chip counts its own drivers. They are written with
the block's clock trees propagated and no source latency. They are written from the common constraints at the
functional periods with ``test_mode`` and ``scan_en`` held at 0, so they describe functional use only. The common
constraints read ``/opt/signoff/sdc.tcl`` for the clock arrival at the port registers, and a chip flow that reads them
needs that file.

The LEF view is checked by ``make check-lef``, which reads the written file and the final database. It fails when
an obstruction on Metal1, Metal2 or Metal3 overlaps the keep-out, when any layer from Metal1 to TopMetal1 is not
covered over the rest of the outline, when ``SIZE`` differs from the die, or when a port has no pin, or a pin lies off
its edge or layer in the table under Pins. A geometry statement that it cannot read fails it as well.

SRAM Liberty views
------------------

The kit's Liberty views of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` use a capacitive load unit of 1 pF, but state the
``max_capacitance`` of the read data bus ``A_DOUT`` as ``6.4e-14``, a value in farads. Read as written, the limit is
6.4e-14 pF, which no load meets, so each of the 512 ``A_DOUT`` pins of the eight SRAMs fails its capacitance check, and
OpenROAD's repair stops with RSZ-0169. The pin's delay tables reach 0.064 pF, and we take that as the intended limit.

- The kit's files are never edited. Each OpenROAD session of the flow reads a copy of the slow and fast SRAM views,
  written under the build folder at run time, in which the limit is 0.064 pF. The standard-cell views are read as
  they are.
- The sign-off configuration lists the ``A_DOUT`` pins as macro pins whose limit is in the wrong unit, so sign-off
  holds their load to the range of their tables, 0.064 pF, in place of the stated limit.
- The block's own Liberty views are written in ``sta`` from the kit's files unchanged. No signal port of the block
  connects to an SRAM pin.

A chip flow that times the block flat, from its netlist with the kit's SRAM views, will meet the same fault on the
``A_DOUT`` pins and must correct or list them in the same way.

Power connection
----------------

The block's ``VDD`` and ``VSS`` leave it on vertical TopMetal1 straps that run the height of the core. The SRAMs'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and their ``VSS!`` to ``VSS`` inside the block, so the chip sees one
supply pair.

.. list-table::
   :header-rows: 1

   * - Strap property
     - Value
   * - Direction
     - Vertical (north to south)
   * - Width
     - 2.2 um
   * - Pitch
     - 85.52 um from a strap to the next strap of the same net, a sixth of the SRAM pair pitch
   * - Spacing
     - 42.72 um between a ``VDD`` and the next ``VSS`` strap, centre to centre
   * - Offset
     - The first strap, a ``VDD`` strap, is centred at x = 69.22 um (59.14 um east of the core's west edge)

This gives 33 straps of each net (power grid database of the run closure C, record Closure floorplan and grid), and
three short ``VSS`` pieces that pdngen adds at the top of the 10 um gaps between the SRAM pairs. The straps are the
block's supply pins, and the chip joins them from its TopMetal2 grid by TopVia2 arrays wherever a chip strap crosses a
block strap of the same net.

Static IR drop
~~~~~~~~~~~~~~

The specification limits the static IR drop to 36 mV (3% of 1.2 V) on each rail. Sign-off holds the block's grid to
its share of 12 mV (1%), from its feed points to every cell and SRAM pin. In the run First routed pass and whole sign-off the drop
was 0.755 mV (0.06%) on each rail at 103.0 mW, fed at the 1,577 points of each net that the assumption below gives.
That grid had straps every 34.2 um. The present grid, every 85.52 um, is estimated at about 0.13 mV (specification,
Power grid) and has not been through sign-off yet.

The chip's grid adds its own static drop between the supply pads and the feed points, since drops in series add. The
block keeps at most a third of the 36 mV, 12 mV, on its final layout, so the chip may use the remaining 24 mV between
its pads and the feed points.

The block's check assumes the following chip grid.

- The chip's TopMetal2 straps run east to west, perpendicular to the block's straps, as TopMetal2's routing
  direction in the kit is horizontal.
- There is one ``VDD`` and one ``VSS`` strap every 100 um. ``VDD`` straps are centred 25 um above the die's south edge
  and every 100 um after that, and ``VSS`` straps half a pitch above them (75 um, 175 um and so on). This phase is a
  guess, since it depends on where the chip places the block.
- The block is fed only where a chip strap crosses a block strap of the same net.

We chose 100 um because it is sparser than the TopMetal2 grid of the kit's own platform set-up (75.6 um), so a chip
grid at least that dense feeds the block at no fewer points than the check assumed. Along each TopMetal1 strap the
feed points of its net are then 100 um apart. A chip grid that is sparser than 100 um, or runs in another direction,
is outside the assumption, and the check must be repeated with the chip's real grid.

Without feed points the sign-off check feeds each net over the whole length of its TopMetal1 pins, which is more than
a grid of crossing straps can give. The points are therefore written from the final database by
``scripts/power_sources.tcl``, which ``make power-sources`` runs. The result is committed as
``signoff/rebun_tas.power.toml`` and included by the sign-off configuration. ``make signoff`` writes it again first and
stops that step when the points have changed.

The script finds the TopMetal1 special wires of ``VDD`` and ``VSS``, takes the chip straps from the die outline and
the pitch, and writes a ``[power]`` table with ``sources.VDD`` and ``sources.VSS`` as TopMetal1 points on the centre
lines of the block's straps. A crossing closer than half a strap width to the end of a strap is left out. The pitch and
the centre of the first ``VDD`` strap can be changed with ``CHIP_STRAP_PITCH`` and ``CHIP_STRAP_FIRST`` (um) to
follow the chip's real grid. The script stops with an error when either net has no TopMetal1 strap, when a strap is
not vertical, or when no chip strap crosses the block's straps. The fragment depends on the outline, so it must be
written again from the final database whenever the outline changes.
