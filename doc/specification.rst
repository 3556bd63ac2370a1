Rebun-TAS specification
=======================

Rebun-TAS is the time-aware transmit scheduler of a ten-port 1 Gb/s TSN switch. For every egress port it keeps a gate
control list of windows, each admitting one stream for a span of the port's gate cycle, and it grants the head frame of a
stream to the port's MAC only when that frame fits in what is left of the window. The block runs at 120 MHz on IHP
SG13G2, holds its 4,096 windows in eight 512x64 SRAMs and keeps three active entries per port (``ENTRIES`` = 3).

The ports, registers, packet format and the rules that the testbench checks are in the Rebun-TAS interface note. This
document explains how the block meets them, and derives the sizes and margins.

Units
-----

The top level is ``rebun_tas``, implemented flat.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Time sync
     - ``tas_time_sync``
     - Samples ``time_ns`` in the time domain, moves samples to ``clk`` by a toggle handshake, and keeps the core time
   * - Gate cycle
     - ``tas_gate_cycle`` (x10)
     - Cycle start, offset, wrap, swap decision and swap boundary of one port
   * - Divider
     - ``tas_start_divider``
     - Shared sequential remainder unit that finds each port's next cycle start
   * - Calendar
     - ``tas_calendar``, ``tas_sram``
     - Eight SRAM wrappers with their read capture registers, per-SRAM arbitration, read mux
   * - Walker
     - ``tas_walker``
     - Per-port list pointer, list checks, placement of windows in entries and staged places
   * - Active table
     - ``tas_active_table``
     - Ten ports of ``ENTRIES`` entries, each with a staged window, cached head and open and close comparison
   * - Lookahead fetch
     - ``tas_fetch``
     - Request wheel, request register, five-deep tag pipeline
   * - Check
     - ``tas_check``
     - Rate scaling of each reply and the remaining-window comparison
   * - Pick
     - ``tas_pick``
     - Choice among the eligible heads, grant and hold registers
   * - Configuration
     - ``tas_config``
     - Command and response packets, registers, calendar access
   * - Wrappers
     - ``tas_clock_gate``, ``tas_sync``, ``tas_reset_sync``, ``tas_edge_reset``
     - Clock gate on ``sg13g2_slgcp_1``, two-flop synchronizer, reset synchronizer with test bypass, reset chain that
       asserts and releases at ``clk`` edges

Normal operation
----------------

Software writes a list for each port into the calendar, sets the port's administrative base, length, cycle time and base
time, and arms a swap with a change time. When the swap takes effect the list becomes operating. From then on the walker
reads the list one window per port every ten cycles and places the windows in the port's entries in open order. The
entries compare the port's offset with their open and close offsets every cycle.

The fetch unit serves one port per cycle in a fixed order. For port ``p`` it asks the queue manager for the head of the
stream of one entry. The reply comes back four cycles after the request, is scaled to a transmit time, written to the
entry, and compared at once with the time left in every open window of the port. The pick then offers the best eligible
head to the port's MAC.

Pipeline of one turn
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - Request transfers (``qm_req_valid`` and ``qm_req_ready``). The tag (port, entry, generation) enters the tag pipeline
   * - t+4
     - Reply at the pins. The turn's entries and cached heads are selected into the pick's turn registers, each
       entry with its present and staged window and whether the staged window moves in at the end of t+4
   * - t+5
     - Reply in its input register. Counted time formed as ``length x RATE`` plus one precomputed term. Each cached
       head's slack ``close - LEAD - counted`` and the priority and close order are formed from the turn registers
       into the pick's view registers
   * - t+6
     - Counted time written to the entry. Each entry's slack compared with the offset, then the pick. Grant register
       loads at the end of the cycle
   * - t+7
     - ``gnt_*`` outputs
   * - t+10
     - Port ``p``'s next turn

When ``qm_req_ready`` is low the request is held and the wheel waits, so the tag pipeline receives a bubble in that cycle.
A turn without a request still runs through the pipeline, and its port is checked and picked on its cached heads.

Tag pipeline depth
~~~~~~~~~~~~~~~~~~

A request that transfers at the end of cycle ``t`` has its reply registered at the end of cycle ``t+4``. The tag must
therefore wait five edges: four cycles of reply latency and the pin register. A four-deep pipeline would pair the reply
with the next port's tag. The generation field drops a reply whose entry was retired or reloaded since the request.

Sizes and margins
-----------------

Active table
~~~~~~~~~~~~

``ENTRIES`` sets how many windows may overlap on a port. The first synthesis at each value from 3 to 6 gave 65,164 to
82,254 logic cells, all above the 31,000 of the statement of work, so we use 3, the nearest (run record, Synthesis at
each ENTRIES value). The per-port registers of the administrative and operating lists, the time unit and the gate
cycle state are larger than the first estimate counted, and the kit has no enable flip-flop. We planned about 71,500
logic cells at ``ENTRIES`` = 3, with the function unchanged.

We count logic cells as every cell but the synthesis buffers and the SRAMs. The flow's synthesis of the RTL at commit
bdd2362 (``make synth`` and ``make unit-areas``) has 92,743 logic cells and 19,628 flip-flops at ``ENTRIES`` = 3, and
102,719 logic cells and 21,787 flip-flops at ``ENTRIES`` = 4 (``SYNTH_PARAMETERS="ENTRIES=4"``). A further entry per
port therefore costs about 10,000 cells and 2,160 flip-flops.

Lead
~~~~

``LEAD`` covers everything between the offset that the check reads and the first octet on the wire. Its reset value is
64 ns, from these parts.

.. list-table::
   :header-rows: 1

   * - Part
     - ns
   * - The offset register is one cycle old when the pick reads it
     - 8.3
   * - Pick to ``gnt_valid`` at the pin
     - 8.3
   * - MAC start allowance, two cycles (interface note, Grants)
     - 16.7
   * - Core time against network time, dead band plus capture phase
     - 16.3
   * - Sum
     - 49.6
   * - Reset value, rounded up
     - 64

Unpreemptible remainder
~~~~~~~~~~~~~~~~~~~~~~~

Under IEEE 802.3br a preemptable frame can only be split where both fragments keep the minimum size. A non-final
fragment must carry at least ``64 x (1 + addFragSize)`` octets including its mCRC, and the final fragment at least 64
octets, so the largest frame that can't be split is ``123 + 64 x addFragSize`` octets (123 when addFragSize is 0, 315
when it is 3). Once a hold is raised the MAC can still send that many octets of a frame plus the overhead. The hold is
therefore raised at the window's hold point ``close - (UNPREEMPTIBLE_TIME + HOLD_DELAY)``, where
``UNPREEMPTIBLE_TIME`` is that largest frame with its overhead at the port's rate (1,144 ns at reset) and
``HOLD_DELAY`` is the MAC's time to act on the hold.

