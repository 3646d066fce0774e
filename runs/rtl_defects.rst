RTL defects of release 1.3
==========================

Four defects were found in the sources of release 1.3 (``rtl/`` of release
1.0 with ``eco/timestamp_enable.patch`` and ``eco/address_full.patch``
applied). The sources now carry both patches, and the four mends went into
them, so release 1.4 is a new run of both levels (run release_1_4). Each mend
has a bench run that fails on the release 1.3 sources and passes on the
mended ones.

Atom packets of 16 atoms
------------------------

In ``branch_encoder`` the sum of the open and the new atom counts was 5 bits
wide. An atom record of 16 atoms after an open packet of 16 wrapped it to 0,
so neither packet was sent and no overflow packet counted them. With fewer
atoms open, an overflowing record of 16 atoms became the open packet and
waited for the next record. The sum is now 6 bits wide, and when an
overflowing record holds 16 atoms the open packet and a full packet of the
new atoms are both sent in that cycle, up to 6 bytes. Admission in
``record_decoder`` counts an atom record at 6 bytes in place of 3, and
``packet_formatter`` places the wider atom output.

.. code-block:: text

   release 1.3  ERROR: atom_packets: packet 2 of source 0 is 40 16 16 00 00 7e 5a, expected 1f aa aa
   release 1.3  ERROR: atom_packets: 1f 34 12 reaches the output in core cycle 977, with the record that follows 400 idle cycles later (core cycle 943)
   release 1.4  atom_packets passes, 1f 34 12 out 306 cycles before the next record

The low-water mark at FIFO_DEPTH 8
----------------------------------

``record_decoder`` compared the credit with 8 x (DEPTH / 2 + 2) bytes, two
words above the specified mark. At depth 8 that is 48 bytes, above the 41
bytes that depth 8 reaches while a pad word stays behind the empty margin, and
no pad word follows a pad word, so after one stalled pop the episode never
ended. The mark is now 8 x DEPTH / 2 bytes. The bench
``source_low_water_tb`` (``make check-low-water``, in CI and in ``make
signoff``) drives the partition at depth 8 with the one-cycle stall on each of
data words 2 to 5. It runs outside sign-off, whose mutants and gate runs
build the extra bench on the synthesized netlist at the default depth, which
has no depth parameter.

.. code-block:: text

   release 1.3  BENCH FAIL low_water, stall on data word 4: no overflow packet; 3 of 12 records come out as context packets
   release 1.4  every stall position ends its episode with every record out or counted

One source alone above the drain
--------------------------------

An episode ended only once the credit, which sees the reads about five words
late, was back at the mark and the encoders and byte queue held at most 8
bytes. The first word after the recovery is written about seven core cycles
after the episode ends, so the FIFO ran empty in every episode. The mark of
the specification alone (FIFO_DEPTH / 2 words, no queue condition) still gave
only 0.75 to 0.78 of a word per core cycle, so the rule itself changed.

A first mend ended every episode at 40 bytes of credit. It gave one word per
core cycle from one source, but in the four-source workload the overloaded
source 1 then dropped 831 records in 83 episodes, against 283 in 15 with the
release 1.3 rule: with a shared drain the runs of admitted records after 40
bytes are short, and every episode spends 10 bytes on recovery packets. The
rule kept ends the episode at FIFO_DEPTH / 2 words, or at 40 bytes while a
word has been freed in at least 6 of the last 8 ``clk_src`` cycles (the full
rate frees 0.89 of a word a cycle, a half share 0.44; the specification,
section Drop and recovery, derives the window).

The rules were compared on the partition alone at FIFO_DEPTH 24 in a
simulation harness outside the repository, fed a 9-byte target (address_full
1) every ``clk_src`` cycle and popped in a fixed pattern, over 3,000 core
cycles after 1,500 of settling:

.. list-table::
   :header-rows: 1

   * - Pops
     - Release 1.3 rule
     - 40 bytes alone
     - Rule kept
   * - every core cycle
     - 0.699 word a cycle, 903 empty cycles, 1,722 targets delivered
     - 1.000, 0, 2,420
     - 1.000, 0, 2,420
   * - every second cycle
     - 0.500, 0, 1,218
     - 0.500, 0, 918
     - 0.500, 0, 1,188
   * - every fourth cycle
     - 0.231, 0, 520
     - 0.250, 0, 300
     - 0.222, 0, 501

With random pops at a half share the rule kept leaves the FIFO empty in 2 to
8 of 3,000 cycles in which the top would take a word (release 1.3: 35 to 56).

