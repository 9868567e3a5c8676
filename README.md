# Faujasite-MCF

Faujasite-MCF is the motion-compensated clutter filter of an ultrasound imaging
processor. It sits between the receive beamformer and the colour and power
Doppler estimator, takes four 16-bit I/Q samples per cycle at 1.0 GHz (1.1 GHz
in the grade of release 1.2), estimates tissue motion by block matching
against the first of 16 slow-time frames, realigns each pixel's ensemble,
removes clutter with a second-order polynomial-regression wall filter and
maps the result back. It is built on
ASAP7 as eight identical hardened slices (`mcf_slice`, 17 SRAMs each) and a top
level (`mcf`).

![placed top level](doc/images/mcf_placed.png)

## Status

Release 1.6 is the current release. Releases 1.0 to 1.4 still build from this
checkout and stay as released. Release 1.5 builds as released from commit
caa4023, since `make signoff-lp` now builds the top of release 1.6.

## Release 1.6

**Release 1.6: the low-power die of release 1.5 with the mode bits of a tile
row taken at the transfer of its beat 0, signed off at both levels; the
slice's spare rule stays open.** Its figures come from one
`make signoff-lp SIGNOFF_FLAGS=--record` of a clean checkout of commit
0f637a4, which built every released level and both low-power levels from an
empty `build/` and ran the whole sign-off of `mcf_slice_lp` (**SIGNOFF PASS**,
28 passed) and `mcf_lp` (**SIGNOFF PASS**, 29 passed, mutants and coverage on
the locked bench with both ECOs' bench patches and that of release 1.6),
the six own checks, the feed-point check, the routed netlists' equivalence, the
scan and reset simulations and the released-views check, all passing, and the
spare check, which fails at the slice as in release 1.5 (run record Release
1.6 in `runs/`). The release run of `mcf_slice_lp` on that build gave
**SIGNOFF PASS** (29 passed) and that of `mcf_lp` **SIGNOFF PASS** (30
passed), and `make handoff-lp` passed its checks and its read-back selftest.

On releases 1.0 to 1.5 the distributor took the mode bits when beat 0 left
the input register. With the output stalled the hand-over rule holds beat 0
there, so a `CONTROL` write raised after its transfer changed that row,
where the interface gives the next one. Each beat now carries the bits that
stood at its transfer (`eco/mcf_lp/rtl_mode.patch`, four flops at the top).
The bench's `bypass` run holds beat 0 of row 2 for 346 cycles, writes row 3's
mode while it is held and checks both rows, and the 1.5 RTL fails it. The
slice and its views are those of release 1.5 byte for byte, and the top was
laid out again in the same outline, ports, pins and pin order.

![routed top of release 1.6](doc/images/mcf_lp_routed.png)

| item | release 1.6 (0f637a4) | release 1.5 (40997c4) |
| --- | --- | --- |
| mode bits of a row | those at the transfer of its beat 0 | those when beat 0 leaves the input register |
| power on the workload, top; slice | **309.1 mW** (goal 400.0); **36.6 mW** (goal 48.0) | 309.0 mW; 36.6 mW |
| setup at SS, slice; top; flat | +66.1 ps; +94.1 ps; +66.0 ps | +66.1 ps; +86.4 ps; +66.0 ps |
| hold at FF, slice; top; flat | +18.1 ps; +12.5 ps; +12.5 ps | +18.1 ps; +10.6 ps; +10.6 ps |
| clock skew, flat; static drop, both levels | 44.8 ps over 97,387 sinks; 0.72% | 48.4 ps; 0.76% |
| mutants, coverage (top) | 86.7% and 85%, lines 100%, branches 99.8% | the same |
| slice layout and views | equal to release 1.5's | |

Open for release 1.6: the slice's spare rule still fails (80 cells on its
north edge have two or three spare flops within 40 um instead of seven, run
record Release 1.5), so `make signoff-lp` ends in failure on that step
alone. No sign-off mutant fell in the new lines, and the hand-made variant
`mode_at_pop` stands in. `ID` still reads 0x4D434603, so the block cannot
tell release 1.6 from 1.4 and 1.5. The further DRC draws of release 1.5 were
not repeated for the new top. CI now judges the delivered die; its run on a
fresh clone took 21.9 minutes beside a sign-off run, so the 20-minute aim is
not shown.

