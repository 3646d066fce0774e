Batuque-TCE interface
=====================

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
     - west (bits 0 to 3 the top's chains), east (bits 4 to 7, partition i's core chain on bit 4 + i)
   * - ``scan_out_core``
     - out
     - 8
     - ``clk_scan``
     - as ``scan_in_core``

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
   * - 1
     - ``flush_idle``
     - [7:0]
     - 8
     - ``clk_src`` cycles without a new byte after which a partial word is
       padded and written; 0 acts as 1

Writes to other addresses are ignored.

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
     - when 0, every word is sent as a literal
   * - 1
     - ``priority``
     - [7:0]
     - 0
     - class of source i in bits [2i+1:2i]; a higher class wins
   * - 2
     - ``age_limit``
     - [7:0]
     - 16
     - cycles a head may wait before it takes the grant from a burst; 0 acts as 1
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

Writes to other addresses are ignored.
