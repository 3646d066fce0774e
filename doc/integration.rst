Batuque-TCE integration notes
=============================

Batuque-TCE is delivered to the SoC as one hardened block, ``tce_top``, in
ASAP7. It contains four placed copies of the source partition ``tce_source``
(``u_source0`` to ``u_source3``) in a row along its north edge and 12 SRAMs
(eight ``fakeram_256x64`` history banks and four ``fakeregfile_128x64``
bucket RAMs). The SoC instantiates only ``tce_top``. The partition's views are
delivered as well, for hierarchical timing and for checks that open the
top's layout.

Deliverables
------------

``make handoff`` gathers the views of both levels into
``build/handoff/tce_source`` and ``build/handoff/tce_top``. It builds nothing
of the flow and stops when an input is missing. The parasitics are those of
a whole sign-off run when its output folder is named (``make handoff
HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source
HANDOFF_TOP_SIGNOFF=build/signoff/tce_top``), one file for each corner.
Without a sign-off run, the flow's own extraction is delivered, a single file
from the kit's one rule set.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Content
     - Written by
   * - ``tce_source.gds``
     - partition
     - layout with fill
     - ``make LEVEL=tce_source gds``
   * - ``tce_source.lef``
     - partition
     - abstract, pins on M5 and supply pins on the M6 straps
     - ``make top-views``
   * - ``tce_source_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - partition
     - timing views, source clock ideal and ``clk_core`` propagated
     - ``make top-views``
   * - ``tce_source.v``
     - partition
     - routed netlist without fill and taps
     - ``make LEVEL=tce_source finish``
   * - ``tce_source_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - partition
     - parasitics of the routed partition
     - ``make signoff-source`` (``tce_source.spef`` from ``make LEVEL=tce_source finish``)
   * - ``tce_source.sdc``
     - partition
     - constraints of the three modes
     - committed (``constraints/tce_source.sdc``)
   * - ``tce_top.gds``
     - top
     - layout with fill, the partitions' layout merged in
     - ``make LEVEL=tce_top top-gds``
   * - ``tce_top.lef``
     - top
     - abstract written from the filled database
     - ``make handoff``
   * - ``tce_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - top
     - timing views, all clocks propagated
     - ``make handoff``
   * - ``tce_top.v``
     - top
     - routed netlist without fill and taps, partitions and RAMs as cells
     - ``make LEVEL=tce_top top-finish``
   * - ``tce_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - top
     - parasitics of the routed top, partitions and RAMs as cells
     - ``make signoff-top`` (``tce_top.spef`` extracted by ``make handoff``)
   * - ``tce_top.sdc``
     - top
     - constraints of the three modes
     - committed (``constraints/tce_top.sdc``)

Each timing view is written at one corner in its own OpenROAD session, from a
copy of the level's SDC in the functional mode without ``set_driving_cell``,
because the SoC brings its own drivers. The corners are SS (0.63 V, 100 C), TT
and FF. The SRAM models of the kit have a typical view only, so the top's
views at SS and FF rest on typical SRAM timing with the 10% derate of the
constraints and are estimates for paths through the RAMs.

Both SDC files source the sign-off command's helper ``/opt/signoff/sdc.tcl``
for ``at_mean_arrival``, which references each port delay to the register
whose clock arrives nearest the mean of its clock's registers. An integrator
without that helper replaces ``{*}[at_mean_arrival CLOCK]`` by ``-clock
CLOCK``, adds the clock's mean arrival at the corner being timed (Clocks
section) to every input delay of that clock and subtracts it from every
output delay. The mode is selected by the Tcl or environment variable
``SIGNOFF_MODE`` (``func``, ``scan_shift`` or ``scan_capture``). In the
functional mode the top's constraints tie ``scan_en`` low only when the
variable ``SIGNOFF_CORNER`` is set, as it is in sign-off and in the views.

The partition's netlist names each bit of a bus port as an escaped
identifier (``\fifo_data[0]``), while the top's netlist connects whole buses.
The bits must be gathered into buses before the two netlists are linked.

Instantiation
-------------

