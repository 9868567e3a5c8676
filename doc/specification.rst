Faujasite-MCF specification
===========================

Faujasite-MCF is the motion-compensated clutter filter that sits between the
receive beamformer and the colour and power Doppler estimator. It takes 16-bit
I/Q samples, four per cycle, on a 1.0 GHz core clock. For every 16x4-sample
block of every slow-time frame it estimates the tissue motion against frame 0
by block matching, filters the block displacements laterally, realigns each
pixel's ensemble of 16 frames, removes the clutter with a second-order
polynomial-regression wall filter and maps the result back. The output stream
has the format and order of the input stream.

The block is built on ASAP7 as eight identical hardened slices (``mcf_slice``,
instances ``u_slice0`` to ``u_slice7``) and a top level (``mcf``). Every number
that verification needs is given once in this document, and the Python
reference model in ``model/`` follows it bit for bit. Targets and limits are
the statement of work's, kept in ``signoff/mcf.limits.toml`` and
``signoff/mcf_slice.limits.toml``.

Data and stream order
---------------------

A sample is 32 bits, I in bits 15:0 and Q in bits 31:16, both two's
complement. A beat carries four samples, sample k in bits 32k+31:32k.

The image is 32 lines wide and 32R samples deep, where R is the number of tile
rows (register ``CONTROL.TILE_ROWS``). Slice s owns lines 4s to 4s+3. A tile row
is 32 axial samples by 32 lines by 16 frames, 16,384 samples in 4,096 beats.
An ensemble is the R tile rows of one image, each with its 16 frames.

The stream carries tile row 0 to R-1 of an ensemble in turn. Within a tile row
the beats run frame by frame (f = 0 to 15), and within a frame beat n = 0 to 255
holds

- slice s = n mod 8,
- line l = (n / 8) mod 4 of that slice (image line 4s + l),
- axial beat q = n / 32, that is axial samples 4q to 4q+3, sample k at axial 4q+k.

Beat n of a frame therefore belongs to slice n mod 8, and each slice receives
exactly one beat in eight. ``in_first`` is high on beat 0 of frame 0 of tile
row 0 of an ensemble and low on every other beat. The output has the same
order, and ``out_first`` marks the same position.

Algorithm
---------

All arithmetic is on integers. ``>>`` is an arithmetic shift right (floor),
``sat16`` clamps to -32768..32767, ``clamp(i)`` clamps an axial index to 0..31.
Each tile row is processed on its own: no sample of another tile row is ever
used.

Envelope
~~~~~~~~

``env = min(255, (|I| + |Q|) >> 8)``, where |-32768| is 32768. The envelope of
sample (f, l, a) is written e_f(l, a).

Reference lines
~~~~~~~~~~~~~~~

Frame 0 is the reference. Slice s uses lines l = -1 to 4 of frame 0: its own
lines 0 to 3, line -1 (line 3 of slice s-1, the left halo) and line 4 (line 0
of slice s+1, the right halo). Slice 0 repeats its own line 0 as line -1, and
slice 7 its own line 3 as line 4. Halo beats are kept in the reference window
only and are never written to the tile store.

Block matching
~~~~~~~~~~~~~~

Block b (0 or 1) of a slice holds axial samples 16b to 16b+15 of its four
lines, 64 samples. For frames f = 1 to 15 and each of the 21 lags
(da = -3..+3 axial, dl = -1..+1 line) the sum of absolute differences is

``S(da, dl) = sum over l = 0..3, a = 16b..16b+15 of | e_f(l, a) - e_0(l + dl, clamp(a + da)) |``

which lies in 0..16,320 (14 bits).

Peak and subpixel fit
~~~~~~~~~~~~~~~~~~~~~

The winning lag is the first of the following list whose sum equals the
minimum of all 21 sums:

.. list-table::
   :header-rows: 1

   * - rank
     - lags (da, dl)
   * - 0 to 4
     - (0,0) (-1,0) (+1,0) (0,-1) (0,+1)
   * - 5 to 10
     - (-2,0) (+2,0) (-1,-1) (+1,-1) (-1,+1) (+1,+1)
   * - 11 to 16
     - (-3,0) (+3,0) (-2,-1) (+2,-1) (-2,+1) (+2,+1)
   * - 17 to 20
     - (-3,-1) (+3,-1) (-3,+1) (+3,+1)

A block of equal sums (zero, constant or saturated envelope) therefore gives
(0, 0).

Let S0 be the winning sum at (da, dl). The axial fraction uses
Sm = S(da-1, dl) and Sp = S(da+1, dl) when -3 < da < 3, the lateral fraction
Sm = S(da, -1) and Sp = S(da, +1) when dl = 0. Otherwise that fraction is 0.
With c = Sm - 2 S0 + Sp and u = Sm - Sp:

- if c <= 0 the fraction is 0,
- else the fraction is sign(u) * min(8, floor(8 |u| / c)), in sixteenths of a sample.

Because S0 is the minimum, |u| <= c, so the magnitude never exceeds 8 (one
half). The clamp stays in the datapath. The quotient comes from an iterative
divider, never a combinational one.

Displacement word
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - axial displacement, 16 da + axial fraction, signed, sixteenths (-48..48)
   * - 15:8
     - lateral displacement, 16 dl + lateral fraction, signed, sixteenths (-16..16)
   * - 29:16
     - S0, the winning sum
   * - 31:30
     - zero

Frame 0 is matched against itself before its reference lines are complete, so
its word is zero by definition (DR2). Frame 0 samples still pass the
correlation array at the same pace as every other frame, and frame 0 words go
through the median like the others.

Lateral median
~~~~~~~~~~~~~~

For each block and frame the median unit takes the raw words of slices s-1, s
and s+1 (slice 0 uses its own word for s-1, slice 7 for s+1). The filtered
word has axial = median of the three axial fields, lateral = median of the
three lateral fields (both signed) and S0 of slice s. The filtered word is the
one stored in the displacement store and used by the resampler. Only its axial
field moves samples: the interpolator is one-dimensional.

Interpolator
~~~~~~~~~~~~

For a frame-line x[0..31] and a position 16a + d in sixteenths, with
n = a + (d >> 4) and phase p = d & 15,

``I(x, a, d) = sat16((h[p][0] x[clamp(n-1)] + h[p][1] x[clamp(n)] + h[p][2] x[clamp(n+1)] + h[p][3] x[clamp(n+2)] + 128) >> 8)``

