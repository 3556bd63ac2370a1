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

- ``tb/run_bench.sh``: 18 of 18 runs pass. ``make sram-pins``: 2 of 2 pass; with the calendar and SRAM wrapper of
  a28bc66 both fail (6 and 22 reports).
- ``signoff run --only lock,design,bench,coverage,mutants``: all pass, bench 16 of 16 items. Mutant survivors 3 (the
  preemptable term of the fetch unit's earlier record move), 7, 21 and 24 of the full draw and 102 (the fetch unit's
  cycle count never reset) of the control draw. Survivors 7, 21 and 24 are the old places that ``make proofs`` covers.
- ``make proofs``: the new proof ``hold_offer`` (a preemptable grant is offered only while ``gnt_hold`` is low) passes
  and its control fails. ``restart_start_bound`` ended UNKNOWN after the first start change, since its induction
  started from divider states that the captured near flag does not match.
- Synthesis (``make unit-areas``, commit bdd2362): 92,743 logic cells, 19,628 flip-flops, 1,915,393 um2 of units,
  against 89,300 cells and 18,665 flip-flops at a28bc66. The clk flip-flops no longer fit 19 chains of 1,000, so the
  block now has 22 scan chains (commit acee04c).

Left open
---------

- The fetch unit's pause is exact only while no more than three takes are pending at once, at most two of one class.
  No bench run reaches the pause yet, and survivor 3 needs a case with two preemptable takes pending at once.
- The hold point and room of a frame already on the wire or held keep the values of its grant or release after a
  parameter write (interface note, Registers).
- The ``ADD_FRAG_SIZE`` part of the parameter write case passes on a28bc66 as well, so it does not show the fault.
- No layout run of the mended RTL had reached the clock tree at this writing.
