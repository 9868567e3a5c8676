Integration notes
=================

These notes are for the chip team that places ``mcf`` in the imaging
processor. ``mcf`` is a hard block of 691.2 x 356.4 um. It holds eight
``mcf_slice`` instances in two rows of four, and the top's own logic sits in a
spine between the rows. The ports and registers are described in the
Faujasite-MCF interface, and the behaviour, the floorplan and the derivation of
every budget in the Faujasite-MCF specification.

Every figure below is read from the layouts of commit 9307b5a, from their
final DEFs, the hand-off written from them (``make handoff`` of a clean
checkout) and the routed reports and whole sign-off runs of both levels.

Release 1.1 changes the top's register port by a functional ECO on that
routed top (Faujasite-MCF specification, Register-port ECO): ``STATUS``
gains ``DRAINED`` in bit 2 and resets to 0x00000005, and a ``DISP_DATA`` read
cut by a core reset keeps its select. The ECO adds 37 cells and removes 10
in the spine. The outline, the pins and their order, every other cell's place
and the clock tree are those of 1.0, as sign-off's frozen check confirms, and
the slices are not touched. ``make handoff`` hands off the top from the ECO's
database and the slice from its 1.0 layout, so the pin tables, the supply and
the floorplan figures below hold for both releases.

Outline and pins
----------------

The origin is the lower-left corner. Signals use M1 to M7, and M8 and M9 carry
only the supply mesh. The abstract blocks M1 to M9 over the whole outline, so
no chip wire crosses the block. The sample pins are on M4 at a 0.144 um pitch
within the spine's height, each 0.084 x 0.024 um. The other signal pins are on
M7 on the south edge at a 0.512 um pitch, each 0.032 x 0.070 um. Places are
pin centres from the final DEF, and bus bits rise towards the north on the side
edges and towards the east on the south edge.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - side
     - layer
     - count
     - place (um)
   * - ``in_valid``
     - in
     - west
     - M4
     - 1
     - y 168.828
   * - ``in_ready``
     - out
     - west
     - M4
     - 1
     - y 168.972
   * - ``in_first``
     - in
     - west
     - M4
     - 1
     - y 169.116
   * - ``in_data[127:0]``
     - in
     - west
     - M4
     - 128
     - y 169.260 to 187.548
   * - ``out_valid``
     - out
     - east
     - M4
     - 1
     - y 168.828
   * - ``out_ready``
     - in
     - east
     - M4
     - 1
     - y 168.972
   * - ``out_first``
     - out
     - east
     - M4
     - 1
     - y 169.116
   * - ``out_data[127:0]``
     - out
     - east
     - M4
     - 128
     - y 169.260 to 187.548
   * - ``reg_rst_n``, ``reg_clk``
     - in
     - south
     - M7
     - 1, 1
     - x 306.192, 306.704
   * - ``reg_req``, ``reg_ack``, ``reg_write``
     - in, out, in
     - south
     - M7
     - 1, 1, 1
     - x 307.216, 307.728, 308.240
   * - ``reg_addr[9:2]``
     - in
     - south
     - M7
     - 8
     - x 308.752 to 312.336
   * - ``reg_wdata[31:0]``
     - in
     - south
     - M7
     - 32
     - x 312.848 to 328.720
   * - ``reg_rdata[31:0]``
     - out
     - south
     - M7
     - 32
     - x 329.232 to 345.104
   * - ``clk``
     - in
     - south
     - M7
     - 1
     - x 345.616
   * - ``scan_en``, ``rst_n``
     - in
     - south
     - M7
     - 1, 1
     - x 346.128, 346.640
   * - ``scan_in[33:0]``, ``scan_out[33:0]``
     - in, out
     - south
     - M7
     - 34, 34
     - x 347.152 to 381.456, ``scan_in[k]`` then ``scan_out[k]`` for each k
   * - ``VDD``, ``VSS``
     - inout
     - over the block
     - M9 (M8)
     - 86 M9 straps each
     - see Supplies and power

That makes 410 signal pins. The south row holds slices 0 to 3 (R0, y =
2.16 um) and the north row slices 7 to 4 (MX, y = 190.08 um), both at x =
2.16, 174.96, 347.76 and 520.56 um, with the slices' pins facing the spine.

The slice is 168.48 x 164.16 um. Its 412 signal pins are on M5 on its north
edge, 0.024 x 0.084 um at a 0.24 um pitch, and it routes on M1 to M6, leaving
M7 above it to the top. Places are in the slice's own coordinates.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - side
     - layer
     - count
     - x (um)
   * - ``dist_data[127:0]``
     - in
     - north
     - M5
     - 128
     - 33.852 to 64.332
   * - ``dist_valid``, ``dist_frame``, ``dist_pos``, ``dist_row``,
       ``dist_first``, ``dist_last``, ``dist_mode``, ``dist_tick``,
       ``dist_active``
     - in
     - north
     - M5
     - 22
     - 64.572 to 69.612
   * - ``rst_n``, ``scan_en``, ``scan_in[3:0]``
     - in
     - north
     - M5
     - 6
     - 69.852 to 71.052
   * - ``scan_out[3:0]``
     - out
     - north
     - M5
     - 4
     - 71.292 to 72.012
   * - ``cfg_slice_id``, ``disp_in_valid``, ``disp_in_tag``,
       ``disp_in_word``
     - in
     - north
     - M5
     - 41
     - 72.252 to 81.852
   * - ``cfg_req``, ``cfg_addr``
     - in
     - north
     - M5
     - 9
     - 82.092 to 84.012
   * - ``clk``
     - in
     - north
     - M5
     - 1
     - 84.252
   * - ``disp_out_valid``, ``disp_out_tag``, ``disp_out_word``
     - out
     - north
     - M5
     - 38
     - 84.492 to 93.372
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - north
     - M5
     - 33
     - 93.612 to 101.292
   * - ``merge_valid``, ``merge_first``, ``merge_data[127:0]``
     - out
     - north
     - M5
     - 130
     - 101.532 to 132.492
   * - ``VDD``
     - inout
     - inside
     - M6
     - 480 boxes
     - 2.672 + 10.8k (k = 0 to 15)
   * - ``VSS``
     - inout
     - inside
     - M6
     - 450 boxes
     - 12.8 + 10.8k (k = 0 to 14)

Clocks and resets
-----------------

