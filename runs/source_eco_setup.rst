Partition ECO on the release database
=====================================

The partition's ECO stage resizes cells on the routed database
(``route.odb``), legalizes them in place, routes the nets at every touched
cell again and writes ``eco.odb``, from which finish and GDS follow. In every
build before this run the stage found nothing to change, so its routing had
never been seen on a real change. Run source_eco_setup gave it one. It started from a
clone of commit fe35686 whose build folder held a copy of the partition
database of run release_1_0. The stage stamps of that copy matched, so make
reran only what follows the ECO.

Change list
-----------

The worst functional setup path of the partition at SS is the ``fifo_pop``
input (510 ps input delay) to the enable of the FIFO head clock gate, at
+59.7 ps in the sign-off of release_1_0. The next paths run from the same
input to the read counters and read selects, and from the byte packer into
the FIFO entries. The change upsizes the slowest stage of each of the 12
worst paths to the next drive strength of the same function and threshold
flavor, for more setup margin on the FIFO read side, which the top drives.

``flow/eco_setup_changes.tcl`` found the list. It reads ``route.odb`` with
the SS and FF extraction of the release sign-off, walks the worst setup path
to each endpoint at SS in the functional mode, and writes
``build/tce_source/eco_changes.tcl`` in the format that ``flow/eco.tcl``
reads. Flops, latches, clock gates and hold buffers keep their size, and a
cell whose output has less than 20 ps of hold slack at FF is passed over.

.. code-block:: text

   ECO_SIGNOFF=<release build>/signoff/tce_source ECO_COUNT=12 ECO_HOLD_GUARD_PS=20 \
     openroad -no_init -no_splash -threads 8 -exit flow/eco_setup_changes.tcl

.. list-table::
   :header-rows: 1

   * - Cell
     - From
     - To
     - Stage (ps)
     - Path slack (ps)
   * - ``place792``
     - BUFx5_ASAP7_75t_L
     - BUFx6f_ASAP7_75t_L
     - 66.1
     - 59.3
   * - ``input890``
     - BUFx2_ASAP7_75t_L
     - BUFx3_ASAP7_75t_L
     - 29.8
     - 71.7
   * - ``u_async_fifo.read_count[1]_reg_D_AND3x1_ASAP7_75t_R_Y_B_OR3x1_ASAP7_75t_R_Y``
     - OR3x1_ASAP7_75t_R
     - OR3x2_ASAP7_75t_R
     - 65.2
     - 77.4
   * - ``place794``
     - BUFx5_ASAP7_75t_L
     - BUFx6f_ASAP7_75t_L
     - 51.3
     - 78.5
   * - ``input879``
     - BUFx2_ASAP7_75t_L
     - BUFx3_ASAP7_75t_L
     - 30.0
     - 78.7
   * - ``u_async_fifo.read_select[15]_reg_scan_mux``
     - AO22x1_ASAP7_75t_L
     - AO22x2_ASAP7_75t_L
     - 28.1
     - 81.7
   * - ``place775``
     - BUFx2_ASAP7_75t_L
     - BUFx3_ASAP7_75t_L
     - 100.6
     - 83.3
   * - ``u_byte_packer.write_data_INVx1_ASAP7_75t_SL_Y_18``
     - INVx1_ASAP7_75t_SL
     - INVx2_ASAP7_75t_SL
     - 82.5
     - 83.4
   * - ``u_async_fifo.read_select[1]_reg_scan_mux``
     - AO22x1_ASAP7_75t_L
     - AO22x2_ASAP7_75t_L
     - 28.4
     - 83.7
   * - ``u_async_fifo.read_select[5]_reg_scan_mux``
     - AO22x1_ASAP7_75t_L
     - AO22x2_ASAP7_75t_L
     - 28.1
     - 83.8
   * - ``place776``
     - BUFx3_ASAP7_75t_L
     - BUFx4_ASAP7_75t_L
     - 75.2
     - 84.0
   * - ``u_byte_packer.write_data_INVx1_ASAP7_75t_SL_Y_11``
     - INVx1_ASAP7_75t_SL
     - INVx2_ASAP7_75t_SL
     - 81.4
     - 84.0

