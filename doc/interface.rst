Faujasite-MCF interface
=======================

This is what is seen at the ports and registers of ``mcf``. The data format,
stream order and the algorithm are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ``clk``
     - sample input handshake
   * - ``in_data``, ``in_first``
     - in
     - 128, 1
     - ``clk``
     - input beat and its first-beat flag
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - ``clk``
     - sample output handshake
   * - ``out_data``, ``out_first``
     - out
     - 128, 1
     - ``clk``
     - output beat and its first-beat flag
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - register request and acknowledge
   * - ``reg_write``, ``reg_addr[9:2]``, ``reg_wdata``
     - in
     - 1, 8, 32
     - ``reg_clk``
     - access kind, word address, write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34, 34
     -
     - scan chains

Sample ports
------------

Both sample ports are valid/ready ports. A beat is transferred at a rising
edge of ``clk`` at which valid and ready are both high. The source holds a beat
and its flag stable while valid is high and ready is low, and may not withdraw
valid before the transfer.

- ``in_ready`` is low during the core reset, during the eight-cycle wake-up
  that follows the first ``in_valid`` of an idle period, and while the
  hand-over rule holds the fill (the output is stalled).
- ``out_valid`` is low during the core reset. The output may stall the input,
  never the other way round: output beats of complete tile rows keep leaving
  while the input is idle.
- ``in_first`` is expected high exactly on beat 0 of tile row 0 of an ensemble.
  A beat whose flag differs from that is a framing error: it increments
  ``FRAME_ERRORS`` and sets ``STATUS.FRAME_ERROR``, and is still processed at
  the position the block counted. The block does not resynchronize on the
  flag. A core reset restarts the count at beat 0 of tile row 0.
- ``out_first`` is high exactly on output beat 0 of tile row 0 of an ensemble.

With a continuous input and ``out_ready`` held high, every output beat leaves
D = 7,114 cycles after the input beat at the same stream position, and the
block takes one beat every cycle.

Register port
-------------

The port runs on ``reg_clk`` with a four-phase handshake:

1. The master sets ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``,
   and raises ``reg_req``. It holds them stable until ``reg_ack`` rises.
2. The block carries out the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``. The block then lowers ``reg_ack``, and the
   next request may be raised once ``reg_ack`` is low.

An access takes a few ``reg_clk`` cycles for the crossings plus, for a
displacement read, the slice round trip. During ``reg_rst_n`` the port is idle
and ``reg_ack`` is low. The behaviour across a core reset is given in the
specification (Resets): the access completes once, after the reset.

Registers
---------

``reg_addr`` is a word address. Addresses not listed read as 0 and ignore
writes. Writes to read-only registers are ignored. Every register is in the
core domain and is reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D434601
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000800
     - [0] ``MC_BYPASS``, [1] ``WF_BYPASS``, [15:8] ``TILE_ROWS`` (R, 1 to 255;
       0 reads back as written and counts as 256)
   * - 0x02
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] ``IDLE`` (no work in flight, ``dist_active`` low), [1] ``FRAME_ERROR``
       (sticky)
   * - 0x03
     - ``ROWS_IN``
     - RO
     - 0
     - [15:0] tile rows received completely, wrapping
   * - 0x04
     - ``ROWS_OUT``
     - RO
     - 0
     - [15:0] tile rows sent completely, wrapping
   * - 0x05
     - ``FRAME_ERRORS``
     - RO
     - 0
     - [15:0] framing errors, saturating at 0xFFFF
   * - 0x06
     - ``DISP_SELECT``
     - RW
     - 0
     - [2:0] slice, [5:3] tile row index mod 8
   * - 0x20 to 0x3F
     - ``DISP_DATA``
     - RO
     - (SRAM)
     - filtered displacement word of block ``addr[4]``, frame ``addr[3:0]`` of
       the slice and row that ``DISP_SELECT`` names

Mode bits take effect at beat 0 of the next tile row. ``TILE_ROWS`` is compared
at each tile row boundary: the row index returns to 0 when it reaches R.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ``DISP_DATA`` read of a word that the median return writes in the same
       cycle
     - the order is free: the read returns the old or the new word
   * - ``DISP_DATA`` read and the resampler's load of the same store
     - both complete; the store serves the median return first, then the
       resampler, then the register read
   * - ``CONTROL`` write during a tile row
     - the row keeps the mode bits sampled at its beat 0
   * - ``TILE_ROWS`` write during an ensemble
     - takes effect at the next tile row boundary
   * - register access and ``rst_n``
     - the access waits or is issued again, and completes once after the reset
   * - register access and ``reg_rst_n``
     - the access is abandoned; a write may or may not have taken effect
   * - fill of tile row t+2 and pass 2 of tile row t on one side
     - the fill of frame f waits until pass 2 has issued every tick of frame f
