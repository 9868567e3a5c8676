Release 1.6
===========

Release 1.6 is the low-power die of release 1.5 with the mode bits of a tile
row taken at the transfer of its beat 0 (specification, Modes). This record
covers the fault, the fix and its test, the top's new layout, the CI of the
delivered die, one ``make signoff-lp SIGNOFF_FLAGS=--record`` of a clean
checkout of 0f637a4, and what was not checked.

The fault
---------

The interface gives a ``CONTROL`` write raised after beat 0 of a row has been
transferred to the next row. On releases 1.0 to 1.5 the distributor took the
mode bits from ``CONTROL`` in ``mcf_distributor`` (``bc_mode <= mode_q`` on
``pop && at_row_start``), that is when beat 0 left the input register for the
slices. With the output stalled the hand-over rule holds beat 0 of row t+2
there until row t has issued its first 256 ticks, and ``mode_q`` follows
``CONTROL`` all that time. The case: ``CONTROL`` 0x802, four rows back to
back, ``out_ready`` low after the first output beat, and a write of 0x803
about 6 ns after beat 0 of row 2 was transferred. Row 2 came out in mode 3
(the input itself) instead of mode 2.

The fix (``eco/mcf_lp/rtl_mode.patch``, d5bba97) carries two mode bits with
each beat through the input register and the skid buffer, loaded from
``mode_q`` where the data and ``in_first`` are loaded, and takes ``bc_mode``
from the held beat's copy. It adds four flops at the top.

We read the distributor for every other setting that a row takes from
``CONTROL``. ``TILE_ROWS`` is compared when the row's last beat leaves the
input register. The hand-over rule closes the fill only ahead of a frame's
first beat, and once the last frame of a row has opened it stays open until
the row's own last beat leaves, so that beat leaves at the next edge after its
transfer and ``TILE_ROWS`` needs no change. A bound check now holds the wait
to two cycles in every bench run; it measured one cycle on all 38 rows of the
twelve runs. ``DISP_SELECT`` is taken when the request reaches the core side
and belongs to no row.

The test
--------

Sign-off takes at most twelve bench runs, so the case went into ``bypass``,
whose vectors already give rows 0 to 3 modes 0, 1, 2 and 3, in the bench
patch ``eco/mcf_lp/tb_mode.patch``. A first version as a thirteenth run failed
sign-off's ``design`` check (``bench/runs: 13 runs (at most 12)``). On the
mended RTL the run prints::

    out_ready held low from cycle 7468, after output beat 0
    beat 0 of row 2 (beat 8192) transferred at cycle 8918, 8917.500 ns, in mode 2
    CONTROL write of 00000403 raised at 8926.893 ns, 9.393 ns after the transfer, reg_ack at 8975.908 ns, 49.015 ns later
    beat 0 of row 2 still held at reg_ack: 8194 beats taken, in_ready low
    out_ready raised at cycle 9016 with 1 output beats sent, beat 8194 taken at cycle 9264: beat 0 of row 2 held 346 cycles
    16384 output beats compared with out.hex, rows 0 to 3 in modes 0, 1, 2 and 3

On the 1.5 RTL, and on the variant ``tests/lp_variants/mode_at_pop.patch`` in
``make lp-bench-selftest``, it fails::

    ERROR at 17464.500 ns, cycle 17465: row 2 left in mode 3 (its input unchanged) at beat 8448, frame 1 of the row, expected mode 2

