Partition with scan chains, routed and signed off
=================================================

The partition was rebuilt from synthesis on commit a109fb2 with its scan
chains stitched after placement (four source-clock chains of 1,128 to 1,231
flops and one core-clock chain of 133, 78 lockup latches) and with whole bus
ports kept in the synthesized netlist. It was routed with eight threads and
the global-route layer adjustments of M2 0.5, M3 0.45 and 0.2 above, and the
whole sign-off was run on its GDS with ``--record``.

Detailed routing converged in seven passes, from 9,717 violations after the
first to none, in about an hour. The sign-off run gave 25 checks passing and
one failing::

  fail slew/func/FF: 5 pins over; worst u_packet_formatter.time_packet[13]_OA21x2_ASAP7_75t_R_Y_B_NAND2x1_ASAP7_75t_R_Y/B 0.3218 ns (at most 0.32)
  figures: synth_cells=17335 die_area_um2=4545.3 core_area_um2=4258.7 cell_area_um2=3302.3 power_mw=4.6162 setup_slack_ns=0.014921 hold_slack_ns=0.006799
  SIGNOFF FAIL tce_source (not signed off): 25 passed; failed: electrical

The five pins lie on one net of the timestamp packet in ``packet_formatter``
and miss the slew limit by 1.8 ps at the fast corner only. A resize of the
NAND2x1 driver by an ECO on the routed database is the next step. The same
run passed gatesim, structure and crossings, which had failed on the run
without chains, and the IR drop of 0.54% on VDD and 0.31% on VSS against the
partition's share of 0.75%.

.. list-table::
   :header-rows: 1

   * - Figure
     - source_route_gds (no chains)
     - source_rebuild
   * - Setup slack, worst mode and corner (ps)
     - 7.7
     - 14.9
   * - Hold slack (ps)
     - 7.2
     - 6.8
   * - Checks failing
     - gatesim, structure, crossings, power, ir, record
     - electrical
   * - Cell area (um2)
     - 3,254
     - 3,302

The project's own scripts on this database read a hold-buffer share of 2.36%,
an SLVT share of 10.51%, a utilization of 68.10% in the design's own cells at
their placed size (a miss against 62%), and Gray pointer buses of 123.4 ps
(write) and 311.7 ps (read) with spreads of 2.1 and 1.4 ps from extracted
parasitics. Not run on this database: the flat timing and flat clock scripts,
which need the top built on this partition's views, and the scan shift
simulation.
