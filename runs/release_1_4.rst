Release 1.4
===========

Release 1.4 is a new run of both levels from the RTL of release 1.3 with the
four defects of run rtl_defects mended. It was built in a clean clone with an
empty build folder, on 8 threads:

.. code-block:: text

   make signoff THREADS=8                        commit 5ef130a, 12:12 to 14:06, stopped in the spare stage
   make THREADS=8 spares-partition               commit 100791b
   make THREADS=8 signoff-base                   commit 100791b, 2,092 s
   make THREADS=8 signoff-spares                 commit 100791b, 3,890 s
   signoff run signoff/tce_source_spares.toml --release -j 4 --out build/signoff_release/tce_source_spares
   signoff run signoff/tce_top_spares.toml --release -j 4 --out build/signoff_release/tce_top_spares
   make handoff HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source_spares HANDOFF_TOP_SIGNOFF=build/signoff/tce_top_spares THREADS=4
   make check-handoff-bad HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source_spares HANDOFF_TOP_SIGNOFF=build/signoff/tce_top_spares THREADS=4
   make spares-route-changes

``make signoff`` built the partition and the top to GDS in 114 minutes and
then stopped in the partition's spare stage, whose detailed router found a
pin without access point on the routed database read back::

   [ERROR DRT-1231] Pin u_async_fifo.g_entry\[3\].stored\[47\]_reg/D does not have access point

The pin's net had not been touched by the stage. ``flow/spares.tcl`` now takes
a list of such pins and routes their nets again within their old guides, and
make repeats the stage with each pin that stops the router, up to five more
times (commits d144de3 and 100791b). The second attempt routed with no
violation. The commits between 5ef130a and 100791b change the bench, the
model, the documents, the sign-off configurations' bench lists and power
window, and the spare stage; no input of the stages that had already run
changed, so the rest of ``make signoff`` was run as its own targets in the
same clone and build folder, and make rebuilt nothing that was built. The
top's spare stage routed at its first attempt. From the start of ``make
signoff`` to the end of the own checks took 3 h 13 min.

.. code-block:: text

   SIGNOFF PASS tce_source: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tce_source_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS tce_source_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS tce_top_spares: 31 passed; not applicable: antenna, rebuilt, faults   (--release)
   PASS hand-off: 96 of 96 checks pass   (make handoff)
   12 of 12 altered hand-offs fail at their items   (make check-handoff-bad)

The whole sign-off runs wrote their figures to ``runs/signoff.csv``
(``--record``), which is committed from the clone. The outline goals held
(5,142.6 and 54,821.7 um2), and the frozen tables of the spare stage hold at
both levels: 0 cells removed, resized or moved, 176 added by sign-off's
count, and 193 and 63 nets rerouted against the bound of 200. The
partition's frozen count includes the 132 clock nets whose non-default rule
the stage takes off while routing and puts back, which the final DEF then
writes with ``TAPER`` on their unchanged segments; ``make
spares-route-changes``, which ignores that keyword, finds 51 changed nets
and 11 new tie nets in the partition, 4 of them clock nets (M2 to M5 local
wiring of two FIFO entry clocks and two packet formatter clocks), and 52 and
11 at the top, with one leaf net of the core tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.4
   * - partition setup, worst (func, SS)
     - +59.8 ps
     - +38.0 ps
   * - partition hold, worst (FF)
     - +4.5 ps
     - +2.0 ps (scan modes, ``trace_data[11]``)
   * - top setup, worst (func, SS)
     - +3.9 ps
     - +7.4 ps (``u_config.source_priority[6]_reg`` to ``u_merge.merge_index[5]_reg``)
   * - top hold, worst (FF)
     - +3.1 ps
     - +6.4 ps
   * - partition cell area with spares
     - 3,326.2 um2
     - 3,361.3 um2
   * - partition power, workload (TT)
     - 4.57 mW
     - 5.30 mW
   * - top power, workload, whole block (TT)
     - 91.1 mW
     - 100.8 mW (estimate)
   * - static IR drop, partition VDD and VSS
     - 0.31%, 0.36%
     - 0.43%, 0.38%
   * - static IR drop, top VDD and VSS
     - 1.41%, 1.16%
     - 1.49%, 1.34% (estimate)
   * - coverage, lines and branches
     - 100%, 99.5% and 99.7%
     - 100%, 99.5% and 99.7%
   * - mutants caught, all and control
     - 30 of 30 and 28 of 30; 20 of 20 and 19 of 20
     - the same

The power is now taken over the four-source part of the workload run
(``[power] to_ns``), 2,531 ns at the sources' traffic of the workload, while
release 1.2's was taken over the whole of a shorter run; the two figures are
not from the same window.

The own checks on the release hierarchy, all run by ``make signoff``:

.. code-block:: text

   PASS hold_buffer_share_tce_source 2.42% of cell area, under 8%
   PASS hold_buffer_share_tce_top 2.23% of cell area, under 8%
   PASS slvt_share_tce_source 11.30% of cells, at most 35%
   PASS slvt_share_tce_top 0.00% of cells, at most 35%
   FAIL partition_utilization_placed 62.54% of the core, outside 61.71% to 62.29% (62% and the floorplan's rounding)
   PASS gray_write_pointer_delay_tce_source 134.9 ps, under 600 ps
   PASS gray_read_pointer_delay_tce_source 363.9 ps, under 600 ps
   PASS flat_insertion_clk_src0 273.3 ps, within 350 ps
   PASS flat_skew_clk_src0 47.7 ps, within 80 ps
   PASS flat_hold_wns_scan_capture_fast 5.9 ps, TNS 0.0 ps
   PASS scan_shift_chains_tce_source 5 of 5 chains shift, 4883 flops, longest 1237, 0 errors, 36 s
   PASS scan_shift_chains_tce_top 24 of 24 chains shift, 24073 flops, longest 1237, 0 errors, 206 s
   xcheck: 3000 core cycles checked from the third edge of the core reset, 0 with an unknown control output, 2112 beats taken
   PASS check-low-water (rtl)

Of the 40 own-check lines, 39 pass. The flat check, the top's netlist with
four partition netlists each on its own sign-off parasitics, one OpenSTA
session a corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +7.4 / +145.8 / +209.9
     - +18.5 / +12.5 / +5.9
   * - scan_shift
     - +2,219.9 / +2,253.2 / +2,269.9
     - +26.1 / +12.9 / +5.9
   * - scan_capture
     - +2,182.8 / +2,227.8 / +2,252.3
     - +18.5 / +12.5 / +5.9

No endpoint lies under 3 ps in any mode or corner. The core clock reaches
every flop in 355.6 ps with 56.2 ps of skew, and each source clock in
273.3 ps with 47.7 ps.

The placed partition takes 62.54% of its core. The outline is frozen, and the
mends add 1.1% of synthesized cell area (2,631.9 to 2,661.3 um2), so the
share after the scan swap is 62.51%, above the 62.29% that 62% and the
floorplan's rounding allow. It stands in ``signoff/pending``.

The ``clk_scan`` arrival at the input registers of ``u_source3`` stands
+20.7 ps after the top's mean in scan capture at SS (+18.4 ps in scan shift),
0.7 ps over the partition's 20 ps hold allowance for those inputs. The flat
check, which times the real arrivals, finds no endpoint under 3 ps in any
mode or corner, and the worst flat hold in the scan modes is +5.9 ps (FF).

Not checked in this run: CI from this clone (CI ran at the release commit in
a clone of its own, README); the power of the scan modes and of idle (run
mode_power, release 1.0).
