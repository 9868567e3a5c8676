Whole sign-off runs
===================

The first whole runs (slice on the layout of 8078487, top of aac464e) failed
on gate-level simulation, because the RTL assertions of the top modules judged
state from a random start before the reset reached them (fixed in the bench),
and at the top on unlisted crossings, unread write-data bits and three
register ports whose buffers repair had removed (listed, and port cells kept
in the flow).

The runs on the layouts of a8b5964 gave::

    SIGNOFF PASS mcf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mcf (not signed off): 28 passed; failed: ir
        fail drop/VDD: 4.4203 % (at most 3), 30.9 mV at u_slice3 (604.8, 83.517)
        fail drop/VSS: 4.5446 % (at most 3), 31.8 mV at u_slice1 (259.2, 83.133)

.. list-table::
   :header-rows: 1

   * - figure
     - ``mcf_slice``
     - ``mcf``
   * - setup slack, SS
     - +77.5 ps
     - +156.8 ps
   * - hold slack, FF
     - +7.4 ps
     - +11.8 ps
   * - clock skew
     - 26.5 ps
     - 29.8 ps
   * - power on the workload
     - 109.9 mW (80.2 mW SRAM, estimate)
     - 895 mW with the slices
   * - static IR drop
     - 0.58%
     - 4.54%

The top's drop comes with the slices' own power, 110 mW each, which the
earlier run (slice not yet signed off) had left out and which read 0.42%. The
worst points lie over slices 1 and 3, where the slices draw their current
through the top's M7 straps at a 10.8 um pitch. We did not rebuild the grid in
this pass, because a whole top run takes about 50 minutes, most of it in DRC;
the next pass halves the M7 pitch over the slices and widens the slice's M5
straps for its 0.5% share.

The own checks on these runs: flat skew 60.0 ps over 97,312 sinks, flat hold
-7.2 ps at FF in func (the slice alone has +7.4 ps), SLVT 5.3%, idle power
3.8% of the workload's cell power, starting utilization 52.2%, channels
4.32 um, latency 7,114 cycles. Not run in this pass: equivalence of the routed
netlists by the project's own flow (sign-off's equiv and rtl checks passed on
them).
