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

- ``in_ready`` is low during the core reset, while the block is idle
  (``STATUS.IDLE``), and during the wake-up that follows the first
  ``in_valid`` of an idle period: the first beat is transferred at the ninth
  rising edge of ``clk`` after the one that first samples ``in_valid`` high.
  The source must therefore raise ``in_valid`` without waiting for
  ``in_ready``.
- When the hand-over rule holds the fill (the output is stalled), the input
  takes one more beat behind the held one and then lowers ``in_ready`` until
  the fill resumes.
- ``out_valid`` is low during the core reset. The output may stall the input,
  never the other way round: output beats of complete tile rows keep leaving
  while the input is idle.
- ``in_first`` is expected high exactly on beat 0 of tile row 0 of an ensemble.
  A beat whose flag differs from that is a framing error: it increments
  ``FRAME_ERRORS`` (saturating, until cleared) and sets
  ``STATUS.FRAME_ERROR``, and is still processed at the position the block
  counted. The error is counted in the cycle after its beat leaves the input
  register for the slices, two ``clk`` cycles after the transfer while the
  fill runs, and later while the hand-over rule holds the fill. The block does not
  resynchronize on the flag. A core reset restarts the stream position at
  beat 0 of tile row 0.
- ``out_first`` is high exactly on output beat 0 of tile row 0 of an ensemble.

With a continuous input and ``out_ready`` held high, every output beat leaves
D = 7,114 cycles after the input beat at the same stream position, and the
block takes one beat every cycle. D is also the shortest latency, since input
gaps and output stalls only add to it.

Register port
-------------

The port runs on ``reg_clk`` with a four-phase handshake:

1. The master sets ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``,
   and raises ``reg_req``. It holds them stable until ``reg_ack`` rises.
2. The block carries out the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``. The block then lowers ``reg_ack``, and the
   next request may be raised once ``reg_ack`` is low.

Outside resets, ``reg_ack`` rises at the fifth rising edge of ``reg_clk``
counted from the first that samples ``reg_req`` high, more than four and at
most five ``reg_clk`` cycles after ``reg_req`` rises. A ``DISP_DATA`` read,
which makes the round trip to the slice, is acknowledged at the fifth to
seventh edge, at most seven cycles after ``reg_req``. ``reg_ack`` falls at the
second rising edge of ``reg_clk`` after ``reg_req`` falls.

A read samples its register when the request reaches the core side, one to
three ``reg_clk`` cycles after ``reg_req`` rises (13 to 24 ns at a 10 ns
``reg_clk``). It returns the status bits and counters as they stood one
``clk`` cycle before.

From the second rising edge of ``reg_clk`` after ``reg_rst_n`` falls, the port
is idle and ``reg_ack`` is low. After the release, a request is first sampled
at the fourth rising edge of ``reg_clk``. Across a core reset every request is
acknowledged exactly once, but not always after the reset. The outcomes are
listed under Requests that meet.

Registers
---------

``reg_addr`` is a word address. Addresses not listed read as 0 and ignore
writes. Writes to read-only registers and fields are ignored. Bits that no
field names read as 0 and ignore writes. Every register is in the core domain
and is reset by ``rst_n``. The table gives releases 1.4 to 1.6, which share
one register map. The notes below it give what earlier releases differ in.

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
     - 0x4D434603
     - [31:8] block identifier 0x4D4346 (``MCF`` in ASCII), [7:0] function
       revision, 0x03 in release 1.4
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000800
     - [0] ``MC_BYPASS``, [1] ``WF_BYPASS``, [15:8] ``TILE_ROWS`` (R, 1 to 255;
       0 reads back as written and counts as 256)
   * - 0x02
     - ``STATUS``
     - RO, [1] W1C
     - 0x00000005
     - [0] ``IDLE`` (``dist_active`` low, which leaves no row partly received
       and no tick to issue, though beats may still wait in the output
       buffer), [1] ``FRAME_ERROR`` (sticky; a write with this bit at 1
       clears it and ``FRAME_ERRORS``), [2] ``DRAINED`` (``IDLE``, and no beat
       is left inside the block, the output buffer included)
   * - 0x03
     - ``ROWS_IN``
     - RO
     - 0
     - [15:0] tile rows received, each counted in the cycle after its last
       beat leaves the input register, as a framing error is; wrapping
   * - 0x04
     - ``ROWS_OUT``
     - RO
     - 0
     - [15:0] tile rows sent completely, wrapping
   * - 0x05
     - ``FRAME_ERRORS``
     - RO
     - 0
     - [15:0] framing errors, saturating at 0xFFFF, cleared with
       ``STATUS.FRAME_ERROR``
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

