Scan chains, clock tree and routing of the top
==============================================

The placed top (``make LEVEL=tce_top place``, with the placeholder partition
views) was taken through the top's own stages in ``flow/top.mk``: scan chains
stitched by location, the clock tree with setup and hold repair, global route
with repair, detailed route, fill and the layout merge. Every figure here
rests on the placeholder views of ``tce_source`` and on the RAMs' typical
views, so the timing across the partition pins is an estimate. The slack
figures of the flow are at the slow corner with the flow's parasitics (hold at
both corners), not sign-off's. The routed database that is kept is that of
top_route3.

Scan chains
-----------

The 4,537 scan flops of the top form four chains of 1,103 to 1,165 flops, each
from ``scan_in_core[i]`` to ``scan_out_core[i]`` on the west edge. The chains
take four bands of equal flop count from north to south, and each band is cut
into four rows that alternate in direction, so that every chain starts and
ends beside its ports. Every flop of the top is on the core clock root, so no
chain changes clock and no lockup latch was needed::

    scan: chain 0, 1135 flops, g_queue\[0\].u_queue.fifo_pop_reg to u_merge.burst_count\[7\]_reg
    scan: chain 1, 1165 flops, u_buckets.word_data\[27\]_reg to u_history.g_bank\[2\].held\[28\]_reg
    scan: chain 2, 1103 flops, u_history.g_bank\[1\].held\[39\]_reg to u_history.route_word\[46\]_reg
    scan: chain 3, 1134 flops, u_output.output_beat\[6\]_reg to u_output.output_beat\[13\]_reg
    scan: 0 lockup latches

The second stage of the core reset synchronizer always follows its first
stage, so no chain ends on a first stage. The chains of the partitions pass
through to ``scan_in_core[7:4]`` and ``scan_out_core[7:4]`` as the RTL wires
them.

In the first run (top_cts1) the chains followed location alone. They crossed
between the branches of the 36 clock gates at almost every row, and hold
repair put 3,427 buffers into the design, 1,606 of them straight on scan
inputs, or 7.3% of the cell area against the 8% limit. The flops behind one
clock gate are now kept together in the chain at the place of their centre.
Hold repair then needed 1,400 buffers (3.1% of the cell area), 184 of them on
scan inputs.

Clock tree
----------

The core tree is built from the output of the core clock mux with BUFx4,
BUFx8 and BUFx12f and the clock wires estimated on M5. The partitions'
``clk_core`` pins carry the insertion delay of the partition's own tree in the
placeholder views (116 to 154 ps at the slow corner, from the partition's
clock tree run), so the tree builder puts them on its macro tree and clocks
them that much ahead of the top's flops. The 16 RAM clock pins are taken off
their gated nets for the tree and put back after it. The gate of the four
bucket RAMs drives eight pins and now does so through one BUFx12f at their
centre, and every RAM clock gate is moved beside its RAM and sized to ICGx4.

With the bucket gate driving its eight pins alone, those pins were clocked at
1,401 ps, against about 365 ps at the flops, and setup missed by 462 ps. With
the buffer, the slow corner reads::

    clock: clk_core at the partition pins 197.4 ps, at the top's flops 362.7 ps
    clock: partition source tree 227.5 ps, clk_scan wanted at the partition pins at 135.2 ps
    clock: clk_scan at the partition pins 181.7 ps through 1 delay cells

A trial that moved each RAM gate's clock pin onto the input of the nearest leaf
buffer of the register tree made things worse: the bucket RAMs were then
clocked at 508 ps, the spread over the tree's sinks rose from 204 to 349 ps,
and hold repair needed 3,054 buffers. It was dropped. In the kept run the
history RAMs are clocked from 217 ps and the bucket RAMs at up to 422 ps,
against 363 ps at the flops, so the RAM pins alone miss the 100 ps skew of the
core tree, and hold repair covers the early RAM captures.

The branch of ``clk_scan`` to the four partitions is split from the port net
and delayed so that the partitions' source flops are clocked with the top's
flops in scan capture. One delay cell already brings the branch 47 ps past
the wanted arrival, because most of its delay is the wire along the north
strip to the outer partitions.

Global route
------------

