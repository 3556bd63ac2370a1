Closure runs L and M: both corners beside the SRAM band as placement area
==========================================================================

Runs H to K (record Closure runs H to K) had no rows in the corners beside the SRAM band, and everything else was
packed into the rows north of it. After run K's clock tree the standard cells took 70.2% of the rows (2,440,451 of
3,474,629 um2, counted on its clock tree database), and the detailed route probe on run I's global route left 353,993
violations after its first pass, most of them shorts on Metal2 and Metal3. The corners (455 x 784 um each) were empty
because each faced the back of an outer strip, so their cells reached their pair's channel only across that strip on
Metal5 (record Closure run E).

Floorplan change
----------------

Commit ca532bd arranges the band as three face-to-face pairs in the middle and one single strip at each end, whose
pin edge faces outwards into its corner (specification, Floorplan). The corner is then the outer strip's channel and
ordinary placement area at once, and no strip stands between a corner cell and the SRAM that it serves. The band is
1,931 um wide and centred; its channels lie at x = 345 to 465, 858 to 978, 1,371 to 1,491, 1,883 to 2,003 and 2,396
to 2,516 um (floorplan report of run L). The supply straps keep their pitch of a sixth of the pair pitch (now
85.52 um on 513.12 um, from site rounding), and the outer strips stand where a neighbouring pair's strip would, so the
floorplan check finds a VDD and a VSS TopMetal1 strap in every one of the five channels. The floorplan check passes
25 items and waives utilization (54.67%) on the power grid database of run L.

On run L's clock tree database the rows cover 4,095,444 um2 and the standard cells 2,486,486 um2, or 60.7%.

Runs
----

Run L is commit c93a2ea (main: the port enable flags of commit e789576 and the new band), 8 threads. Run M is the
same with the close hold registered a cycle early merged on top (branch run-m, commit 03c6b67, not merged into main),
6 threads. Figures are from each stage's own report (slow corner, functional mode, 5% derate, 0.25 ns uncertainty).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run K (2185356, corners without rows)
     - Run L (c93a2ea)
     - Run M (03c6b67)
   * - global placement, legalised wire length (um)
     - 13,205,761
     - 14,691,050
     - 14,608,006
   * - placement WNS / TNS (ns)
     - -0.540 / -115
     - -0.958 / -493
     - -0.750 / -199
   * - clock tree stage WNS / TNS (ns)
     - -0.940 / -171
     - -1.236 / -217
     - -1.173 / -232
   * - failing endpoints after the tree
     - 280
     - 280
     - 270
   * - hold after the tree, fast corner (ns)
     - +0.041
     - +0.029
     - +0.026
   * - design area after the tree (um2)
     - 3,641,271 (68%)
     - 3,687,306 (69%)
     - 3,657,392 (68%)
   * - repair buffers / clock buffers / clock gate cells
     - 35,979 / 7,503 / 2,820
     - 39,022 / 7,404 / 3,104
     - 37,707 / 6,471 / 2,645
   * - clock tree stage run time
     - not read
     - 55 min 36 s
     - 40 min 41 s (6 threads)

The cells spread over 18% more rows, wires are longer (legalised wire length +11% in both runs), and placed and clock
tree timing are worse than run K's. The families after
the tree (worst path of each failing endpoint, grouped by start and end registers, propagated clocks):

.. list-table::
   :header-rows: 1

   * - Family
     - Run L: endpoints, TNS, worst (ns)
     - Run M: endpoints, TNS, worst (ns)
   * - ``active_table.offset`` to ``gnt_stream``
     - 120, -129.3, -1.236
     - 120, -120.6, -1.173
   * - ``active_table.offset`` to ``pick.offer_full``
     - 23, -14.1, -0.899
     - not among the worst eight
   * - ``active_table.entry_close`` to ``pick.offer_full``
     - not among the worst eight
     - 23, -18.5, -1.167
   * - ``active_table.offset`` to the grant clock gates
     - 20, -20.8, -1.157
     - 20, -21.2, -1.118

The close hold change of run M does not remove the family into ``gnt_stream``: the port offset reaches the grant's
stream number through the pick cycle's select in both runs. It is not merged.

Global route probes on run L's placed database
----------------------------------------------

Initial route of the globally placed database (3 threads, no congestion passes), against run H's probe on its placed
database (3,256):

.. list-table::
   :header-rows: 1

   * - Adjustments Metal2 / Metal3 / Metal4 / Metal5
     - Overflow
     - Usage Metal2 / Metal3 / Metal4 / Metal5
   * - 0.15 / 0 / 0 / 0 (the flow's)
     - 8,375
     - 55.5% / 58.3% / 30.2% / 33.4%
   * - 0.65 / 0.5 / 0.15 / 0.15
     - 145,373
     - 75.6% / 77.9% / 63.2% / 62.7%

At the flow's adjustments the markers lie at x = 400 to 1,200 um and y = 400 to 1,200 um, over the western strips
and north of them by the keep-out; the nets named most often are the configuration unit's operating and
administrative lists. With 40 congestion passes allowed (4 threads) the same database routed with no overflow after
16 extra passes. The guide values leave 17 times that overflow and are not usable at this density.

Global route of both clock tree databases
-----------------------------------------

Both global route stages started at 14:40 on the clock tree databases (L at 8 threads, M at 6) and ran all 100 extra
passes, 50 min 10 s and 53 min 44 s. The stage stops on any overflow, so neither has a global route database, a
setup figure on route wires or a repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run L
     - Run M
   * - overflow after 100 extra passes
     - 1
     - 16
   * - usage Metal2 / Metal3 / Metal4 / Metal5
     - 62.9% / 64.6% / 41.1% / 44.0%
     - 62.7% / 64.1% / 37.7% / 39.8%
   * - wire length (um)
     - 23,131,533
     - 22,157,395

Run L's one overflow is a vertical edge with no capacity at x = 648 to 655 um, y = 785 to 792 um, at the top of the
first strip (SRAM 0, x = 465 to 656 um, top at 796 um), used by one net. Run M's 16 markers all lie over the first
two strips or along their top edge (x = 468 to 800 um, y = 22 to 886 um). The strips block Metal1 to Metal4, so a
vertical edge over a strip has no capacity; which nets are routed there, and why the passes do not move them off,
has not been read yet. Wire length is 15% over run J's route (20.11 M um) and 25% over run I's (18.47 M um), from
the longer placement.
