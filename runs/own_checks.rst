Own checks
==========

Release 1.0
-----------

``make signoff`` of run release_1_0 ran the own scripts (``make -k
signoff-scripts xcheck``) on its own databases and whole sign-off runs, and
``make report-port-clock`` after it. Every script printed ``PASS``. The
figures below are copied from their output.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Figure
   * - hold-buffer share of cell area
     - under 8%
     - partition 2.46% (1,115 buffers, 81.3 of 3,303.7 um2), top 1.98% (876,
       63.9 of 3,221.7 um2)
   * - SLVT share of cells
     - at most 35%
     - partition 10.54% (2,035 of 19,312), top 0%
   * - partition utilization, placed with chains
     - 62%, within the floorplan's rounding
     - 61.91% (61.71% to 62.29%); 68.29% routed
   * - Gray write and read pointer buses, delay and spread
     - under 600 ps, under 150 ps
     - write 134.4 and 7.6 ps, read 333.4 and 10.4 ps
   * - flat insertion and skew, source clocks
     - 350 ps, 80 ps
     - 282.5 to 282.7 ps, 61.6 ps
   * - flat insertion and skew, ``clk_core``
     - 595 ps, 100 ps
     - 371.8 ps, 40.7 ps
   * - flat setup (SS) and hold (SS, FF), func
     - met
     - +5.0 ps; +16.9 ps, +3.2 ps
   * - flat setup (SS) and hold (SS, FF), scan shift
     - met
     - +2,218.4 ps; +21.3 ps, +8.1 ps
   * - flat setup (SS) and hold (SS, FF), scan capture
     - met
     - +2,188.0 ps; +16.9 ps, +3.2 ps
   * - flat endpoints under 3 ps, every mode and corner
     - listed
     - none
   * - scan shift simulation
     - every chain shifts
     - 5 of 5 chains in the partition, 24 of 24 through the top (23,829
       flops, longest 1,199)
   * - four-state simulation
     - no unknown control output
     - 0 unknown cycles

The scan clock's arrival at each partition's 129 input registers, against
the top's mean over its registers, in scan capture:

.. list-table::
   :header-rows: 1

   * - Partition
     - SS
     - FF
   * - ``u_source0``
     - +16.4 ps
     - +14.3 ps
   * - ``u_source1``
     - +5.5 ps
     - +3.0 ps
   * - ``u_source2``
     - +6.5 ps
     - +4.2 ps
   * - ``u_source3``
     - +18.5 ps
     - +16.2 ps

In scan shift the largest is +19.7 ps (``u_source3``, SS). Mean
``clk_core`` arrival at the 207 AXI port registers: 322.6, 238.5 and
190.7 ps at SS, TT and FF. Mean ``clk_src`` arrival at a partition's 129
trace registers: 234.5, 175.7 and 142.6 ps.

Run own_checks (commit 60cb154)
-------------------------------

The project's own scripts (``make -k signoff-scripts xcheck``, with
``make report-port-clock`` and ``make handoff``) were run at commit 60cb154
on the partition of run source_outline (``build/tce_source/final.odb`` and
``final.v``) and the top of run top_signoff (``build/tce_top/swapped.odb`` and
``swapped.v``). The flat checks read the SS and FF parasitics that the two
whole sign-off runs wrote, the partition's under each of its four instance
paths. Every script printed ``PASS``; the figures below are copied from their
output.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Figure
   * - hold-buffer share of cell area
     - under 8%
     - partition 1.97%, top 2.00%
   * - SLVT share of cells
     - at most 35%
     - partition 10.60%, top 0.00%
   * - partition utilization, own cells on the placed database with chains
     - 62%, at most 1 point under
     - 59.93% (61.8% of the scan-inserted area)
   * - Gray write pointer bus, delay and spread
     - under 600 ps, under 150 ps
     - 134.1 ps, 7.4 ps
   * - Gray read pointer bus, delay and spread
     - under 600 ps, under 150 ps
     - 331.6 ps, 8.4 ps
   * - scan shift simulation, partition netlist
     - every chain shifts
     - 5 of 5 chains, 4,823 flops, longest 1,199
   * - scan shift simulation, top netlist with four partition netlists
     - every chain shifts
     - 24 of 24 chains, 23,829 flops, longest 1,199
   * - four-state simulation of the RTL in Icarus
     - no control output unknown after reset
     - 0 of 3,000 core cycles with an unknown control output
   * - flat insertion and skew, ``clk_src0`` to ``clk_src3``
     - 350 ps, 80 ps
     - 264.1 to 264.4 ps, 43.1 ps
   * - flat insertion and skew, ``clk_core``
     - 595 ps, 100 ps
     - 379.9 ps, 48.3 ps
   * - flat setup, func, SS
     - met
     - +14.2 ps, TNS 0
   * - flat hold, func, SS and FF
     - met
     - +22.0 ps, +6.5 ps
   * - flat setup, scan_shift and scan_capture, SS
     - met
     - +2,218.4 ps, +2,189.3 ps
   * - flat hold, scan_shift, SS and FF
     - met
     - +22.0 ps, +7.6 ps
   * - flat hold, scan_capture, SS and FF
     - met
     - +22.0 ps, +1.1 ps

