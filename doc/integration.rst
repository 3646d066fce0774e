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
``build/handoff/tce_source`` and ``build/handoff/tce_top``. By default it
takes the hierarchy with spare cells, ``build/tce_source_spares`` and
``build/tce_top_spares``, which is the release. It builds nothing of the flow
and stops when an input is missing. The parasitics are those of a whole
sign-off run when its output folder is named (``make handoff
HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source_spares
HANDOFF_TOP_SIGNOFF=build/signoff/tce_top_spares``), one file for each
corner. Without a sign-off run, the flow's own extraction is delivered, a
single file from the kit's one rule set.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Content
     - Written by
   * - ``tce_source.gds``
     - partition
     - layout with fill
     - ``make spares-partition``
   * - ``tce_source.lef``
     - partition
     - abstract, pins on M5 and supply pins on the M6 straps
     - ``make spares-views``
   * - ``tce_source_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - partition
     - timing views, source clock ideal and ``clk_core`` propagated
     - ``make spares-views``
   * - ``tce_source.v``
     - partition
     - routed netlist without fill and taps, ports as buses
     - ``make handoff``
   * - ``tce_source_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - partition
     - parasitics of the routed partition
     - ``make signoff-source-spares`` (``tce_source.spef`` from ``make spares-partition``)
   * - ``tce_source_MODE_CORNER.sdc``
     - partition
     - plain constraints, one file for each mode and corner
     - ``make handoff``
   * - ``tce_source_spares.csv``
     - partition
     - inventory of the spare cells
     - ``make spares-partition``
   * - ``tce_top.gds``
     - top
     - layout with fill, the partitions' layout merged in
     - ``make spares-top-gds``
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
     - ``make handoff``
   * - ``tce_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - top
     - parasitics of the routed top, partitions and RAMs as cells
     - ``make signoff-top-spares`` (``tce_top.spef`` extracted by ``make handoff``)
   * - ``tce_top_MODE_CORNER.sdc``
     - top
     - plain constraints, one file for each mode and corner
     - ``make handoff``
   * - ``tce_top_spares.csv``
     - top
     - inventory of the spare cells
     - ``make spares-top-gds``

Each timing view is written at one corner in its own OpenROAD session, from a
copy of the level's SDC in the functional mode without ``set_driving_cell``,
because the SoC brings its own drivers. The corners are SS (0.63 V, 100 C), TT
and FF. The SRAM models of the kit have a typical view only, so the top's
views at SS and FF rest on typical SRAM timing with the 10% derate of the
constraints and are estimates for paths through the RAMs.

The committed constraints (``constraints/tce_source.sdc`` and
``tce_top.sdc``) drive the flow and sign-off. They source the sign-off
command's helper for the reference of each port delay and select the mode by
a variable, so they are not delivered. ``make handoff`` writes, for each
level, mode (``func``, ``scan_shift``, ``scan_capture``) and corner (SS, TT,
FF), a plain SDC that sources nothing and needs no variable, for example
``tce_top_scan_capture_FF.sdc``. Every port delay in it counts from the edge
at the clock's port. It includes the clock's arrival at the register that
the committed file references, the late arrival in a ``-max`` delay and the
early arrival in a ``-min`` delay, taken at that corner with the delivered
parasitics, so the file differs by corner. The header of each file lists the
reference registers and their arrivals. Adding the mean arrival instead
would be off by half the early-to-late spread, up to 27.1 ps on the top's
ports in the scan modes at SS and 23.4 ps on the partition's (run
release_1_6).

Sign-off reads the kit's clock gates (``ICG*``) without the condition on
their falling ``CLK`` to ``GCLK`` arc. With the stock Liberty and
``scan_en`` tied high, OpenSTA disables that arc and the default one, so no
clock passes a gate in scan shift and the gated registers are left
unclocked. The integrator's timing of the scan shift mode needs the same
change to the kit's Liberty.

Both netlists connect whole buses, so the top's netlist links with four
copies of the partition's netlist, the kit's cells and the RAM models as
delivered. ``make handoff`` ends with ``make check-handoff``
(``checks/handoff.py``), which reads only the hand-off folder, the kit's
Liberty and the RAM models in fresh sessions. It links the top with the
partitions in Yosys and in OpenSTA, compares the ports of each level across
its netlist, LEF and Liberty views, and times every level, mode and corner
with its plain SDC and SPEF against the sign-off run's worst setup and hold
slack, within 0.05 ps. The partition's view carries no check on its reset
pins, and in the scan modes none on its source-side pins, because it is
written in the functional mode (section Timing). The check lists those
endpoints at the top (8 in the functional mode, 548 in scan shift and 552 in
scan capture in run release_1_6) without failing on them, since the
partition's own sign-off and the flat check time them. It also compares
each level's spare cells with its inventory and counts the tied clock pins
of the spare flops apart (section Release 1.4). On the hand-off of run
release_1_6 it passes 96 of 96 checks, and each of its 12 altered copies
(``make check-handoff-bad``) fails at its item.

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

The five functional clocks are asynchronous to each other, and ``clk_scan``
replaces all of them at their roots in test mode (section Test). Each
``clk_src<i>`` pin is wired straight down to partition i's ``clk_src`` pin,
with no buffer at the top, and the partition's clock mux at that pin is the
root of its source tree. ``clk_core`` passes the top's clock mux beside its
pin, and the core tree reaches the top's flops, the 12 RAM clock pins and the
four partitions' ``clk_core`` pins. The tree balances each partition pin
against the partition's own core latency as its timing views give it, so the
read sides of the FIFOs are clocked with the top's flops.

