Flat timing at SS, TT and FF
============================

The flat check (``checks/flat_timing.tcl``) timed the top linked with its
four partitions in setup at SS and in hold at SS and FF. It now times setup
and hold at all three corners that sign-off extracts, reading each level's
``TT.spef`` beside ``SS.spef`` and ``FF.spef`` and the kit's 15 TT cell
libraries. Run flat_all_corners ran the changed check on the databases and
whole sign-off runs of run release_1_0, with its reports in a scratch
folder, four threads and one session per mode::

  SIGNOFF_MODE=<mode> CHECK_TOP_OUT=<release build>/signoff/tce_top \
    CHECK_PARTITION_OUT=<release build>/signoff/tce_source \
    CHECK_REPORTS=<scratch> sta -no_init -no_splash -exit checks/flat_timing.tcl

Every figure passed, and no endpoint came within 3 ps in any mode or corner.
The TT and FF figures of setup, and the TT figures of hold, agree with the
top's own sign-off within 0.4 ps, since the worst paths lie inside the top.
A session took 409 s (func), 215 s (scan shift) and 518 s (scan capture),
with up to 3.9 GB.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +5.0 / +158.4 / +215.2
     - +16.9 / +11.0 / +3.2
   * - scan_shift
     - +2,218.4 / +2,254.8 / +2,273.2
     - +21.3 / +12.0 / +8.1
   * - scan_capture
     - +2,188.0 / +2,233.0 / +2,256.9
     - +16.9 / +11.0 / +3.2

TNS is 0 throughout. The clk_scan arrival at each partition's 129 input
registers, against the top's mean over its own registers, is largest at SS
and smaller at TT and FF, so the partition's 20 ps hold allowance is nearest
to being used up at SS:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - u_source0
     - u_source1
     - u_source2
     - u_source3
   * - scan_shift, SS
     - +17.6
     - +6.7
     - +7.7
     - +19.7
   * - scan_shift, TT
     - +13.5
     - +2.5
     - +3.7
     - +15.5
   * - scan_shift, FF
     - +11.8
     - +0.6
     - +1.7
     - +13.7
   * - scan_capture, SS
     - +16.4
     - +5.5
     - +6.5
     - +18.5
   * - scan_capture, TT
     - +14.9
     - +3.9
     - +5.0
     - +16.9
   * - scan_capture, FF
     - +14.3
     - +3.0
     - +4.2
     - +16.2

Lines from the scan capture session::

  PASS flat_setup_wns_scan_capture_typical 2233.0 ps, TNS 0.0 ps
  PASS flat_hold_wns_scan_capture_typical 11.0 ps, TNS 0.0 ps
  PASS flat_hold_wns_scan_capture_fast 3.2 ps, TNS 0.0 ps
  flat scan_capture typical: clk_scan mean 286.0 ps over all registers, 302.9 ps at 129 input registers of u_source3 (+16.9 ps)

Not checked: all three corners still share one extraction, since the kit
has one set of RC rules, and no crosstalk delay is computed. The clock
insertion and skew check (``checks/clock_tree.tcl``) still reads SS only.
