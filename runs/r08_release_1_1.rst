Release 1.1
===========

Release 1.1 is the register-port ECO on the routed 1.0 top, with the
corrections to the hand-off. This record covers the ECO stage as it was
developed on the working tree, the review of the change, and one ``make
signoff SIGNOFF_FLAGS=--record`` of a clean checkout of commit b863fe9 (an
empty ``build/``), which built the 1.0 layouts and the ECO and signed off all
three configurations. ``make handoff`` then ran on the same build from
commit e2eeae5, which changes only how ``make release`` orders its runs.

The patch
---------

``eco/mcf_eco1/rtl.patch`` changes three files of the top and none of the
slice. ``mcf_regs`` keeps the ``DISP_SELECT`` value of each access in a new
register, ``access_select``, taken as the request reaches the core side and
not cleared by the core reset, and issues the slice request from it. It also
registers ``drained_q`` (``IDLE`` and every output credit back) for
``STATUS[2]``. ``mcf_distributor`` gives that credit count to the port as
``credits_full``. ``eco/mcf_eco1/tb.patch`` adds the bench's checks of the
three changes to the twelve 1.0 runs (Testbench, Release 1.1).

Synthesis of the patched RTL with the 1.0 script gave 12,918 cells against
12,884, and 4,606 registers against 4,599.

Finding the change
------------------

A first cone script compared the two netlists structurally, gate type by gate
type with symmetric inputs sorted. It marked 1,466 register inputs as changed
and would have carried 4,197 gates into the layout, because synthesis had
restructured the distributor's logic around the new credit compare. The
script now simulates both netlists on 5,120 patterns, a fifth of them with
every source biased towards 1 or 0, and compares each register input's value
and the registers and ports its cone reads. A first version with unbiased
patterns alone missed ``request_slice`` and ``request_addr[7:5]``: their load
enable is a decode of nine register bits, and together with a differing
select bit 1,024 even patterns did not hit it once. With the bias and the cone support the script
finds the 14 inputs that the patch changes::

    eco cones: 14 endpoints changed, 7 new registers, 30 new gates, 25 nets taken from the routed layout, 10 gates left unread

The ECO stage
-------------

``flow/eco_function.tcl`` runs in a flow variant of its own (``eco1``) on a
copy of the routed 1.0 top, and the stock final steps write its DEF, netlist
and GDS. Its log::

    eco: 37 cells added, 10 removed
    eco: 47 fill cells make room for the new cells
    eco: u_regs.access_select\[0\]$_DFFE_PP_ on leaf clknet_leaf_32__06208_, scan behind u_regs.request_slice\[2\]$_DFFE_PP_
    eco: u_regs.drained_q$_DFF_P_ on leaf clknet_leaf_21__06208_, scan behind u_distributor.credits\[1\]$_DFF_P_
    scan stitch: chain 32 on clk holds 4541 flops
    scan stitch: chain 33 on reg_clk holds 61 flops
    eco: 89 nets to route again
    eco: worst slack max 118.9 at ss, worst slack min 13.0 at ff

The detailed route of the 89 nets reached no violation in its fifth pass. The
whole stage takes 6 s, the final steps 7 s and the GDS 30 s.

Two runs failed before that one:

- The first placed each new cell by clearing the fill within 4 um of its
  point and legalising with every other cell held. That removed 2,539 fill
  cells. Each new cell now takes the nearest run of fill wide enough for it,
  47 fill cells in all.
- The new flops were first named without escaping the brackets of their
  register names, as the layout writes the other registers. Sign-off's
  parasitics check then found 21 nets without parasitics, the D, QN and SI
  nets of the seven flops, because the DEF's names no longer matched the
  netlist's. With the escaped names it passes.

Review
------

The change was reviewed against the interface and the patched RTL before its
sign-off (Design review, Review of the register-port ECO). The bench patch
then in hand was the 1.0 bench, three rows of the interface were inexact, and
a register-reset pulse shorter than a ``reg_clk`` cycle may replay an
abandoned access in the 1.0 RTL. The interface was corrected, the bench patch
was written from the corrected interface, separately from the RTL patch, and
the short pulse stays listed as a known weakness.

The clean run
-------------

``make signoff SIGNOFF_FLAGS=--record`` of b863fe9 built every stage in about
15 minutes and ended ``signoff: all passed`` after 3 hours, most of it the
three whole sign-off runs one after the other::

    SIGNOFF PASS mcf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mcf_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO configuration's frozen check and goals::

    pass placement: 0 changes         (frozen.except allows 10 changes)
    pass clock_tree: 0 changes        (frozen.except allows 7 changes)
    cells_added 37 (at most 46), cells_removed 10 (at most 10), cells_moved 0 (at most 0), nets_rerouted 140 (at most 200)

The own checks on the ECO database (``own-checks TOP_CONFIG=mcf_eco1``)::

    own-flat-timing: PASS clk skew 46.5 ps over 97,319 sinks in func_SS (limit 100 ps), setup +62.9 ps in func_SS, hold +12.7 ps in func_FF (limit 0)
    own-slvt-share: PASS SLVT 4.3% of 537,000 cells (limit 32%), slice 4.4% of 64,350 eight times, top 1.9% of 22,200
    own-idle-power-ratio: PASS idle 3.8% of the workload's standard-cell power (limit 15%), 9.86 mW against 258.63 mW over the top and 8 slices
    own-ir-sum: PASS static drop 0.89% (limit 3.0%), slice 0.33% (share 0.5%), top 0.56% (share 2.5%)
    own-floorplan-targets: PASS slice starting utilization 52.2% (target 53% +-1.5%), widest channel 4.32 um between u_slice7 and u_slice6 (limit 12 um), narrowest 4.32 um
    own-latency: PASS latency 7114 cycles (7114 to 7114 over the runs), D = 7114 cycles exactly
    6 passed, 0 failed