separately for I and Q. The taps are cubic Lagrange weights at t = p/16,
rounded to 1/256 with h[p][1] set so that each row sums to 256:

.. list-table::
   :header-rows: 1

   * - p
     - h0
     - h1
     - h2
     - h3
   * - 0
     - 0
     - 256
     - 0
     - 0
   * - 1
     - -5
     - 248
     - 16
     - -3
   * - 2
     - -9
     - 236
     - 34
     - -5
   * - 3
     - -12
     - 224
     - 52
     - -8
   * - 4
     - -14
     - 210
     - 70
     - -10
   * - 5
     - -15
     - 194
     - 89
     - -12
   * - 6
     - -16
     - 179
     - 107
     - -14
   * - 7
     - -16
     - 161
     - 126
     - -15
   * - 8
     - -16
     - 144
     - 144
     - -16
   * - 9
     - -15
     - 125
     - 162
     - -16
   * - 10
     - -14
     - 107
     - 179
     - -16
   * - 11
     - -12
     - 88
     - 195
     - -15
   * - 12
     - -10
     - 70
     - 210
     - -14
   * - 13
     - -8
     - 52
     - 224
     - -12
   * - 14
     - -5
     - 34
     - 236
     - -9
   * - 15
     - -3
     - 17
     - 247
     - -5

Phase 0 is the identity, so a zero displacement passes samples unchanged.

Realign, wall filter and map-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let d_f,b be the filtered axial displacement of block b in frame f (d_0,b = 0),
and b(a) = a >> 4. A displacement d means that frame f at axial a matches
frame 0 at a + d, so the realign reads frame f at a - d and the map-back
returns it to a + d. For each line of the slice:

1. Realign: ``y_f[a] = I(x_f, a, -d_f,b(a))``.
2. Wall filter, per pixel and separately for I and Q, with
   p1(f) = 2f - 15 and p2(f) = ((2f - 15)^2 - 85) / 4:

   - ``c0 = sum y_f``, ``c1 = sum p1(f) y_f``, ``c2 = sum p2(f) y_f`` over f = 0..15
   - ``fit_f = (c0 * 2^20 + c1 * 12336 * p1(f) + c2 * 2937 * p2(f) + 2^23) >> 24``
   - ``w_f = sat16(y_f - fit_f)``

   p0 = 1, p1 and p2 are the discrete orthogonal polynomials over 16 points,
   with squared norms 16, 1360 and 5712, and 12336 and 2937 are 2^24 divided by
   the last two, rounded. p2 runs 35, 21, 9, -1, -9, -15, -19, -21 for
   f = 0..7 and mirrors for f = 8..15.
3. Map-back: ``z_f[a] = I(w_f, a, d_f,b(a))``.

The output beat of frame f, line l, axial beat q carries z_f[4q..4q+3] of that
line.

Modes
~~~~~

``CONTROL.MC_BYPASS`` sets every d to 0 in the realign and the map-back (the
displacements are still estimated, filtered and stored). ``CONTROL.WF_BYPASS``
sets w = y. With both set, the output equals the input. Each beat takes the
two bits that stand in ``CONTROL`` at its transfer into the input register, and
a tile row runs in the bits of its beat 0 for the whole row, through both
passes. The hand-over rule can hold beat 0 in the input register for thousands
of cycles (Pass 2 and the hand-over to the fill), and a write raised in that
time applies from the next row.

Slice schedule
--------------

Tile store
~~~~~~~~~~

Each slice has sixteen ``fakeram7_128x64`` banks in eight pairs. Pair b holds
frames 2b and 2b+1; its macro A is side A and macro B side B of the ping-pong
store. Tile row t uses side A when t is even and side B when t is odd, counting
tile rows since the core reset (not within the ensemble). A word holds two
axially adjacent samples of one line and frame, the lower axial sample in bits
31:0. The word address is ``{frame LSB, line[1:0], axial pair[3:0]}``. A beat
is two whole words of one bank, so no write mask is needed.

Each pair performs at most one access per cycle, read or write, to one of its
two macros. The side select and the read data register sit beside the pair:
a request presented in cycle k is registered at the end of cycle k, reaches the
macro in cycle k+1 and its read data is in the pair's data register in cycle
k+3.

Slot table
~~~~~~~~~~

A 3-bit phase counter in each slice, cleared by the core reset, counts cycles
modulo 8. Each pair is owned in every phase by exactly one user:

.. list-table::
   :header-rows: 1

   * - phase
     - owner
     - use
   * - 0, 4
     - fill
     - write one word of a kept beat
   * - 2, 6
     - pass 1
     - read or write one address on all eight banks of a side
   * - 1, 3, 5, 7
     - pass 2
     - read one word

Proof of the table: the owners are disjoint and cover the eight phases, and
each user presents requests only in its own phases (an assertion in the RTL
checks this). A slice receives at most one beat in eight cycles (its beats are
one position in eight of a strictly ordered stream), so the fill needs at most
two writes in eight cycles and two slots serve it with a two-beat buffer.
Pass 2 needs four reads for each output beat and emits at most one beat in
eight cycles. Pass 1 needs 512 accesses on every bank, 1,024 cycles at two
slots in eight for the realign and 1,536 for the wall filter (below).

Pass 1
~~~~~~

Pass 1 starts T = 128 cycles after the slice's input register holds the tile
row's last beat (beat 255 of frame 15, which belongs to slice 7 but is seen by
every slice) and ends within P1 = 2,816 cycles. It has three steps:

1. Load the row's 32 filtered axial displacements from the displacement store.
2. Realign sweep. Every bank realigns its own two frames in place. The sweep
   walks the word address from 0 to 127, one read and one write per bank each
   eight cycles, with the same address on all banks. Each bank keeps a window
   of seven words (pairs p-3 to p+3 of the frame-line) and writes pair p after
   it has read pair p+3, or the last pair of the frame-line.
3. Wall-filter sweep. For each of the 64 pixel pairs (line, axial pair) it
   reads the even frames (address frame LSB 0) and the odd frames (frame LSB 1)
   on all eight banks, filters the 16 frames of both pixels, and writes both
   words back, at one pixel pair every 24 cycles.

