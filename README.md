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

**Release 1.0: both levels signed off.** Every figure below comes from one
`make signoff SIGNOFF_FLAGS=--record` of a clean checkout of commit 9307b5a:
the whole sign-off runs of both levels, the project's own checks and the
equivalence of the routed netlists, followed by the release runs of both
levels and `make handoff` on the same layouts (run record Release 1.0 in
`runs/`). The RTL is frozen at eb0b804. `mcf_slice` and `mcf` each read
**SIGNOFF PASS** in the recorded run and in the release run, all six of the
project's own checks pass, and nothing stands in `signoff/pending`.

| target | limit | measured | verdict |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.0 GHz, slack >= 0 | slice +63.4 ps, top +129.8 ps | met |
| hold at FF, each level | slack >= 0 | slice +14.7 ps, top +12.7 ps | met |
| hold at FF, flat over both levels | slack >= 0 | +12.7 ps | met |
| skew of clk over every sink | 100 ps | 46.3 ps | met |
| sustained input rate | 3,990 samples per kcycle | 4,000 | met |
| latency | D = 7,114 cycles | 7,114 on every beat | met |
| reset runs: each reset alone in mid-traffic, an access in the first cycle after each | pass | `core_reset`, `reg_reset` pass on the RTL and, from three random starts and all ones, on the synthesized and final netlists | met |
| idle over workload cell power | 15% | 3.8% | met |
| SLVT share | 32% | 4.3% | met |
| starting utilization, slice | 53% | 52.2% | met |
| channels between slices | 12 um | 4.32 um | met |
| static IR drop per rail, each level | 3% | slice 0.33%, top 0.56% | met |
| static IR drop, both levels added | 3% (0.5% slice, 2.5% top) | 0.89% | met |
| outline | slice 27,700 um2, top 246,400 um2 | 27,658 um2, 246,344 um2 | met |
| tile stores on 128x64 macros | 16 per slice, same read latency | 16 `fakeram7_128x64` and one `fakeram7_256x32` per slice, 136 in all, and the unchanged bench passes | met |
| mutants caught | 85% all, 70% control | top 90% and 85%, slice 90% and 100% | met |
| coverage | 90% lines and branches | top 100% and 99.8%, slice 100% and 100% | met |
| slice cells | 78,000 synthesized | 51,869 synthesized, 64,350 placed | met |
| DRC, LVS, routing | clean | clean at both levels (DRC on sampled windows) | met |
| routed netlists equal to the RTL | proved | both levels | met |

The SRAM views are typical only, so every figure that involves an SRAM
(its timing, the power and the drop) is an estimate. What the runs left out
(DRC windows, no device-level LVS on this kit, scan held off in the netlist
comparisons) is listed in the release record. The known weaknesses of the
design and the bench, among them the surviving mutants, are listed in the
design review and the integration notes. None breaks a requirement.

## Release 1.0

Release 1.0 is commit 9307b5a, and its layouts give every figure above. The
release runs were started by hand in that checkout, with the two commands
that `make release` (added in 69737b9) now holds. From a clean checkout of a
later commit the steps are:

    make signoff SIGNOFF_FLAGS=--record   # both levels to GDS, sign-off, own checks, equivalence
    make release                          # the release runs of both levels
    make handoff                          # the views for chip integration, in build/handoff/

The hand-off holds, for `mcf_slice` and `mcf`, the merged GDS, the LEF
abstract, Liberty at SS, TT and FF, the netlist with and without supplies,
the SPEF, the SDC of each mode and a manifest with each file's size and
SHA-256. Nothing of it is committed. `doc/integration.rst` is written for the
engineer who places the block, and ends with the per-slice note (macros,
orientation, place and the tile-store read slack of each bank pair).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, own checks |
| `model/` | Python reference model and the vector generator |
| `rtl/` | SystemVerilog, one module per file |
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

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
sign-off command, the project's own checks and the equivalence of the routed
netlists. `make signoff SIGNOFF_FLAGS=--record` records the runs' figures in
`runs/signoff.csv`. `make release` then runs both levels again with the
release bars, which compare the figures with that record.
`make handoff` writes the views that chip integration receives into
`build/handoff/`, as the integration notes describe. The machine needs the sign-off
command (`signoff`), which judges every level, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
OpenSTA, OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout and Python 3
with NumPy. `build/` is the only output folder.