``DRAINED`` reads 0 whenever ``IDLE`` reads 0, and after that until the last
output beat has been transferred. It rises together with ``IDLE``, or at most
8 ``clk`` cycles after the last output beat is transferred if that comes
later, so software that waits for the stream to leave polls ``DRAINED``. A
core reset drops the beats that still wait and sets ``DRAINED`` within a few
cycles. The clock
gating follows ``IDLE`` alone. Release 1.0 has no ``DRAINED`` bit, and its
``STATUS`` reads 0 in bit 2.

A ``STATUS`` write with bit 1 at 1 clears ``FRAME_ERROR`` and
``FRAME_ERRORS`` together, while the stream runs: no beat is dropped or held,
and the configuration, the wake-up and the other counters stay as they are.
Only bit 1 acts, and every other bit of the write is ignored. The clear acts
in the ``clk`` cycle in which the core side carries out the write, before
``reg_ack`` rises, on the values that the registers held before that cycle.
A framing error counted in that same cycle is the first of the new count, so
the two then read 1, and every later error counts as before. A read raised
after ``reg_ack`` has risen and fallen returns the cleared values, plus the
errors counted since. The errors of beats transferred after ``reg_ack``
rises are always in the new count. For a beat transferred before, the order
is free, since its error may be counted after the clear (see above).

A read followed by a clear loses the errors counted between the two. To
count every error, software clears once ``STATUS.IDLE`` reads 1, when no
beat waits in the block, or takes the difference of successive reads and
clears only before the count nears 0xFFFF.

Release 1.4 changes the function in two places, against releases 1.0 to 1.3:

- The clear. In releases 1.0 to 1.3 a ``STATUS`` write is ignored, and only
  ``rst_n`` clears the two values. Software written for them that writes
  ``STATUS`` back with bit 1 set now clears the count.
- ``ID``. Releases 1.0 to 1.3 read 0x4D434601, and release 1.4 reads
  0x4D434603. Software that compares the whole word rejects release 1.4:
  ``ID[31:8]`` identifies the block, and ``ID[7:0]`` the function. The
  revision counts the functions that the block has had: 0x01 is release 1.0,
  0x02 would have been the function of releases 1.1 to 1.3, which kept
  0x01 in ``ID``, and 0x03 is release 1.4. No release reads 0x02.

Software tells the releases apart by ``ID`` and by a ``STATUS`` read raised
while ``rst_n`` is asserted, at least three ``reg_clk`` cycles before it is
released. The request then reaches the core side during the reset, and the
read is carried out in the first ``clk`` cycle after it, before any beat can
wake the block, so it returns the reset value of ``STATUS`` whatever
``in_valid`` does. A read raised later can find the block awake already, since
a high ``in_valid`` wakes it before any beat is transferred, and then reads 0
in bits 0 and 2 on every release.

- ``ID`` reads 0x4D434603: release 1.4, or the low-power die of release 1.5
  or 1.6, which the chip's own records must tell apart.
- ``ID`` reads 0x4D434601 and that ``STATUS`` read returns 0x00000005
  (``DRAINED`` at 1): releases 1.1 to 1.3, which share one function and
  differ only in clock grade and die size, as the integration notes give
  them. Any ``STATUS`` read with bit 2 at 1 rules out release 1.0.
