Own checks seen to fail
=======================

Each check that the project writes was run once on a damaged input and seen to fail. The damaged inputs were scratch
copies outside the repository, so this record is the only trace of them.

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - What it printed
   * - Global placement gate, unconstrained endpoints
     - Output delays on ``gnt_*`` removed from a copy of the SDC
     - Unconstrained ``gnt_express[*]``, exit 1
   * - Global placement gate, constraints that match nothing
     - A port pattern misspelt as ``gnt_redy*``
     - ``[WARNING STA-0366] port 'gnt_redy*' not found``, exit 1
   * - Global placement gate, illegal macro
     - An SRAM moved onto the keep-out
     - "overlaps the placement blockage" and "off the manufacturing grid", exit 1
   * - Global placement gate, unconnected supply
     - One cell's ``VDD`` pin disconnected
     - "supply pin ... is not on a supply net", exit 1
   * - Floorplan and scan check
     - ``calendar.gen_sram[0]`` moved onto the keep-out in a copy of the globally placed database
     - ``keepout_cells`` and both macros' orientation items failed, exit 1
   * - Clock tree cell check
     - The tree builder's dummy loads (``sg13g2_inv_1``, not on the clock list) left in
     - The check named the cells and stopped the stage
   * - Bench, wrong ``CAPABILITY``
     - RTL copies built at ``ENTRIES`` = 4, 5 and 6
     - Every run failed on the ``CAPABILITY`` read and on nothing else
   * - Bench, hold release
     - The model's allowed release delay cut to 0
     - The preempt run failed
   * - Four-state simulation
     - ``RESET_B`` of ``gnt_valid[3]``'s flip-flop tied high in a copy of the synthesized netlist
     - ``UNKNOWN gnt_valid[3] = x at 3.000 ns, reset cycle 0`` and ``FOUR-STATE FAIL``, exit 2
   * - Four-state simulation, RTL view
     - The reset of ``gnt_valid`` removed from a copy of the pick
     - All ten bits unknown at 3.000 ns, ``FOUR-STATE FAIL``
   * - Scan shift simulation
     - The netlist as ``write_verilog`` wrote it from the placed database, with the tie-low net named ``scan_out[0]``
     - ``chain 0: net \scan_out[0]46764 (port scan_out[0]) has 2 drivers``, exit 1
   * - Scan shift simulation
     - One ``SCD`` connection cut
     - ``chain 9 ends after active_table.offset[125]``, and 286 flip-flops on no chain, exit 1
   * - Scan shift simulation
     - One chain flip-flop moved to ``time_clk``
     - ``chain 9: chain mixes clocks: clk 894 time_clk 1``, exit 1
   * - Scan shift simulation
     - Chains 9 and 10 joined
     - ``chain 9: 1790 flops, over 1000``, exit 1
   * - Scan shift simulation
     - ``SCE`` of the capture gate of SRAM 2 tied low
     - Shift mismatches on chains 8 to 10 and unknown bits after capture on chains 0 to 18, exit 1
   * - Scan shift simulation
     - One flip-flop's ``D`` left open
     - ``chain 9: 2 unknown after capture``, exit 1
   * - LEF view check
     - The LEF as ``write_abstract_lef -bloat_occupied_layers`` wrote it from a globally placed database, without the
       keep-out cut
     - ``keepout_Metal1`` to ``keepout_Metal3`` (one obstruction over the keep-out each) and ``blocked_Metal1`` to
       ``blocked_Metal3`` (100.000% of the outline covered, 99.590% wanted), ``8 of 14 LEF checks pass``, exit 1
   * - LEF view check
     - Three copies of the cut LEF of the power grid database: one without the pin ``gnt_valid[3]``, one with
       ``cfg_in_tdata[0]`` moved off the north edge onto Metal3 and a ``POLYGON`` among the Metal4 obstructions, one
       without the Metal2 obstructions
     - ``pins_present``, then ``pins_placed`` with ``lef_syntax``, then ``blocked_Metal2`` (0.000% covered), each
       exit 1

Limits that these runs showed:

- The four-state simulation catches a lost reset only before the first clock edge in reset when the flip-flop's input
  is known by then. A copy with ``config_unit.state_q[0]`` left without reset passed.
- The scan shift simulation takes the chain order from the netlist, so two flip-flops swapped inside a chain still
  pass. It runs without delays, so hold on shift paths is left to sign-off timing in mode ``shift``.
