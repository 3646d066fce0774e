Bench faults: class order and the older bucket forward
======================================================

Two one-line faults in the top's RTL passed every CI test at commit 781e550.
Each changes what ``tce_top`` sends on ``axis_tdata``, and no run checked
that part of the output. The bench now checks both (commit 3c61c98), and
``make check-bench-mutants`` shows in CI that each fault fails its run. The
RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - What it does at the ports
   * - ``top_merge_rank``
     - ``rtl/merge_arbiter.sv``, the rank of a head while no head has aged
       is ``{source_priority[2*i +: 1], head_age[i]}``, the class's low bit
       alone
     - classes 2 and 3 rank as 0 and 1, so class 1 wins over class 2 and
       ties with class 3, and the words of the sources come out in another
       order
   * - ``top_written_index``
     - ``rtl/candidate_select.sv``, ``written_index`` is never registered,
       so it keeps its start value
     - the row written two cycles before a word's bucket is used is not
       forwarded, so a word whose newest bucket entry is that row misses it;
       it is sent as a literal, or copied from farther back, and the row
       written back for it loses that entry

Why no run failed
-----------------

``top_merge_rank``: only ``merge_age`` and the ``config`` case write
``priority``. ``merge_age`` holds every source to the wait bound of the aged
heads, which the fault keeps: its sources got 288, 1,016, 288 and 908 words
in the 2,500-cycle window against 288, 288, 608 and 1,316 on the RTL, with no
wait over the bound. ``config`` sets source 2 to class 3 and source 1 to
class 1 and checks only that every record comes through.

``top_written_index``: the forward is needed only when a word's bucket entry
was written two cycles before its own bucket row is used, with a word of
another bucket, or no word, merged between them. The runs check that every
stream is restored, the longest match and the copy counts of ``matches``,
and the throughput. The fault changed 272 beats of the ``matches`` case to
273 and 10,538 beats of ``workload`` to 10,540, which none of these checks
reads.

New checks
----------

``merge_age`` goes on after its fairness phase with three passes. Source 0
writes ``priority``, ``age_limit`` 64 and ``burst_limit`` 1, and two sources
then send 1,500 targets each, one 8-byte packet at every ``clk_src`` edge, so
both stay above what the merge takes. The specification (section Merge)
gives the grant, with no aged head and no burst, to the highest class, so the
higher class has a head at every grant, and the lower class is granted only
once its head has waited ``age_limit`` cycles. Over 1,000 core cycles from
300 after each pass starts, the check fails when the lower class's words are
less than 64 cycles apart, when it gets fewer than 2 words, or when the two
sources together have fewer than 998 words. The passes set class 2 against
1 (sources 1 and 2), 3 against 2 (sources 3 and 0) and 1 against 0
(sources 0 and 3).

``matches`` goes on after the case with a series on source 2. Source 0 sets
``max_match`` to 1, and source 2 sends a target with all 8 address bytes, a
fill, and then 96 targets at two addresses in turn, each an 8-byte packet
(7 low bytes changed) that fills one word. The two words fall in buckets 90
and 121. The targets come in bursts of 12 at every ``clk_src`` edge with 16
idle cycles between bursts, so the words of a burst are merged back to back
and the FIFO never fills (``matches`` fails on any dropped record). By the
specification (Hash, buckets and positions; Candidates and lanes; Where
requests meet, a bucket read and a bucket write on one row) every word sees
the updates of all words merged before it, so from the third word on the
newest entry of each word's bucket is the word two positions before, in way
0, and the match token, which carries the distance of the lowest live lane,
has distance 2. The check fails when any of the 94 is a literal or has
another distance, when a target of the series spans two words, or when not
all 97 targets are decoded. ``max_match`` is then written back to 255. The
decoder keeps each copied word's match distance for this, and the
compression figure still counts the words and beats of the case alone.

Two first tries of the series did not serve. Addresses whose low 7 bytes were
complements of each other gave two words in one bucket, since complementing
all eight 7-bit fields leaves their XOR unchanged; the row of the word just
ahead then already held the older entry, and the fault passed. A series at
every edge with no gaps dropped records after about 22 targets.

Results
-------

Lines of the two runs, on the RTL and with each fault (``make
check-bench-mutants``, Verilator, seed 1):

.. code-block:: text

   RTL                merge_class: pass 0, source 1 (class 2) 985 words, source 2 (class 1) 15 words, shortest gap 65, in 1000 core cycles
   RTL                merge_class: pass 1, source 3 (class 3) 985 words, source 0 (class 2) 15 words, shortest gap 65, in 1000 core cycles
   RTL                merge_class: pass 2, source 0 (class 1) 985 words, source 3 (class 0) 15 words, shortest gap 65, in 1000 core cycles
   top_merge_rank     merge_class: pass 0, source 1 (class 2) 15 words, source 2 (class 1) 985 words, shortest gap 1, in 1000 core cycles
   top_merge_rank     ERROR: merge_class: pass 0, source 2 of class 1 is granted 1 core cycles after its last grant, before its head has aged, against source 1 of class 2
   RTL                forward: 94 of 94 words of the series copied from 2 words back, with max_match 1
   top_written_index  forward: 14 of 94 words of the series copied from 2 words back, with max_match 1
   top_written_index  ERROR: forward: the word of target 3 of the series, 987a6b5c4d3e2f27 at core cycle 3782, is a literal, not copied from 2 words back

