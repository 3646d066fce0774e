Mutant equivalence
==================

Run mutant_equivalence settles the top's three mutant survivors of run
release_1_0 (18, 27 and 95) by formal equivalence. All three lie in
``tce_source``, so each is proven on the partition's source side, on the
smallest unit that holds the mutated logic. The top places four copies of the
same partition, so a mutant that changes nothing at the partition's
boundary changes nothing in the top, whichever copy carries it.

``make check-mutant-equivalence`` runs ``checks/mutant_equivalence.py``. It
copies ``rtl/`` twice into ``build/checks/mutants/NAME``, applies the
mutant's patch from ``tests/cases/mutants/`` to the second copy, builds a
miter of the two copies with Yosys (``read_slang``) and proves it with sby.
It prints ``PASS``, ``FAIL`` or ``UNDECIDED`` for every mutant, and exits
non-zero unless every mutant passes. The target is not part of ``make ci``.

Model
-----

Every register without a reset value is left free in each copy, with its own
power-up value, so no proof rests on equal power-up state. The clock gates,
their latches and the mutated clock edge are modelled exactly with
``multiclock on`` (``clk2fflogic``). One solver step is half a
``clk_src`` cycle and the clock alternates. The unit's inputs, and the
neighbours' outputs that feed it, change only in the step of a rising edge,
because every one of them is launched by a flop on the same clock (the
synchronized reset and the FIFO's clear are set asynchronously, and are
modelled as changing at an edge). The reset port is held low for the first
two edges, which is what the reset synchronizer gives after any assertion of
``rst_src_n`` (specification, section Reset handshake). Outputs are compared
from the third edge on, in the step before each rising edge, which is where
the next stage samples them. Functional mode is proven: ``test_mode`` and
``scan_en`` are 0.

A proof is k-induction with Yices (``smtbmc yices``) that closes, or ABC's
``pdr``. The miters assert, besides the outputs, the state relations that
make the induction close (for example, that the two copies hold the same
word in every occupied slot of the byte queue). These are proven with the
outputs, never assumed. Every model also has a cover statement that must be
reached within 40 steps, so contradictory assumptions would give
``UNDECIDED`` rather than a vacuous pass. A proof that does not close is
followed by a 40-step bounded search, which turns it into ``FAIL`` with a
counterexample or leaves it ``UNDECIDED``.

Boundaries and assumptions
--------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Patch
     - Unit and compared outputs
     - Assumptions, and where each is proven
   * - 18
     - ``top_18.patch``: ``tce_clock_gate`` gets a parameter
       ``INVERT_CLOCK`` (default 0) that inverts ``clk`` in the AND term
       only, and slot 5 of ``byte_packer`` sets it
     - ``byte_packer``: ``write_valid``, ``write_kind`` and ``write_data``
       while ``write_valid`` is 1, ``stream_word_written``, ``pack_refund``,
       ``flush_due``, ``flush_done``
     - clear while reset and reset timing (fifo_clear, source_ports); the
       formatter's count and fill are 0 while ``stream_valid`` is 0
       (source_ports); the byte queue never wraps onto an unread word
       (queue_bound)
   * - 27
     - ``top_27.patch``: ``~reset_n`` becomes ``~1'b1`` in the enable of
       ``u_value_gate``
     - ``address_encoder`` with ``packet_formatter`` (the rest of
       ``tce_source`` cut away, the reset synchronizer kept):
       ``stream_valid``, ``stream_fill``, ``stream_count``,
       ``format_refund``, and ``stream_bytes`` while ``stream_valid`` is 1
     - clear while reset (fifo_clear); the byte packer never uses
       ``stream_bytes`` while ``stream_valid`` is 0 (byte_packer_stream);
       the command inputs are otherwise free
   * - 95
     - ``top_95.patch``: ``offset != '0`` becomes ``1'b1`` in the idle
       count
     - ``byte_packer``, as for 18
     - as for 18, without the queue bound

