Global route to the end
=======================

Until this run no global route of the block had ended. The stage allows up to 100 negotiation passes, and two
earlier runs were stopped without a result after 15 and 23 passes (record Clock tree with copied clock gates). This
record follows the clock tree of the RTL of commit 410c104 and the global route that came after it.

Clock tree
----------

``make cts`` at commit 4cefca5 (placement at 8 threads, clock tree at 6). The placed database gave the same figures as
the separate 6-thread build of runs/rtl_walker_write.rst (-1.325 / -297.102 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of a305d95 (commit 69b1023)
     - RTL of 410c104 (this run)
   * - Setup WNS / TNS after the stage (ns)
     - -2.000 / -686.4
     - -1.990 / -342.6
   * - Hold WNS (ns)
     - +0.044
     - +0.031
   * - Hold buffers
     - 861
     - 742
   * - Clock buffers
     - 4,726
     - 4,428
   * - Design area
     - 3,304,729 um2 (61%)
     - 3,314,474 um2 (62%)
   * - Run time
     - about 30 minutes
     - 2,753 s

The stage's report (``cts_timing.txt``) reads estimated placement parasitics. Its worst path now ends at a staging
clock gate whose clock arrives 0.86 ns before the launching register's (2.085 against 2.947 ns). Read the same way
from a copy of the database, 525 endpoints fail. The worst are ``config_unit.list_event`` (-1.99 ns),
``walker.step_q`` (-1.95), ``swap_check.addend_q`` (-1.59), ``config_unit.response_data_q`` (-1.56),
``active_table.write_valid`` (-1.52), ``qm_req_stream`` (-1.51) and the grant clock gates in ``pick`` (-1.37). By unit:
``pick`` 200, the ``gnt_stream`` outputs 120, ``config_unit`` 34, ``walker`` 33, ``fetch`` 24, ``cal_rdata`` 24.

Why the route never ended
-------------------------

Each probe below routed the placed database of this RTL with ``global_route -allow_congestion`` and read the
router's last congestion table.

.. list-table::
   :header-rows: 1

   * - Adjustments Metal2 / Metal3 / Metal4 / Metal5
     - Passes
     - Overflow
     - Run time
   * - 0.30 / 0.30 / 0.15 / 0.15
     - 3
     - 2,305 (Metal5 1,539, Metal3 541)
     - 2 min 47 s
   * - 0.30 / 0.30 / 0.15 / 0.15
     - 20
     - 815 (Metal5 403, Metal4 221, Metal3 188)
     - 1,598 s
   * - 0.15 / 0.15 / 0.05 / 0.05
     - 15 (ended with no overflow)
     - 0
     - 490 s

After 20 passes, 378 of the 815 lay on edges for which the router's report gives a capacity of 0. They lie over the
SRAMs, 35 to 50 um from the strips' pin edges, where only Metal5 is free. No supply shape lies on Metal5 in those
tiles (read from the database), so where the router's zero comes from was not found; at the lower adjustments no such
edge is left. The router stops early only when no overflow is left, so the stage would have run all 100 passes,
about four hours at this size. The flow now uses 0.15 / 0.15 / 0.05 / 0.05.

The router's alternative engine (``global_route -use_cugr``) was tried once on the same database: it ended in 74
seconds with 142,071 overflow on 74,954 nets, and was not pursued.

The stage
---------

``make grt`` at commit 32c2d71, 6 threads, 2,983 s. The first attempt at commit 68af700 stopped after setup repair:
removing the rebuffer chains (38 cells) merged their nets' global routes, and the next parasitics estimate stopped with
``[ERROR GRT-0267] Net _050014_ has disconnected segments``. The global route stage now leaves the chains in place;
placement and the clock tree stage still remove them.

- The route of the clock tree database ended with no overflow after 15 passes. Usage: Metal2 51.4%, Metal3 57.3%,
  Metal4 32.8%, Metal5 33.7%. The incremental routes after repair reported no congestion.
- Electrical repair inserted 26 buffers. Setup repair (worst endpoint only, margin 0.05 ns) took WNS from -1.739 to
  -0.890 ns, inserting 114 buffers and sizing up 531 cells. Hold repair (margin 0.05 ns) inserted 154 buffers.
- Antenna repair (5 rounds) inserted 1,237 diodes and 519 jumpers; the violations fell from 859 to 6 within the
  repair, and one net (``_024769_``) still breaks the rule in the stage's last check (``grt_antennas.txt``). Detailed
  routing checks and repairs again.
- Design area 3,332,371 um2 (62%), 110,570 cells.

The report written at the end of the stage, after hold repair and the diodes, reads WNS -1.364 ns and TNS -175.6 ns
(slow corner, functional mode, global route parasitics), with hold +0.005 ns. The five worst paths run from
``walker.word[17]`` to ``walker.step_q``. Nine SRAM inputs break the SRAM's own transition limit (``A_DIN[38]`` of
the first pair 0.63 ns against 0.38 ns).

Detailed routing was started on this database with setup 1.364 ns short, because the aim of this pass is a first
complete run to GDS and sign-off; timing is not met.
