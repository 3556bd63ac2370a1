RTL change after freeze: registered configuration read-back
===========================================================

The whole sign-off of the first routed pass (record First routed pass and whole sign-off, commit 7e16aa3) failed
setup at the slow corner on a path inside the configuration unit's register read-back:

::

   fail setup/func/slow_1p08V_125C: -4.7707 ns (at least 0), config_unit.read_port_select_q[6]$_DFF_PN0_/Q to
   config_unit.response_data_q[26]$_DFF_PN0_/D; 2682 of 37479 endpoints miss, by 2525 ns in all

The path runs through an ``sg13g2_nor4_2`` that drives 208 fF (2.15 ns) and an ``sg13g2_nand4_1`` that drives
248 fF (3.49 ns).

Cause
-----

The read multiplexer did all its work in one cycle. A one-hot port select gated the whole 466-bit register view of
each of the ten ports, the and-or of the ten views went through the index case, and the port or global result went
into ``response_data_q``. The per-port registers sit beside the logic that uses them, across the die, so the path
crosses it twice: out with the port select to every port's view, and back with the and-or of the selected bits. Both
legs are long wires on wide gates, which the routed extraction loads far more than the global route estimated.

Change
------

- First stage, in each port: an index case over the port's own registers into a 32-bit word register
  (``port_readback[p].word_q``). Each port's word register has its own clock gate, enabled by the port's bit of
  ``read_port_select_q``.
- Second stage: the one-hot select, index and global flag are registered again (``readback_select_q``,
  ``readback_index_q``, ``readback_global_q``), and the and-or of the ten words, or the global case, goes into
  ``response_data_q``. The global registers are read here, so ``TIME_LO`` is still sampled in the commit cycle in which
  ``TIME_HI`` is captured.
- A register read loads its port and index into the read select in the decode cycle instead of the judgement cycle.
  Its word passes the first stage in the judgement cycle and reaches ``response_data_q`` at the commit as before, so
  the response on ``cfg_out`` keeps its timing. The per-port register is sampled one cycle earlier than before.
- The read sequences (``SEQ_LISTS``, ``SEQ_ARM``, ``SEQ_DERIVE``) get one more register stage in front of the
  ``item_valid_q`` pipeline (``issue_valid_q``, ``issue_last_q``, ``issue_item_q``, ``issue_port_q``, and
  ``readback_index_q`` for the item index). Every item is used one cycle later, with the data sampled in the same cycle
  as before. The written-value bypass compares the delayed index, and the sequence leaves ``S_SEQUENCE`` one cycle
  later, so a calendar write, an arm and a rate term write take one cycle more before their judgement.
- The armed bit that a calendar write's sequence tests is not read back. It is now sampled into ``item_armed_q`` in
  the cycle in which the single-stage design used it, so a swap that takes effect during the sequence is judged as
  before (commit 8d6f207). The first commit of the change (a40fcca) sampled it one cycle later.

The interface note gives no figure for the response latency or for the time from a command to its effect. Its rule
that a write has taken effect before its response header is sent still holds, and so does its rule that a register
read in the cycle of a hardware event may return either value, because every per-port read takes its bits from one
cycle. The note is unchanged.

Before and after
----------------

Synthesis is ``make synth`` with the flow of this branch, on the parent commit 6f19873 and on commit 8d6f207. The
timing is an unplaced estimate in ``sta`` on that netlist (slow Liberty, ideal clocks, no wires, 0.25 ns uncertainty,
5% derate). It carries none of the wire load that failed after routing, so it only shows the depth of each stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6f19873
     - 8d6f207
   * - Logic cells (no buffers or ties)
     - 71,712
     - 70,630
   * - Flip-flops
     - 17,235
     - 17,576
   * - Clock gates
     - 330
     - 340
   * - Area incl. SRAMs (um2)
     - 3,320,290
     - 3,273,065
   * - Worst path to ``response_data_q``, unplaced
     - from ``read_port_select_q[0]``, 4.48 ns, 8 gates and 26 buffers
     - from ``core_time[23]`` (``TIME_LO``), 3.18 ns, 7 gates and 16 buffers
   * - Worst path to a first stage word, unplaced
     - none
     - from ``read_index_q[3]``, 3.20 ns, 8 gates and 19 buffers

