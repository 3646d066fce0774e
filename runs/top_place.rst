First placement of the top
==========================

The top was floorplanned, gridded, scanned and placed with the project's make
flow (``LEVEL=tce_top``) at the real core clock: 938.086 ps, slow corner,
scan flops in place, 5% derates early and late and 28 ps of setup
uncertainty, with placement parasitics and ideal clocks. The partitions are
placeholder views with the partition's own pin order and spacing and with
port timing taken from the partition's budgets, so every figure that crosses
a partition pin is an estimate until the placed partition's views replace
them. The RAMs have typical views only.

In the last run the die is 312.34 x 157.68 um (aspect 1.98). The partitions
stand in a row on the north edge with 8.64 um channels, the bucket RAMs sit
at the centre, and the two bank rows face the central column.

.. image:: ../doc/images/tce_top_placed.png

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - clk_src WNS (ps)
     - Hold WNS, fast (ps)
     - Overflow
     - Cells
     - Cell area (um2)
   * - top_place1
     - first floorplan, partition placeholder resized from 71.28 to 54.81 um
     - -7.2
     - -7.2
     - 58.6
     - -17.2
     - not routed
     - 17,064
     - not kept
   * - top_place2
     - placement blockages over the channels and side margins
     - -8.2
     - -8.2
     - 58.6
     - -17.2
     - 0
     - 17,082
     - 2,859
   * - top_place3
     - a buffer at every data port, placed in the north strip and at the
       south pins
     - -1.3
     - -1.3
     - 36.2
     - -10.9
     - 0
     - 17,719
     - 2,906
   * - top_place4
     - placeholder at the placed partition's outline, 67.284 x 67.5 um
     - -7.3
     - -13.9
     - 36.1
     - -11.0
     - 0
     - 18,173
     - 2,948
   * - top_place5
     - ``scan_en`` left free in the flow's constraints, so that repair
       buffers it
     - -2.1
     - -5.6
     - 36.1
     - -11.0
     - 0
     - 18,192
     - 2,989

Cells and cell area count the top's own standard cells without taps. Hold is
not repaired at this stage and is shown with ideal clocks. In top_place4 the
scan modes have 3,178 ps (capture) and 3,336 ps (shift) of setup slack.

The partition grew from the 1,712 um2 of the first synthesis to 2,629 um2
after its own timing work, so the top is 50 um wider than in the first three
runs. The south area is then 88 um high, against the 63.6 um that the strips
and a bank row need.

Worst paths
-----------

