Hand-off views that link and time as delivered
==============================================

The committed constraints source the sign-off command's helper and select
the mode by a variable, and the integration notes asked the integrator to
rewrite every port delay by hand. ``make handoff`` now writes a plain SDC for
each level, mode and corner, delivers both netlists with bused ports, and
ends with ``make check-handoff``, which reads only the hand-off folder, the
kit's Liberty and the RAM models in fresh sessions.

The run used the databases and whole sign-off runs of source_outline and
top_signoff, with the partition's constraints as committed at 429cfb1
(``make handoff`` with ``HANDOFF_*`` pointing at a copy of that build). All
94 checks passed.

.. code-block:: text

   PASS link yosys tce_top with 4 tce_source: hierarchy -check clean
   PASS link sta tce_top with 4 tce_source: 4 copies, 0 cells without a Liberty view, 0 warnings
   PASS ports tce_source netlist, LEF and Liberty: 17 ports (5 buses) in the netlist, LEF and 3 Liberty views
   PASS ports tce_top netlist, LEF and Liberty: 34 ports (15 buses) in the netlist, LEF and 3 Liberty views
   PASS timing tce_source scan_capture FF hold: 5.084 ps, sign-off 5.085 ps, difference -0.001 ps
   PASS timing tce_top func SS setup: 14.225 ps, sign-off 14.225 ps, difference -0.000 ps

Each plain file states every port delay from the edge at the clock's port,
with the reference register's late arrival in a ``-max`` delay and its early
arrival in a ``-min`` delay. Against the committed SDC every endpoint agreed
within 0.0006 ps (19,674 endpoints of the partition in func at SS, 9,592 of
the top in scan shift at SS). All 36 worst setup and hold slacks of the two
levels, three modes and three corners equal the sign-off runs' within
0.001 ps. The tolerance of the check is 0.05 ps: both figures are rounded to
0.001 ps, while a changed delay, exception or uncertainty moves the slack by
picoseconds.

The partition's view carries no check on its reset pins, and in the scan
modes none on its source-side pins, so check_setup at the top lists 8
endpoints in func, and 548 (scan shift) and 552 (scan capture) endpoints with
4 unclocked ``clk_src`` pins in the scan modes. The check names them and
does not fail on them, since the partition's sign-off and the flat check time
them.

``make check-handoff-bad`` (``tests/checks/bad_handoff.py``) altered copies
of the hand-off, and each failed at its item:

.. list-table::
   :header-rows: 1

   * - Altered copy
     - Failed at
   * - LEF port ``fifo_pop`` renamed
     - ports
   * - ``fifo_pop`` an output in ``tce_source_FF.lib``
     - ports
   * - partition netlist with escaped bus bits
     - Yosys link and OpenSTA link
   * - ``trace_data`` one bit short
     - OpenSTA link (size 127 against 128)
   * - SDC naming a port ``axis_ready``
     - constraints (unmatched object)
   * - AXI output delays removed
     - check_setup (95 unconstrained endpoints)
   * - setup uncertainty 20 ps higher
     - setup (-20.000 ps)
   * - ``tce_top_FF.spef`` deleted
     - missing file

Not checked: the partition's routed netlist is already written with bused
ports by this OpenROAD, so the bus conversion changed nothing on it and was
exercised only on the altered copy. ``make handoff`` without sign-off runs
fails at the slack items, since it has no figures to compare with.

Altered copies of the release hand-off
--------------------------------------

Run handoff_bad_release repeated ``make check-handoff-bad`` on the hand-off
of run release_1_0, with that run's sign-off reports as the reference and
its own output folder::

  make check-handoff-bad THREADS=4 HANDOFF_OUT=<release build>/handoff \
    HANDOFF_BAD=<scratch>/handoff_bad \
    HANDOFF_SOURCE_SIGNOFF=<release build>/signoff/tce_source \
    HANDOFF_TOP_SIGNOFF=<release build>/signoff/tce_top

All nine cases failed at their items, in 97 s. Lines from its output::

  PASS lef_port_renamed fails at ports.tce_source: FAIL ports tce_source netlist, LEF and Liberty: 2 differences: LEF fifo_pop missing; LEF fifo_pull extra
  PASS short_bus fails at link.sta: FAIL link sta tce_top with 4 tce_source: 4 copies, 0 cells without a Liberty view, 4 warnings (Warning 200: ... instance u_source0 port trace_data size 127 does not match net size 128.)
  PASS unconstrained_outputs fails at timing.tce_top.func.FF.check_setup: FAIL timing tce_top func FF check_setup: 95 unconstrained endpoints, first axis_tdata[0] ...
  PASS uncertainty_raised fails at timing.tce_source.func.SS.setup: FAIL timing tce_source func SS setup: 53.128 ps, sign-off 59.727 ps, difference -6.599 ps

The raised uncertainty costs the release partition 6.6 ps rather than 20
ps, because its worst functional path at SS (+59.7 ps, ``fifo_pop`` to
``u_async_fifo.u_head_gate``) is timed on ``clk_core``. The worst
``clk_src`` path (+73.1 ps, ``trace_data[105]`` to
``u_record_decoder.record[105]_reg``) falls by the 20 ps to +53.1 ps.
