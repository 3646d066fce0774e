Spare cell insertion
====================

Run spares_insertion is the first run of the spare stage of release 1.2
(``flow/spares.tcl``) on the routed databases of release 1.1 at both levels.
It is a trial, not the release run. The databases of releases 1.0 and 1.1
came from one ``make signoff THREADS=8`` in an empty build folder at commit
2c13202, with the working tree of the following commits (the spare stage, the
patched bench, the own checks), which gave ``SIGNOFF PASS`` for tce_source,
tce_source_eco, tce_top and tce_top_eco with each top's sign-off started after
its partition's had passed. Their recorded figures in ``runs/signoff.csv``
were unchanged. The spare stage was then run by ``make spares-partition`` and
``make spares-top-gds`` on 6 to 8 threads.

Method
------

The stage reads the routed and filled database of release 1.1, removes the
fill and cuts the level's standard-cell area into tiles. Each tile that holds
enough logic gets a group of 17 cells at the centre of its logic cells. The
new cells start there, and the detailed placer finds them legal sites with
every release cell locked. The group's ``TIELOx1`` drives every spare input,
the outputs and the ``TIEHIx1`` stay open, and the spare flop's clock, scan
enable, scan input and data are tied low as well. The 11 tie nets are routed
by the incremental global router and the detailed router, with the clock
roots' non-default rule taken off as in the ECO stages. The fill is placed
again and the supplies are connected. The gates are then marked
do-not-touch.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_source``
     - ``tce_top``
   * - groups, cells (spares and ties)
     - 11, 187 (165 and 22)
     - 11, 187 (165 and 22)
   * - spare area
     - 21.65 um2
     - 21.65 um2
   * - design's own cells, as routed
     - 19,319
     - 20,204
   * - spares as a share of the level's cells
     - 0.97%
     - 0.93%
   * - reach, farthest logic cell to its nearest group
     - 23.9 um (limit 30 um)
     - 65.9 um (limit 70 um), the east-edge port buffer ``input9``
   * - flop domains
     - 9 ``clk_src``, 2 ``clk_core``
     - 11 ``clk_core``
   * - largest placement move of a spare
     - 4.6 um
     - not read
   * - route violations, first and last pass
     - 154, 0
     - 136, 0
   * - wire length, release 1.1 and with spares
     - 121,595 and 121,727 um
     - 231,428 and 231,540 um
   * - LEF abstract of the partition
     - as in release 1.1
     - not applicable

The tool's own lines for the partition:

.. code-block:: text

   spares: clk_core strip 3.94 to 68.04 um in x, 1.08 to 9.18 um in y
   spares: 11 groups, 187 cells, 21.65 um2
   spares: every one of 19195 logic cells has a group within 23.9 um
   [INFO DPL-0001] Placed 18678 filler instances.
   [INFO DRT-0199]   Number of violations = 0.
   views: LEF as in release 1.1

The whole sign-off of the partition with spares gives:

.. code-block:: text

   SIGNOFF PASS tce_source_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The top with spares, and the partition views and layout with spares, gives:

.. code-block:: text

   SIGNOFF PASS tce_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen figures are 176 cells added, 0 removed, resized or moved, and 92
nets rerouted (bound 200), with ports, pins, pin order, outline, placement
and the clock tree unchanged. Against the top of release 1.1 (same build),
setup reads +3.9 ps where it read +5.0 ps, hold +3.15 ps where it read
+3.16 ps, power 91.119 mW where it read 91.116 mW (leakage 1.5702 against
1.5700 mW), IR drop 1.41% in both, and wire length 231,541 um against
231,429 um. The worst setup path is the same in both: ``u_history.compare_word[43]_reg`` to
``u_lanes.distance[27]_reg`` (func, SS), with the same cells and the same
capture clock. Its arrival is 1.2 ps later with the spares. Two nets of the
path carry the change, though neither was rerouted: the flop's ``QN`` net
reads 5.692 fF where it read 5.662 fF, and the output of the ``NOR3x1`` at
``u_lanes.live[3]``'s input cone 5.798 fF where it read 5.689 fF. Group 4's tie
net ``spare_g04_lo`` now runs on M2 one track (36 nm) beside both, and the
rerouted neighbour ``u_history.compare_distance[32]_reg_QN`` runs 36 nm
from the first on M3 and 48 nm from the second on M4
(``flow/route_changes.py``, ``make spares-route-changes``), so the extra
load is coupling to wires that the stage added or moved beside the path.

