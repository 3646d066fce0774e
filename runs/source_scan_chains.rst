Source partition scan chains
============================

The chains of ``tce_source`` are stitched on the placed database by
``flow/scan_chains.tcl``, a stage of its own between placement and the clock
tree (``make chains``). The script takes every scan flop and every flop with a
clear behind its scan mux, finds its clock root back through clock gates and
buffers, and builds the chains that ``SCAN_CHAINS`` gives for each root: four
on ``source_clock`` (the output of the source clock mux) from
``scan_in_src[i]`` to ``scan_out_src[i]`` on the north edge, and one on
``clk_core`` from ``scan_in_core`` to ``scan_out_core`` on the south edge. A
flop on any other root stops the stage. The same script serves the top with
``core_clock:scan_in_core:scan_out_core:4``, and it stitched the top's placed
database in a scratch folder without error.

Each domain is cut into stripes of equal flop count from west to east, one
for each chain. A chain runs away from its ports through the west half of its
stripe and back through the east half, in rows that alternate in direction.
The flops behind one clock gate stay together in the chain. A lockup latch
(``DLLx1``, named ``scan_lockup_*``) is placed wherever the chain passes from
one clock branch to another. It is clocked with the launching flop and is open
while that clock is low, so the next flop receives new scan data half a shift
cycle after the launch whatever the skew between the branches. A
synchronizer's second stage always follows its first stage, so no chain ends
on a first stage. The floorplan check follows every chain back from its output
port and fails on a chain that leaves its domain, ends on a first stage,
misses a flop or changes clock net without a latch.

Ordering by branch centre
-------------------------

The first version placed each branch as one item at the centre of its flops
and ordered the flops of a branch by x alone, in eight rows per half stripe.
Global routing of that database could not remove its overflow and was still
in its 46th extra iteration after 15 minutes, when it was stopped:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_async_fifo.g_entry\[14\].entry_clock
   [INFO GRT-0102] Start extra iteration 46/50

The scan hops of that database added up to 47,324 um (9.65 um a hop), against
133,263 um for all other routing. Most of it came from two banks whose bits
are placed in slices: the 24 FIFO entries (66 flops each, every entry spread
over about 42 x 23 um) and the byte packer's slots. Rows of 8 um height ordered
by x alone ran each branch up and down its whole height.

The script now orders both the items of a stripe and the flops of each
branch in serpentines whose row count keeps the sum of hops least
(about the square root of n h / 3 w for n points in a box w wide and h high),
and starts each branch at the corner nearest the last flop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Ordering
     - Scan hops (um)
     - Mean hop (um)
     - Lockup latches
     - Global route wirelength (um)
     - Overflow
   * - none (unstitched)
     - 0
     -
     - 0
     - 133,263
     - 0
   * - branch centre, rows by x
     - 47,324
     - 9.65
     - 80
     - not reached
     - not removed after 46 extra iterations
   * - serpentines
     - 22,120
     - 4.51
     - 78
     - 156,588
     - 0

The chains of the current build (``make LEVEL=tce_source chains``, from the
synthesis with whole bus ports) are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - ``scan_in_src[0]`` to ``scan_out_src[0]``
     - 1,231
     - 20
   * - ``scan_in_src[1]`` to ``scan_out_src[1]``
     - 1,168
     - 18
   * - ``scan_in_src[2]`` to ``scan_out_src[2]``
     - 1,128
     - 18
   * - ``scan_in_src[3]`` to ``scan_out_src[3]``
     - 1,163
     - 20
   * - ``scan_in_core`` to ``scan_out_core``
     - 133
     - 2

Its scan hops add up to 21,988 um (4.49 um a hop). The three rows of the
first table were taken on the placed database of the previous synthesis, in a
scratch folder, and the global route figure is that of a route stage run on it
there.

In the scratch database the two sliced banks took 16,900 um of the 22,120 um.
Interleaving their entries would shorten the hops to about a micron but change
branch at almost every flop, and each change then needs a latch or hold
buffers.

Hold in scan shift
------------------

With the chains stitched, scan shift failed hold at the first flop of the
core chain, whose scan input comes from ``scan_in_core`` at 0 ps:

.. code-block:: text

   u_core_reset_sync.stage1_reg/D (DFFASRHQNx1_ASAP7_75t_L)  101.5   95.1   -6.4 (VIOLATED)

The clock tree stage now repairs hold in scan capture and then in scan shift
(``flow/cts_scan_hold.tcl``), each from the last one's database. Shift took 2
hold buffers and ends at +10.2 ps.

The floorplan check was seen to fail on the unstitched database with
``--chains`` (five outputs not driven by a chain) and on a copy whose
``scan_out_core`` was moved to the first stage of a source-clock synchronizer:

.. code-block:: text

   FAIL chain to scan_out_core ends on the synchronizer stage u_async_fifo.u_read_code_sync.stage1\[0\]_reg
   FAIL 133 flops on no chain, first u_async_fifo.empty_reg
   FLOORPLAN CHECK FAIL (591 failures)

Not checked
-----------

No scan shift simulation through the chains has been run yet.
