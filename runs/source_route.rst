Source partition routing
========================

Routing of tce_source did not finish. Global routing had no overflow, and
detailed routing was converging (11,278 violations after its first pass,
1,912 after its second, 1,542 at 60% of its third) when the run reached
its time limit of 80 minutes.
The partition has no routed database, fill or GDS yet.

First attempt: scan enable unbuffered
-------------------------------------

The first detailed route ran from a database in which ``scan_en`` still
drove every scan flop and clock gate directly:

.. code-block:: text

   [WARNING DRT-0120] Large net scan_en has 4884 pins which may impact routing performance. Consider optimization.
   [WARNING DRT-0120] Large net scan_en_n has 116 pins which may impact routing performance. Consider optimization.

The sign-off constraints hold ``scan_en`` and ``test_mode`` by case analysis
in every mode, so ``repair_design`` treated both nets as constants and never
buffered them. The net would also have failed the capacitance limit of its
port driver. The run was stopped after its first iteration (7,575
violations, 28 minutes).

The placement script now lifts the case analysis on the two ports, runs
``buffer_ports`` and ``repair_design``, and reads the constraints again. That
placed 87 buffers on the two nets, and every port now has a buffer. The
floorplan check follows the scan enable back through these buffers.

Second attempt: congestion on M2 and M3
---------------------------------------

With the scan enable buffered, global routing at a uniform adjustment of
0.25 put almost all wire on M2 and M3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2               94973         52174           54.94%             0 /  0 /  0
   M3              155707         76284           48.99%             0 /  0 /  0
   M4              119797         35673           29.78%             0 /  0 /  0
   M5              114988          8876            7.72%             0 /  0 /  0
   M6               73827           673            0.91%             0 /  0 /  0

Detailed routing then found most of its violations on M2 and M3, after pin
access of 2 minutes 40 seconds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11278.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing      112      0    760      0   1136      0    175      0      5      0      1
   Short                0      1    946     45    602     25    153      4     11      1      0
   eolKeepOut           0      0   2304      0    465      0    354      0      3      0      0

A third run in a scratch folder raised the adjustment to 0.5 on M2 and 0.45
on M3, with 0.2 above. Global routing then moved wire up (M5 from 7.7% to
19.6%), still without overflow, and the first pass of detailed routing left
8,494 violations instead of 11,278. It was stopped in its second pass to
leave the machine to the main run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustment
     - Setup WNS after global route (ps)
     - Hold WNS (ps)
     - Overflow
     - Violations after iteration 0
     - Violations when stopped
   * - scan enable unbuffered
     - 0.25
     - 1.4
     - 10.1
     - 0
     - 7,575
     - 7,575 (stopped in iteration 1)
   * - scan enable buffered
     - 0.25
     - 0.0
     - 10.3
     - 0
     - 11,278
     - 1,912 after iteration 1
   * - scan enable buffered, trial
     - 0.5 / 0.45 / 0.2
     - 0.0
     - 10.0
     - 0
     - 8,494
     - 8,494 (stopped in iteration 1)

Placed utilization is 70.4% against 61.8% of synthesized area, and the hold
buffers of the tree stage add about 2%. Each iteration of the router took
20 minutes or more with four threads.

Next steps
----------

The route script now carries the trial's layer adjustments. The route stage
needs about an hour with four threads. If the violations stay above a
few hundred after five iterations, the placement density margin should be
lowered so that cells spread to the outline, before the outline itself is
reconsidered.

Not checked
-----------

No detailed routing completed, so there are no routed slack, DRC, antenna,
IR or extracted figures. Setup and hold above are from global-route
parasitics in functional mode. The finish stage and the GDS writer have not
run on a routed database. Both were run once on the clock tree database in a
scratch folder: the first try stopped on ``DPL-0050`` (no fillers for the
RVT implant), so fill now takes fillers of every Vt in use, and the second
placed 15,336 fillers and wrote a GDS in which every cell has a layout.