Below we write ``T`` for a frame's whole time ``(length + OVERHEAD) x RATE``, ``U`` for ``UNPREEMPTIBLE_TIME`` and
``H`` for ``HOLD_DELAY``. A preemptable frame of at most ``123 + 64 x ADD_FRAG_SIZE`` octets counts ``T``, which is at
most ``U``. A longer one, a long frame, needs room only for ``U`` while the offset is before the hold point, because the
hold will rise in time to stop it. At or past the hold point the hold of a frame granted now can rise only after the
take, and the MAC acts ``H`` after that, so what it still sends after the hold would end past the close. A long frame
therefore counts ``T`` there. Both rules together are one count. Room for ``U`` with the offset before the hold point
is ``close - (offset + LEAD) >= max(U, U + H + 1 - LEAD)`` in whole nanoseconds, so a long head counts

``min(T, max(U, U + H + 1 - LEAD))``

and is compared once like any other head. At reset (``H`` = ``LEAD`` = 64 ns) a long frame counts 1,145 ns before the
hold point. Where ``H`` is below ``LEAD`` the count is ``U``, since every offset at which ``U`` fits is then before the
hold point.

Configuration precomputes ``OVERHEAD x RATE``, ``UNPREEMPTIBLE_TIME``, the hold advance ``U + H`` and the long count
with its sums (Timing budget, Port terms of the turn) for each port.
The reply cycle forms ``length x RATE`` plus ``OVERHEAD x RATE`` and sets the long bit from a compare of the length with
``123 + 64 x ADD_FRAG_SIZE``. The table caches that time and the long bit. The lesser with the long count is taken at
the lookahead cycle from the port's present ``LEAD``, ``U`` and ``H`` (Timing budget, Port terms of the turn), so a
write of ``LEAD`` or ``HOLD_DELAY`` leaves the cached heads valid.

Hold timing
~~~~~~~~~~~

The close hold keeps a preemptable frame inside the window that it counts against. For each port the pick keeps whether
such a frame may be on the wire (from its take until ``gnt_pready`` is seen high again), whether an express frame may
be on the wire, the frame's 14-bit length, its hold point and a room bit. The hold point, a window's close less the
hold advance, is formed at the take for the granting window or at a release for the releasing window, and keeps the
values of that moment. The close hold rises when the port runs, the offset has reached the hold point, the frame may
be on the wire and the room bit is clear. It stays high after the window closes while the frame is suspended.

- Release. A suspended frame keeps ``gnt_pready`` low, so no preemptable head of its port can be eligible, and a
  release that waited for one would never come. At each turn the pick therefore releases a held frame into any open
  window of the port, of any stream and with or without a queued head, where the offset is at most ``close - min(LEAD
  + T, U + H + 1)``. That is a window before its own hold point, or one with room for the whole frame. The lowest such
  entry is taken, and the frame counts against its window from then on. The hold falls at the edge that loads the
  turn's grant, and the new hold point and room bit load at the next edge. A suspended frame thus resumes at the latest
  in the next window of its own stream that is long enough, is held again at that window's hold point if it still does
  not fit there, and finishes.
- Room. A frame granted with room for ``T`` (``close >= offset + LEAD + T`` at the pick) or released with room for it
  is not held in that window. Otherwise a release past the window's hold point would raise the hold at once and cut a
  frame that the window has room for. That room does not count an express frame on the wire, which delays the rest of
  the preemptable frame by up to its own time. The pick therefore takes an express frame as on the wire from its take
  until the ready register shows ``gnt_ready`` high. The MAC may start the frame two cycles after it takes it and keep
  ``gnt_ready`` high until then, so the ready register ends it only from the second cycle after the take. A grant or
  a release sets the room bit only while no express frame is on the wire, judged with the ready register at the take
  and in the cycle after the release's turn, and an express take clears the bit. The hold then rises at the hold
  point, at once where it has passed. A turn whose lookahead cycle finds an express frame on the wire releases only
  before the hold point, as a stale turn does, so the hold does not fall and rise again at each turn.
- Whole time of the held frame. ``LEAD + T`` needs a product, which does not fit in the pick cycle beside the slack
  subtraction. The port's length, ``RATE``, ``OVERHEAD x RATE`` and ``LEAD`` are selected two cycles ahead of the
  lookahead cycle, with the port of the request register, and the product is registered by the lookahead cycle. The
  length changes only at its port's take, two cycles after that port's pick and at least eight cycles before its next
  selection, so ``T`` is taken at the ``RATE`` and ``OVERHEAD`` of the release. Where ``RATE``, ``OVERHEAD`` or
  ``LEAD`` has changed between the selection and the lookahead cycle, the turn takes ``T`` as unknown, so it releases
  only into a window before its hold point and sets no room.
- While the time is not valid no window is open, so the hold stays, and the frame is released by the same rule once
  the time is valid again. A port whose operating cycle time is zero has no window to protect, so it drops the hold
  and its frame finishes. A core reset clears the hold.
- The choice does not read the close hold, because the close hold rises only while the port's pready register is low,
  and that already keeps every preemptable head out. ``gnt_pready`` therefore reaches only its pin register. The proof
  ``hold_offer`` shows on the fetch unit, check and pick that a preemptable grant is offered only while ``gnt_hold`` is
  low.

The close hold compares each port's offset with its hold point in every cycle, and ``gnt_hold`` is a register. The
compare is made on the next offset and the hold point as it loads, and registered, so it equals the compare of the
offset register in the same cycle. The offset register holds the core time of the cycle before, less the cycle start,
so ``gnt_hold`` rises exactly two cycles after the first cycle whose core time reaches the hold point. At the pins the
core time is known only within its error against the network time (16.3 ns in the Lead table), so the testbench checks
the rise within two to three periods of the hold point, widened by its own bound on that error. A hold point moved by a
few nanoseconds is therefore not visible at the ports.

Swap decision lead
~~~~~~~~~~~~~~~~~~

The swap for boundary ``B`` is decided at ``B - L``, with ``L`` = 8,192 ns (983 cycles). In that time the divider must
find the new list's first start and the walker must stage its first windows.

- The divider takes 64 steps a port, and waits up to ten cycles for the port's slot in the shared swap check, so about
  77 cycles a port. With all ten ports deciding together the last is done after about 834 cycles.
