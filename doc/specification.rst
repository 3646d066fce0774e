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

Ports and registers are listed in the interface manual. This document gives
the formats, the pipelines, the clocking and reset behaviour, and the physical
plan.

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

The branch encoder collects the atoms of consecutive atom records into one open
atom packet of at most 16 atoms. The open packet is emitted when it holds 16
atoms, when the next atom record would take it past 16 (the new atoms then
start the next packet), and before any packet of a non-atom record. A pending
atom packet is never held back by configuration records or reserved types.

In each ``clk_src`` cycle the encoders hand the byte packer at most 16 bytes:
the packets of one record, with an atom packet flushed ahead of them (at most
12 bytes), the overflow and context packets of a recovery (10 bytes), or a
context packet and the packets of one record just after a restart (at most 16
bytes).

FIFO words
----------

The byte packer packs the byte stream into 64-bit words, byte 0 in bits [7:0].
It writes at most one word per ``clk_src`` cycle. When a partial word has
received no byte for the flush time (source register ``flush_idle``), its
remaining bytes are filled with pad bytes and the word is written. A word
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

Record admission
----------------

A record is admitted at ``record_decoder`` only if everything that it can
produce will fit. Two resources are counted.

* FIFO credit: the free entries that the write side sees below its full
  threshold, less the words that the encoders and the byte queue already hold
  or will produce, counting each admitted record at its largest output until
  its real size is known, and a partial word as a whole word. Two words are
  always held back: room for one overflow packet with its context packet, and
  one configuration word.
* Byte-queue room: the bytes in the byte queue and in the encoders, counting
  each admitted record at its largest output, plus the record's own largest
  output and the 10 bytes of one recovery, must fit in the 32-byte queue.

The largest output of a record counts the open atom packet that it may flush
and a full address or timestamp where one is due. A record that fails either
test is dropped whole and counted. Configuration records addressed to the
source need no room and are never dropped. Configuration records addressed to
the top use the held-back word and are dropped and counted like data records
when it is taken.

Drop and recovery
-----------------

The first dropped record of an episode flushes the open atom packet. While the
episode lasts, every record but source configuration records is dropped and
counted, even when it would fit. The episode ends in the first cycle in which
the FIFO credit has reached the low-water mark (FIFO_DEPTH / 2 words) and the
byte queue holds no more than 8 bytes. In that cycle the record that arrives,
if any, is dropped and counted too, and the encoders send the overflow packet
with the count and a context packet with the last context seen. The next
target or waypoint address and the next timestamp are then sent in full.

The last context seen is kept in a register that only ``rst_src_n`` clears. It
is written by every context record, dropped or not, and by nothing else.

Restart
-------

A reset of either FIFO side (``rst_src_n``, or ``rst_core_n`` passed to the
write side by the reset handshake below) clears the encoders' state: the open
atom packet, the previous address and timestamp, the byte queue, the drop
count and the episode. Once the FIFO is out of reset on both sides, the first
word written is a restart word, and the first bytes after it are a context
packet with the last context seen, followed by the next record. Records that
arrive while the write side is in reset are ignored and not counted.

The top turns a restart word into a restart token for that source. After a
core reset, the first token is a restart token for all four sources. A decoder
drops any packet that was cut by the reset, and starts the source's byte stream
afresh after the restart token.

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
one pad word when it has written nothing for 16 ``clk_src`` cycles while the
entries that it sees as occupied are not zero and the last word written was
not a pad word.

The read side drives ``fifo_valid``, ``fifo_kind`` and ``fifo_data`` from a head
register. ``fifo_pop`` is a registered ready from the top. A word is
transferred at a ``clk_core`` edge at which both ``fifo_valid`` and ``fifo_pop``
are 1, and the head register then loads the next entry or clears its valid bit.

Pointer round trip and least depth
----------------------------------

This section gives the round trip and the least FIFO_DEPTH that carries the
stated rate. It is completed from the chosen design.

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

Top pipeline
------------

Cycle 0 is the ``clk_core`` cycle in which a word is transferred from its FIFO.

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
     - one queue head is chosen and registered
   * - 2
     - ``word_hash``
     - bucket index, tag and position; bucket row read
   * - 3
     - ``bucket_table``
     - bucket read data registered
   * - 4
     - ``candidate_select``
     - candidate checks, forwarding, bank choice; bucket written back
   * - 5
     - ``history_banks``
     - the word is written to its bank; lanes read their banks
   * - 6
     - ``history_banks``
     - crossbar to four 64-bit lanes, registered
   * - 7
     - ``match_lanes``
     - compares, length accumulate, continue-or-end; tokens registered
   * - 8
     - ``token_packer``
     - beat formed from up to two tokens
   * - 9 to 10
     - ``output_buffer``
     - beat queue and AXI4-Stream register

Merge
~~~~~

The arbiter stays on the source that it granted last while that source's
queue has a word and fewer than ``burst_limit`` consecutive grants have been
made, unless another head has waited ``age_limit`` cycles or more. Otherwise
it chooses the highest priority class, then the head that has waited longest,
then the lowest source number. The merge admits a word only when the output
buffer has room for every word in the pipeline, so a low ``axis_tready`` backs
up into the FIFOs and never stalls an SRAM stage.

Configuration words from source 0 are taken by the merge and written to the
top registers in cycle 2. They take no history position and produce no token.
Configuration words from sources 1 to 3 are discarded. A new value applies to
every word merged after the configuration word. Pad words are discarded at the
source queue.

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

In cycle 7 each word is compared with the data of each live lane. A match is
open while at least one lane has matched every word since the opening word.
The match closes on the first of:

* a word on which every live lane mismatches; the match token precedes that
  word's literal;
* a data word of another source, or a word that arrives while compression is
  disabled; the match token precedes its literal;
* a restart word; the match token precedes the restart token, and the restart
  is never compared and takes no position;
* ``idle_close`` consecutive cycles in which no word reaches cycle 7; the match
  token is sent alone;
* a length of ``max_match`` words; the match token is sent at once.

The token carries the distance and length of the lowest live lane. When the
lanes close in cycle 7, the words then in cycles 4 to 6 are sent as literals.
A word that opens lanes but matches on none is a literal.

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

Resets, clocks and test
-----------------------

Each domain has a reset synchronizer (``tce_reset_sync``, asynchronous assert,
synchronous release). Functional registers use the synchronized reset
synchronously, and every clock gate's enable includes its domain's
synchronized reset. The FIFO pointers, their synchronizers, the flags and the
head's valid bit are cleared asynchronously as described above. In test mode
each reset synchronizer passes its reset port through.

``tce_clock_mux`` at each clock root selects ``clk_scan`` when ``test_mode`` is 1.
The source muxes sit inside each partition at its north clock pins, and the
core mux at the top's south centre beside the ``clk_core`` pin. The top drives
each partition's ``clk_core`` pin from the core tree, and its ``clk_scan`` pin
from ``clk_scan`` delayed by about the core tree's insertion.

Clock gates (``tce_clock_gate``, an ICG cell with its test enable on
``scan_en``) gate the FIFO entries, the queue and buffer entries, the encoder
state and the RAM clocks. All flops are scanned. Chains stay within one
functional domain: four source chains and one core chain per partition, and
four core chains in the top, each on its own top-level port.
