Batuque-TCE design review
=========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it: ordinary operation, limits and
errors and mode changes, and the budgets. Each fault below was shown by a
failing case and fixed in the plan, and the specification carries the fix.
Changes made later to the architecture were reviewed the same way and are
listed as C1 to C19, of which C8 to C12 are those of release 1.3 (bit [2]
``address_full`` of the source register ``control``), C13 to C16 those of
release 1.4 (four defects of release 1.3 mended) and C17 to C19 those of
release 1.5 (the low-water mark at FIFO_DEPTH 8), of which release 1.6
mends C18. The last column names the
testbench test (``+test=``) or sign-off check that covers each row, and its
result where it has been run. The testbench results of the rows before C8 are
from the run of commit 7fdb60c, and the layout and sign-off results from the
run each row names, whose records are in the runs folder. Rows C8 to C12 are
covered by the bench run ``address_full`` and by run metal_address_full (the
metal-only change on the partition of release 1.2), whose record gives the
results. Rows C13 to C16 are covered by bench runs that fail on the RTL of
release 1.3 and pass on that of release 1.4 (run release_1_4). Rows C17 to
C19 come from run low_water_floor, whose probe bench lies outside the
repository. The passes that cover the fix of C18 fail on the RTL of release
1.5 and pass on that of release 1.6 (run fill_reserve).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - One source sends a record every cycle, each coding to 9 to 12 bytes,
       and the top pops it at the full core rate. The packer writes 8 bytes
       a cycle, so its backlog grows by 1 to 8 bytes a cycle while the FIFO
       gains only 0.11 word a cycle. Records were dropped only at FIFO
       almost-full, so bytes were lost in mid-packet long before that.
     - Records are admitted by credit at ``record_decoder``: the free
       entries that the write side sees, less the words committed in the
       encoders and the byte queue. A record is admitted only if its largest
       output fits, and two words are always held back for the flush, the
       overflow packet and the context packet of a recovery. The plan also
       held back room for a configuration word. The specification instead
       tests a configuration record for the top against the credit beyond
       the held-back words, and drops and counts it like a data record when
       it does not fit, so the recovery's room is never taken.
     - ``overload``, ``burst``: pass, with every dropped record counted by an
       overflow packet
   * - R2
     - high
     - Atoms A1 and A2 sit in the open atom packet when A3 to A9 are
       dropped. Nothing flushed the packet, so A10 joined A1 and A2 behind
       the overflow packet and the decoder placed A1 and A2 after the gap. A
       context record dropped in the window was never sent again, so later
       targets decoded in the old context.
     - The first dropped record flushes the open atom packet, the overflow
       packet follows, then the next record. The last context seen, dropped
       or not, is sent again after the overflow packet, and the next address
       and timestamp are sent in full.
     - ``overload``: pass
   * - R3
     - high
     - At a depth of 8 the full threshold is 7, and the pointer round trip
       (about 6 ns, or 6 to 7 words at the core rate) with the held word left
       no room for the fixed encoder margin. Four sources at a quarter of the
       rate each already showed about 2.5 words to their write sides, so
       records were dropped while the top had spare cycles. The sizing rule
       by cell count could still choose 8, because one depth step moves the
       partition by only about 1,000 cells.
     - Credit admission (R1) replaces the fixed margin. The specification
       derives the round trip and the least depth that carries the stated
       rate with no drop (24, once the credit path was registered), and
       FIFO_DEPTH is chosen at or above it, nearest 22,000 cells. Both rules
       give 24.
     - ``workload``: pass, 1.000 word a cycle into the compressor with the
       load above the core rate; ``matches`` and ``latency`` fail on any drop
       at a load within the rate, and pass at a depth of 24 (``matches``
       drops records at 16); the least-depth derivation in the specification
   * - R4
     - medium
     - Two busy sources were granted in turn (A1 B1 A2 B2). Every change of
       source closed the match and made the words past cycle 4 literals, and
       a single source at 0.9 word a cycle closed its match at every empty
       cycle, so almost nothing was compressed at normal load.
     - The merge keeps the grant on the current source, up to
       ``burst_limit`` grants, while no head has waited ``age_limit`` cycles.
       Empty cycles take no position and leave the lanes open, and
       ``idle_close`` empty cycles close the match.
     - ``matches``: pass, both streams restored, ``compression_ratio``
       4.691
   * - R5
     - medium
     - A source under steady overload fell below almost-full for one record
       at a time. Every record it sent came behind its own overflow packet,
       full address and full timestamp, which filled the FIFO again, so the
       stream was mostly overflow packets and single records.
     - After a drop, records are admitted again only once the credit has
       reached a low-water mark of half the depth.
     - ``overload``: pass, 757 records dropped in 59 episodes, one overflow
       packet each
   * - R6
     - high
     - A core reset alone emptied the FIFO while the byte packer kept the
       tail of a packet whose head was lost, so the decoder read a payload
       byte as a header. A source reset alone emptied the FIFO after the
       first word of a packet had reached the top's queue, and the source
       restarted its delta bases at zero.
     - A reset of either FIFO side also resets the write side's encoders,
       and the first word written after it is a restart word, which the top
       turns into a restart token for that source. After a core reset the
       first token is a restart for every source.
     - ``source_reset``, ``core_reset``: pass, the decoder resynchronizes
       at each restart token
   * - R7
     - high
     - The FIFO pointers were reset synchronously. With ``clk_src2``
       stopped and both pointers at 9, a core reset cleared only the read
       pointer. The read side then synchronized 9 and read stale entries, and
       when the clock restarted the write pointer fell to 0 in one step,
       three Gray bits at once, and the occupancy read 31. A source clock
       that starts after its reset at power-up failed the same way.
     - The FIFO pointers, their synchronizers, the flags and the head's
       valid bit are cleared asynchronously, and each side leaves reset on
       its own clock. These flops are scanned through a mux. The clear by
       either raw reset in this fix was replaced later by the reset
       handshake (C2).
     - ``core_reset`` (a source clock stopped across the core reset, and a
       source clock that starts after its reset): pass; gate-level simulation
       of every run from random starts and from all ones on the partition's
       netlists (source_outline) and the top's (top_signoff): pass
   * - R8
     - medium
     - State behind a clock gate (the atom count, the queue valid bits) never
       saw its synchronous reset, because the gate stayed closed during
       reset. Gate-level simulation from random flop values could start with
       five phantom atoms.
     - Every clock gate's enable includes its domain's synchronized reset.
     - four-state simulation in Icarus (``make xcheck``): pass, no control
       output unknown in 3,000 core cycles after reset; gate-level simulation
       from random starts and from all ones: pass on both levels
   * - R9
     - medium
     - ``fakeregfile_128x64`` has two clock pins at 1.345 pJ an edge, so a
       bucket RAM read and written every cycle draws about 5.9 mW by its
       Liberty, and sign-off adds the assumed 3 mW. The four bucket RAMs sit
       together at the centre of the top.
     - The grid over the RAMs is sized for the Liberty power plus the
       assumed power, a RAM's clock is gated in every cycle in which it is
       not accessed, and power and IR figures are marked as estimates.
     - sign-off IR check at the top with the locked macro powers, fed at
       the bump sites: 1.58% on VDD and 1.16% on VSS against 2.25%, pass
       (top_signoff)
   * - N1
     - none
     - The AXI output budget (938 - 470 - 28 = 440 ps) leaves only about
       300 ps for the core tree's insertion once the register and the wire
       are taken off, against an insertion of up to 595 ps.
     - Not a fault. Port budgets count from the mean clock arrival at the
       port registers, as inside a SoC whose tree is balanced across blocks,
       so insertion is not charged against them. The integration notes give
       that arrival, so that the SoC balances the trace sink's clock to it.
     - sign-off timing of the ports against the mean arrival: the AXI
       ports pass in top_signoff; the integration notes state the mean
       arrival at the AXI port registers (340.0 ps at SS, 200.3 ps at FF)
   * - C1
     - high
     - Admission credit did not count the byte queue. A burst of records of
       the largest output into an empty FIFO could overflow the 32-byte
       queue, and no overflow packet was sent for the lost bytes.
     - A record is admitted only if the byte queue also has room for its
       largest output, counting the bytes still in the encoders and one
       recovery, and a reset starts both credits with the restart word and
       its context packet already taken. The queue holds FIFO_DEPTH words,
       one more than the full threshold, and both tests count the same bytes,
       so the FIFO credit and not the queue limits every burst.
     - ``burst``: pass, 96 bursts of back-to-back long packets, 226 records
       dropped and all counted in 13 overflow packets, decoder in step
   * - C2
     - high
     - The plan cleared both FIFO sides asynchronously from either raw
       reset. A source reset then changed ``fifo_valid`` inside the setup
       window of the running source queue at the top, and a core reset did
       the same to the write side's flags while the source clock ran.
     - Reset handshake. Each side is cleared asynchronously by its own
       domain's reset only. The other domain's reset reaches it through a
       synchronizer and is acknowledged, and a side leaves reset only after
       the other side has acknowledged.
     - ``source_reset``, ``core_reset``: pass, with each source reset
       asserted 30 ps before a ``clk_core`` edge while the top pops that
       source, and a core reset while all four sources write; the clock-domain
       crossing check of the partition: pass (source_outline)
   * - C3
     - high
     - A context packet lost in a core reset was never sent again, so the
       targets after the reset decoded in the wrong context.
     - A last-context register that only ``rst_src_n`` clears, written by
       every context record while tracing is enabled, and a context packet
       right after every restart word.
     - ``core_reset``: pass, for a context whose packet is in the FIFO at the
       core reset and for a context record that arrives during it
   * - C4
     - high
     - A restart word did not close an open match of its source, so its
       restart token could overtake earlier words or be taken into the
       match.
     - The restart word closes the match, and the match token precedes the
       restart token. The restart word is never compared and takes no
       history position.
     - ``source_reset``: pass, a 28-word match of source 1 is sent before
       the restart token of a short source 1 reset
   * - C5
     - medium
     - The partition's timing views are written in the functional mode,
       with ``test_mode`` and ``scan_en`` low, so they carry no arc from
       ``clk_scan``. In scan shift and scan capture the top's sign-off does
       not time the partition's source-side pins (trace inputs,
       ``rst_src_n``, ``scan_in_src``, ``scan_out_src``), and a hold miss
       there would pass the sign-off of both levels.
     - The flat timing check is the check of record for that boundary in
       the scan modes (specification, section Port budgets). It times the
       top's netlist with four partition netlists, each with its own
       parasitics, and lists every endpoint under 3 ps. Views with scan-mode
       arcs were not written.
     - flat timing check: pass in all three modes, no endpoint under 3 ps
       (release_1_0)
   * - C6
     - low
     - In scan capture at FF, ``scan_in_src3[0]`` reached the first chain
       flop of ``u_source3`` with 1.1 ps of hold slack, and
       ``trace3_data[4]``, ``[6]`` and ``[7]`` their input registers with 2.6
       to 2.9 ps (flat, run own_checks). The top times these ports from the
       mean ``clk_scan`` arrival over its registers, which comes 12.4 ps
       (``u_source0``) and 14.2 ps (``u_source3``) before the mean at their
       input registers at FF, while the partition's repair counted from its
       own mean.
     - The partition takes its source-side inputs with a hold allowance of
       20 ps in the scan modes, so that its own repair covers the boundary
       (224 more hold buffers).
     - flat timing check: scan capture hold at FF +3.2 ps, on a path of the
       top, with every source-side input above 6.2 ps and no endpoint under
       3 ps (release_1_0)
   * - C7
     - medium
     - Releases 1.0 and 1.1 carry no spare cells, so a logic fix found after
       tape-out would need new base layers, a full mask set.
     - Release 1.2 adds 11 groups of 17 spare and tie cells to each level on
       the routed databases of release 1.1, with every release cell locked
       (specification, section Spare cells).
     - frozen tables of tce_source_spares and tce_top_spares; hand-off
       inventory check (spares_insertion, trial)
   * - C8
     - none
     - A configuration record that writes ``control`` arrives in the cycle
       right before a target, or right after one. ``trace_enable`` and
       ``timestamp_enable`` act at admission, but ``address_full`` is read by
       the address encoder a stage later, so a target admitted before the
       write could take the new value, or one admitted after it the old.
     - Not a fault. ``control`` is written at the ``clk_src`` edge that ends
       the configuration record's admission cycle. The encoder loads the bit
       into its held full-address flop at the edge that ends a target's
       command cycle, one edge after its admission. For the target right
       before the write both fall on the same edge, and the flop takes the
       old value. For the target right after it the load is two edges later
       and takes the new value. The bit therefore applies from the next
       record exactly, as the other bits of ``control`` do (interface
       manual, section Source registers).
     - ``address_full``: writes that set and clear the bit in the cycle
       right before and right after a target and a waypoint
   * - C9
     - low
     - A decoder joins a source's stream partway, with the bit at 1, and
       expects to decode from there. It cannot see where the bit was set,
       because a source register write sends no packet, and it still has no
       packet boundary in the byte stream before the next restart token, no
       previous timestamp, no context and no history for the top's match
       tokens.
     - No change. Every address packet gives its byte count N in its
       header, so a decoder needs no knowledge of the bit, and with the bit
       at 1 an address needs no earlier address. The bit removes the address
       base and nothing else, and the specification (section Packet format)
       says that a decoder still starts at a restart token.
     - ``address_full``: every target and waypoint packet sent while the bit
       is 1 has N = 8, the first after a write that clears it is a delta
       against the last address sent, and the first after an overflow or a
       restart is whole at either value
   * - C10
     - medium
     - A source sends a target in every ``clk_src`` cycle, each changing
       only its lowest byte. At 0 each takes 2 bytes, 2,400 MB/s against
       the 8,528 MB/s (one 64-bit word per core cycle) that the top drains
       from a source alone, with no drop. At 1 each takes 9 bytes and the
       stream asks for 10,800 MB/s, so at least 21% of the targets are
       dropped where release 1.2 dropped none.
     - No change in the design. The partition drops and counts records
       under overload rather than stall the cluster (R1, R5), and admission
       counts a target at 12 bytes at either value, so the admission rules,
       the low-water mark and FIFO_DEPTH 24 stand. The specification
       (section Sustained target streams) gives the target rate that a
       source takes with no drop at each value, 947.6 M/s with the bit at 1
       against every ``clk_src`` cycle for the 2-byte targets at 0, so that
       the bit is set only where the trace rate allows.
     - ``address_full``: a sustained target stream with the bit at 1, every
       dropped record counted by an overflow packet and the decoder in step,
       with the number dropped reported
   * - C11
     - medium
     - The new register is a spare ``SDFHx1`` whose ``CLK``, ``SE``, ``SI``
       and ``D`` are tied low. On a gated leaf it would miss a write made
       while its gate is closed. On any leaf its clock pin adds a load to a
       signed-off tree, and the ``clk_scan`` arrival at ``u_source3``'s
       input registers stands 19.7 ps after the top's mean in release 1.2
       (scan shift, SS), within 0.3 ps of the partition's 20 ps hold allowance. If the join
       delays those registers by more than 0.3 ps, the partition's own hold
       repair no longer covers the boundary in the scan modes.
     - The flop joins an ungated ``clk_src`` leaf net, like the control
       register's own flops, which hold their value by a feedback mux on a
       free-running clock. The net is one that clocks none of the input
       registers, and the join is listed as the clock-tree exception of the
       release's frozen table (specification, section Spare cells). The
       offset at ``u_source3``'s input registers is measured again and must
       stay within the allowance, with no flat endpoint under 3 ps.
     - metal_address_full: the frozen table with its exception, the offset
       at ``u_source3`` and flat timing in all modes and corners
   * - C12
     - low
     - Left off the chains, the new flop and the gates that feed it are
       untested by scan. Stitched behind a flop on another leaf net, its
       shift path crosses clock branches and needs a lockup latch, which no
       spare group holds.
     - The flop goes into a source chain just ahead of a flop on the same
       leaf net, through its ``SE`` and ``SI`` in metal, as release 1.1's
       flop went ahead of ``u_source_config.trace_enable_reg``. That chain
       grows by one flop and keeps its domain.
     - metal_address_full: scan shift through every chain
   * - C13
     - high
     - An atom record of 16 atoms reaches an open packet that is not empty.
       The 5-bit sum 16 + 16 wraps to 0, so neither packet is sent and no
       overflow packet counts them. With fewer atoms open, the 16 new atoms
       become the open packet and wait for the next record, for ever on an
       idle cluster.
     - The sum is 6 bits wide, and the open packet and a full packet of the
       16 new atoms are both sent in that cycle. Admission counts an atom
       record at 6 bytes, and the 16 bytes a cycle that the packer takes
       still cover every record.
     - ``atom_packets``: every packet of both cases in order, ``1f 34 12``
       before the next record; fails on release 1.3
   * - C14
     - high
     - At FIFO_DEPTH 8 the low-water mark read 48 bytes, above the 41 bytes
       of credit that depth 8 reaches while a pad word stays behind the
       empty margin. After one stalled pop an episode never ended, and every
       later record was lost without a count.
     - The mark is FIFO_DEPTH / 2 words in the credit's bytes, but never
       below 40 bytes (C17).
     - ``make check-low-water``: the partition at depth 8 with the stall on
       data words 2 to 5, every record out or counted; fails on release 1.3
   * - C15
     - high
     - One source alone offered a 9-byte target every cycle at FIFO_DEPTH
       24. The episode waited for half the depth and empty encoders, which
       the credit shows about five words late, and the first word after the
       recovery came seven core cycles later, so the FIFO ran empty in every
       episode: 0.71 of a word per core cycle, 48% of the targets dropped.
     - The episode ends at 40 bytes while a word has been freed in 6 of the
       last 8 ``clk_src`` cycles, and at FIFO_DEPTH / 2 words otherwise. With
       40 bytes alone, an overloaded source that shares the drain spent it on
       recovery packets (source 1 of the workload: 831 records dropped in 83
       episodes, against 343 in 18).
     - ``workload``: one word per core cycle from source 0 alone, 28.5% and
       17.0% of the 9-byte and 8-byte targets dropped; fails on release 1.3
   * - C16
     - medium
     - Four saturated sources with priority 0xe4, ``age_limit`` 60 and
       ``burst_limit`` 8. An aged head only ended the burst, and the class
       ranking gave the grant to the highest class again, so source 0 had no
       grant in 2,500 cycles and its configuration words waited behind its
       data.
     - Once a head has aged, only aged heads compete, by wait, then class,
       then number, and the grant starts a new burst. Ranked by class first,
       an ``age_limit`` of 1 or 2 would still starve the lower classes.
     - ``merge_age``: every source granted within ``age_limit`` and the
       pipeline; fails on release 1.3
   * - C17
     - high
     - At FIFO_DEPTH 8 the mark of half the depth is 32 bytes. The recovery
       leaves 22, below the 28 that a target needs, so with a 9-byte target
       at every ``clk_src`` edge and one pop in 2 core cycles 85 of 166
       recoveries were followed by the next overflow packet with no record
       (106 at one pop in 4).
     - No mark is below 40 bytes, which cover the recovery, the held-back
       words and a 12-byte record and lie below the 41 bytes of C14. Only
       depth 8 changes, and at depth 8 each episode admits one record.
     - ``make check-low-water``: every recovery followed by a target at
       one pop in 2 and in 4; fails on release 1.4
   * - C18
     - high
     - A fill (7 bytes) or a pad word (8 bytes) written in the cycle before
       an episode ends, or in a free cycle between the recovery and the
       first record, takes the room that record needs. At depth 8, context
       records with an idle cycle after every third, one pop in 2 and a
       flush time of 12 cycles: 43 to 73 of about 150 recoveries with no
       record, each after a fill. Seen at depths 8 and 10 with flush times
       other than the reset value of 8, and in no case at depth 24, where
       the first record after a recovery had at least 21 bytes to spare.
     - No fill or pad word is issued in an episode cycle whose credit is at
       the mark, so the episode ends first. In the 15 cycles after a
       recovery, until a record is admitted, a fill or a pad word is issued
       only if the credit keeps room for a 12-byte record beyond it and the
       held-back words. The window is bounded so that the fill of an idle
       source still goes out. The change reaches every depth, so both
       levels were laid out again.
     - ``make check-low-water``: context records at 3 of 4 edges with a
       flush time of 12 at one pop in 4 and in 2, and a target every cycle
       at the full rate with a flush time of 12, each at 8 clock phases;
       fails on release 1.5. Its sweep of 9,600 stop points after which the
       source stays idle fails when the window never ends.
   * - C19
     - medium
     - The full-rate window counts freed words, and none is freed while the
       FIFO is empty. A source alone above the drain at depth 16 had its
       40-byte mark in 22 of 1,219 episode cycles, and at depth 12 at no
       episode end, so its episodes waited for half the depth.
     - None in this release. The specification states the condition. At
       the release depth of 24 the episodes of a source alone end at 40 to
       50 bytes.
     - ``workload`` at depth 24 (1.000 word per core cycle); probe bench
       at the other depths; open
