Release 1.2
===========

Release 1.2 was built in a clean clone of commit 79d60d5 with an empty build
folder, on 8 threads, with every step below run from that one commit:

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/tce_source_spares.toml --release -j 4 --out build/signoff_release/tce_source_spares
   signoff run signoff/tce_top_spares.toml --release -j 4 --out build/signoff_release/tce_top_spares
   make handoff HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source_spares HANDOFF_TOP_SIGNOFF=build/signoff/tce_top_spares THREADS=4
   make check-handoff-bad HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source_spares HANDOFF_TOP_SIGNOFF=build/signoff/tce_top_spares THREADS=4
   make spares-route-changes

The two release bar runs and the hand-off were started as soon as ``make
signoff`` had written the pass files of the partition's and the top's
release 1.2 sign-off, while its own checks still ran.

``make signoff`` took 220.4 minutes (13,223 s, 3 h 40 min) and ended with
status 0. It built release 1.0 (both levels to GDS), the ECO of release 1.1
and the spares of release 1.2, and ran the sign-off of all six
configurations, three chains side by side, each top after its partition had
passed. The build stages ran alone until the top of release 1.0 and the ECO
partition were built (2 h 12 min); the six sign-off runs and the spare stages then shared the
machine. Its whole sign-off runs wrote their figures to ``runs/signoff.csv``
(``--record``), which is committed from that clone: the rows of releases 1.0
and 1.1 came out unchanged, and rows for the two configurations of release
1.2 were added.

.. code-block:: text

   SIGNOFF PASS tce_source: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_source_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tce_source_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS tce_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS tce_source_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults   (--release, 1,006 s)
   SIGNOFF PASS tce_top_spares: 31 passed; not applicable: antenna, rebuilt, faults   (--release, 2,278 s)
   PASS hand-off: 96 of 96 checks pass   (526 s on 4 threads)

The own checks passed on the release 1.2 hierarchy, 39 of 39 (hold-buffer
and SLVT shares, utilization, Gray pointers, flat clocks, flat setup and hold
in every mode at SS, TT and FF with one OpenSTA session per corner, scan
shift through every chain), and the four-state simulation found no unknown
control output in 3,000 core cycles. The tool's own lines of the spare
stage:

.. code-block:: text

   spares: 11 groups, 187 cells, 21.65 um2
   spares: every one of 19195 logic cells has a group within 23.9 um
   spares: 11 tie nets to route
   [INFO DRT-0199]   Number of violations = 0.
   views: LEF as in release 1.1
   spares: 11 groups, 187 cells, 21.65 um2
   spares: every one of 19337 logic cells has a group within 65.9 um (farthest input9)
   spares: 11 tie nets to route
   [INFO DRT-0199]   Number of violations = 0.
   tce_source: 11 spare flops outside the chains
   PASS scan_shift_chains_tce_source 5 of 5 chains shift, 4824 flops, longest 1199, 0 errors, 36 s
   tce_top: 11 spare flops outside the chains
   PASS scan_shift_chains_tce_top 24 of 24 chains shift, 23833 flops, longest 1199, 0 errors, 183 s
   flat scan_shift slow: clk_scan mean 390.5 ps over all registers, 410.2 ps at 129 input registers of u_source3 (+19.7 ps)

