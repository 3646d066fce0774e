Release 1.5
===========

Release 1.5 is the RTL of commit f2ee4b2, whose only change to the design
is the low-water floor of run low_water_floor, on the layout of release 1.4.
At FIFO_DEPTH 24 the partition's netlist is the same byte for byte as the
one from which run release_1_4 laid it out, and the top's RTL does not
contain the decoder, so no stage of either level needed to run again. The
build folder of run release_1_4 was copied, and a clean clone at commit
f2ee4b2 was pointed at the copy, on 8 threads:

.. code-block:: text

   make LEVEL=tce_source THREADS=8 gds            synthesis again, netlist unchanged; GDS streamed again from the same DEF
   make LEVEL=tce_top THREADS=8 top-gds           GDS streamed again
   make THREADS=8 spares-partition spares-top-gds nothing rebuilt
   make -k -j 2 THREADS=8 signoff-base signoff-spares                  45 min 45 s
   signoff run signoff/tce_source_spares.toml --release -j 4 --out build/signoff_release/tce_source_spares
   signoff run signoff/tce_top_spares.toml --release -j 4 --out build/signoff_release/tce_top_spares
   make handoff HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source_spares HANDOFF_TOP_SIGNOFF=build/signoff/tce_top_spares THREADS=4
   make check-handoff-bad HANDOFF_SOURCE_SIGNOFF=build/signoff/tce_source_spares HANDOFF_TOP_SIGNOFF=build/signoff/tce_top_spares THREADS=4

The GDS, the partition's views and the pictures are made by rules that go by
date, and the clone's files are newer than the copied folder's. The
partition's spare views began to be written again and were stopped after
their first corner's log, which was put back; the copied folder's files were
then touched so that no rule by date ran again. A first call of the generic
``gds`` target for the top, whose target is ``top-gds``, started the generic
clock tree stage in the copy; it was stopped in routing and its files were
removed. After these steps every database, DEF, netlist and view of the four
layouts is the same byte for byte as in run release_1_4, except the
partition's synthesis stamp and log, and each GDS that was streamed again is
the same layout by KLayout's ``LayoutDiff`` (its header date differs).

.. code-block:: text

   SIGNOFF PASS tce_source: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tce_source_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS tce_source_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS tce_top_spares: 31 passed; not applicable: antenna, rebuilt, faults   (--release)
   PASS hand-off: 96 of 96 checks pass   (make handoff)
   12 of 12 altered hand-offs fail at their items   (make check-handoff-bad)

The whole sign-off runs wrote ``runs/signoff.csv`` (``--record``) with every
figure as in run release_1_4, so the file is unchanged, and the own checks
pass 39 of 40 as there: the placed utilization of the partition stays at
62.54% (``signoff/pending``). The flat checks give setup +7.4 ps (func, SS)
and hold +5.9 ps (FF) with no endpoint under 3 ps, the four-state
simulation 0 cycles with an unknown control output, and ``make
check-low-water`` passes with the two new passes. The hand-off is the same
as that of run release_1_4 but for the dates in the SPEF headers and the
GDS.

The sign-off benches and mutants run at FIFO_DEPTH 24, where the floor
changes nothing, so the floor itself is covered only by ``make
check-low-water`` and the model's tests (run low_water_floor).
