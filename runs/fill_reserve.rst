Fill reserve after a recovery
=============================

With the 40-byte floor of run low_water_floor, a drop episode at
FIFO_DEPTH 8 ends with room for the recovery (10 bytes), the two held-back
words (16) and one 12-byte record. A fill (7 bytes) or a pad word (8 bytes)
could still take that record's room in two places:

- in the cycle whose credit ends the episode, since the end test is
  registered from the credit before that cycle's takings (a fill issued
  with the credit at 44 left 37, and the recovery 27, below the 28 that a
  target needs);
- in a free cycle between the recovery and the first record, when a fill
  fell due as the episode ended (the cycle that ends an episode issues
  none, so the fill went out in the next free cycle and left 23 bytes
  where a context record needs 26).

The record then opened the next episode, and two overflow packets followed
each other with no record between them (design review C18). It was seen
with flush times other than the reset value of 8, when the idle count of
the last admitted record runs out near the end of an episode.

``record_decoder`` now does two things (commits 199157c and 5003153). No
fill or pad word is issued in an episode cycle whose credit is at or above
the mark, so the episode ends in the next cycle with the credit still at or
above it. In the 15 cycles after a recovery, until a record is admitted, a
fill or a pad word is issued only if the credit keeps room for a 12-byte
record beyond it and the two held-back words (35 and 36 bytes). The window
is bounded, because at depth 8 the credit of an idle source can stay at 34
bytes (a word behind the empty margin and 7 bytes in the partial word),
where a window without end would hold that partial word, and the
recovery's last bytes, until the next record. From depth 12 up the
half-depth mark (48 bytes or more) leaves at least 38 after the recovery,
so the window holds nothing back there unless the episode ended at the
40-byte full-rate mark. At depth 10 the mark is 40 bytes, as at depth 8.

The first form of the end rule (199157c) let the fill go out in the cycle
at the mark and kept that cycle from ending the episode instead. It met the
guarantee, but the fill's 7 bytes pushed the credit back under the mark and
the episode went on until more words were freed. The review below found
that this cost up to 16% of the records admitted against release 1.5, so
5003153 holds the fill back instead and lets the episode end. The same
commit registers the full-rate flag from the rate window's next contents,
which gives the same value in every cycle and keeps the count out of the
path from the fill to the credit.

Bench
-----

``make check-low-water`` (``tb/source_low_water_tb.sv``, the partition at
FIFO_DEPTH 8) gained three sets of passes, each at 8 phases of the two
clocks (the resets released at n eighths of a core period after a core
edge):

- context records with new values at 3 of 4 ``clk_src`` edges, 1,500 in
  all, after ``flush_idle`` is written to 12, with a pop in every 4th and
  every 2nd core cycle;
- a 9-byte target at every edge at one pop per core cycle, at the reset
  ``flush_idle`` and at 12;
- a sweep of 9,600 stop points (1 to 200 records of targets, context
  records or both, at both flush times and 8 phases) after which the source
  stays idle for 300 cycles while the top keeps reading, and every record
  must be accounted for in the stream.

Each pass decodes the stream, checks every packet in order and every
overflow count, and the last context after each overflow packet, and fails
a recovery followed by the next overflow packet with no record. The earlier
stall and shared-rate target passes are unchanged and give the same lines.

.. code-block:: text

   release 1.5 (RTL of commit f2ee4b2, bench of commit 1bdcb37)
   a target every cycle, a pop in every 1 core cycles, flush_idle 12, phase 3: ... 3 of 165 recoveries are followed by the next overflow packet with no admitted target
   a target every cycle, a pop in every 1 core cycles, flush_idle 12, phase 5: ... 2 of 166 ...
   a target every cycle, a pop in every 1 core cycles, flush_idle 12, phase 7: ... 3 of 166 ...
   context records at 3 of 4 edges, a pop in every 4 core cycles, phases 1 to 4: 8 of 79, 23 of 89, 35 of 97, 13 of 82
   context records at 3 of 4 edges, a pop in every 2 core cycles, phases 1 to 3: 8 of 79, 23 of 89, 36 of 97
   idle after 1 to 200 targets, context records or both: 9600 stop points, 8912 idle from a recovery, 9600 passed
   BENCH FAIL 10 errors

   commit 5003153
   every pass: 0 followed by no record
   idle after 1 to 200 targets, context records or both: 9600 stop points, 8923 idle from a recovery, 9600 passed
   BENCH PASS

