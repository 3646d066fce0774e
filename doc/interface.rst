Batuque-TCE interface
=====================

This manual gives what is seen at the ports and registers of the top
(``tce_top``) and of the source partition (``tce_source``). Record, packet, FIFO
word and beat formats are given in the specification. Every clocked port is
sampled or launched at the rising edge of its clock.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``clk_src0`` .. ``clk_src3``
     - in
     - 1
     -
     - north, over partition i
   * - ``rst_src0_n`` .. ``rst_src3_n``
     - in
     - 1
     - asynchronous, active low
     - north, over partition i
   * - ``trace0_valid`` .. ``trace3_valid``
     - in
     - 1
     - ``clk_src<i>``
     - north, over partition i
   * - ``trace0_data`` .. ``trace3_data``
     - in
     - 128
     - ``clk_src<i>``
     - north, over partition i
   * - ``scan_in_src0`` .. ``scan_in_src3``
     - in
     - 4
     - ``clk_scan``
     - north, beside partition i's trace pins
   * - ``scan_out_src0`` .. ``scan_out_src3``
     - out
     - 4
     - ``clk_scan``
     - north, beside partition i's trace pins
   * - ``clk_scan``
     - in
     - 1
     -
     - north, channel between partitions 1 and 2
   * - ``clk_core``
     - in
     - 1
     -
     - south centre
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous, active low
     - south centre
   * - ``axis_tdata``
     - out
     - 128
     - ``clk_core``
     - south, centred
   * - ``axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - south, centred
   * - ``axis_tready``
     - in
     - 1
     - ``clk_core``
     - south, centred
   * - ``test_mode``
     - in
     - 1
     - static
     - west
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - west
   * - ``scan_in_core``
     - in
     - 8
     - ``clk_scan``
     - bits 0 to 3 the top's chains and bit 4 + i partition i's core chain; bits 0 to 5 west, 6 and 7 east
   * - ``scan_out_core``
     - out
     - 8
     - ``clk_scan``
     - as ``scan_in_core``

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk_src<i>``
     - trace clock of cluster i, 1,200 MHz; may be stopped at any time,
       including across a reset of either domain; the last word written
       before it stops can stay in FIFO i until it runs again, because the
       pad word that pushes that word past the empty margin is written on
       ``clk_src<i>``
   * - ``rst_src<i>_n``
     - reset of partition i's source domain; takes effect at once and is
       released on ``clk_src<i>`` after two edges and the reset handshake
   * - ``trace<i>_valid``
     - 1 when ``trace<i>_data`` holds a record; there is no ready
   * - ``trace<i>_data``
     - one record
   * - ``clk_core``
     - core clock, 1,066 MHz
   * - ``rst_core_n``
     - reset of the top and of the read sides of the four FIFOs; takes
       effect at once and is released on ``clk_core`` after two edges
   * - ``axis_tdata``
     - one beat of up to two tokens
   * - ``axis_tvalid``
     - 1 when ``axis_tdata`` holds a beat
   * - ``axis_tready``
     - the sink takes the beat at an edge at which ``axis_tvalid`` is also 1
   * - ``test_mode``
     - 1 selects ``clk_scan`` at every clock root and passes each reset port
       through its synchronizer; held at 0 in functional mode
   * - ``scan_en``
     - 1 shifts every chain and opens every clock gate; 0 in functional mode
   * - ``scan_in_*``, ``scan_out_*``
     - chain inputs and outputs, one chain a bit; the scan outputs are
       driven low until scan insertion connects the chains

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``clk_src``
     - in
     - 1
     -
     - north
   * - ``rst_src_n``
     - in
     - 1
     - asynchronous, active low
     - north
   * - ``trace_valid``
     - in
     - 1
     - ``clk_src``
     - north
   * - ``trace_data``
     - in
     - 128
     - ``clk_src``
     - north
   * - ``clk_scan``
     - in
     - 1
     -
     - north
   * - ``scan_in_src``
     - in
     - 4
     - ``clk_scan``
     - north
   * - ``scan_out_src``
     - out
     - 4
     - ``clk_scan``
     - north
   * - ``fifo_valid``
     - out
     - 1
     - ``clk_core``
     - south
   * - ``fifo_kind``
     - out
     - 2
     - ``clk_core``
     - south
   * - ``fifo_data``
     - out
     - 64
     - ``clk_core``
     - south
   * - ``fifo_pop``
     - in
     - 1
     - ``clk_core``
     - south
   * - ``clk_core``
     - in
     - 1
     -
     - south
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous, active low
     - south
   * - ``test_mode``
     - in
     - 1
     - static
     - south
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - south
   * - ``scan_in_core``
     - in
     - 1
     - ``clk_scan``
     - south
   * - ``scan_out_core``
     - out
     - 1
     - ``clk_scan``
     - south

