Scan shift simulation
=====================

``checks/scan_shift.py`` (``make check-scan-shift``) flushes every chain of a
level on its final netlist. It follows each chain back from its scan output
port through buffers, inverters, lockup latches and scan flops, and through
the scan mux in front of each flop with a clear, to a scan input port. At the
top it goes on through the partition instances, whose chains it traces in the
partition's netlist. A chain that ends anywhere else, a flop whose SE or scan
mux select is not on ``scan_en``, and a flop on no chain are errors, as is a
chain that starts at a scan input other than its own.

The netlist is then simulated in Icarus with ``test_mode``, ``scan_en`` and
both resets high, every functional clock low and ``clk_scan`` at 5 ns. The
partition also takes ``clk_scan`` on ``clk_core``, as the top's core tree gives
it in test mode. One random stream per chain, 100 bits longer than the longest
chain, is shifted through all chains at once. The cell models are written
from the typical Liberty functions of the cells in use, and the clock gates,
whose state the Liberty gives only as a statetable, get a latch model of their
own. A chain passes when its output is the input delayed by exactly its traced
length, inverted where the traced parity is odd, with no unknown bit once it
has filled.

Results
-------

The partition's final netlist of run source_rebuild and the top's netlist of
run top_views3, simulated with that partition netlist and the RAM models:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Output
     - Result
   * - ``scan_out_src[0]``
     - 1,231
     - 20
     - inverted
     - pass
   * - ``scan_out_src[1]``
     - 1,168
     - 18
     - true
     - pass
   * - ``scan_out_src[2]``
     - 1,128
     - 18
     - true
     - pass
   * - ``scan_out_src[3]``
     - 1,163
     - 20
     - inverted
     - pass
   * - ``scan_out_core``
     - 133
     - 2
     - inverted
     - pass
   * - top ``scan_out_core[0]``
     - 1,135
     - 0
     - inverted
     - pass
   * - top ``scan_out_core[1]``
     - 1,161
     - 0
     - inverted
     - pass
   * - top ``scan_out_core[2]``
     - 1,107
     - 0
     - inverted
     - pass
   * - top ``scan_out_core[3]``
     - 1,134
     - 0
     - true
     - pass

At the top, ``scan_out_core[4]`` to ``scan_out_core[7]`` carry the four
partitions' core chains and ``scan_out_src0`` to ``scan_out_src3`` their
source chains, each with the partition's length and polarity, and all 20 pass.
The lengths agree with the stitching logs.

.. code-block:: text

   FIGURE scan_shift_chains_tce_source 5
   PASS scan_shift_chains_tce_source 5 of 5 chains shift, 4823 flops, longest 1231, 0 errors, 22 s
   tce_top: 1331 shift cycles, compiled in 7.2 s, simulated in 125.2 s
   FIGURE scan_shift_chains_tce_top 24
   PASS scan_shift_chains_tce_top 24 of 24 chains shift, 23829 flops, longest 1231, 0 errors, 135 s

The first trace stopped at the two flops of ``u_read_request_sync`` and
``u_read_ack_sync`` in the FIFO, because hold repair had put a buffer between
the scan mux and D. The trace now passes buffers there too.

Bad inputs
----------

``tests/checks/broken_scan_chain.py`` writes three copies of the partition
netlist, each with one fault, and the check fails on every one:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Check
   * - ``si_looped.v``
     - one flop's SI on its own QN
     - chain untraced, 955 flops and latches on no chain, output unknown
   * - ``si_functional.v``
     - the same SI on the flop's functional D
     - chain untraced, 955 flops and latches on no chain, output at no delay of the input
   * - ``lockup_closed.v``
     - a lockup latch clocked from a tie-high net
     - traces, then 1,198 unknown output bits

.. code-block:: text

   ERROR tce_source: chain scan_out_src[3] loops at net u_address_encoder.address_length[0]_reg_QN
   ERROR tce_source: chain scan_out_src[3] reaches u_address_encoder.address_length[0]_reg_D_OA21x2_ASAP7_75t_R_Y (OA21x2_ASAP7_75t_R/Y), which is no chain element
   ERROR tce_source: chain scan_out_core FAIL 0 wrong and 1198 unknown bits of 1198
   FAIL scan_shift_chains_tce_source 4 of 5 chains shift, 4823 flops, longest 1231, 1 errors, 28 s

Not checked
-----------

The simulation has no delays, so it shows the connections and the lockup
latches' phase but not shift timing, which sign-off times in the scan_shift
mode. Capture is not simulated. The top netlist was built on the partition's
views from before its chains were stitched, and it must be checked again once
the top is rebuilt. The top's run takes 135 s in Icarus, over the two minutes aimed at. Verilator
compiled the same netlist in 121 s and ran it in 0.2 s, but it cannot show
unknown bits, so Icarus is kept.