Insertion and skew were measured by the flat clock check in run release_1_6,
across the top and the four partition netlists with their parasitics, from
each clock's top pin to every flop at the slow corner with the late derate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ps)
     - Target (ps)
     - Skew (ps)
     - Target (ps)
   * - ``clk_src0`` to ``clk_src2``
     - 276.1
     - 350
     - 55.9
     - 80
   * - ``clk_src3``
     - 276.4
     - 350
     - 55.9
     - 80
   * - ``clk_core``
     - 354.4
     - 595
     - 54.3
     - 100

Arrivals to balance to
~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the port's registers
(Batuque-TCE specification, section Port budgets), so the SoC balances the
clock at the far end of each port group to that mean. The trace sink's
``clk_core`` flops are balanced to the mean arrival at the AXI port
registers, cluster i's trace launch flops to the mean arrival of
``clk_src<i>`` at partition i's trace input registers, and the tester's scan
clock to the mean ``clk_scan`` arrival over the top's registers, to which the
constraints refer every port in the scan modes. Each figure runs from the
block's clock pin and lies midway between the early and late arrival with 5%
on-chip variation. The first five rows were printed by ``make
report-port-clock`` from the whole sign-off of both levels in run
release_1_6, and the ``clk_scan`` row is the top's sign-off reference of
the same run.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - ``axis_tdata``, ``axis_tvalid``, ``axis_tready``
     - ``clk_core``
     - the 207 AXI port registers
     - 318.8
     - 236.7
     - 190.1
     - release_1_6
   * - ``trace0_valid``, ``trace0_data``
     - ``clk_src0``
     - the 129 trace input registers of ``u_source0``
     - 253.3
     - 191.3
     - 156.2
     - release_1_6
   * - ``trace1_valid``, ``trace1_data``
     - ``clk_src1``
     - the 129 trace input registers of ``u_source1``
     - 253.3
     - 191.3
     - 156.2
     - release_1_6
   * - ``trace2_valid``, ``trace2_data``
     - ``clk_src2``
     - the 129 trace input registers of ``u_source2``
     - 253.3
     - 191.3
     - 156.2
     - release_1_6
   * - ``trace3_valid``, ``trace3_data``
     - ``clk_src3``
     - the 129 trace input registers of ``u_source3``
     - 253.5
     - 191.5
     - 156.4
     - release_1_6
   * - ``scan_in_*``, ``scan_out_*``, and every timed port in the scan modes
     - ``clk_scan``
     - the top's registers
     - 369.5
     - 269.8
     - 213.9
     - release_1_6

A trace row is the top's delay from the ``clk_src<i>`` pin to the partition
pin plus the partition's own mean arrival, which is the same in every copy
and is measured in the partition alone with its clock pin driven as its
constraints state. The parts, and the spread of each group of port
registers, come from the same report (run release_1_6).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core`` at the AXI port registers, spread
     - 8.3
     - 7.1
     - 6.4
   * - ``clk_src<i>`` from the top pin to the partition pin
     - 9.6 to 9.8
     - 6.7 to 6.9
     - 4.8 to 5.0
   * - ``clk_src`` at the partition's trace input registers, mean from the
       partition pin
     - 243.7
     - 184.6
     - 151.4
   * - ``clk_src`` at the partition's trace input registers, spread
     - 14.6
     - 13.4
     - 13.5

References of the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints refer each port delay to the register nearest the mean
arrival over all registers of its clock, and the port registers stay close
to that mean. No register of the top is on a source clock, so the top's
trace budgets count from the ``clk_src<i>`` pin, and the partition's views
carry its source tree as ideal. The means below are those that
``at_mean_arrival`` works from, as the sign-off of both levels reported them
in run release_1_6. The top's ``clk_scan`` reference is the
``clk_scan`` row under Arrivals to balance to.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - ``tce_top``
     - ``clk_core``
     - func
     - 309.2
     - 227.8
     - 182.0
     - release_1_6
   * - ``tce_top``
     - ``clk_src0`` to ``clk_src3``
     - func
     - 0 (pin)
     - 0 (pin)
     - 0 (pin)
     - none, no register
   * - ``tce_source``
     - ``clk_src``
     - func
     - 225.6
     - 167.2
     - 134.6
     - release_1_6
   * - ``tce_source``
     - ``clk_core``
     - func
     - 130.1
     - 97.0
     - 78.5
     - release_1_6
   * - ``tce_source``
     - ``clk_scan``
     - scan_shift, scan_capture
     - 260.9
     - 192.8
     - 154.6
     - release_1_6
   * - ``tce_source``
     - ``clk_scan_core``
     - scan_shift, scan_capture
     - 130.1
     - 97.0
     - 78.5
     - release_1_6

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
top's pin to the far end's capture, setup time included. The minimum delay
of every functional port is 0. The block's own share is derived in the
specification (Batuque-TCE specification, section Port budgets). The scan
ports take 400 ps in the functional mode, and every port takes 1,000 ps at
``clk_scan`` in the scan modes.

Resets
------