Proof that the in-place write trails every live tap: output pair p of a
frame-line needs samples 2p + n - 1 to 2p + 1 + n + 2 with n = d >> 4 in -4..3,
which lie in pairs p-3 to p+3. All of them are in the window registers when
pair p is computed, because the window is filled by reads in address order and
pair p+3 is read before pair p is computed. The memory word of pair p is read
at step p-3 and written at step p or later, so every word is read before it is
overwritten, and no tap is ever taken from memory after its word was written.
The wall-filter sweep reads and writes the same two addresses of one pixel
pair, reading both before writing either.

Pass 2 and the hand-over to the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass 2 of a tile row may start reading in the slice T + P1 cycles after the
slice's last-beat arrival. The map-back engine reads the four words that hold
the seven taps of the beat's four samples (phases 1, 3, 5, 7), interpolates and
puts the beat into an output buffer of four beats. It runs ahead of the output
until the buffer is full. The beat leaves the slice when its tick (below)
arrives. The buffer is never empty when a tick for this slice arrives; an
assertion checks this.

The fill of tile row t+2 shares a side with pass 2 of tile row t. The
distributor accepts a beat of frame f of tile row t+2 only when every tick of
frames 0 to f of tile row t has been issued, or when tile row t has no output
left. Every read of frame f precedes the tick of the last beat of frame f, so
the fill never overwrites a word that pass 2 still needs. At full rate this
rule never holds the input, since T + P1 = 2,944 cycles is below 3,840 (the
output of row t reaches frame f+1 256 cycles before row t+2's fill reaches
frame f).

Pass 1 of tile row t+1 runs on the other side while pass 2 of tile row t runs,
so the two engines are separate datapaths.

Ticks, credits and latency
--------------------------

The distributor issues one tick for each output beat. Tick j of tile row t
sends output beat j of that row: it reaches every slice, and slice j mod 8
sends beat j. The first tick of tile row t is issued 128 + 2,816 + 64 cycles
after the distributor's broadcast register holds the row's last beat, or later
when the previous row's ticks have not all been issued. Ticks are then issued
one a cycle while the merge has credit.

The merge buffer holds 16 beats, counting its output register. The distributor
starts with 16 credits, spends one for each tick, and gets one back five cycles
after each output transfer. A tick needs a credit, so a beat never reaches a
full buffer, and with ``out_ready`` held high the credits never run out.

Pipeline latencies:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``in_valid`` and ``in_ready`` at edge a
     - distributor broadcast register
     - a + 1
   * - broadcast register at edge b
     - spine register of column c
     - b + 1 + c
   * - spine register of column c
     - slice input register
     - + 1
   * - tick in slice input register at edge i
     - slice ``merge_`` output register
     - i + 1
   * - slice output register of column c at edge o
     - merge stage of column c, then to column 3
     - o + 1, then + (3 - c)
   * - merge stage 3 at edge m
     - output register, transfer with ``out_ready`` high
     - m + 2, transfer at m + 3

Column c holds slices c (south row) and 7 - c (north row). With a continuous
input and ``out_ready`` held high, output beat j of tile row t transfers at
edge ``a_last + 1 + 2,944 + 64 + j + 10``, where a_last is the acceptance edge
of the row's last beat. Every output beat therefore leaves exactly

    D = 4,096 + T + P1 + M = 4,096 + 128 + 2,816 + 74 = 7,114 cycles

after the input beat at the same stream position, with M = 74 (the 64-cycle
prefill allowance and the 10 cycles of the ticks' path). The model computes D
and the testbench requires it exactly.

Back-pressure on ``out_ready`` stops the credits and so the ticks, and through
the hand-over rule, the input. A tick and its beat travel the same column
delays, so the slices' beats reach the merge in their slots whatever the
stalls (second review, case 4).

Displacement round trip
~~~~~~~~~~~~~~~~~~~~~~~

Each slice registers its raw word on ``disp_out_*`` with its tag (block,
frame). The median unit keeps the last word of every slice. When the words of
slices s-1, s and s+1 with the same tag are all present, it sends the filtered
word to slice s. The word is in slice s's input register at most seven cycles
after the edge at which the later of the three ``disp_out_valid`` rose (the
RTL takes five). The slice writes it to its displacement store at address
``{row mod 8, block, frame}``, where row is the tile row index within the
ensemble. A slice's next raw word comes at least 120 cycles later, so a word
is never overwritten before its median is taken.

T covers the slice's last beat (eight cycles in the array), the block's
hand-over, the peak scan and both divisions (under 40 cycles), the round trip
and the store write, about 70 cycles for the worst slice; T = 128 leaves the
rest as margin.

Clocks, resets and gating
-------------------------

Clocks
~~~~~~

``clk`` (1.0 GHz) drives every slice and all of the top except the register
port's own side of ``mcf_regs``, which runs on ``reg_clk`` (100 MHz,
asynchronous to ``clk``). The register handshake crosses with two-flop
synchronizers on the request and on the acknowledge. Address, write data and
read data are held stable while the request is up, and are taken only behind
the synchronized handshake.

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously by its pin
(``rst_n``, ``reg_rst_n``, active low) and released through a two-flop
synchronizer. Every other flop resets synchronously, from registered copies of
the synchronizer output, so every other flop can be a scan flop.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` alone
     - ``in_ready`` and ``out_valid`` fall at once (they are gated by the
       synchronizer output). The distributor, merge, median, the slices and
       the configuration and status registers return to their reset values.
       Beats in flight are lost, and the next accepted beat is beat 0 of tile
       row 0 of an ensemble, using side A. The SRAM contents are kept, so the
       displacement field of earlier rows can still be read. A register access
       under way waits, and is carried out after the reset ends (below).
   * - ``reg_rst_n`` alone
     - ``reg_ack`` falls and the register side returns to idle, as does the
       core side of the handshake. An access under way is abandoned: a write
       whose request had reached the core may or may not have taken effect.
       The core domain and the stream are untouched.

``rst_n`` must be low over at least one rising edge of ``clk``, and
``reg_rst_n`` over at least two rising edges of ``reg_clk``, with both clocks
running. Such a pulse is a full reset, and a shorter one is not allowed.

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` rises, ``in_ready`` stays low until the wake-up below has run, and
the first beat accepted is the first ``in_valid`` beat after that.

The core side of the register handshake is reset only by the register reset,
and it keeps every access until the register side has seen its acknowledge.

- An access that reaches the core side while the core is in reset waits, and is
  carried out once the core reset has ended.
- A write under way when ``rst_n`` is asserted is applied again after the
  reset, so it always takes effect, exactly once as seen by software.