``clk`` (1.0 GHz) clocks the slices and all of the top except the register
side of ``mcf_regs``, which runs on ``reg_clk`` (100 MHz). The two clocks are
asynchronous. The insertion delay from each clock pin is given below. The
hand-off sessions report it from the earliest register clock pin at the early
derate to the latest at the late derate, with no driving cell on the pin.
Sign-off's ``clocks`` check gives the mean arrival over the top's own
registers with the assumed ``BUFx4_ASAP7_75t_L`` driving the pin, the mean
that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - hand-off views (ps)
     - sign-off mean arrival (ps)
   * - ``clk``
     - SS
     - 171.2 to 439.5
     - 446.6
   * - ``clk``
     - TT
     - 135.4 to 346.3
     - 346.0
   * - ``clk``
     - FF
     - 114.0 to 292.0
     - 288.6
   * - ``reg_clk``
     - SS
     - 90.6 to 110.6
     - 135.1
   * - ``reg_clk``
     - TT
     - 74.8 to 91.5
     - 103.8
   * - ``reg_clk``
     - FF
     - 65.7 to 80.7
     - 87.3

The slices' clock pins see ``clk`` from 239.3 ps at SS (the top's routed
report, with the assumed driver), and the slice's own tree adds 170.6 to
219.8 ps (129.6 to 167.7 ps at TT, 106.4 to 138.7 ps at FF, from the slice's
hand-off views). The latest arrival in the routed report is 474.3 ps at a
register of ``u_merge``, so the top's own registers set the late end of the
block. The top's Liberty views carry the insertion as clock-tree-path arcs of
both clocks.

The chip's tree must balance to this insertion. The port budgets count from
the clock arrival at a reference register near the block's mean, which the
hand-off check reads at 434.4 ps (``clk``) and 132.8 ps (``reg_clk``) at SS and
at 278.4 ps and 85.9 ps at FF, with the assumed driver. A chip flop that
exchanges data with the block must be clocked at that arrival for the budgets
to hold.

``rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously at
its pin and released through a two-flop synchronizer in its own clock
(``u_core_reset_sync`` in ``clk``, ``u_reg_reset_sync`` in ``reg_clk``), so the
chip needs no synchronizer in front of them. The register reset also resets
the core side of the register handshake, through a second synchronizer in
``clk``. The SDC bounds each reset pin's path to its synchronizer at 1 ns and
does not time it for hold. ``rst_n`` also lowers ``in_ready`` and
``out_valid`` at once, through the synchronizer's clear and an AND gate behind
their registers, under a 1.5 ns bound from the pin (Design review, DR8).

``rst_n`` must be low over at least one rising edge of ``clk``, and
``reg_rst_n`` over at least two rising edges of ``reg_clk``, with both clocks
running. Such a pulse is a full reset, and a shorter one is not allowed. The
reset check holds ``rst_n`` for five ``clk`` cycles and ``reg_rst_n`` for two
``reg_clk`` cycles, the depth of each reset pipeline (Scan shift and reset
checks, Reset), and we recommend that the chip hold each reset at least that
long.

Port budgets
------------

A budget is the time the chip takes outside the block, counted from the
reference register's clock arrival. The maximum is checked for setup at SS and
the minimum for hold at FF.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - clock
     - outside, max (ps)
     - outside, min (ps)
   * - ``in_valid``, ``in_data``, ``in_first``
     - in
     - ``clk``
     - 450
     - 0
   * - ``in_ready``
     - out
     - ``clk``
     - 450
     - 0
   * - ``out_ready``
     - in
     - ``clk``
     - 400
     - 0
   * - ``out_valid``, ``out_data``, ``out_first``
     - out
     - ``clk``
     - 400
     - 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - 4,000
     - 0
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``reg_clk``
     - 4,000
     - 0
   * - ``scan_en``, ``scan_in[32:0]``, ``scan_out[32:0]``
     - in, in, out
     - ``clk``
     - 100
     - 0
   * - ``scan_in[33]``, ``scan_out[33]``
     - in, out
     - ``reg_clk``
     - 100
     - 0

Every input, clocks and resets included, is driven by a
``BUFx4_ASAP7_75t_L``, and every output drives 10 fF, about 50 um of wire.
The sign-off configuration checks the same budgets, driver and load. The
reset pins are bounded in the SDC rather than budgeted (see Clocks and
resets). ``reg_wdata`` bits 7:6 and 31:16 are read by nothing, since no
register defines them.

The block's own flow repairs hold at the ``clk`` inputs (the sample inputs,
``out_ready`` and the core scan inputs) against minimum budgets 25 ps shorter
than those above, since in a flat run of the block the mean arrival lies
about 20 ps earlier, among the slices' registers (Faujasite-MCF
specification, Clock tree). A chip that times the block flat can therefore
expect the budgets above to hold at these inputs.

The hand-off views are written without driving cells, because a model would
count the clock's driver into every arc, so the chip times its own drivers.
The register handshake crosses between the clocks inside the block under
bounds of one core period (``set_max_delay -ignore_clock_latency 1000``, no
hold). A flat chip run should keep these exceptions from the block's SDC
rather than declare the clocks asynchronous, which would drop the bounds.

Supplies and power
------------------

The block has one supply pair, ``VDD`` and ``VSS`` (0.70 V at TT). The top's
mesh has vertical M9 straps and horizontal M8 straps, 1.6 um wide at an 8 um
pitch for each net, 86 M9 straps and 44 M8 straps of each. The M9 straps of
``VSS`` are centred at x = 4.16 + 8k um and those of ``VDD`` at
x = 8.16 + 8k um. M7 straps of 0.544 um at a 10.8 um pitch carry the supply
down over the slices and the spine.

The chip feeds the block through bumps on the M9 straps. The plan that the
drop analysis assumes has 40 um between bumps of one rail, with the ``VDD``
and ``VSS`` arrays offset by 20 um both ways and 16 um pads:

- ``VDD`` bumps at (20 + 40i, 20 + 40j) um, 17 by 9, 153 bumps,
- ``VSS`` bumps at (40 + 40i, 40 + 40j) um, 17 by 8, 136 bumps.