The first global route of the repaired tree read -61.0 ps at the
``g_queue[3]`` pop and count registers. The grant leaves the merge at the
centre and the pop is registered under partition 3, about 110 um away, and
the net from the last buffer to the queue took 144 ps on the lower layers::

     5   29.7   17.1   48.5 1067.6 v place2097/Y (BUFx12f_ASAP7_75t_L)
     3    2.1   25.1  144.1 1211.7 v g_queue[3].u_queue.fifo_valid_..._OR2x2_ASAP7_75t_L_Y/Y (OR2x2_ASAP7_75t_L)

Repair on those parasitics gained nothing that held after the design was
routed again (-80.6 ps, TNS -1,356 ps). The incremental router had stopped
with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
(421, 145) usage=65535``, so the repaired design is now routed afresh.
Routing by resistance with the most critical tenth of the nets on the upper
layers gave -13.4 ps before repair and -6.6 ps after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Hold buffers
   * - top_cts1
     - chains by location, bucket RAM clock buffered
     - clock tree
     - -0.4
     - -0.7
     - 2.4
     - not routed
     - 3,427
   * - top_cts1
     - incremental global route
     - global route
     - -37.1
     - -76.2
     - 2.6
     - 0
     - 3,563
   * - top_cts2
     - chains by clock gate, RAM gates beside their RAMs
     - clock tree
     - -0.1
     - -0.1
     - 2.4
     - not routed
     - 1,400
   * - top_route1
     - global route afresh after repair
     - global route
     - -80.6
     - -1,356.0
     - 2.6
     - 0
     - 1,409
   * - top_route2
     - resistance-aware global route, 10% critical nets
     - global route
     - -6.6
     - -6.7
     - 2.6
     - 0
     - 1,409
   * - top_route3
     - repair margins of 10% slew, 20% load, 30 ps setup
     - global route
     - -10.9
     - -10.9
     - 0.7
     - 0
     - 1,409
   * - top_route4
     - SLVT open to repair
     - global route
     - -13.3
     - -13.3
     - -1.0
     - 0
     - 1,475

Global routing uses 9.8% of the resource on M2 to M7 with no overflow on any
layer. M4 is the busiest layer at 16.3% and M7 carries 0.8%. The congestion
map shows the strip under the partitions, where the queues sit, and the
central column below the bucket RAMs as the densest areas.

Detailed route and sign-off
---------------------------

Detailed routing of top_route2 took 18 minutes on four threads and ended
with no violation (8,262 after the first pass, 945 after the third); the
same holds for top_route3. The antenna check finds nothing, because the
kit's technology LEF has no antenna rules. Fill takes DECAP and FILLER cells
of both flavours. The layout is merged from the routed DEF and the kit's cell
layouts and the partition's layout, and the cells of the fake RAMs stay
empty, because the kit ships no layout for them. Until the partition had a
layout, the top's was written with the partition left empty on the command
line (``make top-gds PARTITION_GDS= TOP_GDS_ALLOW_EMPTY='fake.*|tce_source'``).

Sign-off of top_route2 (``--only`` every check but drc) found the routed
slack 27 ps below the flow's estimate, and three electrical misses::

    fail setup/func/SS: -0.033896 ns (at least 0), u_history.compare_word[1]_reg/QN to u_lanes.match_valid_reg/D; 19 of 10544 endpoints miss, by 0.2407 ns in all
    fail slew/func/SS: 2 pins over; worst place2317/A 0.3322 ns (at most 0.32), ...
    fail capacitance/func/SS: 1 pins over; worst u_source0/scan_out_core 46.43 fF (at most 40)
    fail constant_output: 34 constant outputs not listed under [[allow]] what = "constant_output": axis_tdata[30], ...
    error final/build: the final netlist lacks the RTL's ports trace0_data, trace1_data, ...

The partition's core chain output drives the wire to ``scan_out_core[4]`` on
the east edge, across the die, and the placeholder view limits that pin to
40 fF. For top_route3 the repair after global routing keeps 10% of margin to
the slew limits, 20% to the load limits and 30 ps to setup. The 34 constant
outputs are bits 63 to 30 of the beat, which the specification sets to zero,
and are now listed in the sign-off configuration. The top's ports carried
the escaped bit names of the synthesized netlist (``trace0_data\[0\]``), so a
netlist written from the layout had no buses, and the final stage now gives
each port and its net the plain bus-bit name.