``rst_src0_n`` to ``rst_src3_n`` and ``rst_core_n`` are raw, active-low
resets. A reset takes effect asynchronously, and the block's own reset
synchronizers release it on the domain's own clock, so the SoC needs no
synchronizer of its own. Each reset can be asserted alone, at any time and
in mid-traffic, and the other domains keep running. No port accepts a
transfer while the logic behind it is in reset. In the functional mode the
path from each reset pin to its synchronizers is bounded at 600 ps, and the
release is timed only after the synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Cleared
     - Kept running
     - Seen at the ports
   * - ``rst_src<i>_n``
     - partition i's write side (input register, encoders, byte queue, drop
       count, last-context register, source registers) at once, and the
       read side of FIFO i through the reset handshake
     - the top, the other three partitions and partition i's ``clk_core``
       side
     - ``trace<i>`` records are ignored, and not counted, until the write
       side leaves reset. Words of source i already in the top are still
       merged. After the release, ``axis_tdata`` carries a restart token for
       source i, and that source's context packet and records follow.
   * - ``rst_core_n``
     - the top, with its registers at their reset values, and the read
       sides of all four FIFOs at once, then each write side's encoders and
       pointer through the reset handshake
     - the source clocks, the source registers and the last-context
       registers
     - ``axis_tvalid`` falls at the first ``clk_core`` edge, and a beat not
       yet taken is lost, as is every word in the FIFOs and the top. Records
       on every trace input are ignored while the write sides are cleared.
       After the release the first beat holds a restart token for all four
       sources.

What each reset clears and what follows its release is given in the
specification (Batuque-TCE specification, sections Resets, Reset handshake
and Restart). The outcome wherever a reset meets traffic at a port is given
in the interface manual (Batuque-TCE interface, section Where requests
meet), and the cycles in which the trace inputs take records again in its
section The first cycle after a reset.

Reset sequence
~~~~~~~~~~~~~~

#. Hold all five resets low while the supply comes up, with ``test_mode``
   and ``scan_en`` at 0 and ``clk_scan`` low.
#. Start the functional clocks and release the resets. The order of the
   releases is free. Each FIFO side leaves reset only after its own reset is
   released and the other side has acknowledged, so FIFO i starts once both
   ``clk_src<i>`` and ``clk_core`` have run, whichever was released or
   started first.
#. After ``rst_core_n`` is released, the top writes zeros to its bucket RAMs
   for 128 ``clk_core`` cycles and pops no FIFO until then, so a source that
   receives records meanwhile fills its FIFO and may drop. ``axis_tready``
   may be 1 from the first cycle after the release, and the first beat is
   held until it is taken.
#. The registers start at their reset values, with tracing and compression
   enabled. The top registers are written only by configuration records of
   source 0, and each partition's registers by its own source's records
   (Batuque-TCE interface, sections Source registers and Top registers). A
   core reset returns the top registers to their reset values and leaves the
   source registers as they were.

Test
----

Every flop is scanned, synchronizer flops included, and each chain stays
within one functional domain. ``test_mode`` selects ``clk_scan`` at the five
clock roots and passes every reset port through its synchronizer. The root
muxes are plain multiplexers, so ``test_mode`` is set before a test and
changed only while every clock is held low. ``scan_en`` shifts every chain
and opens every clock gate. Both are constants in the constraints of every
mode, so no mode times a change of either. The tester therefore changes
``scan_en`` only while ``clk_scan`` is low and lets its net settle before
the next rising edge.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - Resets
     - Clocks
     - Sign-off mode
   * - functional
     - 0
     - 0
     - functional
     - functional clocks run, ``clk_scan`` low
     - func
   * - shift
     - 1
     - 1
     - held at 1, or the flops with a clear lose their data
     - ``clk_scan``, functional clocks low
     - scan_shift
   * - capture
     - 1
     - 0
     - driven as data on ``clk_scan``
     - ``clk_scan``, functional clocks low
     - scan_capture

In capture every clock gate follows its functional enable. The tester's
timing at the ports in both scan modes is given under Port budgets, counted
from the mean ``clk_scan`` arrival in section Clocks.

Chains
~~~~~~

The chains below were traced and shifted by the scan shift simulation of
run release_1_6 on the netlists of that run, spare cells included. An
inverted output gives the complement of the shifted bit. Every chain is
clocked by ``clk_scan`` in the scan modes. The spare flops are on no chain
(section Release 1.4).

.. list-table::
   :header-rows: 1

   * - Chain ports
     - Domain
     - ``clk_scan`` reaches it through
     - Flops
     - Lockup latches
     - Output
   * - ``scan_in_core[0]``, ``scan_out_core[0]``
     - top, ``clk_core``
     - the core mux and tree
     - 1,136
     - 0
     - true
   * - ``scan_in_core[1]``, ``scan_out_core[1]``
     - top, ``clk_core``
     - the core mux and tree
     - 1,189
     - 0
     - inverted
   * - ``scan_in_core[2]``, ``scan_out_core[2]``
     - top, ``clk_core``
     - the core mux and tree
     - 1,081
     - 0
     - inverted
   * - ``scan_in_core[3]``, ``scan_out_core[3]``
     - top, ``clk_core``
     - the core mux and tree
     - 1,135
     - 0
     - inverted
   * - ``scan_in_core[4 + i]``, ``scan_out_core[4 + i]``
     - partition i, ``clk_core``
     - the core mux and tree, to the partition's ``clk_core`` pin
     - 133
     - 2
     - inverted
   * - ``scan_in_src<i>[0]``, ``scan_out_src<i>[0]``
     - partition i, ``clk_src<i>``
     - the partition's ``clk_scan`` pin and source mux
     - 1,197
     - 20
     - inverted
   * - ``scan_in_src<i>[1]``, ``scan_out_src<i>[1]``
     - partition i, ``clk_src<i>``
     - the partition's ``clk_scan`` pin and source mux
     - 1,240
     - 17
     - true
   * - ``scan_in_src<i>[2]``, ``scan_out_src<i>[2]``
     - partition i, ``clk_src<i>``
     - the partition's ``clk_scan`` pin and source mux
     - 1,130
     - 18
     - true
   * - ``scan_in_src<i>[3]``, ``scan_out_src<i>[3]``
     - partition i, ``clk_src<i>``
     - the partition's ``clk_scan`` pin and source mux
     - 1,187
     - 17
     - inverted
   * - all 24 chains
     -
     -
     - 24,089
     - 296
     -

