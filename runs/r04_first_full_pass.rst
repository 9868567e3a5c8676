First full pass to GDS
======================

Both levels were taken from the trial netlist (LANES 11) through the clock
tree, routing, fill and GDS (commit a8b5964). Each stage saves its database
and restarts only when the content of its inputs changes; a whole pass of
the slice from synthesis to its three views takes under two minutes here.

.. list-table::
   :header-rows: 1

   * - level, stage
     - cells
     - utilization
     - setup WNS (ps)
     - hold WNS (ps)
     - clk skew (ps)
     - clk insertion (ps)
   * - slice, placement
     - 54,616
     - 56.8%
     - +87.7
     - -12.3
     - ideal
     - ideal
   * - slice, clock tree
     - 57,002
     - 57.7%
     - +60.0
     - +10.0
     - 21.5
     - 238.5
   * - slice, global route
     - 57,423
     - 57.9%
     - +61.3
     - +10.3
     - 25.3
     - 241.8
   * - slice, final
     - 57,417
     - 57.8%
     - +69.3
     - +7.9
     - 21.0
     - 223.1
   * - top, final
     - 21,351
     - spine
     - +129.1
     - +12.2
     - 22.5
     - 518.4

Causes found and fixed on the way:

- The tree builder put the SRAM clock pins on a macro tree of their own. We
  detach them before the tree and hang them on the register tree after it,
  so the macros are clocked 203 to 219 ps after the root, against 215 to
  237 ps for the flops.
- The router's repairs buffered nets against crosstalk, which no limit asks
  for. At the top they added 3,600 buffers on the wires over the slices and
  overflowed global routing, so the cures are off.
- The tree's leaf nets routed on the signal layers because the clock-layer
  setting bound only nets that reach no register. Every clock net now gets
  M5 and up.

The tightest global-route area of the slice was 103% of what detailed
routing can fill, 0.1% of the die, and detailed routing ended with no
violation at either level. The per-pair tile-store read slack of the final
slice is in the integration notes (617 to 664 ps from macro to data register,
284 ps at the least through the side select of pairs 6 and 7).