Whole sign-off of top_route3 (``signoff run signoff/tce_top.toml
-D partition_views=build/tce_top/placeholder``):

.. list-table::
   :header-rows: 1

   * - Check
     - top_route2
     - top_route3
   * - setup, func, SS (ps)
     - -33.9 (19 endpoints, -240.7 in all)
     - -22.5 (4 endpoints, -45.9 in all)
   * - hold, func, FF (ps)
     - 2.2
     - 0.0 (6 fs)
   * - setup, scan capture, SS (ps)
     - 2,880
     - 2,878
   * - electrical
     - 7 of 19
     - 19 of 19
   * - structure
     - 5 of 6
     - 7 of 7
   * - clock latency, skew, slew
     - 386 ps, 48 ps, 24.4 ps
     - 380 ps, 49 ps, 23.9 ps
   * - port skew (ps)
     - 22.3
     - 23.8
   * - cell area (um2), cells
     - 3,289.9, 20,730
     - 3,311.8, 20,745
   * - wire length (mm), vias
     - 240.3, 246,235
     - 240.5, 246,819
   * - router violations
     - 0
     - 0

In top_route4 repair could also swap cells to SLVT (542 cells, 2.6%). It came
out worse at sign-off, and the database of top_route3 was put back::

    fail setup/func/SS: -0.052254 ns (at least 0), u_candidates.forward_newer_reg/QN to u_candidates.choice_keep[2]_reg/D; 4 of 10544 endpoints miss, by 0.08053 ns in all
    fail hold/func/FF: -0.001644 ns (at least 0), trace0_data[3] to u_source0/trace_data[3]; 214 of 10543 endpoints miss, by 0.2138 ns in all
    fail slew/func/SS: 40 pins over; worst u_candidates.write_row[191]_AOI21x1_ASAP7_75t_L_Y/A1 0.3494 ns (at most 0.32), ...

The global route estimate moves by about 20 ps from one fresh route of the
same placement to the next (+8.3 ps after repair, -13.3 ps once legalized and
routed again), so a single run does not tell these settings apart.

The remaining setup misses of top_route3 are all in the match lanes, from
``u_history.compare_word[1]_reg`` to ``u_lanes.match_distance``,
``match_valid`` and ``returned_credit``. Hold buffers are 3.5% of the cell
area in top_route3.

The whole run also gave 72.9 mW of power, of which 62.6 mW are the RAMs' and
the partitions' assumed figures, and a static drop far above the top's share::

    fail drop/VDD: 7.0426 % (at most 2.25), 49.3 mV at clkbuf_leaf_9_core_clock (94.824, 33.21)
    fail drop/VSS: 6.9711 % (at most 2.25), 48.8 mV at delaybuf_11_clk_core (183.546, 41.58)

Once the routed partition's layout was written, the top's layout was merged
with it and drc, lvs and levels were run alone::

    fail rule/M6.AUX.3: 73 of 'M6 may not bend' at (94.54, 148.88) in tce_top, (94.94, 148.88) in tce_top, (94.54, 154.28) in tce_top and 70 more; stock blocks have none
    fail shorts: 1 shorts: VDD to VSS to the inside of u_source0 to the inside of u_source1

The placeholder view puts the partition's M6 supply straps at other heights
than the routed partition has them, so the top's grid drops onto the wrong
straps. The partition's pins match the placeholder's exactly. Both faults
need the top to be built again on the partition's own views.

Not checked
-----------

The verdict of top_route3 is SIGNOFF FAIL. Besides the setup misses, the drop
and the two layout faults above, levels fails because the partition's own
sign-off has not judged its layout. ``gatesim`` fails to build the
synthesized netlist, whose bus ports are split into escaped bits by
synthesis, while the final netlist passes all twelve runs. ``record`` fails because ``runs/signoff.csv`` has no
row for the top. Every timing figure rests on the placeholder views of the
partition, and the paths into the RAMs on their typical views. The scan
shift through the chains has not been simulated.