- The walker serves each port every ten cycles, and stages ``ENTRIES`` windows (at most 6) in 60 cycles plus six
  cycles from a read's issue to its staged write.

The swap check and the divider work on one port at a time, and the walker stages a port's windows as soon as its start
is known, so the two overlap. The last port is staged about 900 cycles after the decision point, against 983. The minimum cycle time of 16,384 ns keeps the decision point inside the cycle.

These figures hold at the nominal time increment. With an increment far above the clock period a swap can reach its
take before its divide is done. The request then stays open, but it is not sent from the ``TAKE`` cycle, where the
shared check would register the old list's base time and cycle time. It goes out at the port's next slot, against
the new operating list, and the port waits in ``APPLY`` until the result is in. A divide already on its way at the take
was formed on the administrative list, which the operating list copies at the take, so its result stands.

Swap lateness
~~~~~~~~~~~~~

``SWAP_LATE`` is judged from the arm's own time, never from a later check.

- A running port samples the arm at its decision point. A swap armed before it is late when its change time is at or
  before the cycle start, which is the boundary whose decision point came last. The shared check gives this with the
  decision (``change_not_after``).
- The start of a list's first cycle, after a swap or a restart, is not a boundary. The gate cycle unit marks that cycle
  (``first_cycle``), and a swap decided in it takes the configuration unit's arm flag, which holds ``change time <=
  SWAP_BOUNDARY``.
- A disabled port is late when the core time of the arm's first cycle is after ``change time - L``. This is the arm
  flag of a disabled port.

Register writes come one at a time, so one compare in the configuration unit serves every arm. The port's change
time, ``SWAP_BOUNDARY`` and disabled bit are registered during the arm's read sequence, selected by a register beside
each port that is high only through that sequence. The core time of the arm's first cycle goes straight into a register, and the next cycle compares it, so the flag is
ready two cycles after the arm and no compare hangs on the core time. A disabled port's earliest decision comes three
cycles after the arm, since its need, its slot operands and the check result are registered. The decision keeps its
timing at the port's next slot, up to ten cycles after the arm, so the boundary of an arm just before ``change time -
L`` can lie up to nine cycles after the change time with ``SWAP_LATE`` clear. The cycle ends before a restart are not
kept, so a swap armed late against one of them and decided only after the restart does not set ``SWAP_LATE``.

First start after a swap
~~~~~~~~~~~~~~~~~~~~~~~~

A swap is taken at the wrap of the boundary ``B``. The gate cycle unit then passes ``TAKE``, ``APPLY`` and
``PENDING`` with the port not running, which costs three cycles. A new list that starts later than that opens its
windows at its first start like at any other cycle start. A first start at ``B`` or less than 32 ns after it would
open them up to three cycles late, so it is handled ahead of the wrap.

- The divider's result is kept as the first start itself (26 low bits). It is formed when the result arrives, from the
  running port's bound or another state's start plus the remainder, or taken from the base time where that lies
  after ``B`` (the administrative base time for a swap).
- The first start is early when the remainder is below 32, or when the shared check reports the base time 1 to 31 ns
  after ``B`` with the divide (``start_soon``). Once the result is in and while the core time is more than 512 ns
  before the boundary, a running port moves its bound to that start, and a disabled port its start. The wrap at the
  first start then takes the swap, and the port runs from the take cycle on, with ``TAKE`` going straight to
  ``RUNNING``. The local cycle time takes the administrative cycle time at the take, so the new bound is formed in the
  take cycle.
- The 512 ns guard keeps a wrap from being judged against one bound and taken against the other. The divider is done
  about 834 cycles after the decision point (above), about 1,240 ns before ``B``, so the early start of a swap decided
  at ``B - L`` is moved in time.
- ``PENDING`` starts the list only once a near check has shown the core time within 2^24 ns of the start, since the
  offset compare has 25 bits. A base time at most 2^24 ns after ``B`` is reported with the divide (``start_near``), so
  ``APPLY`` needs no further near check and the port does not wait up to ten cycles for a slot of the shared swap
  check.

Head delay
~~~~~~~~~~

After a taken grant the queue manager needs some cycles to dequeue the frame. ``HEAD_DELAY`` (24 cycles, 200 ns, at
reset) is the queue manager's promise in the interface note. The fetch unit keeps five take records a port, each a
stream and the cycle its pending ends: the last take of each class and three earlier takes. A take moves its class's
last record, while that is still pending, into the lowest free earlier record. A take with a ``HEAD_DELAY`` of zero is
not recorded. Entries of a recorded stream, including those loaded later, are not asked about until the record ends.
A take also clears the cached heads of the taken stream, and the fetch unit drops replies to requests for that stream
that were in flight when the grant was taken.

We size the records from the readies of the interface note (Grants). A record is pending for at most 255 cycles, so a
take that is pending together with an earlier one comes at most 254 cycles after it. Within such a span:

- Offers of a port are at least ten cycles apart and the MAC starts a taken frame within two cycles, so every frame
  taken before the last take of the span has started by then.
- ``gnt_ready`` is low while an express frame is sent. ``gnt_pready`` is low from the cycle after a preemptable take
  until that frame and its fragments have ended, and while an express frame is sent. At the last take every earlier
  frame has therefore ended, except one preemptable frame on the wire or suspended where the last take is express.
- The shortest frame with its preamble holds a 1 Gb/s wire for 72 octets, 576 ns or 69.1 cycles, and the wire carries
  one frame at a time. At most three ended frames fit in 254 cycles (207.4 cycles).

A span therefore holds at most five takes: three ended frames, one preemptable frame that has not ended and the last
take. With one class alone, takes are one frame apart, so at most four fit (0, 69.1, 138.2 and 207.4 cycles). Every
pending take that is not the last recorded take of its class needs an earlier record. The last recorded take of each
class in the span is one of the five, or of the four, so three earlier records cover every case. We keep no spare
record, because a sixth take in the span would need frames of 58 octets or less.

A MAC that sends faster than 1 Gb/s (``RATE`` below 8) brings takes closer together. The records then stay exact
while ``HEAD_DELAY`` is at most four shortest frames, ``4 x 72 x RATE`` ns and never less than 40 cycles, since a
sixth take of both classes, or a fifth of one class, needs four frame times or four offers in between.

A take that finds every earlier record pending breaks the readies' rules or comes from a faster MAC. It overwrites the
last earlier record, which then holds every stream of the port pending for 255 cycles, the longest head delay. Every
stream that the overwrite drops ends its own head delay within that time, so none is asked about early, and the port
asks about no stream until the record ends.

