Source partition clock tree
===========================

The tree is built by ``clock_tree_synthesis`` from two roots: clk_src from
the output of ``u_source_clock_mux`` at the north pins, and clk_core from its
pin at the south edge. Clock wires are estimated on M5 (``set_wire_rc -clock
-layer M5``), and every buffer is an LVT BUFx4, BUFx8 or BUFx12f. The 31
clock gates of the source side are sinks of the upper tree, and each gated
net gets its own tree below its gate.

Skew reading
------------

The first report of the tree gave 149 ps of skew on clk_src against the
specification's 80 ps:

.. code-block:: text

   Clock clk_src
     113.2         network latency u_address_encoder.previous[52]_reg/CLK
             262.4 network latency u_packet_formatter.second_context[31]_reg/CLK

The two figures were taken at different corners. With both Liberty corners
loaded, ``report_clock_latency`` without a scene takes the minimum from the
fast corner and the maximum from the slow one. Read at the slow corner alone
(``-scenes slow``), the spread includes only the 5% OCV derates, and the
late arrivals of every register lie between 227 and 260 ps. The stage
script now reports each corner on its own. ``report_clock_skew`` also counts
the clock gates' own clock pins, which sit one gate delay above their
registers, so it is not used for the register skew.

Hold in scan capture
--------------------

The flow repairs in functional mode. A separate timing of the tree in the
test modes showed that scan capture failed hold by 90 ps, while scan shift
passed with 14 ps:

.. code-block:: text

   Startpoint: rst_src_n (input port clocked by clk_scan)
   Endpoint: u_source_reset_sync.stage1_reg
           -87.2   slack (VIOLATED)

In scan capture the raw resets are tester inputs with a minimum delay of 0,
and they reach the clears of the reset synchronizers long before the tree
does. The clock tree stage now ends with a second session in scan capture
mode that repairs hold only, before the database is written. Functional
timing was unchanged by it (setup 24.4 ps, hold 10.1 ps before and after).

Results
-------

Latency is the network latency at the slow corner with OCV, from the clock
pin.

.. list-table::
   :header-rows: 1

   * - Item
     - clk_src
     - clk_core
   * - Latency, least to most (ps)
     - 190.3 to 264.7
     - 116.2 to 153.5
   * - Skew with OCV (ps)
     - 74.5
     - 37.2
   * - Insertion target / skew target (ps)
     - 350 / 80
     - 595 / 100 (shared with the top)

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - placed, ideal clocks
     - 98.8 (clk_core), 149.4 (clk_src)
     - 39.9
     -
   * - tree, functional repair
     - 26.6
     - 10.2
     - 653
   * - scan capture repair
     -
     - -111.8 before, 10.2 after
     - 66

Setup falls from 149 ps to 27 ps with the tree because the clock gates are
clocked about 100 ps before the registers that launch their enables, which
the gating check charges in full. The worst endpoint after the tree is the
enable of ``u_async_fifo.g_entry[5].u_entry_gate`` from
``u_byte_packer.read_slot``.

Not checked
-----------

Skew and latency were read from the partition pins only, not flat from the
top's pins. Scan shift was timed once on the tree and is not repaired by the
flow. Chains are not stitched, so shift paths are one flop long.