In top_place1 to top_place3 the only failing endpoint is the func-mode budget
of one core scan output::

    Startpoint: u_source0 (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: scan_out_core[4] (output port clocked by clk_core)
         1   39.4   30.0  315.0  315.0 v u_source0/scan_out_core (tce_source)
         1    2.3   10.2  177.9  492.9 v place2035/Y (BUFx6f_ASAP7_75t_L)
                              -7.2   slack (VIOLATED)

The pin table of the specification puts ``scan_in_core[7:4]`` and
``scan_out_core[7:4]`` on the east edge, but bit 4 is the core chain of
``u_source0`` at the west end, so the wire runs across the die. The
placeholder also gives this pin the 300 ps clock-to-output of the ``fifo_*``
budget, which a chain's last flop will not need. The pin sides are left as
specified. Moving the core chain ports of partitions 0 and 1 to the west edge
(and the top's chains 2 and 3 to the east) would remove the path, and needs a
change to the pin table.

In top_place4 the wider die brings register paths into the list:

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Cells
     - Slack (ps)
   * - ``merge_arbiter``, ``source_queue``
     - ``merge_kind`` to the output credit, ``admit``, the burst compare of
       ``burst_count`` against ``burst_limit``, the grant, and queue 3's
       ``pop_enable`` into its ``fifo_pop`` register about 110 um away
     - 20
     - -7.3
   * - ``match_lanes``
     - ``compare_word`` to ``returned_credit`` and ``length``
     - 14
     - -2.8
   * - ``candidate_select``
     - ``forward_newer`` to ``choice_keep``
     - 17
     - 2.2

In top_place5 the same unit leads, with ``merge_valid`` to ``merge_word[26]``
at -2.1 ps and queue 3's ``fifo_pop`` at -1.7 ps. The merge path carries
about 90 ps of repeated wire, because each source queue
is placed under its partition and the grant is decided at the centre. The
``fifo_*`` and ``fifo_pop`` wires between the partitions and the queues have
380 ps and more of slack, so a pop register next to the merge would cost
nothing there.

Scan enable
-----------

Up to top_place4 the ``scan_en`` port drove 4,578 pins (every scan flop's
SE, the clock gates and the partitions) on one net. Sign-off holds
``scan_en`` at 0 in func mode, and repair skips a constant net, so the flow
never buffered it, and in scan shift the enable would have switched with
that load. The constraints now apply that case analysis only when sign-off
reads them, the floorplan keeps ``scan_en`` out of its port buffers (scan
insertion checks that every clock gate's test enable is on ``scan_en``), and
repair builds the tree at placement. In top_place5 the port drives 8 pins
and the largest net left is the core clock, which the tree builder takes.
The shift paths are now timed in the flow's func mode too, so hold repair
will see them.

Port budgets
------------

Slack of each budget at the slow corner in top_place4:

.. list-table::
   :header-rows: 1

   * - Budget
     - Worst path
     - Slack (ps)
   * - ``axis_tdata``, ``axis_tvalid`` output 470 ps
     - ``u_output.output_beat[89]_reg`` to ``axis_tdata[123]``
     - 253.5
   * - ``axis_tready`` input 470 ps
     - ``axis_tready`` to ``u_output.output_beat[65]_reg``
     - 52.0
   * - ``trace<i>_*`` input 375 ps
     - ``trace0_data[114]`` to ``u_source0/trace_data[114]``
     - 36.3
   * - ``fifo_*`` from the partition
     - ``u_source0/fifo_kind[0]`` to ``g_queue[0].u_queue.fifo_pop_reg``
     - 380.0
   * - ``fifo_pop`` to the partition
     - ``g_queue[2].u_queue.fifo_pop_reg`` to ``u_source2/fifo_pop``
     - 392.6

The trace buffer and its drop to the partition pin take 24 ps of the 60 ps
that the specification gives the top.

Congestion
----------

Global routing on M2 to M7 (25% layer adjustment) finds no overflow on any
layer in top_place2 to top_place4. In top_place4 the busiest layer is M4 at
15.0% of its resource, M7 carries 0.8%, and the total wire length is
246.5 mm.

Views of the placed partition
-----------------------------

Views written from the partition's clock tree database did not link at the
top at first. Synthesis splits the partition's bus ports into single bits, so
the abstract and the timing model named their pins ``fifo_data\[0\]`` and
so on, while the top connects buses::

    rtl/tce_top.sv:147:6: error: port 'fifo_data' does not exist in 'tce_source'
    [WARNING ORD-2001] LEF macro tce_source pin fifo_data[0] missing from liberty cell.

``make top-views`` now renames those pins to plain bus bits in a copy of the
partition's database and writes the views from a fresh read of it, which
groups them into buses (202 pins renamed). A trial placement against these
views, at the top_place4 settings (top_views1), gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placeholder (top_place4)
     - Partition views (top_views1)
   * - clk_core WNS (ps)
     - -7.3
     - -98.6
   * - clk_src WNS (ps)
     - 36.1
     - 250.8
   * - ``axis_tready`` budget slack (ps)
     - 52.0
     - 67.6
   * - ``fifo_*`` budget slack (ps)
     - 380.0
     - 483.3
   * - ``fifo_pop`` budget slack (ps)
     - 392.6
     - 518.0
   * - Hold WNS, fast (ps)
     - -11.0
     - -10.9
   * - Cell area (um2)
     - 2,948
     - 2,936

The one failing path in top_views1 is the core reset synchronizer, whose scan
mux takes a slew of 8,981 ps from ``scan_en``: the partition's ``scan_en``
pin has 5,694 fF in its timing model, because the partition's own enable net
is not buffered either. The next path is the merge path above at 2.2 ps.
The placeholder stays in use for the top's runs until the partition's views
carry a buffered enable.

Not checked
-----------

Hold repair, the clock tree, routing, the top's scan chain stitching and any
IR-drop figure were not run. The trace, ``fifo_*`` and partition scan paths
rest on budgets rather than on the partition's layout.
