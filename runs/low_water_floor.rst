Low-water floor at FIFO_DEPTH 8
===============================

At FIFO_DEPTH 8 a drop episode ended at the mark of half the depth, 32
bytes of credit, and the 40-byte mark of the full read rate changed nothing
there. The recovery takes 10 bytes in the cycle in which the episode ends,
which left about 22, while a target needs its 12 bytes and the two
held-back words, 28 in all (a context record 26, a configuration record to
the top 24). Unless a word was freed first, the first record after the
recovery started the next episode, so a source read at a share of the drain
spent its share on overflow and context packets.

The mark is now FIFO_DEPTH / 2 words but never less than 40 bytes
(``rtl/record_decoder.sv``, and ``CreditModel`` in the reference model). The
40 bytes cover the recovery, the held-back words and a 12-byte record (38
bytes) and stay at or below the 41 bytes that depth 8 reaches while a pad
word stays behind the empty margin (design review C14), so that episode
still ends. Only depth 8 changes: the mark is 40 bytes at depth 10 either
way, and 48 to 96 bytes at depths 12 to 24.

Bench
-----

``make check-low-water`` (``tb/source_low_water_tb.sv``, the partition at
FIFO_DEPTH 8) gained two passes. After both resets and 100 idle cycles a
target arrives at every ``clk_src`` edge for 3,000 edges, each address with
a new top byte (a 9-byte packet), while ``fifo_pop`` is 1 in one of every 2
and then every 4 core cycles. The bench decodes the stream, checks every
target in order, adds the overflow counts, and fails a recovery that is
followed by the next overflow packet with no target. The last episode is not
judged. The four stall passes are unchanged.

.. code-block:: text

   release 1.4 (commit 9f7367c)
   low_water, a target every cycle, a pop in every 2 core cycles: depth 8, 3000 targets, 83 admitted, 2917 dropped in 167 episodes, 85 followed by no record
   low_water, a target every cycle, a pop in every 4 core cycles: depth 8, 3000 targets, 62 admitted, 2938 dropped in 167 episodes, 106 followed by no record
   BENCH FAIL 2 errors

   commit f2ee4b2
   low_water, a target every cycle, a pop in every 2 core cycles: depth 8, 3000 targets, 105 admitted, 2895 dropped in 104 episodes, 0 followed by no record
   low_water, a target every cycle, a pop in every 4 core cycles: depth 8, 3000 targets, 100 admitted, 2900 dropped in 99 episodes, 0 followed by no record
   BENCH PASS

The bench's own checks were seen to fail on altered decoding: an overflow
count read one too high fails the order check, and one record left out fails
the accounting.

A copy of the bench with a third pass at one pop per core cycle, outside the
repository, gave 130 targets admitted in 129 episodes with the floor against
168 in 167 on release 1.4. At depth 8 every episode now admits one target,
because the credit at the mark leaves room for one, so the floor costs 23%
of the targets that a source alone gets through at the full rate and gains
27% and 61% at the two shared rates. The figures move by a few records with
the phase of the two clocks at the reset (the same RTL gave 104 and 101
targets at the shared rates when the full-rate pass ran first).

Model
-----

``CreditModel`` takes the same floor. ``test_depth_8_ends_at_40_bytes``
checks the credit at every episode end at depth 8 and three read rates, and
``test_record_after_every_recovery`` checks an admitted record after every
recovery at depths 8, 10, 16 and 24 and three read rates. Both fail on the
model of release 1.4 (5 of 21 tests of ``test_low_water.py``) and pass now;
the model's 170 tests pass.

Netlist
-------

At FIFO_DEPTH 24 the mark is 96 bytes either way. ``make check-netlist-same``
synthesizes the partition from the files of another commit in a tree of its
own and compares the two netlists byte for byte:

.. code-block:: text

   a37338991d0b80a08a7277ac81f8ab6bb755884b85b26d78c9f049fea4a7472e  build/tce_source/synth.v
   a37338991d0b80a08a7277ac81f8ab6bb755884b85b26d78c9f049fea4a7472e  build/checks/netlist_same/tree/build/tce_source/synth.v
   PASS check-netlist-same (tce_source, 9d81b95)

   72023bc2d4efb0d5c015cf01765559b5fc2a5df0073103922d8668074f301c50  build/checks/netlist_same_bad/tree/build/tce_source/synth.v
   FAIL check-netlist-same (tce_source, 8f5a89c): the netlists differ

The netlist is also the same byte for byte as the one from which run
release_1_4 laid out the partition, and the top's RTL does not contain the
decoder, so the layout of release 1.4 stands (run release_1_5).

Review
------

The change was reviewed from the requirements and the specification by
working cases through it at depths 8 to 24 in a probe bench outside the
repository. The mark is reachable at every depth (41, 57, 73, 105 and 169
bytes with a pad word behind the empty margin at depths 8, 10, 12, 16 and
24), and every episode ended in 1,080 probe runs over depths, read rates,
record mixes and flush times. Three faults were shown (design review C17 to
C19):

- A fill or a pad word can take the room that the first record after a
  recovery needs, when it is written in the cycle before the episode ends
  (the end test is registered) or in a free cycle between the recovery and
  the first record. At depth 8, context records with an idle cycle after
  every third, a pop in every 2 core cycles and a flush time of 12 cycles,
  73 of 147 recoveries were followed by no record; at depth 10 with a
  9-byte target every cycle, a pop in every 4 and a flush time of 12, 15 of
  110. No mark can cover it, since 38 bytes and a pad word exceed the 41
  bytes of depth 8. It is not mended here.
- The full-rate window counts freed words, and none is freed while the FIFO
  is empty. In the probe, a source alone at one pop per core cycle had its
  40-byte mark in 22 of 1,219 episode cycles at depth 16 and at no episode
  end at depth 12, so its episodes ended at half the depth; only at depth
  24 did they end at 40 to 50 bytes (129 of 130). This is older than the
  floor, and the model does not show it, since ``CreditModel`` has no write
  pipeline. The specification now states the condition.
- At depth 8 the run after a recovery is one record, which the
  specification now states.

A second probe bench, also outside the repository, then ran ``tce_source``
at commit f2ee4b2 with 3,000 records after both resets: 9-byte targets at
every edge, targets with an idle cycle after every third, and context
records with an idle cycle after every third, at one pop in 1, 2 and 4 core
cycles. At depth 24 with flush times of 8 (the reset value), 1 and 12, and
at depth 8 with the reset values, no recovery was followed by no record, in
36 cases and again at 23 phases of ``clk_core`` against ``clk_src``. It
measured the credit to spare when the first record after a recovery is
tested: at least 21 bytes at depth 24 and the full read rate, 51 or more at
the shared rates, which a fill and a pad word together (15 bytes) do not
reach, and 2 to 5 bytes at depth 8. The same bench found the fill case at
depth 8 (flush time 12, context records, one pop in 2: 43 of 178
recoveries) and at depth 10 (flush time 12, targets, one pop in 4: 26 of
164; flush time 1, targets with idle cycles, one pop in 2: 19 of 270), each
with the fill bytes next to the overflow packet; no case was caused by a pad
word. The fill case is therefore open at depths 8 and 10 with flush times
other than the reset value, and the release depth of 24 was not seen to
reach it.

Not checked: the fill and pad cases in a bench of the project, and the
depth-8 and depth-10 rates of a source alone above the drain with the final
rule.