Two M9 straps of the bump's net lie under each pad. The analysis feeds each of
them at three points, at the pad's centre and 6 um either side, which gives
918 feed points on ``VDD`` and 816 on ``VSS``. ``flow/power_sources.tcl``
writes them from the bump plan and the floorplan, and CI fails when the lists
in the sign-off configurations differ from its output. A chip bump plan that
differs from this one needs the top's drop run again with its own feed points.

Each slice's supply pins are boxes on its M6 straps under the top's M7 straps
of the same net, 480 on ``VDD`` and 450 on ``VSS``, each 0.544 x 0.288 um on
30 straps of each net (``flow/slice_pins.tcl``). The M7 straps cross every
slice at the same places in its own coordinates, because every slice origin
lies a whole number of strap pitches from the top's core edge
(``flow/supply_sites.tcl``). The top's floorplan checks that all 7,440 boxes
of the eight slices lie under a strap.

The drop is static, on the bench's workload in its steady window at TT, with
ideal supplies at the feed points. The top's analysis spreads each slice's
current over its supply boxes. The limit of 3% per rail is shared as 2.5% for
the top grid and 0.5% inside a slice (Faujasite-MCF specification, Power
grid).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - slice power on the workload
     - 78.4 mW, 48.2 mW of it in the 17 SRAMs (typical view, an estimate)
   * - block power
     - about 0.64 W, about 0.92 A on each rail
   * - static drop inside a slice
     - 0.33%
   * - static drop of the top grid
     - 0.54% on ``VDD``, 0.56% on ``VSS``
   * - both added
     - 0.89% (limit 3%)

The top's worst points lie on leaf clock buffers in the spine, at
(37.0, 177.4) um on ``VDD`` and (474.6, 172.8) um on ``VSS``.

Coarser bump plans
~~~~~~~~~~~~~~~~~~

A chip with a coarser bump array can keep the form of the plan above and
change only the pitch p. The ``VDD`` bumps then lie at (p/2 + pi, p/2 + pj) um
and the ``VSS`` bumps at (p + pi, p + pj) um. Each pad keeps two straps of its
net at the same offsets only when p is 8 um more than a multiple of 16 um
(40, 56, 72, 88, 104 um and so on). We ran the top's drop check at three such
pitches on the signed-off layout, each fed at the points that the feed-point
script writes for its plan. The 40 um row is from the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - pitch (um)
     - bumps, ``VDD`` / ``VSS``
     - feed points, ``VDD`` / ``VSS``
     - drop, ``VDD`` (%)
     - drop, ``VSS`` (%)
     - worst node, ``VDD`` (um)
     - worst node, ``VSS`` (um)
   * - 40
     - 153 / 136
     - 918 / 816
     - 0.54
     - 0.56
     - (37.0, 177.4)
     - (474.6, 172.8)
   * - 72
     - 45 / 36
     - 270 / 216
     - 1.01
     - 1.34
     - (492.0, 172.0)
     - (38.1, 171.2)
   * - 88
     - 32 / 21
     - 192 / 126
     - 1.39
     - 2.38
     - (37.0, 177.4)
     - (27.6, 176.0)
   * - 104
     - 21 / 18
     - 126 / 108
     - 2.12
     - 2.73
     - (329.2, 186.0)
     - (38.1, 171.2)

Every worst node lies at a leaf clock buffer (``BUFx10_ASAP7_75t_L``) in the
spine. ``VSS`` sets the limit at the coarser pitches, because its array starts
a whole pitch in from the block's lower-left corner where the ``VDD`` array
starts half a pitch in. The west end of the spine is then 60 um from the
nearest ``VSS`` bump at 88 um and 76 um at 104 um.

The coarsest plan of this form that keeps the top within its 2.5% share is
88 um. It gives 2.38% on ``VSS`` and 2.72% with the slice's 0.33% added, a
margin of 0.12 points. At 104 um the top reaches 2.73% and the two levels add
up to 3.06%, over the limit. Note that the top's own sign-off check still
passes at 104 um, since it holds each level to the whole 3%. The shares are
judged by our ``ir_sum`` check, which adds the two levels' figures (Own
checks, Targets).

Scan
----

The block has 34 chains, each from ``scan_in[k]`` to ``scan_out[k]``:

- chains 0 to 31 pass through the slices, chain 4s + j being chain j of slice
  s, with 2,895 flops each,
- chain 32 holds the top's 4,534 ``clk`` flops,
- chain 33 holds the top's 61 ``reg_clk`` flops.

That is 97,235 scan flops. The chains were stitched by location after the
first global placement, and their order is in the hand-off netlists. No scan
DEF is written. The scan flops have only an inverted output, so a chain of odd
length inverts its data. Chains 0 to 31 and 33 invert, chain 32 does not.

``scan_en`` is 1 in shift and must be 0 in functional mode. It also drives the
test pins of the clock gates, so every gate is open in shift. Both clocks shift
at 10 ns (100 MHz).
The reset synchronizers are on no chain. Our shift check pulses both resets
before it shifts, so that they hold known values, and keeps them released
while shifting (Scan shift and reset checks, Scan shift).

The block has no lockup latches. No chain mixes clocks, and each chain begins
and ends at the block's pins, so none is needed inside. A chip that joins
chains needs a lockup latch at a join between clocks, in particular where
chain 33 meets a ``clk`` chain or where a block chain meets a chain of another
tree.

Corners and derates
-------------------

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
     - used for
   * - SS
     - 0.63 V
     - 100 C
     - setup, views
   * - TT
     - 0.70 V
     - 25 C
     - power, static drop, views
   * - FF
     - 0.77 V
     - 0 C
     - hold, views

Both levels derate cell and net delays by 5% early and late, and the slice
derates the SRAM cells by 10% both ways. Every clock has 30 ps of setup and
8 ps of hold uncertainty in both modes. The parasitics come from one
extraction corner, since the kit's rules hold a single density model.

The SRAMs (``fakeram7_128x64`` and ``fakeram7_256x32``) have a typical Liberty
view only, which all three corners read. Every figure that involves a macro is
therefore an estimate on a derated typical view. That covers the tile-store and
displacement-store paths in the slice, the SRAM power and the drop figures
that follow from it. Every
slice port is registered, so the port arcs of the slice's views pass no
macro.

Hand-off views and rebuilding
-----------------------------

``make layouts`` builds both levels to GDS, with the slice's abstract and
views in between, and runs again only the stages whose inputs changed.