Inside a partition a chain gets a lockup latch wherever it passes from one
branch of the clock tree to another, that is from the flops of one clock
gate to those of another or to ungated flops. The latch is clocked with the
launching flop and is open while that clock is low, so the next flop takes
the new bit half a cycle after the launch whatever the skew between the
branches. The top's chains add a latch only where the clock root changes,
and all their flops hang on the core tree, so they have none.

Scan clock to the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_scan`` enters between partitions 1 and 2 and takes two ways. It reaches
the core mux at the south centre and, through the core tree, the top's flops,
the RAMs and each partition's ``clk_core`` pin, which clocks the partition's
read side and core chain. It also passes a chain of delay buffers beside its
pin and one buffer above each partition's ``clk_scan`` pin, and the
partition's source mux passes it on to the source tree. The clock tree stage
lengthens the delay chain until the arrival at the partition pins reaches the
mean arrival at the top's flops less the partition's source-tree insertion.
The source flops are then clocked with the core flops, because every crossing
between them is a timed path in capture.

Power
-----

The supply is one rail pair, ``VDD`` and ``VSS``, at 0.7 V typical. The
top's grid has M1 and M2 rails and straps on M5 to M9, with M8 and M9 over
the whole die and no signals on either. The SoC feeds it at bumps on the M9
straps (2.0 um wide, each rail at a pitch of 14.4 um). Each rail has one
bump every 43.2 um in each direction, the VSS bumps stand half a pitch from
the VDD bumps in both directions, and the array is centred on the bucket
RAMs. A bump is taken as a square pad of 10.8 um over the strap of its own
rail. The specification derives the grid and the bump sites (Batuque-TCE
specification, section Power).

The feed points that sign-off holds at the supply are listed in
``signoff/tce_top.power.toml``. The file is generated by the top's grid step
(``flow/top/pdn.tcl``) from the core area, the bucket RAMs and the M9 straps,
and ``make LEVEL=tce_top top-feed-points`` copies it after the outline or the
RAM placement changes. The SoC's bump map must match it.

Sign-off computes power at the TT corner from the four-source part of the
testbench's sustained workload (its first 2,503 ns), which carries one word
per core cycle into the compressor with the sources at 1,200 MHz. The
activity comes from a simulation without cell delays, so glitch power is
left out. The top's figure counts each partition
at the figure of the partition's own run, and adds an assumed 4 mW for each
``fakeram_256x64`` and 3 mW for each ``fakeregfile_128x64`` to the power that
their Liberty states. The RAM models are typical only and abstract, so every
figure that includes them is an estimate. The functional figures are from
run release_1_6.

.. list-table::
   :header-rows: 1

   * - Mode
     - Part
     - Power (mW)
     - Run
   * - func, workload
     - ``tce_top`` whole, with the four partitions and the 12 RAMs
     - 101.85 (estimate)
     - release_1_6
   * - func, workload
     - the top's own cells
     - 11.49
     - release_1_6
   * - func, workload
     - the 12 RAMs, of which 44.00 assumed
     - 68.46 (estimate)
     - release_1_6
   * - func, workload
     - the four partitions
     - 21.90
     - release_1_6, as counted at the top
   * - func, workload
     - ``tce_source``, each copy
     - 5.476
     - release_1_6
   * - scan_shift, 200 MHz
     - ``tce_top`` whole, with the four partitions and the 12 RAMs
     - 41.43 (estimate)
     - mode_power
   * - scan_shift, 200 MHz
     - the top's own cells
     - 5.69 (estimate)
     - mode_power
   * - scan_shift, 200 MHz
     - the 12 RAMs
     - 13.96, of which 3.78 assumed (estimate)
     - mode_power
   * - scan_shift, 200 MHz
     - the four partitions
     - 21.79 (estimate)
     - mode_power
   * - scan_shift, 200 MHz
     - ``tce_source``, each copy
     - 5.447 (estimate)
     - mode_power
   * - scan_capture, 200 MHz, upper figure
     - ``tce_top`` whole, with the four partitions and the 12 RAMs
     - 31.21 (estimate)
     - mode_power
   * - scan_capture, 200 MHz, upper figure
     - the top's own cells
     - 4.88 (estimate)
     - mode_power
   * - scan_capture, 200 MHz, upper figure
     - the 12 RAMs
     - 10.16, of which 3.78 assumed (estimate)
     - mode_power
   * - scan_capture, 200 MHz, upper figure
     - the four partitions
     - 16.16 (estimate)
     - mode_power
   * - scan_capture, 200 MHz, upper figure
     - ``tce_source``, each copy
     - 4.040 (estimate)
     - mode_power
   * - idle, clocks running without records
     - ``tce_top`` whole, with the four partitions and the 12 RAMs
     - 18.95 (estimate)
     - mode_power
   * - idle, clocks running without records
     - the top's own cells
     - 6.73 (estimate)
     - mode_power
   * - idle, clocks running without records
     - the 12 RAMs
     - 1.55, leakage only (estimate)
     - mode_power
   * - idle, clocks running without records
     - the four partitions
     - 10.67 (estimate)
     - mode_power
   * - idle, clocks running without records
     - ``tce_source``, each copy
     - 2.668 (estimate)
     - mode_power

