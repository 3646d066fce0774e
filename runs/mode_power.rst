Mode power
==========

Sign-off computes power only in the functional mode, from the testbench's
sustained workload. Run mode_power adds the power of both levels in scan
shift, in scan capture and at idle, computed by ``checks/mode_power.tcl``
(``make check-mode-power``) on the databases of run release_1_0. Every figure
below rests on a vectorless activity and on the RAMs' typical-only abstract
views, so every figure is an estimate.

Inputs
------

The script reads the routed netlists of both levels
(``layout/final.v`` of each sign-off output), the 15 TT Liberty files of the
kit, the TT views of ``fakeram_256x64`` and ``fakeregfile_128x64``, the TT
parasitics of both levels and ``constraints/tce_top.sdc`` in the mode at
hand. The design is analysed flat: the partition's netlist is linked four
times into the top, and its SPEF is read under each instance path. In the
scan modes the partitions' clocks, ``test_mode`` and ``scan_en`` arrive
through the top's muxes and trees, so the flat design gives every copy the
clocking that the top gives it. One session then yields the top's own cells,
the RAMs and each partition as parts of one total, with every boundary net
counted once. The partition's constraints add only crossing exceptions in
the flat design, which do not change power, so they are not read.

The parasitics annotate every driver that has a load. The 2,392 drivers
without a load (the clock tree's load cells and unused outputs) have no wire
to extract, and no other unannotated driver is allowed. The wire capacitance
of ``scan_in_core_2_buffered`` (8.53 fF) and of ``address_length[1]`` in
``u_source0`` and in ``u_source3`` (0.22 fF each) was read back and matches
the SPEF files, so each of the five files is kept.

Activity
--------

Every input port that is not a clock is held at its case value, or at its
inactive level (resets released, ``axis_tready`` high, data low), unless the
mode drives it as stated below. Tie cells are held at their value. Densities
are set on the output pins of every register and latch (24,889 pins) and on
the RAMs' read data, and OpenSTA propagates them through the logic.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Registers and RAM outputs
     - Inputs
     - Clock gates
   * - scan_shift
     - ``clk_scan`` at 200 MHz, functional clocks stopped
     - 0.5 toggles per cycle (random scan data)
     - ``scan_in_*`` 0.5 toggles per cycle, ``test_mode``, ``scan_en`` and
       the resets held high
     - all open, since ``scan_en`` drives the gates' test enable
   * - scan_capture
     - ``clk_scan`` at 200 MHz, functional clocks stopped
     - 0.5 toggles per cycle (random state)
     - trace inputs and ``axis_tready`` 0.5 toggles per cycle, resets held
       released
     - open with the propagated probability of their enable
   * - idle
     - ``clk_src0`` to ``clk_src3`` at 1,200 MHz, ``clk_core`` at 1,066 MHz
     - no toggles
     - all held, ``trace*_valid`` low
     - all closed
   * - func, cross-check
     - as at idle
     - 0.1 toggles per cycle of each register's own clock
     - trace inputs and ``axis_tready`` 0.1 toggles per cycle
     - open with the propagated probability of their enable

No gate-level simulation of the scan modes was run, so the scan figures rest
on the assumed toggle rates. The capture figure is the power of a capture
cycle as if every cycle were one, an upper figure, because a real test
spends most of its cycles in shift.

The 272 clock gates are ``tce_clock_gate`` wrappers (``ICGx1``, enable
``ENA``, test enable ``SE`` on ``scan_en``). OpenSTA adds the enable's own
toggles to the gated clock, although the gate's latch holds the enable while
the clock is high, so the script sets each gated clock to pulse in the
fraction of cycles in which its enable is high. Every gate's enable in the
RTL is a valid or load term (a record, a word written or popped, a RAM
access), ORed with the reset. At idle, with no records, no AXI traffic and
every timer saturated or cleared, each enable is low and every gate is
closed. The flops behind the gates stop, and only the ungated flops, the
trees and the gates' own clock pins draw dynamic power. In capture the gates
are open in 0.294 of the cycles on average, in the func cross-check in
0.493.

RAMs
----

The RTL does not hold the RAMs off in test mode. A history bank's clock gate
is enabled by its ``bank_enable`` register, and the bank's ``ce_in`` is the
same register. A bucket RAM's gate is enabled by its read or write enable,
which come from the merge and candidate registers and from the bucket clear. In shift
``scan_en`` opens every gate, so the RAM clocks run at 200 MHz, and the
enables come from scan flops, so the RAMs are read and written at random
addresses in about half of the shift cycles. In capture the same enables
come from the random state. At idle no bank is enabled, the bucket clear has
ended and no word arrives, so every RAM's clock is stopped and its Liberty
power is leakage alone.

The Liberty power of the RAMs is counted by OpenSTA from the clock pins'
activity (1.345 pJ per edge) and the leakage. The assumed access power (4 mW
per ``fakeram_256x64``, 3 mW per ``fakeregfile_128x64``) is the
specification's for an access every cycle at 1,066 MHz. In func it is added
in full, as sign-off does. In the other modes it is scaled by each RAM's
accesses per second: the pulses of its gated clock, limited by 200 MHz or
1,066 MHz times the probability of its enable, against 1,066 MHz. A register
file's read and write enables count half each. That gives 0.094 of the full
rate for a bank and 0.064 for a register file on average in both scan
modes, 3.78 mW in all, and none at idle.

Commands
--------

.. code-block:: text

   make check-mode-power SIGNOFF_OUT_SOURCE=/work/release/build/signoff/tce_source \
     SIGNOFF_OUT_TOP=/work/release/build/signoff/tce_top \
     MODE_POWER_REPORTS=/var/cache/batuque-tce/checks_power

The target runs the script once for each of ``scan_shift``,
``scan_capture``, ``idle`` and ``func``, on 4 threads. The sessions took
between 2.7 minutes (scan_shift) and 4.7 minutes (scan_capture), most of it
in reading the netlists and parasitics, and all four printed ``PASS``. The
reports are ``mode_power_MODE.rpt`` and ``mode_power_MODE.log`` in the
report folder.

Results
-------

Power in mW at TT, 0.7 V, 25 C. The partitions' figure is the sum of the four
copies, which differ by at most 0.004 mW.

.. list-table::
   :header-rows: 1

   * - Part
     - scan_shift
     - scan_capture
     - idle
   * - ``tce_top`` whole
     - 41.43
     - 31.21
     - 18.95
   * - the top's own cells
     - 5.69
     - 4.88
     - 6.73
   * - the 12 RAMs
     - 13.96
     - 10.16
     - 1.55
   * - of which assumed access power
     - 3.78
     - 3.78
     - 0
   * - the four partitions
     - 21.79
     - 16.16
     - 10.67
   * - ``tce_source``, each copy
     - 5.447
     - 4.040
     - 2.668

The tool's groups for the whole design, without the assumed RAM power:

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
                             Power      Power      Power      Power (Watts)

   scan_shift
   Sequential             8.82e-03   1.65e-03   6.30e-05   1.05e-02  28.0%
   Combinational          3.66e-03   4.78e-03   7.18e-05   8.51e-03  22.6%
   Clock                  4.58e-03   3.82e-03   2.06e-05   8.42e-03  22.4%
   Macro                  8.64e-03   0.00e+00   1.55e-03   1.02e-02  27.0%
   Total                  2.57e-02   1.03e-02   1.70e-03   3.77e-02 100.0%

   scan_capture
   Sequential             6.70e-03   1.65e-03   6.75e-05   8.42e-03  30.7%
   Combinational          3.87e-03   4.92e-03   7.09e-05   8.86e-03  32.3%
   Clock                  2.10e-03   1.64e-03   2.94e-05   3.77e-03  13.7%
   Macro                  4.84e-03   0.00e+00   1.55e-03   6.39e-03  23.3%
   Total                  1.75e-02   8.21e-03   1.72e-03   2.74e-02 100.0%

   idle
   Sequential             7.01e-03   0.00e+00   6.88e-05   7.08e-03  37.4%
   Combinational          0.00e+00   0.00e+00   7.18e-05   7.18e-05   0.4%
   Clock                  6.04e-03   4.16e-03   3.68e-05   1.02e-02  54.1%
   Macro                  0.00e+00   0.00e+00   1.55e-03   1.55e-03   8.2%
   Total                  1.31e-02   4.16e-03   1.72e-03   1.89e-02 100.0%

At idle the power is the clock trees, the clock pins of the ungated flops
and leakage. The top's own cells draw more at idle than in either scan mode,
because ``clk_core`` runs at 1,066 MHz against 200 MHz for ``clk_scan``.

Cross-check in func
-------------------

The same script in func, with the vectorless activity above, against the
workload figures of sign-off in run release_1_0:

.. list-table::
   :header-rows: 1

   * - Part
     - Sign-off, workload
     - mode_power, vectorless
   * - ``tce_top`` whole
     - 91.10
     - 147.08
   * - the top's own cells
     - 10.24
     - 13.97
   * - the 12 RAMs, with 44.00 assumed
     - 62.60
     - 81.34
   * - the four partitions
     - 18.27
     - 51.77
   * - ``tce_source``, each copy
     - 4.567
     - 12.94

The vectorless activity opens every clock gate in about half of the cycles,
while in the workload the gated FIFO entries, packer slots and RAMs are
clocked only in the cycles that carry a record or a word. The partitions
differ most, because in the workload each source carries only its share of
the merged word rate.

Bad inputs
----------

``tests/checks/bad_mode_power.py`` writes a copy of the partition's sign-off
output whose TT SPEF ends after four nets in five (15,165 of 18,957), and a
copy of the top's constraints without its 9 ``set_case_analysis`` lines:

.. code-block:: text

   python3 tests/checks/bad_mode_power.py /work/release/build/signoff/tce_source /tmp/mode_power/bad
   env POWER_MODE=scan_shift CHECK_TOP_OUT=/work/release/build/signoff/tce_top \
     CHECK_PARTITION_OUT=/tmp/mode_power/bad/tce_source CHECK_REPORTS=/tmp/mode_power/bad/reports_spef \
     LIB_DIR=build/lib PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
     sta -no_init -no_splash -exit checks/mode_power.tcl
   env POWER_MODE=scan_shift POWER_SDC=/tmp/mode_power/bad/tce_top_no_case.sdc ... (release partition)

With the truncated SPEF the script stops after reading the parasitics with
status 2:

.. code-block:: text

   TT parasitics: 15168 unannotated and 0 partially annotated drivers with a load, 2392 drivers without a load
     u_source0/clkbuf_0_clk_core/Y
     ...
   ERROR TT parasitics leave 15168 drivers unannotated and 0 partially annotated, 0 allowed

With the constraints copy it stops after reading the constraints with
status 2:

.. code-block:: text

   ERROR scan_shift constraints set test_mode to 'X', 1 expected

Not measured
------------

No scan-mode or idle simulation was run, so glitch power and the real
toggle rates of a test pattern are left out. The scan figures take every
register as toggling at random, and the capture figure takes every cycle as
a capture cycle. The access power of the RAMs in the scan modes scales the
specification's assumption, which was stated for the functional mode. Only
the typical corner was computed. The check is not in ``make
signoff-scripts``.
