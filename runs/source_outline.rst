Partition on the scan-inserted outline
======================================

The partition was rebuilt from its unchanged synthesis (17,335 cells) with
four changes:

* the outline holds the scan-inserted cell area at 62%, where it held the
  synthesized area before, so the die grew from 67.338 x 67.500 um to
  71.604 x 71.820 um;
* global-route repair keeps a margin of 5% below the slew and capacitance
  limits, because extracted slews had come out up to 1% above the estimate;
* an electrical ECO stage follows routing, which resizes the driver of any
  net over a limit in extracted parasitics and routes its nets again;
* the timing views for the top are written with the source clock ideal.

Layout
------

Detailed routing converged to no violation in about an hour at eight
threads. The ECO stage found nothing to mend::

  eco: round 1, 0 pins over a limit
  eco: 0 cells resized

.. list-table::
   :header-rows: 1

   * - Figure
     - source_rebuild
     - source_outline
   * - Die (um)
     - 67.338 x 67.500
     - 71.604 x 71.820
   * - Own cells over the core, placed with chains
     - 68.10% (on the final database)
     - 59.93%
   * - Hold buffers after the tree and at global route
     - 1,069 in all
     - 739 and 85
   * - Global-route overflow
     - 0
     - 0
   * - Setup slack, sign-off (ps)
     - 14.9
     - 23.6
   * - Hold slack, sign-off (ps)
     - 6.8
     - 5.1
   * - IR drop, VDD and VSS
     - 0.54%, 0.31%
     - 0.32%, 0.36%
   * - Checks failing
     - electrical
     - none

The whole sign-off passed and its figures were recorded::

  SIGNOFF PASS tce_source: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The scan chains hold 1,137 to 1,199 flops on the source clock and 133 on
``clk_core``, with 73 lockup latches.

ECO stage
---------

The stage was also run on the routed database of run source_rebuild, whose
sign-off had failed five pins by 1.8 ps at FF. Its first session found the
same five pins in its own extraction (321.76 ps against 320 ps) and sized
the buffer ``place366`` that drives them up to ``BUFx12_ASAP7_75t_L``, after
which no pin was over. The second session applied the change to the routed
database, and the detailed router then worked over the whole block, not only
the two nets whose wires were removed. That run had not finished after 40
minutes at four threads and was stopped, so the stage's routing on a real
change has not been seen to complete.

Not checked
-----------

The ECO's detailed route on a database that needs a change, as above. The
views' source clock is ideal, so the agreement of the two levels on the
trace inputs rests on the flat timing check.

Rebuild
-------

The build folder was lost when the machine stopped, and the partition was
built again from the same inputs at commit 8d22642 (``make LEVEL=tce_source
THREADS=8 gds``, 74 minutes). Detailed routing again ended with no
violation, the ECO stage found nothing to change, and the whole sign-off
(``signoff run signoff/tce_source.toml -j 6 --record``) gave ``SIGNOFF PASS``
with every recorded figure equal to the first build's, so
``runs/signoff.csv`` did not change. Its mutants check now also runs the
partition bench of ``tb/source_fifo_tb.sv`` and caught 30 of 30 mutants (29
by the top's bench alone).