The parameter in the patch of mutant 18 leaves every other clock gate as it
is, and the gate's latch still opens on the low phase of the true clock, as
in the mutant that sign-off drew (``clk`` inverted in ``clk &
enable_latched`` of that one instance). In the partition all four copies
carry it, while sign-off mutated ``u_source1`` only. The partition is proven
equivalent for every input sequence and power-up state, so the one-copy
mutant of the top follows.

Under mutant 18 the slot's clock also opens in reset, and the slot then
loads at the falling edge while the original loads at the rising edge. The
first proof attempt stopped there, on the asserted slot equality, not on an
output: the FIFO's clear holds the write port idle in those cycles and empties
the queue. The slot equality is therefore asserted only while the clear is 0.

Each unit stops where its outputs enter identical, unmutated logic. The
neighbours' outputs that the unit reads are free inputs, shared by the two
copies, except for the properties listed. Those are proven on one copy of the
RTL:

.. list-table::
   :header-rows: 1

   * - Property
     - Statement
     - Model
   * - fifo_clear
     - ``async_fifo`` holds ``write_clear`` at 1 whenever ``write_reset_n`` is
       0
     - the FIFO alone, both clocks and both resets free
   * - source_ports
     - the synchronized source reset is low for the first two edges, and after
       the first edge ``stream_count`` and ``stream_fill`` are 0 whenever
       ``stream_valid`` is 0
     - the source side of ``tce_source``, FIFO outputs free
   * - queue_bound
     - the words in the byte queue plus the words completed in the cycle never
       exceed 23, so no slot is written while it holds an unread word
     - the source side of ``tce_source``, FIFO outputs free; the proof also
       asserts the byte balance of the queue credit below
   * - byte_packer_stream
     - the unmutated byte packer against itself, the second copy fed other
       ``stream_bytes`` while ``stream_valid`` is 0
     - the ``byte_packer`` miter with no patch

The queue bound is the credit rule of the specification (section Record
admission) at the byte packer. Its induction closes on a byte balance: the
queue room, its pending refund, the reserved bytes of the command stage and
of both formatter stages, the stream stage (its count and refund, or 7 bytes
for a fill), the packer's refund, 8 bytes per word in the queue and in the
byte window, the offset, and 7 bytes for a pending restart always add up to
185 bytes (``8 * FIFO_DEPTH - 7``). With the room never below 10 bytes
outside a drop episode (7 inside one), the balance leaves at most 23 words.
ABC ``pdr`` on the queue bound alone did not finish in 1,500 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Proof
     - Engine
     - Result
     - Time
   * - mutant 18
     - k-induction, 6 steps
     - PASS
     - 137 s
   * - mutant 27
     - k-induction, 12 steps
     - PASS
     - 5.4 s
   * - mutant 95
     - k-induction, 6 steps
     - PASS
     - 223 s
   * - fifo_clear
     - pdr
     - PASS
     - 0.5 s
   * - source_ports
     - pdr
     - PASS
     - 1.2 s
   * - queue_bound
     - k-induction, 16 steps
     - PASS
     - 501 s
   * - byte_packer_stream
     - k-induction, 6 steps
     - PASS
     - 174 s

The proofs ran three at a time, and the whole target took 504 s. Every cover
statement was reached. The driver's lines::

  PASS lemma byte_packer_stream: smtbmc yices, induction of 6 steps, 173.8 s
  PASS property fifo_clear: abc pdr, unbounded, 0.5 s
  PASS property queue_bound: smtbmc yices, induction of 16 steps, 500.6 s
  PASS property source_ports: abc pdr, unbounded, 1.2 s
  PASS top_18: smtbmc yices, induction of 6 steps, 137.0 s
  PASS top_27: smtbmc yices, induction of 12 steps, 5.4 s
  PASS top_95: smtbmc yices, induction of 6 steps, 222.8 s

Bad input
---------