The context passes admit 75 to 77 of 1,500 records in 74 or 75 episodes at
every phase, against 64 to 77 in 74 to 98 episodes on release 1.5. The
full-rate target passes admit 129 or 130 of 3,000 at the reset flush time
and 167 or 168 at a flush time of 12, as on release 1.5 (164 to 168 there,
163 to 166 at 199157c).

Each half of the change alone was run against the same bench. With only
the end rule, 7 context passes fail (7 to 37 recoveries with no record);
with only the window, the three full-rate passes at a flush time of 12
fail as on release 1.5. A copy whose window never ends passes every pass
but the sweep, which fails in 517 stop points (170 at 199157c): each is
left with 34 bytes of credit and 7 bytes in the partial word, and the
overflow packet of the last recovery never reaches the top. The full-rate
passes at the reset flush time pass on release 1.5 as well and are kept as
a regression of the full-rate mark. The bench takes about 25 s.

The partition's sign-off then left one mutant of ``record_decoder`` alive
(survivor 107, control): ``slot_free`` without its ``~resume`` term. Since
a fill or pad word is also held back in an episode cycle at the mark, that
mutant differs only when the full-rate flag falls in the very cycle that
ends an episode, with the credit between 40 bytes and half the depth and a
fill due. ``make check-full-rate`` (``tb/source_full_rate_tb.sv``) drives
the partition alone at FIFO_DEPTH 24 with a 9-byte target at every edge,
``flush_idle`` at 1 and pops that stop for 2 of every 11, 14, 17, 26 or 29
core cycles, at 8 phases, checks the stream as the passes above do, and
fails unless some episodes end as the flag falls with a fill due:

.. code-block:: text

   commit 5003153
   full_rate, 40 passes: 1358 episodes ended as the rate fell, 345 of them with a fill due
   BENCH PASS

   survivor 107
   full_rate, 40 passes: 1325 episodes ended as the rate fell, 170 of them with a fill due
   BENCH FAIL 35 errors

In the mutant the fill goes out with the recovery, and the packer pads the
partial word where the recovery's context packet should continue, so the
overflow packet is followed by a cut context packet. The bench reads the
decoder's ``at_mark`` to count those episode ends, so it does not build on
release 1.5. It is not in sign-off's bench list, which holds 12 runs of the
top's testbench, so sign-off still counts survivor 107 as not caught.

The top's sign-off of run release_1_6 left a second mutant of the same
rule alive (top survivor 26): the pad word's ``~(episode & at_mark)`` with
``episode`` stuck at 0, so a pad word can go out in an episode cycle at the
mark. It differs when the pad word falls due (16 edges without a write) in
the very cycle in which the credit reaches 40 bytes, which needs an episode
without fills. ``make check-low-water`` therefore also runs context records
at 3 of 4 edges with ``flush_idle`` at 40 and a pop in every 8th and every
11th core cycle, at 8 phases each. They pass on 5003153 and fail on the
mutant in 14 of the 16 passes (1 to 11 recoveries followed by no record):
the pad word takes 8 of the 40 bytes, the recovery 10, and the next context
record, which needs 26, opens the next episode. A sweep of the same passes
at ``flush_idle`` 255 and pops every 2 core cycles or slower ended about 30
of 80 passes inside an overflow packet on 5003153 too, which a 400-cycle
drain may not cover with fills that wait 255 cycles; this was not examined
further and no pass of the bench runs it.

Netlist
-------

The counter and compares are in the partition at every depth, so its
netlist at FIFO_DEPTH 24 changes (``make check-netlist-same`` against
release 1.5 fails, shown here at 199157c):