The partition has one parameter, ``FIFO_DEPTH``. The top instantiates it four
times without overriding it. Scan outputs are driven low in the RTL and are
connected to the chains when scan is inserted.

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk_src``, ``rst_src_n``, ``trace_valid``, ``trace_data``
     - as ``clk_src<i>``, ``rst_src<i>_n``, ``trace<i>_valid`` and
       ``trace<i>_data`` of the top
   * - ``clk_scan``
     - scan clock for the source muxes, from the top's ``clk_scan``
   * - ``fifo_valid``
     - 1 when the head register holds a word; driven by a register
   * - ``fifo_kind``
     - kind of the head word (0 data, 1 top configuration, 2 pad, 3 restart)
   * - ``fifo_data``
     - the head word
   * - ``fifo_pop``
     - registered ready from the top; may be 1 while ``fifo_valid`` is 0
   * - ``clk_core``
     - the core clock as the top's tree delivers it
   * - ``rst_core_n``
     - the top's raw core reset; it clears the read side at once, and the
       write side through the reset handshake
   * - ``test_mode``, ``scan_en``, ``scan_in_*``, ``scan_out_*``
     - as at the top; ``scan_in_src`` and ``scan_out_src`` carry the four
       source chains, ``scan_in_core`` and ``scan_out_core`` the core chain

While ``fifo_valid`` is 0, ``fifo_kind`` and ``fifo_data`` carry no word and the
top ignores them. Until a core reset, the head register then holds the last
word loaded into it, whether that word was transferred or discarded by a
source reset. A core reset sets ``fifo_kind`` to 0 at its first ``clk_core``
edge and can change ``fifo_data``, which takes the data of FIFO entry 0 at
every ``clk_core`` edge of the reset and keeps it until the next word is
loaded. ``fifo_data`` is therefore unknown until the first word is loaded
after power-up. A source reset changes neither.

Transfers
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - A transfer takes place
     - Rules
   * - trace input
     - at every ``clk_src`` edge at which ``trace_valid`` is 1
     - a record is never refused or stalled; one that does not fit is dropped
       and counted by an overflow packet
   * - partition to top
     - at every ``clk_core`` edge at which ``fifo_valid`` and ``fifo_pop`` are
       both 1
     - ``fifo_kind`` and ``fifo_data`` do not change while ``fifo_valid`` is 1
       and the word has not been transferred; ``fifo_valid`` falls only by a
       transfer or a reset
   * - AXI4-Stream output
     - at every ``clk_core`` edge at which ``axis_tvalid`` and
       ``axis_tready`` are both 1
     - once ``axis_tvalid`` is 1, it and ``axis_tdata`` hold until the
       transfer, except in a core reset; ``axis_tready`` may stay 0 for any
       time, and the sources then drop records

The top asks for a word from a partition while its source queue will have a
free entry after the current cycle, and never before the bucket clear that
follows a core reset has ended. A word transferred is never lost by the top
except in a core reset.

Source registers
----------------

