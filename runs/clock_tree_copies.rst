Clock tree with copied clock gates
==================================

The trimmed clock tree of commit 44c6a5b missed setup by 2.291 ns, worst at clock gate enables, because a gate in
front of 66 to 176 registers heads three or four levels of tree and its clock arrived 1.6 to 2.0 ns before its
registers' clock. On the placement of the record SRAM band (run C), the placement stage now copies every gate until
no copy drives more than eight registers (330 gates became 1,738), and the clock tree stage (commit d8ce205, 8
threads) ran on that database.

Changes in the stage
--------------------

- Setup repair follows the worst endpoint only, as at placement.
- Setup repair runs with ``scan_en`` and ``test_mode`` held at 0. The first attempt of this run, with them free, met
  ``time_sync.sample_q[22]/SCE`` as the worst endpoint at -3.922 ns: once the tree is built, the scan enable's input
  budget counts from clk's mean arrival (3.5 ns), and its paths run into the time_clk flops. Shift runs at 25 MHz, so
  this is not a functional path, and repairing only the worst endpoint would have spent the whole repair on it. That
  attempt was stopped. Hold repair still runs with the test pins free, so that shift paths are covered.
- Rebuffer chains are removed after the last setup repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - commit 44c6a5b
     - commit d8ce205
   * - Stage time
     - 3,598 s
     - 1,711 s
   * - Setup WNS / TNS at slow (ns)
     - -2.291 / -507.1
     - -3.161 / -1,154.3
   * - Hold WNS at fast (ns)
     - +0.020
     - +0.032
   * - Hold cells
     - 2,516
     - 1,054
   * - Clock buffers (count, area)
     - 7,270, 258k um2
     - 8,560, 341,428 um2
   * - Trim target for clk
     - 3.357 ns
     - 3.516 ns
   * - Design area
     - 3,300,644 um2 (61%)
     - 3,517,442 um2 (65%)

Worst path
----------

::

   Startpoint: active_table.view_select[0]$_DFF_PN0_
   Endpoint: active_table.gen_port[7].gen_entry[1].staged_gate.gate_cell
             (rising clock gating-check end-point clocked by clk)
      3.47 ^ active_table.view_select[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
     13.50   data arrival time
     10.86 ^ active_table.gen_port[7].gen_entry[1].staged_gate.gate_cell/CLK (sg13g2_slgcp_1)
     10.34   data required time
     -3.16   slack (VIOLATED)

The gate's clock now arrives 0.94 ns before the launching register's, against 1.6 to 2.0 ns before. The tree builder
still put two levels of buffers (three buffers) under every copy, although each drives at most eight registers, and
``report_clock_skew`` gives 2.324 ns at a gate against 3.525 ns at a register. The data path itself takes 10.0 ns
from the register's clock pin: a fanout tree of four ``sg13g2_buf_16`` on ``view_select``, a ten-stage carry chain
and the staging logic of the active table. At placement, with ideal clocks, the same path took 8.97 ns. The active
table's staging logic is therefore too deep for the period at this placement, independent of the tree.

Tree on the root nets only
--------------------------

The stage then ran again (6 threads, the back end's pinned count from here on) with the tree built on the root nets
only (``clock_tree_synthesis -clk_nets {clk time_clk}``), so that each gate copy drives its registers directly. The
skew trim then delays more branches, the free registers' above all, since the gated ones now arrive early.

.. list-table::
   :header-rows: 1

   * - Figure
     - builder's own trees under the gates
     - root nets only
   * - Setup WNS / TNS at slow (ns)
     - -3.161 / -1,154.3
     - -2.827 / -840.5
   * - Hold WNS at fast (ns), hold cells
     - +0.032, 1,054
     - +0.042, 1,119
   * - Clock buffers (count, area)
     - 8,560, 341,428 um2
     - 4,555, 115,314 um2
   * - Trim buffers, target for clk
     - 1,516, 3.516 ns
     - 2,954, 3.615 ns
   * - Design area
     - 3,517,442 um2 (65%)
     - 3,290,190 um2 (61%)
   * - Three-pass global route probe
     - 62,805 (wirelength 20.09 m)
     - 12,978 (wirelength 17.65 m)

The flow keeps the second form. Its worst path is again the active table's staging logic into a gate enable
(-2.83 ns). The gate's eight registers arrive at 3.46 to 3.57 ns, on target, but the gate's own clock pin at 2.24 ns:
``sg13g2_slgcp_1``, the kit's only gate with a test enable, takes 1.3 ns to drive eight registers directly. The data
path from ``view_select`` takes 9.1 ns, so even with the gate's clock on target the path would miss by about 1.2 ns.

Gate buffers
------------

A third run (6 threads) put one ``sg13g2_buf_8`` beside each gate copy, between the gate and its registers, before the
skew trim.

.. list-table::
   :header-rows: 1

   * - Figure
     - root nets only
     - with gate buffers
   * - Setup WNS / TNS at slow (ns)
     - -2.827 / -840.5
     - -2.000 / -686.4
   * - Hold WNS at fast (ns), hold cells
     - +0.042, 1,119
     - +0.044, 861
   * - Clock buffers (count, area), gate buffers included
     - 4,555, 115,314 um2
     - 4,726, 133,563 um2
   * - Trim buffers, target for clk
     - 2,954, 3.615 ns
     - 1,393, 3.124 ns
   * - Design area
     - 3,290,190 um2 (61%)
     - 3,304,729 um2 (61%)
   * - Three-pass global route probe
     - 12,978
     - 13,490

The worst path is the same staging path into ``staged_gate`` of port 8, entry 0. The gate's clock now arrives 0.71 ns
before the launching register's (3.07 ns), and the data path takes 9.12 ns, so the miss is the logic's. The SRAM
clocks are within 0.12 ns of their capture registers. The flow keeps this form (commit 69b1023).

Next:

- Shorten the active table's staging path and the swap check's port selection in the RTL, with these paths as the
  reason.

Global route
------------

``make grt`` (100 congestion passes at most, 6 threads) ran twice on these databases and was stopped both times
without a result: after 15 passes (45 minutes) on the root-net tree of commit 7b68405, and after 23 passes (83
minutes) on the gate buffer tree. The router prints no overflow between passes, so neither run shows whether it was
converging. Detailed routing has not started.

Not checked
-----------

Skew figures are from ``report_clock_skew`` with estimated parasitics. The SRAM clock offsets from the stage's own
report are within 0.09 ns of their capture registers.
