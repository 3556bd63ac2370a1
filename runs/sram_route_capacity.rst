Global route capacity over the SRAM strips
==========================================

The records Global route to the end and First full pass from an empty build found a column of global route edges
with no capacity inside every SRAM strip, 32 to 51 um from its pin edge, and those edges stopped the route at higher
layer adjustments. A copy with the supply grid removed kept them, so the cause was left open. This record finds it in
the global router's handling of the SRAM abstract and changes the global route stage.

Cause
-----

The SRAM abstract (``RM_IHPSG13_1P_512x64_c2_bm_bist``) obstructs Metal1 and Metal3 whole, Metal2 almost whole and
Metal4 in 201 shapes. It has no Metal5 obstruction. Its supply pins are Metal4 stripes 2.81 um wide across the short
side of the macro, 5.62 um apart, so in R90 or MXR90 they run east to west over the whole strip. The Metal4
obstruction fills the rest:

- 137 stripes, 2.29 um wide, between the supply pins over the whole strip;
- 64 bridges, 6.12 by 7.91 um, at 39.085 to 45.205 um from the pin edge. Each ``VDD!`` pin ends 38.825 um from the
  pin edge and its ``VDDARRAY!`` pin starts at 45.465 um, and a bridge fills that gap together with the two stripes
  beside it.

