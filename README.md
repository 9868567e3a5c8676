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

Figures come from the whole sign-off runs and the project's own checks on the
layouts of commit a8b5964 (RTL frozen at eb0b804). `mcf_slice` is signed off
(SIGNOFF PASS). `mcf` is **not signed off**: every sign-off check passes but the
static IR drop, and two of the project's own checks miss. The open items stand in
`signoff/pending`.

| target | limit | measured | verdict |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.0 GHz, slack >= 0 | slice +77.5 ps, top +156.8 ps | met |
| hold at FF, each level | slack >= 0 | slice +7.4 ps, top +11.8 ps | met |
| hold at FF, flat over both levels | slack >= 0 | -7.2 ps | **open** |
| skew of clk over every sink | 100 ps | 60.0 ps | met |
| sustained input rate | 3,990 samples per kcycle | 4,000 | met |
| latency | D = 7,114 cycles | 7,114 on every beat | met |
| idle over workload cell power | 15% | 3.8% | met |
| SLVT share | 32% | 5.3% | met |
| starting utilization, slice | 53% | 52.2% | met |
| channels between slices | 12 um | 4.32 um | met |
| static IR drop, both levels added | 3% (0.5% slice, 2.5% top) | 5.1% (slice 0.58%, top 4.54%) | **open** |
| mutants caught | 85% all, 70% control | 90%, 85% | met |
| coverage | 90% lines and branches | 100%, 99.8% | met |
| slice cells | 78,000 synthesized | 51,869 synthesized, 57,417 placed | met |
| DRC, LVS, routing | clean | clean at both levels | met |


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
sign-off command and the project's own checks. The machine needs the sign-off
command (`signoff`), which judges every level, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, Verilator, KLayout and Python 3
with NumPy. `build/` is the only output folder.
