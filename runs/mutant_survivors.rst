Mutant survivors of the testbench
=================================

The mutants check of sign-off passed on both levels, with three survivors at
the partition and four at the top. Each survivor was traced through the RTL to
what it changes at the ports, and that change was compared with the
specification and the interface manual. Three survivors change a specified
behaviour that no run reached, and two new checks in the ``config`` run now
catch them. The other four change nothing that the top's ports show.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - What it changes
     - Outcome
   * - partition 13
     - ``u_async_fifo.idle_cycles[4]`` stuck at 0 as the condition of the
       idle count
     - the count wraps at 32, so a pad request that has waited past the 31st
       idle edge lapses until the 48th
     - caught by the pad probe
   * - partition 95
     - ``flush_outstanding`` loses its hold term and stays 1 for one cycle
     - a second fill can be issued two cycles after the first, while the
       first is still on its way to the packer
     - caught by the flush groups
   * - top 98
     - ``u_source3.u_record_decoder.flush_outstanding`` inverted in its hold
       term, so it toggles while no fill is in flight
     - a fill is delayed by one cycle, or a second fill follows the first
     - caught by the flush groups
   * - partition 3
     - the core reset value of ``read_kind`` is 2 instead of 0
     - ``fifo_kind`` reads 2 after a core reset while ``fifo_valid`` is 0
     - not observable at the top, left as a survivor
   * - top 18
     - slot 5 of ``u_source1.u_byte_packer`` is clocked by ``~clk`` behind its
       gate
     - the slot takes its word at the falling edge, half a cycle early
     - equivalent in RTL simulation
   * - top 27
     - ``u_source3.u_packet_formatter.u_value_gate`` no longer opens in reset
     - ``held_value`` keeps its old value through a reset
     - equivalent
   * - top 95
     - ``offset != 0`` stuck at 1 in the count of ``u_source2.u_byte_packer``
     - ``idle_cycles`` also counts while there is no partial word
     - equivalent

Flush groups
------------

A fill raises ``flush_outstanding`` when it is admitted, and the register holds
until the fill reaches the byte packer. ``flush_due`` stays high for four more
cycles, because it is cleared only when the fill enters the byte window.
Partition mutant 95 clears the register after one cycle and top mutant 98
toggles it, so a second fill can follow a record that was admitted right
after the first fill, and it pads that record's word. Mutant 98 can also hold
a due fill back by a cycle, which lets the next record into the word first.
The existing flush series raised its idle gaps by one cycle per record, so
the record after such a word always came 9 or more cycles later, when a
padded word is allowed.

Eight groups of three 2-byte target records now follow the series on every
source. The first record of a group comes 13 to 15 idle cycles after the last
group (``flush_idle`` + 5 to + 7, with ``flush_idle`` at 8), so it is admitted
within three cycles of the fill of the word before it. The other two follow
after 1 or 2 idle cycles. The existing check applies the table of the
specification, section Partial words: a word whose records were each followed
by fewer than ``flush_idle`` idle cycles is never padded, and a word followed
by ``flush_idle`` + 5 idle cycles or more is always padded. Lines from the
runs of the two mutants::

  partition 95: ERROR: source 0: a word of the flush series is padded after record 68, with at most 1 idle cycles after any of its records
  top 98:       ERROR: source 3: the word of record 85 of the flush series is not padded, with 13 idle cycles before the next

Pad probe
---------

The specification, section Asynchronous FIFO, repeats a waiting pad request
in every later cycle until a word is written. No run kept a request waiting
beyond 16 cycles. The probe writes one word with a full target address (one
byte is left over), then sends 40 single-atom records back to back. These
are admitted every cycle and write no word, since two atom packets and the
spare byte make only 7 bytes. ``flush_idle`` is raised to 100 for the probe, so
no fill writes the partial word first. The pad word must be written at the
third ``clk_src`` edge after the last atom's input edge, and it lets the word
past the empty margin. The word must then be on ``axis_tdata`` within the
13 cycles that the specification allows a literal after its transfer. The
four sources run the probe 150 cycles apart, so the words meet no contention.