The global router copies a macro's obstructions from the layer just below its top routing layer onto the top layer
(``GlobalRouter::extendObstructions`` in the OpenROAD source, "if it has obs on max_layer - 1, then the max_layer
needs to be block"). With signals on Metal2 to Metal5, the whole Metal4 obstruction is therefore applied to Metal5 as
well, and each shape is widened by 0.6 um (the largest Metal5 spacing) across the tracks. Metal3 is closed by the SRAM
itself, so Metal5 is the only horizontal layer over a strip, and only the lanes above the supply pins stay open on it.
Between ``VDD!`` and ``VDDARRAY!`` the bridges close the ``VDD!`` lanes too, which leaves only the ``VSS!`` lanes,
11.24 um apart, and most 7.2 um gcell rows there hold no free Metal5 track. That band is the column of zero-capacity
edges. Detailed routing reads no Metal5 obstruction from the abstract, so none of this loss is real.

Elsewhere over the strip 47 of the 109 rows of each column also had no free Metal5 track, although every 7.2 um row
meets part of a lane. How the router counts partly blocked tracks in a gcell was not traced.

A zero edge in the router's congestion report of the placed database (three passes, flow adjustments) and the Metal5
resource of the whole die, the first Metal5 line before the change below and the second after it:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:net47510
           comment: capacity:0 usage:1 overflow:1
           bbox = (2088.0000, 273.6000) - (2095.2000, 280.8000) on Layer -

             Routing      Original      Derated      Resource
   Layer     Direction    Resources     Resources    Reduction (%)
   Metal5     Horizontal    1320611       1320611          0.00%
   Metal5     Horizontal    1544582       1544582          0.00%

The supply grid plays a small part. Removing every supply wire and via changed the mean Metal5 capacity over the strip
only from 3.03 to 3.36 tracks an edge, and it left the same zero edges.

Change
------

In the global route stage, TopMetal1 joins the initial global route as its top signal layer with an adjustment of 1.0,
so it has no capacity. The router then applies no Metal4 obstruction to Metal5. The signal layers are set back to
Metal2 to Metal5 right after the initial route, so that the incremental routes, the antenna repair and its jumpers,
and the later stages keep to Metal5. A wire on TopMetal1 would be overflow and stop the stage. The probes below gave
TopMetal1 no demand and no route guides, and one incremental route after the layers were set back (one cell moved in
place) ran and left no TopMetal1 guide.

The supply grid is not changed. The power grid stage of this build passed ``check_power_grid`` for both nets
(``[INFO PSM-0040] All shapes on net VDD are connected.``, and the same for VSS).

Capacity over one strip
-----------------------

The probe read the power grid database of commit 6f19873, built in this run, kept only the SRAMs, the supply grid and
one short net at ``gen_sram[0]``, and routed with the flow's adjustments (0.30, 0.30, 0 and 0). Each gcell's free
capacity was read from the database's gcell grid as capacity less usage, which here is the blockage alone. The figures
cover the 2,834 gcells wholly over ``gen_sram[6]`` (R90, x 1,947.84 to 2,139.18 um), 26 columns of 109 rows. A gcell is
7.2 um, which gives 17 Metal3 and Metal5 tracks and 15 Metal2 and Metal4 tracks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Mean free tracks an edge, before
     - Edges with none, before
     - Mean free tracks an edge, after
     - Edges with none, after
   * - Metal2
     - 0.00
     - 2,834
     - 0.00
     - 2,834
   * - Metal3
     - 0.04
     - 2,808
     - 0.04
     - 2,808
   * - Metal4
     - 0.14
     - 2,808
     - 0.14
     - 2,808
   * - Metal5
     - 3.03
     - 1,264
     - 12.66
     - 0
   * - Metal5, column at x = 2,088 um
     - 0.77
     - 89 of 109
     - 10.86
     - 0 of 109

Metal2 to Metal4 are closed by the SRAM, as they should be. Over the whole die the router's Metal5 resource rose from
1,320,611 to 1,544,582, and the other layers did not change. TopMetal1 had 277,389 tracks before its adjustment and
none after.

Route on the placed database
----------------------------

Global placement of commit 6f19873 (2 threads, 341 s) was routed for three passes (``global_route
-congestion_iterations 3 -allow_congestion``, 1 thread), before and after the change. Zero-capacity edges are counted
from the router's congestion report.

.. list-table::
   :header-rows: 1

   * - Adjustments Metal2 / Metal3 / Metal4 / Metal5
     - Overflow before
     - Overflow after
     - Horizontal edges with no capacity, before / after
     - Vertical edges with no capacity, before / after
   * - 0.30 / 0.30 / 0 / 0 (flow)
     - 96 (Metal5 61)
     - 49 (Metal5 2, Metal4 43)
     - 61 / 0
     - 24 / 43
   * - 0.30 / 0.30 / 0.15 / 0.15
     - 752 (Metal5 558)
     - 352 (Metal5 134)
     - 156 / 0
     - 49 / 132

Before the change the horizontal zero edges lay in the columns at x = 756, 1,066, 1,267, 1,577, 1,778 and 2,088 um,
as in the earlier records. After it, at the flow's adjustments, Metal5 carried about the same demand (511,365 against
507,915) in a larger resource, 33.1% of it against 38.5%, and the wire length was 15.21 m against 15.22 m. The zero
edges left after three passes are vertical, over the strips, where Metal2 and Metal4 are truly closed. Most of them
lie in the gcell column at x = 1,612.8 um inside ``gen_sram[4]``, about 14 um from its pin edge (38 of 43 at the
flow's adjustments). They were there before the change as well (20 of 24), and their cause has not been looked at.

Routed to the end at the flow's adjustments and its 100-pass limit (same probe, 1 thread), both ended with no
overflow, before the change after 18 extra passes and 8 min 52 s, after it after 6 extra passes and 8 min 43 s.
Metal5 carried 37.2% of its resource before and 31.9% after, Metal4 32.0% and 31.7%, and the wire length was 15.20 m
and 15.18 m.

The changed lines of the global route stage were also run as written, with the flow's settings files, on the same
placed database (2 threads, ``pin_access`` included, 516 s). The route ended with no overflow after 5 extra passes,
the stage's overflow check read the congestion table with its TopMetal1 row, the signal layers were Metal2 to Metal5
again afterwards, and no route guide lay on TopMetal1.

What was not run
----------------

- The flow's own global route stage on its clock tree database. The placement and clock tree stages were not run
  here, so the change is judged only on the power grid and global placement databases. The stage's repair and
  antenna steps after the changed lines were not run, and of its incremental routes only one probe route was.
- Detailed routing and timing after the change.
- The ECO script. Its incremental global route still starts from Metal2 to Metal5, so it keeps the old capacity over
  the strips.
- The OpenROAD source that was read is a public commit, not the one built into the installed tool. The probes behave
  as that source says, with TopMetal1 removing the loss and the supply grid not causing it.