The scan-mode and idle figures are release 1.0's. They were computed by
``make check-mode-power`` on the flat design of run release_1_0 at TT, with
the partition netlist linked four times into the top and each level's TT
parasitics, and have not been computed for release 1.6. They rest on a
vectorless activity, so every one is an estimate. In both scan modes every
register toggles in half of the ``clk_scan`` cycles. In shift ``scan_en``
opens every clock gate, and in capture the gates follow their enables. The
capture figure counts every cycle as a capture cycle, so it is an upper
figure for a test. At idle no register toggles and every clock gate is
closed, because every gate's enable is a record, word or access term. The
RAMs are not held off in test mode and are accessed at random in the scan
modes, so their assumed access power is counted there at the rate of those
accesses against one per cycle at 1,066 MHz. At idle their clocks are
stopped and only their leakage is counted. The activity and its
assumptions are given in run mode_power.

Static IR drop
--------------

The static IR-drop limit is 3% of the supply per rail. It is divided between
the levels because their drops add. The top takes 2.25% (15.75 mV at 0.7 V)
from the bumps down to its cells and RAM pins, and each partition 0.75% (5.25
mV) from its M6 pins down (Batuque-TCE specification, section Power). The
top's check counts each partition as a load at the power of its own run. The
figures below are the drops that sign-off read on the workload's power in
run release_1_6, and the margin left to each level. The
top's figures include the RAMs' power and are estimates. The last row adds
the worst drops of the two levels, which lie at different places, so it
bounds the drop at any cell of a partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD used
     - VSS used
     - VDD left
     - VSS left
     - Run
   * - ``tce_source``
     - 0.75%
     - 0.29% (2.00 mV)
     - 0.31% (2.16 mV)
     - 0.46%
     - 0.44%
     - release_1_6
   * - ``tce_top``
     - 2.25%
     - 1.50% (10.50 mV, estimate)
     - 1.35% (9.44 mV, estimate)
     - 0.75%
     - 0.90%
     - release_1_6
   * - both levels added
     - 3%
     - 1.79% (estimate)
     - 1.66% (estimate)
     - 1.21%
     - 1.34%
     - release_1_6

Outline and pins
----------------

The partition's die is 71.604 x 71.820 um and the top's 329.616 x
166.320 um. The four partitions stand in a row along the top's north edge,
``u_source0`` at the west, with channels of 8.64 um between them and a strip
of 2.16 um above them for the top's port buffers (Batuque-TCE specification,
section Floorplan). The pins of each edge are listed from west to east, or
from south to north on the west and east edges, and every bus runs from bit
0 upward.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins in order
     - Count
     - Layer
   * - ``tce_source``
     - north
     - ``trace_data`` bits 0 to 63, ``scan_in_src``, ``trace_valid``,
       ``rst_src_n``, ``clk_src``, ``clk_scan``, ``scan_out_src``,
       ``trace_data`` bits 64 to 127
     - 140
     - M5
   * - ``tce_source``
     - south
     - ``fifo_data`` bits 0 to 31, ``fifo_kind``, ``fifo_valid``,
       ``fifo_pop``, ``scan_in_core``, ``test_mode``, ``clk_core``,
       ``rst_core_n``, ``scan_en``, ``scan_out_core``, ``fifo_data`` bits 32
       to 63
     - 74
     - M5
   * - ``tce_source``
     - supply
     - ``VDD`` and ``VSS`` on the M6 straps across the whole core
     -
     - M6
   * - ``tce_top``
     - north, over partition i
     - ``trace<i>_data`` bits 0 to 63, ``scan_in_src<i>``,
       ``trace<i>_valid``, ``rst_src<i>_n``, ``clk_src<i>``,
       ``scan_out_src<i>``, ``trace<i>_data`` bits 64 to 127, each straight
       above the partition pin that it connects to
     - 139 each
     - M5
   * - ``tce_top``
     - north, channel between partitions 1 and 2
     - ``clk_scan``
     - 1
     - M5
   * - ``tce_top``
     - south, centred on the die
     - ``axis_tdata`` bits 0 to 63, ``axis_tvalid``, ``clk_core``,
       ``rst_core_n``, ``axis_tready``, ``axis_tdata`` bits 64 to 127
     - 132
     - M5
   * - ``tce_top``
     - west, beside partition 0
     - ``scan_en``, ``test_mode``, ``scan_in_core`` bits 0 to 5,
       ``scan_out_core`` bits 0 to 5
     - 14
     - M4
   * - ``tce_top``
     - east, beside partition 3
     - ``scan_in_core`` bits 6 and 7, ``scan_out_core`` bits 6 and 7
     - 4
     - M4
   * - ``tce_top``
     - supply
     - ``VDD`` and ``VSS`` on the M9 straps
     -
     - M9