- A read under way when ``rst_n`` is asserted returns the value that the core
  side read: the value from before the reset if it had already been read, and
  otherwise the value after the reset. A slice read lost to the reset is issued
  again.

``reg_ack`` therefore rises exactly once for every request, whatever the phase
of the core reset within the access (DR7, second review case 2).

Clock gating
~~~~~~~~~~~~

Every slice has two gates at its clock root, both kit ICG cells behind
``mcf_clock_gate``:

- The always-on gate drives the enable logic and nothing else. Its enable is a
  kept register set by the reset, ORed with the slice's reset input, so the
  branch gets edges while the reset is applied even if the register powered up
  at 0 (second review case 3).
- The main gate drives every other flop of the slice and the SRAM clocks. Its
  enable register, on the always-on branch, is set while ``dist_active`` is
  high, while a register request is pending for the slice, while the reset is
  applied and for 16 cycles after it.

``dist_active`` comes from the distributor with the broadcast. It is high while
a tile row is partly received, while any received row has output left, after
the last tick until it falls at the 32nd rising edge of ``clk`` after the one
that issues that tick, and from the first ``in_valid`` of a wake-up. So
``in_ready`` is low from the 33rd edge after the last tick, the 23rd after the
last output beat's transfer when ``out_ready`` is high. A
tile row paused after its first frames therefore keeps the slices clocked until
its displacements and output are done (second review case 1).

Wake-up: when ``dist_active`` is low and ``in_valid`` rises, the distributor
raises ``dist_active`` and keeps ``in_ready`` low at the edge that first
samples ``in_valid`` high and at the eight after it, so every slice's main
gate is open before the first beat arrives. The first beat is transferred at
the ninth rising edge of ``clk`` after the one that first samples ``in_valid``
high. The wake-up costs nine cycles once per idle period and never during a
stream.

Gate test pins take ``scan_en``. The flow's SDC leaves ``scan_en`` free, and the
sign-off modes set it by case analysis (0 in ``func``, 1 in ``shift``).

Scan
~~~~

``mcf_slice`` has four chains (``scan_in[3:0]``, ``scan_out[3:0]``), stitched by
location after the first global placement. The top has 34 chains: bits 4s to
4s+3 pass through slice s, bit 32 holds the top's ``clk`` flops and bit 33 its
``reg_clk`` flops. No chain mixes clocks, and no chain ends on a synchronizer's
first stage. The scan ports are declared in the RTL, with ``scan_out`` tied low
until stitching. In ``shift`` mode every clock runs at 10 ns.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the top's reset pipeline, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``cfg_slice_id``
     - in
     - 3
     - slice index, tied at the top
   * - ``dist_valid``, ``dist_data``
     - in
     - 1, 128
     - broadcast beat
   * - ``dist_frame``, ``dist_pos``, ``dist_row``
     - in
     - 4, 8, 3
     - frame, beat index n within the frame, tile row index mod 8
   * - ``dist_first``, ``dist_last``, ``dist_mode``
     - in
     - 1, 1, 2
     - row 0 of an ensemble, last beat of the row, mode bits of the row
   * - ``dist_tick``, ``dist_active``
     - in
     - 1, 1
     - pass-2 tick, work in flight
   * - ``merge_valid``, ``merge_data``, ``merge_first``
     - out
     - 1, 128, 1
     - output beat, registered
   * - ``disp_out_valid``, ``disp_out_word``, ``disp_out_tag``
     - out
     - 1, 32, 5
     - raw displacement word, tag {block, frame}
   * - ``disp_in_valid``, ``disp_in_word``, ``disp_in_tag``
     - in
     - 1, 32, 5
     - filtered displacement word
   * - ``cfg_req``, ``cfg_addr``
     - in
     - 1, 8
     - read of the displacement store, address {row mod 8, block, frame}
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - four-phase acknowledge and read data

Every slice input is registered in the slice and every output comes from a
register, so the partition's port budgets follow the spine distances (see
Timing budgets).

Timing budgets
--------------

The sample ports have 450 ps of input delay and 400 ps of output delay, which
leaves about 500 ps from pin to register. ``in_*`` and ``out_*`` are therefore
registered at the die edge, and ``in_ready`` comes from a skid buffer there.
``in_ready`` and ``out_valid`` pass one AND gate with the reset synchronizer's
output after their registers (DR8), bounded by a written maximum delay.

The register port has 4 ns each way on ``reg_clk``.

The broadcast bus and the merge chain are registered once per slice column,
about 150 um, and every slice port is registered inside the slice. A slice
input therefore sees a path from a spine register at most one column away
(about 150 um of M5 and M6 wire, about 150 ps with repeaters), which leaves the
slice's own input register about 700 ps. The partition SDC gives every slice
input and output 300 ps, well inside this.

The tile-store read path at SS is 1,000 ps, less 30 ps of uncertainty and
240 ps of derated access, less the setup of the data register and 5% OCV on the
rest, which leaves about 600 ps for the side select and its wire. Each pair's
two macros are placed together with the select and the data register at their
pins.

Size and lanes
--------------

The plan estimated 26,000 cells for a slice and 12,000 for the top. The first
synthesis at 12 lanes gave 52,211 slice cells (11,588 registers, 7,595 um2)
and 54,896 placed cells without taps and fill. The resampler alone is about
36,000 cells, most of it the realign windows (a six-word window on each of the
eight banks), the five interpolators and the wall filter's wide adders. We
therefore set LANES to 11, the fewest lanes that keep one sample every two
cycles and so the count nearest 26,000: 51,886 synthesized and 54,624 placed
cells. The planned slice size is corrected to 52,000 cells, which the sign-off
size bar (1.5 times the locked 52,000) holds, and the outlines below follow
from it. Runs and counts are in the run records.

Floorplan
---------

Slice
~~~~~