On the same extraction, without OCV, the script estimated setup at SS from
+59.3 to +75.8 ps, with hold at FF unchanged (+9.0 ps). The same estimate in
the scan modes left hold at FF unchanged (+9.9 ps in scan shift, +4.3 ps in
scan capture), and the resized outputs kept at least 26.7 ps of hold slack
in every mode.

In make, the ECO recipe runs ``flow/eco_find.tcl`` first, which would have
replaced the list with an empty one, since no pin is over a limit. The list
was therefore written by the script above, and ``flow/eco.tcl`` was run
alone with the environment that make exports for the recipe.

Incremental route
-----------------

The stage applied the 12 resizes, and detailed placement moved 7
neighbouring cells by at most 0.5 um (1.1 um in all)::

   eco: 19 cells resized or moved
   eco: 48 nets to route again

The detailed router then worked over the whole block, not only the 48 nets,
and did not converge. It stopped in its third iteration on a pin far from
every change, a scan-enable input whose net the ECO had not touched::

   [INFO DRT-0199]   Number of violations = 470.    (iteration 0, 9 min)
   [INFO DRT-0199]   Number of violations = 230.    (iteration 1, 8 min)
   [ERROR DRT-1231] Pin u_packet_formatter.second_context\[21\]_reg/SE does not have access point
   Error: eco.tcl, 73 DRT-1231
   elapsed 1316.87 s

The violations grew evenly with the router's progress over the die (141 at
30%, 264 at 60%, 431 at 100% of iteration 0) instead of at the changed
cells, and after iteration 1 they were 35 M1 and 185 M2 metal-spacing
markers. The unchanged ``route.odb``, read back and routed for one
iteration with the same layer settings, gave nearly the same counts, although
the route stage had ended with no violation::

   [INFO DRT-0199]   Number of violations = 221.
   Viol/Layer          M1     M2
   Metal Spacing       35    186

The cause is therefore the reload and not the change. The router does not
accept the routing that it wrote, so it reworks every window of the block,
and in one of them the SE pin of that flop had no access point inside the
window. The reload check was stopped after its first
iteration to free the machine, so it wrote no marker file, and the shapes
behind the 221 markers were not located.

Full re-route
-------------

As a trial, a copy of ``flow/eco.tcl`` that differs only in removing the
wires of every signal net, not only of those at touched cells, was run on
the same change at 10 threads (the committed script was unchanged then). Detailed
routing converged as in the route stage::

   eco: 18957 nets to route again
   [INFO DRT-0199]   Number of violations = 8975.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 1156.   (iteration 2)
   [INFO DRT-0199]   Number of violations = 10.     (iteration 4)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 6)
   elapsed 3152.69 s

The result was written as ``eco.odb``. ``make LEVEL=tce_source THREADS=8
gds`` then reran finish and GDS only (``gds: build/tce_source/final.gds, 181
cells``), since the ECO stamp was unchanged and ``eco.odb`` was newer than
it.

Sign-off
--------

