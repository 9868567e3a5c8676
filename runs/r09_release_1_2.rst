Release 1.2
===========

Release 1.2 is the 1.1 GHz grade of the whole block: the 1.0 slice and the
1.1 top (the register-port ECO's function) built again at 909 ps, in the 1.0
footprint (specification, 1.1 GHz grade). This record covers the starting
paths at 909 ps, the two grade builds, and one ``make signoff-1100
SIGNOFF_FLAGS=--record`` of a clean checkout of commit c3dc473 (an empty
``build/``), which built the released layouts and the grade and signed off
both grade levels.

Starting paths at 909 ps
------------------------

Before any grade build we timed the routed 1.0 layouts at 909 ps, each in a
timing-only sign-off run with its own ``--out`` (``--only slack,clocks`` of
the grade configurations with ``-D layouts=build/flow``), and listed every
failing setup endpoint by class with ``scripts/timing_paths.tcl`` and
``scripts/path_classes.py``.

The slice missed by 27.6 ps on 78 of 24,368 endpoints (-879 ps in all)::

    class                                                   paths    worst      tns  levels  cell  wire  sram  port  slice     skew  slvt
    u_resampler -> u_resampler.u_realign                        5  -0.0276  -0.0768    22.0   98%    2%     0     0      0  -0.0387   37%
    u_resampler.u_wall_filter -> u_resampler.u_wall_filter     50  -0.0223  -0.5704    24.0  100%    0%     0     0      0  -0.0408   59%
    u_resampler.u_mapback -> u_resampler.u_mapback              7  -0.0221  -0.0895    26.0  100%    0%     0     0      0  -0.0390   60%
    u_correlator -> u_correlator                                2  -0.0210  -0.0230    21.0   99%    1%     0     0      0  -0.0387   27%
    u_resampler.u_realign -> u_resampler.u_realign             10  -0.0185  -0.1076    24.0  100%    0%     0     0      0  -0.0362   63%
    u_resampler -> u_resampler.u_wall_filter                    4  -0.0053  -0.0116    21.5   98%    2%     0     0      0  -0.0327   50%

Every class is cell delay in deep arithmetic: 21 to 26 levels, adder chains
(``FAx1``) of the interpolators and the wall filter's sums, with almost no
wire delay. No failing path reads an SRAM, starts or ends at a port, or is set
by skew (the skew column holds the derated clock arrivals before the
pessimism credit, which leaves 9 to 26 ps). The worst path::

    u_resampler.count[0]$_DFF_P_ -> u_resampler.u_realign.g_unit[1].u_interp.left[15]$_DFF_P_/D
    20 cells, 4 of them FAx1, launch clock 231.6 ps, capture 193.7 ps after the edge, slack -27.6 ps

The 1.0 top's own paths met 909 ps: setup +38.8 ps at SS, on the sample
input ``in_data[83]`` into the distributor's head register (a port path),
and +78.5 ps at the sample outputs. It failed only on its slices' minimum
period (-37.4 ps at ``u_slice0/clk``), which the 1.0 slice's view carries
from the slice paths above.

The class called for synthesis at the grade's period, since the paths are
built of cells, not wires: a netlist restructured for 909 ps and the repair
free to use SLVT on the late cones. No RTL change was needed, and the macro
places stayed.

The grade builds
----------------

First build (working tree on 80e1a9b, the period alone). Synthesis at 909 ps
gave the slice 53,671 cells against 51,886 (``FLOW-040``: met with 5 ps to
spare by its layout estimate). The slice met at placement (+63.9 ps, no
failing endpoint in the triage) and at the flow's final report (+46.5 ps).
The top missed by 348.9 ps at placement and 614.1 ps at its final report, on
61 endpoints, all scan enable pins of the register clock's flops
(``reg_rdata``, ``hold_*``, ``reg_ack`` and the handshake flops). The flow
leaves ``scan_en`` free and times it from ``clk``, and at 909 ps the nearest
``clk`` and ``reg_clk`` edges are 1 ps apart (10,000 = 11 x 909 + 1), where
at 1.0 ns they met every core cycle (Design review, GR1).

Second build (9df89aa). The grade's flow SDC bounds ``scan_en`` into the
register clock's flops by one core period, and the handshake crossings get
909 ps instead of 1,000 ps in the flow and at sign-off (GR2). The slice was
unchanged. The top's functional paths then missed by 14.6 ps at placement on
one port (``in_ready``, a port budget in the triage), and met after the tree
(+30.6 ps), at global route (+66.3 ps, no edge over capacity beyond 13
tracks with free tracks beside them) and at the final report (+72.8 ps). The
work sign-off runs of this build (``--only`` the layout and timing checks and
``frozen``) passed everything, slice +50.2 ps and top +69.8 ps, and the flat
sessions over both levels gave +50.2 ps setup and +10.3 ps hold with 45.6 ps
of skew. No third build was needed. The layouts of c3dc473 are byte-equal to
these (DEF).

.. list-table::
   :header-rows: 1

   * - build
     - level
     - placement (flow)
     - clock tree (flow)
     - final (flow)
     - sign-off setup, hold
   * - 1.0 layout at 909 ps
     - ``mcf_slice``
     - not timed
     - not timed
     - not timed
     - -27.6 ps, 78 endpoints
   * - 1.0 layout at 909 ps
     - ``mcf``
     - not timed
     - not timed
     - not timed
     - +38.8 ps, slice minimum period -37.4 ps
   * - first
     - ``mcf_slice``
     - +63.9
     - +42.4
     - +46.5
     - not run
   * - first
     - ``mcf``
     - -348.9
     - not kept
     - -614.1
     - not run
   * - second
     - ``mcf_slice``
     - +63.9
     - +42.4
     - +46.5
     - +50.2 ps, +14.4 ps
   * - second
     - ``mcf``
     - -142.1 (-14.6 functional)
     - +30.6
     - +72.8
     - +69.8 ps, +10.3 ps

The flow's placement figure for the top counts the scan paths with
``scan_en`` free at ideal clocks; the triage's functional figure holds it low.

The clean run
-------------

``make signoff-1100 SIGNOFF_FLAGS=--record`` of c3dc473 built the released
layouts and both grade levels from an empty ``build/`` in about 8 minutes,
signed off the slice (18 minutes) and then the top (64 minutes, an hour of it
DRC beside 26 minutes of mutants), and ended ``signoff-1100: all passed``::

    SIGNOFF PASS mcf_slice_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcf_1100: 30 passed; not applicable: antenna, rebuilt, faults, record

Both frozen checks passed with 0 changes to ports, pins, pin order and
outline against the routed 1.0 databases. The own checks on the grade
(``make grade-own-checks``)::

    own-flat-timing: PASS clk skew 45.6 ps over 97,319 sinks in func_FF (limit 100 ps), setup +50.2 ps in func_SS, hold +10.3 ps in func_FF (limit 0)
    own-slvt-share: PASS SLVT 6.1% of 553,328 cells (limit 32%), slice 6.2% of 66,708 eight times, top 4.5% of 19,664
    own-idle-power-ratio: PASS idle 3.8% of the workload's standard-cell power (limit 15%), 10.75 mW against 285.87 mW over the top and 8 slices
    own-ir-sum: PASS static drop 1.00% (limit 3.0%), slice 0.36% (share 0.5%), top 0.64% (share 2.5%)
    own-floorplan-targets: PASS slice starting utilization 52.7% (kept 1.0 outline, reported only), widest channel 4.32 um between u_slice7 and u_slice6 (limit 12 um), narrowest 4.32 um
    own-latency: PASS latency 7114 cycles (7114 to 7114 over the runs), D = 7114 cycles exactly
    6 passed, 0 failed

The routed netlists of both grade levels were proved ``EQUIVALENT`` to their
RTL (the slice's to ``rtl/``, the top's to the patched copy) with ``scan_en``
held at 0, and on the grade's final databases::

    SCAN SHIFT PASS: 4 chains over 8709 edges, flops found 2895 (chains 0-3) (2 s)
    SCAN SHIFT PASS: 34 chains over 13647 edges, flops found 2895 (chains 0-31), 4541 (chain 32), 61 (chain 33) (4 s)
    RESET X NETLIST PASS: 2 runs
    RESET X RTL PASS: 4 runs

The record holds the grade's figures under ``mcf_slice_1100`` and
``mcf_1100`` in ``runs/signoff.csv``; the released rows are unchanged.

Before and after
----------------

The 1.0 and 1.1 figures are those of the recorded clean run of b863fe9
(Release 1.1); the grade's are from the clean run above. Power is on the
bench's workload at TT, leakage at TT, drop at the workload's power.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mcf_slice`` (1.0 GHz)
     - ``mcf_slice_1100``
     - ``mcf_eco1`` (1.1, 1.0 GHz)
     - ``mcf_1100``
   * - setup slack, SS
     - +63.4 ps
     - +50.2 ps
     - +129.8 ps
     - +69.8 ps
   * - hold slack, FF
     - +14.7 ps
     - +14.4 ps
     - +12.7 ps
     - +10.3 ps
   * - flat setup, hold over both levels
     - see the top
     - see the top
     - +62.9 ps, +12.7 ps
     - +50.2 ps, +10.3 ps
   * - clock skew, port skew
     - 15.4 ps, 7.8 ps
     - 25.2 ps, 17.1 ps
     - 34.3 ps, 29.2 ps
     - 25.0 ps, 19.4 ps
   * - flat skew over every sink
     - see the top
     - see the top
     - 46.5 ps
     - 45.6 ps
   * - SLVT share
     - 4.4%
     - 6.2%
     - 4.3% of both levels
     - 6.1% of both levels
   * - leakage, TT
     - 2.28 mW
     - 2.30 mW
     - 0.037 mW (own cells)
     - 0.038 mW (own cells)
   * - power on the workload
     - 78.4 mW (48.2 in SRAMs)
     - 86.2 mW (52.7 in SRAMs)
     - 644.0 mW
     - 707.6 mW
   * - idle over workload cell power
     - see the top
     - see the top
     - 3.8% (9.86 of 258.63 mW)
     - 3.8% (10.75 of 285.87 mW)
   * - static drop (share)
     - 0.33% (0.5%)
     - 0.36% (0.5%)
     - 0.56% (2.5%)
     - 0.64% (2.5%)
   * - both levels added
     - see the top
     - see the top
     - 0.89% (3%)
     - 1.00% (3%)
   * - placed cells, synthesized cells
     - 64,350, 51,869
     - 66,708, 53,654
     - 22,200, 12,910
     - 19,664, 12,904
   * - cell area, utilization of the core
     - 9,470 um2, 59.8%
     - 9,629 um2, 60.4%
     - 3,357 um2
     - 3,237 um2
   * - starting utilization of the slice
     - 52.2%
     - 52.7%, reported only
     - a slice figure
     - a slice figure
   * - wire length
     - 454,736 um
     - 469,036 um
     - 453,151 um
     - 450,469 um
   * - mutants caught, all and control
     - 90%, 100%
     - 90%, 100%
     - 90%, 85%
     - 90%, 85%
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Power rises about 10%, as the clock does: the SRAMs' share follows the
clock, and the slice's logic adds 3.7% of cells and 1.7% of cell area for the
shorter period. Leakage stays within 1%, since the added SLVT cells (1.8
points of share) are small repair cells on the late cones. The top's own cells
are fewer than in the 1.1 ECO top, because the grade's top is synthesized and
placed from the 1.1 RTL anew and the ECO top carries the 1.0 top's repairs.

Hand-off
--------

``make handoff-1100`` on the same build (commit 07d6d7a, which adds only the
record) wrote both grade levels into ``build/handoff-1100`` and passed its
checks. Both abstracts are byte-equal to those of the 1.1 hand-off. The
top's Liberty views agree with its layout as the 1.1 top's did, within
9.0 ps at SS and 5.4 ps at FF without the CRPR credit (up to 62.8 ps
pessimistic with it), and the resolved SDCs read back with hand-off files
alone time every port within 0.8 ps of sign-off::

    mcf func setup SS: 389 ports, largest difference -0.1 ps at out_data[52], 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks
    mcf func hold FF: 384 ports, largest difference -0.3 ps at scan_out[15], 0 over 1 ps, 3 inputs held to sign-off's endpoint slacks
    mcf_slice func setup SS: 410 ports, largest difference +0.1 ps at disp_in_word[26], 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks
    mcf_slice func hold FF: 410 ports, largest difference +0.8 ps at dist_data[122], 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks

The released levels' hand-off was not written again in this build, since
its inputs are byte-equal to those of the 1.1 hand-off.

Release runs
------------

The grade's two release runs (``make release-mcf_slice_1100`` and then
``make release-mcf_1100``) ran one at a time on the same build, from commit
07d6d7a, which adds the record. The top's run took 70 minutes, 63 of them in
DRC beside 41 in mutants::

    SIGNOFF PASS mcf_slice_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mcf_1100: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       21 of 21 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

