Flat timing with one session per corner
=======================================

The flat checks link the top with four copies of the partition and time
them with the sign-off parasitics of both levels. The flat timing check read
the SS, TT and FF cell libraries into one OpenSTA session and made each
corner a scene with ``define_scene``, given its own libraries by name. Every
such session printed warning 1111 56 times, 224 times over the three modes
and the clock tree check, for example:

.. code-block:: text

   Warning 1111: cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x1_ASAP7_75t_R A -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XOR2x1_ASAP7_75t_R.
   Warning 1111: cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/HAxp5_ASAP7_75t_R A -> SN timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/HAxp5_ASAP7_75t_R.

Cause
-----

The kit's FF library of RVT simple cells is a later release (250407) than
the other 44 libraries (211120). Its seven XOR2, XNOR2 and HAxp5 cells have
the conditional arcs of the other corners (``when : "!B"`` and
``when : "B"``) and, from each input to Y or SN, one more arc without a
condition that is non-unate. The SS and TT cells have no such arc.

OpenSTA 3.1.0 builds the timing graph from the cell read first under each
name, which was SS. A scene takes an arc's tables from its own library where
that library has an arc with the same pins, role, condition and
transitions, and warning 1111 lists each arc of a scene's cell that has no
such partner. This was checked on a netlist with one instance of each of the
606 FF cells, every input driven through a buffer, by comparing the delay of
every arc at the fast scene with that of a session that reads only the FF
libraries:

.. list-table::
   :header-rows: 1

   * - Libraries read, in order
     - Arcs in the graph
     - Arcs whose FF delay differs
   * - FF
     - 42,089
     - (reference)
   * - SS, TT, FF (as the check read them)
     - 42,033
     - 0
   * - TT, FF, SS
     - 42,033
     - 0
   * - SS, FF
     - 42,033
     - 0
   * - FF, TT, SS
     - 42,089
     - 0

Every arc that two sessions share has the FF library's delay to 0.001 ps,
driver buffers, clock-to-output arcs and timing checks included. The 56
missing arcs are the four transitions of the 14 unconditional timing groups
of the seven RVT cells, so the only effect at FF is that a shared session
never times them. The SS and TT scenes of a session that reads SS first
agree in the same way with sessions of SS or TT alone. The order of reading
matters. With FF read first, the graph has those arcs, and the SS and TT
scenes then time them with the FF tables, because they have no partner
there. ``report_dcalc`` at the slow scene of such a session shows
the FF library's conditions on that arc only:

.. code-block:: text

   Arc sense: negative_unate
   A ^ -> Y v
   P = 1.00 V = 0.63 T = 100.00
   ...
   Arc sense: non_unate
   A v -> Y v
   P = 1.00 V = 0.77 T = 0.00

The unconditional arcs are faster than the conditional ones on some
transitions (``XOR2x1_ASAP7_75t_R`` A to Y, fall to fall: 9.2 ps against
19.1 ps at 20 ps input slew and 2 fF). In a netlist of a few flops, a path
through ``XOR2x1_ASAP7_75t_R`` held by 40.27 ps in the shared session and by
38.83 ps with the FF libraries alone.

In the design, each partition copy has 284 RVT ``XOR2x2`` and ``XNOR2x2``
cells and the top 476. Over every register-launched endpoint within 40 ps
of hold at FF, in func and scan capture, the two kinds of session differ
only at ``u_packet_formatter.low_difference[9]_reg/D`` of each copy, which
a shared session holds 2.9 ps too well, and at ``low_difference[2]``
(40.50 ps shared, 37.95 ps). The path of ``u_source0`` in the shared
session:

