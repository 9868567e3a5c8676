Own checks
==========

The sign-off command judges the slice and the top each on its own. A few
targets of the statement of work span both levels, or need a figure that it
does not give, so we measure them with short scripts of our own. They read only
what the whole sign-off runs of ``mcf_slice`` and ``mcf`` leave behind (report
figures, final netlists, extracted parasitics and final DEFs), and they run
after both runs have finished.

Each check prints one verdict line with its figure and limit, and writes its
figures to ``build/measure/NAME.json``. It exits with 0 when the target is met,
1 on a miss and 2 when it could not measure. A missing file, a missing report
section, a line it does not understand, a session that stopped or a crash is
never a pass, a zero or a skip.

Targets
-------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - inputs
   * - ``flat_timing``
     - setup and hold slack of the flat top with its eight slices, func and
       shift modes at SS and FF, and the skew of ``clk`` over every sink
     - slack at least 0, skew at most 100 ps
     - final netlists and SPEF of both levels, ``constraints/mcf.func.sdc``
       and ``constraints/mcf.shift.sdc``
   * - ``slvt_share``
     - SLVT cells over all cells, the top once and the slice eight times
     - at most 32%
     - final netlists of both levels
   * - ``idle_power_ratio``
     - standard-cell power (total less macros) of the idle run over that of
       the sustained workload, top plus eight slices
     - at most 15%
     - report figures of the whole runs and of the idle power runs
   * - ``ir_sum``
     - static drop of the slice plus that of the top
     - 3% in all, 0.5% slice and 2.5% top
     - report figures of the whole runs
   * - ``floorplan_targets``
     - starting utilization of the slice, and the widest channel between
       slices at the top
     - 53% within 1.5 points, channels at most 12 um
     - final DEFs, the slice's cell report from synthesis, the slice's LEF
   * - ``latency``
     - the bench's ``latency_cycles`` in the top's report, and its spread over
       the runs
     - exactly D = 7,114 cycles, from the reference model
     - the top's report figures

The split of the drop follows the design review (DR11). D and its parts are
derived in the specification (Ticks, credits and latency).

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's final netlist with the slice's,
reads the top's SPEF and the slice's once for each of ``u_slice0`` to
``u_slice7`` (``read_spef -path``), then reads the committed mode SDC with the
clocks propagated. Each mode and corner runs in a session of its own, four in
all, because a session with several corners mixes their clock latencies. The
timer is named in ``tools/``. A session takes about half a minute and 2 GB.

In each session we record:

- the worst setup and hold slack over all path groups,
- the latest and earliest ``clk`` arrival at every register clock pin of both
  levels and at every SRAM clock pin, and the spread of each (the larger one is
  the skew, so no derate enters it between two sinks),
- the counts of top flops, slice flops and SRAM pins on ``clk``,
- the loaded drivers whose nets carry no parasitics or only part of them.

The check fails on negative slack, a skew over 100 ps, any sink on ``clk``
without an arrival, any group of sinks that is empty, and any loaded driver
without whole parasitics (a net name that the SPEF and the netlist spell
apart).

Two points differ from a level's own run:

- The SRAMs have a typical view only, and the slice's SDC gives them 10%
  derates. The top's SDC names no SRAM, so the session sets the same derates
  after reading it.
- The port budgets count from the mean arrival of every register that the SDC
  helper finds, which in the flat netlist includes the slices' flops. Port
  paths are therefore judged against another reference than in the top's own
  run (a slice flop, earlier than the top's port registers on the current
  layouts), and the check still counts them.

SLVT share
----------

The final netlists are read statement by statement. Kit cells are counted by
their suffix (``_SL`` for SLVT), tap, fill and decap cells are left out, and
the top must instantiate ``mcf_slice`` exactly eight times. Any other master
than a kit cell, a ``fakeram7`` macro or the slice stops the count.

Idle power ratio
----------------

The whole runs give each level's power on the workload, over the steady window
of rows 2 to 5 (``steady_from_ns`` to ``steady_to_ns``). The idle figures come
from sign-off's own power check run once more on the bench's idle run, over
``idle_from_ns`` to ``idle_to_ns``::

  signoff run signoff/mcf_slice.toml --only power -j 4 -D power_run=idle -D power_window=idle --out build/measure/idle/mcf_slice

and likewise for ``mcf``. ``make idle-power`` runs both, and redoes a level
whenever its whole run is newer (remove ``build/measure/idle`` to force it).
The check reads ``power_mw`` and ``macro_power_mw`` from the four reports, and
each report must name the run it was meant to come from (``test=idle`` or
``test=workload``). At the top the slices count as macros, so each level's
standard-cell power is counted once.

Floorplan targets
-----------------

The starting utilization is the synthesized cell area of the slice plus its
memories over the core, which is taken from the rows of the slice's final DEF.
The floorplan rounds both sides of the core up to steps of 4.32 um and keeps
the outline while the netlist moves within a step. One step of the core's
height (about 160 um) is 1.4 points of utilization, so we accept 53% within
1.5 points.

The channels are the gaps between neighbouring slices of each row in the top's
final DEF, six in all. A negative gap (an overlap) also fails. The DEF and LEF
readers are the layout check's own (``scripts/check_layout.py``), which holds
the planned floorplan to the same limits in CI.

The 1.1 GHz grade keeps the 1.0 outline, so its plan is not sized from its
own netlist. With ``--kept-outline`` the check reports the grade slice's
starting utilization without judging it, and judges the channels as before.
The compact derivative is sized for 62%, and ``--target 0.62`` holds it to
that figure within the same 1.5 points.

Running
-------

``make own-checks`` runs the four flat sessions, the idle power runs where
they are out of date, and then every check, and ends with one line
``N passed, N failed``. ``make own-NAME`` runs one check (``own-ir-sum`` for
``ir_sum``). ``TOP_CONFIG`` and ``BLOCK_CONFIG`` name the sign-off runs that
the checks read; ``make grade-own-checks`` sets them, the slice's cell report
and abstract, the functional SDC and ``--kept-outline`` for the 1.1 GHz grade,
and ``make compact-own-checks`` the same with ``--target 0.62`` for the
compact derivative.

A miss that is accepted for now is listed in ``signoff/pending`` with its
figure, under a key without a colon, for example::

  own-idle-power-ratio  18.2%, limit 15%: REASON

Bad inputs
----------

``make check-selftest`` runs every check on a small bad input of our own in
``tests/cases/checks/`` and requires a miss (exit status 1). A crash or an
unread file gives 2 and fails the self-test too.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - expected verdict
   * - ``flat_timing``
     - a top with eight two-flop slices, one flop clocked behind ten buffers,
       with hand-written SPEF
     - skew about 215 ps at SS, and a hold miss
   * - ``slvt_share``
     - a slice of five cells with three SLVT inverters
     - 57% SLVT
   * - ``idle_power_ratio``
     - four reports in which the idle cell power stays high
     - 28% of the workload's
   * - ``ir_sum``
     - 0.4% in the slice and 2.8% at the top
     - 3.2% in all, and the top over its share
   * - ``floorplan_targets``
     - a slice core filled to 64%, and one column 20 um from its neighbour
     - both targets missed
   * - ``floorplan_targets --kept-outline``
     - the same input
     - the channel missed
   * - ``floorplan_targets --target 0.62``
     - the same slice, with the wide channel closed to 4 um
     - the 62% target missed (64.4%)
   * - ``latency``
     - a top report whose latency reads 7,115 cycles in one run
     - not D
