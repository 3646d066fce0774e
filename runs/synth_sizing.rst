First synthesis and FIFO depth
==============================

Both levels were synthesized at full size from the RTL of commit d274fbc with
the project's Yosys script (slow corner, LVT and RVT, mapped for delay at the
level's clock period). The partition was synthesized at three FIFO depths to
set FIFO_DEPTH, which the specification allows from 8 to 24 in even steps and
requires at or above the least depth of 16 derived for the pointer round trip.

.. list-table::
   :header-rows: 1

   * - Level
     - FIFO_DEPTH
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
   * - tce_source
     - 8
     - 8,056
     - 2,346
     - 30
     - 1,271
   * - tce_source
     - 16
     - 8,994
     - 2,903
     - 30
     - 1,487
   * - tce_source
     - 24
     - 9,989
     - 3,457
     - 30
     - 1,712
   * - tce_top (own logic)
     - 24
     - 14,842
     - 4,537
     - 36
     - 2,325

Cell counts exclude the top's 12 RAM macros and the four partitions. Every
eight FIFO entries add about 1,000 cells, mostly the 66-bit storage flops and
the read multiplexer.

The partition came out at less than half of the 22,000-cell estimate, so the
largest accepted depth, 24, is the one nearest the estimate, and FIFO_DEPTH is
set to 24. It is above the least depth of 16, so a source absorbs a burst half
again as long as at the planned depth. No logic is added to approach the
estimate. The top's own logic is within 8% of its estimate of 16,000 cells.

Not checked here: timing of these netlists (the placed runs report it) and the
effect of later RTL changes on the counts, which the placed runs record.