.. code-block:: text

   761231cd906ef8915e8775d45a650863fb817ce9348ccfccd30075a8ed5d4539  build/tce_source/synth.v
   a37338991d0b80a08a7277ac81f8ab6bb755884b85b26d78c9f049fea4a7472e  build/checks/netlist_same_r15/tree/build/tce_source/synth.v
   FAIL check-netlist-same (tce_source, 9d81b95): the netlists differ

At 5003153 the synthesized partition has 17,634 cells and 2,669.8 um2,
against 17,559 and 2,661.3 um2 in release 1.5 (0.3% more area).

Both levels were therefore laid out again from an empty build folder (run
release_1_6), and ``check-netlist-same`` now compares against 5003153.

Review
------

The change was reviewed by working cases through a probe bench outside the
repository, on the partition at FIFO_DEPTH 8, 10, 12, 16 and 24 with
``flush_idle`` 1, 2, 3, 5, 8, 12, 16, 20 and 40, pops in every 1 to 4 core
cycles and a stall pattern, eight record mixes (targets at every edge,
targets or context records at 3 of 4 edges, mixed data records with and
without configuration records to the top, bursts with idle gaps of 1 to 40
cycles, a gap after every other recovery, a source that stops 0 to 15
cycles after a recovery), 8 clock phases and two seeds: 28,800 runs of
3,000 records for each RTL, and 11,520 more of 6,000 records at depths 8
and 10. Each run checks every packet in order, the counts, the context
after each overflow packet, the end of every episode and the time for every
byte to reach the top once the source is idle. No run of either RTL failed
these checks.

.. list-table::
   :header-rows: 1

   * - Depth
     - Recoveries with no record, next record in the window (release 1.5 / 5003153)
     - The same, next record later
     - Records admitted (release 1.5 / 5003153)
   * - 8
     - 6,891 / 0
     - 1,174 / 1,034
     - 920,581 / 928,660
   * - 10
     - 10,380 / 0
     - 155 / 140
     - 2,258,991 / 2,286,191
   * - 12
     - 3 / 0
     - 27 / 27
     - 3,621,580 / 3,644,457
   * - 16
     - 0 / 0
     - 0 / 0
     - 6,476,935 / 6,489,536
   * - 24
     - 0 / 0
     - 0 / 0
     - 10,098,999 / 10,109,359

A record that arrives more than 15 cycles after the recovery is outside the
window, and a fill or a pad word issued after the window can still take its
room; every such case in the probe (1,034 at depth 8, 140 at depth 10, 27
at depth 12) came from the mixes with idle gaps, after a fill or a pad word
issued once the window had closed. In total 0.35% more records are
admitted than on release 1.5, but 2,206 of the 21,600 runs whose stimulus
does not depend on the design admit fewer, 66 of them more than 5% fewer.
The worst configuration is depth 16 at the reset flush time with a 9-byte
target at every edge and one pop per core cycle (16,310 against 14,868
records over 16 runs, 8.8% fewer), and its cause was not traced. At depth 24
and the reset flush time the two releases admit 1,137,632 and 1,138,429
records over 640 runs, and no run loses more than 20. At 199157c the worst
configuration had lost 16.2% (depth 24, flush time 2, a 9-byte target at
every edge and one pop per core cycle) and 150 runs were more than 5% down.
With the end rule of 5003153 no configuration at depth 24 loses more than
3.6% over its 16 runs. The probe gave the same result in every field of
every run for 5003153 and for a copy of 199157c with that rule added.

The time from the last record to the last byte at the top once the source
is idle stays at most 138 cycles with regular pops and 177 with the stall
pattern in both releases. In single runs it grows by up to 61 cycles (79
with the stall pattern), and the longest record latency by up to 28 (64),
where a fill waits for an episode to end or for the window.

Not covered: resets during a run or in the window, ``trace_enable`` or
``timestamp_enable`` at 0, reserved types, ``address_full`` at 1, flush
times of 0 or above 40, depths other than the five above, clocks other
than nominal, and the gate-level netlist. No formal check shows the
registered full-rate flag equal to the combinational one; the probe found
every run identical.
