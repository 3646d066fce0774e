Release 1.6
===========

Release 1.6 is a new run of both levels from the RTL of commit 5003153, the
fill reserve of run fill_reserve, which changes the partition's netlist at
every depth. It was built in a clean clone with an empty build folder, on 8
threads:

.. code-block:: text

   make signoff THREADS=8      commit 199157c, 19:51, stopped in the partition's routing (RTL changed to 5003153)
   make signoff THREADS=8      commit 5003153, empty build folder, 20:39 to 22:13, stopped in the top's electrical ECO
   make signoff THREADS=8      commit 3227d8f, 22:24 to 22:57, the partition's sign-off failed on hold, the top's not run
   make signoff THREADS=8      commit 5cc5974, 23:40 to 01:17 (own checks 39 of 40)
   signoff run signoff/tce_source_spares.toml --release -j 4 --out build/signoff_release/tce_source_spares
   signoff run signoff/tce_top_spares.toml --release -j 4 --out build/signoff_release/tce_top_spares
   make handoff HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source_spares HANDOFF_TOP_SIGNOFF=build/signoff/tce_top_spares THREADS=4
   make check-handoff-bad HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source_spares HANDOFF_TOP_SIGNOFF=build/signoff/tce_top_spares THREADS=4
   make spares-route-changes
   make report-port-clock SIGNOFF_OUT_TOP=build/signoff/tce_top_spares SIGNOFF_OUT_SOURCE=build/signoff/tce_source_spares PORT_CLOCK_PARTITION_VIEWS=build/tce_source_spares/views
   make check-hold-share CHECK_DATABASES="build/tce_source_spares/final.odb build/tce_top_spares/swapped.odb"   at commit 7cef440

The first start, at the RTL of 199157c, was stopped when the review of run
fill_reserve found that its end rule cost records; the build folder was
emptied before the second. Each later start went on in the same build
folder, and make reran only the stages whose inputs had changed.

The top's electrical ECO stopped on one pin, the C2 input of an AO222x2 on
``u_merge.grant_word[15]``, at 322.4 ps of slew against the 310.4 ps that
the stage allows (97% of 320 ps). Its driver,
``g_queue[3].u_queue.head_data_OA21x2_ASAP7_75t_R_Y_15``, was already the
largest OA21, and the stage knew only larger sizes. It now takes the same
cell in LVT once the RVT sizes run out (commit 3227d8f), and the stage
resized that one cell.

The partition's first sign-off then failed on hold in both scan modes at
FF, in 3 of 9,790 endpoints, all from input ports:

.. code-block:: text

   fail hold/scan_shift/FF: -0.004513 ns (at least 0), scan_in_src[0] to u_record_decoder.record[6]_reg/SI; 3 of 9790 endpoints miss, by 0.006291 ns in all
   fail hold/scan_capture/FF: -0.004513 ns (at least 0), scan_in_src[0] to u_record_decoder.record[6]_reg/SI; 3 of 9788 endpoints miss, by 0.006291 ns in all

The other two were ``trace_data[4]`` and ``trace_data[6]`` to their input
registers (-0.9 and -0.8 ps). The tree stage repairs the scan modes' hold
on placement estimates, and the routed tree had moved these paths by about
15 ps; release 1.4 had left +2.0 ps on the same kind of path. The eco
stage now lists every path from an input port within 8 ps of hold in each
mode with extracted parasitics, and puts a BUFx2 RVT delay cell in front of
each endpoint (commit 5cc5974). Its extraction read the worst path at
-7.5 ps and listed 50 endpoints: the first registers of two scan chains, 45
registers of ``trace_data``, the one of ``trace_valid`` and the two stages
of the source reset synchronizer. The data paths among them have 139 ps or
more of setup slack at SS. The 50 cells
and 526 nets around them were routed with no violation. The partition's
views changed with them, so the top was built again from placement.

The last start rebuilt the partition from its eco stage and the top from
placement, and took 1 h 37 min to the end of the own checks. In the top's
electrical ECO the LVT fallback took another OA21x2 driver
(``head_data_..._16``) and one buffer was resized, and its threshold swaps
moved 23 cells to a faster flavor.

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
count, and 57 and 71 nets rerouted against the bound of 200. ``make
spares-route-changes``, which ignores the ``TAPER`` keyword that the
partition's 133 clock nets carry once the stage puts their non-default rule
back, finds 46 changed nets and 11 new tie nets in the partition, 11 of
them clock nets (local wiring of FIFO entry, byte packer slot, packet
formatter and register clocks), and 61 and 11 at the top, with two leaf
nets of the core tree. Neither level's spare stage met a pin without
access point.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.6
   * - partition setup, worst (func, SS)
     - +38.0 ps
     - +12.5 ps
   * - partition hold, worst (FF)
     - +2.0 ps (scan modes, ``trace_data[11]``)
     - +7.6 ps
   * - top setup, worst (func, SS)
     - +7.4 ps
     - +7.5 ps
   * - top hold, worst (FF)
     - +6.4 ps
     - +6.6 ps
   * - flat setup and hold
     - +7.4 ps, +5.9 ps
     - +7.5 ps, +6.6 ps, no endpoint under 3 ps
   * - partition cell area with spares
     - 3,361.3 um2
     - 3,385.4 um2
   * - cells as routed (four partitions and the top)
     - 98,534
     - 99,738
   * - placed partition utilization
     - 62.54%
     - 62.73% (open)
   * - hold-buffer share, partition and top
     - 2.42%, 2.23%
     - 2.90%, 2.16%
   * - ``clk_scan`` at ``u_source3``'s input registers after the top's mean
     - +20.7 ps
     - +29.8 ps (scan capture, SS)
   * - static IR drop, top (VDD, VSS)
     - 1.49%, 1.34%
     - 1.50%, 1.35%
   * - block power in the workload
     - 100.8 mW
     - 101.9 mW
   * - mutants caught, partition and top
     - 30 of 30, 28 of 30
     - 29 of 30, 27 of 30

The hold-buffer check counted only the repair's ``holdN`` cells and the
kit's delay cells, not the eco stage's ``eco_hold_N`` cells, and gave the
partition 2.79% in the run; it now counts them too (commit 7cef440), and run
again on the same databases it gives 1,338 buffers and 2.90%. The own
checks pass 39 of 40: the placed utilization of the partition is
62.73% (``signoff/pending``). The four-state simulation gave 0 cycles of
3,000 with an unknown control output, and ``make check-low-water`` passed
with the bench of commit 5cc5974. At commit 7a7ea8c, in the same clone,
``make check-low-water`` with the passes added since and ``make
check-full-rate`` passed as well.

The partition's setup is 25.5 ps thinner than in release 1.4; its worst
path runs from ``u_byte_packer.read_slot[0]_reg`` to the enable of the
clock gate of FIFO entry 14, which the new decoder logic does not touch.
Its hold, after the delay cells, is 5.6 ps thicker.
The ``clk_scan`` arrival at ``u_source3``'s input registers now stands
9.8 ps beyond the partition's 20 ps allowance for its source-side inputs in
the scan modes, which the flat check covers with no endpoint under 3 ps
(README, section Closed and open).

Not run for this release: ``make check-mode-power`` (the scan and idle
power stay release 1.0's estimates) and ``make check-mutant-equivalence``
(survivors 28 and 95 keep release 1.4's proofs, whose files are unchanged).
