Release 1.4
===========

Release 1.4 adds the framing-error clear and the function revision in ``ID``
to the compact die of release 1.3, as a change in metal and vias alone, made
from the top's spare cells on the routed 1.3 top (specification,
Framing-error clear ECO). This record covers the cone and the choice of
spares, each route of the ECO stage and what it gained, one
``make signoff-eco2 SIGNOFF_FLAGS=--record`` of a clean checkout of commit
de8186e (from an empty ``build/``), the DRC windows of the changed metal, the
further slice DRC draws, the release run and the hand-off.

Cone and spares
---------------

The patched RTL, synthesized with the compact top's script, changes the next
state of 18 registers: ``frame_error``, the 16 bits of ``frame_errors`` and
``core_rdata[1]``. The cone script also flags ``awake``, ``ready_q`` and
``slice_state[1]``, whose cones read more registers after synthesis but
agree on its 5,120 patterns, and the patch leaves them as they are. The
gate patch (``eco/mcf_eco2/gates.txt``) builds the 18 new inputs from the
routed netlist's own nets:

.. list-table::
   :header-rows: 1

   * - part
     - gates
     - reads
     - drives
   * - clear
     - 7: three ``AND4x1``/``AND3x1`` decodes, one ``AO32x1`` for the write
       kind, two ``INVx1`` and the final ``AND4x1``
     - ``hold_addr``, ``hold_lower[1]``, ``hold_write``, ``rewrite``,
       ``access``, ``rst_regs_n``
     - ``clear`` and, through an ``INVx2``, ``clear_n`` (34 pins)
   * - error of the clear's cycle
     - ``INVx1`` and ``AND4x1``
     - ``bc_valid``, ``bc_error``, ``rst_dist_n``, ``clear``
     - bit 0 and the flag
   * - count and flag
     - 17 ``AO32x1``: the old input ANDed with ``clear_n``, bit 0 and the
       flag ORed with the cycle's error
     - the old D nets
     - the 17 D pins
   * - ``ID`` revision
     - ``AND4x1``, ``AND3x1``, two ``AO32x1``
     - ``hold_addr``, ``access``, ``hold_write``, the old D net of
       ``core_rdata[1]``
     - its D pin

The spare script takes, for each gate, the nearest free spare of its kind to
the mean place of the cells that the gate reads and drives (Manhattan
distance between cell origins). The counter stands beside kit ``r0c5`` and
the register block between ``r0c5`` and ``r0c6``, so those two kits and
``r0c4`` give all 31 gates:

.. list-table::
   :header-rows: 1

   * - kit
     - gates used
     - kinds
     - farthest load
   * - ``r0c4``
     - 9
     - 8 ``AO32x1`` (flag, bits 8 to 11 and 13 to 15), 1 ``AND4x1``
     - 46.8 um
   * - ``r0c5``
     - 15
     - 8 ``AO32x1`` (bits 0 to 6 and 12), 2 ``AND4x1``, 1 ``AND3x1``,
       3 ``INVx1``, 1 ``INVx2``
     - 50.9 um (``clear_n`` to bit 15)
   * - ``r0c6``
     - 7
     - 4 ``AO32x1`` (bit 7, the write kind, the ``ID`` decode and bit 1),
       2 ``AND4x1``, 1 ``AND3x1``
     - 52.2 um

Eight ``AO32x1`` a kit is what limits the choice: nine of the seventeen
masking gates come from ``r0c4`` and ``r0c6``, 32 to 52 um from their flops.
Their paths keep 80 ps of setup at SS (below), so no buffer from a kit was
put on them.

Routes of the ECO stage
-----------------------

Each route starts from a copy of the routed 1.3 database, rewires the
spares and routes again only the nets whose pins change. The first used the
patch's first form, 29 gates that took the true values of three registers
from inverters already in the layout (75 such nets); the others use the 31
gates above (77 nets: 31 gate outputs, 18 old register inputs, 20 nets that
gain loads and 8 spare ties that lose them). Each route takes under ten
seconds, and each was judged by the wires that it changed against the start
(``scripts/eco_wires.py``).

