First synthesis and FIFO depth
==============================

Both levels were synthesized at full size with the project's Yosys script
(slow corner, mapped for delay at the level's clock period). The partition was
synthesized at three FIFO depths to set FIFO_DEPTH, which the specification
allows from 8 to 24 in even steps and requires at or above the least depth
derived for the pointer round trip.

The first counts came from the RTL of commit d274fbc, with the stock ABC
mapping and LVT and RVT cells. They were taken again on the RTL of commit
aaee432, after the byte queue was made FIFO_DEPTH words deep and the
partition's synthesis moved to a delay-balanced ABC script with SLVT cells.

.. list-table::
   :header-rows: 1

   * - Level
     - FIFO_DEPTH
     - Cells, d274fbc
     - Cells, aaee432
     - Flip-flops, aaee432
     - Clock gates, aaee432
     - Cell area, aaee432 (um2)
   * - tce_source
     - 8
     - 8,056
     - 10,501
     - 2,655
     - 27
     - 1,544
   * - tce_source
     - 16
     - 8,994
     - 13,930
     - 3,741
     - 43
     - 2,117
   * - tce_source
     - 24
     - 9,989
     - 17,323
     - 4,823
     - 59
     - 2,629
   * - tce_top (own logic)
     - 24
     - 14,842
     - 16,738
     - 4,537
     - 36
     - 2,533

Cell counts exclude the top's 12 RAM macros and the four partitions. With the
byte queue sized to the FIFO, every eight entries add about 3,400 cells: 66
storage flops and a 64-bit queue word per entry, with their multiplexers.

FIFO_DEPTH is set to 24. It is the depth nearest the partition estimate of
22,000 cells, and it is also the least depth that carries the stated rate
once the credit path is registered (23.3, rounded up to an even depth), so
the two rules agree. At a depth of 16 the ``matches`` run of the testbench
drops records at a load within the stated rate. No logic is added to approach
the estimate. The top's own logic is within 5% of its estimate of 16,000
cells.

Not checked here: timing of these netlists, which the placed runs report.
