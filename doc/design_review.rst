Rebun-TAS design review
=======================

The plan was reviewed from the requirements and the plan alone, working concrete cases through it. Each row below is a
fault that was shown with a failing case, the fix that the plan or the specification took, and the bench run or
implementation run that covers it. Bench runs are named by their ``+test`` argument. A second pass over the plan added
the rows R2-1 to R2-6, and the change that it caused to the port list was reviewed against the same cases.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Port 3's reply is registered in cycle 8, when a four-deep tag pipeline already holds port 4's tag, so port 4's
       entry gets port 3's length and an unchecked frame can be granted.
     - Serious
     - Five-deep tag pipeline (four cycles of reply latency and the pin register), tags pushed at the handshake.
     - ``wheel``
   * - DR-02
     - Stream S is granted, and the request at t+10 returns the same 64-octet head before the queue manager has
       dequeued it. Later the cached 64 octets pass while the real head is 1,522 octets, and the frame overruns the close
       by about 11 us.
     - Serious
     - ``HEAD_DELAY`` per port. Entries of a granted stream are pending for that long and replies to earlier requests
       are dropped. The interface note states the queue manager's side.
     - ``head_delay``
   * - DR-03
     - With ``ENTRIES`` windows closing at the cycle end and ``ENTRIES`` opening at 0, nothing can be preloaded, and the
       last windows load about 45 cycles late.
     - Serious
     - A staged window behind every entry, moved in during the cycle its entry closes.
     - ``abutting``
   * - DR-04
     - The walker preloads the next cycle's first window, then a swap is armed for that boundary. From the boundary the
       new registers apply but the table still gates the old window.
     - Serious
     - The swap for boundary ``B`` is decided at ``B - L``, nothing for the next cycle is staged before that, and a later
       arm takes the following boundary and reports it.
     - ``swap``
   * - DR-05
     - A time-domain reset pulse with the toggle at 0 makes no edge and the core keeps granting. With the toggle at 1 a
       short pulse makes a false edge and the core captures a changing word.
     - Serious
     - The time reset level crosses into ``clk`` through its own synchronizer and holds the time not valid and the core
       half of the handshake. The sample register has no reset and changes only when no capture can be pending.
     - ``time_reset``
   * - DR-06
     - A sample pulls the core time back across a wrap, the offset reads as 33,554,429 and the wrap fires again 33
       times. A large forward step takes hours to catch up.
     - Serious
     - Small differences are slewed and never stepped back. A large step or a newly valid time closes every window and
       recomputes each cycle start with the shared divider.
     - ``time_jump``
   * - DR-07
     - A preemptable frame counted for 143 octets is not held at its window's close, and the MAC sends all 1,522
       octets, 11.2 us into the next window.
     - Serious
     - ``gnt_hold`` rises ahead of the close by the unpreemptible time and the MAC's hold delay while such a frame may
       be on the wire. Release and remainder rules are in the interface note.
     - ``preempt``
   * - DR-08
     - A 105-octet frame passes a check at offset 99,000 for a close at 100,000, but the MAC starts two cycles later and
       the frame ends 16.7 ns after the close.
     - Serious
     - The check uses ``close - (offset + LEAD)``. The specification derives the reset value of ``LEAD``.
     - ``fit``
   * - DR-09
     - A queue manager whose ready copies valid never accepts a request offered one cycle in ten, and a MAC whose ready
       answers valid never gets a grant.
     - Serious
     - Requests are held until accepted and the wheel slips. Both grant readies are the MAC's idle levels. A turn with
       no fresh reply still picks on cached heads.
     - ``backpressure``
   * - DR-10
     - With every input registered, the ``cfg_out`` register learns of ``cfg_out_tready`` one edge late and loses or
       repeats a beat.
     - Serious
     - ``cfg_out_tready`` and ``qm_req_ready`` reach their output register's enables through one gate level, inside the
       port budgets.
     - ``backpressure``, and the port budgets in sign-off timing
   * - DR-11
     - A full ``(length + overhead) x rate`` product misses the reply cycle by 0.08 ns before scan and wire, and by
       0.48 ns after.
     - Serious
     - Configuration precomputes ``OVERHEAD x RATE`` and ``UNPREEMPTIBLE_TIME``. The reply cycle forms ``length x RATE``
       plus one term beside the reply registers. The pick is all-pairs.
     - Placed timing at the slow corner with scan, derate and uncertainty, on paths from the reply registers
   * - DR-12
     - A flop driving ``A_DIN`` directly has -0.76 ns of hold slack at the slow corner and -0.3 ns at the fast one.
     - Minor
     - ``sg13g2_dlygate4sd3_1`` on the hold-buffer list, and about 1,200 delay cells budgeted in the channels.
     - Hold slack at both corners in sign-off timing, channel utilization at placement
   * - DR-13
     - The plan's own registers need more scan-flop area than its estimate for all cells.
     - Minor
     - About 0.85 mm2 of cells and a core near 3.9 mm2, replaced by the first synthesis at the final ``ENTRIES``.
     - Cell and area count of the first synthesis, and the outline script
   * - DR-14
     - Rotated SRAMs' Metal4 supply pins run parallel to Metal5 straps, and the TopMetal1 pitch can leave a channel
       without a ``VSS`` strap.
     - Minor
     - The grid script places ``VDD`` and ``VSS`` TopMetal1 straps in every channel and across each strip's supply band.
     - Sign-off grid and IR checks, and the unconnected-supply check of the flow
   * - DR-15
     - A close of 2^24 wraps to 0 in 24 bits, so a 2^24 ns cycle cannot close a window at its end.
     - Minor
     - Cycle time at most 2^24 - 1 ns.
     - ``swap``, which writes that cycle time and a window closing at it

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Old list 1,000,000 ns, new list 600,000 ns with base 0, taken at 2,000,000. Started at the boundary, the new
       cycles begin at 2,000,000 and 2,600,000 instead of 2,400,000 and 3,000,000, and stay out of phase.
     - Serious
     - The new list starts at its first ``base + N x cycle`` at or after the boundary, found by the divider after the
       decision. The port's windows stay closed until then.
     - ``swap``
   * - R2-2
     - One idle level per port cannot tell a busy wire from a suspended preemptable frame. The port either sticks
       behind its own hold or interleaves two preemptable frames.
     - Serious
     - A second ready per port, ``gnt_pready``, low while a preemptable frame is being sent or is suspended. The pick
       masks each head by the ready of its class.
     - ``preempt``
   * - R2-3
     - An express head at priority 2 raises the hold while a preemptable head at priority 5 wins the pick. The granted
       preemptable frame cannot start and the express head gets no grant.
     - Serious
     - The express hold rises only when the head that the pick would choose is express. No preemptable grant is offered
       while the hold is high.
     - ``preempt``
   * - R2-4
     - With addFragSize 3 a 315-octet preemptable frame cannot be split, but is checked for 123 octets and runs
       1,536 ns into the next window.
     - Serious
     - ``ADD_FRAG_SIZE`` per port. The remainder is ``123 + 64 x ADD_FRAG_SIZE`` octets in the check, the precomputed
       term and the hold advance.
     - ``preempt``
   * - R2-5
     - A window of stream S enters an entry 50 cycles after S was granted, and caches the old 64-octet head from a
       request at cycle 53. S is later granted for 672 ns while its real head needs 12,160 ns.
     - Serious
     - Each port keeps records of its takes, each a stream and the end of its head delay, so entries loaded while a
       record runs are pending too.
     - ``head_delay``
   * - R2-6
     - Window E (10 to 40 us) is staged behind a window that closes at 1,000 us, although another entry frees at
       10 us, so E opens late or never.
     - Serious
     - A window is staged only behind an entry whose window closes no later than it opens, or belongs to the previous
       cycle. Otherwise the walker waits.
     - ``abutting``

