Runs
====

One row per run that decided something. Setup is at SS with 5% OCV and 30 ps
of uncertainty, hold at FF with 8 ps; figures that involve an SRAM rest on its
typical view derated by 10% and are estimates. Records of the runs are beside
this file; ``signoff.csv`` holds the recorded sign-off figures.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cells
     - record
   * - trial placement, 12 lanes
     - b9f57b6
     - ``mcf_slice``
     - placement
     - +55.6
     - 0
     - not timed
     - 2 edges over adjusted capacity
     - not routed
     - 54,896
     - r02
   * - trial placement, 11 lanes
     - eb0b804
     - ``mcf_slice``
     - placement
     - +87.7
     - 0
     - -12.3 (before repair)
     - none over 100%
     - not routed
     - 54,616
     - r01, r02
   * - trial placement
     - b9f57b6
     - ``mcf``
     - placement
     - +100.9
     - 0
     - not timed
     - none over 100%
     - not routed
     - 16,693
     - r02
   * - first full pass
     - a8b5964
     - ``mcf_slice``
     - GDS (clock tree +60.0, global route +61.3)
     - +69.3
     - 0
     - +7.9
     - 0.1% of the die above 100% at global route
     - 0
     - 57,417
     - r04
   * - first full pass
     - a8b5964
     - ``mcf``
     - GDS
     - +129.1
     - 0
     - +12.2
     - none over 100%
     - 0
     - 21,351
     - r04
   * - whole sign-off
     - 8078487
     - ``mcf_slice``
     - sign-off
     - +50.1
     - 0
     - +6.2
     - none
     - 0
     - 58,491 placed
     - r05
   * - whole sign-off
     - aac464e
     - ``mcf``
     - sign-off
     - +171.4
     - 0
     - +10.4
     - none
     - 0
     - 19,330 placed
     - r05
   * - whole sign-off, recorded
     - f0ce044
     - ``mcf_slice``
     - sign-off
     - +75.2
     - 0
     - +17.4
     - none
     - 0
     - 63,922 placed
     - r06
   * - whole sign-off, recorded
     - f0ce044
     - ``mcf``
     - sign-off
     - +162.5
     - 0
     - +9.0
     - none
     - 0
     - 19,263 placed
     - r06
   * - whole sign-off, recorded
     - a52c37b
     - ``mcf_slice``
     - sign-off
     - +63.4
     - 0
     - +14.7
     - none
     - 0
     - 64,350 placed
     - r06
   * - whole sign-off, recorded
     - a52c37b
     - ``mcf``
     - sign-off
     - +132.7
     - 0
     - +13.4
     - none
     - 0
     - 21,451 placed
     - r06
   * - clean ``make signoff``, recorded
     - 9307b5a
     - ``mcf_slice``
     - sign-off
     - +63.4
     - 0
     - +14.7
     - none
     - 0
     - 64,350 placed
     - r07
   * - clean ``make signoff``, recorded
     - 9307b5a
     - ``mcf``
     - sign-off
     - +129.8
     - 0
     - +12.7
     - none
     - 0
     - 22,173 placed
     - r07
   * - release run
     - 9307b5a
     - ``mcf_slice``
     - sign-off, release bars
     - +63.4
     - 0
     - +14.7
     - none
     - 0
     - 64,350 placed
     - r07
   * - release run
     - 9307b5a
     - ``mcf``
     - sign-off, release bars
     - +129.8
     - 0
     - +12.7
     - none
     - 0
     - 22,173 placed
     - r07
   * - ECO stage, fill cleared by area
     - before 3240d15
     - ``mcf`` ECO
     - GDS
     - +118.9 (flow)
     - 0
     - +13.0 (flow)
     - none
     - 0
     - 2,539 fill cells removed
     - r08
   * - ECO stage, unescaped flop names
     - before 3240d15
     - ``mcf`` ECO
     - sign-off checks, parasitics failed
     - +129.8
     - 0
     - +10.2
     - none
     - 0
     - 22,200 placed
     - r08
   * - drop at 72, 88, 104 um bump pitch
     - 9307b5a layouts
     - ``mcf``
     - drop only
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 22,173 placed
     - r08
   * - clean ``make signoff``, recorded
     - b863fe9
     - ``mcf_slice``
     - sign-off
     - +63.4
     - 0
     - +14.7
     - none
     - 0
     - 64,350 placed
     - r08
   * - clean ``make signoff``, recorded
     - b863fe9
     - ``mcf``
     - sign-off
     - +129.8
     - 0
     - +12.7
     - none
     - 0
     - 22,173 placed
     - r08
   * - clean ``make signoff``, recorded
     - b863fe9
     - ``mcf_eco1``
     - sign-off
     - +129.8
     - 0
     - +12.7
     - none
     - 0
     - 22,200 placed
     - r08
   * - release run
     - 2cf07b4 on the build of b863fe9
     - ``mcf_slice``
     - sign-off, release bars
     - +63.4
     - 0
     - +14.7
     - none
     - 0
     - 64,350 placed
     - r08
   * - release run
     - 2cf07b4 on the build of b863fe9
     - ``mcf_eco1``
     - sign-off, release bars
     - +129.8
     - 0
     - +12.7
     - none
     - 0
     - 22,200 placed
     - r08
   * - release run
     - 0e4a6fd on the build of b863fe9
     - ``mcf``
     - sign-off, release bars
     - +129.8
     - 0
     - +12.7
     - none
     - 0
     - 22,173 placed
     - r08
   * - 1.0 layout timed at 909 ps
     - 9df89aa on the 1.0 layout
     - ``mcf_slice``
     - slack and clocks only
     - -27.6
     - -879
     - +14.7
     - none
     - 0
     - 64,350 placed
     - r09
   * - 1.0 layout timed at 909 ps
     - 9df89aa on the 1.0 layout
     - ``mcf``
     - slack and clocks only
     - +38.8 (slice minimum period -37.4)
     - 0
     - +12.7
     - none
     - 0
     - 22,173 placed
     - r09
   * - first grade build, period alone
     - before 9df89aa
     - ``mcf``, 909 ps
     - GDS, flow report
     - -614.1 (flow)
     - not read
     - +10.6 (flow)
     - not read
     - not read
     - 20,658 placed
     - r09
   * - second grade build, work sign-off
     - 9df89aa
     - ``mcf_slice_1100``
     - layout and timing checks, frozen
     - +50.2
     - 0
     - +14.4
     - none
     - 0
     - 66,708 placed
     - r09
   * - second grade build, work sign-off
     - 9df89aa
     - ``mcf_1100``
     - layout and timing checks, frozen
     - +69.8
     - 0
     - +10.3
     - none
     - 0
     - 19,664 placed
     - r09
   * - clean ``make signoff-1100``, recorded
     - c3dc473
     - ``mcf_slice_1100``
     - sign-off
     - +50.2
     - 0
     - +14.4
     - none
     - 0
     - 66,708 placed
     - r09
   * - clean ``make signoff-1100``, recorded
     - c3dc473
     - ``mcf_1100``
     - sign-off
     - +69.8
     - 0
     - +10.3
     - none
     - 0
     - 19,664 placed
     - r09
   * - release run
     - 07d6d7a on the build of c3dc473
     - ``mcf_slice_1100``
     - sign-off, release bars
     - +50.2
     - 0
     - +14.4
     - none
     - 0
     - 66,708 placed
     - r09
   * - release run
     - 07d6d7a on the build of c3dc473
     - ``mcf_1100``
     - sign-off, release bars
     - +69.8
     - 0
     - +10.3
     - none
     - 0
     - 19,664 placed
     - r09
   * - floorplan study, hard halos in row pieces
     - before bf247dd
     - ``mcf_slice_compact``
     - global route
     - +34.9
     - 0
     - not read
     - 12 gcell edges one track over adjusted capacity, all with free tracks
     - not routed
     - not read
     - r10
   * - first routed derivative, work sign-off
     - bf247dd
     - ``mcf_slice_compact``
     - layout and timing checks
     - +52.6
     - 0
     - +11.0
     - not read
     - 0
     - not read
     - r10
   * - first routed derivative, work sign-off
     - bf247dd
     - ``mcf_compact``
     - layout and timing checks, frozen
     - +137.5
     - 0
     - +12.7
     - not read
     - 0
     - not read
     - r10
   * - first clean ``make signoff-compact``, recorded
     - f3bce57
     - ``mcf_slice_compact``
     - sign-off
     - +56.0
     - 0
     - +19.3
     - 6 gcell edges over adjusted capacity, free tracks
     - 0
     - 68,128 placed
     - r10
   * - first clean ``make signoff-compact``, recorded
     - f3bce57
     - ``mcf_compact``
     - sign-off, DRC failed (34 M4.S.2 markers at pair 7's pin edges)
     - +94.4
     - 0
     - +11.3
     - 11 gcell edges over adjusted capacity, free tracks
     - 0
     - 20,957 placed
     - r10
   * - clean ``make signoff-compact``, recorded
     - d279975
     - ``mcf_slice_compact``
     - sign-off
     - +56.0
     - 0
     - +19.3
     - 6 gcell edges over adjusted capacity, free tracks
     - 0
     - 68,128 placed
     - r10
   * - clean ``make signoff-compact``, recorded
     - d279975
     - ``mcf_compact``
     - sign-off
     - +94.4
     - 0
     - +11.3
     - 11 gcell edges over adjusted capacity, free tracks
     - 0
     - 20,957 placed
     - r10
   * - further DRC draws, seeds 1 to 4
     - d279975 build
     - ``mcf_slice_compact``
     - DRC only
     - not timed
     - not timed
     - not timed
     - as above
     - 0 judged markers in each draw
     - 68,128 placed
     - r10
   * - release run
     - d279975 build, record d8f0779
     - ``mcf_slice_compact``
     - sign-off, release bars
     - +56.0
     - 0
     - +19.3
     - as recorded
     - 0
     - 68,128 placed
     - r10
   * - release run
     - d279975 build, record d8f0779
     - ``mcf_compact``
     - sign-off, release bars
     - +94.4
     - 0
     - +11.3
     - as recorded
     - 0
     - 20,957 placed
     - r10
   * - further DRC draw, seed 1
     - d279975 build
     - ``mcf_compact``
     - DRC only
     - not timed
     - not timed
     - not timed
     - as above
     - 0 judged markers
     - 20,957 placed
     - r10
   * - metal-only ECO, route 1 (all layers)
     - trial before ad1e8d0
     - ``mcf``, ECO of the compact top
     - detailed route
     - +54.8 (flow's own)
     - 0
     - +11.3 (flow's own)
     - 84 nets rerouted, wires changed on M1 to M7
     - 0
     - 20,957 placed, 0 added
     - r11
   * - metal-only ECO, route 2 (router's top layer M5)
     - trial before ad1e8d0
     - ``mcf``, ECO
     - stopped in detailed route
     - not timed
     - not timed
     - not timed
     - 3,330 nets routed anew
     - 37,869
     - 20,957 placed
     - r11
   * - metal-only ECO, route 4 (nets held to M2 to M5), taken
     - de8186e
     - ``mcf``, ECO
     - GDS
     - +51.7 (flow's own)
     - 0
     - +11.3 (flow's own)
     - 87 nets rerouted, wires changed on M1 to M5 only
     - 0
     - 20,957 placed, 0 added
     - r11
   * - clean ``make signoff-eco2``, recorded
     - de8186e
     - ``mcf_slice_compact``
     - sign-off
     - +56.0
     - 0
     - +19.3
     - as in r10
     - 0
     - 68,128 placed
     - r11
   * - clean ``make signoff-eco2``, recorded
     - de8186e
     - ``mcf_eco2``
     - sign-off
     - +81.0
     - 0
     - +11.3
     - 87 nets rerouted
     - 0
     - 20,957 placed
     - r11
   * - release run
     - de8186e build, record 48814ba
     - ``mcf_eco2``
     - sign-off, release bars
     - +81.0
     - 0
     - +11.3
     - as recorded
     - 0
     - 20,957 placed
     - r11
   * - further DRC draws, seeds 5 to 24
     - d279975 build (slice equal to de8186e's)
     - ``mcf_slice_compact``
     - DRC only
     - not timed
     - not timed
     - not timed
     - as above
     - 0 judged markers in each draw
     - 68,128 placed
     - r11
   * - first low-power build (flow figures)
     - acb61e5
     - ``mcf_slice_lp``
     - GDS
     - +62.1
     - 0
     - +21.9
     - none
     - 0
     - 69,204 placed
     - r12
   * - first low-power build (flow figures)
     - acb61e5
     - ``mcf_lp``
     - GDS, slew miss at sign-off
     - +103.1
     - 0
     - +8.0
     - none
     - 0
     - 21,609 placed
     - r12
   * - slew repaired to 80% at placement (flow figures)
     - 7389840
     - ``mcf_lp``
     - GDS
     - +84.4
     - 0
     - +10.6
     - none
     - 0
     - 21,680 placed
     - r12
   * - clean ``make signoff-lp``, recorded
     - 40997c4
     - ``mcf_slice_lp``
     - sign-off
     - +66.1
     - 0
     - +18.1
     - none
     - 0
     - 69,204 placed
     - r12
   * - clean ``make signoff-lp``, recorded
     - 40997c4
     - ``mcf_lp``
     - sign-off
     - +86.4
     - 0
     - +10.6
     - none
     - 0
     - 21,680 placed
     - r12
   * - 1.4 route repeated with clock nets held
     - d90ab56
     - ``mcf_eco2`` (scratch)
     - routed
     - not timed
     - not timed
     - not timed
     - 84 nets rerouted, no clock net
     - 0
     - 20,957 placed
     - r12
   * - release run
     - 40997c4 build, record 41fc1b7
     - ``mcf_slice_lp``
     - sign-off, release bars
     - +66.1
     - 0
     - +18.1
     - none
     - 0
     - 69,204 placed
     - r12
   * - release run
     - 40997c4 build, record 41fc1b7
     - ``mcf_lp``
     - sign-off, release bars
     - +86.4
     - 0
     - +10.6
     - none
     - 0
     - 21,680 placed
     - r12
   * - further DRC draws, seeds 1 to 4
     - 40997c4 layouts
     - ``mcf_slice_lp``
     - DRC only
     - not timed
     - not timed
     - not timed
     - as above
     - 0 judged markers in each draw
     - 69,204 placed
     - r12
   * - further DRC draws, seeds 1 and 2 (3 and 4 stopped unfinished)
     - 40997c4 layouts
     - ``mcf_lp``
     - DRC only
     - not timed
     - not timed
     - not timed
     - as above
     - 0 judged markers in each draw
     - 21,680 placed
     - r12
   * - trial: spare cells locked before the repair after the tree (flow figures)
     - uncommitted, over 40997c4
     - ``mcf_slice_lp``
     - GDS
     - +94.7
     - 0
     - +20.8
     - none
     - 0
     - 69,501 placed
     - r12
   * - flow of the top with the mode fix (flow figures)
     - d5bba97
     - ``mcf_lp``
     - GDS
     - +87.1
     - 0
     - +10.2
     - none
     - 0
     - 20,925 placed
     - r13
   * - sign-off of that top, slack, electrical and clocks only
     - d5bba97 working build
     - ``mcf_lp``
     - sign-off, three checks
     - +94.1
     - 0
     - +12.5
     - none
     - not run
     - 20,925 placed
     - r13
   * - clean run ``make signoff-lp SIGNOFF_FLAGS=--record``
     - 0f637a4
     - ``mcf_slice_lp``
     - sign-off, whole
     - +66.1
     - 0
     - +18.1
     - none
     - 0
     - 69,204 placed
     - r13
   * - clean run ``make signoff-lp SIGNOFF_FLAGS=--record``
     - 0f637a4
     - ``mcf_lp``
     - sign-off, whole
     - +94.1
     - 0
     - +12.5
     - none
     - 0
     - 20,925 placed
     - r13
   * - release run
     - 0f637a4 build
     - ``mcf_slice_lp``
     - sign-off, release bars
     - +66.1
     - 0
     - +18.1
     - none
     - 0
     - 69,204 placed
     - r13
   * - release run
     - 0f637a4 build
     - ``mcf_lp``
     - sign-off, release bars
     - +94.1
     - 0
     - +12.5
     - none
     - 0
     - 20,925 placed
     - r13