``signoff run signoff/tce_source.toml -j 8 --out <scratch>/signoff``
passed every check that judges the design, routing, DRC and LVS among them,
and failed one that compares figures with ``runs/signoff.csv``::

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.075677, recorded as 0.023617 (within 0.0188)
   SIGNOFF FAIL tce_source (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The clone at fe35686 holds the figures recorded before the release
(+23.6 ps of setup). Against the figure recorded by release_1_0 (+59.7 ps)
the new +75.7 ps is within the check's 18.8 ps, but that comparison was
worked out by hand and not run. The figures were not recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - source_eco_setup
   * - setup, func SS (ps)
     - +59.7
     - +75.7
   * - setup, func FF (ps)
     - +218.6
     - +218.3
   * - setup, scan shift and scan capture, SS (ps)
     - +2,186.2
     - +2,186.1
   * - setup, scan shift and scan capture, FF (ps)
     - +2,259.4
     - +2,259.2
   * - hold, func SS and FF (ps)
     - +30.9, +9.0
     - +30.8, +9.0
   * - hold, scan shift SS and FF (ps)
     - +30.9, +7.3
     - +30.8, +6.9
   * - hold, scan capture SS and FF (ps)
     - +30.9, +4.3
     - +30.8, +5.1
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - wire length, vias
     - 121,550 um, 225,063
     - 121,503 um, 224,747
   * - cell area, cells
     - 3,303.7 um2, 19,312
     - 3,303.9 um2, 19,312
   * - IR drop, power
     - 0.36%, 4.567 mW
     - 0.36%, 4.566 mW

Setup at SS in the functional mode rose by 16.0 ps, close to the estimate.
The hold figures moved by up to 0.8 ps in both directions. The estimate
showed no hold change from the resizes, so this is put down to the new
wiring of every net.

Cause
-----

The reload check was then run to its end with a marker file. Its second
iteration again ended at 221 markers, all metal spacing on M1 (35) and M2
(186), and left the wire length unchanged (121,550 um). 214 of the 221
markers name a clock net, most of them a root net of a gated branch
(``clknet_0_u_byte_packer.g_slot[19].slot_clock``) or of the core tree, and
160 name ``VDD`` or ``VSS`` as the other shape::

   violation type: Metal Spacing
   	srcs: net:clknet_0_u_byte_packer.g_slot\[23\].slot_clock net:VDD
   	bbox = (17.4550, 40.7790) - (18.2390, 40.8060) on Layer M2

These are the 133 nets that carry the tree's double-spacing rule. On the
database read back, the router holds their wiring to that rule and finds it
too close to the rails, although the route stage ended with no marker. The
markers spread the rework over the whole block, and the rework ended on the
pin access error.

Committed fix
-------------

``flow/eco.tcl`` routes again only the nets at touched cells, as before, and
takes the rule off the 133 nets while the detailed router runs, then puts it
back. A first trial in a copy of the script, with the rule taken off before
global routing, converged in 480 s. The committed script itself was then run
on the same change, with make's environment, in place of the full re-route::

   eco: 19 cells resized or moved
   eco: 48 nets to route again
   eco: non-default rule off 133 nets while routing
   [INFO DRT-0199]   Number of violations = 224.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   elapsed 453.87 s

All 755 clock nets of ``eco.odb``, the 133 with the rule among them, have
the same number of wire entries as in ``route.odb``, and the 133 carry the
rule again. ``make LEVEL=tce_source THREADS=8 gds`` reran finish and GDS.
The whole sign-off of the result, with ``runs/signoff.csv`` of the release
in the clone so that the record check compares with the figures of
release_1_0, passed (500 s)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tce_source: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0
     - full re-route
     - committed ECO stage
   * - setup, func SS (ps)
     - +59.7
     - +75.7
     - +76.5
   * - hold, func FF (ps)
     - +9.0
     - +9.0
     - +9.0
   * - hold, scan shift FF (ps)
     - +7.3
     - +6.9
     - +7.4
   * - hold, scan capture FF (ps)
     - +4.3
     - +5.1
     - +4.5
   * - wire length (um)
     - 121,550
     - 121,503
     - 121,538
   * - detailed route (s)
     - 3,260 (route stage)
     - 3,153
     - 454
   * - sign-off
     - PASS
     - FAIL on record only
     - PASS

Not checked
-----------

The change list was written by ``flow/eco_setup_changes.tcl`` and applied
by running ``flow/eco.tcl`` alone, because make's ECO recipe takes its list
from ``flow/eco_find.tcl``, which finds nothing on this database. The ECO'd
partition is not part of any release: the top was not rebuilt on it, and the
flat checks, the own scripts and the hand-off were not run on it. The top's
ECO stage keeps its own routing, which converged on its changes.