The partition's signal pins are spread over their edge at least four tracks
(0.192 um) apart, with the clock pins at the middle. The top's south pins
stand at 0.384 um and its west and east pins at 0.768 um, the latter
starting 2 um above the partitions' south edge. Bits 4 and 5 of the core
chain ports (partitions 0 and 1) leave on the west edge and bits 6 and 7 on
the east, so that no chain end crosses the die.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply grid
     - Left above
   * - ``tce_source``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps
     - M7 to M9, all used by the top. Its M7 straps drop onto the
       partition's M6 straps, its M7 signals may cross the partition, and M8
       and M9 carry its mesh.
   * - ``tce_top``
     - M1 to M7
     - M1 and M2 rails, straps on M5 to M9, M8 and M9 for power only
     - None. The top's abstract obstructs M1 to M9 over the whole die.

The partition's abstract obstructs M1 to M6 over its whole area, so the top
routes nothing below M7 across a partition. Sign-off checks both limits on
the routed databases: no net of the partition above M6, and no signal of
the top above M7 (run release_1_6). The SoC reaches the
block only at its pins and at the bumps on the M9 straps.

Timing
------

Both levels are signed off with extracted parasitics and 5% on-chip
variation in the three modes at SS, TT and FF. In the slack tables a cell
gives the worst slack (WNS) and the total negative slack (TNS) in ps. TNS is
0 wherever WNS is positive.

Partition
~~~~~~~~~

The partition alone, from the whole sign-off of run release_1_6
(``tce_source_spares``). These figures rest on no abstract and no RAM
model.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - func
     - SS
     - +12.5 / 0
     - +29.2 / 0
   * - func
     - TT
     - +166.4 / 0
     - +15.0 / 0
   * - func
     - FF
     - +205.7 / 0
     - +7.6 / 0
   * - scan_shift
     - SS
     - +2,183.9 / 0
     - +29.2 / 0
   * - scan_shift
     - TT
     - +2,227.6 / 0
     - +15.0 / 0
   * - scan_shift
     - FF
     - +2,250.4 / 0
     - +7.6 / 0
   * - scan_capture
     - SS
     - +2,183.9 / 0
     - +29.2 / 0
   * - scan_capture
     - TT
     - +2,227.6 / 0
     - +15.0 / 0
   * - scan_capture
     - FF
     - +2,250.4 / 0
     - +7.6 / 0

The hold buffers of the partition's final database, as counted by the
hold-buffer check of run release_1_6 without the spare cells, the 50 delay
cells of the eco stage among them:

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Area (um2)
     - Cell area (um2)
     - Share
     - Limit
   * - 1,338
     - 97.5
     - 3,363.7
     - 2.90%
     - under 8%

Top
~~~

The top's own sign-off in run release_1_6 (``tce_top_spares``) times the
four partitions as their timing views and the RAMs on their typical-only
views, with a 10% derate on the RAM cells in place of 5%. The flat check
times the top's netlist with the four partition netlists, each copy with the
parasitics of its own sign-off run, and its figures, from the same run at
every corner, stand beside the top's. The top's figures rest on the
partition's abstract and the RAM views, and the flat figures on the RAM
views, so every figure in this table is an estimate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS / TNS, top
     - Hold WNS / TNS, top
     - Setup WNS / TNS, flat
     - Hold WNS / TNS, flat
   * - func
     - SS
     - +7.5 / 0
     - +25.5 / 0
     - +7.5 / 0
     - +25.5 / 0
   * - func
     - TT
     - +156.7 / 0
     - +13.9 / 0
     - +156.7 / 0
     - +13.9 / 0
   * - func
     - FF
     - +214.4 / 0
     - +6.6 / 0
     - +214.3 / 0
     - +6.6 / 0
   * - scan_shift
     - SS
     - +3,433.1 / 0
     - +25.5 / 0
     - +2,214.6 / 0
     - +25.5 / 0
   * - scan_shift
     - TT
     - +3,556.3 / 0
     - +13.9 / 0
     - +2,252.1 / 0
     - +13.9 / 0
   * - scan_shift
     - FF
     - +3,620.5 / 0
     - +6.6 / 0
     - +2,271.0 / 0
     - +7.0 / 0
   * - scan_capture
     - SS
     - +2,877.6 / 0
     - +25.5 / 0
     - +2,185.8 / 0
     - +25.5 / 0
   * - scan_capture
     - TT
     - +3,167.7 / 0
     - +13.9 / 0
     - +2,226.2 / 0
     - +13.9 / 0
   * - scan_capture
     - FF
     - +3,326.2 / 0
     - +6.6 / 0
     - +2,248.0 / 0
     - +6.6 / 0

The partition's timing views are written in the functional mode only. In
scan_shift and scan_capture the top's sign-off therefore does not time the
partition's source-side boundary on ``clk_scan``: the trace inputs,
``rst_src_n`` and the source chain ports ``scan_in_src`` and
``scan_out_src``. The partition's ``clk_core`` side is timed in every mode,
because the scan clock reaches its ``clk_core`` pin through the top's core
tree. In the functional mode the views carry the source clock as ideal, so
the agreement of the two levels on the trace inputs also rests on the flat
check. For the source-side boundary in the scan modes the check of record is
the flat timing check (``checks/flat_timing.tcl``, run by ``make
check-flat-timing``), whose scan-mode figures are the flat columns above.

