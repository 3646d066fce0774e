Partition ECO for the timestamp enable
======================================

Release 1.1 adds bit [1] ``timestamp_enable`` to the source register
``control``. It was made as a functional ECO on the routed partition of run
release_1_0, so that every other cell, wire and the clock tree keep their
signed-off layout. The RTL, model and bench changes are
``eco/timestamp_enable.patch``, which make applies to a copy of the sources
in ``build/eco/tree``. The stages, in ``build/tce_source_eco`` on 8 threads,
were run at commit fa308fb on the release partition rebuilt from commit
6845ad1:

.. code-block:: text

   make LEVEL=tce_source BUILD=build/tce_source_eco THREADS=8 gds
   make THREADS=4 eco-views
   make THREADS=8 signoff-source-eco

Method
------

No tool computes a functional patch, so ``flow/eco_patch.py`` finds it. It
reads the routed release database and the netlist that synthesis gives for
the patched RTL, and simulates both on 4,096 random register and port states
with ``scan_en`` at 0. Registers keep their names, so every register input,
clock gate enable and output port can be compared. With the new register at
its reset value of 1, all 5,180 endpoints of the netlist equal the
database's, which confirms that the rest of the design is unchanged. With
the new register free, 33 endpoints change.

The patch is built from the netlist's own gates, but only where a function
depends on the new register. Every other input of those gates is taken from a
database net of the same value. Where a changed net of the netlist equals a
database net once the new register is held at 1, that net's loads are moved
to the new function one at a time. A move is kept only if no endpoint gets
worse and the number of differing bits falls, because the database can share
such a net with logic that keeps its release function. One move, at the
record decoder's data-type decode, made all 33 endpoints equal. Dead gates
would be swept at the end, and here there were none. Sign-off's equivalence
check then proves the routed netlist against the patched netlist.

.. code-block:: text

   eco patch: 19312 cells in the database, 17321 in the netlist, new registers ['u_source_config.timestamp_enable_reg']
   eco patch: 5180 endpoints compared, 33 changed
   eco patch: 126 nets depend on the new registers, 89 meet the database first, 1 substituted, 0 endpoints still differ
   eco patch: 6 cells and 1 registers added, 1 pins rewired, 0 cells removed; all 5180 endpoints equal the netlist on 4096 random states

``flow/eco_function.tcl`` applies it to ``build/tce_source/final.odb``. Fill
is removed and placed again by the finish stage. The new register is a scan
flop (``SDFHx1``) on the clock net and scan enable of
``u_source_config.trace_enable_reg`` and goes into the chain just ahead of
it, so both links of the chain stay on one clock net and no lockup latch is
needed. The new gates start at the centre of their neighbours and are
legalized with every release cell locked. The nets at the new cells and at
the rewired pin are routed again, with the clock root nets' spacing rule
taken off while the detailed router runs, as in the electrical ECO stage.

.. code-block:: text

   eco: u_source_config.timestamp_enable_reg is a scan flop on the clock net clknet_leaf_18_source_clock_regs, ahead of u_source_config.trace_enable_reg
   eco: 7 cells added, 1 of them registers, 1 pins rewired
   eco: 20 nets to route again
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

Synthesis took 20 s, the patch 16 s, the ECO stage 335 s and the finish stage
28 s. The global-route estimate gave setup +107.6 ps and hold -2.9 ps. No
repair followed, because sign-off's extracted figures below are those that
count, and they met.

Result
------

``signoff run signoff/tce_source_eco.toml`` gave ``SIGNOFF PASS
tce_source_eco: 28 passed``. The configuration names the patched copy's RTL
and bench and sets ``files.synth`` to the patched netlist. Its ``[frozen]``
table starts from the release database and keeps ports, pins, pin order,
outline, placement and clock tree, with the new register as the only
exception (a new sink of the clock tree).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells added
     - at most 10
     - 7
   * - cells removed, resized, moved
     - 0
     - 0, 0, 0
   * - nets rerouted
     - at most 200
     - 153
   * - route violations
     - 0
     - 0

The router rerouted 153 nets, the 20 touched ones and neighbours that it
moved to clear the 82 markers of its first pass.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Release 1.0 (run release_1_0)
     - Release 1.1 ECO
   * - setup, func SS
     - +59.7
     - +59.7
   * - hold, func FF
     - +9.0
     - +9.0
   * - hold, scan shift FF
     - +7.3
     - +6.4
   * - hold, scan capture FF
     - +4.3
     - +4.3
   * - IR drop, worst rail
     - 0.36%
     - 0.36%
   * - power, functional workload
     - 4.57 mW
     - 4.57 mW

The new logic sits on the admission path, which is not the partition's
worst, so the worst setup figure did not move. The worst hold in scan shift
at FF fell by 0.9 ps, on the input path from ``trace_valid`` to
``u_record_decoder.record_valid_reg``, whose clock net is not one that the
ECO touched. The cause was not traced further. It stays above the worst
hold of the partition (+4.3 ps, scan capture). The abstract LEF written from the changed
database equals release 1.0's byte for byte. The Liberty views differ in the
last digits of some arcs and pin capacitances, from the rerouted neighbours.

The bench run that covers the bit, ``+test=timestamp_enable``, fails on the
release 1.0 RTL. It was run with the copy's RTL replaced by release 1.0's
(``signoff run signoff/tce_source_eco.toml --only bench``):

.. code-block:: text

   ERROR: source 0: after the restart at beat 1, no record sent after the reset resumes the stream: source 0: got timestamp e000000000010033 (beat 66, core cycle 409), expected atom 0 of record 87 ...
   ERROR: timestamp_enable: source 0: timestamp e000000000010033 is decoded, though it was sent while timestamp_enable was 0
   BENCH FAIL

The random run with seed 1 fails there as well, since its case file writes
``control`` values 0 and 1, and 1 now clears ``timestamp_enable``. On the
patched RTL both pass.

Not checked, and weak points
----------------------------

- The patch's equality on random states is only the search. The proof is
  sign-off's equivalence check, which compares in the functional mode with
  ``scan_en`` and ``test_mode`` at 0. The chain through the new flop is
  checked by the scan shift simulation of the changed hierarchy (run
  release_1_1).
- The bench holds 12 runs, the most that sign-off takes. The changed
  partition's list runs ``timestamp_enable`` in place of the second random
  seed, which still runs in the top's bench of the changed hierarchy.
- The random case files write ``control`` values 0 and 1 only, so after
  their first such write they run with ``timestamp_enable`` at 0 and send no
  timestamp. They were kept byte for byte, so that release 1.0's bench runs
  them unchanged.
- A second mutant draw (seed 2, outside the configuration) left two
  survivors in ``record_decoder``, neither on a changed line: a restart word
  that carries the input record's low bits (the specification only says that
  it carries no data, and the top discards it) and a command clock gate held
  open, which adds loads of registers with no effect on any output. Neither
  has a test.
- Software that re-enables tracing by writing 1 to ``control`` clears
  ``timestamp_enable`` as well. The integration notes say to write 3.
