Logic checks on the clock tree database
=======================================

Before any layout exists, sign-off's logic checks can read the database of the clock tree stage, so we ran them
there from a scratch copy of the configuration whose ``files.odb`` names ``build/flow/cts.odb``. The first run used the
second clock tree's database (flow of commit 4b0c6ab):

::

   FAIL  structure    5 of 6 items passed
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  crossings    6 of 8 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: time_sync.ack_sync.d (clk) to
           time_sync.ack_sync.stage1_q (time_clk)

Synthesis had named the single tie-low net after the tied ``scan_out[0]`` port. Stitching moved the port to its
chain, but the tie net kept the name, and the written netlist then shows the port bit with two drivers. Stitching now
removes a tie net that the ports have left, and the floorplan gives each tied pin its own tie cell anyway. The
acknowledge of the time sample is the register ``core_toggle_q``, which synthesis names after the synchronizer's input
net, so the configuration's entry now names ``time_sync.ack_sync.d``.

The second run used the trimmed clock tree's database (flow of commit 44c6a5b):

::

   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 80 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  crossings    8 of 8 items passed, 101 s
           note: listed with a reason, and not verified: other/rst_n

The bench on the netlists and the comparison with the RTL ran on the same database, with the netlist written from it as the final one:

::

   PASS  gatesim      24 of 24 items passed, 532 s
   PASS  rtl          6 of 6 items passed, 1048 s
           note: compared only with scan_en = 0, test_mode = 0

These are partial results on a database before routing. The whole sign-off must repeat them on the final database.

A third run used the database of the record Clock tree with copied clock gates, tree on the root nets only (flow of
commit 7b68405), to see that copying the gates keeps the netlist equivalent:

::

   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  crossings    8 of 8 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 225 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  gatesim      24 of 24 items passed, 760 s
   PASS  rtl          6 of 6 items passed, 1173 s
   SIGNOFF PARTIAL cts_check (not signed off): 6 passed