.. list-table::
   :header-rows: 1

   * - route
     - change
     - result
   * - 1
     - incremental global and detailed route on the flow's layers
     - 0 violations, 84 nets rerouted (9 neighbours), wires changed on M1
       to M7. Only M8 and M9 could be frozen. Every rewired net had run no
       higher than M5 before, but the global router guided them up to M7,
       and three sources of the patch (the true values of ``bc_error``,
       ``hold_lower[1]`` and ``rst_regs_n``) were nets on M5 to M7.
   * - 2
     - the detailed router's top layer set to M5
     - stopped: it routes anew every net with wire above its top layer
       (3,330 nets, ``DRT-9675``), and 37,869 violations were left
   * - 3
     - global route limited to M2 to M5, and spare inverters for
       ``hold_lower[1]`` and ``rst_regs_n`` (31 gates)
     - 86 nets rerouted; the rewired nets still reached M6 and M7, so the
       layer range of the global route does not bind incremental routes
   * - 4
     - as 3, and the rerouted nets held to M2 to M5 by net (routing hook)
     - 0 violations, 87 nets rerouted (10 neighbours), wires and vias
       changed on M1 to M5 and V1 to V4 only; taken

Clean run (de8186e)
-------------------

``make signoff-eco2 SIGNOFF_FLAGS=--record`` of a clean checkout of de8186e
built every released level, the compact derivative and the ECO from an empty
``build/`` (the ECO's stages took under a minute) and ran:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``mcf_slice_compact``, whole run
     - SIGNOFF PASS, 28 passed
   * - ``mcf_eco2``, whole run (mutants and coverage on the locked bench with
       both bench patches)
     - SIGNOFF PASS, 29 passed: ``frozen`` 16 of 16 (``base_layers``,
       ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and
       M6 to M9, V5 to V9 and Pad, each 0 changes), ``goals`` 6 of 6
       (``cells_added``, ``cells_removed``, ``cells_moved`` 0,
       ``nets_rerouted`` 87 at most 87), ``rtl`` and ``equiv`` against the
       patched RTL and its synthesis, ``gatesim`` 24 of 24 (every run, the
       new register cases included, on the synthesized and the routed
       netlist with the slices as RTL), ``drc`` and ``lvs``
   * - own checks, six
     - all pass: flat setup +56.0 ps at SS and hold +11.3 ps at FF, skew
       40.4 ps over 97,319 sinks, SLVT 3.9%, idle 3.8%, drop 0.96%,
       starting utilization 62.8%, latency 7,114 cycles
   * - feed points, the project's equivalence proof, scan shift and four-state
       reset on the ECO netlist
     - pass: 720 and 644 points equal, EQUIVALENT, 34 chains shift, reset
       known at both levels and in the RTL
   * - paths through the new nets, wires, released views
     - as below; 33 of 33 views unchanged, and the check fails on one
       changed byte
   * - spares left
     - reported, the rule unmet near three kits (below)

The sign-off figures, against release 1.3's clean run (d279975):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (de8186e)
     - 1.3 (d279975)
   * - setup at SS, top
     - +81.0 ps (``frame_errors[0]`` to ``frame_errors[13]`` through the
       ECO's ``count13``)
     - +94.4 ps
   * - hold at FF, top
     - +11.3 ps
     - +11.3 ps
   * - clock skew, top
     - 18.8 ps
     - 18.6 ps
   * - power on the workload
     - 645.7 mW
     - 645.7 mW
   * - static drop, top
     - 0.57% ``VDD``, 0.64% ``VSS``
     - 0.57%, 0.64%
   * - placed cells, die
     - 20,957, 199,874 um2
     - 20,957, 199,874 um2
   * - wire length, top
     - 411,465 um
     - 409,543 um
   * - mutants, coverage
     - 90% and 85%, lines 100%, branches 99.8%
     - 90% and 85%, 100% and 99.8%
   * - spare cells left at the top
     - 528 in 13 kits (450 without ties)
     - 559

No sign-off mutant falls in the ECO's RTL lines: the survivors are the six of
1.3 (4, 22, 23, 90, 102 and 109), and the nearest drawn mutant, 11 (the read
capture condition of ``core_rdata``), is caught. The three deliberate bugs of
``tests/eco2_variants`` stand in for mutants of the new lines, and each is
caught (``make eco2-bench-selftest``). The one uncovered branch is the
counter's saturation, which no run reaches.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-paths`` times the worst setup and hold path through each of the
31 new nets from the whole run's parasitics, at the top's level with the
slice views and flat with the slices' netlists:

.. list-table::
   :header-rows: 1

   * - session
     - worst setup
     - worst hold
   * - top, SS
     - +80.0 ps through ``eco2_count13``
     - +100.2 ps through ``eco2_count0``
   * - top, FF
     - +490.2 ps through ``eco2_count11``
     - +46.2 ps through ``eco2_count0``
   * - flat, SS and FF
     - the same
     - the same

No new net reaches a slice, so the flat sessions give the top's figures.
Paths from the held register-port words have no hold check (their hold is
false against ``clk``), so four nets show setup only.

DRC of the changed metal
~~~~~~~~~~~~~~~~~~~~~~~~

The changed wires and vias lie in 23 of the top's 2,074 windows (columns 20
to 30, rows 15 to 17 of the 61 x 34 grid, x 198 to 307 um, y 146 to 175 um).
The whole run's draw checked all 23 (``scripts/drc_windows.py --changed``),
with 0 judged markers, so no further top draw was needed. The release run's
draw passed as well; its windows were not compared.

Slice DRC coverage
~~~~~~~~~~~~~~~~~~

Twenty further slice draws (seeds 5 to 24, ``signoff run
signoff/mcf_slice_compact.toml --only drc --seed N``, each with its own
``--out``, two at a time with three jobs) ran on the released 1.3 slice,
which the clean run rebuilt byte for byte. Each passed with 0 judged markers
in 602 to 802 s. Distinct windows after each draw, with the whole run's and
seeds 1 to 4 of release 1.3 first:

.. list-table::
   :header-rows: 1

   * - draws
     - windows checked
   * - whole run, seeds 1 to 4
     - 132 of 240
   * - seeds 5 to 9
     - 139, 147, 153, 153, 158
   * - seeds 10 to 14
     - 160, 162, 164, 165, 168
   * - seeds 15 to 19
     - 168, 172, 173, 176, 180
   * - seeds 20 to 24
     - 183, 184, 186, 186, 187

The twenty draws reached 187 of 240 windows (78%), short of 90%. The draw is
not uniform: each of the 53 windows never drawn is more than a third
covered by the SRAMs, which the deck takes as black boxes, and 9 wholly.

Spares left
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kit
     - used
     - left (without ties)
   * - ``r0c4``
     - 9
     - 28
   * - ``r0c5``
     - 15
     - 22
   * - ``r0c6``
     - 7
     - 30
   * - other ten kits
     - 0
     - 37 each

Judged again on what is left, the rule (a 37-cell, 7-flop fix within 40 um
of every logic cell) fails for 2,958 of 20,429 logic cells, between x 195.3
and 318.2 um and y 153.9 and 176.3 um in the spine: 690 nearest ``r0c4``,
1,527 nearest ``r0c5`` and 741 nearest ``r0c6``. The worst cell has 22
spares in reach, all 7 flops among them. A later fix there must draw on
more than one kit.

Pictures
--------

``make eco2-image`` draws the used spares and their nets on the routed ECO
top (``doc/images/mcf_eco2_spares.png``): the new output nets in the second
highlight colour, the rewired nets of 1.3 in the third.

Release run and hand-off
------------------------

On the clean build, ``make release-mcf_eco2`` gave SIGNOFF PASS (30 passed,
record within 2%), and ``make handoff-eco2`` wrote ``build/handoff-eco2``
and passed its checks: the top's Liberty views agree with its layout within
10.2 ps at SS and 5.6 ps at FF without the CRPR credit, the resolved SDCs
read back within 0.0 ps of sign-off on every port at SS and FF, and the
read-back's selftest fails on the raised budget of ``in_valid`` (-153.5 ps).
The abstracts ``mcf.lef`` and ``mcf_slice.lef`` equal those of the 1.3
hand-off byte for byte.

What the runs left out or estimated
-----------------------------------

- The sign-off's notes of 1.3 hold: no device-level LVS on this kit, SRAM
  power and drop on their typical views, DRC on sampled windows (the changed
  windows were all checked, the slice's 78%).
- The bench reaches no clear from the saturated count (65,535 errors), and
  a clear dropped by the register reset cannot be seen at the ports.
- The router moved 10 neighbouring nets, one a clock leaf
  (``clknet_leaf_38__06215_``); the clock check and the skew (18.8 ps) are
  from the routed result.
- The spare rule no longer holds near kits ``r0c4`` to ``r0c6`` (above).
- Only ``mcf_eco2`` had a release run on this build; ``mcf_slice_compact``'s
  is that of release 1.3, on the same slice.
