Top on the partition of run source_outline
==========================================

The top was rebuilt from synthesis on the views of run source_outline, whose
source clock is ideal and which carry arcs on the partition's scan ports.
Its constraints give the trace inputs the specification's budget
(``[0, 375]`` ps), its grid is the one of run top_ir_grid, and its die
follows the wider partition: 329.616 x 166.320 um (54,821.7 um2).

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
   * - clock tree, top_views3
     - -3.0
     - -3.0
     - 9.0
     - not routed
     - 1,044
   * - clock tree, top_outline
     - -7.2
     - -7.2
     - 7.9
     - not routed
     - 722
   * - global route after repair, top_views3
     - 16.0
     - 0.0
     - 8.5
     - 0
     - 1,064
   * - global route after repair, top_outline
     - -6.1
     - -20.5
     - 9.9
     - 0
     - 813

The trace inputs no longer need hold buffers at the top, because the views'
hold arcs on them are negative (-54 to -66 ps at FF, -107 to -130 ps at SS),
so the tree stage inserted 722 hold buffers where the last run needed 1,044.
At the slow corner the core tree reaches the partitions' ``clk_core`` pins at
242.7 ps and the top's flops at 397.8 ps (estimated parasitics). Global
routing used 9.49% of the resource on M2 to M7 with no overflow, and detailed
routing converged to no violation in 10 minutes.

Sign-off before the ECO
-----------------------

The whole sign-off failed only ``slack``, on three endpoints::

  fail setup/func/SS: -0.009791 ns (at least 0), u_candidates.plan_id[0]_reg/QN to u_candidates.bank_address[16]_reg/D; 2 of 10564 endpoints miss, by 0.01123 ns in all
  fail hold/scan_shift/FF: -0.003723 ns (at least 0), scan_in_core[0] to g_queue[1].u_queue.g_entry[1].stored[13]_reg/SI; 1 of 10024 endpoints miss, by 0.003723 ns in all

IR drop, crossings, constraints, DRC, LVS, gate-level simulation and the
levels check passed. The IR drop was 1.36% on VDD and 1.16% on VSS at the
bump sites, against 2.25%.

Timing ECO
----------

The setup path runs through four RVT buffers and two RVT gates of the
candidate logic, and the hold path from ``scan_in_core[0]`` is one LVT
buffer and a long wire to the chain's first flop. Both were mended by a new
stage on the filled database (``make LEVEL=tce_top top-eco``) that swaps
cells between flavors only. Cells of the same function and size have the
same footprint and pins in every flavor, so no wire moves. The stage finds the
swaps mode by mode in its own extraction and applies them in a last session
without extraction, which would drop the router's patches.

.. code-block:: text

   eco: func before, setup -9.8 ps, hold 1.2 ps
   eco: setup round 1, 6 cells to a faster flavor
   eco: func after, setup 8.5 ps, hold 4.7 ps
   eco: scan_shift before, setup 3379.2 ps, hold 1.9 ps
   eco: scan_shift after, setup 3379.2 ps, hold 5.8 ps
   eco: scan_capture after, setup 2795.6 ps, hold 0.3 ps
   eco: 8 threshold swaps applied

Six cells went to LVT on the setup path and the input buffers of
``scan_in_core[0]`` and ``scan_in_core[2]`` went to RVT. The stage's own
extraction read the hold path 5.6 ps better than sign-off did before the
ECO, so its margins are small against sign-off's.

After the swaps
---------------

The swaps left one hold miss, on the same path in both scan modes at FF
(-0.2 ps in the stage's own extraction), so the stage was given a routed
delay cell in front of any endpoint whose hold path from an input port stays
within 8 ps after the swaps (``eco_delays.tcl``). That session was still in
detailed routing when the machine stopped, and its build folder was lost, so
this run has no sign-off after the ECO. The top was built again from
synthesis, with the core chain ports of partitions 0 and 1 moved to the west
edge, in run top_signoff.
