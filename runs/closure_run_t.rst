Closure run T: the scheduler mends after retiming
=================================================

Run T places the RTL that carries the five take records of the fetch unit, the release room rule under an express
frame, ``SWAP_LATE`` judged at the arm, and the retimed terms of the pick, the configuration unit and the gate cycle
unit (commit 2d4ae16, ENTRIES = 3, ``make place``, 4 threads, slow corner, ideal clocks). The flow and floorplan are
those of run S.

Retiming
--------

In run S the placement stage's setup repair, which follows the worst endpoint only, stopped at -2.92 ns on the pick
cycle from the port offset into the grant registers, and about 15,000 endpoints stayed near -2.6 ns. The deep paths
were the check's parameters into ``turn_counted`` (42 logic levels through the long frame count), the two
subtractions of each turn slack, one shared adder for the gate cycle unit's first start, and single offset, core time
and time valid registers that fanned out across the die. The changes are exact, with no latency moved:

- The configuration unit keeps ``LEAD + U``, the long count, the count plus ``LEAD`` and the count plus ``LEAD + U``
  for each port, formed over ``S_JUDGE`` and ``S_COMMIT`` and loaded at the same edge as ``LEAD`` and the rate terms.
  The proof ``long_terms`` in ``make proofs`` (k-induction on ports 0 and 9) checks them, and its control fails.
- The lookahead cycle registers the counted time plus ``LEAD`` and plus ``LEAD + U``, so each turn slack is one
  subtraction. A combinational check of the old slacks against the new ones passed, with a failing control; that
  script is not kept.
- The gate cycle unit forms its first start from the bound sum and the start sum through an AND-OR, and was checked
  against 1db957b by a miter with PDR.
- Three kept copies of the pick's offset register, and per-gate-cycle copies of the low core time bits and of time
  valid, checked by induction to equal their originals.

A whole-unit equivalence of the old pick against the new one ended without an answer (PDR and k-induction ran out of
time), so the pick's exactness rests on the checks above and the bench. A third trial, one copy of the table's early
select per entry, placed worse (-0.730 ns, TNS -457 ns) and was dropped. The mended and retimed RTL has 21,537
flip-flops, more than the 21 ``clk`` chains of 1,000 hold, so the block now has 23 scan chains.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Q (a28bc66)
     - Run S (1db957b)
     - Run T (2d4ae16)
   * - Placement WNS (ns)
     - -0.991
     - -2.925
     - -0.974
   * - Placement TNS (ns)
     - -1,161
     - -11,060
     - -745.5
   * - Failing endpoints
     - 2,592
     - 15,274
     - 1,957
   * - Design area after placement
     - 3,422,100 um2 (64%)
     - 3,545,512 um2 (66%)
     - 3,703,666 um2 (69%)
   * - Logic cells, flip-flops (synthesis, every cell but the synthesis buffers and the SRAMs)
     - 89,300, 18,665
     - 95,388, 19,627
     - 103,105, 21,537

The placement stage's second repair pass ended at -0.914 ns on the grant register of port 4, and the reported figure is
-0.974 ns on the table offset into ``pick.fresh_entry``. Its worst families:

.. code-block:: text

   3   -0.974 active_table.offset[] -> pick.fresh_entry[]
   3   -0.945 walker.slot[] -> calendar.walk_addr[]
   2   -0.925 active_table.offset[] -> pick.view_cached[]
  10   -0.904 config_unit.time_valid -> pick.gen_port[].express_q
  12   -0.895 active_table.fetch_port[] -> qm_req_stream[]
  38   -0.884 divide_delta[] -> gen_port[].gate_cycle.result_start[]
  12   -0.833 config_unit.command_port[] -> config_unit.judged_lead_unpreemptible_q[]
 120   -0.822 config_unit.time_valid -> gnt_stream[]

The arm's operand registers of the ``SWAP_LATE`` mend, -2.2 ns at the first placement of that change, now fail by at
most -0.76 ns (``config_unit.arm_time_q`` into a gate cycle unit's ``arm_late``). The globally placed database passes
the floorplan check: 26 items, 0 failed, 1 waived, 23 chains, the longest 973 flops.

Clock tree stage
----------------

The clock tree stage of run T (``make cts``, 6 threads, 53 min) ended at -2.682 ns, TNS -339.4 ns, against run S's
-4.183 ns, TNS -14,985 ns. Hold is +0.024 ns after 1,541 hold buffers, the clock network has 9,677 buffers with
latency 2.88 to 3.47 ns and skew 0.589 ns, and the area is 4,027,876 um2 (75%).

.. code-block:: text

   pass                   start WNS  end WNS   end TNS    failing  worst endpoint
   setup, first              -3.235   -0.609      -71.1      518   gen_port[2].gate_cycle.arm_late
   setup, after hold         -2.015   -1.143      -82.5      453   qm_req_stream[3]
   setup, last               -2.286   -2.183     -548.4      327   qm_req_stream[3]

The first pass comes within 0.61 ns, and the hold buffers and the electrical repair between the passes bring the
fetch unit's request path back. Its worst path runs from ``active_table.fetch_port`` through the table view, the five
take records' stream compares and the entry choice into ``qm_req_stream``, 10.3 ns of data path against 8.3 ns. At
placement the same family stood at -0.895 ns. The request choice compares each entry with five records of the slot
since the take record mend, so precomputing the pending mask a cycle ahead, when the next slot is known, is the next
RTL work. The report's -2.682 ns lies below the last pass's -2.183 ns and was not explained.

Not done
--------

- No global route, detailed route or sign-off of run T. The clock tree database of run S routed globally with 25,307
  overflow (Closure runs Q and R), and run T's area after placement is 4% larger than run S's.
- The whole-unit equivalence of the retimed pick ended undecided.
