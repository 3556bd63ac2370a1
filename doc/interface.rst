Rebun-TAS interface
===================

Rebun-TAS sits between the queue manager and the ten egress MACs of the switch. It reads each port's gate control list
from its calendar, asks the queue manager for the head frame of every open window's stream, and offers one grant at a
time to each MAC. This note states what is seen at the ports and registers. It is the reference for the testbench and
its model.

All ports except ``time_ns`` belong to ``clk``. Every input is registered next to its pin before any logic uses it, and
every output comes straight from a register. The only exceptions are ``qm_req_ready`` and ``cfg_out_tready``, which reach
the load enables of their output registers through one gate level, and ``gnt_pready``, which also feeds the hold
logic directly.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 120 MHz (8.333 ns)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``time_clk``
     - in
     - 1
     - Clock of the 802.1AS time unit, 125 MHz (8.0 ns), asynchronous to ``clk``
   * - ``time_rst_n``
     - in
     - 1
     - Reset of the time domain, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Holds every SRAM deselected while high
   * - ``test_mode``
     - in
     - 1
     - Bypasses both reset synchronizers and enables every clock gate. Low in functional operation
   * - ``scan_in``
     - in
     - 23
     - Scan chain inputs. Chains 0 to 21 are clocked by ``clk``, chain 22 by ``time_clk``
   * - ``scan_out``
     - out
     - 23
     - Scan chain outputs

Time
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``time_ns``
     - in
     - 64
     - Network time in ns from the 802.1AS unit, clocked by ``time_clk``. It must advance by the time that has passed and
       be stable around the rising edge of ``time_clk``

