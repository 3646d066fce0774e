Release 1.0
===========

Release 1.0 was built from a clean clone of commit fe35686 with an empty
build folder, on 8 threads:

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/tce_source.toml --release -j 4 --out build/signoff_release/tce_source
   signoff run signoff/tce_top.toml --release -j 4 --out build/signoff_release/tce_top
   make handoff HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source HANDOFF_TOP_SIGNOFF=build/signoff/tce_top THREADS=6
   make report-port-clock
   make LEVEL=tce_top top-picture-routed

``make signoff`` took 148.5 minutes and ended with status 0. Its whole
sign-off runs wrote their figures to ``runs/signoff.csv`` (``--record``),
which is committed from that clone.

.. code-block:: text

   SIGNOFF PASS tce_source: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tce_source: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS tce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                     (--release)
   PASS hand-off: 94 of 94 checks pass

The outline goals of the limits (die area at most 5,142.6 um2 and
54,821.8 um2) passed at both levels. The own checks and the four-state
simulation all passed; their figures are in ``runs/own_checks.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, worst mode and corner (func, SS)
     - +59.7 ps
     - +5.0 ps
   * - hold, worst mode and corner (FF)
     - +4.3 ps (scan capture)
     - +3.2 ps (every mode)
   * - static IR drop, VDD and VSS
     - 0.31%, 0.36% of 0.75%
     - 1.41%, 1.16% of 2.25% (estimate)
   * - power, functional workload
     - 4.57 mW
     - 91.10 mW for the block (estimate)
   * - cells placed, routed (without taps and fill)
     - 17,001, 19,312
     - 18,298, 20,204
   * - cell area, die area
     - 3,303.7 um2, 5,142.6 um2
     - 3,221.7 um2, 54,821.7 um2
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.7%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20

The partition's netlist and layout are the same as those of run
source_scan_hold. The top differs from run top_scan_hold, whose working
build kept a placement made on the partition's earlier views
(``runs/scan_boundary_hold.rst``). Its setup fell from +14.5 to +5.0 ps and
its hold from +5.5 to +3.2 ps, on internal paths of the top (setup
``u_candidates`` to the bank address registers, hold
``u_candidates.written_row[3]_reg`` to a bucket RAM). The top's ECO stage
resized 1 cell, swapped 1 threshold and placed 1 delay cell before the chain
flop ``g_queue[1].u_queue.g_entry[1].stored[13]_reg``, and routed 4 nets
again.

The hand-off check linked the top with four partitions in Yosys and
OpenSTA, found the ports of each level equal across netlist, LEF and
Liberty, and read the sign-off slack of every level, mode and corner from
the plain SDC and delivered SPEF within 0.05 ps. At the top, check_setup
listed endpoints at the partitions' pins that carry no check in their
functional views, as in run handoff_views.

Not checked in this run: CI was not run from this clone. The altered
hand-offs of ``make check-handoff-bad`` were run on this run's hand-off
afterwards (run handoff_bad_release, ``runs/handoff_views.rst``).
