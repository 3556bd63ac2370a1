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

SWAP_LATE at the arm
--------------------

Two differences from the interface note's ``SWAP_LATE`` rule were found while the documents were checked against the
RTL of 1db957b. The swap check set ``SWAP_LATE`` whenever the change time was at or before the present cycle's start,
and the start of a list's first cycle is not a boundary. A swap armed between a taken swap's boundary ``B`` and the new
list's first start, with its change time in that gap, therefore raised it although it was armed long before the
decision point of its boundary. A disabled port judged lateness at its next slot of the shared check, up to about
100 ns after the arm, against the core time of that slot.

Every arm is now judged once, from its own time, in the configuration unit, since register writes come one at a time.
A disabled port is late when the core time of the arm's first cycle is after ``change time - L``. For an enabled port
the unit registers ``change time <= SWAP_BOUNDARY``, and the gate cycle unit uses it for a swap decided in a list's
first cycle (``first_cycle``, set after a swap or a restart). Other cycles keep the decision's ``change_not_after``. The
rule and its timing are in the interface note (Gate cycle and swap) and the specification (Swap lateness). The
decision timing, ``SWAP_BOUNDARY`` and the latencies are unchanged.

The cases below were first run as directed runs on the bench's drivers, outside the repository, reading ``STATUS``
and ``SWAP_BOUNDARY`` and printing the core time in the first armed cycle. The bench case ``swap_late`` (below) now
covers the gap arm and the disabled port's arms.

.. list-table::
   :header-rows: 1

   * - Case
     - 1db957b
     - Now
   * - Port 0, 20,000 ns cycle, swap taken at ``B1`` to a list whose first start is ``B1 + 100,000``, armed at
       ``B1 + 2,000`` with change time ``B1 + 10,000``
     - boundary ``B1 + 120,000``, ``SWAP_LATE`` 1
     - boundary ``B1 + 120,000``, ``SWAP_LATE`` 0
   * - Port 5 disabled, swaps to cycle time zero, arms from 12 ns after to 126 ns before ``change time - L`` (16
       arms on 1db957b, 20 arms from 28 ns after to 143 ns before now)
     - set by the 1 arm after it and by 4 arms before it (6, 7, 26 and 42 ns)
     - set by the 4 arms after it (9 to 28 ns) only
   * - Time step of 3 ms, port 0 armed as soon as the time is valid with a change time 1,000 ns later, before the
       restarted list's first start
     - ``SWAP_LATE`` 1
     - ``SWAP_LATE`` 0, boundary at the end of the first cycle in both
   * - Port 0 armed 500 ns after a decision point with a change time 100 ns before that boundary, then a time step
       of 3 ms before the boundary
     - ``SWAP_LATE`` 1
     - ``SWAP_LATE`` 0 (cycle ends before a restart no longer count)
   * - First cycle of a list that starts at its boundary: change time before ``SWAP_BOUNDARY``, after it, armed
       after the first cycle's decision point, and an ordinary cycle armed late
     - 1, 0, 1, 1
     - 1, 0, 1, 1

In the disabled port's runs an arm 9 ns before ``change time - L`` now reads ``SWAP_LATE`` 0 with its boundary 49 ns
after the change time, because the decision still comes at the port's next slot. The interface note states this
(up to nine cycles).

The first placement of the change (``make place``, 3 threads, slow corner) showed the arm's operand registers among
the worst paths, because synthesis had merged their select with the readback select of port 1:

.. code-block:: text

   fanout88780/X (sg13g2_buf_1)                      7.98 ^
   config_unit.arm_change_q[53]$_DFF_PN0_/D          9.60 v
   slack (VIOLATED)                                 -2.17

The worst endpoints were ``arm_change_q`` -2.17 ns and ``arm_boundary_q`` -2.22 ns, the select reaching the gating
cells through eight buffers. The other new registers met timing (``arm_time_q`` +4.38 ns, ``first_cycle`` +3.90 ns,
``arm_disabled_q`` +3.60 ns). The block stood at -3.137 ns, TNS -9,508 ns, its worst path a recovery check. Each port
now has a select register of its own, high only through an arm's read sequence. The placement of that form had not
finished when this record was written.

Results on the final form:

- ``tb/run_bench.sh``: 19 of 19 runs pass. The directed runs above give the same readings.
- ``make proofs``: 24 results as expected and ``restart_start_bound`` open, listed in signoff/pending, as before. The
  proof harnesses lost the removed ``change_before`` and tie the new ``arm_late`` input to zero or leave it free.
- ``read_slang`` of the design's files: 0 errors, 0 warnings, and ``check`` reports 0 problems, as on 1db957b.
- Synthesis (``make unit-areas``): 98,132 cells, 1,978,309 um2 and 19,869 flip-flops, against 95,388 cells,
  1,942,012 um2 and 19,627 flip-flops for 1db957b synthesized the same way (+1.9% area). The configuration unit holds
  the change time, ``SWAP_BOUNDARY`` and core time of the arm (192 flip-flops) and a 129-bit select over the ports.
  Utilization after scan replacement is 59.41% on the fixed die, against 58.74% in closure run S.

Left open:

- After a restart a swap armed late against a cycle end before the restart, and decided only after it, reads
  ``SWAP_LATE`` 0. The cycle ends before a restart are not kept, and the interface note says so.