Register writes
~~~~~~~~~~~~~~~

A register write has taken effect, with every term derived from it, before its response header is sent. Configuration
loads the new value and its precomputed terms at the end of the commit cycle ``C``. The check selects a port's
``RATE``, ``OVERHEAD x RATE`` and unpreemptible length one cycle before it scales a reply, and the pick selects
``LEAD``, ``UNPREEMPTIBLE_TIME`` and the hold advance at the lookahead cycle, so a pick in cycle ``C + k`` uses the
values of ``C + k - 2``. Every committed register write therefore waits two cycles in ``S_SETTLE``, and its response
header reaches the pins four cycles after the commit.

The table caches a head's full time and long bit, which depend on ``RATE``, ``OVERHEAD`` and ``ADD_FRAG_SIZE``. A write
of one of these raises a strobe for its port in the second cycle after the commit, and the table drops the port's
cached heads at the end of that cycle, ahead of any head write. The pick of ``C + 2`` is the last on old values, and
the head that it writes is dropped. A reply scaled before the write took effect is written by the end of ``C + 2`` and
dropped with the cached heads, and a later one is scaled at the new values. Every pick from ``C + 3`` on therefore uses
the new terms and heads scaled with them. ``LEAD``, ``HOLD_DELAY`` and the terms derived from them are read at every
turn, so their writes drop no head.

A preemptable frame on the wire follows a write in two ways (Hold timing). Its hold point and room bit are formed at
its take or release and keep the values of that moment, so a later write does not move them. Its whole time is formed
at each turn from its length and the values two cycles before the lookahead cycle, and a turn that meets a change of
``RATE``, ``OVERHEAD`` or ``LEAD`` in between takes it as unknown.

Time step bound
~~~~~~~~~~~~~~~

Samples arrive about every 60 ns. Between two samples the core time can drift from the network time only by the
increment's error, which is well under 1 ns at 100 ppm. The sampled value itself wanders by one ``clk`` period with the
capture phase. A difference above 8 ns is slewed at one thirty-second of the increment, 0.26 ns a cycle, so 1,000 ns is
absorbed in about 30 us. Larger differences come from a servo jump in the time unit, and stepping is then the only way
to follow.

Core time and offsets
---------------------

The core time is a 64-bit ns count with a 24-bit fraction. A step loads it, and every other change adds an increment,
so it never goes back. A backward step across a wrap would fire the wrap again and move the port out of phase.

Each gate cycle unit holds the low 26 bits of its cycle start, the end of the current cycle and the 25-bit offset,
registered next to its entries. The offset is one cycle behind the core time, which ``LEAD`` allows for. Work on full
64-bit times is rare, so one shared swap check serves the ports in turn. It decides swaps, forms each boundary, rebuilds
a port's full cycle start from the core time and the offset, and feeds the divider. The divider computes ``start = X + ((base - X) mod cycle)`` for
``X`` at or after the base, where ``X`` is the boundary, or the restart moment plus ``L``. It uses a 64-step remainder loop
on a 25-bit partial remainder.

Clocks and resets
-----------------

- ``clk`` (8.333 ns) serves everything except the ``time_ns`` input register, the sample register and the time-side half
  of the handshake, which run on ``time_clk`` (8.0 ns). The two clocks are asynchronous.
- The 64-bit sample crosses as held data. The time side loads a new sample only when its toggle equals the returned
  acknowledge, then flips the toggle. The core captures the sample when the synchronized toggle differs from its own copy,
  and returns the acknowledge. The sample register has no reset and never changes while a capture can be pending.
- The time domain's reset synchronizer has three stages, so its output lasts at least two ``time_clk`` periods, longer
  than one ``clk`` period. Its level crosses into ``clk`` through its own two-flop synchronizer. While it is seen, the
  core time is not valid and the core half of the handshake is held at zero.
- In mode ``shift`` both clocks run at 25 MHz, ``test_mode`` bypasses both reset synchronizers and the calendar's edge
  reset chain and enables every clock gate, and ``scan_en`` holds every SRAM's ``A_MEN`` low. Chains 0 to 21 hold the
  ``clk`` flops and chain 22 the ``time_clk`` flops, at most 1,000 a chain.
- Each clock gate of the RTL drives up to 176 registers. Placed that way, a gate heads three or four levels of tree and
  its clock arrives 1.6 to 2.0 ns before its registers' clock, which the enable path loses. The placement stage
  therefore copies every gate until no copy drives more than eight registers, splits the registers by position and
  puts each copy among its own. All copies share the enable and test enable of the original.
- The clock tree is built on the two clock nets only. Each gate copy drives one ``sg13g2_buf_8`` beside it, which
  drives the registers, because ``sg13g2_slgcp_1`` alone took 1.3 ns for eight registers. A gate's clock then arrives
  about 0.7 ns before its registers' clock, and a skew trim delays early branches to the latest register.

Memories
--------

Each SRAM is ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Bank ``b`` uses SRAMs ``4b`` to ``4b+3``, and address bits 10:9 select
the SRAM within the bank. The BIST inputs are tied off, ``A_BM`` is all ones and ``A_DLY`` is tied high.

At the slow corner the clock to ``A_DOUT`` delay is 6.42 to 6.73 ns. With 5% derate and 0.25 ns uncertainty about 0.9 ns
of the period is left for the capture flop's setup, the wire and skew, so each SRAM's read data is captured by a
register in its wrapper with no logic in between. The capture register is clock-gated by that SRAM's read. The read bus
from a capture register to the walker gets a full cycle. Address, enables and write data are registered in each
wrapper too, beside the macro, because one register driving all eight SRAMs across the band missed the SRAM's input
setup at placement.

The SRAM clocks keep running through a core reset, and the calendar keeps its contents, so every register that drives
a macro pin changes only at a ``clk`` edge. An asynchronous clear would move ``A_MEN``, ``A_WEN`` and ``A_ADDR``
inside the macro's setup and hold window when ``rst_n`` falls near an edge during a write (the slow view gives about 0.3
to 0.6 ns of setup and 0.2 to 0.4 ns of hold on the controls and 0.85 ns of hold on the address), and the write could
land on another word, which may hold another port's list.

- The read and write registers of each wrapper and the calendar's request valid take their reset from
  ``tas_edge_reset``, a two-flop chain without asynchronous clear behind the core reset synchronizer. It asserts at
  the second or third edge after the core reset asserts. It releases two edges after the synchronized core reset,
  many cycles before the first command taken after the reset can reach the calendar.