The partition's first try passed every item but two. The
frozen item's clock tree counted each of the 11 spare flops as an added
register, although their clocks are tied and on no clock net, so the flops
are now listed under ``except`` with that reason. Sign-off counts 176 added
cells where 187 were placed. A comparison of the netlists that sign-off
wrote for its frozen check (start and final) finds all 187 new instances at the top:
22 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1`` and 11 of every other type,
the ties included. The 11 cells left out are therefore one a group. The spare flops are listed under ``except``,
but release 1.1's ECO flop was under ``except`` too and was counted among its
7 added cells, so ``except`` alone does not explain the count. The
``TIEHIx1`` cells are the only spares with no pin connected (written as
``spare_gNN_tie_hi ();``), and they are 11. That is the likely cause; how
sign-off counts added cells was not examined further, so the goal on
``cells_added`` is still bounded by both counts. The other
frozen figures were 0 cells removed, resized or moved, and 65 nets rerouted
against the bound of 200. The partition's figures that move from release 1.1
are the wire length (+132 um, the tie nets and the neighbours moved aside)
the slack (setup +59.8 ps and hold +4.47 ps, where release 1.1 read +59.7
and +4.33 ps, since the router moved some neighbouring wires) and the
leakage (0.05141 mW, +0.4% on release 1.1's 0.05121 mW). Total power reads
4.570 mW in both and the IR drop 0.36% in both.

The own checks that read the databases alone were run on the release 1.2
databases, and count the spares apart:

.. code-block:: text

   FIGURE hold_buffer_share_tce_top 1.98 (1.97 with the spares)
   FIGURE slvt_share_tce_source 10.54 (10.44 with the spares)
   FIGURE slvt_share_tce_top 0.00
   FIGURE partition_utilization_placed 61.91 (placed database, no spare)
   FIGURE partition_utilization_routed 68.31
   FIGURE partition_utilization_routed_with_spares 68.76

The scan shift simulation (``make check-scan-shift`` on the release 1.2
netlists) shifted every chain as in release 1.1 and kept the spare flops out
of them, each with its clock, scan enable and inputs on its group's tie net:

.. code-block:: text

   tce_source: 11 spare flops outside the chains
   PASS scan_shift_chains_tce_source 5 of 5 chains shift, 4824 flops, longest 1199, 0 errors, 36 s
   tce_top: 11 spare flops outside the chains
   PASS scan_shift_chains_tce_top 24 of 24 chains shift, 23833 flops, longest 1199, 0 errors, 194 s

The first try of the stage stopped at its supply check, with 352 supply pins
of the spares off their nets: ``global_connect`` skips a cell marked
do-not-touch, and the mark was set before it. The mark now comes last.

The top's first placement with a reach of 60 um stopped at the bound, since
the east-edge scan input buffer lies 65.9 um from the nearest group. The
port buffers at the die edges stand alone, so the reach of the top is 70 um.

Not run, and weak points
------------------------

- In this trial the flat timing, flat clock and Gray pointer checks, the
  four-state simulation, the hand-off and the release bars were not run on
  the release 1.2 hierarchy. Run release_1_2 ran them all from one commit:
  each passes, and the ``clk_scan`` offset at ``u_source3`` reads +19.7 ps.
  The hand-off check first read the spare flops' tied clock pins as
  unclocked registers; run release_1_2 says how that was mended.
- The count of added cells that sign-off gives (176) differs from the 187
  placed. The 11 unconnected ``TIEHIx1`` cells are the likely difference;
  that is inferred from the counts, not traced inside sign-off.
- The detailed router moved wires of clock nets that run through the
  spares' rows: 6 clock nets in the partition (M1 to M6) and 3 leaf nets of
  ``core_clock_regs`` at the top (M1 to M4), among the 54 and 82 changed
  nets that a text comparison of the DEFs finds (with 11 new tie nets at
  each level; sign-off counts 65 and 92 nets rerouted). The clock cells,
  places and sinks are unchanged (frozen item ``clock_tree``), and timing is
  met in every mode and corner, but those wires are not as released.
- The specification's estimate of about 1% more leakage from the spares
  read +0.4% in the partition and +0.013% at the top (1.5700 to 1.5702 mW),
  0.2 uW of spares at each level (sign-off's power at its default corner).