The core is sized for 53% starting utilization with the macros counted:
16 x 361.152 um2 + 351.12 um2 = 6,130 um2 of macros plus 7,595 um2 of
synthesized cells, over 0.53, is 25,900 um2. We keep the slice about square,
so that two rows of four make a top of about 2:1, and round the outline up in
steps of 4.32 um (two row heights) so that small netlist changes leave it
alone. A column of six 128x64 macros is 129.6 um tall, which is below the
resulting height.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 168.48 x 164.16 um
   * - core
     - 164.16 x 159.84 um, 2.16 um inside the die
   * - starting utilization
     - 52.3% (macros counted)
   * - bank pairs 0 to 2
     - west column at x = 2.16, mirrored (MY), pins facing east, banks stacked
       2.16 um apart from y = 2.16 up
   * - bank pairs 3 to 5
     - east column at x = 149.58, R0, pins facing west
   * - bank pairs 6 and 7
     - south edge, macro A mirrored (MY) and macro B R0, facing each other across
       a 13.5 um gap for the side select
   * - displacement store
     - (80.03, 118.80), R0, near the peak finder and the ``disp_`` pins
   * - halos
     - 5 um soft blockage on every macro pin edge for hold buffers, rows kept
       1.08 um off every macro
   * - pins
     - all on the north edge on M5 at a 0.24 um pitch, inputs and
       ``scan_out`` west of the clock pin, the other outputs east of it;
       ``clk`` at x = 84.25 um on every slice
   * - routing layers
     - M1 to M6 for signals, supply pins on M6

Macros are never rotated, only mirrored, because all their pins are on one
21.6 um edge. The two columns of six macros are flush with the south edge, and
the ingest and correlation array are placed near the north (pin) edge, with
the resampler and the wall filter in the centre between the columns.

Top
~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 691.2 x 356.4 um (1.94:1)
   * - south row
     - slices 0 to 3, R0, at x = 2.16, 174.96, 347.76 and 520.56 um, y = 2.16 um,
       pins facing north
   * - north row
     - slices 7 to 4, mirrored (MX), at the same x, y = 190.08 um, pins facing
       south
   * - spine
     - y = 166.32 to 190.08 um (23.76 um), all top logic; distributor at the
       west end, merge at the east end, median and registers near the middle
   * - channels
     - 4.32 um between slices in a row (limit 12 um), hard placement blockage,
       no logic
   * - pins
     - ``in_*`` on the west edge and ``out_*`` on the east edge, on M4 within the
       spine; register port, clocks, resets and scan on the south edge on M7
   * - routing layers
     - M1 to M7 for signals, M8 and M9 for power only

Strip neighbours are always adjacent: slice s sits beside s-1 and s+1 in its
row, and slices 3 and 4 face each other across the spine at the east end, as
do slices 0 and 7 at the west end. A column is 172.8 um wide, so the broadcast
and merge pipelines have one register stage every 172.8 um.

Power grid
~~~~~~~~~~

Slices carry the M1/M2 standard-cell rails, M5 straps (0.12 um at a 2.7 um
pitch) and M6 straps (0.288 um at a 5.4 um pitch) over cells and macros. The
top's own rows have the same rails and straps (M5 at a 5.4 um pitch), and the
top adds M7 straps
(0.544 um at a 10.8 um pitch, ground first at 2.0 um from the core edge and
power 0.672 um east of it) and an M8/M9 mesh (1.6 um at an
8 um pitch). Each slice origin lies 16 strap pitches after the last, so the M7
straps cross every slice at the same places in its own coordinates. The
slice's supply pins are the boxes of its M6 straps under the M7 straps of the
same net, 480 on VDD and 450 on VSS, and the top checks after its grid that
every box lies under a strap. Each rail has bumps on a 40 um grid, the VDD and
VSS arrays offset by 20 um both ways, with 16 um pads. The grid is fed at
points on the M9 straps under each pad (918 on VDD and 816 on VSS).

The drop limit of 3% per rail is shared out as 2.5% for the top grid and 0.5%
inside a slice. The plan assumed 2 mW for each active 128x64 macro. The
macros' own typical view gives about 2.8 mW each at 1 GHz, and the drop is
judged at that figure, which is an estimate, since the SRAM views are typical
only.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - slice power on the workload
     - 78.4 mW, of it 48 mW in the 17 SRAMs (typical view, an estimate)
   * - top's own power
     - 16 mW
   * - block power
     - 0.64 W over 0.246 mm2, 2.6 W/mm2
   * - bump pitch
     - 40 um per rail, so one bump of each rail for every 1,600 um2 (about 4 mW)
   * - static drop inside a slice
     - 0.33% (share 0.5%)
   * - static drop of the top grid
     - 0.56% (share 2.5%)
   * - both added
     - 0.89% (limit 3%)

The drop analysis takes a hardened block's current at the middle of each of
its pin shapes. With the slice's whole M6 straps as pins, each slice's 112 mA
came out of the middle of 30 straps, and 12 of the top's 20 mV of drop lay on
the last 5 um of M6 to that point. Pins under the straps spread the current
over 930 boxes, as the cells draw it. The slice's worst drop lay on the rails
of the SRAM clock buffers at the row ends beside the macros, which only one M5
strap fed; those buffers stand 3.5 um into the row. At a 5.4 um strap pitch the
slice still read 0.59%, at the SRAMs' two-cut M5 to M6 vias and at the
buffers in the channel between the pair 7 macros, so the M5 straps stand at
2.7 um and each SRAM clock pin has a ``BUFx8``. Figures are from the whole
sign-off runs of commit 9307b5a (the slice's layout is the same as at
a52c37b, where the split of the drop in the run records was made).

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge and reaches the spine centre, then the eight
slice clock pins and the top's own root gate. Inside a slice the tree starts
below the two root gates. The SRAM clock pins are taken off the tree while it
is built and joined to the register tree afterwards, so they are clocked with
the flops and not on a macro tree of their own. Tree wires are estimated and
routed on M5 and above. The routed slice has 15 ps of skew at 232 ps of
insertion (SS), and the flat skew of ``clk`` over every sink of the block is
held to 100 ps by the project's own check.

Hold is repaired to 22 ps inside the slice, and sign-off reads 14.7 ps at FF
on the routed slice. The slice's own run times its clock pin from an ideal
driver, while in the block the pin hangs on a leaf of the top's tree, and the
ports' hold budgets assume the top's registers are clocked at the slice's mean
arrival. The first layouts kept 10 ps, read 7.4 ps alone and -7.2 ps when both
levels were timed flat (those paths were not kept), so the margin was raised
to cover that gap with about 5 ps to spare. With 22 ps the flat session
at FF read +14.5 ps inside the slices (as the slice alone), +32 ps from a
slice into the top, +47 ps from the top into a slice and +5.6 ps on the top's
input ports (layouts of bada049). The input ports read lowest because their
budgets count from the register nearest the mean clock arrival, and in the
flat netlist that mean lies among the slices' registers, which are most of the
sinks and are clocked earlier than the top's own: at FF the reference was a
slice flop at 248 ps and the capture register 308 ps, about 20 ps more than
in the top's own run. On the layouts of a52c37b the flat session read -6.4 ps
there while every register-to-register class passed. The top therefore
repairs hold at its core-clock inputs (``in_valid``, ``in_data``,
``in_first``, ``out_ready`` and the core scan inputs) against budgets 25 ps
shorter than sign-off's (the flow's ``PORT_HOLD_MARGIN``, which the SDC reads
as ``port_hold_margin``), and keeps 10 ps at its other endpoints. On the
layouts of 9307b5a the flat session reads +12.7 ps at FF in both modes, and
the top's own run +12.7 ps.

