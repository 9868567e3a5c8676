# Faujasite-MCF

Faujasite-MCF is the motion-compensated clutter filter of an ultrasound imaging
processor. It sits between the receive beamformer and the colour and power
Doppler estimator, takes four 16-bit I/Q samples per cycle at 1.0 GHz,
estimates tissue motion by block matching against the first of 16 slow-time
frames, realigns each pixel's ensemble, removes clutter with a second-order
polynomial-regression wall filter and maps the result back. It is built on
ASAP7 as eight identical hardened slices (`mcf_slice`, 17 SRAMs each) and a top
level (`mcf`).

![placed top level](doc/images/mcf_placed.png)

## Status

**Release 1.1 signed off and released: the slice, the 1.0 top and the
register-port ECO of the top.** Every figure below comes from one `make signoff
SIGNOFF_FLAGS=--record` of a clean checkout of commit b863fe9, which built
the 1.0 layouts and the ECO from an empty `build/` and ran the whole sign-off
of `mcf_slice`, `mcf` and the ECO configuration `mcf_eco1`, the project's own
checks on both tops, the equivalence of the three routed netlists and the scan
and reset simulations of the ECO database (run record Release 1.1 in
`runs/`). All three read **SIGNOFF PASS**, all six own checks pass on each
top, and nothing stands in `signoff/pending`. `make handoff` on the same
build (commit e2eeae5) handed off the slice and the ECO top and passed its
checks. The three release runs of `make release` on that build, made one at
a time, gave **SIGNOFF PASS** for `mcf_slice` (commit 2cf07b4), `mcf_eco1`
(2cf07b4) and `mcf` (0e4a6fd), each with its record check within 2%.

| target | limit | measured (ECO top, 1.1) | verdict |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.0 GHz, slack >= 0 | slice +63.4 ps, top +129.8 ps | met |
| hold at FF, each level | slack >= 0 | slice +14.7 ps, top +12.7 ps | met |
| hold at FF, flat over both levels | slack >= 0 | +12.7 ps | met |
| skew of clk over every sink | 100 ps | 46.5 ps | met |
| sustained input rate | 3,990 samples per kcycle | 4,000 | met |
| latency | D = 7,114 cycles | 7,114 on every beat | met |
| reset runs: each reset alone in mid-traffic, an access in the first cycle after each | pass | `core_reset`, `reg_reset` pass on the patched RTL and, from three random starts and all ones, on the synthesized and final netlists | met |
| idle over workload cell power | 15% | 3.8% | met |
| SLVT share | 32% | 4.3% | met |
| starting utilization, slice | 53% | 52.2% | met |
| channels between slices | 12 um | 4.32 um | met |
| static IR drop per rail, each level | 3% | slice 0.33%, top 0.56% | met |
| static IR drop, both levels added | 3% (0.5% slice, 2.5% top) | 0.89% | met |
| outline | slice 27,700 um2, top 246,400 um2 | 27,658 um2, 246,344 um2 | met |
| tile stores on 128x64 macros | 16 per slice, same read latency | 16 `fakeram7_128x64` and one `fakeram7_256x32` per slice, 136 in all | met |
| mutants caught | 85% all, 70% control | top 90% and 85%, slice 90% and 100% | met |
| coverage | 90% lines and branches | top 100% and 99.8%, slice 100% and 100% | met |
| slice cells | 78,000 synthesized | 51,869 synthesized, 64,350 placed | met |
| DRC, LVS, routing | clean | clean at both levels and on the ECO top (DRC on sampled windows) | met |
| routed netlists equal to the RTL | proved | slice, 1.0 top, ECO top (against the patched RTL) | met |
| ECO frozen: ports, pins, outline, placement, clock tree | kept | kept, but for the 10 removed gates and the 7 new flops | met |
| ECO size | at most 46 added, 10 removed, 0 moved, 200 nets rerouted | 37, 10, 0, 140 | met |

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

    make signoff SIGNOFF_FLAGS=--record   # both levels and the ECO to GDS, sign-off, own checks, equivalence
    make release                          # the release runs of the slice, the 1.0 top and the ECO
    make handoff                          # the views for chip integration, in build/handoff/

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
| `tb/` | top-level testbench, SRAM and clock-gate simulation models, scan and reset benches |
| `tests/cases/` | vectors written by the model (generated, with their generator) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan generator, layout hooks and flow configuration |
| `tools/` | the tool layer: synthesis script, flow make include, tool versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | CI driver, layout check and the project's own measurements |
| `runs/` | run table and run records |

## Building and testing

The test command is `make ci` (also `bash .ci/run`, which first checks the
tools). It runs the model's tests, the bench at both levels through the
sign-off command, the slice flow through global placement, the equivalence
check of that netlist, the early sign-off runs and the layout check, which
also holds the top's supply feed points in the sign-off configurations to a
fresh run of the feed-point script on the top floorplan.

`make signoff` rebuilds both levels and the ECO from a clean checkout to GDS
and runs the sign-off command on the three configurations, the project's own
checks on both tops, the equivalence of the routed netlists and the ECO's
scan and reset simulations. CI also runs the ECO's bench on the patched copy. `make signoff SIGNOFF_FLAGS=--record` records the runs' figures in
`runs/signoff.csv`. `make release` then runs the three configurations again
with the release bars, which compare the figures with that record.
`make handoff` writes the views that chip integration receives into
`build/handoff/`, as the integration notes describe. The machine needs the sign-off
command (`signoff`), which judges every level, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
OpenSTA, OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout and Python 3
with NumPy. `build/` is the only output folder.
