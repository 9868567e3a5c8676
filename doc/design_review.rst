Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. A second set of cases came from reading the plan again later. Each
row gives the failing case, its severity, the fix now in the specification and
the test or run that covers it. Bench runs are named by their ``+test``
argument (Testbench, Runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Pass 1 started on each slice's own returned displacement. Column
       offsets of 0 to 3 cycles let slice 3's beat for slot 8i+3 reach the
       merge with slice 4's, and an input gap before a neighbour's last beat
       stretched the round trip past seven cycles.
     - breaks function and latency
     - One schedule in every slice, timed from the broadcast of the row's last
       beat with a fixed T; the median counts from the later of its three
       inputs.
     - ``workload`` (exact D and order), ``gaps`` (a gap before the last beat
       of a frame for every slice position)
   * - DR2
     - Frame 0 matched on arrival needs the neighbour's line 3 at axial
       4k+6, which arrives 55 cycles later.
     - breaks function
     - Frame 0 is the reference and its word is zero by definition; its
       samples still pass the array.
     - ``regs`` (frame 0 words read zero), model test
   * - DR3
     - Root gates opened only for traffic and register accesses, so about
       5,000 output beats froze after the last input beat, and a gate enable
       reset to closed kept synchronous resets from acting.
     - breaks function
     - The main gate also opens while work is in flight (``dist_active``),
       during reset and 16 cycles after it.
     - ``drain``, ``idle`` (reset while idle), ``core_reset``, the four-state
       reset check
   * - DR4
     - Halo beats were written to the store and slice 3's halo beat (frame 0,
       line 11) overwrote its own frame 0 words.
     - breaks function
     - Halo beats go to the reference window only.
     - ``edges`` (halo lines unlike the neighbours' other frames)
   * - DR5
     - One resampler ran pass 1 then pass 2, so every row slipped by P1 and
       the input fell to about 3,215 samples per kcycle.
     - blocks throughput
     - Separate realign and map-back engines and the slot table of each bank
       pair.
     - ``workload`` (``FIGURE in_samples_per_kcycle``), slot assertions in the
       tile store
   * - DR6
     - The always-on gate had its enable tied to 1 and every test pin is 1 in
       shift mode, so the flow's timer left those registers untimed.
     - blocks CI and closure
     - The enable comes from a kept register set at reset; the flow's SDC
       leaves ``scan_en`` free and the sign-off modes set it.
     - CI flow run (no unconstrained endpoint), sign-off shift mode at FF
   * - DR7
     - A core reset just after the core side raised its acknowledge cleared
       it; the register side saw a pulse in about one phase in ten, so a write
       could apply twice.
     - breaks function
     - The core side of the handshake is reset by the register reset only, and
       an access that meets a core reset is issued again after it.
     - ``core_reset`` (resets at several phases of a read and a write)
   * - DR8
     - With ``in_ready`` registered, a reset 0.6 ns before an edge let the
       source complete a transfer that the skid buffer then discarded;
       ``out_valid`` likewise.
     - breaks function
     - Both are ANDed with the asynchronously asserted synchronizer output,
       under a written maximum delay.
     - ``core_reset`` (no handshake completes in reset), the SDC's maximum
       delay
   * - DR9
     - Equal sums (zero input, constant or saturated envelope, a laterally
       uniform layer) gave 0/0 in the fit and a divider result of all ones.
     - breaks function
     - Fit only when the curvature is above zero, clamp to one half, fixed
       tie-break order.
     - ``edges``, model tests
   * - DR10
     - From 11 to 16 lanes the rate is the same, so raising LANES to reach
       26,000 cells looks like logic added for size.
     - rule, area
     - The placed count is compared with 26,000 and the synthesized count is
       held to the size bar; LANES stays the sizing parameter.
     - cell counts and the LANES choice in ``runs/``
   * - DR11
     - A 2.0% and 1.0% split of the drop left the top at 2.7% with one feed
       point per 50 um bump.
     - costs margin
     - 2.5% to the top and 0.5% to a slice, feed points on the straps under
       every bump.
     - sign-off ``ir`` at both levels and the project's sum

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - Frames 0 and 1 of the first tile row, then a pause: no side is full
       and no traffic is signalled, so the slice clock stopped while matching
       and the round trip were still running, and the returned displacement
       was lost.
     - breaks function
     - ``dist_active`` stays high while a row is partly received and while
       any received row has output left, so the slice clock runs until the
       row's displacements are stored and its output has left.
     - ``drain`` (pause after 512 beats)
   * - SR2
     - A core reset while the handshake waited for a slice's read response
       lost the command, and ``reg_ack`` never came.
     - breaks function
     - The core side keeps the command until its response arrives and issues
       it again after a core reset.
     - ``core_reset`` (resets during a displacement read)
   * - SR3
     - The always-on gate's kept register can power up at 0 with its gate
       closed, and no edge can then set it. Four-state simulation hides this
       because X on the enable gives the register an edge.
     - breaks function
     - The always-on gate's enable is the kept register ORed with the reset
       input, and the reset lasts long enough to set the register.
     - gate-level runs from random and all-ones starts (sign-off ``gatesim``)
   * - SR4
     - A stall pipelined from the east reached the columns out of step, so a
       three-cycle ``out_ready`` low sent two beats into one merge slot.
     - breaks function
     - Ticks leave the west end with the broadcast's column delays, and the
       merge buffer holds every beat in flight, paced by credits.
     - ``backpressure``, merge assertions

Known weaknesses
----------------

These were found while checking the interface outcomes and the mutant
survivors against the frozen RTL, and later in the work on release 1.1. None
breaks a requirement of the statement of work. The first three are closed in
release 1.1 by the register-port ECO, and the rest stay open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - weakness
     - effect
     - cover
   * - A ``DISP_DATA`` read cut by a core reset is issued again with
       ``DISP_SELECT`` at its reset value (release 1.0).
     - The access completes once, but returns the word of slice 0, row 0.
     - Closed in 1.1: the read keeps the select it arrived with. The 1.1
       bench's ``core_reset`` cuts reads that name every slice and both rows,
       and each returned the named word (run record Release 1.1).
   * - ``STATUS.IDLE`` reads 1 while up to 16 output beats still wait for
       ``out_ready`` (release 1.0).
     - Software that polls ``IDLE`` to know the stream has left must also
       count ``ROWS_OUT``.
     - Closed in 1.1 by ``STATUS.DRAINED``. The 1.1 bench's ``drain`` holds
       16 beats after the last tick and reads ``IDLE`` 1 with ``DRAINED`` 0,
       then 0x5 once they have left.
   * - The 1.0 bench accepts a register write that survives a core reset
       0.3 ns after ``reg_ack``. The RTL keeps it only when the reset reaches
       the next ``clk`` edge after the write.
     - The bench check passes because of its clock phase, not by design.
     - Closed in 1.1: the 1.1 bench's ``core_reset`` places the reset 0.05
       ``clk`` periods before and after the deciding edge (six writes before,
       eight after) and checks the outcome that the interface gives for each.
   * - The 1.1 bench judges the kept select only on reads cut between the
       end of the select window (30.0 ns after ``reg_req``) and the slice's
       answer (about 31.5 ns).
     - The check rests on six reads in that 1.5 ns stretch. A design that
       answers sooner would leave too few and fail the run's own count.
     - ``core_reset`` counts the reads and fails below two.
   * - ``DRAINED``'s bound of 8 cycles after the last beat is checked only
       loosely, because a ``STATUS`` read samples about 20 ns after it is
       raised.
     - A ``DRAINED`` that rose up to about 30 cycles late would pass. A read
       samples ``STATUS`` 13 to 24 ns after it is raised (interface, Register
       port), so a bench that sees only the ports cannot make it sample
       exactly 8 cycles after the last beat.
     - ``drain``
   * - No mutant of the 1.1 function run fell in the ECO's RTL lines.
     - The new checks have not been judged by sign-off's mutants.
     - Each was seen to fail on a variant made by hand: the 1.0 RTL, ``DRAINED``
       equal to ``IDLE``, ``DRAINED`` without ``IDLE``, the select reset by
       the core reset and the deciding edge one cycle late.
   * - The hand-over rule holding the fill while the input also has gaps.
     - The outcome (one extra beat taken, latency never below D) was seen in a
       directed simulation only.
     - ``backpressure`` holds the fill without input gaps, ``gaps +stall``
       has gaps without a hold.
   * - A ``CONTROL`` or ``TILE_ROWS`` write that lands on beat 0 or on the row
       boundary.
     - The order is free by design, so either row may take the new value.
     - Directed simulation only. ``bypass`` covers mid-row writes.
   * - A ``reg_rst_n`` pulse shorter than one ``reg_clk`` cycle (ER5).
     - The core side might carry out an access that the register reset
       abandoned.
     - Not simulated. The reset must be held over at least two rising
       ``reg_clk`` edges, as the integration notes require.
   * - Mutants that survive the bench (top 4, 22, 23, 90, 102 and 109, slice
       12, 13 and 26).
     - Each changes state that no port sequence was found to reach.
     - The reasons are in the mutant run record.

Review of the register-port ECO
-------------------------------

The ECO of release 1.1 (specification, Register-port ECO) was reviewed in
the same way before its layout was signed off, with the interface text, the
specification and the RTL patch. We worked each reset against each
state of a ``DISP_DATA`` read, ``DRAINED`` around the last beat and across a
core reset, and the write rule's deciding edge, in a directed simulation of
the patched RTL and on paper.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - id
     - failing case
     - severity
     - fix or reason for none
   * - ER1
     - The ECO bench was still the 1.0 bench. It expects ``STATUS`` to reset
       to 0x1, reads ``DISP_DATA`` across a reset with a select of 0 only and
       expects every write caught by a reset to survive, so it could neither
       pass on the patched RTL nor tell the 1.0 and 1.1 outcomes apart.
     - breaks verification
     - The bench patch updates the ``STATUS`` checks and adds the runs of
       the three changes (see State at release 1.1).
   * - ER2
     - A ``DISP_DATA`` read raised during a core reset that caught a
       ``DISP_SELECT`` write: the write is applied again after the reset, and
       the read then uses the written select, not its reset value as the
       interface said.
     - interface wording
     - The interface row now gives that outcome.
   * - ER3
     - The write rule's deciding ``clk`` edge is the first after ``reg_ack``
       in the RTL, but a 0.3 ns delay on the request synchronizer's input
       moved it to the second in a directed run.
     - interface wording
     - The interface gives the RTL's edge and leaves two ``clk`` cycles free
       for software.
   * - ER4
     - ``DRAINED`` reads 0 from the first ``in_valid`` of a wake-up, not only
       from the first tick, and a core reset sets it while beats still wait.
     - interface wording
     - The interface text now says both.
   * - ER5
     - A ``reg_rst_n`` pulse shorter than a ``reg_clk`` cycle releases the
       core side's port reset and its request synchronizer through two
       separate chains. With one chain a cycle faster, the core side could
       see the abandoned request again and carry it out. Worked on paper
       only, on the 1.0 RTL.
     - possible fault, outside the ECO
     - Not changed by this ECO, see Known weaknesses.

Review of the 1.1 GHz grade
---------------------------

The grade of release 1.2 runs the same RTL at 909 ps (specification, 1.1 GHz
grade). We read the constraints, the flow and the floorplan scripts for what
depends on the period, and timed the routed 1.0 layouts at 909 ps before the
first grade build (run record Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - id
     - failing case
     - severity
     - fix or reason for none
   * - GR1
     - At 909 ps the nearest ``clk`` and ``reg_clk`` edges are 1 ps apart
       (10,000 = 11 x 909 + 1), where at 1.0 ns they met every core cycle.
       Every path between the two clocks without its own bound is timed
       across 1 ps. The flow leaves ``scan_en`` free, so it reached the
       register clock's flops that way, and the first grade top missed by
       614 ps at its final report.
     - blocks closure
     - The grade's flow SDC bounds ``scan_en`` into the register clock's
       flops by one core period. Functional mode holds ``scan_en`` low and
       shift mode runs both clocks at 10 ns, so sign-off never sees the path.
   * - GR2
     - The handshake crossings are bounded by 1,000 ps, written as one core
       period. At the grade that bound is a period and 91 ps.
     - looser constraint
     - The grade's SDC restates the four bounds at its own period.
   * - GR3
     - The slice plan sizes the outline from the netlist's cell area, so a
       grade netlist built for speed can move the outline, the macros and
       the pins away from the slice sites of the 1.0 top.
     - breaks the drop-in
     - The grade's plan is drawn from the 1.0 netlist's area, and both grade
       configurations freeze ports, pins, pin order and outline against the
       routed 1.0 databases.
   * - GR4
     - A grade built in the same flow could rebuild or change the released
       layouts.
     - breaks the releases
     - The grade builds in a folder of its own, and ``make signoff`` compares
       the released views with a committed manifest of hashes.

New checks of release 1.2 and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - run
   * - ``[frozen]`` ports, pins, pin order and outline of both grade levels
       (GR3)
     - the grade's whole sign-off runs of the clean run (run record
       Release 1.2)
   * - grade timing with the restated crossing bounds (GR1, GR2)
     - the same runs, ``slack``, ``constrained`` and ``exceptions``
   * - ``make released-views`` (GR4)
     - the clean run, 13 of 13 files unchanged; seen to fail on one changed
       byte of the slice GDS (``released-views-selftest``)
   * - own checks on the grade (flat timing and skew, SLVT, idle power, drop
       shares, channels, latency)
     - ``make signoff-1100`` of the clean run
   * - floorplan check with the outline kept from 1.0
     - the same run; seen to fail on the wide channel of its bad input
       (``check-selftest`` in CI)
   * - routed equivalence, scan shift and four-state reset on the grade
     - the same run

Review of the compact derivative
--------------------------------

The derivative of release 1.3 builds the same RTL in a smaller outline with
spare cells (specification, Compact derivative). We read the floorplan
script, the placement and clock tree hooks and the layout checks for what
assumes the 1.0 outline, and placed and globally routed the frozen netlist in
the new slice outline before the first routed build (run record Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - id
     - failing case
     - severity
     - fix or reason for none
   * - CD1
     - The top's M7 straps cross each slice at the same places only while
       slice origins lie a whole number of strap pitches apart. A slice of
       151.2 um with a 4.32 um channel gives 14.4 pitches, so each slice
       would need supply pins of its own and one abstract could not serve.
     - breaks the top's grid
     - The plan takes the die width whose sum with a channel is a whole
       number of 10.8 um pitches (146.88 um, 14 pitches).
   * - CD2
     - With the core on the die's edge, the rails and their vias on the
       north core edge reach 0.023 um past the die, and the abstract's
       obstruction covers the slice pins. The first compact top found no
       access to any of the 3,280 slice pins at global routing.
     - blocks the top
     - The core stands 0.54 um below the north edge and 2.16 um above the
       south edge, where the margin keeps the macros on the M4 track grid.
   * - CD3
     - At 62% the placer ignores the soft halos, and the halo of pair 7's
       A macro held 13.7% logic (ingest flops at its pins), above the 10%
       that the layout check allows for hold buffers.
     - looser hold repair at the SRAM pins
     - Hard halos through global and detailed placement, cut into row
       pieces around the fixed end caps and taps, soft from the clock tree
       on. The halos then hold 0.3% logic at most.
   * - CD4
     - Spare flops are scan flops. Stitched after them they would join a
       chain, and the layout check counts every scan flop off a chain as a
       fault. The scan reorder step removes buffers that drive nothing, and
       a dont_touch spare buffer stops it.
     - blocks the flow
     - Spares go in after the chains are stitched, the layout check leaves
       cells named ``spare_*`` out of its chain trace, and the reorder step
       skips dont_touch cells.
   * - CD5
     - A kit placed at one point beside a macro corner was split by
       legalization over 53 um, and 322 logic cells had fewer than seven
       spare flops within 40 um.
     - breaks the spare rule
     - Each kit is laid out over a clear window of rows at its grid point,
       and the routed layouts are held to the 40 um rule by the spare-cell
       check.
   * - CD6
     - The derivative changes scripts that the released builds run (the
       floorplan script, the scan reorder step, the layout check), and could
       change the released layouts.
     - breaks the releases
     - Every new option defaults to the released behaviour, and the clean
       run compares the 23 released final views with the manifest.
   * - CD7
     - The denser slice loses more hold margin between the flow and sign-off
       (11 ps against 7 ps at 1.0), and the first routed derivative read
       +10.0 ps flat at FF.
     - thin hold margin
     - The slice repairs hold to 25 ps, set from that flat session.
   * - CD8
     - In the compact outline an M5 strap of the slice grid crosses the
       supply stripes' pin ends of both banks of pair 7. The vias there put
       their M4 36 and 38 nm from the wires that end on the SRAM pin
       squares, under the 40 nm M4 end-to-end rule. The slice's five DRC
       draws missed it; the top's DRC of the first clean run found 34
       markers.
     - breaks DRC
     - The compact grid drops each M4 via within 0.1 um of an SRAM pin edge
       (56 vias; each bank of pair 7 keeps 336). In the released slices the
       nearest such via stands 0.138 um inside a pin edge, and they are
       unchanged.
   * - CD9
     - The hand-off resolved each mode's SDC at SS only, while sign-off
       picks the reference register in each corner's session. In the compact
       slice the FF pick lies 1.9 ps from the SS one, and the read-back check
       of the hand-off failed on every port's hold slack by 1.9 ps.
     - chip hold budgets off by 1.9 ps
     - Each mode's SDC is also resolved at FF (``LEVEL.MODE.ff.resolved.sdc``)
       and read back for hold; every port then agrees within 0.2 ps.

New checks of release 1.3 and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - run
   * - ``[frozen]`` ports of the compact slice, ports and pin order of the
       compact top, against the routed 1.0 databases
     - the derivative's whole sign-off runs of the second clean run, of
       d279975 (run record Release 1.3)
   * - outline goals of 22,300 um2 and 202,000 um2
     - the same runs, ``goals``
   * - floorplan check at the 62% target (CD1)
     - ``make signoff-compact`` of the second clean run; seen to fail on a bad
       input whose channels pass (``check-selftest`` in CI)
   * - spare-cell count and 40 um rule at both levels (CD4, CD5)
     - the same run, ``compact-spares``; seen to fail on copies without
       spare flops, without one cluster and without spares
   * - pasted feed points against the derivative's bump plan
     - the same run, ``compact-sources``
   * - ``make released-views``, 23 files (CD6)
     - the same run; seen to fail on one changed byte of the slice GDS
   * - layout check of the halos and chains (CD2, CD3, CD4)
     - every placement stage of the derivative's builds
   * - nearest M4 via inside each SRAM of the three routed slices (CD8)
     - ``make sram-pin-vias`` on the build of the second clean run; seen to
       fail on the first clean run's compact slice
   * - read-back of the resolved SDCs at SS and FF (CD9)
     - ``make handoff-compact`` on the build of the second clean run, from
       07ea97b; it first failed on the SS file alone, as above (the
       comparison's selftest, ``handoff-sdc-selftest``, was not run again
       for this release)
   * - further DRC draws of both levels (CD8)
     - the commands of ``make compact-drc-draws`` (``signoff run ... --only drc --seed N``),
       four at the slice and one at the top, on the build of the second
       clean run (run record Release 1.3)

Review of the framing-error clear ECO
-------------------------------------

The metal-only ECO of release 1.4 (specification, Framing-error clear ECO)
was read against the interface and the RTL before the gate patch was routed:
the interface's Registers and Requests that meet, the RTL patch over the 1.1
copy, the gate patch of spare cells and the specification's section. The
outcomes were worked on paper and in a directed simulation of the 1.0, 1.1
and 1.4 RTL (a core reset with ``in_valid`` high, continuous framing errors
across a clear, a ``STATUS`` write with bit 1 at 0).

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - id
     - failing case
     - severity
     - fix or reason for none
   * - FC1
     - The way to tell releases apart read ``STATUS`` after a core reset,
       before the first beat. With ``in_valid`` held high through the reset
       the block wakes before any beat is transferred, and a read raised
       after the reset returned 0x00000002 on 1.0, 1.1 and 1.4 alike.
     - breaks the interface
     - The interface now reads ``STATUS`` with a request raised during the
       reset, which is carried out in the first cycle after it and returned
       0x1 on 1.0 and 0x5 on 1.1 and 1.4 with ``in_valid`` high.
   * - FC2
     - Software that compares the whole ``ID`` word rejects 1.4, and
       software that writes ``STATUS`` back with bit 1 set (the 1.0 bench
       writes 0xFFFFFFFE) now clears the count. The interface called the
       clear the only change of the function.
     - breaks the interface for old software
     - The interface lists both changes, names ``ID[31:8]`` as the block
       and ``ID[7:0]`` as the function, and says that no release reads 0x02.
   * - FC3
     - An error is counted when its beat leaves the input register, two
       cycles after the transfer, or later while the hand-over rule holds
       the fill. A beat transferred before a clear was counted after it,
       although software wrote the clear after the beat.
     - ambiguous
     - The interface gives the counting point, and the clear's row leaves the
       order free for beats transferred before ``reg_ack`` rises.
   * - FC4
     - A read followed by a clear loses the errors counted between them: with
       errors on every row, a count read after the clear held 69.
     - ambiguous
     - The interface says how software counts every error (clear at
       ``IDLE``, or take differences and clear near saturation).
   * - FC5
     - "Bits 0 and 2 and bit 1 at 0 are ignored" left bits 31:3 unnamed.
     - wording
     - Only bit 1 acts, every other bit is ignored.
   * - FC6
     - "A core reset restarts the count" could be read as the error count.
     - wording
     - It restarts the stream position, and the count saturates until
       cleared.
   * - FC7
     - The specification gave 19 ``AO32x1``, 4 ``INVx1``, a clear in six
       gates and far gates 37 to 52 um from their flops; the patch has 20,
       3, seven and 32 to 52 um.
     - wording
     - Corrected from the spare script's log.

The review found the RTL patch right on every other case it worked: the
clear at 0xFFFF, ``FRAME_ERROR`` equal to a non-zero count at all times, the
status copies cleared well before ``reg_ack``, a clear caught by a core reset
applied again in the first cycle after it, and the register reset never
clearing. It found the gate patch equal to the RTL patch cone by cone, with
the access states as synthesis kept them (``WAIT`` 01, ``DONE`` 11) and each
reset copy where the RTL uses it, so the register-matched proofs cover it. It
did not read the routed netlist, the timing or the bench patch.

New checks of release 1.4 and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - run
   * - the bench's new register cases (FC1 to FC4 outcomes, new ``ID``)
     - ``make eco2-bench``, and sign-off's ``bench`` and ``gatesim`` on the
       RTL, the synthesized and the routed netlist in the clean
       ``make signoff-eco2`` of de8186e (run record Release 1.4); seen to
       fail on the 1.3 function and on three deliberate bugs
       (``make eco2-bench-selftest``, in CI)
   * - ``[frozen]`` base layers, ports, pins, pin order, outline, clock tree
       and layers M6 to M9, V5 to V9 against the routed 1.3 top; goals of 0
       cells added, removed or moved and 87 nets rerouted
     - the whole run of ``mcf_eco2`` in that clean run, and its release run
   * - the patch rewires exactly the inputs that the cone script flags
     - the spare stage of every build of the ECO
   * - spares used and left, the rule judged on what is left
     - ``make eco2-spares`` in the clean run; the rule fails near three kits
       and is reported, not waived
   * - changed DRC windows checked
     - ``scripts/drc_windows.py --changed`` on the clean run's draw: 23 of 23
   * - released-views manifest with the 1.3 views (33 files)
     - the clean run; seen to fail on one changed byte
   * - hand-off read-back at SS and FF and its selftest
     - ``make handoff-eco2`` on the clean build; the selftest fails on a
       raised budget

Review of the low-power derivative
----------------------------------

The SRAM clock gates of release 1.5 (specification, Low-power derivative)
were read against the specification and the RTL before the RTL patch was
committed: the new section with the tile store, slot table, clock gating,
scan and reset sections, and the patch over the 1.4 copy. The cases were
worked cycle by cycle and in directed simulations of the patched slice, tile
store and ingest beside their 1.4 versions (random slot-table traffic against
a reference memory, 5 seeds of 20,000 cycles, with resets and a four-state
start; the displacement store's three users behind a random main gate,
3 seeds of 50,000 cycles).

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - id
     - failing case
     - severity
     - fix or reason for none
   * - LP1
     - The specification said that after the core reset no SRAM gets an
       edge until the stream resumes. A register read raised during the
       reset, with ``dist_active`` low and no beat, is granted in the first
       cycle after it and clocks the displacement store three cycles later,
       so a check written from that sentence fails in ``core_reset``.
     - wrong statement
     - The specification names the register read as the other source of
       edges, and says what the SRAM pins see while the main gate is closed
       (clock low, inputs held, a standing request carried out at the first
       edge after it opens).
   * - LP2
     - The SRAM gate is a kit ``ICGx4`` cell, and the simulation models held
       only the ``ICGx2``, so a simulation from ``tb/models``, such as the
       four-state reset check, stopped at elaboration.
     - breaks a check
     - A model of the ``ICGx4`` beside the ``ICGx2`` one, named in the
       derivative's reset and scan simulations.
   * - LP3
     - A read that stands at a pair when the core reset's first edge arrives
       is carried out at the SRAM, but ``read_done`` is cleared at that edge,
       so the word never reaches the pair's data register, which 1.4 loaded
       on every edge. Nothing reads the register after the reset.
     - wording
     - The specification says so.

The review found the patch right on every other case it worked: the request
in cycle k, the edge that ends k+1 and the word in the data register in k+3;
fill, pass 1 and pass 2 on one pair in consecutive phases and both sides;
two requests to one SRAM in consecutive cycles; every reader of ``p1_rdata``,
``p2_rdata``, ``rs_disp_rdata`` and the register read, which take the data
only in the cycle of their request's return; a register read while the main
gate is closed or closing; the core reset in mid-traffic; a four-state start;
scan shift and capture; and the enable and hold timing at the gates and SRAM
pins of the first routed slice. It found no mismatch against 1.4 in either
simulation, and a wrong gate enable gave 18,812 errors in the first. It did
not run the top-level bench.

New checks of release 1.5 and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - run
   * - the locked bench with both bench patches, unchanged, on the
       low-power RTL and netlists
     - ``make lp-bench`` and ``make lp-bench-slice`` (in CI), and sign-off's
       ``bench`` and ``gatesim`` in the whole runs of ``mcf_slice_lp`` and
       ``mcf_lp`` in the clean ``make signoff-lp`` of 40997c4
   * - each SRAM clock pin rises exactly once in every cycle whose request
       stands at its pins, and never otherwise (LP1's case included)
     - ``make lp-bench-checks`` (in CI): all twelve bench runs on the RTL,
       347,064 edges for as many requests in the workload run. Sign-off's
       bench takes no ``bind``, so the check runs on the simulator beside
       it; on the synthesized and routed slice netlists it ran once, outside
       the record, and passed
   * - no pair's data register takes a word that was not read two cycles
       before (LP3's case included)
     - ``make lp-bench-checks``: 196,608 words compared in the workload run,
       on the RTL only, since the netlists flatten the tile store
   * - both checks fail on hand-made variants (a gate enabled a cycle late, a
       displacement-store gate left open, the data register loading every
       cycle)
     - ``make lp-bench-selftest`` (in CI)
   * - the ``ICGx4`` model in the four-state reset and scan simulations (LP2)
     - ``make lp-dft`` in the clean run, at both levels and in the RTL
   * - ``FRAME_ERRORS`` held at 65,535 under further errors and cleared while
       errors arrive, carried over from release 1.4
     - ``make units-bench-selftest`` (in CI), a unit bench of the
       distributor that fails on a variant that wraps
   * - power within the goals, frozen ports, pins, pin order and outline
     - the whole runs of the clean run and their release runs
   * - the spare rule of release 1.3 at both levels
     - ``make lp-spares`` in the clean run: fails at the slice (80 cells
       with too few spare flops in reach, run record Release 1.5), open; the
       top passes on the same layout in the working build
   * - a metal-only ECO leaves every clock net as it was
     - ``make eco2-clock-hold``: the 1.4 route repeated with the clock nets
       held, none of 149 rerouted; the wire check fails on the released 1.4
       route

Review of the mode fix
----------------------

Release 1.6 changes the top's distributor alone (specification, Modes). Before
the patch we read the distributor against the interface's Requests that meet
for every setting that a tile row takes from ``CONTROL``, and worked the
hand-over rule cycle by cycle for the beats it can hold.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - id
     - failing case
     - severity
     - fix or reason for none
   * - MF1
     - Releases 1.0 to 1.5 take the mode bits from ``CONTROL`` when beat 0
       leaves the input register. With the output stalled the hand-over rule
       holds beat 0 of row t+2 there, so a ``CONTROL`` write raised after
       that beat's transfer changes the row's mode, where the interface
       gives the next row.
     - breaks the interface
     - Each beat carries the bits that stand at its transfer through the
       input register and the skid buffer, and the row takes those of its
       beat 0.
   * - MF2
     - ``TILE_ROWS`` is also compared when a beat leaves the input register,
       the row's last one. The hand-over rule closes the fill only ahead of
       a frame's first beat, and the last frame of a row stays open once it
       has opened, so that beat leaves at the edge after its transfer.
     - wording
     - No change to the RTL. The interface says when R is compared, and a
       bound check holds the wait to two cycles in every bench run.

New checks of release 1.6 and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - run
   * - a ``CONTROL`` write raised while the hand-over rule holds beat 0 of
       row 2 applies from row 3 (MF1)
     - ``bypass`` with the bench patch ``eco/mcf_lp/tb_mode.patch``, in
       ``make lp-bench`` (in CI) and sign-off's ``bench`` and ``gatesim`` of
       ``mcf_lp``; beat 0 held 346 cycles with the write acknowledged during
       the hold. The 1.5 RTL fails it at beat 8,448
   * - a row's last beat leaves the input register at most two cycles after
       its transfer (MF2)
     - ``make lp-bench-checks`` (in CI): one cycle in all twelve runs,
       38 rows
   * - both checks fail on hand-made variants (the mode taken when beat 0
       leaves, the last beat held)
     - ``make lp-bench-selftest`` (in CI)

State at release
----------------

Each finding's fix is in the RTL frozen at eb0b804. The bench runs named
above passed in the recorded and the release runs of commit 9307b5a, in
sign-off's ``bench`` check on the RTL and in its ``gatesim`` check on the
synthesized and the final netlist of ``mcf`` from three random starts and
from all ones. The flow and its SDC were judged by the same whole runs, and
the drop by sign-off's ``ir`` check and the project's own sum. The model's
tests and the four-state reset check run in ``make ci`` on the same commit,
and the reset check also ran on the final netlists (run record Release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - id
     - test or run at release
     - state
   * - DR1
     - ``workload`` (latency 7,114 cycles on every beat), ``gaps``
     - closed, passes
   * - DR2
     - ``regs``, the model's tests
     - closed, passes
   * - DR3
     - ``drain``, ``idle``, ``core_reset``, the four-state reset check
     - closed, passes
   * - DR4
     - ``edges``
     - closed, passes
   * - DR5
     - ``workload`` (4,000 samples per kcycle), the tile store's slot
       assertions
     - closed, passes
   * - DR6
     - the whole sign-off runs (no unconstrained endpoint, shift mode timed
       at SS and FF)
     - closed, passes
   * - DR7
     - ``core_reset``
     - closed, passes (the bench check on a write 0.3 ns after ``reg_ack``
       passes by its clock phase, see Known weaknesses)
   * - DR8
     - ``core_reset``, the SDC's 1.5 ns bound from ``rst_n``
     - closed, passes
   * - DR9
     - ``edges``, the model's tests
     - closed, passes
   * - DR10
     - the cell counts of the release run
     - closed, sign-off's ``size`` check passes
   * - DR11
     - sign-off's ``ir`` at both levels, the project's ``ir_sum``
     - closed, within both shares
   * - SR1
     - ``drain``
     - closed, passes
   * - SR2
     - ``core_reset``
     - closed, passes (a cut ``DISP_DATA`` read returns slice 0's word, see
       Known weaknesses)
   * - SR3
     - sign-off's ``gatesim`` from random and all-ones starts
     - closed, passes
   * - SR4
     - ``backpressure``, the merge assertions
     - closed, passes
