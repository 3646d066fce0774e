Top on the frozen outline, with the core chain ports moved
==========================================================

The build folder of run top_outline was lost when the machine stopped, and
the top was built again from synthesis (``make LEVEL=tce_top THREADS=8
top-gds``) on the views of the partition rebuilt in run source_outline. One
input changed: the pin table of the specification now puts the core chain
ports of partitions 0 and 1 (``scan_in_core[5:4]``, ``scan_out_core[5:4]``) on
the west edge, beside their partitions. Before, bit 4, the core chain of
``u_source0`` at the west end, left on the east edge, and the flat timing check
failed functional setup on ``scan_out_core[4]`` by 64.7 ps through four of the
top's buffers and a wire across the die (run flat_parasitics).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Hold buffers
   * - clock tree, top_outline
     - -7.2
     - -7.2
     - 7.9
     - not routed
     - 722
   * - clock tree, top_signoff
     - 1.0
     - 0.0
     - 6.6
     - not routed
     - 842
   * - global route after repair, top_outline
     - -6.1
     - -20.5
     - 9.9
     - 0
     - 813
   * - global route after repair, top_signoff
     - 12.3
     - 0.0
     - 10.0
     - 0
     - 883

The stitching by location gave the top's four chains 1,135, 1,174, 1,094
and 1,134 flops. At the slow corner the core tree reaches the partitions'
``clk_core`` pins at 224.6 ps and the top's flops at 373.2 ps (estimated
parasitics), and ``clk_scan`` reaches the partition pins at 189.4 ps through
one delay cell. Global routing used 9.42% of the resource on M2 to M7 with no
overflow, and detailed routing ended with no violation in 558 s.

The timing ECO stage found nothing to do in its own extraction:

.. code-block:: text

   eco: func before, setup 14.7 ps, hold 5.2 ps
   eco: scan_shift before, setup 3440.9 ps, hold 8.3 ps
   eco: scan_capture before, setup 2918.6 ps, hold 5.2 ps

First sign-off
--------------

``signoff run signoff/tce_top.toml -j 10 --record`` on the database without
changes failed two checks:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst place3229/A 0.3368 ns (at most 0.32), u_merge.grant_word[36]_AO21x1_ASAP7_75t_L_Y_B_AO222x2_ASAP7_75t_L_Y/C2 0.3299 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row tce_top:record: remove the row

Every other check passed, slack among them: setup +14.7 ps (func, SS), hold
+5.2 ps (FF), IR drop 1.58% on VDD and 1.16% on VSS against 2.25%, DRC and
LVS clean, mutants 28 of 30 and 19 of 20 in control logic, coverage 100% of
lines and 99.7% of branches, 91.04 mW. The pending row was stale because
the run itself wrote the top's figures to ``runs/signoff.csv``.

The four pins are the far ends of long data nets in the merge and candidate
logic, which the repair after global routing had left within its 10% slew
margin on estimated wires.

Electrical ECO
--------------

The ECO stage gained a first session, ``flow/top/eco_electrical.tcl``, which
extracts the filled database and gives the driver of every pin over 97% of
the slew or load limit the next drive strength of its function and flavor,
for up to four rounds. Its extraction read place3229/A at 336.77 ps where
sign-off read 336.8 ps, so the margin need not be larger. With 90% the
longest wire kept 303.9 ps at the far pin behind a BUFx12 after four rounds,
and the session stopped, since a stronger driver no longer shortens that
wire's own slew. With 97%:

.. code-block:: text

   eco: electrical round 1, 8 pins over 97% of a limit
   eco: electrical round 2, 3 pins over 97% of a limit
   eco: electrical round 3, 1 pins over 97% of a limit
   eco: electrical round 4, 0 pins over 97% of a limit
   eco: 3 cells resized

The timing sessions that follow apply the resizes before looking for swaps,
and the last session legalizes the resized cells and routes the nets at
every cell that was resized or moved again.

The stage resized ``u_candidates.access_word_INVx1_ASAP7_75t_R_Y_3`` to
INVx8, ``place2564`` to BUFx8 and
``u_candidates.earlier_row[44]_INVx1_ASAP7_75t_R_Y`` to INVx2, found no swap
in any mode, and routed the 9 nets at the resized and moved cells again;
detailed routing ended with no violation.

Sign-off after the ECO
----------------------

``signoff run signoff/tce_top.toml -j 12 --record`` on the ECO's database
(``swapped.odb``) gave ``SIGNOFF PASS tce_top: 29 passed``, with the record
row removed from ``signoff/pending``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 126 s
   PASS  slack        63 of 63 items passed, 127 s
   setup/func/SS: 0.014225 ns (at least 0), u_candidates.plan_id[0]_reg/QN to u_candidates.bank_address[13]_reg/D
   output_setup/func/SS: 0.104 ns (at least 0), u_source1/scan_out_core to scan_out_core[5]
   drop/VDD: 1.577 % (at most 2.25), 11 mV at delaybuf_9_clk_core (192.186, 45.63)
   drop/VSS: 1.1586 % (at most 2.25), 8.11 mV at u_buckets.g_way[1].u_ram.u_ram (158.612, 64.512)
   SIGNOFF PASS tce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff
   * - setup slack, worst over modes, SS
     - +14.2 ps
   * - hold slack, worst over modes and corners (FF)
     - +6.5 ps
   * - core clock skew, latency at SS
     - 45.4 ps, 394.0 ps
   * - port skew
     - 17.0 ps
   * - IR drop, VDD and VSS
     - 1.58%, 1.16% (limit 2.25%)
   * - power, workload activity, TT
     - 91.04 mW, of which 80.82 mW in the RAMs (typical-only views: estimate)
   * - cell area, placed cells
     - 3,214.1 um2, 20,217
   * - synthesized cells
     - 17,074
   * - wire length
     - 233,046 um
   * - mutants, control mutants
     - 93.3%, 95.0%
   * - line and branch coverage
     - 100%, 99.7%
   * - DRC and router violations
     - 0, 0

The recorded figures are in ``runs/signoff.csv``. The paths into the RAMs
rest on their typical-only views, so the RAM timing and power are estimates.