Frame 0 carries no displacement, so modes 2 and 3 first differ at beat 8,448.
The last-beat check fails on the variant ``last_beat_held`` (the last beat
waits for the earlier row's ticks) with ``last beat of row 1 left the input
register 3009 cycles after its transfer``.

Layout
------

Only the top changed. The low-power slice built from 0f637a4 is equal to
release 1.5's, built from caa4023 in a scratch checkout: ``6_final.def``,
``6_final.v``, the LEF and the three timing views byte for byte, and the GDS
with its dates zeroed. The top ran again through the whole flow with the
same configuration, and its flow figures barely moved:

The flow's own figures for the routed top were setup +87.1 ps at SS, hold
+10.2 ps at FF and 20,925 cells. A sign-off run of the working top with ``--only slack,electrical,clocks``
gave setup +94.1 ps and hold +12.5 ps before the clean run. The layouts of
the working build and the clean checkout are equal file for file
(``6_final.def``, ``6_final.v``) at both levels.

CI
--

CI now judges the delivered die (README, Building and testing). A first
ordering on a fresh clone passed 14 of 14 steps in 26.6 minutes, with three
layout builds running beside it; 22.4 minutes of that were the top's mutants
at 6 jobs, so they now run alone in their lane at 8. The final ordering passed
14 of 14 in 21.9 minutes on a fresh clone of 0f637a4 with an empty ``HOME``,
while the clean run's slice sign-off ran beside it at 8 jobs; the mutants took
21.6 of those minutes. The 20-minute aim is therefore not shown on a loaded
machine.

Clean run (0f637a4)
-------------------

``make signoff-lp SIGNOFF_FLAGS=--record`` of a clean checkout of 0f637a4
ran from an empty ``build/``. Its layouts were built first by the same
targets in four make processes side by side (the flow's own steps do not
take ``make -j``), which left every stage of the sign-off target unchanged.
Its low-power layouts equal those of the working build. The run gave:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``mcf_slice_lp``, whole run
     - SIGNOFF PASS, 28 passed: ``frozen`` 0 changes against the compact
       slice, ``power_mw`` 36.617 (at most 48.0), setup +66.1 ps, hold
       +18.1 ps, mutants 90% and 100% (survivors 12, 13, 27 as in 1.5),
       lines and branches 100%
   * - ``mcf_lp``, whole run
     - SIGNOFF PASS, 29 passed: ``frozen`` ports, pins, pin order and
       outline 0 changes against the routed 1.4 top, ``power_mw`` 309.08
       (at most 400.0), setup +94.1 ps, hold +12.5 ps, ``bench`` and
       ``gatesim`` 24 of 24 with the new ``bypass``, mutants 86.7% and 85%
       (survivors 4, 18, 23, 24, 90, 102, 109 as in 1.5), lines 100%,
       branches 99.8% (the saturation branch at ``mcf_distributor.sv:285``,
       which the unit bench covers)
   * - own checks, six
     - all pass: flat setup +66.0 ps at SS and hold +12.5 ps at FF, skew
       44.8 ps over 97,387 sinks, SLVT 4.6%, idle 3.9% (9.84 against
       251.93 mW), drop 0.72% (slice 0.25%, top 0.46%), starting
       utilization 63.4%, latency 7,114 cycles
   * - feed points, equivalence of both routed netlists, scan shift and
       four-state reset at both levels and in the RTL
     - pass: 720 and 644 points equal, EQUIVALENT twice, 4 and 34 chains
       shift, every control known after reset
   * - released views
     - 36 of 36 unchanged, and the check fails on one changed byte
   * - spare cells
     - **FAIL at the slice**, the same 80 cells as in release 1.5; the step
       stops there. Run alone on the same top DEF, the top's check passes
       (20,366 logic cells, each with 37 spares and 7 flops in reach) and
       its selftest catches all three bad copies

The make target ends in failure because of the slice's spare check alone.
The record rows of ``mcf_lp`` changed in setup, hold, power, cells, wire
length and endpoints (16 more, the new flops among them); those of
``mcf_slice_lp`` did not change.

After it, on the same build: the release run of ``mcf_slice_lp`` gave
SIGNOFF PASS (29 passed) and that of ``mcf_lp`` SIGNOFF PASS (30 passed,
record within 2%); ``make handoff-lp`` wrote both levels'
views and passed: the top's views agree with its layout within 9.6 ps at SS
and 5.2 ps at FF without the CRPR credit, the resolved SDCs read back within
0.1 ps of sign-off, and the read-back fails on a raised budget as it must.

Not checked
-----------

- No sign-off mutant fell in the new lines. The hand-made variant
  ``mode_at_pop`` stands in.
- The further DRC draws of release 1.5 were not repeated for the new top;
  the whole run's draw covered 415 of its 2,074 windows with 0 judged
  markers.
- The top's LEF was not compared with release 1.5's, whose build is gone;
  the frozen check covers its ports, pins, pin order and outline.
- ``ID`` reads 0x4D434603 as on releases 1.4 and 1.5, so software cannot
  tell the dies apart.
- The CI time on an idle machine was not measured.

Interface correction
--------------------

The access bounds added to the interface for this release gave a ``DISP_DATA``
read the sixth or seventh ``reg_clk`` edge. A read of slice 0 or 7 can be
acknowledged at the fifth edge, as a plain register is, while ``clk`` runs.
``cross_req`` rises at the second ``reg_clk`` edge, and if the request
synchronizer takes it at the next ``clk`` edge, the request and the answer of
those slices pass one column register each way (``column_req[0]`` and
``column_ack[0]``, where slices 3 and 4 pass four), so ``core_ack`` reaches
the acknowledge synchronizer before the third edge. In the failing case
``reg_req`` was raised 3 ps ahead of a ``clk`` edge at a 10,001 ps
``reg_clk``, and the same was seen for most reads of slices 0 and 7 at the 1.1
GHz grade's 909 ps ``clk``. Our directed reads, made on an idle block at a 10
ns ``reg_clk``, had not met it.

We read the path in ``mcf_regs`` and found it as described. The case was not
simulated again here. The word read is right and the seven-cycle bound stands,
so the RTL stays as it is and only the interface sentence changed (fifth to
seventh edge). No layout, bench or sign-off run was made for it.