- The address and write data registers have no reset.
- The configuration unit's command registers clear asynchronously, so the calendar takes address, write flag and data
  one edge before the request, from command registers that have been stable since the decode. The data stage is
  clock-gated to hold while the request passes. A request that the reset meets then writes only its own word, or
  none. Request and read latency are unchanged.

The inputs need hold time rather than setup. Hold reaches 1.0 ns on ``A_DIN`` and 0.9 ns on ``A_ADDR`` at the slow corner,
so each of the 73 data, address and control inputs of each SRAM gets about two ``sg13g2_dlygate4sd3_1`` cells, roughly
1,200 in the channels.

Floorplan
---------

The outline is a 3:2 rectangle at 52% starting utilization. We count utilization as the standard-cell area after scan
replacement and before any buffering, plus the SRAM area, over the core area. The outline was fixed at RTL freeze
from that netlist: a die of 2,860.80 x 1,916.46 um and a core of 2,840.64 x 1,893.78 um at 52.28% after scan
replacement. The floorplan script keeps it when the netlist changes and reports the utilization of the netlist at hand.

The units' areas come from the synthesized netlist (``make unit-areas``). Each flop counts at its scan twin's area,
each gate joins the unit of the first register that it drives, and synthesis buffers are left out, as the floorplan
stage removes them. At commit bdd2362:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Share
   * - config_unit
     - 14,813
     - 434,434
     - 22.7%
   * - active_table
     - 14,151
     - 432,745
     - 22.6%
   * - pick
     - 26,556
     - 362,588
     - 18.9%
   * - gate_cycle (ten ports)
     - 13,366
     - 188,542
     - 9.8%
   * - swap_check
     - 6,646
     - 108,579
     - 5.7%
   * - walker
     - 6,702
     - 102,944
     - 5.4%
   * - fetch
     - 3,262
     - 74,761
     - 3.9%
   * - calendar (SRAM wrappers)
     - 1,933
     - 65,952
     - 3.4%
   * - check
     - 1,275
     - 60,733
     - 3.2%
   * - time_sync
     - 2,582
     - 48,933
     - 2.6%
   * - start_divider and others
     - 1,457
     - 35,183
     - 1.8%
   * - total
     - 92,743
     - 1,915,393
     -

- The eight SRAMs stand as vertical strips (R90 and its mirror, 191 x 784 um) in a band along the south edge: three
  face-to-face pairs in the middle, and one single strip at each end whose pin edge faces outwards into the corner
  beside the band. Each pair's pin edges face a shared channel of 120 um that holds both wrappers with their access
  and capture registers, and the hold delay cells. About 290 nets leave a channel northward on Metal2 and Metal4
  (two read buses, the write bus split by hold repair at each SRAM, addresses, controls and clock), and 70 um gives
  only 290 such tracks before the router's adjustments. An outer strip's wrapper stands in the 120 um of its corner
  next to its pin edge.
- Strips stand back to back, 10 um apart, between the pairs and the outer strips, and the band (1,931 um) is centred
  on the south edge. Between two strips' backs there are no rows, because a cell there reaches the rest of the block
  only over Metal5 or through a channel.
- The east corner beside the band (455 x 784 um) is ordinary placement area. The west corner keeps rows only in the
  west channel of the first strip. Logic placed further west reached the rest of the block only over the first two
  strips or through the rows north of them, and on the same netlist the global route of the placed database ended
  with 1,131 overflow with that corner open and 119 with it closed (run record, Closure runs Q and R). The east
  corner's logic (the table and the pick, whose grants leave on the east edge) showed no such overflow. With the
  outer strips turned to face the corners, a corner's cells reach their strip's pins and the rows north of the band
  directly, and no strip stands between a cell and the channel that it serves.
  After the clock tree, though, the east corner's rows were 93 to 103% full while the outer channel beside them held
  3 to 20%, and the legalisations of the global route stage then moved cells there up to 314 um from their nets (run
  record, Closure run V). The placement stage therefore leaves the outer channels open while it spreads the cells
  that it added, and holds 15% of the sites of the corner and its channel beside the band empty for that spreading,
  which brought the corner's fullest placed square from 102% to 90% (15 um2 counted for each register, run record,
  Closure run W).
- During global placement each channel is a fence for the wrappers of the SRAMs whose pins open into it and the tie
  cells at their pins. Without it the placer put the walker's read multiplexer into one channel, and the other pairs'
  read buses crossed the strips on Metal5. The fences are removed after global placement, so that repair and the clock
  tree can buffer inside the channels. While the placement stage spreads the cells that it added, the channels between
  two strips are blocked and the outer channels are open to their corners' logic.
- The SRAM's abstract carries no antenna values, so the global route stage places an antenna diode at each SRAM input
  and beside each cell input that an SRAM output drives, before pin access.
- A 150 x 150 um keep-out for the chip's temperature and process monitor is centred at 35% of the width and 60% of the
  height. It takes no cells and no Metal1 to Metal3 routing.
- Units are not placed by hand. Global placement puts the active table, pick and the grant registers in the east
  half, by the grant pins, and the configuration unit and check in the west half. The fetch unit and its reply
  registers stay beside the active table, so the queue manager's paths cross the die to the west edge. Guiding the
  fetch unit to the west edge by the queue manager pins pulled the active table west, away from pick. At the same
  commit placed setup went from -1.68 to -4.27 ns, and global route ended with 99 overflow (run record, Closure
  floorplan and grid).
- The power grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, with block pins on TopMetal1.
  Its sizing is derived in the next section.

Power grid
----------

The static drop must stay within 36 mV per rail. The chip's grid between its pads and our feed points adds its own drop
in series, so the block keeps at most a third of the budget, 12 mV, on the final layout. Sign-off feeds each net at the
crossings of our TopMetal1 straps with the chip's TopMetal2 grid, 100 um apart along each strap (integration notes,
Static IR drop).

We take the 103 mW of the first routed run (86 mA at 1.2 V) as if it were spread evenly over the core, and estimate the
three parts of the drop for a same-net TopMetal1 pitch ``D``:

- Metal1 rail between two stacks: 0.135 ohm/sq over 0.44 um gives 0.31 ohm/um, and a rail carries about 60 nA/um, so
  the drop is ``i r D^2 / 8``, 0.02 mV at ``D`` = 85 um.
- Stack from Metal1 to TopMetal1: five cuts on each of Via1 to Via4 and two on TopVia1, about 18 ohm, carrying the
  rail current of ``D``, 5 uA, or 0.09 mV.
- TopMetal1 strap between feed points 100 um apart: 0.021 ohm/sq over 2.2 um, carrying 1.4 uA/um, 0.02 mV.