Queue manager (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``qm_req_valid``
     - out
     - 1
     - Head request
   * - ``qm_req_ready``
     - in
     - 1
     - Queue manager accepts the request in this cycle
   * - ``qm_req_port``
     - out
     - 4
     - Egress port of the request, 0 to 9
   * - ``qm_req_stream``
     - out
     - 12
     - Stream whose head frame is asked for
   * - ``qm_rsp_valid``
     - in
     - 1
     - Reply valid, exactly four cycles after each accepted request
   * - ``qm_rsp_length``
     - in
     - 14
     - Length of the head frame in octets, destination address to FCS
   * - ``qm_rsp_preempt``
     - in
     - 1
     - The head frame is preemptable (IEEE 802.1Qbu). Low means express
   * - ``qm_rsp_empty``
     - in
     - 1
     - The stream has no frame queued. Length and preempt are then ignored

Grants (east edge)
~~~~~~~~~~~~~~~~~~

Bit ``p`` of each vector, and bits ``12p+11`` to ``12p`` of ``gnt_stream``, belong to egress port ``p``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``gnt_valid``
     - out
     - 10
     - Grant offer, high for exactly one cycle
   * - ``gnt_stream``
     - out
     - 120
     - Stream of the granted head frame, valid with ``gnt_valid``
   * - ``gnt_express``
     - out
     - 10
     - The granted frame is express. Valid with ``gnt_valid``
   * - ``gnt_hold``
     - out
     - 10
     - Hold request to the MAC merge sublayer (IEEE 802.3br). A level
   * - ``gnt_ready``
     - in
     - 10
     - The MAC can start an express frame now
   * - ``gnt_pready``
     - in
     - 10
     - The MAC can start a preemptable frame now. Low while a preemptable frame is being sent or is suspended

Configuration (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both interfaces are AXI4-Stream with a 32-bit ``tdata``. ``tkeep`` and ``tstrb`` are not used, and every beat carries a
full word.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_in_tdata``
     - in
     - 32
     - Command word
   * - ``cfg_in_tvalid``
     - in
     - 1
     - Command word valid
   * - ``cfg_in_tlast``
     - in
     - 1
     - Last word of a command packet
   * - ``cfg_in_tready``
     - out
     - 1
     - The block takes the word in this cycle
   * - ``cfg_out_tdata``
     - out
     - 32
     - Response word
   * - ``cfg_out_tvalid``
     - out
     - 1
     - Response word valid
   * - ``cfg_out_tlast``
     - out
     - 1
     - Last word of a response packet
   * - ``cfg_out_tready``
     - in
     - 1
     - The receiver takes the word in this cycle

Handshakes
----------

Head requests
~~~~~~~~~~~~~

A request transfers in a cycle in which ``qm_req_valid`` and ``qm_req_ready`` are both high. Once ``qm_req_valid`` is
high, it stays high with ``qm_req_port`` and ``qm_req_stream`` unchanged until the transfer. The queue manager may hold
``qm_req_ready`` low for any number of cycles, and may raise it without waiting for ``qm_req_valid``.

The reply to a request that transferred in cycle ``t`` is presented in cycle ``t+4``: ``qm_rsp_valid`` high with the
length and flags of the stream's head frame at that time. The queue manager keeps ``qm_rsp_valid`` low in every other
cycle. A missing reply, or ``qm_rsp_valid`` high four cycles after no transfer, sets the ``QM_PROTOCOL`` flag in the
global status and is otherwise ignored.

The requests cycle over the ports 0, 1, ..., 9, 0, ... in a fixed order. A port with no window to ask about lets its turn
pass without a request. Requests can therefore come every cycle, and a port is asked about at most once every ten cycles.

After the MAC of port ``p`` takes a grant for stream ``s`` in cycle ``g``, the queue manager must reflect the dequeue of
that frame in every reply to a request that transfers in cycle ``g + HEAD_DELAY[p]`` or later. The block makes no request
for stream ``s`` on port ``p`` before then, and ignores the replies to requests for it that transferred earlier.
``HEAD_DELAY[p]`` is the value in force in cycle ``g``. A later write changes only the takes that follow it, and a
take in the cycles between the write's last word and its response header may use either value.

Grants
~~~~~~

A grant is a one-cycle offer. In a cycle where ``gnt_valid[p]`` is high, the MAC takes it if the ready of the grant's
class is high in that same cycle: ``gnt_ready[p]`` for an express grant (``gnt_express[p]`` high) and ``gnt_pready[p]``
for a preemptable one. An offer that is not taken lapses, and the head is decided again at the port's next turn. Both
readies are the MAC's idle levels, and they never wait for ``gnt_valid``.

- ``gnt_ready[p]`` is high while the MAC could start an express frame, which is whenever no express frame is being sent.
  It stays high while a preemptable frame is sent or suspended, because an express frame preempts it.
- ``gnt_pready[p]`` is high only while no preemptable frame is being sent or is suspended. It must be low from the cycle
  after the MAC takes a preemptable grant until that frame, with all its fragments, has ended. It is also low while an
  express frame is being sent.
- The MAC starts the first octet of the preamble of a taken frame within two cycles of taking it.
- While ``gnt_hold[p]`` is high, the MAC merge sublayer preempts the preemptable frame on the wire at the next allowed
  point and starts no preemptable frame or fragment. Express frames are not affected.

The block offers a preemptable grant only while ``gnt_hold[p]`` is low, and offers a grant only when the matching ready
was high in the cycle before the offer, as seen through the input register.

Configuration
~~~~~~~~~~~~~

Every command packet on ``cfg_in`` gives exactly one response packet on ``cfg_out``, in the order of the commands.
``cfg_in_tready`` is low while the block is in reset and while a response is waiting to be sent, and it is high at
most every other cycle while a packet is received. ``cfg_out`` keeps to
AXI4-Stream, so a response word stays on the bus until it is taken.

Configuration packets
---------------------

The first word of a command is its header. The response echoes the header with the status field filled in.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - ``opcode``
     - 1 register write, 2 register read, 3 calendar write, 4 calendar read
   * - 27:24
     - ``port``
     - Egress port 0 to 9, or 15 for the global registers. Ignored by calendar commands
   * - 23:16
     - ``tag``
     - Free for software, returned unchanged
   * - 15:12
     - ``status``
     - Zero in a command. Result in a response
   * - 11:0
     - ``address``
     - Register index, or calendar word address

.. list-table:: Command and response words
   :header-rows: 1

   * - Command
     - Command words
     - Response words
   * - Register write
     - header, data
     - header
   * - Register read
     - header
     - header, data
   * - Calendar write
     - header, data bits 31:0, data bits 63:32
     - header
   * - Calendar read
     - header
     - header, data bits 31:0, data bits 63:32

A read that fails returns its data words as zero, so the response length depends only on the opcode. A packet whose length
is wrong for its opcode is answered with status 2 and has no effect. Words after the expected length are taken and
dropped up to ``tlast``. An unknown opcode is answered with status 1 and a header-only response. When several causes apply, the lowest code is
returned, and a wrong length is judged before the address.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - ``OK``
     - Done
   * - 1
     - ``BAD_OPCODE``
     - Opcode not in the table
   * - 2
     - ``BAD_LENGTH``
     - Packet length does not match the opcode
   * - 3
     - ``BAD_ADDRESS``
     - Unknown register, port above 9 and not 15, or a write to a read-only register
   * - 4
     - ``ARMED``
     - Write to the administrative registers or list of a port whose swap is armed, or a second arm
   * - 5
     - ``LIVE_LIST``
     - Calendar write into the operating list of any port
   * - 6
     - ``BAD_VALUE``
     - Value out of range: a cycle time from 1 to 16,383 ns, a length above 2,048, a zero rate, or an arm with base plus
       length over 2,048

Calendar
--------

The calendar holds 4,096 windows of 64 bits. Address bit 11 selects the bank, and each port's lists lie in one bank at a
time, from a base address within the bank for a number of words.

.. list-table:: Window word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:40
     - ``close``
     - Offset from the start of the gate cycle at which the window closes, ns
   * - 39:16
     - ``open``
     - Offset at which the window opens, ns
   * - 15:4
     - ``stream``
     - Stream ID that the window admits
   * - 3:1
     - ``priority``
     - 7 is the highest
   * - 0
     - ``valid``
     - A word with valid low is skipped without any check

A list must be sorted by ``open`` (equal offsets allowed), and every valid window must have ``open < close <= cycle
time``. At any offset at most ``ENTRIES`` windows of a port may be open. A calendar write into the operating list of any
port is refused with ``LIVE_LIST``, and a write into the administrative list of a port whose swap is armed with
``ARMED``. Calendar reads are allowed everywhere. When a configuration access and the walker want the same SRAM in one
cycle, the configuration access goes first and the walker tries again in the next cycle.

Registers
---------

Per-port registers are addressed with ``port`` 0 to 9, global ones with ``port`` 15. Reserved bits read as zero and
ignore writes. A register write has taken effect, with the terms derived from it, before its response header is sent.
A write of ``RATE``, ``OVERHEAD`` or ``ADD_FRAG_SIZE`` drops the port's cached heads and the replies in flight that were
scaled at the old values, so each such head is asked about again and counted at the new values. The hold point and
the room of a preemptable frame already on the wire or held are set at its grant or release, and a later write does
not move them (Hold).
Nothing else bounds the time from a command's last word to its effect, so software that must meet a deadline, such as a
swap's decision point, waits for the response. A register that is read in the cycle a hardware event changes it may
return the value before or after the change.

Per-port registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Bits and meaning
   * - 0x00
     - ``ADMIN_BASE``
     - RW, A
     - 0
     - [11] bank, [10:0] first word of the administrative list within the bank
   * - 0x01
     - ``ADMIN_LENGTH``
     - RW, A
     - 0
     - [11:0] number of words, 0 to 2,048
   * - 0x02
     - ``ADMIN_CYCLE_TIME``
     - RW, A
     - 0
     - [23:0] gate cycle in ns. 0 disables the port, otherwise 16,384 to 16,777,215
   * - 0x03
     - ``ADMIN_BASE_TIME_LO``
     - RW, A
     - 0
     - Base time bits 31:0, ns
   * - 0x04
     - ``ADMIN_BASE_TIME_HI``
     - RW, A
     - 0
     - Base time bits 63:32
   * - 0x05
     - ``CHANGE_TIME_LO``
     - RW, A
     - 0
     - Change time bits 31:0, ns
   * - 0x06
     - ``CHANGE_TIME_HI``
     - RW, A
     - 0
     - Change time bits 63:32
   * - 0x07
     - ``SWAP_CONTROL``
     - RW
     - 0
     - Write 1 to bit 0 to arm the swap. Reads [0] armed, [1] decided for the coming boundary, set within 16 cycles after ``B - L``
   * - 0x08
     - ``OPER_BASE``
     - RO
     - 0
     - As ``ADMIN_BASE``, for the operating list
   * - 0x09
     - ``OPER_LENGTH``
     - RO
     - 0
     - As ``ADMIN_LENGTH``
   * - 0x0A
     - ``OPER_CYCLE_TIME``
     - RO
     - 0
     - As ``ADMIN_CYCLE_TIME``
   * - 0x0B
     - ``OPER_BASE_TIME_LO``
     - RO
     - 0
     - As ``ADMIN_BASE_TIME_LO``
   * - 0x0C
     - ``OPER_BASE_TIME_HI``
     - RO
     - 0
     - As ``ADMIN_BASE_TIME_HI``
   * - 0x0D
     - ``SWAP_BOUNDARY_LO``
     - RO
     - 0
     - Time of the boundary at which the last swap took effect, bits 31:0
   * - 0x0E
     - ``SWAP_BOUNDARY_HI``
     - RO
     - 0
     - Bits 63:32 of the same
   * - 0x10
     - ``STATUS``
     - RW1C
     - 0
     - Sticky flags: [0] ``LIST_ORDER``, [1] ``LIST_RANGE``, [2] ``LATE``, [3] ``SWAP_LATE``. Writing 1 clears a flag
   * - 0x11
     - ``ERROR_COUNT``
     - RW
     - 0
     - [15:0] list errors, saturating at 65,535. Any write clears it
   * - 0x12
     - ``OVERHEAD``
     - RW
     - 20
     - [7:0] octets added to every frame: preamble, SFD and inter-frame gap
   * - 0x13
     - ``RATE``
     - RW
     - 8
     - [7:0] ns per octet, 8 at 1 Gb/s. Zero is refused
   * - 0x14
     - ``ADD_FRAG_SIZE``
     - RW
     - 0
     - [1:0] addFragSize of the link partner (IEEE 802.3br)
   * - 0x15
     - ``LEAD``
     - RW
     - 64
     - [15:0] ns from the offset that the check reads to the first octet on the wire
   * - 0x16
     - ``HEAD_DELAY``
     - RW
     - 24
     - [7:0] cycles from a taken grant until the queue manager's replies show the dequeue
   * - 0x17
     - ``HOLD_DELAY``
     - RW
     - 64
     - [15:0] ns from ``gnt_hold`` rising to the MAC starting to preempt
   * - 0x18
     - ``OVERHEAD_TIME``
     - RO
     - 160
     - [15:0] ``OVERHEAD x RATE``, computed by the block
   * - 0x19
     - ``UNPREEMPTIBLE_TIME``
     - RO
     - 1,144
     - [17:0] ``(123 + 64 x ADD_FRAG_SIZE + OVERHEAD) x RATE``, computed by the block

Access A means that the register refuses writes with ``ARMED`` while the port's swap is armed.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Bits and meaning
   * - 0x00
     - ``CAPABILITY``
     - RO
     - 0x0000_0A03
     - [3:0] ``ENTRIES``, [7:4] reserved, [11:8] number of ports (10)
   * - 0x01
     - ``TIME_INCREMENT``
     - RW
     - 0x0855_5555
     - ns added to the core time every ``clk`` cycle, unsigned 8.24 fixed point
   * - 0x02
     - ``TIME_STEP_BOUND``
     - RW
     - 1,000
     - [23:0] ns. A sample that differs from the core time by more sets the time not valid and steps it
   * - 0x03
     - ``TIME_SAMPLE_DELAY``
     - RW
     - 40
     - [15:0] ns added to each time sample for its age when the core captures it
   * - 0x04
     - ``GLOBAL_STATUS``
     - RO, RW1C
     - 0
     - [0] time valid (read only), [1] ``QM_PROTOCOL`` (sticky, write 1 to clear)
   * - 0x05
     - ``TIME_LO``
     - RO
     - 0
     - Core time bits 31:0, ns. Reading it captures bits 63:32 for ``TIME_HI``
   * - 0x06
     - ``TIME_HI``
     - RO
     - 0
     - Core time bits 63:32 as captured by the last read of ``TIME_LO``

Scheduling rules
----------------

Gate cycle and swap
~~~~~~~~~~~~~~~~~~~

A port whose operating cycle time is not zero runs gate cycles that start at ``base time + N x cycle time`` for whole
``N >= 0``. The offset is the core time less the start of the current cycle. A window of the current cycle is open while
``open <= offset < close``.

A swap is armed by writing ``SWAP_CONTROL``. It is decided at ``B - L`` for the first boundary ``B`` of the operating
schedule at or after the change time, where ``L`` is 8,192 ns. A swap armed after that point, or whose change time is
later than ``B``, takes the following boundary. At ``B`` the administrative base, length, cycle time and base time
become operating, ``SWAP_BOUNDARY`` records ``B``, and the arm clears. The new list's first cycle starts at the first
``new base time + N x new cycle time`` at or after ``B``. Between ``B`` and that start no window of the port is open.
The new list's windows open at its first start as at any other cycle start. Where that start lies less than 32 ns after
``B``, the port takes the swap at the start itself, so the administrative registers become operating and the arm clears
up to 32 ns after ``B``. The first start of a list is not a boundary, so a swap armed before it takes effect at the end
of that list's first cycle at the earliest.

A disabled port decides an armed swap as soon as the core time is valid and at least ``change time - L``. Its boundary
``B`` is the change time, or the decision time plus ``L`` where that is later. An armed swap to cycle time zero disables
the port at ``B``.

When a swap is armed later than the decision point of the first boundary at or after its change time, the port sets
``SWAP_LATE``. The boundaries of a port are the ends of its gate cycles and the boundary of its last swap, which
``SWAP_BOUNDARY`` holds. A swap armed after ``B`` and before the decision point at the end of the new list's first cycle
therefore sets ``SWAP_LATE`` only when its change time is at or before ``SWAP_BOUNDARY``. The start at which a port
begins again after a restart is not a boundary either, and the ends of its cycles before the restart no longer count,
so a swap decided in the first cycle after a restart is judged against ``SWAP_BOUNDARY`` in the same way. A running port
counts an arm as before the decision point when the port is armed by the cycle after the first one whose core time
reaches ``B - L``.

A disabled port sets ``SWAP_LATE`` when it is armed after ``change time - L``. The time of the arm is the core time in
the first cycle in which the port is armed, three cycles before the response header appears on ``cfg_out_tdata``. The
decision itself waits for the port's next turn in the shared swap check, which comes every ten cycles. An arm less
than nine cycles before ``change time - L`` can therefore take a boundary up to nine cycles after the change time
without setting ``SWAP_LATE``.

Administrative registers keep their values after a swap. The list that has just become operating can no longer be
written, so software places the next administrative list elsewhere.

Time
~~~~

The core keeps its own 64-bit time, advanced every cycle by ``TIME_INCREMENT``. Each time sample is compared with it,
after ``TIME_SAMPLE_DELAY`` is added.

- A difference of up to 8 ns leaves the increment as it is. A larger difference, up to ``TIME_STEP_BOUND``, adds or
  takes off one thirty-second of the increment until the next sample. The core time never steps back.
- The first sample after the time becomes valid, and any sample that differs by more than ``TIME_STEP_BOUND``, load the
  core time directly. Every window then closes, and the time is not valid for at least one cycle.
- While the time is not valid no window is open and no grant is offered. When it becomes valid, every enabled port
  starts again at the first ``base time + N x cycle time`` at least ``L`` after that moment, from the start of its list.

Walker and table
~~~~~~~~~~~~~~~~

Each port has ``ENTRIES`` entries, and behind each entry one staged window. The walker reads each port's list in order.
It places a window in the lowest entry that holds no window, or else behind the lowest entry whose staged place is free
and whose window closes no later than the new window opens, or belongs to the previous cycle. If there is no such entry,
the walker waits. A staged window moves into its entry in the cycle the entry's window closes. The walker reads the next
cycle's list only from the decision point ``B - L`` on.

A window that breaks the order or range rules is skipped and counted in ``ERROR_COUNT`` with ``LIST_ORDER`` or
``LIST_RANGE``. The order rule compares a window's open offset with that of the last window that was placed or had
closed when the walker read it. A window that breaks both rules counts as ``LIST_RANGE``. A broken window is counted each time the
walker reads it, once a gate cycle. A window that is placed after its open offset has passed sets ``LATE``, is counted,
and opens from then to its close.

Check and pick
~~~~~~~~~~~~~~

At the port's turn, each open window whose stream has a cached head that is neither empty nor pending is checked. The
counted time is ``(length + OVERHEAD) x RATE`` for an express frame. A preemptable frame counts ``(min(length, 123 + 64 x
ADD_FRAG_SIZE) + OVERHEAD) x RATE`` while the offset is before its window's hold point ``close - (UNPREEMPTIBLE_TIME +
HOLD_DELAY)``, and its whole time ``(length + OVERHEAD) x RATE`` at or past the hold point. While a preemptable frame
granted by this port may be on the wire, an express frame also counts ``UNPREEMPTIBLE_TIME``. A head is eligible when
``close - (offset + LEAD)`` is at least its counted time and the ready of its class was high. A preemptable head is never
eligible while ``gnt_hold`` is high.

The grant goes to the eligible head with the highest priority, then the earliest close, then the lowest entry. A port is
decided at each of its turns, so at most one offer is made every ten cycles.

At its turn a port asks about the lowest entry that holds a window of the current cycle that has not closed, is not
pending and has no cached head. If there is none, it asks about the lowest entry that holds a window of the next cycle
without a cached head, and otherwise about the next entry after the one it asked about last that holds a window of the
current or the next cycle and is not pending. Between ``B`` and a list's first start, and after a restart until its
first start, the list's first cycle counts as the current cycle. Windows that have not opened yet are asked about too, so a head is usually
cached before its window opens. A window that has its head cached at its open offset gets its first offer at most 12
cycles later. A window that enters its entry at its open offset, together with ``k - 1`` other windows of the port, gets
it at most ``10 x k + 12`` cycles later. The bench sizes frames against these latencies.

After the MAC takes a grant for stream ``s``, every entry of that port with stream ``s``, including entries loaded later,
is pending until the port's first turn at least ``HEAD_DELAY + 3`` cycles after the take. A pending entry is not asked
about and not offered. The block relies on the readies' rules (Grants) and on frames of at least 64 octets sent at 1 Gb/s,
under which at most five takes of a port are pending at once, and keeps every one of them. Outside these rules, or
with a faster MAC, a take may find no place to be kept. Every stream of that port is then pending as if it had been
taken in that cycle with a ``HEAD_DELAY`` of 255, so no taken stream is asked about early.

A reply whose entry has retired or taken a new window since the request is dropped, and the new window waits for a
request of its own. A reply for an entry of the stream whose grant was taken while the request was in flight is dropped
too.

Hold
~~~~

``gnt_hold[p]`` is high while the close hold of port ``p`` is high, and while the head that the pick would choose if
both readies were high is express and ``gnt_ready[p]`` is low.

The close hold keeps a preemptable frame inside the window it counts against. A frame may be on the wire from its taken
grant until ``gnt_pready`` is seen high again, and it first counts against the window that granted it. The close hold
rises when the offset reaches that window's hold point ``close - (UNPREEMPTIBLE_TIME + HOLD_DELAY)`` while the frame may
be on the wire. It stays high after the window closes while the frame is suspended, and it falls when the frame ends.
The block keeps the frame's length, so its whole time ``T = (length + OVERHEAD) x RATE`` follows writes of ``RATE`` and
``OVERHEAD``.

- At each turn of the port, a held frame is released when an open window of the port, of any stream and whether or not
  a head is queued, is before its own hold point or has room for the whole frame (``close - (offset + LEAD) >= T``). The
  frame then counts against that window. Where several windows qualify, it counts against one of them.
- The hold falls at the same edge as a grant of that turn would be offered.
- A frame is not held in a window that had room for ``T`` at its grant or at its release, unless an express frame of
  the port may still be on the wire then. An express frame counts as on the wire from its take until ``gnt_ready`` is
  high in the second or a later cycle after the take, and the block judges a grant in the cycle it is taken and a
  release in the last cycle before the hold falls. Otherwise, or once an express frame of the port is taken while the
  preemptable frame is on the wire, the hold rises at that window's hold point, at once where the point has passed.
- While the time is not valid no window is open, so the hold stays, and the frame is released by the rule above once
  the time is valid again. A port whose operating cycle time is zero drops the hold, so its suspended frame finishes. A
  core reset clears the hold.
- A turn decided while an express frame of the port may be on the wire, or three or four cycles after the edge at which
  a write of ``RATE``, ``OVERHEAD`` or ``LEAD`` takes effect, releases a held frame only into a window before its hold
  point, and never with room for ``T``.

The close hold rises in the second cycle after the first cycle whose core time, less the start of the gate cycle and
in whole nanoseconds, is at least the hold point. Against the network time the rise therefore lies two to three ``clk``
periods after the hold point, moved either way by the error of the core time.

Resets
------

- ``rst_n`` alone resets the core domain. The active table, the request wheel, the tag pipeline and every grant and hold
  are cleared, all registers return to their reset values (so every list has length 0 and every port is disabled), and the
  calendar SRAMs keep their contents. While the core is in reset, ``cfg_in_tready``, ``qm_req_valid``, ``gnt_valid``,
  ``gnt_hold`` and ``cfg_out_tvalid`` are low. The time domain keeps running, and the core takes the next sample that it
  offers.
- ``time_rst_n`` alone resets the time domain. The core sees the reset within three ``clk`` cycles of its assertion, however
  short the pulse. The time is then not valid until the second sample taken after the release. The first is dropped,
  because it may have waited in the sample register since before the reset. The sample that crosses is never one that
  the time domain did not present.
- Each reset is released synchronously to its own clock. ``cfg_in_tready`` rises in the second cycle after the
  synchronized core reset is released, and a word offered from the first cycle on is taken then. ``rst_n`` is released
  through a two-stage synchronizer, so ``cfg_in_tready`` rises at the third ``clk`` edge that samples ``rst_n`` high.