On the RTL every source's word is on ``axis_tdata`` 11 cycles after the
transfer, the same as the ``latency`` figure. Under partition mutant 13 the
request lapses at the 32nd idle edge::

  ERROR: pad probe: the word of source 0 is on axis_tdata 23 cycles after the transfer that its pad word allows, over the limit of 13

Survivors with no test
----------------------

Partition 3 breaks a specified port value. The interface manual, section
Partition ports, sets ``fifo_kind`` to 0 at the first ``clk_core`` edge of a core
reset. The value is only seen while ``fifo_valid`` is 0, the head register
loads the next word over it, and ``source_queue`` reads ``fifo_kind`` only with a
transfer, so no run of the top's bench can catch this mutant.

The partition now has a bench of its own, ``tb/source_fifo_tb.sv``, listed in
the partition's sign-off configuration as an extra bench (one run,
``+test=resets``). It drives one ``tce_source`` with no records and checks the
manual's statements for the read side: ``fifo_valid`` and ``fifo_kind`` are 0 at
every ``clk_core`` edge of a core reset, the first word after a reset of
either side is a restart word (kind 3), and a source reset leaves the empty
head register's kind and data unchanged until the next word arrives. On the
RTL it prints ``BENCH PASS``. With the reset value of ``read_kind`` set to 2 in a
copy of ``async_fifo.sv`` it fails at the first edge::

  BENCH FAIL power-up: fifo_kind is 2 at core edge 1 of the core reset, not 0 at 470 ps

In the partition's whole sign-off of run source_outline, rebuilt at commit
8d22642, the mutants check caught all 30 mutants and all 20 control mutants;
mutant 3 is caught by ``source_fifo_tb.test=resets``. An extra bench counts
for coverage and mutants but not at a release, where the design's own bench
alone gives 29 of 30 (96.7%), against the bar of 85%.

Top 18 moves the capture of one byte-queue slot to the falling edge of
``clk_src``. Every signal that the slot reads is launched at the rising edge,
so it takes the same word half a cycle early. The old word would only be
lost if the slot were read in the cycle that overwrites it, which needs 23
words in the byte queue, and the credit keeps the queue below that
(specification, section Record admission). A half-cycle path is a matter for timing
analysis, and the zero-delay simulation cannot show it.

Top 27 stops ``held_value`` from loading during a reset. The register has no
reset value. Every command loads it, and the first command after a clear is
the restart, so it is loaded before any address, timestamp or overflow byte
is read from it.

Top 95 lets the byte packer's idle count run while there is no partial word.
The count is used only through ``flush_due``, which also needs a nonzero
offset. The offset changes only in cycles that restart the count (bytes in,
a fill or a clear), so whenever it is nonzero the count started from zero
with it and both versions agree.

Results
-------

``signoff run ... --only bench,mutants -j 4`` on each level, with the same
draw as before. Every bench run passes on the RTL. The partition kept
survivor 3 (caught since by the partition bench above), and the top keeps
survivors 18, 27 and 95, so the top's count of all mutants does not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Bar
   * - partition mutants
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 85%
   * - partition control mutants
     - 19 of 20 (95%)
     - 20 of 20 (100%)
     - 70%
   * - top mutants
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 85%
   * - top control mutants
     - 18 of 20 (90%)
     - 19 of 20 (95%)
     - 70%
   * - bench runs
     - 12, all pass
     - 12, all pass
     - 12 at most
   * - bench run time, 12 runs
     - 3.5 s
     - 3.0 s
     - 40 s

The figures that the bench prints are unchanged: ``compressor_words_per_cycle``
1.000, ``literal_latency_cycles`` 11 and ``compression_ratio`` 4.691.

The equivalence of the top
survivors 18, 27 and 95 rests on the reasoning here, because sign-off does not
try survivors for differences that no output uses on a design of this size.
Coverage and gate-level simulation were not run with the new checks.

Formal equivalence
------------------

Survivors 18, 27 and 95 of the top are now proven equivalent to the RTL by
formal equivalence on the partition (run mutant_equivalence,
``make check-mutant-equivalence``). Each mutant is a patch in
``tests/cases/mutants/``. The proofs leave every register without a reset
value free in each design, so they do not rely on the reasoning above about
power-up values. The equivalence of survivor 18 holds because the credit
keeps the byte queue below 23 words, which is proven as well. No test can
catch these three mutants, and none is needed.
