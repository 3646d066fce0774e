Metal-only ECO for address_full
===============================

Run metal_address_full is the first build of release 1.3's metal-only change
on the routed partition of release 1.2 (``build/tce_source_spares``), by
``make metal-partition`` on 8 threads in a build folder that held releases
1.0 to 1.2. It is a development run, not the release run. The change is bit
[2] ``address_full`` of the source register ``control`` (interface manual,
section Source registers). Its RTL is the last part of
``eco/address_full.patch``, which make applies after
``eco/timestamp_enable.patch`` to a copy of the sources in
``build/metal/tree``.

Method
------

The patched RTL is synthesized by the partition's own synthesis script. The
stage (``flow/metal_patch.py``) compares that netlist with the routed
database of release 1.2 on 4,096 random states, as the functional ECO of
release 1.1 does. Of 5,181 register inputs and outputs, one changes
(``u_address_encoder.held_full_reg/D``), and one register is new
(``u_source_config.address_full_reg``, released at 0). Their logic is
written as expressions over database nets that already carry the needed
values, each taken from the matching net nearest the register that it feeds,
with each pin of a net counted as 1 um, since a net that gains an input is
routed again. Yosys maps the expressions onto the gates that the spare groups
hold (``abc -g NAND,NOR,XOR,XNOR,AOI3,OAI3,AOI4,OAI4`` and inverters). Where
a matching net of either polarity lies within 20 um, both are mapped and the
mapping with the fewest gates is kept. Of 8 such mappings, 3 to 6 gates, the
one kept takes ``u_address_encoder.full_reg_QN`` in place of the inverter
that drives ``u_address_encoder.full``, and so saves a spare inverter.

Each gate takes the unused spare of its type in the group nearest the mean
of what it joins. The register takes the spare flop of the group nearest the
mean of its inputs' drivers and its load. The flop's clock joins the nearest
ungated ``clk_src`` leaf (``clknet_leaf_[0-9]+_source_clock_regs``, as the
control register's flops are clocked) that clocks none of the trace input
registers, and the flop is stitched into the scan chain just ahead of the
scan flop on that leaf that lies nearest it. The patched database is
simulated again against the netlist, and all 5,181 points are equal. The
wires of every changed net are removed.

Routing holds every other net. ``flow/metal_route.py`` writes a scratch copy
of the patched DEF in which each other net's wiring is special wiring of the
same shapes (``flow/metal_special.py``; the router's patches are read from
the DEF, since the wire iterator leaves them out), runs the global and
detailed routers on it (``flow/metal_route.tcl``) and puts the new wiring
into the patched DEF (``flow/metal_splice.py``). The detailed router does
not keep the kit's corner-to-corner spacing (20 nm on M2 and M3, 40 nm
above) against special wiring, so ``flow/metal_corners.py`` then looks for
convex corners of routed metal that come nearer a held net's than that. The
held nets it finds are released, that is left as regular nets with their
wiring in the next round, where the router sees them and may move them. The
final database is read back from the resulting DEF (``flow/metal_finish.tcl``)
with no cell placed, and the spare gates get their do-not-touch mark back.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Pins joined
   * - ``spare_g05_flop``
     - ``SDFHx1``
     - 34.07, 59.94
     - D ``metal_net_2``, QN ``metal_net_register``, CLK
       ``clknet_leaf_28_source_clock_regs``, SE ``net1122``, SI
       ``u_packet_formatter.format_refund[0]_reg_QN``
   * - ``spare_g02_oai21``
     - ``OAI21x1``
     - 12.26, 60.21
     - A1 control write decode (``u_source_config.trace_enable_reg_D_NAND2x1_ASAP7_75t_SL_Y_B_AO21x1_ASAP7_75t_SL_Y_A2``),
       A2 ``u_record_decoder.record[34]``, B ``net542`` (a buffered
       ``source_reset_n``), Y ``metal_net_1``
   * - ``spare_g05_aoi21``
     - ``AOI21x1``
     - 36.02, 60.21
     - A1 the control write decode, A2 ``metal_net_register``, B
       ``metal_net_1``, Y ``metal_net_2``
   * - ``spare_g08_nand2_0``
     - ``NAND2x1``
     - 59.51, 59.13
     - A ``metal_net_register``, B ``u_address_encoder.full_reg_QN``, Y
       ``metal_net_3``, which drives ``u_address_encoder.held_full_reg/D``