``make handoff`` visits ``make layouts`` first (``HANDOFF_LAYOUTS=`` takes the
layouts as they stand) and then writes each level from its routed database
into ``build/handoff/NAME`` (``flow/handoff.mk``, four threads by default).

.. list-table::
   :header-rows: 1

   * - view
     - ``mcf_slice``
     - ``mcf``
   * - layout
     - ``mcf_slice.gds``
     - ``mcf.gds``, with the slices merged in
   * - abstract
     - ``mcf_slice.lef``
     - ``mcf.lef``
   * - timing views
     - ``mcf_slice_ss.lib``, ``mcf_slice_tt.lib``, ``mcf_slice_ff.lib``
     - ``mcf_ss.lib``, ``mcf_tt.lib``, ``mcf_ff.lib``
   * - netlists
     - ``mcf_slice.v``, ``mcf_slice.pg.v``
     - ``mcf.v``, ``mcf.pg.v`` (they instantiate ``mcf_slice``)
   * - parasitics
     - ``mcf_slice_rc0.spef``
     - ``mcf_rc0.spef``
   * - constraints
     - ``constraints/mcf_slice.sdc``, ``.func.sdc``, ``.shift.sdc``
     - ``constraints/mcf.sdc``, ``.func.sdc``, ``.shift.sdc``
   * - resolved constraints
     - ``constraints/mcf_slice.func.resolved.sdc``, ``.shift.resolved.sdc``
     - ``constraints/mcf.func.resolved.sdc``, ``.shift.resolved.sdc``

Each corner's views are written in a session that loads only that corner's
libraries, from the level's SDC without driving cells. The plain netlist
leaves out cells without a signal pin (taps, fillers, decaps), and the one
with supplies keeps every cell for a comparison with the layout.
``MANIFEST.json`` records the commit, whether the work tree was clean, the
files that each mode's SDC reads, the layout files the hand-off came from and
the size and SHA-256 of every file. The mode SDCs (``LEVEL.MODE.sdc``) source
the sign-off command's SDC procedures, which the manifest lists as an external
file with its checksum. Each mode therefore also has a resolved SDC
(``LEVEL.MODE.resolved.sdc``, listed under ``resolved_modes``), which the timer
writes from the routed database and the mode SDC. It calls no procedure and
sources no file, and the chip should read it rather than the mode SDC (see
Resolved constraints). The logs are in
``build/handoff/logs/NAME``.

``make signoff`` builds the layouts and then runs the sign-off command on both
levels, the project's own checks and the equivalence of the routed netlists
with the RTL. Its results are in ``build/signoff``.

``make handoff`` ends with a check of the top's Liberty view against its
layout. A wrapper around the model and the routed layout are timed with the
functional constraints, setup at SS and hold at FF, and
``build/handoff/check/port_slack.txt`` gives the slack of every port on both
sides. The difference is the model's slack less the layout's.

.. list-table::
   :header-rows: 1

   * - check
     - clock
     - ports
     - largest difference (ps)
     - layout's CRPR credit (ps)
     - without CRPR credit (ps)
   * - setup, SS
     - ``clk``
     - 329
     - -60.1 at ``scan_out[32]``
     - 50.9
     - -10.0 at ``out_data[92]``
   * - setup, SS
     - ``reg_clk``
     - 60
     - -30.6 at ``reg_rdata[6]``
     - 20.5
     - -10.5 at ``reg_rdata[31]``
   * - hold, FF
     - ``clk``
     - 328
     - -32.3 at ``out_data[119]``
     - 36.8
     - -5.1 at ``in_data[22]``
   * - hold, FF
     - ``reg_clk``
     - 59
     - -8.8 at ``reg_ack``
     - 13.7
     - +5.2 at ``reg_rdata[29]``

At an output, the layout's slack holds a CRPR credit for the tree that the
launching register shares with the reference register of the budget. A
Liberty model cannot hold that credit, so it is pessimistic by up to 60 ps.
Without the credit the two agree within 10.5 ps at SS and 5.2 ps at FF, and the
rest comes from the clock pin's lumped load on its driver. The model is
optimistic only at inputs, by up to 7.0 ps on setup at the sample inputs and
3.5 ps on hold (``scan_in[8]``). These figures are from ``make handoff`` of
the ECO top, on the clean build of b863fe9 (commit e2eeae5). The 1.0 top gave
the same within 0.1 ps.

Resolved constraints
--------------------

The port budgets count from a reference register near the mean clock arrival,
which the mode SDCs find with the sign-off command's ``at_mean_arrival``. The
hand-off therefore also holds, for each level and mode, a resolved SDC
(``constraints/LEVEL.MODE.resolved.sdc``) that the timer writes from the
routed database. In it every budget names its reference register as a pin of
the block (``-reference_pin``), and every other value is a number, so it reads
without the sign-off command. The source SDCs stay beside it.

The resolved SDCs are written on sign-off's own parasitics, which the hand-off
holds as ``LEVEL_signoff_ss.spef``, ``_tt`` and ``_ff``, next to the flow's
extraction (``LEVEL_rcN.spef``). Each is written twice from commit 07ea97b
on: ``LEVEL.MODE.resolved.sdc`` at SS, for setup, and
``LEVEL.MODE.ff.resolved.sdc`` at FF, for hold, since sign-off picks the
reference register in each corner's session (see Compact derivative). The
released levels' hand-off above predates that and holds the SS file alone,
whose reference registers served both corners within 1 ps. The reference
registers picked at SS:

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - reference register
   * - ``mcf``
     - ``clk``
     - ``u_merge.stage_data[317]$_DFF_P_/CLK``
   * - ``mcf``
     - ``reg_clk``
     - ``u_regs.hold_upper[5]$_DFFE_PP_/CLK``
   * - ``mcf_slice``
     - ``clk``
     - ``u_resampler.u_realign.g_unit[3].u_interp.product_outer[7]$_DFF_P_/CLK``

The derates, uncertainties, drivers, loads and exceptions are in the resolved
SDCs, together with ``sta_preset_clear_arcs_enabled``, which the reset bound
to ``in_ready`` and ``out_valid`` needs. Three settings of the timer are not
constraints, and the chip must make them as sign-off does:

- on-chip variation (``set_operating_conditions -analysis_type
  on_chip_variation``),
- recovery and removal checks (``sta_recovery_removal_checks_enabled``),
- clock gating checks (``sta_gated_clock_checks_enabled``).