## Release 1.5

**Release 1.5: the low-power die of the family, with the function of release
1.4 in the compact outline and pins and each SRAM clocked only on its
accesses, signed off at both levels; the slice's spare rule stays open.**
Its figures come from one
`make signoff-lp SIGNOFF_FLAGS=--record` of a clean checkout of commit
40997c4, which built every released level and both low-power levels from an
empty `build/` and ran the whole sign-off of `mcf_slice_lp` (**SIGNOFF PASS**,
28 passed) and `mcf_lp` (**SIGNOFF PASS**, 29 passed, mutants and coverage on
the locked bench with both bench patches), the six own checks, the feed-point
check, the routed netlists' equivalence, the scan and reset simulations and
the released-views check, all passing, and the spare check, which fails at
the slice (below; run record Release 1.5 in `runs/`). The release runs on that build (record 41fc1b7, the clean run's rows) gave **SIGNOFF PASS** for `mcf_slice_lp` (29 passed) and `mcf_lp` (30 passed), and `make handoff-lp` passed its checks and its read-back selftest. Its abstracts equal release 1.4's byte for byte.

Each of a slice's seventeen SRAMs has a clock gate (a kit `ICGx4` cell) at
its clock pin. The gate is enabled by the request register that drives the
SRAM, so an SRAM gets an edge only in a cycle that accesses it, and the
pair's read-data register loads only after a read. The power breakdown of
the 1.4 die put 48.2 of a slice's 78.7 mW in SRAM clock edges, while its
banks are accessed in about one cycle in nine on the bench's workload.

![SRAM clock gates of the slice](doc/images/mcf_slice_lp_gates.png)

| item | release 1.5 (40997c4) | release 1.4 (de8186e) |
| --- | --- | --- |
| power on the workload, top | **309.0 mW** (goal 400.0) | 645.7 mW |
| power on the workload, slice | **36.6 mW** (goal 48.0), SRAMs 7.1 mW | 78.7 mW, SRAMs 48.2 mW |
| power at idle, die | 27.4 mW (top's cells 8.3, slices 2.38 each) | 27.5 mW |
| setup at SS, slice; top; flat | +66.1 ps; +86.4 ps; +66.0 ps | +56.0 ps; +81.0 ps; +56.0 ps |
| hold at FF, slice; top; flat | +18.1 ps; +10.6 ps; +10.6 ps | +19.3 ps; +11.3 ps; +11.3 ps |
| clock skew, slice; top; flat | 18.8 ps; 15.6 ps; 48.4 ps over 97,383 sinks | 17.5 ps; 18.8 ps; 40.4 ps |
| static drop, slice; top; both | 0.25%; 0.51%; 0.76% | 0.32%; 0.64%; 0.96% |
| placed cells, slice; top | 69,204; 21,680 | 68,128; 20,957 |
| outline, ports, pins, pin order | unchanged (frozen checks) | |
| mutants, coverage (top) | 86.7% and 85%, lines 100%, branches 99.8% | 90% and 85%, 100%, 99.8% |
| DRC windows checked, slice; top | 135 of 240 in 5 draws; 831 of 2,074 | 187 of 240 in 25 draws; 23 changed windows |

Open for release 1.5: the spare rule fails at the slice. The repair after
the clock tree placed every cell again and moved the free spare flops of
several kits, so 80 cells on the slice's north edge have two or three spare
flops within 40 um instead of seven; `make signoff-lp` ends in failure on
that step alone. Locking the spares before the repair fixed it in a trial
build of the slice, which was not signed off (run record Release 1.5). The new
SRAM clock and data-register checks run beside sign-off
(`make lp-bench-checks`, in CI), since sign-off's bench takes no `bind`; no
sign-off mutant fell in the patch's lines, and three hand-made variants stand
in. At the top only two of the four further DRC draws ran (seeds 1 and 2,
831 of 2,074 windows with the whole run's); seeds 3 and 4 were stopped
unfinished for lack of time. Releases 1.0 to 1.4 still build and stay as released: all 36
final views of releases 1.0 to 1.4 equal the manifest in the clean run.

## Release 1.4

**Release 1.4: the compact die of release 1.3 with the framing-error clear
and a function revision in `ID`, changed in metal and vias alone from the
top's spare cells, signed off.** Its figures come from one
`make signoff-eco2 SIGNOFF_FLAGS=--record` of a clean checkout of commit
de8186e, which built every released level and the ECO from an empty
`build/` and ran the whole sign-off of `mcf_slice_compact` (**SIGNOFF PASS**,
28 passed) and `mcf_eco2` (**SIGNOFF PASS**, 29 passed, mutants and coverage
on the locked bench with both bench patches), the six own checks, the
feed-point and spare checks, the routed netlist's equivalence, the scan and
reset simulations of the ECO netlist, the paths through the new nets, the
wire comparison and the released-views check (run record Release 1.4 in
`runs/`). The frozen check shows 0 cells added, removed or moved, the base
layers, ports, pins, pin order, outline and clock tree unchanged, and no
change on M6 to M9 and V5 to V9; 87 nets were rerouted (the goal, 77 whose
pins change and 10 neighbours that the router moved). The release run on that
build (record 48814ba) gave **SIGNOFF PASS** for `mcf_eco2` (30 passed), and
`make handoff-eco2` passed its checks and its read-back selftest.

![used spares and their nets](doc/images/mcf_eco2_spares.png)

| item | release 1.4 (de8186e) | release 1.3 (d279975) |
| --- | --- | --- |
| function | `STATUS` write with bit 1 clears `FRAME_ERROR` and `FRAME_ERRORS`; `ID` 0x4D434603 | no clear; `ID` 0x4D434601 |
| change | 31 spare gates rewired in kits `r0c4`, `r0c5`, `r0c6`; M1 to M5 and V1 to V4 | |
| setup at SS, top; flat | +81.0 ps (through the ECO's `count13`); +56.0 ps | +94.4 ps; +56.0 ps |
| hold at FF, top; flat | +11.3 ps; +11.3 ps | +11.3 ps; +11.3 ps |
| worst new path | setup +80.0 ps at SS, hold +46.2 ps at FF | |
| skew of clk, flat | 40.4 ps over 97,319 sinks | 40.2 ps |
| power, drop | 645.7 mW, 0.64% top, 0.96% both levels | the same |
| DRC of the changed metal | 23 of 23 changed windows checked, 0 markers | |
| slice DRC windows checked | 187 of 240 (78%) in 25 draws | 132 in 5 draws |
| spares left at the top | 450 gates and flops in 13 kits; rule unmet for 2,958 logic cells near the used kits | every logic cell in reach |

Open for release 1.4: the slice's DRC draws reached 78% of its windows, not
90%, because the draw rarely falls on windows over the SRAMs; the spare rule
no longer holds near kits `r0c4` to `r0c6`; the router moved 10 neighbouring
nets, one a clock leaf; no clear from a saturated count is simulated; no
sign-off mutant fell in the ECO's lines (three deliberate bugs stand in).
Releases 1.0 to 1.3 still build and stay as released: all 33 final views of
the manifest, now with the ten of release 1.3, matched in the clean build.

## Release 1.3

Release 1.3 is a cheaper die for the same product: the 1.0 slice RTL and the
1.1 top function (the patched copy of `eco/mcf_eco1/`) at 1.0 GHz, with no
RTL change, in a smaller outline at 62% starting utilization, with spare
cells at both levels (specification, Compact derivative). The locked bench,
the model and D = 7,114 cycles stay.

![routed compact slice](doc/images/mcf_slice_compact_routed.png)

![spare cells in the compact slice](doc/images/mcf_slice_compact_spares.png)

The pictures show the routed compact slice (M5 and above) and its 25 spare
kits, drawn by `make compact-images` from the recorded build of d279975 (the
files equal those committed before it); the top's pictures are
`doc/images/mcf_compact_routed.png` and `doc/images/mcf_compact_spares.png`.

| figure | compact | 1.0 | saved |
| --- | --- | --- | --- |
| slice die | 146.88 x 151.2 um, 22,208 um2 | 168.48 x 164.16 um, 27,658 um2 | 19.7% |
| slice core | 21,812 um2 | 26,239 um2 | 16.9% |
| top die | 604.8 x 330.48 um, 199,874 um2 (1.83:1) | 691.2 x 356.4 um, 246,344 um2 | 18.9% |
| slice utilization, starting and final | 62.8%, 73.5% | 52.2%, 59.8% | |
| slice wire length | 421,897 um | 454,736 um | 7.2% |

The floorplan study placed and globally routed the frozen netlist in the new
outline first. At 62% the placer filled the SRAM halos with logic, so the
derivative's halos are hard through placement, cut into row pieces around
the fixed cells; the core stands 0.54 um below the slice's pin edge, since
the top found no access to the slice pins with the core on the die. Global
routing then left 6 gcell edges one track over the adjusted capacity in the
slice (1.0: 1) and 11 at the top (1.0: 25), all with free tracks. The slice
repairs hold to 25 ps, set from the first routed derivative's flat session.
The spare kits hold the register-port ECO's 30 gate kinds and 7 scan flops
with the repairs' buffers; they go in after global placement, tied low and
off the chains, on a grid chosen so that every row lies within 36 um of a
kit. The run record Release 1.3 has each step, the before and after table
and the DRC draws.

`make compact-layouts` builds the derivative in `build/flow-compact` from its
own `config.mk` files (`flow/mcf_slice_compact/`, `flow/mcf_compact/`) beside
the released builds, and `make signoff-compact` signs it off; `make signoff`
runs it after the released configurations and the grade. `make release` and
`make handoff` cover it, its views in `build/handoff-compact`.
`make compact-drc-draws` runs the further DRC draws. The integration notes
(Compact derivative) say what changes for chip integration: a new abstract
at both levels with the same pins on the same edges in the same order, a new
bump plan and the derivative's power.

Still open: the design review's known weaknesses, as for 1.2; the released levels'
hand-off was not written again with the FF resolved SDCs (their picks agreed
within 1 ps); no trial fix has been made with the spare cells; DRC was run on
sampled windows only (55% of the slice's, 31% of the top's); the
comparison's selftest of the hand-off read-back was not run again; a bump
array coarser than 40 um needs the derivative's drop run again.

### Sign-off of release 1.3

**Release 1.3: the compact derivative of the 1.0 GHz block, 19.7% less slice
area and 18.9% less block area, with spare cells for metal-only fixes, signed
off at both levels.** Its figures come from one
`make signoff-compact SIGNOFF_FLAGS=--record` of a clean checkout of commit
d279975, which built the released layouts, the 1.1 GHz grade and the
derivative from an empty `build/` and ran the whole sign-off of
`mcf_slice_compact` and `mcf_compact` (mutants and coverage on the locked
bench), the project's six own checks at the 62% target, the feed-point and
spare-cell checks, the equivalence of both routed netlists with their RTL,
the scan and reset simulations of the derivative's netlists and the
released-views check (run record Release 1.3 in `runs/`). Both levels read **SIGNOFF PASS** (slice 28
passed, top 29 passed), with 0 changes to the frozen ports (and the top's
pin order) against the routed 1.0 databases; all six own checks, the
feed-point, spare-cell, equivalence, scan, reset and released-views checks
pass, and nothing stands in `signoff/pending`.

The release runs on that build, one at a time against the record that the
clean run wrote (committed as d8f0779), gave **SIGNOFF PASS** for
`mcf_slice_compact` (29 passed, record within 2%) and `mcf_compact` (30 passed, record within 2%).
`make handoff-compact` on that build, from commit 07ea97b, handed the
derivative off and passed its checks: the top's Liberty views agree with its
layout within 10.2 ps at SS and 5.6 ps at FF without the CRPR credit, and
the resolved SDCs, now written at SS for setup and at FF for hold, time
every port of both levels within 0.2 ps of sign-off. The first hand-off,
with the SS files alone, had failed by 1.9 ps on every slice port's hold
slack (Design review, CD9).

A first clean run of commit f3bce57 signed off the slice but failed the
top's DRC: 34 M4 end-to-end markers at the pin edges of the slice's pair 7
banks, where supply vias of the compact grid stood 36 to 38 nm from the
wires on the SRAM pins. Commit d279975 drops those vias (Design review,
CD8); the slice's own five DRC draws had not reached them.

Releases 1.0, 1.1 and 1.2 still build and stay as released: in the same
clean build all 23 final views of the manifest (the 1.0 slice's DEF, GDS,
netlist, LEF and Liberty, both 1.0 GHz tops' DEF, GDS and netlist, and the
1.1 GHz grade's final views, whose hashes come from a rebuild of commit
42972e9 on this machine with the grade's flow inputs of the recorded
c3dc473, as the manifest states) matched (`make released-views`). Their sign-off, release runs and
hand-off are those of releases 1.1 (commit b863fe9) and 1.2 (commit c3dc473).

| target | limit | compact derivative (d279975) | 1.0 GHz block, 1.1 top (b863fe9) | verdict |
| --- | --- | --- | --- | --- |
| core clock, setup at SS | slack >= 0 at 1,000 ps | slice +56.0 ps, top +94.4 ps | slice +63.4 ps, top +129.8 ps | met |
| hold at FF, each level | slack >= 0 | slice +19.3 ps, top +11.3 ps | slice +14.7 ps, top +12.7 ps | met |
| setup and hold, flat over both levels | slack >= 0 | +56.0 ps, +11.3 ps | +62.9 ps, +12.7 ps | met |
| skew of clk over every sink | 100 ps | 40.2 ps over 97,319 sinks | 46.5 ps | met |
| sustained input rate | 3,990 samples per kcycle | 4,000 | 4,000 | met |
| latency | D = 7,114 cycles | 7,114 on every beat | 7,114 on every beat | met |
| idle over workload cell power | 15% | 3.8% | 3.8% | met |
| SLVT share | 32% | 3.9% | 4.3% | met |
| starting utilization, slice | 62% within 1.5 points | 62.8% | 52.2% (target 53%) | met |
| outline | slice 22,300 um2, top 202,000 um2 | 22,208 um2 (146.88 x 151.2 um), 199,874 um2 (604.8 x 330.48 um) | 27,658 um2, 246,344 um2 | met |
| channels between slices | 12 um | 4.32 um | 4.32 um | met |
| static IR drop per rail, each level | 3% | slice 0.32%, top 0.64% | slice 0.33%, top 0.56% | met |
| static IR drop, both levels added | 3% (0.5% slice, 2.5% top) | 0.96% | 0.89% | met |
| chip interface against the routed 1.0 databases | top: ports and pin order; slice: ports | 0 changes at both levels | | met |
| spare cells for a fix of 37 cells (7 flops) within 40 um of every logic cell | kept off the scan chains | slice 1,075 cells in 25 kits (140.7 um2, 1.07% of the standard-cell area), top 559 in 13 kits (73.2 um2, 0.54%); every logic cell in reach | none | met |
| tile stores on 128x64 macros | 16 per slice, same read latency | 16 `fakeram7_128x64` and one `fakeram7_256x32` per slice, 136 in all | the same | met |
| mutants caught | 85% all, 70% control | top 90% and 85%, slice 90% and 100% | top 90% and 85%, slice 90% and 100% | met |
| coverage | 90% lines and branches | top 100% and 99.8%, slice 100% and 100% | top 100% and 99.8%, slice 100% and 100% | met |
| slice cells | 78,000 synthesized | 51,869 synthesized, 68,128 placed | 51,869, 64,350 | met |
| DRC, LVS, routing | clean | clean at both levels (DRC on sampled windows, five draws at the slice covering 132 of its 240 windows and two at the top covering 641 of 2,074) | clean | met |
| routed netlists equal to the RTL | proved | slice, top (against the 1.1 RTL) | slice, 1.0 top, ECO top | met |
| power on the workload, TT | | 0.65 W, slice 78.7 mW | 0.64 W, slice 78.4 mW | reported |

The SRAM views are typical only, so every figure that involves an SRAM
(its timing, the power and the drop) is an estimate. What the runs left out
(DRC windows, no device-level LVS on this kit, scan held off in the netlist
comparisons, no trial fix with the spare cells) is listed in the release
records. The known weaknesses of the design and the bench, among them the
surviving mutants, are listed in the design review. None breaks a
requirement.

## Release 1.2

Release 1.2 is the 1.1 GHz grade, with `clk` at 909 ps, for high-frame-rate
systems (specification, 1.1 GHz grade). It is signed off from commit c3dc473
and drops into the place of the 1.0 block: both levels keep the 1.0 outline,
ports, pin shapes and pin order, as the grade's frozen checks against the
routed 1.0 databases confirm, so the chip floorplan, the slice sites and
channels, the bump plan and both LEF abstracts stay as they are. The slice is
built from the 1.0 slice RTL and the top from the 1.1 function (the patched
copy of `eco/mcf_eco1/`), with no RTL change. The locked bench, the model and
D = 7,114 cycles are those of 1.1, run at 909 ps.

![routed 1.1 GHz slice](doc/images/mcf_slice_1100_routed.png)

The picture shows the routed grade slice (M5 and above), drawn by
`make grade-images` from the grade layouts of c3dc473.

At 909 ps the routed 1.0 slice missed by 27.6 ps on 78 endpoints, all deep
arithmetic in the interpolators, the wall filter and the correlator, cell
delay rather than wire. Synthesis at the grade's period with the 1.0 flow
closed the slice on the first build (+50.2 ps). The first top missed by
614 ps on a path that the period itself made: at 909 ps the nearest `clk`
and `reg_clk` edges are 1 ps apart, and the flow's free `scan_en` reached the
register clock's flops that way. The grade's constraints bound it, and the
handshake crossings get one grade period; the second build closed (+69.8 ps).
Power rises about 10%, to 0.71 W, leakage stays within 1%, and SLVT rises
from 4.3% to 6.1% of the cells. The run record Release 1.2 has the path
classes, both builds and the before and after table.

`make grade-layouts` builds the grade in `build/flow-1100` from its own
`config.mk` and SDC (`flow/*_1100/`, `constraints/*_1100*.sdc`), beside the
released builds, and `make signoff-1100` signs it off. `make signoff` runs
the released configurations, the released-views check and then the grade;
`make release` and `make handoff` cover the grade as well, its views in
`build/handoff-1100`. The integration notes (1.1 GHz grade) say what changes
for chip integration: the Liberty views and the power, not the LEF.

Still open: the design review's known weaknesses, as for 1.1.

### Sign-off of release 1.2

Release 1.2 signed off the 1.1 GHz grade of the whole block, a drop-in for
the 1.0 footprint with the 1.1 function. The grade's figures come from one
`make signoff-1100 SIGNOFF_FLAGS=--record` of a clean checkout of commit
c3dc473, which built the released layouts and the grade from an empty
`build/` and ran the whole sign-off of `mcf_slice_1100` and `mcf_1100`, the
project's own checks on the grade, the equivalence of both routed netlists
and the scan and reset simulations of the grade's databases (run record
Release 1.2 in `runs/`). Both read **SIGNOFF PASS**, all six own checks pass,
and nothing stands in `signoff/pending`. The grade's two release runs of
`make release` on that build, made one at a time from commit 07d6d7a (which
adds the record), gave **SIGNOFF PASS** for `mcf_slice_1100` (30 passed) and
`mcf_1100` (31 passed), each with its record check within 2%. `make handoff-1100`
on that build (commit 07d6d7a) handed the grade off and passed its checks.

Releases 1.0 and 1.1 still build and stay as released: in the same clean
build all 13 of their final views (the slice's DEF, GDS, netlist, LEF and
Liberty, both tops' DEF, GDS and netlist) matched the committed manifest of
the recorded 1.1 build (`make released-views`). Their sign-off, release runs
and hand-off are those of release 1.1 (commit b863fe9), below.

| target | limit | 1.1 GHz grade (c3dc473) | 1.0 GHz, 1.1 top (b863fe9) | verdict |
| --- | --- | --- | --- | --- |
| core clock, setup at SS | slack >= 0 at the grade's period | 909 ps: slice +50.2 ps, top +69.8 ps | 1,000 ps: slice +63.4 ps, top +129.8 ps | met |
| hold at FF, each level | slack >= 0 | slice +14.4 ps, top +10.3 ps | slice +14.7 ps, top +12.7 ps | met |
| setup and hold, flat over both levels | slack >= 0 | +50.2 ps, +10.3 ps | +62.9 ps, +12.7 ps | met |
| skew of clk over every sink | 100 ps | 45.6 ps | 46.5 ps | met |
| sustained input rate | 3,990 samples per kcycle | 4,000 | 4,000 | met |
| latency | D = 7,114 cycles | 7,114 on every beat | 7,114 on every beat | met |
| reset runs: each reset alone in mid-traffic, an access in the first cycle after each | pass | `core_reset`, `reg_reset` pass on the RTL and, from three random starts and all ones, on the synthesized and final netlists | the same | met |
| idle over workload cell power | 15% | 3.8% | 3.8% | met |
| SLVT share | 32% | 6.1% | 4.3% | met |
| starting utilization, slice | 53% at 1.0; the grade keeps the 1.0 outline | 52.7%, reported | 52.2% | met |
| channels between slices | 12 um | 4.32 um | 4.32 um | met |
| static IR drop per rail, each level | 3% | slice 0.36%, top 0.64% | slice 0.33%, top 0.56% | met |
| static IR drop, both levels added | 3% (0.5% slice, 2.5% top) | 1.00% | 0.89% | met |
| outline | slice 27,700 um2, top 246,400 um2 | 27,658 um2, 246,344 um2 | the same | met |
| drop-in: ports, pins, pin order, outline of 1.0 | kept | kept at both levels, both abstracts byte-equal to 1.1's | | met |
| tile stores on 128x64 macros | 16 per slice, same read latency | 16 `fakeram7_128x64` and one `fakeram7_256x32` per slice, 136 in all | the same | met |
| mutants caught | 85% all, 70% control | top 90% and 85%, slice 90% and 100% | the same | met |
| coverage | 90% lines and branches | top 100% and 99.8%, slice 100% and 100% | the same | met |
| slice cells | 78,000 synthesized | 53,654 synthesized, 66,708 placed | 51,869, 64,350 | met |
| DRC, LVS, routing | clean | clean at both levels (DRC on sampled windows) | clean | met |
| routed netlists equal to the RTL | proved | slice, grade top (against the 1.1 RTL) | slice, 1.0 top, ECO top | met |
| ECO frozen: ports, pins, outline, placement, clock tree | kept | not an ECO: the grade is built anew | kept, but for the 10 removed gates and the 7 new flops | met |
| ECO size | at most 46 added, 10 removed, 0 moved, 200 nets rerouted | not an ECO | 37, 10, 0, 140 | met |
| power on the workload, TT | | 0.71 W, slice 86.2 mW | 0.64 W, slice 78.4 mW | reported |

The SRAM views are typical only, so every figure that involves an SRAM
(its timing, the power and the drop) is an estimate. What the runs left out
(DRC windows, no device-level LVS on this kit, scan held off in the netlist
comparisons) is listed in the release records. The known weaknesses of the
design and the bench, among them the surviving mutants and those found for
release 1.1, are listed in the design review. None breaks a requirement.

## Release 1.1

Release 1.1 is a functional ECO of the top's register port on the routed 1.0
top, signed off from commit b863fe9 (specification, Register-port ECO):

- A `DISP_DATA` read cut by a core reset is issued again to the slice and row
  that `DISP_SELECT` named when it arrived, where 1.0 returned the word of
  slice 0, row 0.
- `STATUS` gains `DRAINED` in bit 2, 1 only when no beat is left inside the
  block, the output buffer included, and resets to 0x00000005. `IDLE` and the
  clock gating that follows it are unchanged.
- The interface gives the exact `clk` edge that decides whether a write
  acknowledged just before a core reset is applied again, and the bench
  checks both sides of it.

![new cells of the ECO on the routed top](doc/images/mcf_eco1_cells.png)

The picture shows the spine of the routed ECO top with the 30 new gates
(green) and 7 new flops (yellow), drawn by `make eco-image` from the recorded
build of b863fe9.

The RTL and bench of 1.0 stay as they are: the changes are the patches in
`eco/mcf_eco1/`, which `make eco-sources` applies to a copy. `make` still
builds the 1.0 database, and `make signoff` still signs it off beside the
ECO. The ECO stage (`flow/eco_cones.py`, `flow/eco_function.tcl`) carries the
14 changed register inputs' cones, 30 gates and 7 flops, into a copy of the
routed top, with no other cell moved, and its sign-off configuration
`signoff/mcf_eco1.toml` holds the frozen checks and the ECO's goals. The
slices keep their 1.0 layout, LEF and views.

The hand-off also changed. Each level and mode now has a self-contained SDC
written by the timer, read back with hand-off files alone and compared with
sign-off's port slacks, the hand-off holds sign-off's parasitics, the
integration notes give the top's drop at coarser bump pitches (88 um is the
coarsest within the top's share), and CI holds the committed feed points to
the feed-point script.

Still open: the weaknesses listed in the design review, among them a
register-reset pulse shorter than one `reg_clk` cycle (not simulated) and no
sign-off mutant yet drawn in the ECO's lines.

## Release 1.0

Release 1.0 is commit 9307b5a. Its release runs were started by hand in that
checkout, with the commands that `make release` (added in 69737b9) now holds,
and its figures are those of the 1.0 top in the run record Release 1.0. From
a clean checkout the steps are:

    make signoff SIGNOFF_FLAGS=--record   # both levels, the ECO, the grade and the derivative to GDS, sign-off, own checks, equivalence
    make release                          # the release runs of all seven configurations, one at a time
    make handoff                          # the views for chip integration, in build/handoff/, build/handoff-1100/ and build/handoff-compact/

The hand-off holds, for `mcf_slice` and the ECO top, the merged GDS, the LEF
abstract, Liberty at SS, TT and FF, the netlist with and without supplies,
the SPEF of the flow's extraction and of sign-off, the source and resolved
SDC of each mode and a manifest with each file's size and SHA-256. Nothing of
it is committed. `doc/integration.rst` is written for the engineer who places
the block, and ends with the per-slice note (macros, orientation, place and
the tile-store read slack of each bank pair).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, own checks |
| `model/` | Python reference model and the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the ECOs' RTL and bench patches and design files: release 1.1 (`mcf_eco1`), the metal-only gate patch of release 1.4 (`mcf_eco2`) and the low-power die's RTL patches (SRAM clock gates, mode bits) and bench patches (`mcf_lp`) |
| `designs/` | design files of the slice, of the 1.1 GHz grade's levels and of the compact and low-power derivatives' |
| `tb/` | top-level testbench, SRAM and clock-gate simulation models, scan and reset benches |
| `tests/cases/` | vectors written by the model (generated, with their generator) |
| `tests/eco2_variants/`, `tests/lp_variants/` | deliberate bugs of the release 1.4 and 1.6 functions that their bench selftests must catch |
| `tests/units/` | unit bench of the distributor's `FRAME_ERRORS` saturation and clear, with a deliberate bug |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan generator, layout hooks and flow configuration |
| `tools/` | the tool layer: synthesis script, flow make include, tool versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | CI driver, layout check and the project's own measurements |
| `runs/` | run table, run records and the released views' manifest |

## Building and testing

The test command is `make ci` (also `bash .ci/run`, which first checks the
tools). It judges the delivered die, the low-power levels of release 1.6, in
two lanes side by side. One runs the model's tests and the top's lock, design,
bench, coverage and mutants through the sign-off command. The other takes the
low-power slice through global placement with the placed checks (and their
selftest on a damaged copy) and the layout check, proves the placed netlist
equal to the RTL, runs the early sign-off of the slice on its placed DEF and
of the top on its synthesized netlist (against views of the placed slice),
the four-state reset check on the patched RTL and scan shift through the
placed slice, and then the slice's lock, design and bench, the low-power
bench checks (`make lp-bench-checks`), the distributor's unit bench and the
checks' and benches' selftests. CI routes nothing. The feed-point,
feed-check and scan and reset simulation selftests need the 1.0 layouts and
run in `make layout-selftest`, outside CI.

`make signoff` rebuilds both levels and the ECO from a clean checkout to GDS
and runs the sign-off command on the three released configurations, the
project's own checks on both tops, the equivalence of the routed netlists,
the ECO's scan and reset simulations and the released-views check, and then
`make signoff-1100`, the same for the 1.1 GHz grade, and
`make signoff-compact`, the same for the compact derivative, and
`make signoff-eco2`, the same for the metal-only ECO of release 1.4, and
`make signoff-lp`, the same for the low-power derivative of release 1.5 (both
build every released level first, so that the released-views check covers
them). The benches of the earlier releases run outside CI, in `make bench`,
`make eco-bench`, `make grade-bench`, `make compact-bench`, `make eco2-bench`
and their slice targets.
`make signoff SIGNOFF_FLAGS=--record` records the runs' figures in
`runs/signoff.csv`. `make release` then runs the ten configurations again
with the release bars, which compare the figures with that record.
`make handoff` writes the views that chip integration receives into
`build/handoff/`, as the integration notes describe. The machine needs the sign-off
command (`signoff`), which judges every level, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
OpenSTA, OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout and Python 3
with NumPy. `build/` is the only output folder.
