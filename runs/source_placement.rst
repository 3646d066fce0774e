Source partition placement
==========================

The first placement of tce_source at the real clocks (833.333 ps on clk_src,
938.086 ps on clk_core, slow corner, 5% OCV, scan flops and clock gates in)
missed setup on clk_src by 189 ps. Every failing endpoint was in the
timestamp difference of ``packet_formatter``, a 33-bit subtraction written as
one statement per part:

.. code-block:: text

   Startpoint: u_record_decoder.command_value[32]_reg
   Endpoint: u_packet_formatter.high_difference_borrow[31]_reg
        2    1.5   16.4   33.1  120.7 v u_packet_formatter.previous_time[33]_reg_QN_MAJx2_ASAP7_75t_L_B/Y (MAJx2_ASAP7_75t_L)
        2    1.4   15.8   33.4  154.1 v u_packet_formatter.previous_time[34]_reg_QN_MAJx2_ASAP7_75t_L_B/Y (MAJx2_ASAP7_75t_L)
   ...
                               -188.9   slack (VIOLATED)

The path is a ripple of 30 majority and AO/OA gates. Yosys maps ``$alu`` to
a Brent-Kung carry tree, but ABC's stock liberty script (``&dch -f; &nf``)
kept a ripple structure because its own load-free delay estimate met the
period, and area recovery then chose the smaller form. The cause was the
synthesis script, not the RTL.

Fix
---

The synthesis script now runs ABC with a delay script that balances deep
cones before each of five mapping passes (``&st; &syn2; &if -g -K 6;
&synch2; &nf``), then buffers and sizes against a BUFx4 driver and a 3 fF
load. The partition also maps to SLVT beside LVT and RVT. With LVT and RVT
alone the same netlist placed with 48 ps of slack on clk_src, which leaves
too little for the tree and hold repair. The first Vt named stays LVT, so
flops and clock buffers are LVT.

The port delays of the constraints were brought to the specification's
budgets at the same time: trace inputs 435 ps, ``fifo_*`` outputs 610 ps and
``fifo_pop`` 510 ps, all from the mean clock arrival.

Results
-------

Slack is from the placed database with placement parasitics and ideal
clocks, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - FIFO_DEPTH
     - ABC script
     - Vt
     - Cells after synthesis
     - clk_src WNS / TNS (ps)
     - clk_core WNS (ps)
     - Placed utilization
   * - before
     - 16
     - stock
     - LVT, RVT
     - 8,994
     - -188.9 / -2,880
     - 101.7
     - 72.5%
   * - delay script
     - 16
     - balanced
     - LVT, RVT
     - 11,632
     - 47.7 / 0
     - 83.8
     - 69%
   * - delay script, SLVT
     - 16
     - balanced
     - LVT, RVT, SLVT
     - 11,631
     - 154.5 / 0
     - 136.7
     - 69%
   * - current RTL
     - 24
     - balanced
     - LVT, RVT, SLVT
     - 17,217
     - 137.3 / 0
     - 84.0
     - 69%

The current run has 11.4% SLVT cells after placement, against the limit of
35%. The worst clk_src path is now from ``u_byte_packer.read_slot`` to the
FIFO's ``write_select``, and the worst clk_core path starts at ``fifo_pop``
(510 ps outside). Hold at the fast corner is 40 ps before the clock tree.
The balanced script costs about 14% of synthesized area at depth 16.

The floorplan check passed on the placed database (71.98 x 72.09 um at depth
24, 61.9% at synthesis). It was seen to fail once on a copy of the database
with ``clk_src`` moved to the south edge:

.. code-block:: text

   FAIL pin clk_src on the south edge, planned north
   FLOORPLAN CHECK FAIL (1 failures)

Not checked
-----------

Placement timing is functional mode only. The scan modes and the chains,
which are not stitched yet, were not timed, and no path was timed with
propagated clocks at this stage.
