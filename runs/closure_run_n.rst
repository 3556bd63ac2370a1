Closure run N: buffer trees on the final placement
===================================================

Run L's detailed route probe showed that the global route's capacity on Metal2 and Metal3 was more than the router
could use, and a reading of its wires found that about a third of them were nets of buffers that global placement
had built and kept before it finished. This record covers the probe, the cause, the placement and routing changes
that follow from it, and run N, which adds them to the close terms of the pick cycle (record RTL change after freeze:
close term of the pick cycle).

Detailed route probe on run L
-----------------------------

The congested global route database of run L (one overflow, record Closure runs L and M) was routed for one router
pass (``ROUTE_PASSES=1``, 8 threads, 1 h 23 min). It ended with 449,963 violations, against 353,993 on run I's global
route, most of them shorts on Metal2 and Metal3 again::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0     10      0     12      0      3      0    301      0
    Metal Spacing        1      0  41944      0   3391      0   5704      0   3611
    Recheck            138      0  14005      0  12262      0   7130      0   5874
    Short                0    102 157863    558 128477    190  30185    385  37813

The route holds 19,943,471 um of wire. Opening the corners to placement (run L) therefore did not help the router:
the rows are less full, but the wire grew.

Where the wire goes
-------------------

The route guides of run L were summed per net and each net was traced back through buffers to the cell that drives
its tree. The largest single tree is the core reset: the reset synchronizer's output gate drives 16,422 reset pins
through 3,751 buffers, whose nets add up to 1.72 M um of half-perimeter, nearly a tenth of the routed wire. The
scan enable drives a similar number of pins through 3,279 buffers with 278,000 um. The difference lies in the leaves:

.. list-table::
   :header-rows: 1

   * - Tree on run L's placed database
     - Buffers
     - Sum of net half-perimeters (um)
     - Leaf nets at the seventh level: mean length, loads
   * - core reset
     - 3,751
     - 1,719,556
     - 454 um, 5.4
   * - scan enable
     - 3,279
     - 278,000 (clock tree database)
     - 78 um, 6.5

The reset tree's buffers carry the prefix ``place``, so timing-driven global placement made them. Its log shows the
second trial repair at iteration 647 (overflow 0.194) kept, with 37,445 cells created; placement then went on
moving cells, and nothing rebuilt the trees. The scan enable is connected after global placement, so repair buffers
it on the final placement, which gives short leaves. After global placement run L held 29,996 such buffers, whose
nets add up to 7.6 M um of half-perimeter (6.75 M um after its clock tree).

Change
------

Commit 8d5e09d runs timing-driven global placement with ``-keep_resize_below_overflow 0``: it still weighs nets by
its trial repairs, but keeps none, and repair in the placement stage buffers every net on the final placement. A
build of main with only this change (commit d84b4a3 on its own branch, the synthesized netlist of run L, 4 threads):

.. list-table::
   :header-rows: 1

   * - Figure (placement stage)
     - Run L
     - Change alone
   * - legalised wire length (um)
     - 15,902,717
     - 11,225,687
   * - core reset tree: buffers, sum of half-perimeters (um)
     - 3,751, 1,719,556
     - 2,875, 256,007
   * - design area (um2)
     - 3,460,680 (64%)
     - 3,290,003 (61%)
   * - WNS / TNS (ns)
     - -0.958 / -493
     - -1.180 / -1,082
   * - initial global route, flow adjustments 0.15 / 0 / 0 / 0: overflow, demand, wire (um)
     - 10,837, 2,350,206, 19,950,926
     - 257, 1,692,496, 14,718,153

Placement timing is worse. Placement repairs only the worst endpoint, so the clock tree stage, which repairs every
failing one, is where run N judges it.

Layer adjustments
-----------------

On the placed database of the change alone, initial route with no congestion passes (3 threads), then with up to 40
(3 and 4 threads):