The estimate comes to about 0.13 mV, two orders below the 12 mV share, so the pitch is set by the SRAMs and the
channels, not by the drop. Turned R90, the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` Metal4 pins run east to west,
parallel to Metal5, so they join the grid only through TopMetal1 stacks, and the channel rows reach the grid only
inside their channel. ``VSS!`` and ``VDDARRAY!`` cross most of the strip, but 64 of the 68 ``VDD!`` pins only span a
38.8 um band at the pin edge. The straps therefore repeat every 85.52 um (VDD to VDD), a sixth of the 513.12 um pair
pitch, with VSS halfway. A VDD strap is centred on the ``VDD!`` band of each west strip, the next one falls in the
channel and the one after on the east strip's band, with a VSS strap on either side in the channel. The outer strips
stand where a neighbouring pair's east or west strip would, so the same straps serve their bands and their channels
in the corners. A seventh of the
pair pitch or more loses one of these. The first routed run had straps every 34.2 um, with 26,780 stacks from Metal1
to TopMetal1, and the present pitch has 12,752 (count on the power grid database of the closure run). Each stack's
pads take Metal2 to Metal4 tracks, so the rest went back to signal routing. Metal5 straps of 2 um repeat every
241.92 um (64 rows), each centred in a row, to tie the TopMetal1 straps together.

Timing budget
-------------

- Reply cycle: reply flop, ``length x RATE`` as a 14 x 8 product plus the precomputed ``OVERHEAD x RATE``, and the
  long bit from a compare of the length. The port's terms are selected a cycle earlier. The architecture estimate
  leaves about 0.9 ns of the period. The count of a long frame is applied later, in front of the pick's turn
  registers.
- Check and pick: the turn's port is known two cycles ahead, from the third stage of the tag pipeline, which never
  stalls. The active table registers it as an early one-hot select, and at t+4 it selects the port's entry and head
  data across the table into the pick's turn registers. Each entry's present and staged window are registered side
  by side, and whether the staged window moves in at the end of t+4 goes into a register of its own. At t+5 that
  load bit chooses the window and adds one to the generation, so the pick works on the table as it stands at t+5.
  The cached heads are taken as they stand, because a port's heads are written only at its own turns, ten cycles
  apart. The turn spacing proof shows that no head write meets the early select. At t+5 each cached head's slack
  ``close - (counted + LEAD)`` and the order matrix are formed from those local registers. The valid, moved and cached
  bits, whether a preemptable frame is on the wire and the pending bits depend on the end of t+5, so they are
  selected in t+5 with the late select from the fourth tag stage. They are few bits. The wire bit chooses between two
  finished slacks rather than steering the subtraction. Cycle t+6 then holds one comparison of the offset with each
  slack (the fresh reply's slack is a three-operand sum, and a long fresh head has a second slack against its long
  count), the pick over ``ENTRIES`` candidates by the order matrix, and the wire to the grant registers at the east
  edge. The offset that t+6 compares is a pick register too. At t+5
  the late select takes each gate cycle unit's next offset, which is its offset register's input, so the register
  holds at t+6 exactly the port's offset register. Both are zero after a core reset. The selection across the table
  and the slack subtraction do not fit in one cycle together, so they are split between t+4 and t+5.
- Load bit of the turn view: the load decision runs from each entry's close register through its close compare, the
  retire and load terms and the OR across ports. It ends in one register per entry, because in front of the turn
  registers it would drive about 65 multiplexer selects per entry. Open, stream, priority and generation have time to
  spare after the turn registers and are chosen there. The close feeds subtractions with little to spare, so every
  close term of t+5 is formed from both windows and the load bit chooses the results. These are each entry's slack
  and release slack, and the fresh entry's close less ``LEAD``, less ``LEAD`` and the unpreemptible time, and less
  ``LEAD`` and the long count. The order matrix compares each pair for the present and the staged window of both
  entries, and the two load bits choose the result, so they do not reach it through the chosen close. The choice is
  an AND-OR, because synthesis shares two subtractions that feed one multiplexer and moves the multiplexer in front of
  them.
- Pick cycle: the reply is matched to its entry one cycle early. The match takes the turn, entry and generation at
  the end of the tag pipeline, ``tag_reply`` (the tag's request with its registered reply) and the turn view's valid,
  moved, generation and pending bits. These are the inputs of the check and view registers of the pick cycle, so the
  match registered as a one-hot fresh entry equals the match over those registers in every cycle. All are zero after a
  core reset. The pick cycle then starts from that register, and two late terms select finished results just ahead of
  the grant registers instead of steering the choice. The fresh entry's fit is the sign of the three-operand sum, or
  for a long head also the sign of its long slack, so the choice is formed for both values of it. The hold ahead
  follows from the choice with both readies high, so the grant data (stream, express flag, counted time, close, entry
  and stream mask) are formed for both values of the hold.
- Close hold: the choice reads the port's ``gnt_hold`` register and no close hold term (Hold timing), so
  ``gnt_pready`` reaches only its pin register. Each port compares its next offset with its hold point as it will load
  after the edge and registers the result beside its close hold, so the hold starts from a register and no select
  steers 25 bits of offset and 26 of hold point into a compare. The register resets as reached, as the compare of the
  zero offset with a zero hold point is. The release reads the turn's close hold as one bit through the pick cycle's
  select.
- Close term of the pick cycle: an entry takes part in the pick while its window belongs to the current cycle, the
  port runs and the offset is below the window's close. The table compared each close with the gate cycle unit's
  offset register beside it, and the answer reached the pick's choice through the ten-way select. On the clock tree
  database of closure run L (placement parasitics) the paths from the offset registers into the grant stream
  registers were the worst family after the tree, at -1.236 ns on 120 endpoints, and with the close hold registered a
  cycle early they stayed worst at -1.173 ns (run record, Closure runs L and M). The table now sends the pick only the
  current cycle and running terms, and the pick compares its own offset register with a register of each entry's
  close. The table keeps its own close compares, because every entry must retire at its close and the fetch unit
  reads them. The pick's offset register is kept in three equal copies, one for the open and close compares, one for
  the fits and one for the release and hold terms, so that each is placed beside its own compares.

  The view registers cannot be used for this close. They hold each window as it stood in the cycle before the pick,
  and a staged window moves in at the end of that cycle whenever the window ahead of it closes or its entry is empty.
  The close register therefore loads the staged close of the late select where the late load bit shows a move, and
  otherwise the window close of the turn registers. The walker can write the staged window at the edge after the
  early select, so the staged close comes from the late select and not from the turn registers. In test mode the
  window clock gates are open, so the register also loads the staged close in a test mode cycle, and a register of
  test mode marks an edge before it at which the turn registers' staged close had moved in. After a core reset every
  close register and every window close is zero.

  The move bit follows the table's close compare and the ten-way select, and as the select of 24 close bits it was
  the worst family after the clock tree of the last closure run (-0.803 ns on 25 endpoints into the close register).
  The staged close of the late select and the present close are now registered apart, the move bit (with test mode)
  has one register per entry, and the pick cycle compares the offset with both closes and lets that register choose.

  An equivalence proof of the active table and the pick together against the previous units closes by induction, with
  the pick's live term matched to the table's previous one. The same proof does not close when the pick compares the
  view registers' close instead, because that close lags a window that moved in at the edge into the pick cycle. In
  synthesis with unplaced timing (commit 8e9b694 against eb82474, which holds the close hold change) the
  change adds 73 flip-flops, 1,471 cells and 49,200 um2 (1.4%). No path from an offset register or an entry close
  register reaches the grant stream registers any more. The worst path into them went from 0.95 to 1.25 ns of slack
  and from 20 logic cells to 12, and the new close registers have 2.58 ns. The fetch unit's live bits still carry the
  close compare through its port select, with 1.38 ns of slack into the request stream (1.15 ns before). After the
  tree of run L two of its endpoints failed, ``qm_req_stream[11]`` at -0.110 ns and ``fetch.request_generation[0]`` at
  -0.070 ns, and none in run M, so the fetch path is left as it is.
- Port terms of the turn: configuration keeps four terms for each port in registers, ``LEAD + U``, the long count
  (Unpreemptible remainder), the long count plus ``LEAD``, and the long count plus ``LEAD + U``. They load at the
  same edge as ``LEAD`` and the rate terms, from the values that those registers take at that edge, so they always
  agree with them and a write's timing is unchanged. A write forms them over two cycles, because every operand holds
  from ``S_JUDGE`` to the commit: the sums of the written value or the multiplier's result with the port's other
  registers are registered at the end of ``S_JUDGE``, and the compare and the choice follow in ``S_COMMIT``. The proof
  ``long_terms`` shows that the terms agree with the registers in every cycle outside test mode. At t+4 the lookahead
  port selects the port's ``LEAD``, ``LEAD + U``, the hold advance and the long terms, so no add follows the ten-way
  select. The long count is applied at t+4, in front of the turn registers: each cached head counts the lesser of its full time and the long count. Because the
  close terms subtract the counted time together with ``LEAD`` or with ``LEAD + U``, the turn registers take those
  two sums. For a long head whose full time exceeds the long count they are the port's long sums, and otherwise the
  full time plus ``LEAD`` and plus ``LEAD + U``, which are added beside the compare. The close terms of t+5 then keep
  one subtraction each. The fresh reply's long slack is formed at t+5 as its close less the long count plus ``LEAD``,
  and its sign is ORed with the fit in the pick cycle, in place of a counted-time select there.

  The held frame is kept as its length, so ``LEAD + T`` needs a product. It is formed from terms selected two cycles
  ahead of the lookahead cycle (Hold timing), and at t+4 the lesser of it and ``U + H + 1`` is registered as the
  release term. At t+5 each entry's release slack is its close less that term, beside the other close terms, so the
  pick cycle still makes one comparison per entry.
- Pending bits of the turn: a grant taken at the end of t+5 starts its class's head delay, and the turn's pending
  bits include it. The fetch unit formed each port's next pending bit from the take and the late select chose among
  them, so the taken grant's port register reached the fresh entry through the take, a port compare and the ten-way
  select (-1.659 ns on 3 endpoints after run N's tree). The fetch unit now sends each port's pending bits as they
  stay without a take. The pick forms each entry's pending term for no take, an express take and a preemptable take
  of the turn's port, and the take selects at the end. Whether the take is on the turn's port is registered a cycle
  early, because the take's port and the late select load at the same edge, from the offer's port and the lookahead
  port. A port's turns are ten cycles apart, so in the top no grant of the turn's port is taken at that edge, which
  the turn spacing proof shows. The take terms keep the pick exact without relying on that.

  The late select still steered both pending streams into each entry's stream compares, and after the placement of
  closure run O it failed into the fresh entry at -0.708 ns. The pending streams of the turn's port are now selected
  at t+4 with the lookahead port into registers. The fetch unit loads a port's stream at the edge its grant is taken,
  and every stream at every edge in test mode, so a take on the lookahead port at that edge, or test mode, passes the
  taken stream on. Each entry compares the streams of both of its windows with them, and the load bit chooses the
  result. The late select then steers only single bits into the fresh entry.

  An equivalence proof of the fetch unit, the check, the active table and the pick together against the previous
  units proves every point, with the new register matched to the previous turn select bit of the take's port and the
  clock toggling at every step. In synthesis with unplaced timing (commit 0c43cd0 against 2fbbdf8) the worst path from
  the lookahead port into the pick went from 1.56 to 5.77 ns of slack, and the taken grant's port into the fresh entry
  from 2.13 to 4.02 ns. The two changes remove 19 flip-flops and add 108 cells.
- Walker placement: the word's port is known in stage 3, so the table view of that port is selected there and registered
  in the walker. The table supplies each entry's next state for it: valid and staged as they will load, the present
  and the staged window's tag and close, and whether the staged window moves into its entry at that edge (at every
  edge in test mode, where the clock gates are open). The walker registers all of them, so the load decision ends in
  one register per entry there too. The registered view therefore holds the port's entries in the decision cycle,
  including a flush or restart, a wrap and the walker's own staged write at the edge before. The decision cycle starts
  from these registers, compares both close offsets of each entry with the new window's open offset and both tags
  with the new tag, lets the registered load bit choose the results, chooses the entry and ends in a register. The table
  takes the staged write, and the walker the new list position, in the next cycle. The table's clock gate enables decode
  registers only, and the walker's position clock gates have one AND-OR term behind its check registers (Walker step
  and events). The port's next word is decided ten cycles later at the earliest and sees both. A window of the
  ending cycle that meets the wrap in the decision cycle is dropped by the walker, and one that meets it in the write
  cycle by the table. The walker's drop never acts, and a proof on the walker and on the gate cycle unit shows it. At a
  running port's wrap the offset register holds at least the cycle time, so a word of the ending cycle in its decision
  cycle is skipped as passed before the drop is reached. At a disabled port's wrap the operating cycle time is zero, so
  the word fails the range check. The term is kept as the walker's own guard, and no test can reach it.
- Walker port state: the checks of the decision cycle also read the port's own state (list epoch, active and
  next-list flags, tag, running, wrap and offset). These are selected in stage 3 as well, from each port's next state,
  into walker registers. The walker forms the next epoch and flags itself, and each gate cycle unit exports its next
  offset, its next tag and its next running and wrap terms. Running and wrap also need the time valid bit of the
  decision cycle, which is the same for every port, so the walker adds it there and reads the loss of time directly.
  The registers hold exactly the port's state in the decision cycle, so the decision no longer starts at the stage 4
  one-hot select through a ten-way multiplexer.
- Walker step and events: the decision cycle ran the word's compares into ten step registers, one per port, in front
  of the position clock gates, and into the list event registers that the configuration unit counts. After the tree
  of closure run N these were the third and fourth families, at -1.318 ns into the events and -1.273 ns into the steps
  (run record, Closure run N). The decision cycle now ends in registers of the check results beside the table write.
  These hold skip, found, passed, the order, range and late terms with the word's valid bit, the accepted word's port
  and that port's step condition. In the next cycle one AND-OR term per port forms the step and the list events from
  them, with the same values in the same cycles as the registers they replace. An equivalence proof of the walker
  against the previous one closes by induction. In synthesis with unplaced timing (commit e30478e against 2fbbdf8)
  the worst path from the word register went from 2.62 ns of slack and 41 logic cells, into the list events, to
  4.01 ns and 35 cells, into the table write, and the check registers have at least 4.36 ns from it. The change takes 15
  flip-flops and 19,200 um2 (0.5%) off and adds 1,099 cells.
- Close compare: every entry compares its close offset with its port's offset in the same cycle. Registering it a
  cycle ahead from the gate cycle units' next offset took the active table next to the gate cycle units, into the
  configuration unit's crowded area north of the keep-out, and the initial global route overflowed 85,145 instead of
  6,566 (run record, Closure run E), so the compare stays combinational.
- Shared swap check: the port's need is selected a cycle ahead of its slot, like the configuration operands, by a
  one-hot register of the coming slot. A need that appears in the cycle before the slot waits one more turn. Every
  result is checked against the port's state when it returns, so a need that has gone by then is ignored. The divide
  request, the decision and the running state must be those of the slot cycle, because the offset follows a newly
  loaded start one cycle late. Each gate cycle unit therefore gives them for the coming edge, and the swap check
  registers them with the other operands, so the operation and every operand multiplexer are steered by its own
  registers.
- Swap check difference: the result cycle added the minuend, the subtrahend and the sign-extended addend and then
  compared the 65-bit sum, and on the placed database of closure run O this was the worst family of the swap check
  (three endpoints, worst -1.045 ns). Every operation's minuend less subtrahend is now formed in the operand cycle
  and registered as a partial difference. The result cycle adds the addend to its 27 low bits, and the upper part
  moves by one down, none or one up, with its zero and all-ones flags read from the register for each move, so no
  flag waits for a 65-bit carry. In synthesis with unplaced timing (commit 274ba34 against e4f66a6) the compares'
  worst slack went from 0.70 to 1.97 ns. Together with the shared swap check above and the three items below, the
  change adds 67 flip-flops and 3.3% of the synthesized area.
- Gate cycle start and bound: the sums of the bound and the cycle time and of the start and the cycle time are
  formed, and the divider's result register holds the new list's first start itself. The wrap and result terms choose
  one of the three through an AND-OR, so the state and the port's operating enable do not steer an adder. The result
  register's input is formed the same way, from the bound plus the remainder and the start plus the remainder.
- Core time and time valid: the low 26 bits of the core time and time valid reach every unit. Each gate cycle unit
  reads its own copy of both, loaded from the same next values as the core time and time valid, so that its offset
  subtractions and its state start from a register beside it instead of a buffer tree across the die. The copies
  carry a ``keep`` attribute. Synthesis merges one set with the original registers, so the copies add 243
  flip-flops.
- Swap boundary register: its clock gate opens on the port's check valid register, which every load needs, and the
  load term selects the register's input, so the gate's enable is a register.
- Walker list select: each port's choice of the administrative list is a walker register, loaded from the gate cycle
  unit's decision and swap take for the coming edge, so the issue's length compare and the stage 3 cycle time start at
  a local register.
- Configuration read-back: the read-back is registered in two stages. Each port selects its own register by index into a
  32-bit word register, and the next cycle takes the selected port's word, or a global register, into the response data
  register. In a single cycle the path crossed the die twice, out with the port select and back with the selected bits,
  and it missed setup by 4.77 ns after the first routing (run record RTL change after freeze: registered configuration
  read-back). A register read sets its select in the decode cycle, so its response keeps its timing, and each read
  sequence ahead of a judgement takes one cycle more. Each port's first stage is steered by its own 5-bit copy of the
  read index, which placement can put beside the port, because one index register drove ten 25-way multiplexers spread
  over the configuration area through deep buffer trees. The copies and ``read_index_q`` load the same next index, so
  they are equal in every cycle. Synthesis would merge them, so each register carries a ``keep`` attribute, and the
  synthesized netlist holds all 55 index flip-flops under their own names.
- Configuration write: the commit cycle's clock gate enables and flag updates decode registers only. The write is
  decided in ``S_JUDGE``, the only state before ``S_COMMIT``, from the status being judged there and the decoded
  command, and is registered as one strobe per port and one for the global registers. The command registers do not
  change between the decode and the response in functional mode, so the strobes equal the commit-cycle decode of status,
  state and port that they replace. Before the change that decode fanned out after the status compare to about 150
  enables across the ten ports.
- Port enables: each gate cycle unit asks whether its port's operating and administrative cycle times are zero, in its
  start, bound and state logic. The 24-bit compares sat at the far end of the wires from the configuration area, and
  on the clock tree database of closure run J (placement parasitics) the paths from ``config_unit.oper_list`` into the
  start and bound registers and the boundary clock gates were the worst family after the tree, at -1.489 ns on 61
  endpoints. The configuration unit now registers both answers. ``admin_enabled`` loads with the administrative cycle
  time from the written word, and ``oper_enabled`` loads from it at a swap, on the swap gate with the operating list.
  Each flag shares the clock gate of its cycle time, which test mode and a core reset open as well, so it equals the
  compare in every cycle. The walker and the swap check still read the cycle times themselves. The flags add 20
  flip-flops.
- Placed timing at the slow corner with scan flops, clock gates, 5% derate and 0.25 ns uncertainty must come within 5%
  of the period before routing starts, and meet it at sign-off.