.. code-block:: text

   30.70  145.74 ^ u_source0/u_record_decoder.command_value[9]_reg/QN (SDFHx1_ASAP7_75t_L)
   21.88  181.17 v u_source0/u_packet_formatter.low_difference[9]_reg_D_XNOR2x2_ASAP7_75t_R_Y_A_XNOR2x2_ASAP7_...
   17.99  199.31 v u_source0/u_packet_formatter.low_difference[9]_reg_D_XNOR2x2_ASAP7_75t_R_Y/Y (XNOR2x2_ASAP7...
                  33.04   slack (MET)

and with the FF libraries alone, where the other launch edge is now the
earliest through the first XNOR2x2:

.. code-block:: text

   29.03  144.07 v u_source0/u_record_decoder.command_value[9]_reg/QN (SDFHx1_ASAP7_75t_L)
   19.37  178.46 ^ u_source0/u_packet_formatter.low_difference[9]_reg_D_XNOR2x2_ASAP7_75t_R_Y_A_XNOR2x2_ASAP7_...
   17.78  196.39 v u_source0/u_packet_formatter.low_difference[9]_reg_D_XNOR2x2_ASAP7_75t_R_Y/Y (XNOR2x2_ASAP7...
                  30.11   slack (MET)

Neither endpoint is near the worst hold at FF, so no figure of the check
moves.

Fix
---

``checks/flat_design.tcl`` reads only the libraries of the corners named
in ``FLAT_CORNERS`` (default all three) and fails when a message from
reading the libraries or defining the scenes says that a cell, port or arc
was not found. With this kit, a session of SS and FF or of TT and FF
therefore fails. The Makefile runs ``checks/flat_timing.tcl`` in one session
for each mode and corner, the three corners of a mode side by side, and
``checks/clock_tree.tcl``, which measures at the slow corner, with
``FLAT_CORNERS=slow``. The clock tree check stops when the slow corner is
left out. The FIGURE, PASS and FAIL lines and the report names are
unchanged, and each session still runs on ``THREADS`` threads. The mode
power check reads the TT libraries only and was not changed.

Each port budget of the top SDC counts from ``at_mean_arrival``, which picks
the register nearest the mean clock arrival at every corner of the session.
With one corner per session it picks the register for that corner alone, as
sign-off's own sessions do. The port paths therefore move at every corner,
by at most 2.4 ps among the reported paths (``rst_core_n`` in scan
capture), and none of them is the worst hold path of its mode and corner.

Bad input
---------

The check must fail when the libraries of a session do not match. With
``FLAT_CORNERS="slow fast"`` it stops after reading the libraries, in 12 s,
with status 2:

.. code-block:: text

   ERROR the libraries of slow fast do not match in 28 places, such as
     Warning 1111: cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/HAxp5_ASAP7_75t_R A -> SN timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/HAxp5_ASAP7_75t_R.

An unknown or empty ``FLAT_CORNERS``, a missing netlist or SPEF, and
``FLAT_CORNERS=fast`` for the clock tree check also stop with status 2.

Results
-------

Both runs used the sign-off outputs of a fresh ``make signoff`` of release
1.0 (SIGNOFF PASS at both levels), four threads and at most two sessions at
once, with the reports in a scratch folder. Before is the script as it was,
one session per mode. After is one session per mode and corner. Slack is in
ps. TNS is 0 and no endpoint is under 3 ps in any mode or corner, before or
after.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before / after
     - Hold before / after
   * - func
     - SS
     - +5.0 / +5.0
     - +16.9 / +16.9
   * - func
     - TT
     - +158.4 / +158.7
     - +11.0 / +11.0
   * - func
     - FF
     - +215.2 / +214.7
     - +3.2 / +3.2
   * - scan_shift
     - SS
     - +2,218.4 / +2,218.4
     - +21.3 / +21.3
   * - scan_shift
     - TT
     - +2,254.8 / +2,254.8
     - +12.0 / +12.0
   * - scan_shift
     - FF
     - +2,273.2 / +2,273.2
     - +8.1 / +8.1
   * - scan_capture
     - SS
     - +2,188.0 / +2,188.0
     - +16.9 / +16.9
   * - scan_capture
     - TT
     - +2,233.0 / +2,233.0
     - +11.0 / +11.0
   * - scan_capture
     - FF
     - +2,256.9 / +2,256.9
     - +3.2 / +3.2

The worst functional setup at TT and FF is ``axis_tready`` into
``u_output.output_beat[52]_reg``, and only the clock latency of its input
delay changed (259.04 to 258.72 ps at TT, 206.37 to 206.85 ps at FF). The
worst hold at FF in func and scan capture is
``u_candidates.written_row[3]_reg`` into the write data of
``u_buckets.g_way[1].u_ram.u_ram`` at 3.16 ps, which passes through no XOR
or XNOR cell. The clock tree check gives the same figures as before
(``clk_core`` 371.8 ps insertion and 40.7 ps skew).

.. list-table::
   :header-rows: 1

   * - Session
     - Before (s, GB)
     - After, SS / TT / FF (s)
     - After (GB)
   * - func
     - 383, 3.8
     - 171 / 158 / 171
     - 1.7
   * - scan_shift
     - 221, 3.5
     - 105 / 109 / 106
     - 1.6
   * - scan_capture
     - 470, 3.9
     - 193 / 196 / 197
     - 1.7
   * - clock tree
     - 437, 3.8
     - 191 (SS only)
     - 1.7

The nine sessions take 1,404 s in all against 1,074 s for the three shared
ones, and half the memory each. The machine was running other builds at the
same time, so the times are approximate.

Not checked
-----------

The make targets were not run, since they write the shared report folder.
The sessions were started by hand with the same environment. The three
corners still share one extraction, and no crosstalk delay is computed.
Whether the unconditional arcs of the later FF release are right, and why
SS and TT lack them, was not examined. The extra arcs were compared with the
shared session only at endpoints launched by registers within 40 ps of hold
and 400 ps of setup at FF, in func and scan capture.