- ``ID`` reads 0x4D434601 and that read returns 0x00000001, since release 1.0
  has no ``DRAINED``: release 1.0.

A tile row runs in the mode bits that stand when its beat 0 is transferred.
``TILE_ROWS`` is compared at each tile row boundary: the row index returns to
0 when it reaches R. Releases 1.0 to 1.5 take the mode bits later, when beat 0
leaves the input register, so on them a write raised after beat 0's transfer
applies to that row while the hand-over rule holds the beat.

Requests that meet
------------------

The register port carries one access at a time, so two register accesses
never meet. The table gives the outcome wherever a register access, a reset or
the stream meets another request on one register, store word or handshake.
Where it says that the order is free, software cannot choose between the two
outcomes, because the register port is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - register read or write raised while ``rst_n`` is asserted
     - the access waits and is carried out once the core reset has ended, and
       a write takes effect over the reset value. A read raised at least three
       ``reg_clk`` cycles before ``rst_n`` rises is carried out in the first
       cycle after the reset and returns the reset values. One raised later
       returns the values as it finds them, after any wake-up.
   * - register write under way when ``rst_n`` is asserted
     - the write takes effect. If it had already been written, it is written
       again after the reset. ``reg_ack`` may rise during the reset, and the
       next access then waits until the write has been applied again.
   * - ``rst_n`` asserted after a write was acknowledged
     - if ``rst_n`` falls two ``clk`` cycles or more after the ``reg_clk``
       edge at which ``reg_ack`` rises, the reset clears the register. Within
       those two cycles the order is free, and the write may be applied again
       after the reset instead. The RTL decides at the first rising edge of
       ``clk`` after that ``reg_clk`` edge: a fall before it has the write
       applied again, a fall at it or later clears the register. In the
       layout the delays of the request synchronizer and the reset path can
       move the deciding edge to the second. For a write that a core reset
       caught, the cycles count from the end of that reset: a second reset
       that falls less than three ``clk`` cycles after ``rst_n`` rises has the
       write applied again, one that falls five cycles or more after it
       clears the register, and in between the order is free. The RTL decides
       at the fourth rising edge of ``clk`` after ``rst_n`` rises.
   * - register read under way when ``rst_n`` is asserted
     - returns the value from before the reset if the core side had already
       read it, otherwise the value after the reset. ``reg_ack`` may rise
       during the reset.
   * - ``DISP_DATA`` read under way when ``rst_n`` is asserted
     - a read that the slice had not answered is issued again after the reset
       to the slice and row that ``DISP_SELECT`` named when the read was
       raised, and returns that word. The select is taken when the request
       reaches the core side (Register port). If ``rst_n`` is asserted
       within three ``reg_clk`` cycles of ``reg_req`` rising the order is
       free, and the read may use ``DISP_SELECT`` as it stands after the
       reset instead. The store contents are kept. In release 1.0 the read issued
       again used ``DISP_SELECT`` at its reset value, so it returned the word
       of slice 0, row 0.
   * - ``DISP_DATA`` read raised during ``rst_n``
     - the read waits for the end of the reset and uses ``DISP_SELECT`` as
       it stands then. That is its reset value, so the read returns the word
       of slice 0, row 0, unless the access before it was a ``DISP_SELECT``
       write that the reset caught. That write is applied again first, and
       the read uses the written value.
   * - input or output beat and ``rst_n``
     - no beat is transferred while ``rst_n`` is asserted. Beats in flight are
       lost, and the next accepted beat is beat 0 of tile row 0, on side A.
   * - register write under way when ``reg_rst_n`` is asserted
     - the access is abandoned and is never acknowledged. The write took
       effect only if the core side had already carried it out, and a write
       waiting to be applied again after a core reset is dropped.
   * - request raised while ``reg_rst_n`` is asserted
     - the port ignores it until the reset has ended, then carries it out if
       the master still holds it
   * - ``reg_rst_n`` while a read waits for the end of ``rst_n``
     - the read is abandoned, and the next access is served normally
   * - ``DISP_DATA`` read of a word that the median return writes
     - the store serves the write first when both arrive in the same cycle,
       and otherwise serves them in order of arrival, so the order is free.
       The read returns the old or the new word, never a mix. A word not yet
       written for the current row reads as that of the last row with the same
       index mod 8 (or the store's power-up content).
   * - ``DISP_DATA`` read and the resampler's load of the same store
     - both complete. In one cycle the store serves the median return first,
       then the resampler, then the register read.
   * - ``DISP_DATA`` read while the block is idle
     - the request opens the slice's clock, and the read completes as usual
   * - ``DISP_SELECT`` write and a ``DISP_DATA`` read
     - they never meet. The read uses ``DISP_SELECT`` as it stands when the
       request reaches the core side.
   * - ``CONTROL`` write around beat 0 of a tile row
     - a write acknowledged before beat 0 is transferred applies to that row.
       For a write still under way at that moment the order is free, and it
       applies to that row or to the next.
   * - ``CONTROL`` write during a tile row
     - the row keeps the mode bits that stood at the transfer of its beat 0,
       through both passes
   * - ``TILE_ROWS`` write around a tile row boundary
     - compared when the row's last beat leaves the input register, one or
       two cycles after its transfer, since the hand-over rule never holds a
       row's last beat. A write acknowledged before that transfer applies,
       and for one still under way the order is free. If the new R is not
       above the index the next row would get, the next row is row 0 of a new
       ensemble and expects ``in_first``.
   * - ``STATUS`` write that clears and a framing error counted in the same
       ``clk`` cycle
     - the clear acts on the values before that cycle and the error is the
       first of the new count: ``FRAME_ERRORS`` reads 1 and
       ``STATUS.FRAME_ERROR`` 1. An error counted in the cycle before is
       cleared, one counted in the cycle after is kept. Software cannot place
       the two cycles, so for the beats transferred before ``reg_ack`` rises
       the order is free, and the errors of later beats are always kept
   * - ``STATUS`` write that clears, under way when ``rst_n`` is asserted
     - the rule for any write: the reset clears both values, and a clear that
       the core side had already carried out is applied again in the first
       cycle after the reset, where it finds them at 0. A clear raised during
       the reset waits for its end and is carried out when it reaches the
       core side, like any clear, so it also clears the errors of beats
       taken after the reset and counted before that cycle
   * - ``STATUS`` write that clears, under way when ``reg_rst_n`` is asserted
     - the rule for any write: the access is abandoned and never
       acknowledged. The values were cleared only if the core side had
       already carried out the write, and a clear waiting to be applied
       again after a core reset is dropped. The register reset alone never
       clears them
   * - read of ``STATUS``, ``ROWS_IN``, ``ROWS_OUT`` or ``FRAME_ERRORS`` as it
       changes
     - the order is free, and the read returns the value before or after the
       change, never a mix
   * - ``in_valid`` low while ``out_ready`` is low
     - each stall holds only its own side. Ticks stop once 16 beats wait for
       the output, and ``in_ready`` stays high while work is in flight, unless
       a beat already waits behind one that the hand-over rule holds. No beat
       is lost or reordered, and the stalls only add to the latency.
   * - fill of tile row t+2 and pass 2 of tile row t on one side
     - a beat of frame f waits until every tick of frames 0 to f of row t has
       been issued. The input takes one beat behind it, then ``in_ready``
       falls, and it rises again the cycle after the fill resumes.
   * - ``out_ready`` low after the last tick of a stream
     - ``STATUS.IDLE`` reads 1 and ``in_ready`` is low from the 33rd rising
       edge of ``clk`` after the one that issues the last tick, while up to
       16 beats still wait for ``out_ready``.
       ``STATUS.DRAINED`` reads 0 until the last of them has been
       transferred, and 1 from at most 8 cycles after that, or from a few
       cycles after a core reset, which drops them