The change adds 341 flip-flops: 320 word bits, 16 second stage select bits and 8 issue bits, less 3 where the item's
port number became its armed bit. It removes about 1,080 logic cells, since ten 32-bit index cases and one 32-bit
and-or are smaller than a 466-bit and-or with one case behind it. Clock ``clk`` now has 17,441 flip-flops, about 918
in each of its 19 scan chains against the flow's limit of 1,000.

Checks
------

::

   signoff run signoff/rebun_tas.toml --only lock,design,bench -j 3
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 34 s

::

   signoff run signoff/rebun_tas.toml --only lock,design,bench,coverage,mutants -j 3
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 643 s
         note: survivor 5 (all): rtl/tas_gate_cycle.sv:139: gen_port[9].gate_cycle.offset is never reset
         note: survivor 6 (all): rtl/tas_active_table.sv:155: active_table.entry_valid is never reset
         note: survivor 29 (all): rtl/tas_gate_cycle.sv:89: gen_port[3].gate_cycle.state[0] stuck at 1 in
               'state == RUNNING', in the logic of gen_port[3].gate_cycle.wrap_now
         note: survivor 110 (control): rtl/tas_active_table.sv:140: active_table.clear_mask[2] inverted in
               'clear_valid && (clear_port == p[3:0]) && clear_mask[e]', in the logic of active_table.load_head

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed sign-off (7e16aa3)
     - This change (8d6f207)
   * - Mutants, all
     - 27 of 30
     - 27 of 30
   * - Mutants, control
     - 19 of 20
     - 19 of 20
   * - Line coverage
     - 99.82%
     - 99.823%
   * - Branch coverage
     - 99.48%
     - 99.483%

The routed sign-off's survivors were 5, 6, 28 and 110. In this draw number 28 falls on the new first stage (the
``R_OPER_BASE`` arm never taken) and the config run catches it, while number 29 survives. That run's list of mutants
was not kept, so whether survivor 29 is the same change as its survivor 28 was not checked, and no test was added for
it. Mutants 2 and 4 were set aside by rule and redrawn.

To see that the bench follows the new timing, three faulty copies of the RTL were built outside the repository and run
with ``tb/run_bench.sh``, next to an unchanged copy that passed all twelve runs:

- A register read that takes its select from the judgement cycle again: 12 of 12 runs fail, the first in config with
  ``core time never became valid``.
- Sequence items used one cycle early: 12 of 12 fail, in config first with
  ``cfg_out response 202 word 1: got 000000b1, expected 00000048``.
- The second stage with the current port select in place of the registered one: preempt and config fail, with
  ``cfg_out response 926 word 0: got 30950003, expected 30954003``. The other ten runs pass.

``verilator --lint-only -Wall`` on the design's files, with the kit's SRAM model and the bench's clock gate cell, gives
the same 14 warnings in the RTL before and after, none of them in ``tas_config``. The clock gate cell model gives one
latch warning for each gate, 10 more after the change.

Not run
-------

- Placement, routing and the sign-off timing with this RTL. Whether the read-back closes after routing is not known
  yet. Each stage still crosses the die once: the first stage with the decoded index out to every port, the second
  with the ten words back.
- gatesim, equivalence, the four-state simulation and the scan shift simulation on a netlist of this RTL.

Weaknesses
----------

- A register read now samples a per-port register in its judgement cycle, one cycle earlier than before. A read of a
  flag or count that a hardware event changes can therefore return the value of one cycle earlier. The interface note
  gives no read point, and the bench's model allows 160 ns around an event.
- Found by reasoning and not changed here: a swap that takes effect after a calendar write's sequence has read a
  port's operating list, and before it samples the port's armed bit, lets the write into the list that has just become
  operating. The window is about four cycles, as before this change. The interface note does not say what a calendar
  write that meets a swap returns, and no test covers it.
- The second-stage select fault above fails only two of the twelve runs, so a weaker fault at the port boundary of a
  calendar write's list sequence may go unseen.
