Early sign-off of the top
=========================

The top's constraints were judged by ``signoff run --early`` on the placed
databases of top_place1 to top_place4, in all three modes, with the
partition's placeholder views given to the ``tce_source`` macro entry
(``-D partition_views=build/tce_top/placeholder``). The crossings check was
run alone on the placed netlist of top_place3.

First run
---------

The first early run failed the sdc and constrained checks::

    fail input_delay/func: 1 inputs have no set_input_delay: clk_scan
    fail clock/func: 4 register clock pins have no clock: u_source0/clk_scan, ...
    fail input_delay/scan_shift: 521 inputs have no set_input_delay: axis_tready, clk_src0, ...
    fail output_delay/scan_shift: 95 outputs have no set_output_delay: axis_tdata[0], ...
    fail driver/func: axis_tready, clk_core, clk_scan and 545 more: driven by BUFx4_ASAP7_75t_L,
         and no [[timing.port]] gives its driver
    fail load/func: axis_tdata[0], ... no [[timing.port]] gives load_ff (the SDC has 3)
    fail input_delay/func: scan_in_core[4], ... no [[timing.port]] gives input_ns

The constraints timed the functional ports only in func mode and left the
scan clock free in func mode and the functional clocks free in the scan
modes. The configuration gave no driver or load for any port, and no budget
for the scan ports, which the specification leaves to the tester.

Fixes:

* ``clk_scan`` is held at 0 in func mode, and ``clk_src0`` to ``clk_src3``
  and ``clk_core`` are held at 0 in the scan modes, where the root muxes
  deselect them.
* In the scan modes the trace and AXI ports are timed as tester data on
  ``clk_scan`` with 1,000 ps outside.
* The configuration gives every port the SDC's driver (``BUFx4_ASAP7_75t_L``)
  and load (3 fF), the scan ports 400 ps in func mode, and every port
  1,000 ps in the scan modes.

Crossings
---------

The crossings check first failed on the resets::

    fail reset/rst_core_n: in mode scan_capture, rst_core_n reaches
         g_queue[0].u_queue.g_entry[0].u_gate.ENA, which is no flip-flop, ...
    fail reset/rst_src0_n: rst_src0_n reaches u_source0.rst_src_n, which is no flip-flop, ...

In test mode the reset synchronizers are bypassed and the resets are tester
data on ``clk_scan``, so the reset entries now hold in func mode only. The
raw resets that go straight to the partitions are listed under the scheme
``other``, because their synchronizers are inside the partitions and are
checked at the partition's level.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - lock
     - placement (taps)
     - sdc
     - constrained
     - exceptions
     - crossings
   * - first
     - top_place1
     - pass
     - pass
     - 22 of 34
     - 20 of 26
     - pass
     - not run
   * - after the fixes
     - top_place3, top_place4
     - pass
     - pass
     - 34 of 34
     - 26 of 26
     - 3 of 3
     - 6 of 6

The early run counts 30,976 timed endpoints and 11 exceptions, and the
longest set_max_delay is 0.6 ns. A note remains that ``rst_src0_n`` to
``rst_src3_n`` are timed by set_max_delay alone, because their only loads are
partition pins.

Not checked
-----------

The configuration as it stands has no ``tce_source`` macro entry, because the
design file does not list ``tce_source`` among its macros, and the design check
fails with that entry present. The early run of that configuration stops
with::

    error run: the layout holds macros with no [[macro]] entry: tce_source

The results above come from the same configuration with the entry added.
Paths into the partitions are timed by the placeholder views, and the scan
modes use the partition's func-mode view, so partition pins that only the
scan clock drives are not judged.