The ports of ``tce_top`` and their function are specified in the interface
manual (Batuque-TCE interface, section Top ports). The block has no
parameters and one supply pair (``VDD``, ``VSS``). In functional operation
``test_mode`` and ``scan_en`` are tied to 0 and ``clk_scan`` is held low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Enters at
   * - ``clk_src0`` to ``clk_src3``
     - 833.333 ps (1,200 MHz)
     - 25 / 8 ps
     - north edge, over partition i
   * - ``clk_core``
     - 938.086 ps (1,066 MHz)
     - 28 / 8 ps
     - south centre
   * - ``clk_scan``
     - 5,000 ps (200 MHz)
     - 150 / 8 ps
     - north edge, channel between partitions 1 and 2

The five functional clocks are asynchronous to each other. Each source clock
is buffered in the top's north strip and dropped straight to its partition's
``clk_src`` pin, where the partition's clock mux is the root of its source
tree. ``clk_core`` passes the top's clock mux at the south centre, whose tree
reaches the top's flops, the 12 RAM clock pins and the four partitions'
``clk_core`` pins. The targets are an insertion of 350 ps on each source tree
and 595 ps on the core tree from the top pin.

Every port budget counts from the mean clock arrival at the port's
registers, so the SoC must balance the clock of the far end to that mean.
The trace sink's ``clk_core`` flops are balanced to the mean arrival at the
AXI port registers, and cluster i's trace clock at its launch flops to the
mean arrival of ``clk_src<i>`` at partition i's trace input registers. The
latter is the top's delay from the ``clk_src<i>`` pin to the partition pin
plus the partition's own mean arrival, which is the same in every copy and
is measured in the partition alone with its clock pin driven as its
constraints state. The figures are the sign-off helper's latencies, midway
between the early and late arrival with 5% on-chip variation, from the
clock's pin. They are printed by ``make report-port-clock`` from whole
sign-off runs.

.. list-table::
   :header-rows: 1

   * - Arrival (ps)
     - SS
     - TT
     - FF
   * - ``clk_core`` at the 207 AXI port registers, mean
     - 340.0
     - 250.8
     - 200.3
   * - ``clk_core`` at the AXI port registers, spread
     - 13.0
     - 12.2
     - 11.8
   * - ``clk_core`` at the top's 4,537 registers, mean
     - 336.8
     - 247.3
     - 197.0
   * - ``clk_core`` at the top's registers, range
     - 308.8 to 354.2
     - 223.4 to 264.0
     - 175.7 to 212.7
   * - ``clk_src<i>`` from the top pin to the partition pin
     - 10.4 to 10.7
     - 7.2 to 7.4
     - 5.2 to 5.4
   * - ``clk_src`` at the partition's 129 trace input registers, mean
     - 235.2
     - 176.1
     - 143.0
   * - ``clk_src`` at the trace input registers, spread
     - 15.0
     - 11.9
     - 10.7
   * - ``clk_src`` at the partition's 4,761 registers, mean
     - 227.7
     - 168.4
     - 135.1
   * - ``clk_src`` at the partition's registers, range
     - 201.8 to 260.8
     - 148.3 to 190.6
     - 117.9 to 156.9
   * - ``clk_src<i>`` at partition i's trace input registers, mean from the
       top pin
     - 245.6 to 245.9
     - 183.3 to 183.5
     - 148.2 to 148.4

The constraints reference each port delay to the register nearest the mean
over all registers of its clock, and the port registers stay close to that
mean. At the top, no register is on a source clock, so the trace budgets
count from the ``clk_src<i>`` pin there, and the partition's timing views
carry its source tree as ideal. The sign-off helper gives these means for
every clock of the constraints:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``tce_top``
     - ``clk_core``
     - func
     - 336.8
     - 247.3
     - 197.0
   * - ``tce_top``
     - ``clk_src0`` to ``clk_src3``
     - func
     - 0
     - 0
     - 0
   * - ``tce_top``
     - ``clk_scan``
     - scan_shift, scan_capture
     - 394.0
     - 288.5
     - 229.8
   * - ``tce_source``
     - ``clk_src``
     - func
     - 227.7
     - 168.4
     - 135.1
   * - ``tce_source``
     - ``clk_core``
     - func
     - 133.5
     - 99.4
     - 80.1
   * - ``tce_source``
     - ``clk_scan``
     - scan_shift, scan_capture
     - 262.9
     - 193.8
     - 155.1
   * - ``tce_source``
     - ``clk_scan_core``
     - scan_shift, scan_capture
     - 133.5
     - 99.4
     - 80.1

