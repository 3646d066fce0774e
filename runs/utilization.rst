Partition utilization, one definition
=====================================

The outline and the utilization check counted different cells. The outline
was sized on the netlist after the scan swap, while the check left out every
cell that the flow inserts (tree, repair and hold buffers) and accepted any
share from about 58.2% to 62% through a 2.16 um outline step that the
floorplan does not use. The check read 59.93% on the placed partition of run
source_outline.

Utilization is now the area of every standard cell except taps and fill,
at its placed size, over the core area (specification, section Floorplan).
The floorplan rounds the side up to whole sites (0.054 um) in width and whole
rows (0.27 um) in height, so the placed share may lie at most that much from
62%. For the 69.444 x 69.660 um core the band is 61.71% to 62.29%. A core
that is not one side rounded this way fails outright.

``checks/utilization.py`` was run on the databases of run source_outline,
and ``tests/checks/bad_databases.py`` wrote the bad inputs from its placed
database.

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Cell area (um2)
     - Share
     - Result
   * - after the scan swap (``scan.odb``)
     - 17,451
     - 2,988.3
     - 61.77%
     - not judged; equals the area the outline was derived from
   * - placed, before the chains (``place.odb``)
     - 16,928
     - 2,978.9
     - 61.58%
     - not judged; placement removed synthesis buffers
   * - placed with chains (``chains.odb``)
     - 17,001
     - 2,995.0
     - 61.91%
     - PASS, within 61.71% to 62.29%
   * - routed (``final.odb``)
     - 19,085
     - 3,287.1
     - 67.95%
     - reported
   * - placed, 100 largest cells removed
     - 16,901
     - 2,954.6
     - 61.08%
     - FAIL, outside 61.71% to 62.29%
   * - placed, outline grown by 2 rows
     - 17,001
     - 2,995.0
     - 61.44%
     - FAIL, core 69.444 x 70.200 um is not one rounded side
   * - placed, outline grown by 40 rows
     - 17,001
     - 2,995.0
     - 53.60%
     - FAIL, core 69.444 x 80.460 um is not one rounded side

.. code-block:: text

   chains.odb: core 69.444 x 69.660 um, 17001 cells, 2995.0 um2, 61.91%
   PASS partition_utilization_placed 61.91% of the core, within 61.71% to 62.29% (62% and the floorplan's rounding)
   final.odb: core 69.444 x 69.660 um, 19085 cells, 3287.1 um2, 67.95%
   FAIL partition_utilization_placed 61.08% of the core, outside 61.71% to 62.29% (62% and the floorplan's rounding)

The placed partition lies 0.09 points under 62%, inside the rounding, so the
outline stands. The routed share is 6 points higher because the tree, hold
and repair buffers are placed in the same outline.
