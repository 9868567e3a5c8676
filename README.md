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

**Release 1.2 signed off: the 1.1 GHz grade of the whole block, a drop-in for
the 1.0 footprint with the 1.1 function.** The grade's figures come from one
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

    make signoff SIGNOFF_FLAGS=--record   # both levels, the ECO and the grade to GDS, sign-off, own checks, equivalence
    make release                          # the release runs of all five configurations, one at a time
    make handoff                          # the views for chip integration, in build/handoff/ and build/handoff-1100/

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
| `eco/` | the release 1.1 ECO's RTL and bench patches and its design file |
| `designs/` | design files of the slice and of the 1.1 GHz grade's levels |
| `tb/` | top-level testbench, SRAM and clock-gate simulation models, scan and reset benches |
| `tests/cases/` | vectors written by the model (generated, with their generator) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan generator, layout hooks and flow configuration |
| `tools/` | the tool layer: synthesis script, flow make include, tool versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | CI driver, layout check and the project's own measurements |
| `runs/` | run table, run records and the released views' manifest |

## Building and testing

The test command is `make ci` (also `bash .ci/run`, which first checks the
tools). It runs the model's tests, the bench at both levels and at both grades
through the sign-off command, the slice flow through global placement, the equivalence
check of that netlist, the early sign-off runs and the layout check, which
also holds the top's supply feed points in the sign-off configurations to a
fresh run of the feed-point script on the top floorplan.

`make signoff` rebuilds both levels and the ECO from a clean checkout to GDS
and runs the sign-off command on the three released configurations, the
project's own checks on both tops, the equivalence of the routed netlists,
the ECO's scan and reset simulations and the released-views check, and then
`make signoff-1100`, the same for the 1.1 GHz grade. CI also runs the
ECO's and the grade's benches. `make signoff SIGNOFF_FLAGS=--record` records
the runs' figures in `runs/signoff.csv`. `make release` then runs the five
configurations again with the release bars, which compare the figures with
that record.
`make handoff` writes the views that chip integration receives into
`build/handoff/`, as the integration notes describe. The machine needs the sign-off
command (`signoff`), which judges every level, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
OpenSTA, OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout and Python 3
with NumPy. `build/` is the only output folder.