The same six passed on the 1.0 top with the figures of release 1.0. The
routed netlists of the slice, the 1.0 top and the ECO top were each proved
``EQUIVALENT`` to their RTL, the ECO's to the patched RTL, with ``scan_en``
held at 0. On the ECO database::

    SCAN SHIFT PASS: 34 chains over 13647 edges, flops found 2895 (chains 0-31), 4541 (chain 32), 61 (chain 33) (4 s)
    RESET X NETLIST PASS: 2 runs
    RESET X RTL PASS: 4 runs

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mcf`` (1.0)
     - ``mcf_eco1`` (1.1)
   * - setup slack, SS
     - +129.8 ps
     - +129.8 ps
   * - hold slack, FF
     - +12.7 ps
     - +12.7 ps
   * - clock skew, port skew
     - 34.1 ps, 29.0 ps
     - 34.3 ps, 29.2 ps
   * - power on the workload, TT
     - 644.02 mW
     - 644.03 mW
   * - static drop
     - 0.56%
     - 0.56%
   * - placed cells, synthesized cells
     - 22,173, 12,876
     - 22,200, 12,910
   * - wire length
     - 452,733 um
     - 453,151 um
   * - mutants caught, all and control
     - 90%, 85%
     - 90%, 85%
   * - lines and branches covered
     - 100%, 99.8%
     - 100%, 99.8%
   * - DRC markers judged, LVS shorts
     - 0, 0
     - 0, 0

A working-tree run of the layout with the unescaped flop names read +10.2 ps
of hold on a new scan link (``access_select[4]`` to ``request_addr[0]``),
with those nets unextracted. With the names fixed, the worst hold path is the
1.0 path at +12.7 ps.

The slices
----------

No ECO stage writes under the slice's results. In the clean build the
slice's final DEF, LEF and Liberty views are byte-equal to those of the
release 1.0 build, and its GDS is equal to 1.0's record by record apart from
the dates in the library and structure headers, which KLayout writes anew at
each build (compared with a short script that reads the GDS records, not
committed).

Hand-off corrections
--------------------

``make handoff`` of the clean build handed off the slice and the ECO top and
passed its checks: the top's Liberty views agree with its layout as the 1.0
top's did (within 0.1 ps of the 1.0 figures), and the resolved SDCs time
every port within 0.5 ps of sign-off in both modes at both levels::

    mcf func setup SS: 389 ports, largest difference +0.0 ps at reg_rdata[28], 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks
    mcf func hold FF: 381 ports, largest difference +0.4 ps at scan_out[18], 0 over 1 ps, 6 inputs held to sign-off's endpoint slacks
    mcf_slice func setup SS: 410 ports, largest difference +0.3 ps at dist_active, 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks
    mcf_slice func hold FF: 410 ports, largest difference +0.5 ps at merge_data[3], 0 over 1 ps, 0 inputs held to sign-off's endpoint slacks

The corrections:

- The resolved SDCs read back with hand-off files alone matched sign-off's
  port slacks within 0.5 ps at both levels and in both modes on the 1.0
  layouts (Integration notes, Resolved constraints). The first version read
  the flow's own extraction and differed by up to 50 ps at the top, because
  that extraction gives 8 to 9% more wire capacitance than sign-off's. The
  hand-off now also holds sign-off's parasitics, and the check reads those.
- The top's drop at bump pitches of 72, 88 and 104 um, each from a drop-only
  sign-off run of the 1.0 layout with its own ``--out``: 1.34%, 2.38% and
  2.73% on ``VSS``, so 88 um is the coarsest plan of the same form within the
  top's 2.5% share (Integration notes, Coarser bump plans).
- CI now runs the feed-point script on its top floorplan and compares the
  result with both top configurations. It fails on a list with one point
  moved by 1 um, which ``ci-sources-selftest`` shows.

Release runs
------------

The first start of ``make -j 3 release`` on the recorded build ran beside
CI, and the machine ran out of memory: the kernel killed three of the mutant
proofs' processes (about 8 to 10 GB each), one in the ECO's release run, and
CI's ``function-mcf`` failed its mutants check at 83% because two survivors
that are otherwise proved equivalent went unproved. Everything was stopped,
and CI then passed alone. A second start of the three release runs alone
peaked above 42 GB: the kernel killed a mutant proof of the 1.0 top's run
and then the ECO's run itself. The 1.0 top's run was stopped, since that
layout is byte-equal to release 1.0's, whose release run passed, and the
ECO's run was made again alone. ``make release`` now runs them one at a
time::

    SIGNOFF PASS mcf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcf_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The 1.0 top's release run was then made alone on the same build, from a
checkout of 0e4a6fd, in 53 minutes, most of them in DRC (3,152 s) beside the
mutants (2,073 s)::

    PASS  mutants      2 of 2 items passed, 2073 s
    PASS  drc          3 of 3 items passed, 3152 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check of each found its figures within 2% of
``runs/signoff.csv`` as the recorded run wrote them. Between them the three
runs are ``make release`` of the recorded build, made one target at a time.

What the runs left out or estimated
-----------------------------------

- The sign-off command's own notes of release 1.0 hold for the ECO as well:
  DRC on 504 of the top's 2,520 windows, no device-level LVS on this kit,
  SRAM power and drop on their typical views.
- No sign-off mutant fell in the ECO's RTL lines. The new checks were seen to
  fail on RTL variants made by hand instead (Testbench, Release 1.1). The
  surviving mutants are those of 1.0 (top 4, 22, 23, 90, 102 and 109, slice
  12, 13 and 26).
- The bench was run in the sign-off command's simulator, not in the one named
  in ``tools/``.
