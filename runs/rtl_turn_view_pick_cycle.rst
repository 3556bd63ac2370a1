RTL change after freeze: split turn view and pick cycle
=======================================================

The reason is the clock tree timing of closure run H (slow corner, placement parasitics, record Closure runs H to K).
Of its 852 failing endpoints, two families in the pick held 405:

.. list-table::
   :header-rows: 1

   * - Family
     - Worst path after the clock tree
     - Slack (ns)
     - Failing endpoints
   * - turn view load bit
     - ``active_table.entry_close[663]`` through the close compare, ``retire``, ``load_window``, the OR across ports
       into ``early_load``, and the select of about 65 turn view multiplexers per entry (about 2.5 ns after the load
       bit, through a chain of buffers) to ``pick.turn_open[9]``; the same load bit chose the walker's view
     - -2.597
     - 120 into ``pick.turn_*``, 70 into the walker's view registers (-1.622)
   * - pick cycle
     - the check unit's reply entry (named ``active_table.head_entry[0]`` in the netlist) through the fresh reply
       match, the fit, the choice with both readies high, the hold ahead, the choice and the grant multiplexers, about
       40 cells, to ``gnt_stream[18]``
     - -1.593
     - 285 into the grant, offer and head registers and the grant and head clock gates

Changes
-------

Each is an exact retiming or restructuring. Every pin keeps its value in every cycle.

- Split turn view (commits 32182a1, 186d4ad, 8c726f7): the active table sends each entry's present window, its staged
  window and the load bit apart, to the pick and to the walker, where it sent the chosen window. The pick and the
  walker register the three and choose after their registers. Open, stream, priority and generation are chosen after
  the pick's turn registers. Every close term of the turn preparation is formed from both windows and the registered
  load bit chooses the results, and the late wire bit then chooses between the finished slacks as before. The walker
  compares both closes with the new window's open offset and both tags with the new tag and lets its registered moved
  bit choose the results.
- Pick cycle (commits e75f18a, cc2ff3f, 4acefeb): the fresh reply match is formed a cycle early from the inputs of the
  check and view registers and registered as a one-hot fresh entry. The check unit's reply register, read only by the
  match, becomes the combinational ``tag_reply``. The choice and the grant data are formed for both values of the hold
  ahead, and the choice for both values of the fresh entry's fit, and those late terms select at the end.
- After the merge, the pick's view registers for valid, moved and generation are no longer read and are removed
  (c2dd7b8).

The specification's Timing budget describes the three.

Checks
------

Commands as run on commit 8c726f7 (the merged tree):

- ``signoff run --only lock,design,bench``: 16 of 16 items.
- ``signoff run --only lock,design,bench,coverage,mutants``: coverage 99.84% of lines (1,818 of 1,821) and 99.50% of
  branches, mutants 27 of 30 (one equivalent, two set aside by rule) and 20 of 20. The three survivors are the earlier
  draw's 5, 6 and 29 renumbered: 4 (``gen_port[9].gate_cycle.offset`` never reset), 6 (``active_table.entry_valid``
  never reset, now line 169) and 25 (``gen_port[3].gate_cycle.state[0]`` stuck at 1 in ``wrap_now``). The proofs
  ``lost_reset`` and ``gate_cycle_state`` cover them.
- ``make proofs``: PROOFS PASS, every proof and its failing control as expected.
- Equivalence, run outside the repository on temporary harnesses (yosys ``clk2fflogic`` with the clock gate cell's
  latch model, clock and reset free, ``equiv_make``, ``equiv_simple``, ``equiv_induct``), main's units against those of
  8c726f7, split at the table's interface. The index inputs are held to the fetch unit's range (ports below 10,
  entries below 3), every other input is free.

  - Active table: every output proved, with main's choice applied to the new window, staged and load outputs (6,048
    of 6,048 signals, ``-seq 1``).
  - Pick and check: main's pick gets the chosen window of the new pick's free inputs. Proved by induction (2,607 of
    2,607, ``-seq 4``), with the fresh entry against main's match asserted and proved as an invariant.
  - Walker: proved by induction (1,019 of 1,019, ``-seq 4``), with main's view registers against the new choice
    asserted and proved as invariants.
  - Each proof failed on broken copies (nine in all, among them the load term dropped from the generation, the hold
    select stuck, the late wire bit ignored, the walker's choice swapped), and bounded runs from reset showed three of
    them differing at the outputs.
  - Not proved: the initial states (every register of the table, pick and check resets to zero in both, the walker's
    unreset registers are the same in both and were taken as equal at power-up; bounded runs of the correct pairs from
    reset found no difference before they were stopped at 4 to 15 steps) and the top level, whose change only
    reconnects ports with one driver and one reader each and was read, not proved.

.. list-table:: Synthesis (the flow's script) and unplaced timing (slow corner, ideal clocks)
   :header-rows: 1

   * - Netlist
     - Cells
     - Cells without synthesis buffers and macros
     - Flip-flops
     - Area (um2)
     - Worst unplaced slack (ns)
   * - main (e558de5)
     - 152,459
     - 74,206
     - 18,021
     - 3,367,831
     - 0.010
   * - merged (8c726f7)
     - 162,127
     - 78,776
     - 18,281
     - 3,482,792
     - 0.090

Before 8c726f7 the merged tree put the wire bit in front of the load bit's choice, and 13 endpoints of
``pick.view_slack`` fell below zero in the unplaced estimate (worst -0.148 ns, from the take register through the wire
bit). With the wire bit last they have more than 0.5 ns.

The merged tree has 4,570 more logic cells (6%) and 260 more flip-flops than main, and 3.4% more synthesized area.
