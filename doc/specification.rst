Batuque-TCE specification
=========================

Batuque-TCE is the trace compression engine of the SoC's debug subsystem.
Four source partitions (``tce_source``, one hardened block placed four times
as ``u_source0`` to ``u_source3``) take one CPU cluster's trace records each on
that cluster's trace clock, encode them into 64-bit packet words and hand the
words to the core clock through an asynchronous FIFO. The top (``tce_top``)
merges the four word streams, compresses them against the last 16 KB of merged
history and drives a 128-bit AXI4-Stream to the trace sink. The process kit is
ASAP7.

The ports and the configuration registers of both levels are specified in the
interface manual.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Modes
   * - ``clk_src0`` to ``clk_src3`` (``clk_src`` in the partition)
     - 833.333 ps (1,200 MHz)
     - 25 / 8 ps
     - func
   * - ``clk_core``
     - 938.086 ps (1,066 MHz)
     - 28 / 8 ps
     - func
   * - ``clk_scan``
     - 5,000 ps (200 MHz)
     - 150 / 8 ps
     - scan_shift, scan_capture

The five functional clocks are asynchronous to each other. ``clk_scan``
replaces all of them at their roots when ``test_mode`` is 1. Every corner is
timed with 5% on-chip variation, early and late. Setup and hold are signed off
at SS (0.63 V, 100 C), and hold also at FF.

Record format
-------------

A record is one 128-bit ``trace_data`` value qualified by ``trace_valid``. At
most one record arrives per ``clk_src`` cycle, and a record is never stalled.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - record type
   * - [11:8]
     - atoms: atom count less one (1 to 16 atoms)
   * - [31:16]
     - atoms: atom bits, bit 16 first; 1 is a taken branch
   * - [8]
     - configuration: destination (0 the source, 1 the top)
   * - [15:12]
     - configuration: register address
   * - [63:32]
     - configuration: register value
   * - [111:64]
     - context: 48-bit context identifier
   * - [127:64]
     - target, waypoint: 64-bit address; timestamp: 64-bit time

.. list-table::
   :header-rows: 1

   * - Type
     - Record
   * - 0
     - reserved
   * - 1
     - branch atoms
   * - 2
     - target address
   * - 3
     - waypoint address
   * - 4
     - context
   * - 5
     - timestamp
   * - 6
     - configuration
   * - 7 to 15
     - reserved

Reserved types are ignored. They are neither encoded nor counted as dropped.
Other bits are ignored.

From release 1.1, a timestamp record that arrives while the source register
bit ``timestamp_enable`` is 0 is ignored in the same way as a reserved type.
Such an ignored timestamp record takes no admission decision, so it is never
dropped or counted, flushes no atom packet, writes no byte and changes none
of the encoders' state. Every rule below that speaks of a record holds for it
as for a cycle in which no record arrives. The sections below give the
consequences where they are not obvious.

Packet format
-------------

The source encodes records into packets of 1 to 9 bytes. A packet starts with
a header byte whose upper nibble is the packet type. Multi-byte fields are
sent least significant byte first.

.. list-table::
   :header-rows: 1

   * - Header
     - Packet
     - Bytes
   * - ``0x00``
     - pad byte, skipped by a decoder
     - 1
   * - ``0x1N``
     - atoms: N + 1 atoms (1 to 16), then ceil((N + 1) / 8) bytes of atom
       bits, first atom in bit 0 of the first byte, unused bits 0
     - 2 or 3
   * - ``0x2N``
     - target address: N low bytes of the address (N = 0 to 8); the upper
       bytes equal those of the previous address
     - 1 to 9
   * - ``0x3N``
     - waypoint address, coded as a target
     - 1 to 9
   * - ``0x40``
     - context: 6 bytes of context identifier
     - 7
   * - ``0x5N``
     - timestamp delta: N bytes (N = 1 to 8) of the difference from the
       previous timestamp
     - 2 to 9
   * - ``0x68``
     - full timestamp: 8 bytes
     - 9
   * - ``0x70``
     - overflow: 2 bytes of dropped record count, saturating at 65,535
     - 3

Other header values are reserved and are never sent.

The address encoder keeps one previous address for targets and waypoints. N is
the smallest value for which the address and the previous address agree in
bits [63:8N]. The timestamp encoder sends a delta in the fewest bytes that hold
the unsigned difference, with at least one byte. It sends a full timestamp
when the new value is below the previous one. After a restart or an overflow,
the next address is sent with N = 8 and the next timestamp in full, so that a
decoder needs no earlier state.

From release 1.3, while the source register bit ``address_full`` is 1, every
target and waypoint packet is sent with N = 8 (9 bytes), as after a restart
or an overflow. While it is 0, its reset value, addresses are coded as above.
The previous address is updated by every address packet, whole or not, so
the first address after the bit is cleared is coded against the last address
sent. The first address after a restart or an overflow is sent whole whatever
the bit. No other packet changes, and timestamps follow ``timestamp_enable``
and the rules above alone. While ``trace_enable`` is 0 no address packet is
sent, and ``address_full`` keeps the value written with it.