Every figure of both release 1.2 configurations equals that of the trial
build of run spares_insertion (``flow/signoff_figures.py`` on the two
reports finds no difference but tool times), and so do the route changes
(``make spares-route-changes``). Releases 1.0 and 1.1 came out of the same
run with their recorded figures, so the comment in
``constraints/tce_source.sdc`` changed nothing that they are built from.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - partition setup, worst (func, SS)
     - +59.7 ps
     - +59.8 ps
   * - partition hold, worst (scan capture, FF); scan shift, FF
     - +4.3 ps; +6.4 ps
     - +4.5 ps; +6.5 ps
   * - top setup, worst (func, SS)
     - +5.0 ps
     - +3.9 ps
   * - top hold, worst (FF)
     - +3.16 ps
     - +3.15 ps
   * - flat setup (func, SS) and hold (func and scan capture, FF)
     - +5.0 ps, +3.2 ps
     - +3.9 ps, +3.1 ps
   * - flat endpoints under 3 ps, all modes and corners
     - 0
     - 0
   * - ``clk_scan`` offset at ``u_source3``'s input registers (scan shift, SS), allowance 20 ps
     - +19.8 ps
     - +19.7 ps
   * - source clock insertion, flat; core clock
     - 282.6 to 282.9 ps; 371.8 ps
     - 282.7 to 283.0 ps; 371.8 ps
   * - partition power, functional workload; leakage
     - 4.5696 mW; 0.05121 mW
     - 4.5702 mW; 0.05141 mW
   * - top power with the four partitions; top leakage
     - 91.116 mW; 1.57001 mW
     - 91.119 mW; 1.57022 mW
   * - IR drop, partition and top (worst rail, sign-off)
     - 0.36%, 1.41%
     - 0.36%, 1.41%
   * - wire length, partition and top
     - 121,596 um, 231,429 um
     - 121,727 um, 231,541 um
   * - cells placed, partition and top (sign-off, spares included)
     - 19,319, 20,204
     - 19,506, 20,391
   * - spare and tie cells a level, area
     -
     - 187 (165 spares, 22 ties), 21.65 um2
   * - frozen: cells added (sign-off's count), removed, resized, moved
     -
     - 176, 0, 0, 0 at each level (goals 176 to 187, 0, 0, 0)
   * - frozen: nets rerouted
     -
     - partition 65, top 92 (goal at most 200)
   * - SLVT share, partition (design's own cells; with the spares)
     - 10.54%
     - 10.54%; 10.44%
   * - routed utilization, partition (design's own cells; with the spares)
     - 68.31%
     - 68.31%; 68.76%
   * - partition LEF abstract
     - 
     - as in release 1.1, byte for byte

The figures that move are explained in run spares_insertion:

- Leakage rises by 0.2 uW at each level, the 187 LVT spares and ties
  (about 1.1 nW a cell at sign-off's power corner). The spares' inputs are
  tied, so they switch nothing.
- Wire capacitance rises by 0.034 pF in the partition and 0.032 pF at the
  top, from the 11 tie nets and the wires moved beside them, and the
  switching power with it (+0.3 uW and +0.7 uW). The top's macro power
  (+2.2 uW) is the four partitions' rise.
- The top's worst setup path is the same as in release 1.1 and arrives
  1.2 ps later: group 4's tie net runs one M2 track beside two of its nets.
  The partition's slack moved by 0.1 ps where the router moved neighbouring
  wires.
- The clock arrivals move by up to 0.14 ps in the partition and 0.02 ps at
  the top, where the router moved the local wiring of 6 and 3 clock nets.

What failed on the way: a first attempt at this run, from commit a2a8e5b,
was stopped during the partition's routing, because the hand-off of the
trial build had just failed 18 of its 96 checks. The hand-off check read the
11 spare flops' clock pins of each level as unclocked registers in every
mode and corner. Commit 79d60d5 counts a spare flop's clock pin apart when
its one driver is its group's ``TIELOx1``, and adds the bad case
``spare_clock_open``, in which such a pin on an undriven net fails. The run
above was then started from an empty build folder.

The altered hand-offs of ``make check-handoff-bad`` were run on the release
hand-off: each of the 11 cases fails at its item, the new
``spare_clock_open`` among them.

Not run in this run: ``make signoff-all`` (the own checks on the hierarchies
of releases 1.0 and 1.1, which are unchanged from runs release_1_0 and
release_1_1), ``make check-mode-power`` and the mutant equivalence proofs,
which are not part of ``make signoff``.