Written by a configuration record with destination 0. The address is record
bits [15:12] and the value record bits [63:32]. The new value applies from the
next record.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``control``
     - [0] ``trace_enable``
     - 1
     - when 0, every record except configuration is ignored and not counted
   * - 0
     - ``control``
     - [1] ``timestamp_enable`` (added in release 1.1)
     - 1
     - when 0, timestamp records are ignored like reserved types: not
       encoded, not counted as dropped, and the previous timestamp is kept
   * - 0
     - ``control``
     - [2] ``address_full`` (added in release 1.3)
     - 0
     - when 1, every target and waypoint packet carries all 8 address bytes
       (header byte count 8), as after an overflow or a restart, and when 0,
       addresses are coded against the previous address as in release 1.2
   * - 1
     - ``flush_idle``
     - [7:0]
     - 8
     - ``clk_src`` cycles without a new byte in the byte packer after which
       a fill is issued for a partial word, as the specification gives under
       partial words; 0 acts as 1

A write of ``control`` sets all three bits, so a write of 1 or 3 leaves
``address_full`` at 0. A timestamp record in the cycle after a write that
clears ``timestamp_enable`` is ignored, and one in the cycle after a write
that sets it is encoded, because the new value applies from the next record.
``address_full`` follows the same rule exactly, with no other bound in cycles.
A target or waypoint in the cycle after a write takes the new value, and one
in the cycle before the write takes the old value. The first target or
waypoint after a write that sets the bit is therefore sent with all 8 bytes,
and one in the cycle before a write that clears it is still sent whole. Once
the bit is cleared, the next target or waypoint is coded against the last
address sent, whole or not. In release 1.0, ``control`` has bit [0] only and
ignores bit [1] of the value, which behaves as ``timestamp_enable`` held at 1.
Releases 1.0 to 1.2 ignore bit [2] of the value, which behaves as
``address_full`` held at 0.

Writes to other addresses are ignored. Value bits above those listed are
ignored. The source registers are reset by ``rst_src_n`` only. A
configuration record with destination 0 is never dropped and is taken even
while a drop episode lasts or ``trace_enable`` is 0. It produces no packet.
Like every other record, it is ignored while the write side is in the clear
state of the reset handshake, from the bounds given under the first cycle
after a reset. A core reset therefore leaves the source registers as they
were, and a configuration record that arrives in its clear state has no
effect.

Top registers
-------------

Written by configuration words of source 0: address in word bits [15:12],
value in word bits [63:32]. Configuration words of sources 1 to 3 are
discarded.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``control``
     - [0] ``compress_enable``
     - 1
     - when 0, every word merged is sent as a literal, and still takes a
       history position, is written to its history bank and updates its
       bucket
   * - 1
     - ``priority``
     - [7:0]
     - 0
     - class of source i in bits [2i+1:2i]; a higher class wins
   * - 2
     - ``age_limit``
     - [7:0]
     - 16
     - cycles of waiting after which a head has aged; an aged head is
       granted ahead of every head that has not aged, of any class and
       against a burst; 0 acts as 1
   * - 3
     - ``burst_limit``
     - [7:0]
     - 16
     - consecutive grants to one source; 0 acts as 1
   * - 4
     - ``max_match``
     - [7:0]
     - 255
     - longest match in words; 0 acts as 1
   * - 5
     - ``idle_close``
     - [7:0]
     - 32
     - cycles without a word that close an open match; 0 acts as 1