OpenSTA passes no rising edge through an ASAP7 ``ICG`` cell whose ``SE`` is
held at 1, so in shift mode it times no register at all. Our check reads the
kit's sequential libraries with the condition ``(ENA) + (!ENA * SE)`` taken
off the gates' ``CLK`` to ``GCLK`` arc, and a chip that times shift mode in
OpenSTA needs the same.

``make handoff`` reads each resolved SDC back in a fresh timer session that
loads only hand-off files: the netlist, sign-off's parasitics of the corner,
the slice's hand-off views for the top and the kit's standard-cell and SRAM
Liberty. It compares the slack of every port with that of the level's sign-off
run, setup at SS with the SS file and hold at FF with the FF file
(``build/handoff/sdc_check/LEVEL/LEVEL.MODE.txt``).
Sign-off lists the worst path to each endpoint, so a port's slack there is its
own at an output and the worst of the paths it starts at an input. The check
takes the same paths on the hand-off side. A few inputs start no endpoint's
worst path in sign-off at FF, and for these every path must be no worse than
sign-off's slack at its endpoint. The check fails on a port that either side
lacks, a line it can't read, a missing report and a difference over 1 ps. In
``make handoff`` of the ECO top and the slice (clean build of b863fe9, commit
e2eeae5) every port agreed within 0.5 ps, as it did on the 1.0 top:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - check
     - ports
     - largest difference (ps)
   * - ``mcf_slice``
     - func, shift
     - setup, SS
     - 410
     - +0.3
   * - ``mcf_slice``
     - func, shift
     - hold, FF
     - 410
     - +0.5
   * - ``mcf``
     - func, shift
     - setup, SS
     - 389
     - 0.0
   * - ``mcf``
     - func, shift
     - hold, FF
     - 381, and 6 bounded
     - +0.4

The flow's own extraction gives 8 to 9% more wire capacitance than sign-off's
(88.9 against 82.4 pF at the top, 82.2 against 75.5 pF in the slice). Timed on
it, the top's port slacks moved by up to 50 ps on the paths along the spine
and the slice's by up to 6 ps, so a chip that extracts the block's wires
itself should expect differences of that size. ``make handoff-sdc-selftest``
must see the check fail on a copy of the top's functional resolved SDC with
the setup budget of ``in_valid`` raised from 450 to 600 ps.

1.1 GHz grade
-------------

Release 1.2 adds a grade at 1.1 GHz (``clk`` at 909 ps) with the 1.1
function (Faujasite-MCF specification, 1.1 GHz grade). It drops into the
place of the 1.0 block: the outline, the ports, the pin shapes and the pin
order of both levels are those of the routed 1.0 databases, as the grade's
frozen checks confirm, so the chip floorplan, the bump plan, the supply pins
and the pin tables above hold unchanged. Both hand-off abstracts of the
grade, ``mcf.lef`` and ``mcf_slice.lef``, are byte-equal to those of release
1.1.

What changes for integration:

- The Liberty views. Each is written as for 1.0 (one corner a session,
  without driving cells), from the grade's layout and SDC. The slice view's
  clock latency is 165.6 to 217.3 ps at SS and 100.7 to 143.7 ps at FF,
  against 170.6 to 219.8 and 106.4 to 138.7 ps at 1.0. The chip must time the
  grade with its own views and its own resolved SDCs, which set ``clk`` to
  909 ps and the register handshake bounds to 909 ps.
- The sample-port budgets stay 450 ps in and 400 ps out, in picoseconds, so
  the chip's paths to and from the block keep their 1.0 budgets.
- Power. The block takes about 0.71 W on the workload at TT (about 1.01 A on
  each rail), against 0.64 W, and a slice 86.2 mW against 78.4 mW, of which
  52.7 mW in its SRAMs (typical view, an estimate). The static drop at that
  power is 0.36% inside a slice and 0.64% on the top grid, 1.00% added
  (limit 3%, shares 0.5% and 2.5%). A bump plan coarser than 40 um needs the
  grade's drop run again, since the pitches of Coarser bump plans were judged
  at 1.0 power.
- Leakage is 2.30 mW a slice at TT, as at 1.0 within 1%. The grade uses
  SLVT on 6.1% of its cells, against 4.3%.

``make handoff`` writes the grade's views into ``build/handoff-1100`` with
the same files, manifest and checks as the released levels
(``make handoff-1100`` alone). On the clean build of c3dc473 the top's
Liberty views agreed with its layout within 9.0 ps at SS and 5.4 ps at FF
without the CRPR credit, and the resolved SDCs timed every port of both
levels within 0.8 ps of sign-off (run record Release 1.2).

Compact derivative
------------------

Release 1.3 is a compact derivative of the 1.0 GHz block with the same
function, clocks and interfaces in a smaller outline (Faujasite-MCF
specification, Compact derivative). It does not drop into the 1.0 footprint:
the chip floorplan, the bump array and the pin places must be drawn for it.
The figures below are read from the derivative's layouts of d279975 (a
clean ``make signoff-compact SIGNOFF_FLAGS=--record``) and its hand-off.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - compact
     - 1.0
   * - ``mcf`` outline
     - 604.8 x 330.48 um (199,874 um2)
     - 691.2 x 356.4 um (246,344 um2)
   * - ``mcf_slice`` outline
     - 146.88 x 151.2 um (22,208 um2)
     - 168.48 x 164.16 um (27,658 um2)
   * - slice origins in the top
     - x = 2.16, 153.36, 304.56, 455.76 um; south row R0 at y = 2.16 um,
       north row MX at y = 177.12 um
     - x = 2.16, 174.96, 347.76, 520.56 um; y = 2.16 and 190.08 um

The chip sees the same 410 signal pins of ``mcf`` on the same edges, layers
and in the same order, with the same pin shapes and pitches. Only their
places move, and on each edge by one amount:

- south edge (register port, clocks, resets, scan; M7): 43.2 um to the west,
  so ``clk`` is at x = 302.416 um (1.0: 345.616 um) and ``reg_clk`` at
  x = 263.504 um (1.0: 306.704 um);
- west edge (``in_*``) and east edge (``out_*``), M4 within the spine:
  12.96 um to the south, so ``in_valid`` is at y = 155.868 um (1.0:
  168.828 um).

