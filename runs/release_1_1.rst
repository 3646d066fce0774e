Release 1.1
===========

Release 1.1 was built in a clean clone with an empty build folder, on 8
threads:

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/tce_source_eco.toml --release -j 4 --out build/signoff_release/tce_source_eco
   signoff run signoff/tce_top_eco.toml --release -j 4 --out build/signoff_release/tce_top_eco
   make handoff HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source_eco HANDOFF_TOP_SIGNOFF=build/signoff/tce_top_eco THREADS=4

``make signoff`` started at commit 2b47436. While the release partition was
routed, the clone was moved forward to commit f8f1345, which adds the top's
ECO stage (``flow/top/eco_views.tcl``), the top configuration's frozen start
and the side-by-side corners of the flat check. None of these files is an
input of a stage that had run by then, and every later stage read them.
``make signoff`` took 158.7 minutes (9,523 s) and ended with status 0. Its
whole sign-off runs wrote their figures to ``runs/signoff.csv``
(``--record``), which is committed from that clone. The release 1.0 rows are
unchanged, and rows for the two configurations of release 1.1 were added.

.. code-block:: text

   SIGNOFF PASS tce_source: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_source_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tce_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS tce_source_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS tce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults   (--release)
   PASS hand-off: 94 of 94 checks pass

The own checks passed on both hierarchies, 39 on each (hold-buffer and
SLVT shares, utilization, Gray pointers, flat clocks, flat setup and hold in
every mode at SS, TT and FF with one OpenSTA session per corner, scan shift
through every chain), and the four-state simulation found no unknown
control output in 3,000 core cycles on either.

Release 1.0 came out of the same run with the figures of run release_1_0:
the release partition's and top's figures in ``runs/signoff.csv`` are
unchanged, and the partition's ECO stage of release 1.0 found nothing to
change. The ECO of release 1.1 gave the figures of run source_eco_timestamp.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - partition setup, worst mode and corner (func, SS)
     - +59.7 ps
     - +59.7 ps
   * - partition hold, worst (scan capture, FF)
     - +4.3 ps
     - +4.3 ps
   * - partition hold, scan shift, FF
     - +7.3 ps
     - +6.4 ps
   * - top setup and hold, worst
     - +5.0 ps, +3.2 ps
     - +5.0 ps, +3.2 ps
   * - flat setup (func, SS) and hold (func and scan capture, FF)
     - +5.0 ps, +3.2 ps
     - +5.0 ps, +3.2 ps
   * - flat endpoints under 3 ps, all modes and corners
     - 0
     - 0
   * - ``clk_scan`` offset at ``u_source3``'s input registers (scan shift, SS)
     - +19.7 ps
     - +19.8 ps
   * - source clock insertion, flat
     - 282.5 to 282.7 ps
     - 282.6 to 282.9 ps
   * - partition power, functional workload
     - 4.567 mW
     - 4.570 mW
   * - partition cells placed (without fill)
     - 19,312
     - 19,319
   * - partition chains, flops
     - 5 chains, 4,823
     - 5 chains, 4,824
   * - top chains, flops
     - 24 chains, 23,829
     - 24 chains, 23,833
   * - ECO: cells added, removed, resized, moved
     -
     - 7, 0, 0, 0 (goals at most 10, 0, 0, 0)
   * - ECO: nets rerouted
     -
     - 153 (goal at most 200)
   * - top: cells added, removed, resized, moved, nets rerouted
     -
     - 0, 0, 0, 0, 0 (goals 0)

The ``clk_scan`` offset at ``u_source3``'s input registers is 0.1 ps larger
in release 1.1 and 0.2 ps from the partition's 20 ps hold allowance. The
flat hold on those inputs passes. The top's tree is unchanged, so the
difference comes from the changed partition's parasitics (the mean over all
registers moved from 390.3 to 390.4 ps and that at the input registers from
410.1 to 410.2 ps).

The hand-off of release 1.1 took 588 s on 4 threads. It holds the changed
partition's GDS, views, netlist and SPEF and the top's views written from
its release 1.0 database with the changed partition's views, and the top's
GDS with the changed partition merged in.

Not run: ``make check-mode-power`` and ``make check-mutant-equivalence`` on
the changed hierarchy, since neither is part of ``make signoff``. The top's
three mutant survivors are those of release 1.0 (28 of 30 caught), and the
top's RTL is unchanged.