``tests/cases/mutants/bad_flush_compare.patch`` flips the compare of
``flush_due`` in ``byte_packer`` (``>=`` becomes ``<``), which is not
equivalent. ``make check-mutant-equivalence
MUTANT_EQUIVALENCE_OPTIONS="--patch
bad_flush_compare=tests/cases/mutants/bad_flush_compare.patch=byte_packer"``
gives a failed induction and then a counterexample from the bounded search
at step 8 (the fourth ``clk_src`` cycle), and ``make`` exits with status 2::

  FAIL bad_flush_compare: assert (gold_flush_due == gate_flush_due); (byte_packer_miter.sv:157) fails at step 8, trace search/engine_0/trace.vcd

Not checked
-----------

The scan modes were not modelled (``test_mode`` and ``scan_en`` at 0), and
neither was the read side of the FIFO, which sees the same write port in
both designs. The model is zero-delay. Mutant 18 moves the capture of one
slot to the falling edge of ``clk_src``, a half-cycle path that only timing
analysis can judge, and no timing of the mutant was run. The asynchronous
assertion of a reset is modelled at a clock edge. A single miter of the whole
source side, with ``pdr``, did not finish within a few minutes and was
dropped in favour of the units above.

Release 1.1 survivor 97
-----------------------

A second mutant draw on the changed partition (the mutants item of
``signoff/tce_source_eco.toml`` with ``--seed 2``) leaves one survivor, 97
in ``record_decoder``. It holds ``accept_data | drop_start`` at 1 in
``command_load``, so the clock gate of the command registers stays open and
``command_valid`` is asserted in every cycle without a clear. The extra
commands have type NONE, 0 reserved bytes and no restart, recovery or atom
flush, and the formatter passes each of them on as a stream beat of 0
bytes. ``command_value``, ``held_value``, ``held_differ`` and
``address_packet`` differ inside the partition.

``make check-mutant-equivalence-eco`` makes the patched sources of release
1.1 (``make eco-tree``) and runs the driver with ``--tree build/eco/tree``.
Every unit, property and lemma is then read from the RTL of that copy, and
the mutants of release 1.1 are run in place of the top's three. The driver
refuses ``source_eco_97`` without ``--tree``, since its patch also applies
to release 1.0's ``record_decoder.sv`` with an offset. The model is the one
described above, with one difference: outputs are compared from the third
edge and the state relations from the fourth.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Patch
     - Unit and compared outputs
     - Assumptions, and where each is proven
   * - 97 of the seed 2 draw
     - ``source_eco_97.patch``: ``accept_data | drop_start`` becomes
       ``1'b1`` in ``command_load``
     - ``tce_source`` without ``byte_packer`` and ``async_fifo``
       (``decoder``): the synchronized reset, ``direct_valid``,
       ``direct_kind``, ``direct_data``, ``flush_idle``, ``stream_fill``,
       ``stream_count`` and ``format_refund`` in every cycle,
       ``stream_valid`` of the mutant wherever the original's is 1, and
       ``stream_bytes`` while the original's ``stream_valid`` is 1
     - clear while reset (fifo_clear); reset timing, and no count or fill
       while ``stream_valid`` is 0 (source_ports); the byte packer takes a
       beat of 0 bytes as an idle cycle and never uses ``stream_bytes``
       while ``stream_valid`` is 0 (byte_packer_empty). The packer's other
       outputs and the FIFO's ``freed_words`` and ``pad_due`` are free

The lemma byte_packer_empty is the ``byte_packer`` miter with the define
``EMPTY_BEATS`` and no patch. Its second copy also gets ``stream_valid`` in
cycles where the first is idle, with count and fill at 0 and other bytes,
and its ``window_valid`` may then be 1 where the first copy's is 0. Every
other relation is that of byte_packer_stream. The unit's outputs meet
exactly the lemma's inputs, and the byte packer's outputs are the FIFO's
write port, so the partition's ports are the same under the mutant.