The slice's 412 signal pins stay on M5 on its north edge at 0.24 um and move
10.8 um to the west in the slice's own coordinates (``clk`` at x = 73.452 um,
1.0: 84.252 um), since the pin row stays centred on the narrower die. The
frozen check of each configuration compares the routed derivative with the
routed 1.0 database of its level: the top keeps ``ports`` and ``pin_order``,
the slice ``ports`` (run record Release 1.3, the clean run). The abstracts
``mcf.lef`` and ``mcf_slice.lef`` of ``build/handoff-compact`` are new files,
and the chip must take the pin places from them, not from the 1.0 tables
above.

Supplies, bumps and power
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's mesh keeps the 1.0 widths and pitches (M7 straps of 0.544 um at
10.8 um, M8 and M9 straps of 1.6 um at 8 um for each net), and each slice's
supply pins are at the same places on its M6 straps as in 1.0, since the
slice origins lie a whole number of M7 strap pitches apart. The bump plan is
the 1.0 rule drawn over the new outline, 40 um between bumps of one rail,
the arrays offset by 20 um both ways, 16 um pads:

- ``VDD`` bumps at (20 + 40i, 20 + 40j) um, 15 by 8, 120 bumps,
- ``VSS`` bumps at (40 + 40i, 40 + 40j) um, 14 by 8, 112 bumps,

fed at 720 points on ``VDD`` and 644 on ``VSS`` (``make compact-top-sources``
writes them, and ``make compact-sources`` fails when the configuration's list
differs). The drop was run at the derivative's own power:

.. list-table::
   :header-rows: 1

   * - figure
     - compact
     - 1.0 (Supplies and power)
   * - slice power on the workload
     - 78.7 mW, 48.2 mW of it in the 17 SRAMs (typical view, an estimate)
     - 78.4 mW, 48.2 mW in the SRAMs
   * - block power
     - about 0.65 W (645.7 mW), about 0.92 A on each rail
     - about 0.64 W, about 0.92 A
   * - static drop inside a slice
     - 0.30% on ``VDD``, 0.32% on ``VSS``
     - 0.33%
   * - static drop of the top grid
     - 0.57% on ``VDD``, 0.64% on ``VSS``
     - 0.54% on ``VDD``, 0.56% on ``VSS``
   * - both added (limit 3%, shares 0.5% and 2.5%)
     - 0.96%
     - 0.89%

The top's worst points lie on leaf clock buffers in the spine, at
(403.5, 158.5) um on ``VDD`` and (15.1, 169.0) um on ``VSS``; the slice's on
the supply pins of bank 3B, at (138.5, 108.0) um in its own coordinates. The
block draws the same power from a 19% smaller area, so its power density is
about 23% higher (3.2 W/mm2 over the die against 2.6).

A coarser bump plan needs the derivative's drop run again: the coarser
pitches of Coarser bump plans were judged on the 1.0 top.

Timing views and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the derivative's views into ``build/handoff-compact``
with the same files, manifest and checks as the released levels
(``make handoff-compact`` alone), each corner's Liberty view in a session of
its own, without driving cells. The chip must time the derivative with these
views and its resolved SDCs; the port budgets, the clocks and the derates are
those of 1.0.

The slice view's clock latency is 159.2 to 213.0 ps at SS, 119.7 to
163.1 ps at TT and 97.7 to 135.1 ps at FF (1.0: 170.6 to 219.8, 129.6 to
167.7 and 106.4 to 138.7 ps); the top's ``clk`` latency is 147.9 to
390.6 ps at SS and 95.2 to 257.6 ps at FF, and ``reg_clk``'s 90.1 to
110.0 ps and 64.5 to 79.8 ps. The top's Liberty views agreed with its layout
within 10.2 ps at SS and 5.6 ps at FF without the CRPR credit (up to 62.3 ps
pessimistic with it), as for 1.0.

Each mode's resolved SDC now comes in two files: ``LEVEL.MODE.resolved.sdc``,
resolved at SS, for setup, and ``LEVEL.MODE.ff.resolved.sdc``, resolved at
FF, for hold (listed under ``resolved_modes_hold_ff`` in the manifest).
Sign-off picks the register nearest the mean clock arrival in each corner's
session, and in the compact slice the FF pick lies 1.9 ps from the SS one:
read back with the SS file, every slice port's hold slack differed from
sign-off's by 1.9 ps. With the two files, every port of both levels agrees
with sign-off within 0.2 ps (``make handoff-compact`` on the build of
d279975, from commit 07ea97b).

Both levels carry spare cells for fixes made in metal alone: at the slice
1,075 cells in 25 kits, at the top 559 in 13 kits, with inputs tied low,
outputs open and off the scan chains (Faujasite-MCF specification, Spare
cells). They appear in the netlists and the GDS as cells named
``spare_*``; a chip netlist comparison must keep them, and a chip-level
clean-up must not remove them as unloaded logic.

Release 1.4
-----------

Release 1.4 is the compact die of release 1.3 with a metal-only change of the
register interface (Faujasite-MCF specification, Framing-error clear ECO).
Every cell of both levels, its place and the fill are those of 1.3, and only
the top's metal and vias from M1 to M5 (V1 to V4) changed. The slices are the
1.3 slices file for file. The chip floorplan, the bump plan and the power of
release 1.3 take the 1.4 die unchanged. The figures below are read from the
clean ``make signoff-eco2 SIGNOFF_FLAGS=--record`` of de8186e and its
``make handoff-eco2``:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 against release 1.3
   * - outline, pins, pin order, ``mcf.lef`` and ``mcf_slice.lef``
     - unchanged (the frozen check of the ECO's sign-off, and the abstracts
       of ``build/handoff-eco2``)
   * - bump plan and feed points
     - unchanged, 720 points on ``VDD`` and 644 on ``VSS``
   * - power on the workload and static drop
     - 645.7 mW, drop 0.57% on ``VDD`` and 0.64% on ``VSS`` at the top, as
       for 1.3
   * - masks
     - M1 to M5 and V1 to V4 of the top change; M6 to M9, V5 to V9 and every
       base layer are those of 1.3
   * - timing views and resolved SDCs
     - written again from the ECO's database into ``build/handoff-eco2``;
       the ECO's nets reach no port. The top's views agree with its layout
       within 10.2 ps at SS and 5.6 ps at FF without the CRPR credit, and the
       resolved SDCs read back within 0.1 ps of sign-off
   * - spare cells
     - 31 of the top's spares are logic now, in kits ``r0c4``, ``r0c5`` and
       ``r0c6``; 450 are left in 13 kits, and 2,958 logic cells near those
       three kits (x 195 to 318 um, y 154 to 176 um) no longer have a whole
       fix within 40 um