The flop holds ``address_full`` on the free-running leaf: between writes the
AOI21 feeds its own output back, on a write of ``control`` it takes bit 34
of the record (value bit [2]), and the reset forces 0. The held flop's input
``u_address_encoder.held_full_reg/D`` moves from ``u_address_encoder.full``
to the NAND2, which gives ``full | address_full``. The chain stitch moves
``u_packet_formatter.second_reserved[0]_reg/SI`` from
``u_packet_formatter.format_refund[0]_reg_QN`` to the flop's output. The
three gates' inputs leave their groups' tie nets ``spare_g02_lo``,
``spare_g05_lo`` and ``spare_g08_lo``. No pin is tied again, and no other
pin changes.

Nets
----

The change's own nets are 15: the 4 new ones, the 5 that gain a spare input
(``net542``, ``net1122``, ``u_record_decoder.record[34]``, the write decode
and ``u_address_encoder.full_reg_QN``), ``u_address_encoder.full`` and
``u_packet_formatter.format_refund[0]_reg_QN``, which lose an input, the
clock leaf, and the 3 tie nets.

.. list-table::
   :header-rows: 1

   * - Round
     - Routed
     - Router's violations
     - Corners too near held metal
     - Released nets moved
   * - 1
     - 15 nets
     - 0
     - 10
     - none released
   * - 2
     - 15 and 10 released
     - 0
     - 2
     - 5
   * - 3
     - 15 and 12 released
     - 0
     - 0
     - 7

The router moved 7 held nets in the last round, each released for a corner
next to a changed net or next to a moved net: ``net454``, ``net475``,
``net480``, ``net778``, ``u_byte_packer.filled_slot[4]_reg_QN_OR3x1_ASAP7_75t_SL_B_Y``,
``u_byte_packer.window_steps[0]_reg_QN_INVx3_ASAP7_75t_SL_A_Y`` and the
gated clock leaf ``clknet_3_5__leaf_u_byte_packer.g_slot[23].slot_clock``.
``make metal-route-changes`` reads 18 changed and 4 new nets against release
1.2, and two clock nets among them: the joined leaf
(``clknet_leaf_28_source_clock_regs``, 15 segments gone and 16 new on M1 to
M3) and that gated leaf (3 segments gone and 3 new on M2 to M4, moved for
``net480``). Its cells, places and sinks are unchanged, but it is a clock
net that changed besides the joined leaf, which the change did not ask for.
Each round takes about 4 minutes, most of it in the detailed router's pin
access over the whole partition.

Slack of the new paths
----------------------

``make metal-paths`` times the paths through each used spare's output and
into ``u_address_encoder.held_full_reg/D``, one corner a session, with the
partition's own parasitics and no derate (sign-off's figures, with 5% OCV,
are below).

.. list-table::
   :header-rows: 1

   * - Path
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - into ``held_full_reg/D``, release 1.2
     - +645.3 ps
     - +64.1 ps
     - +731.0 ps
     - +24.7 ps
   * - into ``held_full_reg/D``, release 1.3
     - +633.7 ps
     - +65.6 ps
     - +721.2 ps
     - +26.8 ps
   * - into the spare flop's D (write decode, record bit, reset)
     - +232.6 ps
     - +89.0 ps
     - +504.1 ps
     - +38.8 ps

The worst setup path into the flop starts at ``u_async_fifo.write_clear_reg``
through the reset copy, and the worst hold path is the flop's own feedback.

The clock arrival at the joined leaf's sinks reads 243.2 to 243.3 ps at SS
(144.6 to 144.8 ps at FF) with the spare flop, against 247.8 to 248.1 ps
(150.0 to 150.2 ps) for its 7 sinks in release 1.2. The leaf's own delay,
from its buffer's input to the sinks, fell from 31.8 to 31.5 ps with the
added load, since the input slew is lower. The rest of the difference is
the whole source tree, which the flow's own timing reads 2.4 to 4.3 ps
earlier in release 1.3, on branches that the change does not touch. Release
1.2's database read back from DEF and extracted by the flow gives the same
earlier arrivals (209.08 ps at ``clkbuf_3_2__f_source_clock_regs/Y``
against 209.09 ps), and the total capacitance of every net agrees within
0.2 fF, so the shift comes from how the flow extracts the clock roots'
non-default-rule wiring once it is read from DEF, not from the change.
Sign-off extracts the layout itself and reads the partition's setup and
hold exactly as in release 1.2.

Sign-off
--------

``make signoff-source-metal`` (``signoff run signoff/tce_source_metal.toml
--record``) gave ``SIGNOFF PASS``, 28 checks passed, with the figures written
to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Goal
   * - setup, all modes, SS
     - +59.8 ps
     - +59.8 ps
     - met
   * - hold, all modes, SS and FF
     - +4.473 ps
     - +4.476 ps
     - met
   * - cells added, removed, resized, moved
     - 176, 0, 0, 0 (against release 1.1)
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - 65 (against release 1.1)
     - 22 (15 own, 7 moved)
     - at most 22
   * - base layers, placement, pins, outline, ports
     - kept
     - kept, 0 changes
     - kept
   * - clock tree
     - kept
     - 1 change, the listed exception ``spare_g05_flop``
     - kept but the exception
   * - power (TT, bench activity)
     - 4.5702 mW
     - 4.5723 mW
     -
   * - wire length
     - 121,727 um
     - 121,832 um
     -
   * - timed endpoints
     - 29,433
     - 29,439
     -

