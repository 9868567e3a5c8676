Release 1.3
===========

Release 1.3 is the compact derivative of the 1.0 GHz block: the 1.0 slice and
the 1.1 top in a smaller outline at 62% starting utilization, with spare
cells at both levels (specification, Compact derivative). This record covers
the floorplan study, each build's change and what it gained, one ``make
signoff-compact SIGNOFF_FLAGS=--record`` of a clean checkout of commit
f3bce57 whose top failed DRC, the fix, a second clean run of commit d279975
(each from an empty ``build/``), the further DRC draws, the release runs and
the hand-off.

Floorplan study
---------------

The frozen netlist (the 1.0 slice synthesis, byte-equal in the derivative's
build) was placed and globally routed in the new outline before any routed
build, with the 1.0 settings first. Each step below changed what the check,
the density figures or the congestion report called for.

- Outline of 146.88 x 151.2 um with the core on the die, soft halos, the
  1.0 placement density of 0.56. The placer raised its target to 0.644, the
  least it could reach (``GPL-1004``: 0.643), and the layout check failed on
  the halo of pair 7's A macro, 12.3% logic against 10%.
- Placement density 0.70 (the least feasible plus a tenth). Setup +45.7 ps
  at placement, but the same halo held 13.7%: 28 ingest flops at the
  macro's pins. The 1.0 slice holds 7.1% at most in any halo.
- Halos as partial blockages of 5%. The detailed placer rejected the 1,716
  fixed end caps and taps under them (``DPL-9532``), and after global
  placement alone a halo still held 12.2%.
- Hard halos in global placement, made soft after it. Global placement left
  9.4% at most, and the detailed placer then moved cells back into pair 7's
  halo (10.2%). A wider select gap between the south pairs (16.2 um) gave
  10.1% and was taken back.
- Hard halos cut into pieces of rows around the fixed cells, kept through
  detailed placement and made soft by the clock tree step. The halos hold
  0.3% logic at most, and setup at placement rose to +72.3 ps.

With the last floorplan the worst setup endpoints at placement were the
peak finder's divider remainder, the wall filter's sums and the interpolator
products, the same deep arithmetic as in 1.0, with no SRAM or port path among
them. The placement's congestion report put its few hot spots in the centre
column above the south pairs (x = 78 um, y = 46 to 56 um), one or two tracks
over horizontally. Global routing left 12 gcell edges one track over the
adjusted capacity, all with free tracks (the 1.0 slice had one), setup
+34.9 ps (1.0: +48.8 ps) and hold at the margin, so the slice went on to
detailed routing.

Builds
------

First routed derivative (bf247dd). The slice routed with no violation, and
its work sign-off (``--only`` the layout and timing checks, its own
``--out``) read +52.6 ps setup and +11.0 ps hold with every check passing.
The first compact top stopped at global routing: no access point for any of
the 3,280 slice pins (``DRT-0073``). With the core on the die, the rails and
their vias on the north core edge reached 0.023 um past the die, and the
slice abstract's obstruction covered the pin edge. The core now stands
0.54 um below the north edge and 2.16 um above the south edge (the macros'
track grid), which keeps the die at 146.88 x 151.2 um and the starting
utilization at 62.8%. The top then routed with no violation and read
+137.5 ps and +12.7 ps, with ports and pin order frozen against the routed
1.0 top. Timed flat, both levels read +52.6 ps and +10.0 ps at FF, worst
inside the slices on the realign window's shift register, and 55.1 ps of
skew over 97,319 sinks.

Spared derivative (4fc8806). The spare kits go in after global placement
and the slice repairs hold to 25 ps, set from that flat figure. The first
spare grid set each kit on one point, moved to the nearest row where the
point fell on a macro; at the north-west corner a kit was split over 53 um by
legalization, and the spare-cell check found 322 logic cells with fewer than
seven spare flops within 40 um. Each kit now stands on a clear window of rows
(8 x 4.32 um), and the kits lie within 6.3 um of their centres after
routing. The scan reorder step had to skip the dont_touch spare buffers, and
the layout check to leave the spare flops out of its chain trace.

First clean run (f3bce57)
-------------------------