For software, two things change (interface, Registers):

- ``ID`` reads 0x4D434603. ``ID[31:8]`` identifies the block and
  ``ID[7:0]`` its function: 0x01 for releases 1.0 to 1.3, 0x03 for 1.4.
  Software that compares the whole word against 0x4D434601 rejects 1.4.
- A ``STATUS`` write with bit 1 at 1 clears ``FRAME_ERROR`` and
  ``FRAME_ERRORS`` while the stream runs. Software written for 1.0 to 1.3
  that writes ``STATUS`` back with that bit set now clears the count.

Software tells the releases apart by ``ID`` and a ``STATUS`` read raised
during a core reset, at least three ``reg_clk`` cycles before it is
released: 0x4D434603 is release 1.4 or the low-power die of release 1.5 or
1.6; 0x4D434601 with ``STATUS`` 0x00000005 is one of releases 1.1 to 1.3,
which share one function and differ
in clock grade and die size only; 0x4D434601 with ``STATUS`` 0x00000001 is
release 1.0. The chip's own records must tell 1.1, 1.2 and 1.3 apart, since
the block cannot.

Release 1.5
-----------

Release 1.5 is a low-power die of the family (Faujasite-MCF specification,
Low-power derivative). Its function, ``ID`` (0x4D434603), latency, clocks,
modes and budgets are those of release 1.4, and it drops into the 1.4 die's
place: the same outline, ports, pin places and pin order at the top, the same
slice outline, ports and pin places, and the same bump plan and supply
points. Both levels are built anew, so every mask differs from 1.4. Inside
each slice every SRAM is clocked only in the cycles in which it is accessed,
behind a clock gate at its clock pin. The figures below are read from the
clean ``make signoff-lp SIGNOFF_FLAGS=--record`` of 40997c4 and its
``make handoff-lp``:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5 against release 1.4
   * - outline, pins, pin order
     - unchanged (the frozen checks of both levels' sign-off)
   * - ``mcf.lef``, ``mcf_slice.lef``
     - equal to release 1.4's, byte for byte (``build/handoff-lp``)
   * - bump plan and feed points
     - unchanged, 720 points on ``VDD`` and 644 on ``VSS``
   * - power on the workload (typical corner)
     - 309.0 mW (goal 400.0), each slice 36.6 mW (goal 48.0), of which 7.1 mW in its SRAMs; 1.4: 645.7 and 78.7 mW
   * - power at idle (the bench's idle run)
     - 27.4 mW for the die (the top's cells 8.3 mW and 2.38 mW a slice, 2.19 of it SRAM leakage); 1.4: 27.5 mW
   * - static drop
     - 0.25% in the slice and 0.51% at the top, 0.76% together (1.4: 0.96%)
   * - timing views and resolved SDCs
     - written from the low-power layouts into ``build/handoff-lp``; the
       slice's clock latency in its views is 163.2 to 224.3 ps at SS and 100.3 to 137.9 ps at FF (1.4: 159.2 to 213.0 and 97.7 to 135.1 ps); the views agree with the layout within 11.2 ps at SS and 5.6 ps at FF without the CRPR credit, and the resolved SDCs read back within 0.5 ps of sign-off
   * - spare cells
     - the kits of release 1.3 at both levels; in the slice the spare flops
       of several kits moved in the repair after the clock tree, and 80
       cells on its north edge have two or three spare flops within 40 um
       instead of seven (open)

For the integrator the gated SRAM clocks change nothing at the block's
ports. The supply current of a slice in a stream falls by about half, and the
current steps that the SRAMs draw now follow their accesses instead of every
edge: within a tile row the banks are accessed about one cycle in nine on
the bench's workload. The idle power is the same as 1.4's, because an idle
slice already stopped its SRAMs behind the main gate. Software needs no
change and cannot tell 1.5 from 1.4: ``ID`` and every register read the
same.

Release 1.6
-----------

Release 1.6 is the low-power die of release 1.5 with one change to the top's
RTL: a tile row runs in the mode bits that stand when its beat 0 is
transferred (interface, Requests that meet; Faujasite-MCF specification,
Modes). On releases 1.0 to 1.5 a ``CONTROL`` write raised after that
transfer still changes the row while the hand-over rule holds beat 0, which
it does for as long as the output is stalled, and software cannot see at the
ports when the beat leaves. The slice, its abstract and its timing views are
those of release 1.5 byte for byte, and the top is laid out again in the same
outline, ports, pin places and pin order. The figures below are read from the
clean ``make signoff-lp SIGNOFF_FLAGS=--record`` of 0f637a4 and its
``make handoff-lp``:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.6 against release 1.5
   * - outline, pins, pin order
     - unchanged (the frozen checks of both levels' sign-off)
   * - slice abstract and timing views
     - equal to release 1.5's, byte for byte
   * - bump plan and feed points
     - unchanged, 720 points on ``VDD`` and 644 on ``VSS``
   * - power on the workload (typical corner)
     - 309.1 mW (goal 400.0), each slice 36.6 mW (goal 48.0); 1.5: 309.0
       and 36.6 mW
   * - static drop
     - 0.25% in the slice and 0.46% at the top, 0.72% together (1.5: 0.76%)
   * - timing views and resolved SDCs
     - written from the 1.6 layouts into ``build/handoff-lp``; the top's
       views agree with its layout within 9.6 ps at SS and 5.2 ps at FF
       without the CRPR credit, and the resolved SDCs read back within
       0.1 ps of sign-off
   * - spare cells
     - as in release 1.5: the top passes the rule, and 80 cells on the
       slice's north edge have two or three spare flops within 40 um
       instead of seven (open)

Software needs no change. ``ID`` reads 0x4D434603, as on releases 1.4 and 1.5,
so the block cannot tell the three dies apart and the chip's own records must.
Software that changes the mode between tile rows while the output may be
stalled gets, on 1.6, the mode it wrote from the next row whose beat 0 is
transferred after ``reg_ack``. On 1.0 to 1.5 the same write can also catch
the row whose beat 0 is held.

Open items
----------

The design's functional weaknesses are listed in the Design review, Known
weaknesses. None breaks a requirement, and all stay open at release. Nine
mutants survive the bench, and the reasons are in the run records Mutants of
the top-level bench and Mutants of the slice's own run.

.. list-table::
   :header-rows: 1

   * - run
     - mutant
     - change
     - why no port sequence shows it
   * - ``mcf``
     - 4
     - realign phase register of bank 5, bit 0 inverted (slice 7)
     - in the sweep the bit is sampled only where it reads as loaded, and
       results from outside the sweep are never written
   * - ``mcf``
     - 22
     - correlator busy flag without reset (slice 5)
     - a stale raw word can only be matched when it is a frame 0 word, which
       is zero like every word it meets
   * - ``mcf``
     - 23
     - map-back issue start on slot 7 stuck at 1 (slice 2)
     - the output buffer is full whenever the extra start could happen
   * - ``mcf``
     - 90
     - divider count bit 0 inverted in the decrement (slice 1)
     - the divider steps on, but each quotient is used after four steps
   * - ``mcf``
     - 102
     - ingest request grant reads the data request as 0 (slice 5)
     - the extra read of the same address returns after the acknowledge,
       and the register block takes only the first capture
   * - ``mcf``
     - 109
     - distributor ``bc_last`` updated in every cycle, not only on a pop
     - it differs only in cycles without ``bc_valid``, where nothing reads it
   * - ``mcf_slice``
     - 12
     - always-on gate's test enable stuck at 1
     - the gate's enable is 1 from the first reset on
   * - ``mcf_slice``
     - 13
     - divider count bit 0 inverted
     - the divider steps on, but each quotient is used after four steps
   * - ``mcf_slice``
     - 26
     - upper bit of tap 1's read slot stuck at 0
     - the slots it confuses hold the same word

On the physical side these remain:

- The SRAM figures are estimates on a typical view (see Corners and derates).
- The parasitics have one extraction corner.
- The hand-off's extraction gives 8 to 9% more wire capacitance than sign-off's,
  so the top's port slacks in the hand-off differ from sign-off's by up to
  50 ps (see Resolved constraints).
- The top's Liberty view is slightly optimistic at the sample inputs (see
  Hand-off views and rebuilding).
- Hold at the top's input ports is thin when both levels are timed flat
  (Faujasite-MCF specification, Clock tree).

Slice note
----------

Every slice holds sixteen ``fakeram7_128x64`` tile-store banks and one
``fakeram7_256x32`` displacement store. Macros are only mirrored, never
rotated, and all pins face the slice's logic. Places are the lower-left
corners in the slice's own coordinates, from the final DEF
(``flow/macro_table.py``).

.. list-table::
   :header-rows: 1

   * - instance (under ``u_ingest``)
     - master
     - x (um)
     - y (um)
     - orientation
   * - ``u_tile_store.u_pair0_a.u_ram``
     - 128x64
     - 2.160
     - 120.960
     - MY
   * - ``u_tile_store.u_pair0_b.u_ram``
     - 128x64
     - 2.160
     - 97.200
     - MY
   * - ``u_tile_store.u_pair1_a.u_ram``
     - 128x64
     - 2.160
     - 73.440
     - MY
   * - ``u_tile_store.u_pair1_b.u_ram``
     - 128x64
     - 2.160
     - 49.680
     - MY
   * - ``u_tile_store.u_pair2_a.u_ram``
     - 128x64
     - 2.160
     - 25.920
     - MY
   * - ``u_tile_store.u_pair2_b.u_ram``
     - 128x64
     - 2.160
     - 2.160
     - MY
   * - ``u_tile_store.u_pair3_a.u_ram``
     - 128x64
     - 149.580
     - 120.960
     - R0
   * - ``u_tile_store.u_pair3_b.u_ram``
     - 128x64
     - 149.580
     - 97.200
     - R0
   * - ``u_tile_store.u_pair4_a.u_ram``
     - 128x64
     - 149.580
     - 73.440
     - R0
   * - ``u_tile_store.u_pair4_b.u_ram``
     - 128x64
     - 149.580
     - 49.680
     - R0
   * - ``u_tile_store.u_pair5_a.u_ram``
     - 128x64
     - 149.580
     - 25.920
     - R0
   * - ``u_tile_store.u_pair5_b.u_ram``
     - 128x64
     - 149.580
     - 2.160
     - R0
   * - ``u_tile_store.u_pair6_a.u_ram``
     - 128x64
     - 23.922
     - 2.160
     - MY
   * - ``u_tile_store.u_pair6_b.u_ram``
     - 128x64
     - 54.162
     - 2.160
     - R0
   * - ``u_tile_store.u_pair7_a.u_ram``
     - 128x64
     - 97.578
     - 2.160
     - MY
   * - ``u_tile_store.u_pair7_b.u_ram``
     - 128x64
     - 127.818
     - 2.160
     - R0
   * - ``u_disp_store.u_ram``
     - 256x32
     - 80.028
     - 118.800
     - R0

Each leg of the tile-store read must fit in one cycle (Faujasite-MCF
specification, Tile store). The table gives the worst setup slack of each
pair's paths at SS with 5% OCV, 10% on the SRAM views and 30 ps of
uncertainty, on the routed slice with extracted parasitics
(``flow/routed_report.tcl`` writes ``build/flow/mcf_slice/pair_slack.csv``).
"request" runs from the pair's address, enable and write registers into both
macros, "read" from the macros' outputs through the side select into the
pair's data register, and "select" from the side-select register through the
same multiplexer into the data register.

.. list-table::
   :header-rows: 1

   * - pair
     - request (ps)
     - read (ps)
     - select (ps)
   * - 0
     - 658.71
     - 626.39
     - 533.27
   * - 1
     - 644.66
     - 633.97
     - 636.41
   * - 2
     - 660.89
     - 631.25
     - 619.73
   * - 3
     - 657.77
     - 641.45
     - 532.64
   * - 4
     - 647.33
     - 642.59
     - 649.70
   * - 5
     - 689.64
     - 638.25
     - 523.39
   * - 6
     - 663.42
     - 612.70
     - 288.73
   * - 7
     - 689.01
     - 615.20
     - 295.85

The request and read columns rest on the SRAM's typical view and are
estimates.
