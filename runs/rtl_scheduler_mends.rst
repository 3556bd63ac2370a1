RTL change after freeze: six scheduler faults found by directed tests
=====================================================================

Directed tests against the interface note found six faults in the RTL of commit a28bc66. Each now has a bench case
that fails on that RTL and passes on the mended one. The rules the mends follow are written in the interface note
(Check and pick, Hold, Registers, Gate cycle and swap) and the specification (Head delay, Unpreemptible remainder, Hold
timing, First start after a swap, Register writes).

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A second take of one class ended the first stream's pending, so its frame was asked for and granted again
       (HEAD_DELAY 200, 100, and 63 at ``RATE`` 1)
     - one pending stream and timer per class per port in the fetch unit
     - three take records a port (last take of each class, one earlier take) with expiry stamps; a take that would
       drop a pending record stops the port's requests for 257 to 384 cycles instead (commit ecace19)
   * - A preemptable frame held at its window's hold point never resumed, and the port's preemptable traffic stopped
     - the close hold was released only by an eligible preemptable head, which a held frame prevents
     - the hold is released at a turn into any open window before its own hold point or with room for the whole frame,
       the frame counts against that window, and a disabled port drops the hold (commit b88f97f)
   * - A preemptable frame granted after its window's hold point ran past the close when ``HOLD_DELAY`` exceeds
       ``LEAD`` (628 ns past at 3,000, 9,137 ns at 65,535)
     - the check counted only the unpreemptible remainder after the hold point as well
     - at or past the hold point a long preemptable head counts ``min(T, max(U, H + U + 1 - LEAD))`` (commit b88f97f)
   * - Heads cached before a ``RATE``, ``OVERHEAD`` or ``ADD_FRAG_SIZE`` write were picked on their old counted time
     - cached heads and replies in flight kept the scaling of their reply cycle
     - the write drops the port's cached heads and replies scaled at the old values, and every register write holds
       its response two cycles (commit 3f58801)
   * - Windows of a swapped-in list opened three to seven cycles after its first start
     - the gate cycle passed TAKE, APPLY and PENDING after the wrap, and a start on ``B`` waited for a near check
     - the divider's result is kept as the first start, a start less than 32 ns after ``B`` takes the swap at the
       start itself, and TAKE goes straight to RUNNING (commit 87e03cc)
   * - A core reset near a clock edge during a calendar write could change another calendar word
     - the SRAM access registers and the calendar's request stage were cleared asynchronously while ``A_CLK`` ran
     - a reset that asserts on a ``clk`` edge (``tas_edge_reset``) for the valid and control registers, no reset on
       the address, and the command captured a cycle early from stable registers (commit 0db551d)

Bench cases
-----------

Sign-off's bench holds at most twelve runs, so each case runs at the end of a related run and also alone with
``+test=NAME``. The SRAM pin watch reaches inside the design, so it is built apart (``make sram-pins``).

.. list-table::
   :header-rows: 1

   * - Case
     - Failing line on a28bc66
   * - ``pending_takes`` (end of ``head_delay``)
     - ``request for port 2 stream 10 23 cycles after its take, head delay 63``
   * - ``suspended_resume`` (end of ``preempt``)
     - ``port 1: gnt_hold still high 56 cycles after the suspended frame (1400 octets) was due to resume``
   * - ``hold_past_close`` (end of ``preempt``)
     - ``port 5: offer of stream 71 (1200 octets, counted 1144 ns) ... fits no open window``
   * - ``parameter_write`` (end of ``fit``)
     - ``port 0: offer of stream 72 (900 octets, counted 9200 ns) ... fits no open window``
   * - ``swap_first_start`` (end of ``swap``)
     - ``port 7: first offer 166.9 ns after the first start of a swapped-in list``, worst 173.2 ns against 124 ns
   * - ``calendar_reset`` (end of ``core_reset``) and ``make sram-pins``
     - ``SRAM 2 pins changed between rising edges of clk, seen 0.259 ns after the last one``