The top's figures are from run top_signoff and the partition's from run
source_outline, both on the frozen outlines, as printed by ``make
report-port-clock`` (run own_checks).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Outside
     - Counted from
   * - ``trace<i>_valid``, ``trace<i>_data``
     - in
     - ``clk_src<i>``
     - 375 ps
     - mean arrival at partition i's trace input registers
   * - ``axis_tdata``, ``axis_tvalid``
     - out
     - ``clk_core``
     - 470 ps
     - mean arrival at the AXI port registers
   * - ``axis_tready``
     - in
     - ``clk_core``
     - 470 ps
     - mean arrival at the AXI port registers

The outside figure is the SoC's share of the cycle. For an input it runs
from the far end's clock edge to the top's pin, and for an output from the
top's pin to the far end's capture, setup time included. The minimum delay of every
functional port is 0. The block's own share is derived in the specification
(Batuque-TCE specification, section Port budgets). The scan ports take
400 ps in the functional mode, and every port takes 1,000 ps at ``clk_scan``
in the scan modes.

Resets
------

``rst_src0_n`` to ``rst_src3_n`` and ``rst_core_n`` are raw, active-low
resets. A reset takes effect asynchronously, and the block's own reset
synchronizers release it on the domain's own clock, so the SoC needs no
synchronizer of its own. Each reset can be asserted alone, at any time and
in mid-traffic, and the other domains keep running. What each reset
clears and what follows its release is given in the specification
(Batuque-TCE specification, section Resets). In the functional mode the
path from each reset pin to its synchronizers is bounded at 600 ps, and the
release is timed only after the synchronizer.

Test
----

``test_mode`` is static in a test. At 1 it selects ``clk_scan`` at all five
clock roots, in place of the functional clocks, which must then be held low,
and passes every reset port through its synchronizer. ``scan_en`` at 1 shifts
every chain and opens every clock gate. During shift the resets are held
released. In capture the tester drives the resets as data on ``clk_scan``.
The top sends ``clk_scan`` to the partitions delayed by about the core tree's
insertion, so crossings between the source and core flops are timed in
capture with little skew.

Each chain stays within one functional domain. The lengths below are those of
the scan shift simulation of runs source_outline and top_signoff (run
own_checks). An inverted output gives the complement of the shifted bit.

.. list-table::
   :header-rows: 1

   * - Chain ports
     - Domain
     - Flops
     - Lockup latches
     - Output
   * - ``scan_in_core[0]``, ``scan_out_core[0]``
     - top ``clk_core``
     - 1,135
     - 0
     - inverted
   * - ``scan_in_core[1]``, ``scan_out_core[1]``
     - top ``clk_core``
     - 1,174
     - 0
     - true
   * - ``scan_in_core[2]``, ``scan_out_core[2]``
     - top ``clk_core``
     - 1,094
     - 0
     - true
   * - ``scan_in_core[3]``, ``scan_out_core[3]``
     - top ``clk_core``
     - 1,134
     - 0
     - true
   * - ``scan_in_core[4 + i]``, ``scan_out_core[4 + i]``
     - partition i ``clk_core``
     - 133
     - 2
     - inverted
   * - ``scan_in_src<i>[0]``, ``scan_out_src<i>[0]``
     - ``clk_src<i>``
     - 1,199
     - 19
     - inverted
   * - ``scan_in_src<i>[1]``, ``scan_out_src<i>[1]``
     - ``clk_src<i>``
     - 1,162
     - 16
     - true
   * - ``scan_in_src<i>[2]``, ``scan_out_src<i>[2]``
     - ``clk_src<i>``
     - 1,192
     - 19
     - true
   * - ``scan_in_src<i>[3]``, ``scan_out_src<i>[3]``
     - ``clk_src<i>``
     - 1,137
     - 17
     - inverted

The 24 chains hold 23,829 flops, and the longest takes 1,199 shift cycles.

Power
-----

