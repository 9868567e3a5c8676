Trial placement of both levels
==============================

Both levels were placed from commit b9f57b6 with scan flops swapped in after
the floorplan, the chains stitched after the first global placement, clock
gates in, at SS with 5% OCV on cells and nets, 10% on the SRAM views and 30 ps
of setup uncertainty, with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - utilization
     - setup WNS
     - TNS
     - global-route overflow
   * - ``mcf_slice`` (12 lanes)
     - 54,896
     - 52.3% start, 56.5% placed
     - +55.6 ps
     - 0
     - 2 edges over adjusted capacity, none over 100%
   * - ``mcf_slice`` (11 lanes)
     - 54,624
     - 56.5% placed
     - +75.5 ps
     - 0
     - not read
   * - ``mcf`` (top logic)
     - 16,693
     - 17.9% of the spine
     - +100.9 ps
     - 0
     - 217 edges near capacity, none over 100%

The worst slice paths are carry chains in the resampler::

    u_resampler.u_wall_filter (sum to bend)          +55.6 ps
    u_resampler.u_realign interpolator products      +65.7 ps
    u_resampler.u_mapback                            +92.4 ps
    u_peak                                           +109 ps
    u_correlator                                     +148 ps

The tile-store read path (macro, side select, data register) has +597 ps and
the writes into the macros +670 ps, so the bank-pair placement holds the read
in one cycle with margin. The paths through the ``disp_`` ports have +503 ps
inside the slice, and the round trip through ``u_median`` at the top has more
than 200 ps, so the seven-cycle round trip is met with the five cycles the RTL
takes.

At the top the worst paths are the sample ports (``out_valid`` +100.9 ps,
``out_ready`` into the merge +108 ps) and the slices' ``scan_out`` to the pins
(+101.7 ps). Both placed, stitched netlists were proved equal to the RTL with
``scan_en`` held at 0 and the scan outputs removed (slice 11 s, top 2 s with the
slices as boxes).

Not checked at this stage: the clock tree, hold, routing and IR drop.
