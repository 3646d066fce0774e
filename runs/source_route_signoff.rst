Source partition routed to GDS and first sign-off
=================================================

The partition was routed to the end from the clock tree database of the
previous record, with the layer adjustments of M2 0.5, M3 0.45 and 0.2 above
(``make LEVEL=tce_source THREADS=8 gds``). That database had no scan chains
yet, and its synthesis split the bus ports into single bits. It was then
filled, written as GDS, turned into the views for the top and put through a
whole run of ``signoff run signoff/tce_source.toml`` on a copy of its build
folder (``-D build=...``).

Routing
-------

Global routing had no overflow (133,263 um). Detailed routing converged in
seven passes and finished after 60 minutes with eight threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8494.
   [INFO DRT-0199]   Number of violations = 1266.
   [INFO DRT-0199]   Number of violations = 952.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   elapsed 3734.03 s

The finish stage placed 15,337 fillers and now also extracts the routed
wires with the kit's RC rules and writes ``final.spef``. The GDS holds 175
cells, each with its layout.

Views for the top
-----------------

``make top-views`` wrote the abstract, the netlist database and a Liberty
model for each corner from the routed database. The ``scan_en`` pin now reads
1.48 fF in the slow model, where it read 5,694 fF while the net was not
buffered. The top's synthesized netlist links against the abstract and the
slow model with all 214 signal pins of each of the four instances connected.

The extracted parasitics keep the escaped port names of the database, while
the views' copy renames the ports to plain bus bits, so reading them gave 426
``STA-1656`` warnings on 198 port pins. With whole bus ports from synthesis
(below) the names agree.

Sign-off
--------

The run ended in ``SIGNOFF FAIL`` with 21 checks passed. Setup and hold were
met in all three modes at every corner, and DRC, LVS, routing, the grid,
equivalence, the RTL match, the bench, coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix
   * - gatesim, power, ir
     - error: the netlists lack the RTL's ports ``trace_data``, ``scan_in_src``, ``scan_out_src``, ``fifo_kind``, ``fifo_data``
     - ``splitnets -ports`` in the synthesis script wrote every bus bit as a port of its own
     - ``splitnets`` alone, which keeps the ports whole; the partition was synthesized again
   * - structure
     - 5 constant outputs (``scan_out*``), 5 unread inputs (``scan_in*``), and the allowed latches ``scan_lockup_*`` match nothing
     - the chains were not stitched in this database
     - the chains stage of the current build
   * - crossings
     - 16 unlisted crossings, and the synchronizer and FIFO entries match nothing
     - the entries named the pointer and handshake registers without the ``[*]_reg`` of their instances
     - names as the netlist gives them; ``--only crossings`` on the same database then passed
   * - record
     - ``runs/signoff.csv`` has no row for ``tce_source``
     - no run has been recorded
     - a run with ``--record`` once the partition passes

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow (ps)
     - 7.7
   * - hold slack, scan capture and shift, fast (ps)
     - 7.2
   * - clock skew / port skew (ps)
     - 38.1 / 15.4
   * - clk_src arrival, func, slow (ps)
     - 218.8
   * - placed cells / cell area (um2)
     - 18,767 / 3,254.1
   * - utilization of the core
     - 77.0%
   * - routed wire (um)
     - 97,987
   * - router violations / DRC
     - 0 / 0
   * - mutants / control mutants
     - 93.3% / 95%
   * - line / branch coverage
     - 100% / 99.5%

Rebuild with whole ports and chains
-----------------------------------

The partition was synthesized again with whole bus ports (17,335 cells,
2,630.0 um2, outline 67.34 x 67.50 um) and taken through placement, chains
and the clock tree (setup +19.4 ps, hold +10.0 ps, 691 hold buffers in
functional mode and 82 in scan capture, none needed in scan shift). Global
routing had no overflow at 155,878 um, and repair left setup at +2.7 ps and
hold at +7.6 ps. Detailed routing started from more violations than without
chains and was still falling when this record was written:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations without chains
     - Violations with chains
   * - 0
     - 8,494
     - 9,717
   * - 1
     - 1,266
     - 1,627
   * - 2
     - 952
     - 1,293

On its synthesized netlist and its placed database with
chains, ``--only gatesim,structure`` passed: 24 of 24 gate-level runs, and
the structure check with the 78 lockup latches listed.

Not checked
-----------

Detailed routing of the rebuild was still running when this record was
written, so no routed figure, DRC or whole sign-off exists for it. Power and
IR drop have not run on any routed database with whole ports. No scan shift
simulation was run.