The model now also checks the mended rules in every run: no request before ``g + HEAD_DELAY`` of any take, the hold
released within 55 cycles once a window qualifies, and the whole frame counted at or past a hold point. On a28bc66
those checks also fail ``workload``, ``head_delay``, ``preempt`` and ``core_reset``.

The swap cases first failed on the merged RTL on port 9 only. Every register write now holds its response two cycles,
so the 72 writes before port 9's arm ended after its decision point, and the port rightly took the following boundary.
The cases now arm a decision lead plus 12 us ahead and check the arms against the earliest decision point.

Results on the merged tree
--------------------------

- ``tb/run_bench.sh``: 19 of 19 runs pass, with the take records case (two preemptable takes pending at once, the pause
  reached on every port; survivor 3 below fails it). ``make sram-pins``: 2 of 2 pass; with the calendar and SRAM
  wrapper of a28bc66 both fail (6 and 22 reports).
- ``signoff run --only lock,design,bench,coverage,mutants`` on 9941212: all pass, bench 16 of 16 items, lines 99.49%
  (2,139 of 2,150), branches 98.18% (701 of 714), mutants 27 of 30 and 19 of 20. Survivors 7, 21 and 24 are the old
  places that ``make proofs`` covers. Survivor 102 of the control draw (the fetch unit's cycle count never reset) moves
  the end of a take pause within the 257 to 384 cycles that the interface note allows, so no check written from the
  documents can see it. The first draw on the merged tree also left survivor 3 (the preemptable term of the earlier
  record move), which the take records case now fails:
  ``request for port 4 stream 80 173 cycles after its take, head delay 255``.
- ``make proofs``: the new proof ``hold_offer`` (a preemptable grant is offered only while ``gnt_hold`` is low) passes
  and its control fails. ``restart_start_bound`` ended UNKNOWN after the first start change. Its induction trace showed
  a fault: a swap could reach its take with the port's divide request still open, and the divide then ran on the old
  list's base and cycle time (reachable with ``TIME_INCREMENT`` well above the clock period). The take no longer sends
  an open divide (commit d3b5ed9). With invariants over the divide's path the proof's base case passes and its controls
  fail, but its induction gave no answer within 50 minutes; ``make proofs`` stops it at 600 s and reports it open,
  with its row in signoff/pending. A clone of the landing tree without that row ends ``PROOFS FAIL (1)``, as it must.
- Synthesis (``make unit-areas``, commit bdd2362): 92,743 logic cells, 19,628 flip-flops, 1,915,393 um2 of units,
  against 89,300 cells and 18,665 flip-flops at a28bc66. The clk flip-flops no longer fit 19 chains of 1,000, so the
  block now has 22 scan chains (commit acee04c).
- Placement of the mended RTL showed the pick's new long frame count as the worst family (-3.652 ns); commit d97e613
  forms it for every port ahead of the select, exactly (run record, Closure runs Q and R).

Left open
---------

- The fetch unit's records are exact only while no more than three takes are pending at once, at most two of one
  class; the bench's pause and re-ask limits are its own allowances.
- The hold point and room of a frame already on the wire or held keep the values of its grant or release after a
  parameter write (interface note, Registers).
- The ``ADD_FRAG_SIZE`` part of the parameter write case passes on a28bc66 as well, so it does not show the fault.
- No bench run reaches the stale divide at a swap's take; only the proof trace shows it.
- No layout run of the mended RTL has reached the clock tree.
- Found while the documents were checked against the RTL, not mended: the swap check sets ``SWAP_LATE`` whenever the
  change time is at or before the present cycle's start, so a change time between ``B`` and a list's first start,
  armed before the decision point, still raises it, against the interface note's ``SWAP_LATE`` rule. A disabled port
  can also set it for an arm up to one check period (about 100 ns) before ``change time - L``, since it decides at its
  next shared check.