Flat timing
~~~~~~~~~~~

The flat figures now agree with the sign-off of each level. Functional setup
is the top's own worst path (``u_candidates.plan_id[0]_reg`` to
``u_candidates.bank_address[13]_reg``, +14.2 ps in both). The miss of run
flat_parasitics on ``scan_out_core[4]`` (-64.7 ps) is gone, because the port
now sits on the west edge beside partition 0; the top's sign-off reads the
worst core chain output, ``u_source1/scan_out_core`` to ``scan_out_core[5]``,
at +104 ps.

The thinnest flat figure is scan capture hold at FF, +1.1 ps. This record
first named the removal checks of ``rst_src3_n`` at the source reset
synchronizer of ``u_source3``, shown below, which hold by 6.2 ps. The path at
+1.1 ps is ``scan_in_src3[0]`` to the first chain flop of ``u_source3``
(``runs/scan_boundary_hold.rst``, where it is fixed).

.. code-block:: text

   Startpoint: rst_src3_n (input port clocked by clk_scan)
   Endpoint: u_source3/u_source_reset_sync.stage1_reg
             (removal check against rising-edge clock clk_scan)
                           211.87  211.87   clock network delay (propagated)
                                   288.86   data arrival time
                           256.57  256.57   clock network delay (propagated)
                             8.00  264.57   clock uncertainty
                            18.07  282.63   library removal time

The path already passes five hold buffers inside the partition. It counts
from the clock arrival at the top's reference register (211.87 ps at FF),
while the partition's scan clock reaches the synchronizer 44.7 ps later.

Port clocks
~~~~~~~~~~~

``make report-port-clock`` on the two sign-off runs gives the mean arrivals
that the SoC balances to (the integration notes, section Clocks):

.. code-block:: text

   axis clk_core SS: 207 registers, mean 340.0 ps, 336.0 to 348.9 ps (spread 13.0 ps)
   axis clk_core TT: 207 registers, mean 250.8 ps, 246.6 to 258.8 ps (spread 12.2 ps)
   axis clk_core FF: 207 registers, mean 200.3 ps, 196.2 to 208.0 ps (spread 11.8 ps)
   trace clk_src SS: 129 registers, mean 235.2 ps, 228.8 to 243.8 ps (spread 15.0 ps)
   trace clk_src TT: 129 registers, mean 176.1 ps, 170.4 to 182.4 ps (spread 11.9 ps)
   trace clk_src FF: 129 registers, mean 143.0 ps, 137.3 to 148.0 ps (spread 10.7 ps)

Hand-off
~~~~~~~~

``make handoff HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source
HANDOFF_TOP_SIGNOFF=build/signoff/tce_top`` wrote the GDS, LEF, Liberty at
SS, TT and FF (one session a corner), netlist, SPEF and SDC of both levels
into ``build/handoff`` and ended with status 0.

Not checked
~~~~~~~~~~~

The flat checks use one extraction for SS and FF (ASAP7 has one set of RC
rules), ground the coupling capacitance and compute no crosstalk delay. The
typical corner was not run flat in this run. The flat check at TT, and setup
at FF, were run later on the same databases (run flat_all_corners, all
pass). The RAM paths rest on their typical-only
views.

Clean rebuild
~~~~~~~~~~~~~

``make signoff THREADS=8`` in a fresh clone first stopped at the top's
floorplan, which had read ``constraints/tce_source.sdc``: the sub-make of the
top inherited the partition's exported settings from its environment. After
the fix at commit caf87c4 (a level's settings are never taken from the
environment), the same clone gave ``SIGNOFF PASS`` on both levels, with the
figures recorded in ``runs/signoff.csv``, and every own check above printed
the same figure. The flat scan capture hold at FF and the scan shift and
four-state simulations were still running when this record was written, so
that rerun of them is not reported here.