A write of a source register sends no packet, so a decoder cannot see where
the bit changes. It does not need to, because every address packet gives N
in its header. With the bit at 1 an address decodes without the previous
address. Every other state that a decoder keeps is as before (the packet
boundaries of the byte stream, the previous timestamp, the last context and
the top's history for match tokens), so a decoder still starts at a restart
token.

The previous timestamp is the last one sent. Ignored timestamp records leave
it unchanged, so the first timestamp sent after ``timestamp_enable`` is set
again is a delta from the last one sent, or a full timestamp where the rules
above call for one. A full timestamp that is due after a restart or an
overflow stays due until a timestamp record is encoded, however many timestamp
records are ignored in between.

The branch encoder collects the atoms of consecutive atom records into one open
atom packet of at most 16 atoms. The open packet is emitted when it holds 16
atoms, when the next atom record would take it past 16 (the new atoms then
start the next packet), and before any packet of a non-atom record. When an
atom record of 16 atoms finds the open packet not empty, the open packet and a
packet of the 16 new atoms are both emitted in that cycle. The first record
dropped in an episode also emits the open packet, as given under drop and
recovery. Nothing else emits it, and a fill pads the partial word and leaves
the open packet open. A pending atom packet is never held back by configuration
records, reserved types or ignored timestamp records, and none of them flushes
it. Atom records on both sides of an ignored timestamp record therefore share
one atom packet where they fit.

In each ``clk_src`` cycle the encoders hand the byte packer at most 16 bytes:
the packets of one record, with an atom packet flushed ahead of them (at most
12 bytes), the overflow and context packets of a recovery (10 bytes), or a
context packet and the packets of one record just after a restart (at most 16
bytes).

FIFO words
----------

The byte packer packs the byte stream into 64-bit words, byte 0 in bits [7:0].
It writes at most one word per ``clk_src`` cycle. A partial word that
receives no byte for the time set in the source register ``flush_idle`` is
filled with pad bytes and written, as given under partial words below. A word
enters the FIFO with a 2-bit kind.

.. list-table::
   :header-rows: 1

   * - ``fifo_kind``
     - Word
   * - 0
     - packet data
   * - 1
     - top configuration: bits [63:0] of the configuration record
   * - 2
     - pad word: carries no data, discarded by the top
   * - 3
     - restart word: the first word written after a reset of either FIFO side

A configuration record addressed to the top is written as a configuration word
in the cycle after its record is admitted, ahead of any packet bytes still in
the byte queue. The byte packer holds its own write for that cycle. The order
of configuration words against packet data is therefore free, and only the
order of configuration words among themselves is kept.

Source partition
----------------

The partition runs on ``clk_src`` except for the read side of its FIFO, which
runs on ``clk_core``. Its units, in the order in which a record passes them,
are listed below. Every record is taken in the cycle in which it arrives, and
no unit can stall the one before it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - ``record_decoder``
     - input register at the north edge, type decode, admission by credit and
       byte-queue room, drop count, last-context register
   * - ``source_config``
     - the source registers, written by configuration records with
       destination 0
   * - ``branch_encoder``
     - the open atom packet, flushed as described under the packet format
   * - ``address_encoder``
     - previous address, byte count N, target and waypoint packets
   * - ``packet_formatter``
     - context, timestamp and overflow packets, recovery order, merge of the
       packets of one cycle into at most 16 bytes with their count
   * - ``byte_packer``
     - the partial word and a queue of FIFO_DEPTH words, one 64-bit word a
       cycle, flush after ``flush_idle``, configuration and pad words
   * - ``async_fifo``
     - FIFO_DEPTH entries of 66 bits, Gray pointers, registered flags, the
       head register on ``clk_core`` that drives ``fifo_*``

A record is registered at the north edge in the cycle in which
``trace_valid`` is 1. In the next cycle ``record_decoder`` decides whether it
is admitted, and the encoders then form its packets. The byte packer appends
them to its queue and writes a word into the FIFO whenever the queue holds 8
bytes or more, or a configuration, pad, restart or flushed word is due. The
FIFO entry and the write pointer are updated at the same ``clk_src`` edge.

A packet word is written at the seventh ``clk_src`` edge after the edge that
registers the last record with a byte in it. The seven registers after the
input register are the admission, two encoder stages, the packet merge, the
byte window, the queue slot and the FIFO entry. When one cycle completes two
words, the second is written one edge later.

Partial words
~~~~~~~~~~~~~

A partial word is completed by a fill, which ``record_decoder`` issues in an
admission cycle of its own and which then passes the encoders like a record.
The idle count starts at the edge at which the last bytes enter the byte
window, the fifth edge after the input edge of their record, and advances at
every ``clk_src`` edge at which no byte enters. Once it has reached
``flush_idle``, the fill is issued in the first admission cycle that admits no
record, starts or ends no episode and issues no restart word, and in which
the FIFO credit and the byte queue have room for 7 bytes beyond what is held
back. It also waits while an episode's credit is at its low-water mark, and
in the window after a recovery until the credit keeps room for a 12-byte
record, as given under Drop and recovery. A cycle whose record is ignored (a reserved type, an ignored timestamp
record, or a data record while ``trace_enable`` is 0) admits no record, so
the fill can be issued in it, and such a record neither advances nor restarts
the idle count, which goes by the bytes that enter the byte window alone. The fill travels behind every record admitted before it and pads
whatever partial word it finds in the packer, so it can pad a word that
already holds bytes of a later record. Bytes of the fill that the word does
not need are returned to both counts.

Take a record registered at edge 0 that leaves a partial word, and let the
next record that writes bytes be registered at edge g + 1, after g cycles
without a record.

.. list-table::
   :header-rows: 1

   * - Idle cycles g
     - Partial word
   * - less than ``flush_idle``
     - not flushed; the next record's bytes continue it
   * - ``flush_idle`` to ``flush_idle`` + 4
     - padded after the next record's bytes, because that record is admitted
       before the fill, at the latest in the cycle in which the fill is due
   * - ``flush_idle`` + 5 or more, or no next record
     - padded before any byte of the next record and written at edge
       12 + ``flush_idle``

The padded word is thus written ``flush_idle`` + 5 edges later than a full
word would be, unless the fill waits for credit. The five edges are the admission of the fill, two encoder
stages, the packet merge and the byte window.

Record admission
----------------

A record is admitted at ``record_decoder`` only if everything that it can
produce will fit. Two resources are counted.

* FIFO credit: the free entries that the write side sees below its full
  threshold, less the words that the encoders and the byte queue already hold
  or will produce, counting each admitted record at its largest output until
  its real size is known, and a partial word as a whole word. Two words are
  always held back, for the atom packet that the first dropped record
  flushes and for the overflow and context packets of the recovery.
* Byte-queue room: the bytes in the byte queue and in the encoders, counting
  each admitted record at its largest output and a partial word as a whole
  word, plus the record's own largest output and the 10 bytes of one
  recovery, must fit in the queue of FIFO_DEPTH words.

The largest output of a record counts the open atom packet that it may flush
and a full address or timestamp where one is due. For an atom record it is 6
bytes, the flushed open packet and one full packet of 16 atoms (3 bytes each).
A record that fails either test is dropped whole and counted. Configuration
records addressed to the source need no room and are never dropped. An ignored
timestamp record is not tested, so it takes no FIFO credit and no byte-queue
room.

A target or waypoint is always counted at 12 bytes, the largest open atom
packet that it flushes (3 bytes) and a full address packet (9 bytes), whether a
full address is due or not. Its count therefore does not depend on
``address_full``, and records are admitted, dropped and counted by the same
rules with the bit at 0 or 1. The bit changes only the size to which a target's
count falls once its packet is formed, 9 bytes in place of 1 + N. Under a
sustained overload the credit then comes back more slowly and more records are
dropped, as given under sustained target streams below.

A configuration record addressed to the top is tested against the FIFO credit
alone, as a record whose largest output is 8 bytes, and needs no byte-queue
room. It does not use the held-back words, so it is admitted only when the
credit holds its word beyond the two held back. With nothing in the encoders
or the byte queue, that takes four free entries below the full threshold as
the write side sees them, because the credit always keeps 7 bytes for a
partial word. A configuration record that does not fit is never held. It is
dropped and counted like a data record, and starts an episode if none is
open. Configuration records addressed to the top are admitted, dropped and
counted in the same way while ``trace_enable`` is 0.

The byte queue holds one word more than the full threshold. Both tests count
the same bytes in the encoders and in the queue, and the FIFO credit counts
the words in the FIFO as well, so a record that passes the FIFO test with its
two held-back words also passes the queue test with its 10 held-back bytes.
The FIFO credit, not the queue, therefore limits a burst of long packets. The
packer takes in up to 16 bytes a cycle and writes 8, and the queue can never
be asked to hold more than the credit. At FIFO_DEPTH 24 the full threshold is
23 entries, so the credit of an empty FIFO is 21 words, and records are
admitted until their largest outputs reach 161 bytes (97 bytes at a depth of
16, where four records of 16 bytes in consecutive cycles fit).

A reset of either FIFO side starts both counts with the restart word and its
context packet already taken, because they are written after every clear.

Drop and recovery
-----------------

The first dropped record of an episode flushes the open atom packet. While the
episode lasts, every record that admission would test is dropped and counted,
even when it would fit. These are the data records that arrive while
``trace_enable`` is 1, less the timestamp records that arrive while
``timestamp_enable`` is 0, and the configuration records addressed to the
top. An ignored timestamp record starts no episode and is not counted in
one. The
episode ends one cycle after the FIFO credit has reached the low-water mark,
because the test is registered. No fill or pad word is issued in an episode
cycle whose credit is at or above the mark, so the credit is still at or
above it when the episode ends. The mark is FIFO_DEPTH / 2 words (8 x
FIFO_DEPTH / 2 bytes in the credit's units) but never less than 40 bytes, and
it is 40 bytes while a word has been freed in at least 6 of the last 8
``clk_src`` cycles. In that cycle a record that
admission would test is dropped and counted too, and the encoders send the
overflow packet with the count and a context packet with the last context
seen, which includes a context record dropped in that cycle but not one of
the next cycle. An ignored record in that cycle, such as an ignored
timestamp record, is not counted, and the overflow packet carries the count
without it. The next target or waypoint address and the next timestamp are
then sent in full.
With ``address_full`` at 1 that address is whole like every other, and the
recovery adds only its overflow and context packets to what the bit already
spends.

The last context seen is kept in a register that only ``rst_src_n`` clears. It
is written by every context record that arrives while ``trace_enable`` is 1,
dropped or not, including one that arrives while the write side is in the
clear state of the reset handshake. Nothing else writes it. The same register
gives the context packet after an overflow packet and after a restart word.

The low-water mark gives the hysteresis. A source that stays overloaded sends
one overflow packet per episode, followed by a run of admitted records that
lasts until the credit is spent again, rather than an overflow packet, a full
address and a full timestamp ahead of every single record. At FIFO_DEPTH 8
the run is a single 12-byte record unless words are freed before the next
one, because the credit at the mark leaves room for one.

No mark lies below 40 bytes. The recovery takes 10 bytes of credit in the
cycle in which the episode ends, and a record is admitted only with the two
held-back words (16 bytes) to spare, so a 12-byte record needs 38 bytes at the
end of the episode (a context record 36, a configuration record to the top
34). With less, the first record after a recovery starts the next episode
unless a word is freed in between, and a source read at a share of the drain
spends its share on overflow and context packets. A fill or a pad word takes
its bytes from the same credit. In the 15 cycles after a recovery, until a
record is admitted, a fill or a pad word is issued only if the credit keeps
room for a 12-byte record beyond it and the two held-back words (35 bytes
for a fill, 36 for a pad word), so a record that arrives in that window is
admitted. The window is bounded because at FIFO_DEPTH 8 the credit of an
idle source can stay at 34 bytes, with a word behind the empty margin and 7
bytes in the partial word, and the fill must still go out. The mark must
also stay at or below the 41 bytes that a depth of 8 reaches while a pad word stays behind the empty
margin, or that episode never ends. At FIFO_DEPTH 10 or less the mark is
therefore 40 bytes at every read rate.

The 40-byte mark at deeper FIFOs applies while the top drains this FIFO at its
full rate, one word per core cycle, which frees 0.89 of a word per ``clk_src``
cycle, against 0.44 at half of the core cycles. Allowing one cycle of
synchronizer jitter at each end, a window of 8 cycles sees at least 6 freed
words at the full rate and at most 5 at half, and no shorter window separates
the two. No word is freed while the FIFO is empty, so the window sees the full
rate only while the FIFO holds words, and an episode that starts with the FIFO
run dry waits for the mark of half the depth. At the full rate the credit sees
the reads about five words late, and the first word after a recovery is
written about seven core cycles after the episode ends, so an episode that
waited for half the depth would let the FIFO run empty in each episode (0.75
of a word per core cycle from a source alone). At a shared rate the higher
mark keeps the runs of admitted records long.

Asynchronous FIFO
-----------------

The FIFO holds FIFO_DEPTH entries of 66 bits (kind and data) in flops. FIFO_DEPTH
is an even value from 8 to 24. The pointers count over 2 x FIFO_DEPTH states and
are Gray coded. A depth that is not a power of two uses the middle 2 x FIFO_DEPTH
codes of the reflected Gray code of the next power of two, so that the wrap
also changes one bit. Each pointer crosses to the other clock through a
two-flop synchronizer (``tce_sync``).

Full and empty are registered occupancy thresholds, compared with >= and <=,
with one entry of margin for each register stage between the comparator and
the point that gates the write or the read, as derived in "Asynchronous FIFO
Design, Lesson 4.3: Full/Empty Flag Generation", section 3. The empty margin
can leave one word behind the read threshold. The write side therefore writes
a pad word after 16 ``clk_src`` edges without a write, provided that the
entries that it sees as occupied are not zero and the last word written was
not a pad word. The pad word is requested at admission in the cycle after the
16th edge and written through the same register as a configuration word, so
it is written at the 18th edge after the last write. A word written at the
seventh edge after its record is thus followed by its pad word at the 25th.
The request waits while admission admits a record, starts or ends an
episode, or issues a fill or a restart word, while the FIFO credit has no
word beyond the two held back, while an episode's credit is at its mark, and
in the window after a recovery while the credit has no room for a 12-byte
record beyond those three words. It is repeated in every later cycle until a
word is written, and any word written first restarts the count.

The read side drives ``fifo_valid``, ``fifo_kind`` and ``fifo_data`` from a head
register. ``fifo_pop`` is a registered ready from the top. A word is
transferred at a ``clk_core`` edge at which both ``fifo_valid`` and ``fifo_pop``
are 1, and the head register then loads the next entry or clears its valid bit.

Pointer round trip and least depth
----------------------------------

A word counts against the write side's credit from the edge at which it is
written until the write side sees its entry free again. At the stated rate of
one word per core cycle, all of it from one source, the credit must cover
every word written during that round trip, or the source drops records while
the top has spare cycles. The round trip below takes each step at its worst.
A synchronizer output follows its input at most two destination periods after
the input settles (one period of phase, one flop), and the crossing wires are
taken at their bound of 600 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Worst (ns)
   * - write pointer register to the first synchronizer flop
     - wire
     - 0.600
   * - two-flop synchronizer
     - ``clk_core``, 2 periods
     - 1.876
   * - read-side occupancy register
     - ``clk_core``, 1 period
     - 0.938
   * - head register load and read pointer register
     - ``clk_core``, 1 period
     - 0.938
   * - read pointer register to the first synchronizer flop
     - wire
     - 0.600
   * - two-flop synchronizer
     - ``clk_src``, 2 periods
     - 1.667
   * - freed-word register, refund sum and credit register
     - ``clk_src``, 3 periods
     - 2.500
   * - round trip
     -
     - 9.119

The read pointer advances when an entry is loaded into the head register, so
the entry is free from that edge on, whatever the top does with the head.
9.119 ns is 9.72 core periods, so 10 words are written and not yet seen as
free at the full core rate. With the crossing wires at a more usual 100 ps the
round trip is 8.12 ns, or 9 words, and the bound is kept because the
synchronizer inputs are only held to it.

Bytes also count against the credit from the edge at which their record is
admitted until their word is written, six ``clk_src`` cycles later, and for
the first five of these cycles each record counts at its largest output. At
the stated rate of 7.11 bytes a ``clk_src`` cycle, with a 12-byte record
admitted in every cycle, that is 42.6 bytes written late and 24.5 bytes
counted above their real size. With the partial word taken whole, 74 bytes
(9.3 words) are committed ahead of the FIFO.

The least depth adds to the round trip every entry that the write side cannot
use for it.

.. list-table::
   :header-rows: 1

   * - Term
     - Words
   * - round trip at 1,066 MHz
     - 10
   * - empty margin (one word left behind the read threshold)
     - 1
   * - words committed ahead of the FIFO
     - 9.3
   * - full margin (the credit register)
     - 1
   * - held back for the drop and the recovery
     - 2
   * - least depth
     - 23.3

The depth must be even, so the least FIFO_DEPTH that carries the stated rate
with no drop is 24, the largest that the requirements accept, and FIFO_DEPTH
is 24. At lower depths the partition works the same way, but a single source
at the full core rate drops records while the top has spare cycles.

Sustained target streams
------------------------

A source alone drains at most one 64-bit word per ``clk_core`` cycle. The
merge grants one word a cycle over all four sources, every word gives at most
one 128-bit beat, and the output buffer's credit carries one word a cycle with
``axis_tready`` held at 1, so neither the merge nor the AXI4-Stream output
takes less. The FIFO's write side, at one word a ``clk_src`` cycle
(9,600 MB/s), and the packer, at 16 bytes a cycle in, are faster still. The
drain is therefore 8 bytes x 1,066 MHz = 8,528 MB/s, or 8 x 1,066 / 1,200 =
7.11 bytes a ``clk_src`` cycle. That is the stated rate of the least depth
above, which FIFO_DEPTH 24 carries with no drop. At most one record arrives a
cycle, 1,200 M records/s. In a stream without a gap of ``flush_idle`` cycles
every word is full of packet bytes, and a source alone drops records only when
its bytes come faster than the drain for longer than its credit covers.

A target coded with N bytes takes 1 + N bytes with ``address_full`` at 0, and
9 bytes with the bit at 1 whatever N is. For a stream of targets alone, with
each rate taken over ``clk_src`` cycles at 1,200 MHz:

.. list-table::
   :header-rows: 1

   * - Target packets
     - Bytes each
     - Most targets a second with no drop
     - Share of ``clk_src`` cycles
     - Words a ``clk_core`` cycle at one target a cycle
   * - ``address_full`` 0, N = 0 to 6
     - 1 to 7
     - 1,200 M, one every cycle
     - 100%
     - 0.14 to 0.98
   * - ``address_full`` 0, N = 7
     - 8
     - 8,528 / 8 = 1,066 M
     - 88.8%
     - 1.13
   * - ``address_full`` 0, N = 8, or ``address_full`` 1
     - 9
     - 8,528 / 9 = 947.6 M
     - 79.0%
     - 1.27

With the bit at 1 every target stream thus costs what a stream of targets that
all differ in their top byte costs at 0. Take targets that each change only
their lowest byte (N = 1). At 0 each takes 2 bytes, and a source sends one in
every ``clk_src`` cycle, 2,400 MB/s or 0.28 word a core cycle, with no drop.
At 1 each takes 9 bytes. One target every cycle then asks for 10,800 MB/s,
1.27 words a core cycle, and the source begins to drop above
947.6 M targets/s, 0.79 of a target per ``clk_src`` cycle. At one target every
cycle at least 1 - 8,528 / 10,800 = 21% of the targets are dropped, and more
once the 10 bytes of recovery packets of each episode are counted. A source
alone keeps one word per core cycle into the compressor under such an
overload, as given under drop and recovery. In the bench run ``workload``
(run release_1_6) a source alone offered a 9-byte target every cycle drops
28.6% of them, in 343 episodes over 5,300 targets, and offered an 8-byte
target every cycle (``address_full`` 0, N = 7, at least 1 - 8,528 / 9,600 =
11% dropped) it drops 17.0%, in 225 episodes.

Admission counts every target at 12 bytes at either value, so at the bit's
9 bytes a target is counted 3 bytes above its real size for five cycles. At
0.79 of a target a cycle, 11.8 bytes are then counted above their real size,
less than the 24.5 bytes that the least depth allows, so FIFO_DEPTH 24 still
carries the stated rate with no drop. The rate into the compressor stays one
word per core cycle. The bit changes only how many records a word carries,
8 / 9 = 0.89 of a target at 1 against 4 targets at 0 in the example.

These rates are those of a source alone. Busy sources share the one word per
core cycle through the merge, and four sources loaded alike at one priority
class drain a quarter each in the mean, 2,132 MB/s or 1.78 bytes a ``clk_src``
cycle. That is at most 236.9 M targets/s for each source with the bit at 1,
against 1,066 M/s for the 2-byte targets of the example at 0. Four sources
that each send a 2-byte target every cycle ask for 9,600 MB/s and drop at
either value.

Top pipeline
------------

Cycle 0 is the ``clk_core`` cycle in which a word is transferred from its
FIFO. A word occupies the unit below in the cycle given.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``source_queue`` x4
     - the word enters a two-entry queue; pad words are discarded
   * - 1
     - ``merge_arbiter``
     - one queue head is chosen; its bucket index (``word_hash`` at each head)
       is registered with it
   * - 2
     - ``bucket_table``
     - bucket row read from the four bucket RAMs, position assigned;
       configuration words written to ``top_config``
   * - 3
     - ``bucket_table``
     - bucket read data registered
   * - 4
     - ``candidate_select``
     - tag and distance checks of the four ways, forwarding of the two newer
       bucket writes; bucket written back; checks registered
   * - 5
     - ``candidate_select``
     - open or continue, bank of each lane; bank requests registered
   * - 6
     - ``history_banks``
     - the word is written to its bank; the lanes read their banks
   * - 7
     - ``history_banks``
     - read data registered beside each bank
   * - 8
     - ``history_banks``
     - crossbar to four 64-bit lanes, registered
   * - 9
     - ``match_lanes``
     - compares, length accumulate, continue-or-end; tokens registered
   * - 10
     - ``token_packer``, ``output_buffer``
     - beat formed from up to two tokens, loaded into the AXI4-Stream
       register, or into the beat queue while the register is full
   * - 11
     - ``output_buffer``
     - the beat on ``axis_tdata``

With no other traffic, a literal word is loaded into the AXI4-Stream register
at the tenth ``clk_core`` edge after the one at which it leaves its FIFO, and
is on ``axis_tdata`` in cycle 11. The limit is 13 cycles.

The output buffer holds 11 beats behind its AXI4-Stream register. Every word
produces at most one beat, and a match closed by ``idle_close`` produces a
beat with no word. The buffer keeps a credit that starts at 11, is taken by
every data or restart word merged, and is given back when a word turns out to
need no beat (it opens or continues a match) and when the sink takes a beat.
The merge grants a word only while the credit is above zero, and above one in
the cycle after a grant, whose word is not yet counted. The twelfth place is
kept for the beat of an idle close.

A word granted in cycle 1 returns its credit at the earliest when its beat is
taken at the end of cycle 11, so the credit loop is 11 cycles long. With
``axis_tready`` held at 1, 11 credits are exactly enough for one word per
cycle, and any stage added to the pipeline needs one more beat of buffer and
credit.

Merge
~~~~~

A head has aged once it has waited ``age_limit`` cycles. Whenever a head that
can be granted has aged, the arbiter grants an aged head, chosen by the longest
wait, then the highest priority class, then the lowest source number. That
grant ends the burst of the source granted last and is the first of a new
burst. Aged heads rank by their wait first so that every head is granted
within about ``age_limit`` cycles, or within three grants of the others when
``age_limit`` is below 3 and all four sources are busy. Ranked by class
first, the higher classes would take every grant at an ``age_limit`` of 1 or
2. Otherwise it stays on the source that it granted last while that
source's queue has a word, up to ``burst_limit`` consecutive grants, even
against a higher class. The source granted last and its count of grants are
kept through cycles without a grant, so a source whose queue has run empty goes
on with its burst when it has a word again. When neither applies, the arbiter
chooses the highest priority class, then the head that has waited longest, then
the lowest source number. The merge admits a word only when the output buffer
has room for every word in the pipeline, so a low ``axis_tready`` backs up into
the FIFOs and never stalls an SRAM stage.

Configuration words from source 0 are taken by the merge and written to the
top registers in cycle 2. They take no history position and produce no token.
Configuration words from sources 1 to 3 are discarded. A new value applies to
every word merged after the configuration word. The merge grants nothing in
the cycle after it grants a configuration word, so that the next grant is
made with the new priority, age and burst values. Pad words are discarded at
the source queue.

Each source queue registers its ``fifo_pop``. It asks for a word while it will
have a free entry after the current cycle, so the queue never overflows and a
word can be taken in every cycle in which the head of the queue is granted.

Hash, buckets and positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every packet data word takes the next value of a 15-bit position counter.
Restart and configuration words take no position. For a word ``w``:

* bucket index[6:0] is the XOR of the nine 7-bit fields ``w[6:0]``,
  ``w[13:7]`` and so on to ``w[62:56]``, and of ``w[63]`` in bit 0;
* tag[47:0] is ``w[63:16] ^ {32'h0, w[15:0]}``.

The four bucket RAMs hold one way each at the bucket's row. An entry is a
valid bit (bit 63), a position (bits [62:48]) and a tag (bits [47:0]). A
bucket update writes the new word's entry into way 0 and moves ways 0 to 2
into ways 1 to 3, so the oldest way falls out. The bucket read in cycle 2
misses the updates written by the two words ahead of it, so cycle 4 forwards
the rows written in the previous two cycles when their bucket index matches.

After a core reset the top writes zeros to all 128 rows of the four bucket
RAMs before it pops any FIFO.

Candidates and lanes
~~~~~~~~~~~~~~~~~~~~

A way is a candidate for the word at position ``p`` when it is valid, its tag
equals the word's tag, its distance ``d = (p - c) mod 32768`` is from 1 to 2047,
and its bank ``c mod 8`` differs from the write bank ``p mod 8``. Of two
candidates in one bank, the lower way is kept. Way ``i`` feeds lane ``i``.

History position ``q`` is stored in bank ``q mod 8`` at row ``(q / 8) mod 256``.
With no match open, a word whose candidates survive opens the lanes. While
lanes are open, each following word of the same source is compared only as a
continuation: lane ``i`` reads position ``c_i + k`` for the ``k``-th word after
the opening word, so every lane keeps its bank distance from the write bank
and from the other lanes for the whole match.

Closing a match
~~~~~~~~~~~~~~~

In cycle 9 each word is compared with the data of each live lane. A match is
open while at least one lane has matched every word since the opening word,
and the opening word is the first word of the match. The match closes on the
first of:

* a word on which every live lane mismatches; the match token precedes that
  word's literal;
* a data word of another source; the match token precedes its literal, or
  is sent alone when that word opens a match of its own;
* a word merged with ``compress_enable`` at 0; the match token precedes its
  literal;
* a restart word of any source; the match token precedes the restart token,
  and the restart is never compared and takes no position;
* ``idle_close`` consecutive cycles in which no word reaches cycle 9; the match
  token is formed in the ``idle_close``-th of these cycles and sent alone,
  and reaches ``axis_tdata`` two cycles later, as the token of a word does;
* a length of ``max_match`` words; the match token is sent alone, at once.

The token carries the distance and length of the lowest live lane.

Each word is planned in cycle 5 as a continuation of the open match, as the
opening word of lanes of its own, or as a literal. The plan of a match ends
when a data word of another source, a restart word, a word merged with
``compress_enable`` at 0 or the ``max_match``-th word of the match passes
cycle 5, and in the cycle after its lanes close in cycle 9. A word that
reaches cycle 5 after that, the closing word of another source included, is
compared for lanes of its own and can open a match. When the lanes close in
cycle 9, the words of the match's source then in cycles 5 to 8 that were
planned as continuations are sent as literals. A word that opens lanes but
matches on none is a literal.

Tokens and beats
~~~~~~~~~~~~~~~~

A beat on ``axis_tdata`` carries up to two tokens: a match token and then a
literal or restart token.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - match token present
   * - [2:1]
     - match source
   * - [13:3]
     - match distance (1 to 2047 words)
   * - [21:14]
     - match length (1 to 255 words)
   * - [23:22]
     - second token: 0 none, 1 literal, 2 restart, 3 reserved
   * - [25:24]
     - literal source
   * - [29:26]
     - restart source mask
   * - [63:30]
     - zero
   * - [127:64]
     - literal word

``axis_tvalid`` is 1 only for a beat that holds a token. A decoder appends every
literal word and every copied word to its own 2,048-word history. A match
token of distance ``d`` and length ``L`` copies ``L`` words, the first from ``d``
words back, one at a time, so a copy may overlap the words that it writes. A
restart token with all four mask bits set also empties the decoder's history.

Restart
-------

A reset of either FIFO side (``rst_src_n``, or ``rst_core_n`` passed to the
write side by the reset handshake below) clears the encoders' state: the open
atom packet, the previous address and timestamp, the byte queue, the drop
count and the episode. Once the FIFO is out of reset on both sides, the first
word written is a restart word, and the first bytes after it are a context
packet with the last context seen, followed by the next record. Records that
arrive while the write side is in reset are ignored and not counted.

The context packet carries the last-context register as it stands after the
first cycle in which records are taken again. A context record that arrives
while the write side is in the clear state of the reset handshake is not
encoded, but it still writes that register. A context record of that first
cycle writes it too, and is also sent as its own packet, after the restart's
context packet and with the same value. A context record of a later cycle is
sent as its own packet and does not reach the restart's context packet. A
context record that arrives while ``trace_enable`` is 0 leaves the register
unchanged, and the register stays cleared while ``rst_src_n`` is low.

The top turns a restart word into a restart token for that source. After a
core reset, the first token is a restart token for all four sources. A decoder
drops any packet that was cut by the reset, and starts the source's byte stream
afresh after the restart token. It then expects the context packet first, and
the next address with N = 8 and the next timestamp in full. A reset can also
fall between an overflow packet and its context packet, and the context packet
after the restart word then stands in for it.

The 64 data bits of a restart word are all 0, and the top discards them. The
word takes no history position. It is a closing event for an open match of
its source, as listed under closing a match, so its restart token is never
absorbed into a match and never overtakes a word merged before it. Restart
words that follow the restart of all four sources after a core reset give
restart tokens of their own, which a decoder handles like any other restart.

Resets
------

Each domain has a reset synchronizer (``tce_reset_sync``, asynchronous assert,
synchronous release). Functional registers use the synchronized reset
synchronously, and every clock gate's enable includes its domain's
synchronized reset, so gated state is reset too. The FIFO's counters,
synchronizers, flags and head valid bit are cleared asynchronously, each by
its own side's reset only, and the Gray codes that cross are cleared through
the reset handshake. In test mode each reset synchronizer passes its reset port
through.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Cleared
     - Kept running
     - After release
   * - ``rst_src<i>_n``
     - partition i's write side: input register, encoders, byte queue, drop
       count, episode, last-context register, source registers (reset values)
       and the FIFO write pointer; the read side of FIFO i is held empty by
       the handshake
     - the top, the other three partitions, ``clk_core`` in partition i
     - restart word, context packet, next record; the top sends a restart
       token for source i
   * - ``rst_core_n``
     - the top (queues, merge, position counter, registers to reset values,
       lanes, token packer, output buffer), the read side of all four FIFOs,
       and through the handshake each write side's encoders and write pointer
     - the source clocks, the source registers and the last-context registers
     - bucket clear of 128 cycles, restart token for all four sources, then
       each source's restart word, context packet and records

A word already in a source queue when its source is reset is still merged,
and the decoder drops the packet that the reset cut. A core reset loses every
word in the FIFOs and in the top. No record is counted as dropped for either
reset. ``axis_tvalid`` is 0 from the cycle in which the synchronized core
reset is asserted until the first beat after the bucket clear.

Reset handshake
---------------

Each FIFO side is cleared asynchronously only by its own domain's reset. The
other domain's reset reaches it through a two-flop synchronizer, so it is
cleared on its own clock edge and no running register samples an asynchronous
clear.

* While ``rst_core_n`` is low, the read side is held empty and its request
  crosses to the write side. The write side clears its pointer and the encoder
  state on ``clk_src``, and returns an acknowledgement.
* While ``rst_src_n`` is low, the write side is held empty and its request
  crosses to the read side. The read side clears its pointer and the head's
  valid bit on ``clk_core``, and returns an acknowledgement.
* Each side leaves reset only after its own reset is released and the other
  side has acknowledged. The Gray pointer that the other side cleared has then
  passed its synchronizer.

If ``clk_src`` is stopped while ``rst_core_n`` pulses, the read side stays empty
until the clock runs again and the write side has cleared, so the read side
never sees stale entries or a pointer that jumps by several bits. A source
reset alone leaves the top and the other sources running, and a core reset
alone leaves the source clocks running.

The handshake is a four-phase exchange on each side, with a clear state that
holds the side empty.

.. list-table::
   :header-rows: 1

   * - Step
     - Side that was reset
     - Running side
   * - 1
     - its own reset clears it at once into the clear state, with its
       request raised
     - sees the request, enters the clear state, drops its head word
       (read side) or stops writing (write side)
   * - 2
     - once it sees the other side hold, clears the Gray code that it sends
     - once it sees the other side hold, clears the Gray code that it sends,
       and raises its acknowledgement when that code is zero (and, on the
       read side, the head is empty)
   * - 3
     - after its own reset is released, and once it has seen the
       acknowledgement with its own code cleared, drops its request
     - drops its acknowledgement and leaves the clear state when the request
       falls
   * - 4
     - leaves the clear state when the acknowledgement falls
     -

The Gray code that crosses to the other side has no reset of its own. Each
side clears it to zero on its own clock, and only once the other side holds
(its request or its acknowledgement has been seen), so a running side never
samples the multi-bit step back to zero. The counters, the synchronizer flops,
the handshake flops, the empty flag and the head's valid bit are cleared
asynchronously by their own side's reset. The FIFO entries are not cleared,
and unlike other gated state their clock gates stay closed in reset, because
the read side can still take the words already written until it sees the
write side's request.

Records are ignored and not counted while the write side is in the clear
state. That state begins at the third ``clk_src`` edge after ``rst_core_n``
falls (two synchronizer flops and the clear register), or the fourth when the
first synchronizer flop misses the change, or at once with ``rst_src_n``. It
ends after steps 3 and 4. A record that is admitted just
before a core request is seen is lost in the reset without a count, and the
restart word that follows tells the decoder so.

A source clock that starts only after its reset has been released is the same
case. The write side stays in reset until its synchronizer has seen two edges
of ``clk_src``, and the read side stays empty until then.

The handshake replaces an asynchronous clear of both sides by either raw
reset. That clear reached registers of the other side while their clock was
running: a source reset changed ``fifo_valid`` inside the setup window of the
running source queue, and a core reset did the same to the write side's flags.

Clocking and test
-----------------

``tce_clock_mux`` at each clock root selects ``clk_scan`` when ``test_mode`` is 1.
The source muxes sit inside each partition at its north clock pins, and the
core mux at the top's south centre beside the ``clk_core`` pin. The top drives
each partition's ``clk_core`` pin from the core tree, and its ``clk_scan`` pin
from ``clk_scan`` delayed by about the core tree's insertion.

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Sinks
     - Insertion
     - Skew
   * - source i
     - mux in partition i at its north clock pins
     - partition i's write side, encoders and input register
     - 350 ps from the top pin
     - 80 ps
   * - core
     - mux at the top's south centre
     - the top's flops, the 12 RAM clock pins, the four partitions'
       ``clk_core`` pins
     - 595 ps from the top pin to any flop
     - 100 ps over the top and the partitions

The core tree balances each partition's ``clk_core`` pin against the latency
from that pin to the partition's flops, as the partition's timing views give
it, so the partitions' read sides are clocked with the top's flops. The delay
on the scan clock to the partitions is chosen so that, in scan capture, the
source flops and the core flops are clocked at about the same time, because
every crossing is a timed path in that mode.

Clock gates (``tce_clock_gate``, an ICG cell with its test enable on
``scan_en``) gate the FIFO entries, the queue and buffer entries, the encoder
state and the RAM clocks. A RAM clock runs only in a cycle in which its RAM is
read or written. All flops are scanned, synchronizer flops too. Chains stay
within one functional domain: four source chains and one core chain per
partition, and four core chains in the top, each on its own top-level port.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a square whose core area holds its scan-inserted cell area
at 62% utilization. Utilization is the area of every standard cell except
taps and fill (filler and decap cells), at the size at which it is placed,
over the core area. The outline is derived on the netlist after the scan
swap, in which every flop has its scan flop's size and every flop with a
clear has its scan mux, so the derivation counts the cells that are then
placed. The side is the square root of that area divided by 0.62, rounded up
to whole sites (0.054 um) in width and whole rows (0.27 um) in height. The
rounding leaves the share at most 0.3 points below 62% (61.71% for the
partition's 69.444 x 69.660 um core). The outline was derived so at RTL
freeze and is kept since, 1,286 sites by 258 rows, so a later netlist takes
its own share of it: the RTL of release 1.6 takes 62.7% after the scan swap.

The utilization check holds the placed partition (the last database before
the clock tree, with its scan chains and lockup latches) within 62% and the
rounding, both ways. Placement removes synthesis buffers and adds repair
buffers, and the chains add lockup latches, so the placed share is not
exactly the derived one. The tree and repair after it add buffers inside the
same outline, so the routed share is reported but not held to the target.

Data flows north to south. The input register lies along the north edge under
the trace pins, the encoders and the byte packer fill the middle, the FIFO
storage lies above the south edge, and the ``clk_core`` read side (read
pointer, synchronizers, head register) is placed in a strip along the south
edge beside the ``fifo_*`` pins. Signals route on M1 to M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``trace_data[127:0]`` in bit order, ``trace_valid``, ``clk_src``,
       ``rst_src_n``, ``clk_scan``, ``scan_in_src[3:0]``, ``scan_out_src[3:0]``
       (140 pins)
   * - south
     - ``fifo_data[63:0]``, ``fifo_kind``, ``fifo_valid``, ``fifo_pop``,
       ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``,
       ``scan_in_core``, ``scan_out_core`` (74 pins)

Signal pins are on M5, at least four tracks (0.192 um) apart, spread over the
middle of their edge, with the clock pins at the centre of the group. The
supply pins are the partition's M6 straps.

Top
~~~~

The top is a rectangle about twice as wide as it is high. The four partitions
sit in a row along its north edge, partition 0 at the west, with channels of
8.64 um between them. The width is therefore four partition widths, three
channels and a margin of 8.64 um at the west and east edges for the scan
pins, and the height is half the width, rounded up to 2.16 um. A strip of
2.16 um between the top's north edge and the partitions holds the top's
buffers for the trace, source clock and reset ports. The channels carry no
cells and are routed above M6.

The area south of the partitions is one partition side plus 19.44 um high,
and holds, from north to south:

* the four source queues, each under its partition's ``fifo_*`` pins, and the
  merge with its hash at the centre, in a strip of 10.8 um;
* a central column 60 um wide, with the four bucket RAMs
  (``fakeregfile_128x64``, 8.36 x 33.6 um) side by side at its north end,
  4 um apart, and the bucket and candidate logic beside them, and below them
  the bank registers, the crossbar, the match lanes and the token packer;
* the eight history banks (``fakeram_256x64``, 16.72 x 42.0 um) as two rows
  of four, west and east of the central column and level with the bucket
  RAMs;
* the output buffer at the south centre, beside the AXI pins and the
  ``clk_core`` pin, in a strip of 10.8 um.

Every RAM has its signal and clock pins on M4 along its left edge, and is
obstructed on M1 to M4 only. The east row of banks is placed in the north
orientation and the west row mirrored, so that all bank pins face the central
column. Within a row the banks stand 4 um apart, so each bank's pins are
reached from the gap beside them and its wires continue over the neighbouring
bank on M5 to M7. Every RAM keeps a halo of 2 um in which no cell is placed.

The plan fits when the south area is high enough for the two strips and a
bank row (10.8 + 42.0 + 10.8 = 63.6 um) and the width holds both bank rows
(4 x 16.72 + 3 x 4 = 78.9 um each) and the column, 217.8 um in all. Both hold
for a partition side of 44.2 um or more, that is for 22,000 cells of more than
0.06 um2 each on average.

The top routes signals on M1 to M7 and uses M8 and M9 for its power mesh.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north, over partition i
     - ``trace<i>_data``, ``trace<i>_valid``, ``clk_src<i>``,
       ``rst_src<i>_n`` at the x positions of the partition's pins;
       ``scan_in_src<i>``, ``scan_out_src<i>`` beside them
     - M5
   * - north, channel between partitions 1 and 2
     - ``clk_scan``
     - M5
   * - south centre
     - ``clk_core`` and ``rst_core_n`` at the centre, ``axis_tdata``,
       ``axis_tvalid`` and ``axis_tready`` on either side
     - M5
   * - west
     - ``test_mode``, ``scan_en``, ``scan_in_core[5:0]``,
       ``scan_out_core[5:0]``
     - M4
   * - east
     - ``scan_in_core[7:6]``, ``scan_out_core[7:6]``
     - M4

Bits 0 to 3 of ``scan_in_core`` and ``scan_out_core`` are the top's own
chains. Bits 4 to 7 are the core chains of partitions 0 to 3, and each pair
sits on the edge nearer its partition, so that no chain end crosses the die:
bits 4 and 5 (partitions 0 and 1) on the west, bits 6 and 7 on the east.

Each trace pin sits directly above the matching partition pin, so the wire
between them is a straight M5 drop through the north strip and its buffer.

Power
-----

The supply is one rail pair (``VDD``, ``VSS``). The static IR-drop limit of 3%
per rail is shared between the levels because their drops add: 2.25% at the
top and 0.75% in each partition. At the typical corner's 0.7 V that is
15.75 mV at the top and 5.25 mV inside a partition, for each rail. The top's
share is measured from the bumps down to every cell and RAM pin of the top,
and the partition's share from its M6 pins down.

The partition's grid is the kit's usual one: M1 and M2 rails along the rows,
M5 straps of 0.12 um and M6 straps of 0.288 um, both at a pitch of 5.4 um. The
M6 straps are the partition's supply pins, so the top feeds every strap along
its length.

The top's grid is listed below. The pitch is that of each rail, and the VDD
and VSS straps of a layer alternate at half of it. M8 and M9 carry no signals.
Over every RAM a macro grid replaces the core's M5 to M7, crosses the RAM's
M4 supply pins and joins the core grid's M8.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - logic area
   * - M6
     - 0.288
     - 5.4
     - logic area
   * - M7
     - 0.544
     - 10.8
     - whole die, onto the partitions' M6 pins
   * - M8
     - 1.6
     - 5.4
     - whole die
   * - M9
     - 2.0
     - 14.4
     - whole die, under the bumps
   * - M5 over a RAM
     - 0.12
     - 1.08
     - across the RAM's M4 pins
   * - M6 over a RAM
     - 0.288
     - 2.7 (bucket RAM), 5.4 (history bank)
     - over the RAM
   * - M7 over a RAM
     - 0.544
     - 5.4
     - over the RAM

The rows stop 2 um from a RAM. Below and above a RAM the core straps reach
to within 1 um of it, so that the last row keeps its via stacks. Beside a RAM
they stay 2 um away, which leaves the channels to the RAM pins free.

The grid is fed at the SoC's bumps. Each rail has one bump every 43.2 um in
each direction, and the VSS bumps stand half a pitch from the VDD bumps in
both directions. The bump array is centred on the bucket RAMs, which are the
densest load: a VDD bump stands 10.8 um south-west of the centre of the bucket
row and a VSS bump 10.8 um north-east of it. The M9 pitch is a third of the
bump pitch, so that both rails' bumps fall on straps of their own rail. A
bump is a square pad of 10.8 um, a quarter of the bump pitch and smaller than
a micro-bump pad at this spacing usually is, and it feeds the M9 strap under
it. Sign-off holds that strap at the supply at one point every 2 um along the
pad. Only bumps whose whole pad lies over the core are used, which gives 28
VDD and 21 VSS bumps on the present outline.

The grid step computes the bump sites from the core area, the bucket RAMs and
the M9 straps, and writes the sign-off table of feed points. The table is
generated again whenever the outline or the RAM placement changes, and the
step stops if a bump finds no strap of its rail under it.

The RAMs' sign-off power is the locked assumed power plus what their Liberty
states. The table gives the worst case, taken at 1,066 MHz with every RAM
clocked every cycle.

.. list-table::
   :header-rows: 1

   * - RAM
     - Count
     - Assumed (mW)
     - Liberty (mW)
     - Sum, all (mW)
   * - ``fakeram_256x64``
     - 8
     - 4
     - 2.87 clock, 0.13 leakage
     - 56.0
   * - ``fakeregfile_128x64``
     - 4
     - 3
     - 5.74 for two clock pins, about 0.2 for data pins
     - 35.7

The Liberty figure of a clock pin is 1.345 pJ for each edge. At that worst
case the four bucket RAMs draw about 51 mA from each rail in 1,124 um2, or
45 uA per um2 against about 0.6 uA per um2 in the logic. One bump of each
rail stands between two of the bucket RAMs, so most of that current spreads
sideways through M8 and through the M6 over the bucket RAMs, which sets their
pitch of 5.4 um and 2.7 um. With M8 straps of 2.0 um at 10.8 um, or with M6 at 5.4 um over
the bucket RAMs, the drop there was 1.8% to 1.9% of the 2.25%. The history
banks draw about a third of that density and keep M6 at 5.4 um.

On the placement of the first routed top, with this grid and these bumps,
the sign-off IR run reads 1.36% (9.5 mV) on ``VDD`` and 1.18% (8.3 mV) on
``VSS``, both at the bucket RAMs. The first grid read 4.20% and 9.49% in the
same check while it was fed along every M9 strap, and 4.80% and 10.21% at
bumps of the same pitch and pad. The RAM models are typical only and
abstract, so every power and IR figure that includes the RAMs is an
estimate.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers that launch
or capture at the port, as is usual inside a SoC whose clock tree is
balanced across blocks. The clock's insertion delay is therefore not charged
against a budget. The integration notes give the mean arrival of
``clk_core`` at the AXI port registers, measured on the routed top, so that
the SoC balances the trace sink's clock to it. The port registers of a
budget must be clustered near their pins, so that their arrivals stay close
to the mean.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Outside
     - Inside (from the registers' clock, period less uncertainty less outside)
   * - top
     - ``axis_tdata``, ``axis_tvalid``
     - output 470 ps
     - 938.086 - 470 - 28 = 440 ps from the output register to the pin
   * - top
     - ``axis_tready``
     - input 470 ps
     - 440 ps from the pin to the capturing registers
   * - top
     - ``trace<i>_*``
     - input 375 ps
     - 833.333 - 375 - 25 = 433 ps, of which the top takes 60 ps for its
       buffer and the drop to the partition pin
   * - partition
     - ``trace_valid``, ``trace_data``
     - input 435 ps
     - 373 ps from the pin to the input register
   * - partition
     - ``fifo_valid``, ``fifo_kind``, ``fifo_data``
     - output 610 ps
     - 300 ps from the head register's clock to the pin
   * - partition
     - ``fifo_pop``
     - input 510 ps
     - 400 ps from the pin to the read side's registers

The partition's ``fifo_*`` budgets are taken from the core period. Of the
910 ps left after the setup uncertainty, the partition takes 300 ps for the
head register's clock-to-output and the output buffers, and 400 ps for
``fifo_pop``, whose fanout reaches the head register's 67 bits and the read
pointer. The top keeps the rest: 610 ps for the wire to the source queue and
its arrival logic, and 510 ps for the ``fifo_pop`` register and its wire to
the partition pin. Up to 100 ps of each is the ``clk_core`` skew allowed
between a partition and the top.

Charged with the insertion, the 440 ps of the AXI outputs would leave about
300 ps for the core tree once the register and the output wire are taken off,
against an insertion of up to 595 ps. The budget counts from the registers'
mean clock arrival, so this is not a fault.

The trace inputs and the source scan ports have their registers inside the
partitions, where the top cannot see them, so the top's constraints count
their budgets from the clock port. The partition's timing views are written
with the source clock ideal and ``clk_core`` propagated, so their trace arcs
count from the source registers' clock as the partition's own budget does.
The two levels then agree, and flat timing across both netlists, which
counts from the mean arrival at the partition's registers, checks the
agreement. ``clk_core`` stays propagated in the views because the top's core
tree is balanced against the partition's core latency.

The views are written in the functional mode, with ``test_mode`` and
``scan_en`` low, so they carry no arc from ``clk_scan``. In the scan modes
the top's own sign-off sees a partition's core side through ``clk_core`` but
not its source side. The trace inputs, ``rst_src_n`` and the source scan
ports are timed on ``clk_scan`` only by the flat timing check, which is the
check of record for that boundary in ``scan_shift`` and ``scan_capture``.
The top counts these ports from the mean ``clk_scan`` arrival over its
registers, which came up to 20 ps before the arrival at a partition's
input registers when the allowance was set (19.8 ps in release 1.1), and
flat hold reads a few ps worse than the partition alone. The partition
therefore takes its source-side inputs with a hold allowance of 20 ps in the
scan modes (an input delay of -20 ps), so that its own hold repair covers
the boundary. In release 1.6 the offset at ``u_source3`` reads 29.8 ps in
scan capture at SS, so the flat check alone covers the last 9.8 ps; it finds
no endpoint under 3 ps.

Sizes
-----

The estimate is about 22,000 cells for each partition and 16,000 for the
top's own logic, 104,000 in all, with 12 SRAMs at the top. The locked cell
ceilings are twice these estimates. Cells are counted at the first synthesis,
FIFO_DEPTH is then set as described under the least depth, and the partition
outline follows from the scan-inserted cell area at that depth.

The design as placed is smaller than the estimate. The cells below are
standard cells without taps and fill, from the databases of run release_1_0,
placed (with scan chains, before the clock tree) and routed. The SRAMs are
counted apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed
     - Routed
   * - ``tce_source``, each
     - 22,000
     - 17,335
     - 17,001
     - 19,312
   * - ``tce_top``, own logic
     - 16,000
     - 17,090
     - 18,298
     - 20,204
   * - whole block
     - 104,000
     - 86,430
     - 86,302
     - 97,452
   * - SRAMs
     - 12
     - 12
     - 12
     - 12

FIFO_DEPTH is already 24, the top of its accepted range, so the partition
cannot approach 22,000 cells by its one sizing parameter, and no logic is
added to reach a size. The partition synthesizes 21% under its estimate at
that depth. The top's own logic synthesizes 7% over its estimate and gains
about 1,900 cells of clock tree, hold and repair buffers after placement.
The tree and the hold repair add about 2,300 cells to each partition. The
planned size is
therefore corrected to about 19,300 cells for each partition and 20,200 for
the top's own logic, about 97,500 in all with 12 SRAMs, as routed.

RTL freeze
~~~~~~~~~~

The RTL is frozen at FIFO_DEPTH 24. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, and is made as an ECO or in
a new run of both levels, with the frozen outlines kept. Release 1.4 is such a
run, on the RTL of release 1.3 with four defects mended.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
   * - ``tce_source``
     - 71.604 x 71.820
     - 5,142.6
     - 69.444 x 69.660, 1.08 um inside the die
   * - ``tce_top``
     - 329.616 x 166.320
     - 54,821.7
     - 0.54 um inside the die

The partition's core holds its scan-inserted cell area of 2,988.3 um2 at
62%. The top's width is four partition widths, three channels and two edge
margins of 8.64 um, and its height is half the width rounded up to 2.16 um.

Spare cells
-----------

From release 1.2 both levels carry spare cells, so that a logic fix found
after tape-out, on silicon or in the SoC's own verification, can be made in
the metal and via layers alone. The cells, their places and the fill of the
base layers then stay as taped out. The spares are added to the routed
databases of release 1.1, with every release cell, wire and the clock trees
kept. The RTL and its function do not change.

Mix
~~~

The spares come in groups. Each group holds the cells below, all in LVT.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``INVx2``, ``BUFx2``, ``BUFx4``
     - 2, 1, 1
     - polarity, a long or loaded net
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - a condition added or removed
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a select or a qualified enable in one cell
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a compare, a parity or a polarity under control
   * - ``SDFHx1``
     - 1
     - a new state or control bit
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's ties

The mix follows what a metal-only fix of this design would use. Release 1.1
added one control bit as six gates (its decode and the changed enables) and a
scan flop, and a fixed enable or condition needs two to four gates of the
kinds above. One group of 15 logic spares therefore holds a change of that
size, and the next group doubles it. A group's flop serves the clock domain of
the logic around it. In the partition the groups of the south strip serve
``clk_core`` and the others ``clk_src``. In the top every group serves
``clk_core``.

The spares are LVT, the flavour of most of the design's logic and of every
flop, so that a fix on a path timed with LVT cells keeps its delay. Their
drive is that of the design's common gates, with one ``BUFx4`` for a longer
wire. With all inputs tied low the spares never switch, so they add leakage
only (about 1% of a level's own at most, at LVT rates; 0.4% in the
partition's sign-off of run spares_insertion) and no dynamic current, and
leave the IR drop as it was. They add no SLVT cell.

Count
~~~~~

About 1% of a level's cells is the usual order for spares. The partition has
19,319 cells as routed in release 1.1 and gets 11 groups, that is 187 cells
(165 spare gates and flops and 22 tie cells, 0.97% of its cells). The top's
own logic has 20,204 cells and gets 11 groups as well, one for each tile of
its logic regions below, that is 187 cells (0.93%).

The spares are counted apart from the design's cells. The cell count against
the 104,000 estimate and the placed utilization of the partition (held by the
utilization check on the placed database, before any spare) are those of the
design's own cells. The spares' count and area, and the routed utilization
with them, are given beside them.

Places
~~~~~~

The groups lie on a regular grid over the standard-cell area. The area is cut
into tiles of a fixed pitch, and every tile that holds enough of the level's
logic gets one group at the centre of that logic, so that every logic cell has
a group within the reach below.

.. list-table::
   :header-rows: 1

   * - Level
     - Tiles
     - Groups
     - Reach
   * - ``tce_source``
     - 23.2 x 23.2 um north of the ``clk_core`` strip (3 x 3), and the strip
       (the extent of the ``clk_core`` registers) cut every 34.8 um in x
     - 9 ``clk_src``, 2 ``clk_core``
     - 30 um
   * - ``tce_top``
     - 41.2 x 46.0 um over the logic south of the partitions, a tile with at
       least 200 logic cells
     - 11, all ``clk_core``
     - 70 um

The reach is the Manhattan distance from a logic cell's centre to the centre
of the nearest group. The stage stops if any logic cell is farther. The
top's farthest cells are port buffers at the die's east and west edges, 64 um
from a group in release 1.6. In the
top the groups lie in the north strip of queues and merge, in the central
column and in the south output strip, and never in the channels, in a RAM
halo or between the banks, where no logic is and no row is cut. The top's
north edge strip, which holds only the port buffers, gets no group.

Connections
~~~~~~~~~~~

Every input of a group's spares is tied to the output of the group's
``TIELOx1``, and every output is left open. The ``TIEHIx1``'s output is left
open as well, for a pin that a fix must tie high. A fix cuts a spare's input
from the tie net and joins it to the design, or to the ``TIEHIx1``.

The spare flop's ``CLK``, ``SE``, ``SI`` and ``D`` are tied low like the
other inputs, and its ``QN`` is open. The flop is on no clock net and on no
scan chain. A clock pin on a leaf net now would add a load to a signed-off
tree, move the skew and the ``clk_scan`` offset at ``u_source3``'s input
registers, which stands 9.8 ps over its 20 ps allowance in release 1.6
(29.8 ps in scan capture at SS), and spend clock power for a cell that may never be used. A fix that uses
the flop joins its ``CLK`` to the nearest leaf net of its domain, which is
then a change of the clock tree, listed as an exception of that release's
frozen table, and either stitches the flop into the chain ahead of a flop on
the same leaf net, as in release 1.1, or leaves it outside the chains and
lists it. The spare gates are marked do-not-touch, so that no later repair
removes them. The flops stay free, since a flop so marked stops the clock
tree builder.

A spare is in use once its output drives a net. ``flow/spares_near.py`` lists
the unused spares of a cell type nearest a location, for example
``openroad -python -exit flow/spares_near.py build/tce_source_spares/final.odb
'NAND2x1*' 30 30``.