The supply is one rail pair, ``VDD`` and ``VSS``, at 0.7 V typical. The top's
grid runs from M1 to M9, with M8 and M9 over the whole die and no signals on
either. The SoC feeds it at bumps on the M9 straps (2.0 um wide, each rail at
a pitch of 14.4 um). Each rail has one bump every 43.2 um in each direction,
the VSS bumps stand half a pitch from the VDD bumps in both directions, and
the array is centred on the bucket RAMs. A bump is taken as a square pad of
10.8 um over the strap of its own rail. The specification derives the grid
and the bump sites (Batuque-TCE specification, section Power).

The feed points that sign-off holds at the supply are listed in
``signoff/tce_top.power.toml``. The file is generated by the top's grid step
(``flow/top/pdn.tcl``) from the core area, the bucket RAMs and the M9 straps,
and ``make LEVEL=tce_top top-feed-points`` copies it after the outline or the
RAM placement changes. The SoC's bump map must match it.

The static IR-drop limit of 3% per rail is shared between the levels because
their drops add. The top takes 2.25% from the bumps down to its cells and RAM
pins, and each partition 0.75% from its M6 pins down. Sign-off adds an assumed 4 mW for
each ``fakeram_256x64`` and 3 mW for each ``fakeregfile_128x64`` to the power
that their Liberty states. The RAM models are typical only and abstract, so
every power and IR figure that includes them is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - IR drop VDD / VSS
     - Run
   * - ``tce_top``, without the partitions
     - 91.0, of which 80.8 in the RAMs (estimate)
     - 1.58% / 1.16% (estimate)
     - top_signoff
   * - ``tce_source``, each copy
     - 4.6
     - 0.32% / 0.36%
     - source_outline

Floorplan
---------

The partition's die is 71.604 x 71.820 um and the top's 329.616 x 166.320 um.
The pin edges and layers of both levels are given in the specification
(Batuque-TCE specification, section Floorplan, and its Top pins table). The
top routes signals on M1 to M7. Its pins at the north and south edges are on
M5 and those at the west and east edges on M4, and its supply pins are the M9
straps. The abstract obstructs every layer that the top uses over the whole
die.

Timing and hold buffers
-----------------------

Worst slack in ps from whole sign-off runs with extracted parasitics and 5%
on-chip variation, the partition from run source_outline and the top, with
the partitions as their views, from run top_signoff, both on the frozen
outlines.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``tce_source``
     - func
     - 23.6
     - 155.0
     - 215.0
     - 30.1
     - 15.7
     - 7.3
   * - ``tce_source``
     - scan_shift
     - 2,187.4
     - 2,235.5
     - 2,260.2
     - 30.1
     - 15.7
     - 5.1
   * - ``tce_source``
     - scan_capture
     - 2,187.4
     - 2,235.5
     - 2,260.1
     - 30.1
     - 15.7
     - 5.1
   * - ``tce_top``
     - func
     - 14.2
     - 155.7
     - 213.9
     - 22.0
     - 12.9
     - 6.5
   * - ``tce_top``
     - scan_shift
     - 3,443.9
     - 3,560.7
     - 3,619.9
     - 22.0
     - 12.9
     - 6.5
   * - ``tce_top``
     - scan_capture
     - 2,919.2
     - 3,202.1
     - 3,357.0
     - 22.0
     - 12.9
     - 6.5

Flat timing across the top and the four partitions' netlists, each copy with
its own parasitics, agrees with these figures: functional setup +14.2 ps at
SS, and hold +6.5 ps in the functional mode, +7.6 ps in scan shift and
+1.1 ps in scan capture at FF (run own_checks). The last is the removal check
of ``rst_src3_n`` at the partition's source reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Area (um2)
     - Share of cell area
     - Limit
     - Run
   * - ``tce_source``
     - 888
     - 64.7 of 3,287.1
     - 1.97%
     - under 8%
     - source_outline
   * - ``tce_top``
     - 883
     - 64.4 of 3,214.1
     - 2.00%
     - under 8%
     - top_signoff

Open items
----------

Both levels pass their whole sign-off (runs source_outline and top_signoff),
and ``signoff/pending`` is empty. What sign-off and the own checks do not
settle is listed in the README (section Closed and open): the RAMs'
typical-only views, three top mutants judged equivalent by reasoning, the
+1.1 ps of flat scan capture hold on ``rst_src3_n``, and the flat checks'
single extraction without crosstalk.