In the scan modes the partition takes its source-side inputs (the trace
inputs, ``scan_in_src`` and ``rst_src_n``) with a hold allowance of 20 ps,
an input delay of -20 ps in its constraints, so that its own hold repair
covers the boundary (Batuque-TCE specification, section Port budgets). The
functional mode has no such allowance. The flat check counts the source-side
ports from the mean ``clk_scan`` arrival over all registers, and the arrival
at the input registers of ``u_source3`` comes later than that mean by up to
24.9 ps in scan shift and 29.8 ps in scan capture (SS, run release_1_6). The
offset is thus 4.9 ps beyond the allowance in scan shift and 9.8 ps in scan
capture, and that boundary rests on the flat check alone.

The thinnest flat figure is hold at FF, +6.6 ps in func and scan_capture,
on a path of the top from ``u_candidates.bank_address[38]_reg`` to the
history RAM ``u_history.g_bank[4].u_ram.u_ram``, and +7.0 ps in scan_shift.
The flat check finds no endpoint under 3 ps in any mode or corner. The
reports of run release_1_6 give no separate hold figure for the source-side
inputs, so all that is known of them is that none is under 3 ps. The flat
check uses one extraction for SS, TT and FF and computes no crosstalk delay.

The hold buffers of the top's final database, as counted by the hold-buffer
check of run release_1_6 without the spare cells:

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Area (um2)
     - Cell area (um2)
     - Share
     - Limit
   * - 973
     - 70.9
     - 3,280.3
     - 2.16%
     - under 8%

Release 1.1
-----------

Release 1.1 added bit [1] ``timestamp_enable`` to the source register
``control`` (interface manual, section Source registers), made as a
functional ECO on the routed partition of release 1.0. Software that wrote 1
to ``control`` to turn tracing on must write 3 from release 1.1 on, or the
source sends no timestamps. In release 1.4 the bit is plain RTL, synthesized
and laid out with the rest of the partition, so the notes on the ECO, its
build folders and its one added flop no longer apply.

Release 1.2
-----------

Release 1.2 added spare cells to both levels, placed on the routed databases
of release 1.1 with every release cell locked, so that a later logic fix can
be made in the metal and via layers alone (specification, section Spare
cells). Release 1.4 carries the same spares again, placed the same way on its
own routed databases (section Release 1.4).

Release 1.3
-----------

Release 1.3 added bit [2] ``address_full`` to ``control``, with which every
target and waypoint address is sent whole. It was a metal-only ECO on the
partition of release 1.2, carried by four of its spare cells. Software that
wants whole addresses writes ``control`` with bit [2] set, for example 7 with
tracing and timestamps on, and writes of 1 and 3 leave the bit at 0. In
release 1.4 the bit is plain RTL and every spare is unused. The notes of
release 1.3 on its used spares, the inventory's ``used_by`` column, the
spare flop joined to a clock leaf and the views read back from DEF (supply
pins listed first in the LEF, ``VDD`` and ``VSS`` as Liberty pins) no longer
apply.

Release 1.4
-----------

Release 1.4 is a new run of both levels from the RTL of release 1.3 with
four defects mended (run rtl_defects). The mends change three functions
seen at the ports (Batuque-TCE specification, sections Packet format, Drop
and recovery and Merge). Software writes no new register, and the registers
and their reset values are those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Function
     - Release 1.3
     - Release 1.4
   * - atom record of 16 atoms while an atom packet is open
     - with 16 atoms open, both packets are lost and not counted; with fewer,
       the new atoms wait for the next record
     - the open packet and a packet of the 16 new atoms are both sent in
       that cycle
   * - end of a drop episode
     - at two words of credit above FIFO_DEPTH / 2, with at most 8 bytes in
       the encoders and byte queue, so the FIFO runs empty in every episode
       (a source alone with 9-byte targets: 0.707 of a word per core cycle)
     - at FIFO_DEPTH / 2 words of credit, or at 40 bytes while a word was
       freed in at least 6 of the last 8 ``clk_src`` cycles (a source alone:
       1.000 word per core cycle)
   * - merge with an aged head
     - an aged head only ends the burst, so the highest class can keep a
       lower one without a grant
     - only aged heads compete, by wait, then class, then source number, and
       every busy source is granted within about ``age_limit`` cycles

Both levels were synthesized and laid out again with the frozen outlines,
the same pins in the same order and the same floorplan scripts, so the
outlines and pins under Outline and pins still hold. Every cell, place, wire
and clock tree is new, so every view of both levels and both GDS files must
be taken again. The scan stage stitched new chains, 24 in all with 24,073
flops and 300 lockup latches, the longest with 1,237 flops (section Chains).