RTL freeze
----------

The RTL is frozen at commit eb0b804, after the first whole sign-off runs
asked for no further change of it. A later RTL change needs a reason from a
report, a review or a failing test.

Register-port ECO
-----------------

Release 1.1 changes three outcomes at the register port, as listed under
Known weaknesses in the design review. A ``DISP_DATA`` read that a core reset
cuts is issued again to the slice and row that ``DISP_SELECT`` named when the
read arrived, ``STATUS`` gains ``DRAINED``, and the bench checks a write that
meets a core reset at both phases of the deciding ``clk`` edge. The interface
gives the new outcomes. Only the top's register port and distributor change,
and the slices keep their release 1.0 layout, LEF and views.

The change is made as an ECO on the routed 1.0 top, so ``rtl/`` and ``tb/``
stay as frozen and ``make`` still builds release 1.0. The patches in
``eco/mcf_eco1/`` are applied to a copy, which is synthesized with the 1.0
script and constraints. The cone script then compares the two netlists
register input by register input. Two inputs are taken as equal when their
cones read the same registers and ports and give the same value on 5,120
random patterns (a fifth of them with each source biased towards 1 or 0, so
that wide decodes still toggle). Synthesis restructures some logic that the
patch does not touch, so a structural comparison would have marked 1,466
inputs as changed where 14 are. The routed-netlist equivalence proof then
covers whatever the patterns could have missed.

The new cones are built in a copy of the routed database. A node of a new
cone that equals a net of the 1.0 netlist, driven by the same gate in the
layout, is taken from there instead of being built again. Each new cell
replaces the run of fill cells nearest the mean of the pins that it connects,
so no other cell moves. A new flop is made as the scan twin, takes the clock
leaf of its nearest peer register and is linked into that peer's chain right
behind it. Every net whose pins changed loses its wires and is routed again
incrementally, and the gaps are filled.

The ECO's own limits are goals on sign-off's frozen figures, set from the
synthesized patch before the first ECO sign-off run:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - ``cells_added``
     - 46 at most
     - 30 gates and 7 flops in the new cones, plus a quarter for hold or
       slew buffers on the new paths
   * - ``cells_removed``
     - 10 at most
     - the gates of the 1.0 netlist that only the changed inputs read
   * - ``cells_moved``
     - 0
     - every cell of the start is held
   * - ``nets_rerouted``
     - 200 at most
     - a net is routed again only where it reaches a pin of an added or
       removed cell, 172 pins on the added cells and about 3 on each removed
       gate

1.1 GHz grade
-------------

Release 1.2 adds a speed grade for high-frame-rate systems, with ``clk`` at
909 ps and the 1.1 function (the register-port ECO). It drops into the place
of the 1.0 block on the chip: each level keeps the 1.0 outline, ports, pin
shapes and pin order, so the top's slice sites, channels, bump plan and the
slice LEF stand unchanged. The slice comes from the 1.0 slice RTL and the top
from the patched copy that the ECO synthesizes, with no RTL change of its
own. The bench, the model, D = 7,114 cycles and the input rate of 4 samples a
cycle are those of 1.0, now at 909 ps.

Everything but the core period stays: uncertainty, OCV, ``reg_clk`` at
10 ns, scan shift at 100 MHz, the sample-port budgets in picoseconds (450 ps
in, 400 ps out, 4 ns on the register port), the slice's 300 ps port budgets,
the drop shares, the layers and the cell ceilings. The sample ports keep their
budgets because the delay outside the block does not shrink with the period,
so they leave about 410 ps from pin to register where 1.0 left 500 ps. The
tile-store read path has 909 ps and about 510 ps for the side select and its
wire.

The grade builds both levels again in ``build/flow-1100`` from its own
``config.mk`` and SDC, and the released builds stay as they are. Synthesis
targets 909 ps, and the flow's repairs may use SLVT within the 32% limit. The
slice plan is drawn from the 1.0 netlist's cell area (7,578 um2), which gives
the 1.0 die of 168.48 x 164.16 um whatever the grade's netlist adds, so the
slice's starting utilization is reported beside the 1.0 figure of 52.2% and
not set again.

At 909 ps the nearest edges of ``clk`` and ``reg_clk`` are 1 ps apart. Every
path between the two clocks is bounded by its own exception, and the four
handshake bounds of one core period become 909 ps. In the flow, where
``scan_en`` is left free so that the shift paths get hold repair, its paths
into the register clock's flops get one core period as well.

Compact derivative
------------------

Release 1.3 is a cheaper die for the same product: the 1.0 function of the
slice and the 1.1 function of the top, at 1.0 GHz, with the 1.0 interfaces,
in a smaller outline and with spare cells for fixes made in metal alone. The
slice comes from the 1.0 slice RTL and the top from the patched copy of the
register-port ECO, with no RTL change. The bench, the model, D = 7,114
cycles, the constraints and every 1.0 limit stay, and the outline goals are
22,300 um2 for the slice and 202,000 um2 for the top. The derivative builds
in ``build/flow-compact`` from its own ``config.mk`` files, beside the
released builds.

Slice floorplan
~~~~~~~~~~~~~~~

The core is sized for 62% starting utilization with the macros counted:
6,130 um2 of macros and 7,578 um2 of synthesized cells over 0.62 is
22,109 um2. The die width and one channel must span a whole number of the
top's 10.8 um M7 strap pitches, so that the straps cross every slice at the
same places, and of the two widths beside the square's side (148.7 um) we
take the nearer, 146.88 um (14 pitches with the channel). Of the die heights
on the 4.32 um step, 151.2 um brings the core nearest the target.