With ``top_merge_rank`` passes 1 and 2 pass, as they should: the fault keeps
3 above 2 and 1 above 0. With ``top_written_index`` the first two checked
words are literals and the rest of each burst is copied from 4 words back;
the 14 that pass are the first two words of each later burst, whose
two-back words were merged more than two cycles before.

``make check-bench-mutants`` (``tests/bench_mutants.py``) copies ``rtl/``
for each patch in ``tests/cases/mutants`` (``top_merge_rank.patch``,
``top_written_index.patch``), builds the top bench from each copy and from
the unpatched RTL side by side, two threads each, and passes only if each
fault's run ends in BENCH FAIL with an error of its named check and the same
runs pass on the unpatched RTL. It took 60 to 70 s here, passing 4 of 4. It
failed, as it must, on a patch that changes only a comment of
``merge_arbiter.sv`` (``BENCH PASS with ... applied``) and when the check
named for ``top_written_index`` was ``merge_class`` (``fails, but at no
check``). CI runs it beside the flow; at commit 3c61c98 CI passed 12 of 12
from an empty build folder in a fresh clone in 508 s, beside a layout run on
8 threads.

Sign-off's function items with the new bench (``signoff run CONFIG --only
lock,design,bench,mutants,coverage -j 4``):

.. list-table::
   :header-rows: 1

   * - Level
     - bench
     - coverage
     - mutants (all, control)
   * - ``tce_top``
     - pass, 20 of 20 items; ``compression_ratio`` 4.691
     - pass
     - 27 of 30, 19 of 20 (survivors 18, 26, 28 and 95, as in release 1.6)
   * - ``tce_source``
     - pass
     - pass, 100% lines, 99.5% branches by its own bench
     - 30 of 30 and 19 of 20 with the extra bench, 29 of 30 and 19 of 20
       by its own bench (survivor 107)

The twelve runs of the top take about 6.3 s together; ``merge_age`` went
from 0.4 to 0.8 s.

Sign-off of the release hierarchy with the new bench
----------------------------------------------------

The bench is read by sign-off's bench, gatesim, coverage and mutants items,
so the release hierarchy was built and signed off again, at commit 3c61c98
in a clean clone with an empty build folder, on 8 threads:

.. code-block:: text

   make signoff THREADS=8      22:59 to 02:23, 3 h 24 min 30 s (status 2: the placed utilization fails)
   signoff run signoff/tce_source_spares.toml --release -j 4 --out build/signoff_release/tce_source_spares      02:11 to 02:30
   signoff run signoff/tce_top_spares.toml --release -j 8 --out build/signoff_release/tce_top_spares            02:25 to 02:48

The partition's detailed routing took 84 minutes of it, with CI and the
fault builds running beside it at first. All four configurations give
SIGNOFF PASS (``tce_source`` 27, ``tce_top`` 29, ``tce_source_spares`` 28,
``tce_top_spares`` 30). ``make signoff`` rewrote every row of
``runs/signoff.csv`` with the value that release 1.6 recorded, so the
clone's copy was unchanged, and every own check gave release 1.6's figure:
placed utilization 62.73% (the one miss, ``signoff/pending``), hold-buffer
shares 2.90% and 2.16%, flat setup +7.5 ps and hold +6.6 ps, both levels'
scan chains, and 0 unknown cycles in the four-state simulation. On both top
configurations bench passes 20 of 20 items and gatesim 24 of 24, so the new
checks hold on the synthesized and final netlists from random starts. The
mutant counts are release 1.6's: top 27 of 30 and 19 of 20 (survivors 18,
26, 28 and 95), partition 29 of 30 and 19 of 20 by its own bench
(survivor 107).

The release bars pass on both configurations with spares:
``tce_source_spares`` 29 checks (02:11 to 02:30, beside the tops' sign-off)
and ``tce_top_spares`` 31 (02:25 to 02:48). ``make handoff`` was not run
again: the databases rebuilt here give every sign-off figure of release
1.6, and run release_1_6 holds the check of the views written from its own
databases (96 of 96, 12 of 12 altered copies failing). The views of the two
builds were not compared byte for byte, and ``make report-port-clock`` was
not run, so the clk_scan offset at ``u_source3`` (+29.8 ps) is release
1.6's figure.

Not done
--------

- The faults are not among sign-off's drawn mutants, so sign-off's mutant
  counts do not change; ``make check-bench-mutants`` is the project's own
  check of these two.
- The class passes check the order of two classes at a time. The order among
  three or four busy classes below the highest, which needs a load that the
  highest class cannot take alone, is checked only as the fairness bound of
  the first phase.
- The series checks the forward of the older row only. A probe of this run
  with the newer row never forwarded (``forward_newer`` held at 0, a patch
  kept outside the repository) failed the ``latency`` run's lane series
  (``word 20a7c35a00004040 is sent as a literal at core cycle 3311, though it
  is in the history``) and passed the other eleven runs; it is not among the
  faults of ``make check-bench-mutants``.
