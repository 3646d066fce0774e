Source-side inputs in the scan modes
====================================

Flat scan capture hold at FF was the thinnest figure of run own_checks,
+1.1 ps. That record named the removal check of ``rst_src3_n`` at the
source reset synchronizer of ``u_source3`` (+6.2 ps). The path at +1.1 ps
was the chain input of the same partition:

.. code-block:: text

   Startpoint: scan_in_src3[0] (input port clocked by clk_scan)
   Endpoint: u_source3/u_record_decoder.record[5]_reg
                           211.87  211.87   clock network delay (propagated)
                                   274.97   data arrival time
                           260.95  260.95   clock network delay (propagated)
                             4.89  273.84   library hold time
                                     1.13   slack (MET)

Rerun on the same databases with a list of every endpoint under 3 ps, the
flat check found four, all in scan capture at FF and all at the input
registers of ``u_source3``.

.. list-table::
   :header-rows: 1

   * - Endpoint (scan capture, FF)
     - Startpoint
     - Slack
   * - ``u_source3/u_record_decoder.record[5]_reg/SI``
     - ``scan_in_src3[0]``
     - 1.13 ps
   * - ``u_source3/u_record_decoder.record[7]_reg/D``
     - ``trace3_data[7]``
     - 2.59 ps
   * - ``u_source3/u_record_decoder.record[6]_reg/D``
     - ``trace3_data[6]``
     - 2.78 ps
   * - ``u_source3/u_record_decoder.record[4]_reg/D``
     - ``trace3_data[4]``
     - 2.89 ps

No endpoint of either level's own sign-off was under 3 ps: the worst hold
was +5.1 ps in the partition and +6.5 ps at the top (runs source_outline and
top_signoff), and setup was far larger.

Cause
-----

The partition's views carry functional arcs only, so neither level's repair
saw these paths in the scan modes. The top times the source-side ports from
the mean ``clk_scan`` arrival over its registers, and the partition took
them from the mean over its own. The flat check now prints the scan clock's
arrival at each partition's 129 input registers against the top's mean:

.. list-table::
   :header-rows: 1

   * - Partition
     - scan capture, SS
     - scan capture, FF
     - scan shift, SS
     - scan shift, FF
   * - ``u_source0``
     - +12.7 ps
     - +12.4 ps
     - +7.8 ps
     - +6.5 ps
   * - ``u_source1``
     - +1.7 ps
     - +1.1 ps
     - -3.2 ps
     - -4.9 ps
   * - ``u_source2``
     - +2.7 ps
     - +2.2 ps
     - -2.2 ps
     - -3.8 ps
   * - ``u_source3``
     - +14.7 ps
     - +14.2 ps
     - +9.8 ps
     - +8.3 ps

The top's mean is 394.4 ps (SS) and 228.1 ps (FF) in scan capture. The two
outer partitions take the scan clock up to 15 ps later (up to 19.7 ps in the
clean rebuild of run release_1_0), and the partition
alone held the chain input by only 5.1 ps, so the flat figure was what was
left.

Fix
---

The partition's constraints give the source-side inputs (trace inputs,
``scan_in_src``, ``rst_src_n``) an input delay of -20 ps in the scan modes,
which covers the 15 ps and a few ps of difference between flat and
partition timing. The functional mode is unchanged. The partition's hold
repair in scan capture then found 152 endpoints and inserted 286 buffers,
against 14 and 62 before. Only the partition and the views were rebuilt, from the working tree that became commit ba2e203 (which differs in one comment of the constraints).
The top's flow ran again on the new views, but only from its clock tree: the stamps of its placement and chain stages did not hash the partition's Liberty views, which timing-driven placement reads, so the working build kept a placement made on the old views. The clean rebuild of run release_1_0 placed the top afresh (18,298 cells placed against 18,307 here) and reads setup +5.0 ps and hold +3.2 ps at the top, against +14.5 ps and +5.5 ps below. The stamps now hash the views at every stage that reads them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (own_checks)
     - After (this run)
   * - flat hold, scan capture, FF
     - +1.1 ps (``scan_in_src3[0]``)
     - +5.5 ps (a path of the top), every source-side input above 9.1 ps
   * - flat hold, scan shift, FF
     - +7.6 ps
     - +8.3 ps
   * - flat hold, func, FF
     - +6.5 ps
     - +5.5 ps
   * - flat setup, func, SS
     - +14.2 ps
     - +14.5 ps
   * - flat endpoints under 3 ps, all modes and corners
     - 4
     - 0
   * - partition sign-off, setup and hold
     - +23.6 ps, +5.1 ps
     - +59.7 ps, +4.3 ps
   * - partition cells, cell area
     - 19,085, 3,287.1 um2
     - 19,312, 3,303.7 um2
   * - top sign-off, setup and hold
     - +14.2 ps, +6.5 ps
     - +14.5 ps, +5.5 ps

The source-side inputs no longer appear among the 20 worst paths of the
``clk_scan`` group at FF, the last of which has 9.1 ps, so the bound above
is that path's slack rather than a figure of their own. After the fix the
worst endpoint of each level's sign-off is +4.3 ps in the partition
(``u_async_fifo.read_code[4]_reg`` to its synchronizer, scan capture, FF)
and +5.5 ps at the top (``u_output.g_entry[5].stored[13]_reg`` to
``u_output.output_beat[3]_reg``, FF), both above 3 ps.

The partition's whole sign-off passed every check except ``record``,
because its setup slack moved from the recorded +23.6 ps, and the top's
passed every check except ``levels``, which reads the partition's verdict.
Both were then run again with ``--record`` in the clean rebuild of run
release_1_0.