Core reset during a calendar write
----------------------------------

A core reset was worked through the calendar's write path at every phase of ``rst_n``, since ``rst_n`` may come from
any source and the calendar SRAMs keep their contents through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A calendar write has set an SRAM wrapper's write and address registers to word 0x1A5 in the cycle before edge
       ``E``, and ``rst_n`` falls between 0.5 ns before ``E`` and 0.85 ns after it. The asynchronous clear moves
       ``A_MEN``, ``A_WEN`` and ``A_ADDR`` inside the macro's setup and hold window of ``E``, so the write can land on
       another word, which may hold another port's list. The calendar's request stage and the configuration unit's
       command registers that feed it clear the same way while a request is valid.
     - Serious
     - The SRAM wrappers' access controls and the calendar's request valid take a reset from a two-flop chain that
       asserts and releases at ``clk`` edges, and the address and data registers have none. Address, write flag and
       data enter the calendar one edge before the request, from command registers that are stable from the decode
       on, and the data stage holds while the request passes. A reset at any phase then writes at most the word of
       the request that it meets. Test mode bypasses the chain as it bypasses the reset synchronizers.
     - SRAM pin watch over ``calendar_reset`` and ``core_reset``: every macro input changes only at a rising edge of
       ``clk`` outside scan shift

Port list change
----------------

Row R2-2 added the ten ``gnt_pready`` inputs on the east edge. We worked the first review's cases through the changed
plan again. The change touches DR-07 and DR-09. The close hold still protects a preemptable frame at its window's close,
and a grant is still a one-cycle offer taken by the ready of its class. The new inputs fall under the grant budget of
4.2 ns and are registered at their pins like the others.
