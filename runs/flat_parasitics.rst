Flat parasitics
===============

The flat clock and timing checks link the top's final netlist with four
copies of the partition's netlist and read the sign-off SPEF of each level,
the partition's once for every copy under its instance path. The runs below
use the sign-off outputs of top_views3 and source_rebuild.

Cause
-----

Each ``read_spef -corner`` started a new set of parasitics for that corner
and pointed the corner at it, so every file replaced the one read before it.
Only the last copy read (``u_source3``) kept its wires. After the script,
the annotation report of the slow corner read:

.. code-block:: text

   Found 79859 unannotated drivers.
   Found 214 partially unannotated drivers.

A top net such as ``scan_in_core_2_buffered`` had 0 fF of wire where the
top's SPEF gives 18.11 fF. The same fault shows in the earlier figures:
``clk_src3`` was the only source clock with a longer insertion than the
others (264.4 ps against 211.5 ps), and the worst functional setup path lay
inside ``u_source3`` at 14.9 ps, which is exactly the partition's own
sign-off slack. Every flat figure taken before this fix was computed without
wire parasitics and is void.

``read_spef -name`` adds every file to one named set, but on its own it binds
that set to no corner, so the design was then timed with no parasitics at
all.

Fix
---

The libraries of both kits are read once. The five files of a corner (the
top first, then the partition under ``u_source0`` to ``u_source3``) are read
into one set named after the corner, and each corner is made a scene with
``define_scene``, given its kit's libraries by name and that set by
``-spef``. The top is read first because a top-level read replaces whole
nets. The port nets of each partition are then joined to the top's nets at
the instance pins, so a net that crosses the boundary is one RC network from
its driver to its loads. The constraints are read after the scenes are
defined. Reading all files a second time after the constraints left the
worst slacks of both corners and the slacks of the output ports unchanged to
0.01 ps, so they are read once.

The script now fails after reading the parasitics when any driver with a
load is unannotated or reaches only some of its loads, at either corner. The
drivers without a load are the clkload cells, which only load the clock tree
and have no output net, and three placement buffers whose nets have no load:

.. code-block:: text

   slow parasitics: 0 unannotated and 0 partially annotated drivers, 2386 drivers without a load
   fast parasitics: 0 unannotated and 0 partially annotated drivers, 2386 drivers without a load

The flat timing and clock tree checks write the bused partition netlist and
SPEF into the same report folder, so each file is now written under a
temporary name and renamed, and the two checks can run at the same time.

Bad input
---------

``tests/checks/missing_parasitics.py`` writes a copy of a partition sign-off
output whose SPEF leaves out the nets that reach a port (214) and one internal
net in twenty (932). With it, the flat timing check stops before timing:

.. code-block:: text

   slow parasitics: 3728 unannotated and 854 partially annotated drivers, 2386 drivers without a load
     u_source0/clkbuf_0_source_clock_regs/Y
     ...
     clk_src0
     clk_scan_buffer_u_source0/Y
   ERROR slow parasitics leave 3728 drivers unannotated and 854 partially annotated

It exits with status 2 after 51 s.

Results
-------

Slack is in ps, at SS for setup and at SS and FF for hold, with 5% OCV. The
void column is the same scripts and databases before the fix. Each run took
between 155 s (scan shift) and 374 s (scan capture) with 4 threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Void WNS (TNS)
     - Annotated WNS (TNS)
   * - func setup, slow
     - 14.9 (0)
     - -64.7 (-64.7)
   * - func hold, slow
     - -38.8 (-83.5)
     - 11.9 (0)
   * - func hold, fast
     - -23.2 (-254.8)
     - 4.5 (0)
   * - scan_shift setup, slow
     - 2222.6 (0)
     - 2218.3 (0)
   * - scan_shift hold, slow
     - 15.5 (0)
     - 16.7 (0)
   * - scan_shift hold, fast
     - -12.5 (-67.1)
     - 2.6 (0)
   * - scan_capture setup, slow
     - 2178.5 (0)
     - 2186.3 (0)
   * - scan_capture hold, slow
     - -20.2 (-84.3)
     - 16.7 (0)
   * - scan_capture hold, fast
     - -20.9 (-606.3)
     - -1.5 (-5.1)

.. list-table::
   :header-rows: 1

   * - Clock
     - Void insertion / skew (ps)
     - Annotated insertion / skew (ps)
     - Target (ps)
   * - clk_src0 to clk_src2
     - 211.5 / 31.6
     - 277.0 / 51.3
     - 350 / 80
   * - clk_src3
     - 264.4 / 51.3
     - 276.7 / 51.3
     - 350 / 80
   * - clk_core
     - 255.6 / 52.2
     - 358.1 / 49.8
     - 595 / 100

The functional hold misses were the scan inputs of the top, whose wire was
missing. With its 18.11 fF, ``scan_in_core[2]`` to
``u_history.g_bank[0].held[37]_reg`` now holds by 11.9 ps at SS. The one
functional setup miss is a new one:

.. code-block:: text

   Startpoint: u_source0/u_async_fifo.u_write_code_sync.q[5]_reg
   Endpoint: scan_out_core[4] (output port clocked by clk_core)
     19.21  131.65   89.30  564.80 ^ u_source0/scan_out_core_BUFx2_ASAP7_75t_L_Y/Y
     26.46  150.81  128.06  692.86 ^ place3489/Y (BUFx3_ASAP7_75t_R)
                            -400.00  848.67   output external delay
                                     -64.73   slack (VIOLATED)

The end of the core scan chain of ``u_source0`` runs through four of the
top's buffers to its port, and the top's constraints give it a 400 ps
output delay on clk_core in functional mode. Whether that port should be
timed in functional mode was not settled here. The worst scan shift hold at
FF is now ``trace0_data[78]`` into ``u_source0/u_record_decoder.record[78]_reg``
at 2.6 ps.

In scan capture at FF, five removal checks of the raw source resets on the
reset synchronizers still fail by up to 1.5 ps, which is less than the
8 ps of hold uncertainty in each:

.. code-block:: text

   Startpoint: rst_src0_n (input port clocked by clk_scan)
   Endpoint: u_source0/u_source_reset_sync.stage1_reg
             (removal check against rising-edge clock clk_scan)
     2    1.82    8.77   12.81  290.05 ^ u_source0/hold1946/Y (BUFx2_ASAP7_75t_R)
                           266.00  266.00   clock network delay (propagated)
                                    -1.54   slack (VIOLATED)

These misses were not repaired here.

Not checked
-----------

The SS and FF SPEFs of both levels are one extraction, because ASAP7 has one
set of RC rules, so the fast corner differs from the slow one only by its
libraries. Coupling capacitance is grounded, and no noise or crosstalk delay
is computed. The four copies share one SPEF, as they share one layout. The
typical corner was not run, and the checks were not run on a fresh sign-off
of both levels.
