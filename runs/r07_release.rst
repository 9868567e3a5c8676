Release 1.0
===========

This record covers the runs that release the block: one ``make signoff
SIGNOFF_FLAGS=--record`` of a clean checkout of commit 9307b5a (an empty
``build/``), the release runs of both levels on the same layouts (``make
release``, run by hand in the same checkout with the commands that target now
holds) and ``make handoff``. The RTL is frozen at eb0b804.

What changed since the runs of a52c37b
--------------------------------------

Only the top's hold repair at its ``clk`` inputs. The own check of flat
timing had read -6.4 ps at FF on ``in_data`` to the distributor's skid and
head registers. Flat, the port budgets count from the register nearest the
mean arrival of all 97,312 sinks, a slice flop at 248 ps, while the capture
register was clocked at 308 ps. The top's own run counts from its own mean,
about 20 ps later, and gave these paths +13.4 ps. The top now repairs hold at
``in_valid``, ``in_data``, ``in_first``, ``out_ready`` and the core scan
inputs against minimum budgets 25 ps shorter than sign-off's
(``PORT_HOLD_MARGIN`` in the top's flow configuration, read by the SDC as
``port_hold_margin``). Sign-off reads the budgets unchanged. The trial
before the commit (sign-off ``slack`` and ``parasitics`` of the rebuilt top,
then the flat sessions) read +12.7 ps flat at FF.

The slice's final DEF is byte-equal to that of a52c37b, and the top's final
DEF built in the clean checkout is byte-equal to the one built in the working
tree, so the layouts repeat exactly from the committed files.

The clean run
-------------

A first attempt passed ``--release --record`` together in ``SIGNOFF_FLAGS``,
which the sign-off command refuses (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``): both levels
stopped at once and the target failed. The release runs therefore follow a
recorded run, and ``make release`` now holds them. The second attempt, with
``--record`` only, gave::

    SIGNOFF PASS mcf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own-flat-timing: PASS clk skew 46.3 ps over 97,312 sinks in func_SS (limit 100 ps), setup +62.9 ps in func_SS, hold +12.7 ps in func_FF (limit 0)
    own-slvt-share: PASS SLVT 4.3% of 536,973 cells (limit 32%), slice 4.4% of 64,350 eight times, top 1.9% of 22,173
    own-idle-power-ratio: PASS idle 3.8% of the workload's standard-cell power (limit 15%), 9.85 mW against 258.62 mW over the top and 8 slices
    own-ir-sum: PASS static drop 0.89% (limit 3.0%), slice 0.33% (share 0.5%), top 0.56% (share 2.5%)
    own-floorplan-targets: PASS slice starting utilization 52.2% (target 53% +-1.5%), widest channel 4.32 um between u_slice7 and u_slice6 (limit 12 um), narrowest 4.32 um
    own-latency: PASS latency 7114 cycles (7114 to 7114 over the runs), D = 7114 cycles exactly
    6 passed, 0 failed
    signoff: all passed

The routed netlists of both levels were proved equivalent to the RTL in the
same target (``EQUIVALENT`` for ``mcf_slice`` and ``mcf``, with ``scan_en``
held at 0).

.. list-table::
   :header-rows: 1

   * - figure
     - ``mcf_slice``
     - ``mcf``
   * - setup slack, SS
     - +63.4 ps
     - +129.8 ps
   * - hold slack, FF
     - +14.7 ps
     - +12.7 ps
   * - clock skew
     - 15.4 ps
     - 34.1 ps
   * - port skew (limit 50 ps)
     - 7.8 ps
     - 29.0 ps
   * - power on the workload, TT
     - 78.4 mW (48.2 mW in the SRAMs)
     - 644.0 mW (627.5 mW in the slices)
   * - static drop
     - 0.33%
     - 0.54% on VDD, 0.56% on VSS
   * - placed cells
     - 64,350
     - 22,173
   * - die area (goal)
     - 27,658 um2 (27,700)
     - 246,344 um2 (246,400)
   * - mutants caught, all and control
     - 90%, 100%
     - 90%, 85%
   * - lines and branches covered
     - 100%, 100%
     - 100%, 99.8%
   * - DRC markers judged, LVS shorts
     - 0, 0
     - 0, 0

Release runs
------------

``signoff run signoff/NAME.toml --release`` on both levels, each with its
own ``--out`` (``build/signoff/release-NAME``). The top's ``levels`` check
reads the slice's recorded run above::

    SIGNOFF PASS mcf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check of each release run found its figures within 2% of
``runs/signoff.csv`` as written by the recorded runs.

Hand-off
--------

``make handoff`` in the same checkout wrote both levels' views into
``build/handoff`` with their manifests. Its check of the top's Liberty
views against the layout::

    setup SS clk: 329 ports, mean arrival 434.4 ps, largest difference -60.0 ps at scan_out[32] (model 464.9, layout 524.9, CRPR credit 50.9); without CRPR credit -10.0 ps at out_data[99]
    setup SS reg_clk: 60 ports, mean arrival 132.8 ps, largest difference -30.5 ps at reg_rdata[6] (model 5744.9, layout 5775.4, CRPR credit 20.4); without CRPR credit -10.5 ps at reg_rdata[31]
    hold FF clk: 328 ports, mean arrival 278.4 ps, largest difference -32.3 ps at out_data[119] (model 69.8, layout 102.1, CRPR credit 36.8); without CRPR credit -5.1 ps at in_data[26]
    hold FF reg_clk: 59 ports, mean arrival 85.9 ps, largest difference -8.8 ps at reg_ack (model 79.5, layout 88.3, CRPR credit 13.7); without CRPR credit +5.2 ps at reg_rdata[29]

The integration notes carry these figures.

What the runs left out or estimated
-----------------------------------

These are the sign-off command's own notes, not failures:

- DRC ran on 58 of the slice's 289 windows and 504 of the top's 2,520. Other
  windows need another ``--seed``. Markers in rules that stock blocks also
  break (10 rules in the slice, 16 at the top) are not judged.
- The kit has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The top traces the slices to their pins
  only.
- The slice's match of the final netlist with the RTL is no full proof: 656
  of 36,169 compare points rest on 20,000 random cycles. The project's own
  equivalence of the routed slice netlist with the RTL, above, is a full
  proof with ``scan_en`` held at 0.
- Both netlist comparisons hold ``scan_en`` at 0, and the scan outputs are
  not compared. The project's own scan and reset checks ran on the final
  databases of the same checkout instead (``make scan-shift-slice
  scan-shift-top reset-x-netlist``)::

      SCAN SHIFT PASS: 4 chains over 8709 edges, flops found 2895 (chains 0-3) (2 s)
      SCAN SHIFT PASS: 34 chains over 13626 edges, flops found 2895 (chains 0-31), 4534 (chain 32), 61 (chain 33) (6 s)
      RESET X NETLIST PASS: 2 runs
- Power is counted without glitches, and the SRAMs' power and drop rest on
  their typical view, so they are estimates.
- The top's coverage misses one branch (``mcf_distributor``, line 271, an
  ``else``).

The surviving mutants are those of the earlier runs (top 4, 22, 23, 90, 102
and 109, slice 12, 13 and 26), each explained in the mutant run record.