The first proof attempt failed in its base case, on the timestamp
differences at the third edge. The decoder's input register has no reset,
and the timestamp registers load in reset from the copies' own power-up
values, so the state relations were moved to the fourth edge. The bounded
search of the second attempt then gave a real trace on
``u_address_encoder.previous``, with a source reset asserted again after the
first one. The mutant loads ``command_value`` while the clear is set, and
``previous`` and ``previous_time`` load it in reset. A clear also sets
``full`` and ``time_full``, so the next address and the next timestamp go
out whole and the stale values are never read. ``previous`` is therefore
compared while ``full`` is 0, ``previous_time`` while ``time_full`` is 0, and
the three differences in the first stage of a timestamp that is not sent
whole. ``command_value`` and ``held_value`` are compared behind a valid
command of the original. These relations are proven with the outputs.

.. list-table::
   :header-rows: 1

   * - Proof
     - Engine
     - Result
     - Time
   * - source_eco_97
     - k-induction, 12 steps
     - PASS
     - 25.7 s
   * - byte_packer_empty
     - k-induction, 6 steps
     - PASS
     - 205.3 s
   * - fifo_clear
     - pdr
     - PASS
     - 0.6 s
   * - source_ports
     - pdr
     - PASS
     - 1.7 s

The target ran from an empty build folder, beside other builds, and took
213 s with ``make eco-tree``. Every cover statement was reached, the
mutant's own beat of 0 bytes among them. The driver's lines::

  PASS lemma byte_packer_empty: smtbmc yices, induction of 6 steps, 205.3 s
  PASS property fifo_clear: abc pdr, unbounded, 0.6 s
  PASS property source_ports: abc pdr, unbounded, 1.7 s
  PASS source_eco_97: smtbmc yices, induction of 12 steps, 25.7 s

The top's three proofs were run again with the changed driver and the
changed ``byte_packer`` miter, on ``rtl/``, and all pass as before. They ran
beside other builds, so the times are longer than those above::

  PASS lemma byte_packer_stream: smtbmc yices, induction of 6 steps, 229.4 s
  PASS property fifo_clear: abc pdr, unbounded, 0.5 s
  PASS property queue_bound: smtbmc yices, induction of 16 steps, 692.1 s
  PASS property source_ports: abc pdr, unbounded, 1.7 s
  PASS top_18: smtbmc yices, induction of 6 steps, 180.9 s
  PASS top_27: smtbmc yices, induction of 12 steps, 6.1 s
  PASS top_95: smtbmc yices, induction of 6 steps, 315.5 s

The whole run took 696 s. ``bad_flush_compare`` still fails at step 8, now
reported at line 183 of the miter.

Bad input of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/mutants/bad_command_load.patch`` holds the same term at 0, so
no accepted record loads a command, which is not equivalent. A fourth field
of ``--patch`` names the defines of a case. ``make
check-mutant-equivalence-eco MUTANT_EQUIVALENCE_OPTIONS="--patch
bad_command_load=tests/cases/mutants/bad_command_load.patch=decoder"``
gives a failed induction and a counterexample from the bounded search at
step 12, and ``make`` exits with status 2::

  FAIL bad_command_load: assert (!gold_command_valid || gate_command_valid); (decoder_miter.sv:277) fails at step 12, trace search/engine_0/trace.vcd

The first failing assertion is a state relation. With the state relations
taken out of a copy of the miter, the same search fails at step 18 on
``stream_valid``, ``stream_count``, ``format_refund`` and ``stream_bytes``,
the byte packer's port.

``tests/cases/mutants/bad_empty_beat.patch`` makes the byte packer restart
its idle count on every ``stream_valid``, so a beat of 0 bytes delays the
flush of a partial word. With ``--patch
bad_empty_beat=tests/cases/mutants/bad_empty_beat.patch=byte_packer=EMPTY_BEATS``
the lemma's miter fails at step 8, the fourth ``clk_src`` cycle::

  FAIL bad_empty_beat: assert (gold_idle_cycles == gate_idle_cycles); (byte_packer_miter.sv:204) fails at step 8, trace search/engine_0/trace.vcd