Each level carries 11 groups of 15 LVT spares (two ``INVx2``, ``BUFx2``,
``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1`` and a scan flop
``SDFHx1``) with a ``TIELOx1`` and a ``TIEHIx1``, 187 cells and 21.65 um2 a
level. The spare stage placed them on the routed databases of release 1.4
with every release cell locked and routed their tie nets, moving some wires
beside them (193 nets in the partition and 63 at the top in release 1.4, and
57 and 71 in release 1.6, by sign-off's count). In the partition groups 0 to 8 serve ``clk_src`` and groups 9 and 10
``clk_core``, and every group of the top serves ``clk_core``. Each spare is
named ``spare_gNN_ROLE``, for example ``spare_g04_nand2_0`` or
``spare_g04_flop``, and each group's ties are ``spare_gNN_tie_lo`` and
``spare_gNN_tie_hi`` with the tie net ``spare_gNN_lo``. The inventories of the hand-off
(``tce_source_spares.csv`` and ``tce_top_spares.csv``) give every spare's
cell, location, group, clock domain (for the flops), tied inputs and open
outputs. No spare is used. The netlists contain the spares, which drive
nothing, so the timing views and the SDC are unaffected.

The spare flops are on no chain, with ``CLK``, ``SE``, ``SI`` and ``D`` tied
low. A static timing tool's check of the constraints therefore shows their
``CLK`` pins as unclocked register pins, 11 at each level, so 55 in the SoC's
view of the block, each driven by its group's ``TIELOx1``. A fix that uses a
spare flop joins its clock to a leaf net of its domain, which changes the
clock tree, and either stitches it into a chain, which changes that chain's
length, or leaves it outside the chains and untested by scan.

The thinnest slacks of release 1.4, from the tables under Timing:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Mode and corner
     - Path
   * - partition setup
     - +38.0 ps
     - func, SS
     - ``u_record_decoder.record[3]_reg`` to the clock gate
       ``u_record_decoder.u_command_gate``
   * - partition hold
     - +2.0 ps
     - scan_shift, FF
     - ``trace_data[11]`` to ``u_record_decoder.record[11]_reg``, with the
       20 ps allowance
   * - top and flat setup
     - +7.4 ps
     - func, SS
     - ``u_config.source_priority[6]_reg`` to ``u_merge.merge_index[5]_reg``
   * - top hold
     - +6.4 ps
     - every mode, FF
     - ``u_history.route_distance[42]_reg`` to ``u_history.compare_use[3]_reg``
   * - flat hold
     - +5.9 ps
     - every mode, FF
     - ``u_branch_encoder.held_packet[14]_reg`` to
       ``u_branch_encoder.atom_packet[14]_reg`` in each partition

``make handoff`` writes the release from its default builds, the hierarchy
with spares (``build/tce_source_spares`` and ``build/tce_top_spares``,
signed off as ``tce_source_spares`` and ``tce_top_spares``), with the
parasitics of that sign-off when its folders are named (section
Deliverables). The same layouts without spares (``build/tce_source`` and
``build/tce_top``, signed off as ``tce_source`` and ``tce_top``) also pass
sign-off but are not the release. ``make handoff`` no longer writes the
views of releases 1.0 to 1.3.

Release 1.5
-----------

Release 1.5 changed the end of a drop episode at FIFO_DEPTH 8 only: the
low-water mark is never below 40 bytes. At the delivered depth of 24 the
partition's netlist stayed the same byte for byte, so release 1.5 kept the
layouts and views of release 1.4 (runs low_water_floor and release_1_5).

Release 1.6
-----------

Release 1.6 keeps a fill or a pad word from taking the room of the first
record after a drop episode (Batuque-TCE specification, sections Partial
words, Drop and recovery and Asynchronous FIFO). No fill or pad word is
issued in an episode cycle whose credit has reached the low-water mark,
and in the 15 cycles after a recovery, until a record is admitted, one is
issued only if the credit keeps room for a 12-byte record. Software writes
no new register, and the registers and their reset values are those of
release 1.4. At the delivered depth of 24 the change shows only when an
episode ends at the 40-byte mark of the full read rate, where a fill can
now wait up to 15 cycles; the stream's packets and their order follow the
same rules as before (run fill_reserve).

The partition's netlist changed, so both levels were synthesized and laid
out again with the frozen outlines, the same pins in the same order and the
same floorplan scripts (run release_1_6). The outlines and pins under
Outline and pins still hold, and every other view of both levels and both
GDS files must be taken again. The partition's eco stage puts a delay cell
(``eco_hold_N``, ``BUFx2_ASAP7_75t_R``) in front of each input register
whose hold from its port is within 8 ps in any mode, 50 in this layout.
The scan stage stitched new chains, 24 in all with 24,089 flops and 296
lockup latches, the longest with 1,240 flops (section Chains). The spares
are the same 11 groups a level as in release 1.4, placed by the same stage
on the new routed databases.

The thinnest slacks of release 1.6, from the tables under Timing:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Mode and corner
     - Path
   * - partition setup
     - +12.5 ps
     - func, SS
     - ``u_byte_packer.read_slot[0]_reg`` to the enable of the clock gate
       ``u_async_fifo.g_entry[14].u_entry_gate``
   * - partition hold
     - +7.6 ps
     - every mode, FF
     - ``u_packet_formatter.stream_bytes[99]_reg`` to the lockup latch
       ``scan_lockup_scan_in_src_3_5``
   * - top and flat setup
     - +7.5 ps
     - func, SS
     - ``g_queue[3].u_queue.count[0]_reg`` to ``u_merge.config_bubble_reg``
   * - top and flat hold
     - +6.6 ps
     - func and scan capture, FF
     - ``u_candidates.bank_address[38]_reg`` to the address of
       ``u_history.g_bank[4].u_ram.u_ram``

Open items
----------

Both levels pass their whole sign-off and the release bars in release 1.6
(run release_1_6). ``signoff/pending`` holds two items: the placed
utilization of the partition, 62.73% against 62% and the floorplan's
rounding (61.71% to 62.29%) in the frozen outline, and the proof of the
top's mutant survivor 18, which is undecided. What else sign-off and the
project's own checks leave open is listed in the README (section Closed and
open). For integration these are the figures that rest on the RAMs'
typical-only views or on the partition's abstract, the flat checks' single
extraction without crosstalk, the ``clk_scan`` offset at ``u_source3``'s
input registers beyond the partition's allowance (section Timing), and the
power of the scan modes and at idle, which is release 1.0's and rests on a
vectorless activity.