.. list-table::
   :header-rows: 1

   * - item
     - compact
     - 1.0
   * - die
     - 146.88 x 151.2 um (22,208 um2)
     - 168.48 x 164.16 um (27,658 um2)
   * - core
     - 146.88 x 148.5 um, on the die's west and east edges, 2.16 um above
       the south edge and 0.54 um below the north edge
     - 164.16 x 159.84 um, 2.16 um inside the die
   * - starting utilization
     - 62.8% (macros counted)
     - 52.2%
   * - macros
     - as in 1.0, with the columns on the die's west and east edges, the
       south pairs 2.16 um above the south edge and the store hanging from
       the north edge at the centre
     -
   * - pins
     - north edge, M5, 0.24 um pitch, same order as 1.0, centred on the die
     - the same on the wider die

The south margin keeps the macros on the 2.16 um grid of the M4 and M5
tracks. The north margin keeps the standard-cell rails and their vias off the
pin edge: with the core on the die, the abstract's obstruction reached
0.023 um past the pins, and the top's router found no access to any slice
pin. The halos keep their 5 um on every macro pin edge. At 62% the placer
filled the soft halos of 1.0 to 14% with logic (the 1.0 slice held 7% at
most), so the derivative's halos block placement: the floorplan makes them
hard, global placement keeps out of them, and after it each halo is cut into
pieces of rows that leave out the fixed end caps and taps, which the detailed
placer would otherwise reject. The clock tree step makes the pieces soft, so
the tree and hold repair may buffer there.

The slice grid keeps the 1.0 straps, whose places follow the core's west
edge, so the macros now stand at other places under them. At both banks of
pair 7 an M5 strap crosses the ends of the bank's M4 supply stripes, which
begin 0.048 um inside the pin edge, and the vias there would stand 36 to
38 nm from the wires that end on the pin squares, under the 40 nm M4
end-to-end rule. The compact grid therefore drops every M4 via within 0.1 um
of an SRAM pin edge: 28 at each bank of pair 7, which keeps 336 vias from
the other straps.

Top floorplan
~~~~~~~~~~~~~

The top keeps the 1.0 arrangement with the compact slices: two rows of four
in strip order, 4.32 um channels, the 23.76 um spine and the 2.16 um margin.
The die is 604.8 x 330.48 um (199,874 um2, 1.83:1). Slice origins lie
151.2 um apart, 14 M7 strap pitches, so the slice's supply pins and the top's
strap offsets are those of 1.0. The chip sees the 1.0 ports on the same edges
in the same order, ``in_*`` on the west edge and ``out_*`` on the east edge
within the spine, the register port, clocks, resets and scan on the south
edge, at the same pitches about the die's centre lines.

The bump plan is drawn again from the 1.0 rule over the new core: each rail
has a bump every 40 um both ways, the two arrays offset by 20 um, with 16 um
pads, 232 bumps in all, fed at 720 points on VDD and 644 on VSS. The power
grid, its straps over the macros, M5 and M6 in the slice and M7 to M9 at the
top, keeps the 1.0 widths and pitches.

Spare cells
~~~~~~~~~~~

A later fix as large as the register-port ECO (30 gates and 7 flops) must
find its cells within 40 um of any logic cell of either level, measured as
the Manhattan distance between cell origins. A spare kit holds exactly that
fix: the ECO's gate kinds (eight ``AO32x1``, six ``INVx1``, two ``AND4x1`` and
one each of ``AND2x2``, ``AND3x1``, ``OR3x1``, ``OA22x2``, ``OA331x1``,
``OA332x1`` and ``OAI21x1``), the buffers and inverters of hold, port and
rebuffer repair (three ``BUFx2``, one ``BUFx4``, one ``BUFx6f``, two
``INVx2``), seven ``SDFHx1`` scan flops, and five ``TIELOx1`` and one
``TIEHIx1`` (43 cells, 5.6 um2, all LVT). One whole kit stands at each point
of a grid, because a point at a corner or a macro edge reaches one cluster
only, and split kits would need a denser grid.

The kits go in after global placement and after the scan chains are
stitched, so no chain takes a spare flop. Every input is tied low, the
outputs are left open, and the gates and ties are dont_touch, but not the
flops, which the tree builder would refuse. Each kit is laid out over a clear
window of rows (8 x 4.32 um) at its grid point, so that legalization moves it
by a few microns only. The grid with the fewest points that brings every row
within 36 um of a window is taken, leaving 4 um for legalization. The routed
layouts are held to the 40 um rule by the spare-cell check.

Hold margins
~~~~~~~~~~~~

