Top on the partition's own views
================================

The top was built again from synthesis to layout on the views of the routed
partition in place of the placeholder. These views carry a buffered
``scan_en`` (1.48 fF at the pin), the partition's own ``clk_core`` tree (107
to 134 ps) and its ``clk_src`` tree, which the slow view gives as 181 to
251 ps. The layout was merged with the routed partition's own layout. ``TOP_VIEWS``
and ``PARTITION_GDS`` pointed ``make LEVEL=tce_top top-gds`` at a copy of the
views and the layout, so that the partition's next run could not change them
halfway through the top's flow.

The RAMs still have typical views only, so every path into or out of a RAM
is an estimate.

Trace input hold
----------------

The first run on these views (top_views2) stopped in hold repair after the
clock tree, with every trace input of every partition short by about 110 ps::

    [INFO RSZ-0046] Found 1072 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -110.117 | -47986.445 | u_source0/trace_data[5]
    final |       0 |    4316 |            0 |    +1.1% | -18.815 | -4884.151 | u_source0/trace_data[39]
    [ERROR RSZ-0060] Max buffer count reached.

The view folds the partition's source tree into the hold and setup arcs of
its inputs, so ``trace_data`` must hold for 83 to 90 ps at the fast corner
and up to 113 ps at the slow one after the edge at the ``clk_src`` pin. The
placeholder had no such arcs. The partition's constraints count the trace
budget (375 ps, minimum 0) from the mean clock arrival at its registers,
which lie behind that tree. The top has no register on a source clock, so
``at_mean_arrival`` falls back to the clock port and the same budget starts
one tree earlier.

The top's constraints now move the trace and source scan-in budgets by the
tree: the minimum delay by 100 ps, below the earliest figure of the fast
view, and the maximum by 255 ps, above the latest figure of the slow view.
Hold repair then needed 1,044 buffers after the clock tree and 20 after
global route. The alternative, about 100 ps of buffers on each of 532 inputs,
had reached 4,316 buffers without closing hold and would take hold buffers
well past their area share.

Sign-off reads the budgets as written, so its ``sdc`` check fails on these
ports (``[0.1, 0.63] ns as written``, minimum at most 0). The budgets of the
two levels agree only when both count from the same point, either the
partition's registers or its ``clk_src`` pin, and that choice is open.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Hold buffers
   * - clock tree, top_views2
     - -3.95
     - -4.0
     - -18.8
     - not routed
     - 4,316 (stopped)
   * - clock tree, top_views3
     - -3.0
     - -3.0
     - 9.0
     - not routed
     - 1,044
   * - global route before repair
     - -11.7
     -
     - 4.2
     - 0
     - 1,044
   * - global route after repair
     - 16.0
     - 0.0
     - 8.5
     - 0
     - 1,064

At the slow corner the core tree reaches the partitions' ``clk_core`` pins at
213.7 ps and the top's flops at 351.0 ps, so the partitions' own trees of 107
to 134 ps bring their flops level with the top's. Global routing uses 10.8% of
the resource on M2 to M7 with no overflow. M4 is the busiest layer at 16.1%.

The setup misses of the match lanes under the placeholder
(``u_history.compare_word[1]_reg`` to ``u_lanes.match_distance``, -22.5 ps)
came from 11 levels of logic and from 52 ps between the launching and the
capturing leaf of the core tree. Those flops already sit together under the
RAM rows, and placement is timing-driven, so no floorplan change was tried.
In this run none of the 30 paths that sign-off reports at the slow corner
ends in the lanes.

Sign-off
--------

Whole sign-off (``signoff run signoff/tce_top.toml -j 8``) read the same
copy through ``-D partition_views`` and ``-D partition_gds``:

.. list-table::
   :header-rows: 1

   * - Check
     - top_route3, placeholder
     - top_views3, partition views
   * - setup, func, SS (ps)
     - -22.5
     - 11.6
   * - hold, worst mode and corner (ps)
     - 0.0
     - 3.9 (scan modes, SS)
   * - setup, scan capture, SS (ps)
     - 2,878
     - 2,870
   * - clock latency, skew (ps)
     - 380, 49
     - 372, 47
   * - port skew (ps)
     - 23.8
     - 16.0
   * - cell area (um2), placed cells
     - 3,311.8, 20,745
     - 3,275.9, 20,487
   * - wire length (mm), vias
     - 240.5, 246,819
     - 239.7, 245,821
   * - router violations
     - 0
     - 0
   * - drc
     - 73 of M6.AUX.3
     - pass
   * - lvs
     - VDD to VSS through two partitions
     - pass
   * - static drop, VDD and VSS (%)
     - 7.04, 6.97
     - 4.20, 9.49
   * - gatesim
     - synthesized netlist fails to build
     - 24 of 24

The verdict is SIGNOFF FAIL. Setup, hold, electrical, layout, drc and lvs
pass. The failing items are these::

    fail drop/VDD: 4.1983 % (at most 2.25), 29.4 mV at clkbuf_5_30__f_core_clock_regs (224.1, 33.21)
    fail drop/VSS: 9.4921 % (at most 2.25), 66.4 mV at place3094 (128.52, 41.58)
    fail input_delay/func: ... trace0_data[0], trace0_data[100], trace0_data[101] and 513 more: [0.1, 0.63] ns against the mean clock arrival at SS (min at most 0, max at least 0.375)
    fail endpoints/func: 20 endpoints are unconstrained: scan_out_core[4], scan_out_core[5], scan_out_core[6], scan_out_core[7], scan_out_src0[0] and 15 more
    fail unlisted/func: 20 crossings with no [[crossing]] entry: u_source0.scan_out_core (asynchronous) to scan_out_core[4] (clk_core), ...
    fail tce_source: no run of its own has judged this GDS; see 'signoff help levels'
    error run: runs/signoff.csv has no row for tce_top: run once with --record, and commit it

The views were written before the partition's scan chains were stitched, so
its ``scan_out_core`` and ``scan_out_src`` pins have no timing arcs. The 20
scan outputs that they drive are therefore unconstrained in every mode and
are taken as asynchronous crossings. Both items should clear on views of the
stitched partition. The static drop is an estimate, because most of the
72.9 mW is the assumed power of the partitions and the RAMs. The grid of the
top was not changed in this stage, and the drop on VSS rose from 7.0% to 9.5%.

Not checked
-----------

The partition's views and layout are those of its routed run before scan
stitching, so every path through a partition rests on that run's Liberty and
its scan paths are not timed. Paths into the RAMs rest on their typical
views. The run was not recorded in ``runs/signoff.csv``. The scan shift
through the chains has not been simulated.