The release runs of the released configurations were not made again: their
layouts are byte-equal to those whose release runs passed in release 1.1.

Released builds
---------------

The grade builds in ``build/flow-1100`` and reads nothing that the released
stages write but the 1.0 final DEFs for its frozen checks. In the clean
checkout of c3dc473 the released layouts were built first, and all 13
released views matched the manifest committed from the recorded build of
b863fe9 (``make released-views``: 13 unchanged, 0 failed), the GDS record by
record with the header dates aside. ``released-views-selftest`` changes one
byte of the slice GDS's library name, and the check then fails on that file
alone.

What the runs left out or estimated
-----------------------------------

- The SRAM views are typical only, so the SRAMs' timing, power and drop are
  estimates at the grade as at 1.0. Leakage is at TT, sign-off's power
  corner.
- The released configurations were not signed off again in the clean run:
  ``make signoff-1100`` signs off the grade alone, and the released
  layouts' views are byte-equal to those of the recorded 1.1 build, whose
  runs and release runs passed (Release 1.1).
- The drop at coarser bump pitches (Integration notes, Coarser bump plans)
  was judged at 1.0 power and not run again at the grade's.
- The grade's flat hold margin, +10.3 ps at FF, is 2.4 ps thinner than that
  of 1.0; the hold margins of the flow were not changed for the grade.
- The 1.0 layouts were timed at 909 ps by sign-off's slack and clocks checks
  only, and the first grade top's failing paths were read from the flow's
  final report, since its database was replaced by the second build.
- The bench was run in the sign-off command's simulator, not in the one named
  in ``tools/``.
- The bench is that of 1.1, locked: faults in it found on the way would be
  listed here, not fixed, and none was found.