.. list-table::
   :header-rows: 1

   * - Adjustments Metal2 / Metal3 / Metal4 / Metal5
     - Overflow, no passes
     - With up to 40 passes
     - Wire (um)
   * - 0.15 / 0 / 0 / 0
     - 257
     - not run
     - 14,718,153
   * - 0.30 / 0.30 / 0 / 0
     - 389
     - not run
     - 14,765,745
   * - 0.50 / 0.50 / 0.15 / 0.15
     - 2,886
     - 0 (10 min 21 s)
     - 15,221,707
   * - 0.65 / 0.50 / 0.15 / 0.15
     - not run
     - 0 (17 min 04 s)
     - 15,799,730

On run L's placed database the last row overflowed 145,373 before any pass. Commit 64e313c sets 0.65, 0.5, 0.15 and
0.15 in the flow, so that global route counts on Metal2 and Metal3 only tracks that the detailed router can use
among the cells' pins. A probe of 0.30 and 0.30 on run L's clock tree database was stopped after 77 extra passes,
with no result, once the change above made it moot.

Run N
-----

Run N is commit 64e313c at 8 threads through the clock tree (its stages up to the tree read nothing that changed
after commit 8d5e09d): the close terms of the pick cycle and the placement change together. Figures from each
stage's own report (slow corner, functional mode):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run L (c93a2ea)
     - Run N (64e313c)
   * - placement, legalised wire length (um)
     - 15,902,717
     - 11,703,354
   * - placement WNS / TNS (ns)
     - -0.958 / -493
     - -1.289 / -1,039
   * - endpoints failing when the clock tree's setup repair starts
     - 2,139
     - 5,888
   * - clock tree stage WNS / TNS (ns)
     - -1.236 / -217
     - -1.786 / -140
   * - failing endpoints after the tree
     - 280
     - 304
   * - hold after the tree, fast corner (ns)
     - +0.029
     - +0.022
   * - design area after the tree (um2)
     - 3,687,306 (69%)
     - 3,644,598 (68%)
   * - repair buffers / clock buffers / clock gate cells
     - 39,022 / 7,404 / 3,104
     - 22,780 / 9,300 / 4,470
   * - instances after the tree
     - 130,171
     - 118,909
   * - clock tree stage run time
     - 55 min 36 s
     - 77 min 37 s

Families after the tree (worst path of each failing endpoint, grouped by start and end registers, propagated
clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Family
     - Endpoints, TNS, worst (ns)
   * - ``active_table.turn_port`` to ``pick.turn_lead_suspended``
     - 15, -16.4, -1.786
   * - ``active_table.clear_port`` to ``pick.fresh_entry``
     - 3, -4.4, -1.659
   * - ``walker.word`` to ``config_unit.list_event``
     - 10, -12.8, -1.318
   * - ``walker.word`` to ``walker.step_q``
     - 10, -11.8, -1.273
   * - ``active_table.turn_port`` to ``pick.turn_lead_unpreemptible``
     - 7, -3.1, -0.876
   * - ``pick.port_offset`` to ``gnt_stream``
     - 120, -41.3, -0.609

The offset and close compares no longer lead the pick cycle: the family into ``gnt_stream`` now starts at the pick's
own offset register and fails by 0.609 ns instead of 1.236 ns. The worst family is the lookahead port's parameter
select into the sum of lead and suspended frame (``turn_lead_suspended``), a ten-way select and a 24-bit add in one
cycle; the walker's list word and the fetch unit's clear port follow. Total negative slack fell by a third, and the
tree stage repairs with 16,000 fewer buffers, but the worst endpoint is 0.55 ns worse than run L's.

The global route stage of run N started at 21:20 at 6 threads on the clock tree database and was still running when
this record was written; it has no figure here.

Not done
--------

- No detailed route of the new placement, so the router's violations at the new adjustments are not measured.
- The worst families after run N's tree have no RTL or flow change yet.
- The wire attribution reads route guides, whose length counts a gcell per guide; it is used to rank trees, and
  the tables give net half-perimeters, which do not depend on it.