``make signoff-compact SIGNOFF_FLAGS=--record`` of a clean checkout of
f3bce57 built the released layouts, the grade and the derivative from an
empty ``build/`` and signed off the slice::

    SIGNOFF PASS mcf_slice_compact: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The top passed every check but DRC, which it failed after 52 minutes::

    FAIL  drc          3 of 4 items passed, 3091 s
            fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm' at (413.00, 5.53) in mcf, (412.96, 5.53) in mcf, (413.00, 7.83) in mcf and 31 more; stock blocks have none
            note: the deck ran on 415 of the die's 2074 windows; --seed draws others
    SIGNOFF FAIL mcf_compact (not signed off): 28 passed; failed: drc; not applicable: lock, antenna, rebuilt, faults, record

All 34 markers lie inside slices, in pairs 38 nm apart, at x = 94.80 and
108.40 um in the slice's own coordinates and within the south row of banks:
the pin edges of pair 7's banks (A mirrored with its pins east at 94.858 um,
B with its pins west at 108.378 um). The bank's M4 supply stripes begin
0.048 um inside the pin edge, beside its 0.024 um pin squares, and in the
compact outline an M5 strap of the slice grid crosses the stripes' ends at
both banks (a strap at 94.74 to 94.86 um, and one at 108.432 to
108.552 um). The vias that the grid drops there put their M4 36 and 38 nm
from the ends of the wires that the router ends on the pin squares, and the
router cannot move either. In the 1.0 and the 1.1 GHz grade slices the
nearest such via's M4 stands 0.138 um inside a pin edge, 114 nm from the
wires (``make sram-pin-vias`` on the build of the second clean run, which
also gives 0.138 um in the compact slice; on the first clean run's compact
slice it fails, at 0.060 um in bank 7A and 0.062 um in bank 7B). The
slice's own DRC passed in five draws of that build (the clean run's and
seeds 1 to 4, 132 distinct windows of 240). Only one window among them
reached a pin edge of pair 7 (seed 4, the upper 5.5 um of bank A's edge),
and none showed a marker there. The top's draw, over eight copies of the
slice, showed markers at six of the sixteen pin edges of pair 7 (bank B in
slices 2, 3, 5, 6 and 7, bank A in slice 7).

The fix (d279975) removes, after the compact slice's grid is built, each
M4 via that comes within 0.1 um of an SRAM pin edge: 28 at each bank of pair
7 and none elsewhere; each of those banks keeps 336 vias from the other
straps that cross its stripes. The floorplan, the netlist and the other
settings are unchanged.

Second clean run (d279975)
--------------------------

``make signoff-compact SIGNOFF_FLAGS=--record`` of a clean checkout of
d279975 built everything again from an empty ``build/``. It ran::

    SIGNOFF PASS mcf_slice_compact: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcf_compact: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    own-flat-timing: PASS clk skew 40.2 ps over 97,319 sinks in func_FF (limit 100 ps), setup +56.0 ps in func_SS, hold +11.3 ps in func_FF (limit 0)
    own-slvt-share: PASS SLVT 3.9% of 565,981 cells (limit 32%), slice 4.0% of 68,128 eight times, top 1.8% of 20,957
    own-idle-power-ratio: PASS idle 3.8% of the workload's standard-cell power (limit 15%), 9.94 mW against 260.25 mW over the top and 8 slices
    own-ir-sum: PASS static drop 0.96% (limit 3.0%), slice 0.32% (share 0.5%), top 0.64% (share 2.5%)
    own-floorplan-targets: PASS slice starting utilization 62.8% (target 62% +-1.5%), widest channel 4.32 um between u_slice7 and u_slice6 (limit 12 um), narrowest 4.32 um
    own-latency: PASS latency 7114 cycles (7114 to 7114 over the runs), D = 7114 cycles exactly
    6 passed, 0 failed
    pass  mcf: sources.VDD of signoff/mcf_compact.toml holds 720 points, 0 missing and 0 extra against the 720 written
    pass  mcf: sources.VSS of signoff/mcf_compact.toml holds 644 points, 0 missing and 0 extra against the 644 written
    SCAN SHIFT PASS: 4 chains over 8709 edges, flops found 2895 (chains 0-3) (2 s)
    SCAN SHIFT PASS: 34 chains over 13647 edges, flops found 2895 (chains 0-31), 4541 (chain 32), 61 (chain 33) (6 s)
    RESET X NETLIST PASS: 2 runs
    RESET X RTL PASS: 4 runs
    released views: 23 files in /var/cache/mcf-clean18/main/build, 23 unchanged, 0 failed
    released views check fails on the changed GDS, as it must
    signoff-compact: all passed

The slice run took 25 minutes and the top's 56, 55 of them in DRC (415 of
the top's 2,074 windows) beside 31 in mutants. Both frozen checks passed
with 0 changes (the slice's ``ports``, the top's ``ports`` and
``pin_order``), and the goals read 22,208 um2 (at most 22,300) and
199,874 um2 (at most 202,000). The routed netlists of both levels were
proved equivalent to their RTL with ``scan_en`` held at 0 (the slice's to
``rtl/``, the top's to the patched copy), each ending ``Verdict:
EQUIVALENT (exit 0)``. The derivative's figures are recorded under
``mcf_slice_compact`` and ``mcf_compact`` in ``runs/signoff.csv``; the
released rows are unchanged. The slice's figures equal those of the first
clean run to the last digit: the removed vias lie over the SRAMs, where no
signal is routed.

The spare-cell check of the routed layouts::

    spares: mcf_slice: 1075 cells in 25 clusters, 140.7 um2, 1.07% of the standard-cell area of 13,174 um2, 175 flops
    spares: cells of a cluster lie within 6.3 um of its centre (widest r2c3)
    coverage: 67,053 logic cells, worst _055105_ (INVx1_ASAP7_75t_L) at (133.87, 150.39) um with 37 spares, 7 of them flops, in reach
    spares: PASS
    selftest: without spare flops (175 cells removed): exit 1, caught; coverage: 67,053 logic cells short of the rule
    selftest: without cluster r4c4 (43 cells removed): exit 1, caught; coverage: 602 logic cells short of the rule
    spares: mcf: 559 cells in 13 clusters, 73.2 um2, 0.54% of the standard-cell area of 13,619 um2, 91 flops
    spares: cells of a cluster lie within 5.4 um of its centre (widest r0c5)
    coverage: 20,398 logic cells, worst _14371_ (INVx1_ASAP7_75t_L) at (295.06, 156.06) um with 37 spares, 7 of them flops, in reach
    spares: PASS

A kit holds 43 cells (5.6 um2), of which 7 ``SDFHx1`` flops take
2.55 um2.

Pictures
--------

Drawn by ``make compact-images`` from the build of the second clean run:
the routed slice and top (M5 and above), and the spare kits of each level.

.. image:: ../doc/images/mcf_slice_compact_routed.png

.. image:: ../doc/images/mcf_compact_routed.png

.. image:: ../doc/images/mcf_slice_compact_spares.png

.. image:: ../doc/images/mcf_compact_spares.png

Further DRC draws
-----------------

Sign-off's DRC of an ASAP7 block checks a fifth of its 10 um windows, drawn
at random. Beside the clean run's own draw, four more ran at the slice and
one more at the top (``signoff run ... --only drc --seed N``, each with its
own ``--out``), on the build of the second clean
run. The DRC report names no window, so ``scripts/drc_windows.py`` takes
each window's place from the extent of the clipped M5 and M6 shapes in the
window GDS that the check writes.

The draws were run by the commands that ``make compact-drc-draws`` holds
(same seeds, jobs and folders), started by hand beside the clean run rather
than through make, and the window count by ``scripts/drc_windows.py`` on
their folders and the whole runs' own. Each draw's DRC check and the count:

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - judged markers
     - markers in rules that stock blocks break too
   * - ``mcf_slice_compact``
     - whole run (no seed)
     - 48 of 240
     - 0, PASS
     - 42,572
   * - ``mcf_slice_compact``
     - seed 1
     - 48
     - 0, PASS
     - 40,671
   * - ``mcf_slice_compact``
     - seed 2
     - 48
     - 0, PASS
     - 41,693
   * - ``mcf_slice_compact``
     - seed 3
     - 48
     - 0, PASS
     - 42,429
   * - ``mcf_slice_compact``
     - seed 4
     - 48
     - 0, PASS
     - 41,605
   * - ``mcf_compact``
     - whole run (no seed)
     - 415 of 2,074
     - 0, PASS
     - 413,764
   * - ``mcf_compact``
     - seed 1
     - 415
     - 0, PASS
     - 427,732

The five slice draws covered 132 distinct windows of 240 (55%), and the two
top draws 641 of 2,074 (31%), by the windows' places as the script takes
them from the clipped M5 and M6 extents; two windows with the same extents
count once, so the distinct counts are at most the true ones. The slice
draws of this build are the windows of the first clean run's draws, since a
seed draws the same windows on the same outline. The top's seed-1 draw took
86 minutes at four jobs beside the whole runs.

Before and after
----------------

The 1.0 figures are those of the recorded clean run of b863fe9 (Release 1.1):
the 1.0 slice and the 1.1 top at 1.0 GHz (``mcf_eco1``), the block that the
derivative reproduces; its global-route figures are the 1.0 top's, from which
the ECO was made. The derivative's are from the second clean run. Power is
on the bench's workload at TT, leakage at TT, drop at each one's own power.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mcf_slice`` (1.0)
     - ``mcf_slice_compact``
     - ``mcf_eco1`` (1.0 GHz, 1.1 top)
     - ``mcf_compact``
   * - die
     - 168.48 x 164.16 um, 27,658 um2
     - 146.88 x 151.2 um, 22,208 um2 (-19.7%)
     - 691.2 x 356.4 um, 246,344 um2
     - 604.8 x 330.48 um, 199,874 um2 (-18.9%)
   * - core (sign-off's figure)
     - 26,239 um2
     - 21,812 um2 (-16.9%)
     - 15,578 um2
     - 13,619 um2
   * - starting utilization of the slice
     - 52.2%
     - 62.8%
     - a slice figure
     - a slice figure
   * - cell area, final utilization
     - 9,470 um2, 59.8%
     - 9,821 um2, 73.5%
     - 3,357 um2
     - 3,300 um2, 92.4% of the top's own rows (flow)
   * - wire length
     - 454,736 um
     - 421,897 um
     - 453,151 um
     - 409,543 um
   * - global route, gcell edges over the adjusted capacity (all with free tracks)
     - 1
     - 6
     - 25 (1.0 top)
     - 11
   * - setup slack, SS
     - +63.4 ps
     - +56.0 ps
     - +129.8 ps
     - +94.4 ps
   * - hold slack, FF
     - +14.7 ps
     - +19.3 ps
     - +12.7 ps
     - +11.3 ps
   * - flat setup, hold over both levels
     - see the top
     - see the top
     - +62.9 ps, +12.7 ps
     - +56.0 ps, +11.3 ps
   * - clock skew, port skew
     - 15.4 ps, 7.8 ps
     - 17.5 ps, 9.3 ps
     - 34.3 ps, 29.2 ps
     - 18.6 ps, 13.9 ps
   * - flat skew over every sink
     - see the top
     - see the top
     - 46.5 ps
     - 40.2 ps
   * - SLVT share
     - 4.4%
     - 4.0%
     - 4.3% of both levels
     - 3.9% of both levels (top 1.8%)
   * - leakage, TT
     - 2.28 mW
     - 2.29 mW
     - 0.037 mW (own cells)
     - 0.034 mW (own cells)
   * - power on the workload
     - 78.4 mW (48.2 in SRAMs)
     - 78.7 mW (48.2 in SRAMs)
     - 644.0 mW
     - 645.7 mW
   * - idle over workload cell power
     - see the top
     - see the top
     - 3.8% (9.86 of 258.63 mW)
     - 3.8% (9.94 of 260.25 mW)
   * - static drop (share)
     - 0.33% (0.5%)
     - 0.32% (0.5%)
     - 0.56% (2.5%)
     - 0.64% (2.5%)
   * - both levels added
     - see the top
     - see the top
     - 0.89% (3%)
     - 0.96% (3%)
   * - placed cells, synthesized cells
     - 64,350, 51,869
     - 68,128, 51,869
     - 22,200, 12,910
     - 20,957, 12,902
   * - spare cells
     - none
     - 1,075 in 25 kits, 140.7 um2 (1.07% of the standard-cell area)
     - none
     - 559 in 13 kits, 73.2 um2 (0.54%)
   * - mutants caught, all and control
     - 90%, 100%
     - 90%, 100%
     - 90%, 85%
     - 90%, 85%
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0 (five draws, 132 of 240 windows)
     - 0, 0
     - 0, 0 (two draws, 641 of 2,074 windows)

The denser slice has 5.9% more placed cells and 3.7% more cell area than
1.0: the 1,075 spare cells and 2,703 more repair and tree cells, with hold
repaired to 25 ps where 1.0 repaired to 22 ps. Its wire is 7.2%
shorter, the cells lying closer together, and its setup slack 7.4 ps less,
on the same deep arithmetic paths. Power and leakage stay within 0.5%,
since the SRAMs take 61% of the slice's power and the added cells are small
buffers and tied spares.

Release runs and hand-off
-------------------------

The derivative's two release runs (``make release-mcf_slice_compact`` and
then ``make release-mcf_compact``) ran one at a time on the build of the
second clean run, in its checkout, against the record that the clean run
wrote there (the rows committed as d8f0779)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mcf_slice_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcf_compact: 30 passed; not applicable: lock, antenna, rebuilt, faults

The top's run took 57 minutes, nearly all of it in DRC (3,454 s, with the
mutants' 1,695 s beside it); the slice's took 23.

The first ``make handoff-compact`` on that build (commit d279975) wrote both
levels and passed the top's view check, but its read-back of the slice's
resolved SDCs failed: every port's hold slack at FF differed from sign-off's
by 1.9 ps::

    mcf_slice func hold FF: 410 ports, largest difference +1.9 ps at scan_out[3], 410 over 1 ps, 0 inputs held to sign-off's endpoint slacks

The hand-off resolved each mode's SDC at SS only, while sign-off picks the
register nearest the mean clock arrival in each corner's session; in the
compact slice the two picks differ, by 1.9 ps of arrival at FF (in the
released slices they had agreed within 1 ps). From 07ea97b each mode is
also resolved at FF, into ``LEVEL.MODE.ff.resolved.sdc``, and read back for
hold with it (Design review, CD9). ``make handoff-compact`` of 07ea97b on the
same build then passed::

    mcf_slice func setup SS: 410 ports, largest difference +0.0 ps at disp_in_word[22], 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks
    mcf_slice func hold FF: 410 ports, largest difference +0.0 ps at dist_data[11], 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks
    mcf_slice shift setup SS: 410 ports, largest difference -0.0 ps at merge_data[31], 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks
    mcf_slice shift hold FF: 410 ports, largest difference +0.0 ps at dist_data[11], 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks
    mcf func setup SS: 389 ports, largest difference +0.2 ps at out_data[47], 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks
    mcf func hold FF: 369 ports, largest difference +0.0 ps at scan_out[15], 0 over 1 ps, 18 inputs held to sign-off's endpoint slacks
    mcf shift setup SS: 389 ports, largest difference -0.2 ps at in_data[46], 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks
    mcf shift hold FF: 369 ports, largest difference +0.0 ps at scan_out[15], 0 over 1 ps, 18 inputs held to sign-off's endpoint slacks

The top's Liberty views agreed with its layout within 10.2 ps at SS and
5.6 ps at FF without the CRPR credit (up to 62.3 ps pessimistic with it), as
the released top's did.

The released levels' hand-off was not written again in this build: their
sign-off runs, whose parasitics the hand-off copies, were not run here, and
the hand-offs of releases 1.1 and 1.2 stand with the SS resolved SDCs
alone.

What the runs left out or estimated
-----------------------------------

- The SRAM views are typical only, so the SRAM paths, the power and the drop
  are estimates, as in every release.
- DRC checks sampled windows: the draws above cover 55% of the slice's
  windows and 31% of the top's, not every window. The first clean run showed
  that a fault repeated in every slice can escape five slice draws; the
  top's draws cover the slice's area again in eight copies.
- The spare cells have not been used in a trial fix: their kinds, count and
  reach are checked, but no metal-only ECO was routed with them.
- The released configurations were not signed off again: their 23 final
  views equal the committed manifest in the clean build, and their sign-off,
  release runs and hand-off are those of releases 1.1 and 1.2.
- Coarser bump pitches than 40 um were not judged at the derivative's power.