- The bench case covers the gap arm and the disabled port's arms. The restart cases of the table above stay directed
  runs outside the repository.

Take records, release room and the bench cases
----------------------------------------------

Two mends of the six faults brought faults of their own, found by directed tests on 1db957b.

- Take records. The fetch unit kept three take records a port, and a take that would drop a pending record stopped
  every request of the port for 257 to 384 cycles. With ``HEAD_DELAY`` 255 and three takes one frame apart, a window
  entering its entry at its open offset got its first offer 2,042 ns later, against ``10 x k + 12`` cycles. The unit
  now keeps the last take of each class and three earlier takes a port, five records, and has no pause. The
  specification (Head delay) derives the count from the readies and 64-octet frames on a 1 Gb/s wire. A take that finds
  every record pending, possible only outside those rules, holds every stream of the port pending for 255 cycles, so
  no stream is asked about early. 430 flip-flops.
- Release room. A release loaded the room bit from ``close >= offset + LEAD + T`` while an express frame of the port,
  taken earlier, was still on the wire and delayed the rest of the preemptable frame, so the hold never rose and the
  frame ran past the close. The pick now keeps whether an express frame may be on the wire, from its take until the
  ready register shows ``gnt_ready`` high from the second cycle after the take, gives no room while it may be, and a
  turn that finds one on the wire releases only before the hold point, as a stale turn does.

Each fault has a bench case, appended to an existing sign-off run, that fails on 1db957b:

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Failing lines on 1db957b
   * - ``requests_after_takes`` (``head_delay``)
     - ``port 0: first offer of stream 13 2041.7 ns after its window entered at 2,400 ns, over 207.3 ns``;
       ``port 0: no request for 16 cycles while the window of stream 10 is open and the stream is not pending``;
       ``port 1: no request for 16 cycles while the window of stream 91 is open and the stream is not pending``
   * - ``take_records`` (own run), now held to the re-ask rule on every port
     - ``port 3: no request for 16 cycles while the window of stream 80 is open and the stream is not pending``
   * - ``release_under_express`` (``preempt``)
     - ``port 0: resumed fragment of stream 30 frame 1 ends at ..., 305.0 ns after its window closes``;
       ``port 1: resumed fragment of stream 32 frame 3 ends at ..., 871.9 ns after its window closes``
   * - ``swap_late`` (``config``)
     - ``port 0 SWAP_LATE once a swap armed before a first start is decided: reads 00000008, expected 00000000``;
       ``port 5 SWAP_LATE after an arm whose response header came 25.2 ns before change time - L: reads 00000008,
       expected 00000000``

On the merged tree (commit 2d4ae16) ``tb/run_bench.sh`` passes 22 of 22 runs, and stream 13's first offer comes 125 to
128 ns after its window entered. Each mend alone fixes its own case and leaves the others failing.

Left open:

- A MAC faster than 1 Gb/s (the bench's MAC sends at ``RATE``, so ``RATE`` below 8) can bring more takes into one head
  delay than five records hold. A probe at ``RATE`` 1, ``HEAD_DELAY`` 200 and five express takes about 20 cycles apart
  reached the overflow rule, and the port asked about no stream for up to 255 cycles. The interface note states the
  reliance on 1 Gb/s frames.
- No bench run uses the third earlier record or the overflow rule, so mutants there can survive.
- The ``swap_late`` case exposes the old disabled-port fault only at some phases of the shared check (one or two arms
  of sixteen on 1db957b). The request gap and ask allowance checks run only in ``take_records`` and
  ``requests_after_takes``, and the 73-cycle ask allowance is the bench's own figure.
- The model does not check that a turn with an express frame on the wire releases only before the hold point, and the
  release case runs with ``ADD_FRAG_SIZE`` 0 and ``HOLD_DELAY`` 64 only.

Mutants after the merge
-----------------------

Sign-off's mutant check on the merged tree first caught 24 of 30 in the full draw, under the bar of 26. Its survivors
4 (the fetch unit's first earlier record of port 7 never ends), 23 and 27 (ports 9 and 7 lose the arm's lateness), and
107 in the control draw showed bench gaps, which two checks now close: ``SWAP_LATE`` judged on every port both ways at
the end of the ``wheel`` run, and stream 0, the reset value of every take record, as the first stream of the
``take_records`` case. Each of the four fails with its mutant:

.. code-block:: text

   23   port 9 SWAP_LATE after an arm past its change time: reads 00000000, expected 00000008
   107  port 7 SWAP_LATE after an arm past its change time: reads 00000000, expected 00000008
   27   port 7 SWAP_LATE after an arm 20 us before change time - L: reads 00000008, expected 00000000
   4    port 7: stream 0 not asked about for 74 cycles while its window is open and it is not pending, over 73

With them (commit 08d3fcc) the check catches 27 of 30 and 19 of 20, with the twelve runs at 26.5 s together. The
survivors 8 (``entry_valid`` never reset), 22 (port 9's ``offset`` never reset), 28 (a pending port's state taken as
running in ``wrap_now``) and 101 (the fetch unit's cycle count never reset) are reasoned, not proved, to change no
output. The core reset lasts at least two ``clk`` edges with the time not valid, which flushes the entries and loads a
zero offset. ``wrap_q`` is set only by a running port and ``PENDING`` is entered only from ``APPLY``. Every take
record is reset, and its end is compared with the count, so the count's own start does not matter.