The workload run of the top bench now also drives source 0 alone, with
compression off and ``axis_tready`` at 1, with a 9-byte and then an 8-byte
target at every ``clk_src`` edge, and prints the least of its rates as the
figure that sign-off holds to one word per core cycle:

.. list-table::
   :header-rows: 1

   * - Source 0 alone
     - Release 1.3
     - Release 1.4
   * - 9-byte targets, words per core cycle
     - 0.707
     - 1.000
   * - 9-byte targets dropped
     - 48.3%
     - 28.5% (344 episodes)
   * - 8-byte targets, words per core cycle
     - 0.681
     - 1.000
   * - 8-byte targets dropped
     - 44.5%
     - 17.0% (225 episodes)
   * - source 1 of the four-source workload
     - 283 records dropped, 15 episodes
     - 343 records dropped, 18 episodes

The bench requires the dropped shares to lie within 15% to 30% (9-byte) and
5% to 20% (8-byte) around the specification's 21% and 11% and the recovery
packets. The 9-byte share sits near the top of its band.

The overload of the bench run ``address_full`` sends 240 targets at one a
``clk_src`` cycle from source 1 in each of four bursts, while the other
sources carry their own traffic. Its counts on release 1.4 (run
release_1_4), against the specification (section Sustained target
streams):

.. list-table::
   :header-rows: 1

   * - Targets of source 1
     - Bytes each
     - Specification, a source alone
     - Dropped
   * - 1 or 2 changed bytes, ``address_full`` 0
     - 2 or 3
     - no drop
     - 0 of 240
   * - 1 or 2 changed bytes, ``address_full`` 1
     - 9
     - at least 21%, 28.5% in the workload run
     - 68 of 240 (28.3%)
   * - 7 changed bytes, ``address_full`` 0
     - 8
     - at least 11%, 17.0% in the workload run
     - 71 of 240 (29.6%)
   * - 7 changed bytes, ``address_full`` 1
     - 9
     - at least 21%, 28.5% in the workload run
     - 99 of 240 (41.3%)

The first two rows agree with the figures of a source alone. In the last
two, source 3 sends its own records at the same time and the merge shares
the drain between them, so source 1 gets less than one word per core cycle
and drops more; the specification's figures are those of a source alone.
The run requires the drops to be counted and the decoder to stay in step,
and holds no band on their number.

Merge aging
-----------

In ``merge_arbiter`` an aged head only ended the burst, and the ranking by
class and then age over every head gave the grant to the highest class
again. With all four sources saturated, priority 0xe4, ``age_limit`` 60 and
``burst_limit`` 8, source 0 had no grant in 2,500 core cycles. Once a head
has aged, only aged heads now compete, by wait, then class, then number, and
the grant starts a new burst. The aged flags are registered a cycle ahead.
Ranked by class first among aged heads, as first tried, an ``age_limit`` of
1 or 2 still left the lower classes without a grant.

.. list-table::
   :header-rows: 1

   * - ``age_limit``
     - Release 1.3
     - Class first among aged heads
     - Wait first (kept)
   * - 1
     - sources 0 and 1 never granted
     - sources 0 and 1 never granted
     - longest wait 3 cycles for every source
   * - 2
     - source 0 never granted
     - source 0 never granted
     - longest wait 3 cycles for every source
   * - 60
     - source 0 never granted
     - longest wait 60 cycles
     - longest wait 60 cycles

The figures come from a harness of the top with four saturated target
streams over 20,000 core cycles. The bench run ``merge_age`` holds the
longest gap between a source's grants to ``age_limit`` and 4 cycles:

.. code-block:: text

   release 1.3  ERROR: merge_age: source 0 gets no grant in 2500 core cycles with its head waiting
   release 1.4  merge_age passes; longest waits 62, 62, 43 and 22 cycles

Cost
----

.. list-table::
   :header-rows: 1

   * - Partition synthesis
     - Release 1.3
     - Release 1.4
   * - cells
     - 17,327
     - 17,559
   * - cell area
     - 2,631.9 um2
     - 2,661.3 um2
   * - share of the kept outline after the scan swap
     - 61.82%
     - 62.51%

The top's arbiter gained four flops and about 40 cells.

The sign-off configurations take at most 12 bench runs, so the top's list
runs ``merge_age`` in place of ``overload`` and the partition's runs
``atom_packets`` in place of ``matches``; both runs stay in the other level's
list. The workload run now
lasts 13 us, so power is taken from its four-source part (``[power] to_ns``
at the figure ``workload_end_ns``).

Not checked here: timing and layout of the mended RTL, which run
release_1_4 gives.