Not checked in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

As for the top's survivors, the scan modes were not modelled and the model
is zero-delay. The proof covers survivor 97 only. The draw was made outside
the sign-off configuration, and sign-off's own proof of the mutant, which
cuts out instances, ends with ``Networks are not equivalent``, so sign-off
still lists it as a survivor.

Release 1.4
-----------

Sign-off's draw on the RTL of release 1.4 leaves the same three survivors of
the top (18, 27, 95, at the same lines). The proofs were run again with
``make check-mutant-equivalence`` at commit 75e4ca2 and two harnesses had to
change:

- ``formatter_miter.sv`` left ``u_source_config.address_full`` free in each
  copy, so the copies could disagree on it and one address went out with 9
  bytes against 8 at step 16. It is now one input shared by both copies, and
  the atom port takes the 3-bit length and 48-bit packet of release 1.4
  (Yosys had padded the old widths, so lengths 5 and 6 were never
  presented).
- ``queue_bound.sv`` asserted the removed ``queue_low`` register. It now
  counts the words written to the FIFO since its clear and not yet freed,
  assumes that no more words are freed than are outstanding (the new
  property ``fifo_freed``), and asserts the balance of ``word_room``, the
  stage bytes and the outstanding words, from which the byte queue's room
  stays 8 bytes above the word room.

.. code-block:: text

   PASS lemma byte_packer_stream: smtbmc yices, induction of 6 steps, 135.6 s
   PASS property fifo_clear: abc pdr, unbounded, 0.5 s
   FAIL property fifo_freed: assert (freed_words <= outstanding); (fifo_freed.sv:65) fails at step 50, trace prove/engine_0/trace.vcd
   PASS property queue_bound: smtbmc yices, induction of 16 steps, 151.2 s
   PASS property source_ports: abc pdr, unbounded, 1.3 s
   UNDECIDED top_18: smtbmc yices, induction of 6 steps, 123.5 s; it assumes fifo_freed, which is not proven
   PASS top_27: smtbmc yices, induction of 12 steps, 4.5 s
   PASS top_95: smtbmc yices, induction of 6 steps, 158.4 s

Survivors 27 and 95 are proven equivalent. Survivor 18 is undecided, because
``fifo_freed`` fails. Its counterexample, with the two clocks free, starts a
reset of one FIFO side while the acknowledge of the previous reset handshake
is still high. The new request completes on that stale acknowledge, one side
leaves its clear before the other has seen the request, the read side then
pops a word written before the clear, and the write side counts it as freed
with nothing outstanding, which raises the credit by 8 bytes a word. It was
found with resets of either side back to back and during an unfinished
power-up handshake.

A simulation of the partition at the real clocks (1,200 and 1,066 MHz, a
record every cycle and a pop every core cycle) then drove resets of either
side back to back (pulses of 1 to 6 cycles, gaps of 0 to 20 core cycles in
quarter steps, 8 phases), resets during the power-up handshake, the same with
synchronizer captures near an edge missed at random, and random sequences:
about 232,000 runs in a harness outside the repository, with a shadow copy
of the FIFO. None delivered a word from before a clear, lost or repeated a
word, or let the credit exceed the free entries. The stale acknowledge needs
a reset with no edge of its own clock inside it, or one clock stopped for
about 12 edges of the other. ``tce_reset_sync`` holds every internal reset
for at least two edges of its clock, and at this clock ratio the acknowledge
falls at least 0.62 ns before the other side can sample it twice. With
``clk_core`` at 400 MHz the write side did leave its clear on a stale
acknowledge, with no error at the ports. So ``fifo_freed`` fails on
behaviour that its free-clock harness allows and the partition does not,
and top_18 stays undecided until the harness models the reset synchronizers
and the clock ratio. No bench run of the project covers back-to-back resets.
The decoder harness of release 1.1 (``--tree``) still names ``queue_low`` and
is not run on release 1.4.