With the 1.0 margins (22 ps in the slice, 10 ps at the top and 25 ps on the
top's core-clock inputs) the first routed derivative read +11.0 ps alone and
+10.0 ps at FF when both levels were timed flat, worst on the realign window's
shift register inside the slices (layouts of bf247dd). The denser slice lost
11 ps from the flow's figure to sign-off, where 1.0 lost 7 ps. The slice
therefore repairs hold to 25 ps, and the top keeps its margins, since its own
paths read +15 ps flat.

Framing-error clear ECO
-----------------------

Release 1.4 adds the framing-error clear and the function revision in ``ID``
(interface, Registers) to the compact die of release 1.3, whose base layers
are frozen. The change is made in metal and vias alone, from the top's spare
cells, on the routed 1.3 top. The slices, their abstract and views, the pins,
the bump plan and the power grid are those of 1.3, and D = 7,114 cycles
stays. As for release 1.1, ``rtl/`` and ``tb/`` stay as released: the
patches in ``eco/mcf_eco2/`` apply over those of ``eco/mcf_eco1/``, and the
patched copy is synthesized with the compact top's script and constraints.

Gate change
~~~~~~~~~~~

The patch changes the next state of ``frame_error``, of the sixteen
``frame_errors`` bits and of ``core_rdata[1]``. No tool derives a gate patch
from spare kinds, so the patch is written by hand in ``eco/mcf_eco2/gates.txt``
from the kit's gates, on the routed netlist's own nets:

- the clear, ``write_strobe && hold_addr == 2 && hold_lower[1]``, from the
  register outputs (access state, ``hold_write``, ``rewrite``, the register
  block's reset copy and the held address and data), in seven gates;
- each of the seventeen counter and flag inputs keeps its old cone and is
  ANDed with the inverted clear in an ``AO32x1``. Bit 0 and the flag also
  take the error of the same cycle (``bc_valid``, ``bc_error`` and the
  distributor's reset copy), which one ``AND4x1`` gives;
- bit 1 of the read data is ORed with the decode of an ``ID`` read (access
  state ``WAIT``, a read, address 0) in four gates.

That is 31 gates: 20 ``AO32x1``, 5 ``AND4x1``, 2 ``AND3x1``, 3 ``INVx1`` and
one ``INVx2``, and no flop, so the clock tree keeps its sinks. The cone
script of release 1.1 confirms the changed inputs: it flags these eighteen
and three more (``awake``, ``ready_q`` and ``slice_state[1]``) whose cones
read more registers after synthesis but agree on all of its patterns. The
routed netlist's equivalence proofs cover those three. The spare script
maps each gate onto the nearest free spare of its kind, measured from the
mean place of the cells that it reads and drives. It stops unless the patch
rewires exactly the inputs that the cone script flags, less those kept.

The counter bits, the flag and the reset copies stand next to kit
``r0c5``, the register block between ``r0c5`` and ``r0c6``. Kit ``r0c5``
holds eight ``AO32x1``, so nine of the seventeen masking gates come from
``r0c4`` and ``r0c6``, 32 to 52 um from their flops. Those paths keep
80 ps of setup slack at SS, so no buffer from a kit was needed.

Metal-only route
~~~~~~~~~~~~~~~~

The ECO stage rewires the spares in a copy of the routed 1.3 database. Each
chosen spare leaves its tie on the inputs that the patch uses, its output
gets a net, and the eighteen register inputs move to the new nets. The nets
whose pins changed lose their wires and are routed again incrementally, first
and with their guides held to M2 to M5 (``set_net_routing``), because every
such net ran no higher than M5 before. The register block's reset copy and
``hold_lower[1]`` already have inverters whose nets run on M6 and M7, so the
patch takes their true values from two spare inverters instead. The
detailed router keeps the flow's top layer, since below it it would route
anew every net that has wire above. The fill and every cell stay.

The frozen figures are goals of the sign-off configuration:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 0
     - spares are rewired, no cell is placed or removed
   * - ``nets_rerouted``
     - 87 at most
     - 77 nets whose pins change (31 gate outputs, 18 old register inputs,
       20 nets that gain loads and 8 spare ties that lose them), and 10
       neighbours that the detailed router moves out of the way in the ECO
       stage's route, which repeats exactly with the thread count pinned
   * - frozen ``layers``
     - M6 to M9, V5 to V9, Pad
     - the rewired nets are held to M2 to M5, and pin access uses M1

Low-power derivative
--------------------

Release 1.5 is the next die of the family: the function of release 1.4
(the framing-error clear, ``ID`` = 0x4D434603, D = 7,114 cycles, four samples
per cycle), in the outline, pins, bump plan and supply points of the compact
die, with a lower workload power. Both levels are built anew from a patched
copy of the RTL. ``rtl/`` and ``tb/`` stay as released: the patches in
``eco/mcf_lp/`` apply over those of both ECOs. The reason for an RTL change
after the freeze is the 1.4 die's power report. On the bench's sustained
workload it draws 645.7 mW, of which each slice draws 78.7 mW and 48.2 mW of
that in its seventeen SRAMs. The SRAM's view charges 1.345 pJ on each clock
transition whether ``ce_in`` is high or not, so every SRAM behind an open
main gate costs 2.69 mW at 1 GHz, while the slot table lets the tile store
make at most 22 accesses in eight cycles over its sixteen banks.

On the 1.4 power run's activity each bank is accessed in 10.9% of the cycles
of the workload's steady window and the displacement store in 1.5%. SRAMs
clocked only on their accesses are therefore expected to draw 7.2 mW in a
slice instead of 48.2 mW, which brings the slice to about 37.7 mW against its
goal of 48.0 mW and the die to about 318 mW against 400 mW. No other measure
is needed for the goals. The registers, 16.2 mW a slice and most of them in
the realign window and the correlator, would be the next.

Release 1.6 is the same die with one change at the top: each beat carries the
mode bits from its transfer (Modes), in a second patch of the distributor
(``eco/mcf_lp/rtl_mode.patch``). The slice and its layout are those of
release 1.5, and the top is laid out again in the same outline and pins.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each of the sixteen banks and the displacement store has a clock gate of its
own (``mcf_macro_clock_gate``, a kit ``ICGx4`` cell) in front of its clock
pin, behind the slice's main gate. The enable is the registered request that
stands at the SRAM's pins: ``ce_a[b]`` or ``ce_b[b]`` for the banks of pair b
and ``store_ce`` for the displacement store. A request presented in cycle k
is registered at the end of cycle k and stands at the SRAM in cycle k+1. The
gate latches the enable while the clock is low in cycle k+1 and passes the
edge that ends it, which is exactly the edge at which the ungated SRAM took
the request. The enable is therefore a register output a whole cycle ahead
of the edge that it passes, and the slot table's timing is unchanged: read
data is in the pair's data register in cycle k+3.

A gated SRAM gets no edge in a cycle without a request, so its read data
holds, where the SRAM model leaves it unknown after an idle edge. The
design relies on neither behaviour:

- The pair's data register takes a word only in the cycle after a read
  stood at the pair (``read_done[b]``, the registered ``ce_a[b] | ce_b[b]``
  of a read, cleared by the core reset), so it holds the last word read
  instead of following the SRAM outputs.
- The displacement store's read data is taken only with ``rs_disp_ack`` by
  the resampler and with ``request_data`` by the register read, two cycles
  after the grant, as before.

The gates' test pins take ``scan_en``, as the slice's root gates do. In
``shift`` mode every SRAM is therefore clocked on every edge, as in 1.4.

Under the core reset the main gate is open. A request that stands at an SRAM
when the reset's first edge arrives is carried out at that edge, as in 1.4,
and the reset clears the request registers there. A read cut off so is
carried out at the SRAM, but its word is not taken into the pair's data
register, which nothing reads after the reset. An SRAM then gets no further
edge until a request reaches it again, from the stream or, for the
displacement store, from a register read that waited for the reset to end.
The SRAM contents are kept.

The SRAM gates sit behind the main gate. While it is closed every SRAM clock
pin is held low, and ``ce_in``, ``we_in``, the address and the write data
keep their values. A request that stands when the gate closes is carried
out at the first edge after it opens, as in 1.4.

The gates are placed at the SRAM clock pins. As in the compact slice the
SRAM clock pins stay off the tree while it is built. Here each gate's clock
pin leaves it, and afterwards joins the net that feeds the leaf whose
register stands nearest the SRAM, so each SRAM is clocked one gate delay
after that leaf's input, where the 1.3 slice had a buffer of its own.