Writes to other addresses are ignored. Value bits above those listed are
ignored. The top registers are reset by ``rst_core_n`` only, so after a core
reset they hold their reset values until source 0 writes them again. There is
no read path. A configuration record addressed to the top reaches these
registers as a configuration word through source 0's FIFO. The source admits
it only when its FIFO credit holds one word beyond the two held back, and
otherwise drops and counts it like a data record, as the specification states
under record admission. A dropped configuration record is never written later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - heads of the four source queues at the merge
     - a head that has waited ``age_limit`` cycles or more has aged. An aged
       head wins over every head that has not aged, and among aged heads the
       longest wait wins, then the highest priority class, then the lowest
       source number. That grant ends the burst of the source granted last and
       is the first of a new burst. Without an aged head, the source granted
       last keeps the grant while its queue has a word, up to ``burst_limit``
       consecutive grants, even against a higher class. That source and its
       count are kept through cycles without a grant, so its burst goes on when
       its queue has a word again. Otherwise the highest priority class wins,
       then the head that has waited longest, then the lowest source number
   * - two lanes on one history bank
     - the candidate of the lower way is kept and the other is dropped when
       the lanes open; the distance between lanes is then fixed for the
       match, so they never meet again
   * - a lane and the history write on one bank
     - the write has the bank; a candidate in the write bank is dropped when
       the lanes open, and an open lane keeps its distance from the write
       bank, so they never meet again
   * - a bucket read and a bucket write on one row in one cycle
     - the RAM returns the old row; the top replaces it with the newer of
       the rows written in the two cycles before the read data is used when
       their bucket index matches, so every word sees the updates of all
       words merged before it
   * - a configuration word and data words at the source
     - the configuration word is written ahead of packet bytes still in the
       byte queue; its order against data is free, and configuration words
       keep their order among themselves
   * - a configuration word and data words at the top
     - the new value applies to every word merged after the configuration
       word; the merge grants nothing in the next cycle so that arbitration
       already uses the new value
   * - a configuration word during an open match
     - a new ``max_match``, ``idle_close`` or ``compress_enable`` applies to
       the words merged after it; a word merged with ``compress_enable`` at
       0 closes the match and is sent as a literal
   * - a restart word of any source during an open match
     - the match closes and its match token precedes the restart token in
       the same beat; the restart takes no history position
   * - trace input while the write side is in reset
     - records are ignored and not counted, from the bounds given below; a
       record admitted just before a core reset reaches the write side is
       lost without a count; the first record taken after the reset follows
       the restart word and its context packet
   * - ``fifo_valid`` and ``fifo_pop`` when the core resets
     - ``fifo_valid`` falls at once with ``rst_core_n`` and the top's
       ``fifo_pop`` falls at the next ``clk_core`` edge; no word is transferred
       while the core is in reset, and every word in the FIFO is lost
   * - ``fifo_valid`` and ``fifo_pop`` when a source resets
     - the read side clears on ``clk_core`` once the reset has crossed to it;
       until then a word already in the head register can still be
       transferred whole, and a head word not yet transferred is then
       discarded; ``fifo_valid`` stays 0 until the restart word is written
       after the handshake
   * - ``axis_tvalid`` and ``axis_tready`` during a core reset
     - ``axis_tvalid`` is 0 from the first ``clk_core`` edge of the reset,
       and a beat not yet taken is lost; ``axis_tready`` is ignored until the
       first beat after the reset, which holds the restart token for all four
       sources
   * - a source clock stopped across a core reset
     - the read side of that FIFO stays empty until the clock runs again and
       the write side has cleared; the source then writes a restart word
   * - a source clock that starts after its reset is released
     - the write side stays in reset until it has seen two ``clk_src`` edges,
       and the read side stays empty until then

The first cycle after a reset
-----------------------------

The partition takes records again in the first ``clk_src`` cycle after its
write side leaves the clear state of the reset handshake. That cycle is not
visible at the ports, and its place depends on the phase of ``clk_core``.
With ``clk_core`` running at 1,066 MHz and a reset long enough for the
acknowledgement to have been raised, it falls within the bounds below, and a
record presented at or after the later bound is always taken. Cycle n after
an event ends at the (n + 1)th ``clk_src`` edge after the event, and a record
presented in that cycle is registered at that edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Records ignored from
     - Records taken again (after the reset rises)
   * - ``rst_src_n``
     - the edge at which ``rst_src_n`` falls
     - between 9 and 13 ``clk_src`` cycles
   * - ``rst_core_n``
     - 2 to 3 ``clk_src`` cycles after ``rst_core_n`` falls
     - between 7 and 9 ``clk_src`` cycles

A word can be transferred to the top in the first ``clk_core`` cycle in which
``fifo_valid`` is 1 after a reset. After a core reset the top pops no FIFO
for the 128 cycles of the bucket clear, so a source that receives records
then fills its FIFO and may drop. ``axis_tready`` may be 1 in the first
``clk_core`` cycle after a core reset, and the first beat is held until it is
taken.