Power rises by 2.1 uW: the spare flop is now clocked and switches with the
leaf, and its gates and nets carry the control path. The wire length rises
by 105 um, the four new nets and the longer routes of the reset copy and the
scan enable. The timed endpoints gain the spare flop's pins. The frozen item
reads ``clock_tree: frozen.except allows 1 changes`` and 0 changes in every
other item, ``base_layers`` among them.

The top's configuration (``signoff/tce_top_metal.toml``) gave ``SIGNOFF
PASS``, 30 checks passed, on release 1.2's top database (a copy) with the
changed partition's views and GDS. Its frozen table starts from that
database as release 1.2's spare stage wrote it to DEF, because sign-off
stops with "frozen.start is the final layout itself" when start and final
are one file; every item then reads 0 changes and every figure 0. Setup is
+3.881 ps and hold +3.145 ps, as in release 1.2, the wire length is
231,541 um, and power is 91.128 mW against 91.119 mW, the four partitions'
2.1 uW each.

The own checks on the release 1.3 hierarchy (``signoff-scripts`` with the
release 1.3 databases and sign-off folders) pass 39 of 39. The ``clk_scan``
offset at ``u_source3``'s input registers reads +19.7 ps (scan shift, SS),
as in release 1.2, within the 20 ps allowance. The scan shift simulation
shifts 5 of 5 partition chains (4,825 flops) and 24 of 24 top chains
(23,837 flops). The four-state simulation of the patched sources finds 0
unknown cycles. ``make check-scan-shift-bad`` fails at the spare flop left off
its chain, as it must.

``signoff run --release`` gave ``SIGNOFF PASS`` on both configurations,
29 checks for the partition and 31 for the top, with the record check
reading the committed figures. This shows the release bars on this build;
the release run must give them again from its own commit.

``make handoff`` with both release 1.3 sign-off folders writes the views of
release 1.3 and passes 96 of 96 checks. Its timing matches sign-off's at
every level, mode and corner, and ``check_setup`` counts 10 tied spare flop
clocks apart in the partition. ``make check-handoff-bad`` fails each of the
12 altered copies at its item, among them ``used_spare_tied`` (a used
spare's input put back on its tie net) at the spares item.

The partition's Liberty views differ from release 1.2's in 848 lines at each
corner: the clock arcs move by the flow's earlier source tree above (for
example 68.85 to 65.97 ps in the first table of the FF view), the area by
0.27 um2, and the views now list the supply pins ``VDD`` and ``VSS`` with no
capacitance, which the database read back from DEF gives them. The bench
on the patched RTL measures the overload of run ``address_full``: of 240
targets that change 1 or 2 bytes, none is dropped with the bit at 0 and 114
with it at 1.

What failed on the way
----------------------

- The first edit stopped with ODB-0370: the spare gates are do-not-touch.
  The stage clears the mark while it joins a pin and sets it again.
- The first mapping used 4 gates, an inverter of ``u_address_encoder.full``
  among them. Mapping both polarities of the near nets gave 3.
- The first sign-off of the stage found 10 corner-to-corner spacing errors
  (M2 6, M3 3, M4 1) and 7 in the DRC deck (M2.S.6 5, M3.S.6 2), between the
  rerouted nets and held wiring, although the router reported none. Twice
  the spacing as a non-default rule on the changed nets left 64 violations
  that the router could not clear, a spacing of 20 and 40 nm left 217 after
  two passes, held metal grown by 2 nm everywhere left 200, and squares of
  held metal at the corners that were found left 4 at the reset copy's pins.
  Releasing the held nets at those corners cleared them in 3 rounds, at the
  cost of the 7 moved nets.
- The corner check first looked only near the lower-left of each routed
  rectangle, and took a corner for one only when both gaps were above zero.
  A sign-off run found the one it had missed (``net480`` against the gated
  leaf, 18 nm in x and 0 in y, M3). Both are fixed, and the check read on
  the first round's database finds the 10 that sign-off found there.
- The partition's abstract, written from the database read back from DEF,
  lists the supply pins first. ``flow/lef_same.py`` shows that it holds the
  same 217 pin and obstruction blocks as release 1.2's, and the top's rule
  checks that before it takes the new views.
