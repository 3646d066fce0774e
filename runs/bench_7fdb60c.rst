Testbench on the RTL of commit 7fdb60c
======================================

The top-level testbench ran its eleven runs on the RTL of commit 7fdb60c
under ``signoff run signoff/tce_top.toml --only design,bench``, with
FIFO_DEPTH at 24. Every run passed, in 18 s together.

The first run of the bench, on commit d274fbc, had failed three runs and
missed both locked figures. Two faults were in the partition. Every FIFO
entry's clock gate opened during a source reset, so the entries took whatever
the byte packer presented and the read side could still pop a stale word
before the reset request reached it (``source_reset``: "overflow of 9 ...
followed by context 018c2801b300 fits no run of dropped records"). The
admission's byte-queue test counted each record at its largest size for
about five cycles in a 32-byte queue, so the second of any two back-to-back
records was dropped and each source passed only 114 of 1,800 workload
records. The entry gates now stay closed in reset, and the byte queue holds
FIFO_DEPTH words and counts the same bytes as the FIFO credit. The bench's
latency estimate assumed the word was written three ``clk_src`` edges after
its record, where the partition writes it at the seventh, and the random
runs had no record files. Both were mended in the bench and the model.

.. list-table::
   :header-rows: 1

   * - Figure
     - d274fbc
     - 7fdb60c
     - Goal
   * - runs passed
     - 8 of 11
     - 11 of 11
     -
   * - ``compressor_words_per_cycle``
     - 0.715
     - 1.000
     - at least 1.0
   * - ``literal_latency_cycles``
     - 22
     - 11
     - at most 13
   * - ``compression_ratio`` (``matches``)
     - 2.305
     - 4.691
     -

Some lines from the runs::

  workload: 1458 words restored in 1458 core cycles, from core cycle 545
  C1 passed: 96 bursts on sources 2 and 3, 226 records dropped and counted in 13 overflow packets, decoder in step
  C2 passed: a reset of each source 30 ps before a clk_core edge, decoder in step on all four
  C3 passed: source 1 restarts with the last context seen, for a context word in the FIFO and a context record during the reset
  C4 passed: match of 28 words, restart in the same beat at core cycle 3301, cut packet dropped, source 1 resumed
  source 0: 1749 records sent, 1698 events decoded, 59 overflow packets for 757 records

The workload offers about 1.14 words a core cycle, so the merge runs at its
limit of one word a cycle and the sources drop the excess. The output
buffer's credit loop is eleven cycles with eleven credits, so the top has no
margin above that rate. The latency figure is estimated from the record
edges, because the bench does not see the FIFO port inside the design. A
probe of ``fifo_valid`` and ``fifo_pop`` in a separate simulation read 11
edges from every transfer to the beat being taken.

Not run here: coverage, mutants, gate-level simulation and the four-state
simulation.
