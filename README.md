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

Figures come from the whole sign-off runs (recorded with `--record`) and the
project's own checks on the layouts of commit a52c37b. The RTL is frozen at
eb0b804. Both levels are signed off: `mcf_slice` and `mcf` each read
**SIGNOFF PASS**. One of the project's own checks is open: flat hold at FF
reads -6.4 ps on the top's input-port paths only, where the flat netlist
counts the port budgets from a slice flop (every register-to-register path
passes flat). It stands in `signoff/pending` with its cause. Run records are
in `runs/`.

| target | limit | measured | verdict |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.0 GHz, slack >= 0 | slice +63.4 ps, top +132.7 ps | met |
| hold at FF, each level | slack >= 0 | slice +14.7 ps, top +13.4 ps | met |
| hold at FF, flat over both levels | slack >= 0 | -6.4 ps on input ports, +13.4 ps register to register | **open** |
| skew of clk over every sink | 100 ps | 44.8 ps | met |
| sustained input rate | 3,990 samples per kcycle | 4,000 | met |
| latency | D = 7,114 cycles | 7,114 on every beat | met |
| idle over workload cell power | 15% | 3.8% | met |
| SLVT share | 32% | 4.3% | met |
| starting utilization, slice | 53% | 52.2% | met |
| channels between slices | 12 um | 4.32 um | met |
| static IR drop per rail, each level | 3% | slice 0.33%, top 0.55% | met |
| static IR drop, both levels added | 3% (0.5% slice, 2.5% top) | 0.89% (slice 0.33%, top 0.55%) | met |
| outline | slice 27,700 um2, top 246,400 um2 | 27,658 um2, 246,344 um2 | met |
| mutants caught | 85% all, 70% control | top 90%, slice 90% (all) | met |
| coverage | 90% lines and branches | 100%, 99.8% | met |
| slice cells | 78,000 synthesized | 51,869 synthesized, 64,350 placed | met |
| DRC, LVS, routing | clean | clean at both levels | met |
| routed netlists equal to the RTL | proved | both levels | met |

The SRAM views are typical only, so every figure that involves an SRAM
(its timing, the power and the drop) is an estimate. The known weaknesses of
the design and the bench are listed in the design review. The hand-off views
(`make handoff`) and release 1.0 are not yet built from a signed-off clean
checkout.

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
check of that netlist, the early sign-off runs and the layout check.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
sign-off command, the project's own checks and the equivalence of the routed
netlists (`make signoff SIGNOFF_FLAGS=--release` for the release runs).
`make handoff` writes the views that chip integration receives into
`build/handoff/`, as the integration notes describe. The machine needs the sign-off
command (`signoff`), which judges every level, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout and Python 3
with NumPy. `build/` is the only output folder.
