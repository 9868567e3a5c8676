Integration notes
=================

These notes are for the chip team that places ``mcf`` in the imaging
processor. The ports and registers are in the interface document, the
behaviour and all numbers in the specification.

Hand-off views
--------------

``make signoff`` rebuilds every view from a clean checkout. All of them are
written under ``build/`` and none is committed.

.. list-table::
   :header-rows: 1

   * - view
     - ``mcf_slice``
     - ``mcf``
   * - netlist
     - ``build/flow/mcf_slice/results/asap7/mcf_slice/base/6_final.v``
     - ``build/flow/mcf/results/asap7/mcf/base/6_final.v``
   * - GDS
     - ``.../mcf_slice/base/6_final.gds``
     - ``.../mcf/base/6_final.gds``
   * - DEF
     - ``.../mcf_slice/base/6_final.def``
     - ``.../mcf/base/6_final.def``
   * - SPEF
     - ``build/signoff/mcf_slice/parasitics/``
     - ``build/signoff/mcf/parasitics/``
   * - LEF and Liberty (SS, TT, FF)
     - ``build/flow/mcf_slice/abstract/``
     - not written: ``mcf`` is the top of the block
   * - SDC
     - ``constraints/mcf_slice.func.sdc``, ``constraints/mcf_slice.shift.sdc``
     - ``constraints/mcf.func.sdc``, ``constraints/mcf.shift.sdc``

Each Liberty view of the slice is written in a session with only its own
corner loaded and from an SDC without driving cells, so the fast view carries
the fast clock-to-output and the top's hold check sees it.

Placing the block
-----------------

- The die is 691.2 x 356.4 um, with M1 to M7 for signals and M8 and M9 for
  power only. Supplies enter at bumps on a 40 um grid per rail (VDD and VSS
  arrays offset by 20 um), 16 um pads over the M9 straps.
- ``in_*`` pins are on the west edge and ``out_*`` on the east edge, so the
  beamformer sits to the west and the Doppler estimator to the east. Register
  port, clocks, resets and scan are on the south edge.
- The sample ports are registered next to their pins and have budgets of
  450 ps (input) and 400 ps (output) outside the block. The register port has
  4 ns each way on ``reg_clk``.
- ``scan_en`` must be 0 in functional mode. The block has 34 scan chains,
  ``scan_in[k]`` to ``scan_out[k]``; chains 0 to 31 run through the slices
  (2,895 flops each), chain 32 holds the top's ``clk`` flops (4,534) and
  chain 33 its ``reg_clk`` flops (61). Scan flops have only an inverted
  output, so a chain of odd length inverts its data.
- After ``in_valid`` rises on an idle block, ``in_ready`` follows about nine
  cycles later while the slices' clocks wake up.

Slice note
----------

Every slice holds sixteen ``fakeram7_128x64`` tile-store banks and one
``fakeram7_256x32`` displacement store. Macros are only mirrored, never
rotated, and all pins face the slice's logic. Places are the lower-left
corners in the slice's own coordinates, from the final DEF
(``flow/macro_table.py``).

.. list-table::
   :header-rows: 1

   * - instance (under ``u_ingest``)
     - master
     - x (um)
     - y (um)
     - orientation
   * - ``u_tile_store.u_pair0_a``
     - 128x64
     - 2.160
     - 120.960
     - MY
   * - ``u_tile_store.u_pair0_b``
     - 128x64
     - 2.160
     - 97.200
     - MY
   * - ``u_tile_store.u_pair1_a``
     - 128x64
     - 2.160
     - 73.440
     - MY
   * - ``u_tile_store.u_pair1_b``
     - 128x64
     - 2.160
     - 49.680
     - MY
   * - ``u_tile_store.u_pair2_a``
     - 128x64
     - 2.160
     - 25.920
     - MY
   * - ``u_tile_store.u_pair2_b``
     - 128x64
     - 2.160
     - 2.160
     - MY
   * - ``u_tile_store.u_pair3_a``
     - 128x64
     - 149.580
     - 120.960
     - R0
   * - ``u_tile_store.u_pair3_b``
     - 128x64
     - 149.580
     - 97.200
     - R0
   * - ``u_tile_store.u_pair4_a``
     - 128x64
     - 149.580
     - 73.440
     - R0
   * - ``u_tile_store.u_pair4_b``
     - 128x64
     - 149.580
     - 49.680
     - R0
   * - ``u_tile_store.u_pair5_a``
     - 128x64
     - 149.580
     - 25.920
     - R0
   * - ``u_tile_store.u_pair5_b``
     - 128x64
     - 149.580
     - 2.160
     - R0
   * - ``u_tile_store.u_pair6_a``
     - 128x64
     - 23.922
     - 2.160
     - MY
   * - ``u_tile_store.u_pair6_b``
     - 128x64
     - 54.162
     - 2.160
     - R0
   * - ``u_tile_store.u_pair7_a``
     - 128x64
     - 97.578
     - 2.160
     - MY
   * - ``u_tile_store.u_pair7_b``
     - 128x64
     - 127.818
     - 2.160
     - R0
   * - ``u_disp_store``
     - 256x32
     - 80.028
     - 118.800
     - R0

The tile-store read must stay one cycle from the address register to the
pair's data register. The table gives the worst setup slack of each pair's
paths at SS with 5% OCV, 10% on the SRAM views and 30 ps of uncertainty, on
the routed slice with extracted parasitics (``routed_report.tcl`` of the
final layout). "request" is the address register into the macro, "read" the
macro's output into the data register, "select" the side select as seen from
the pass-2 bank mux.

.. list-table::
   :header-rows: 1

   * - pair
     - request (ps)
     - read (ps)
     - select (ps)
   * - 0
     - 661.1
     - 633.5
     - 530.9
   * - 1
     - 638.1
     - 637.2
     - 632.0
   * - 2
     - 637.5
     - 648.5
     - 612.5
   * - 3
     - 690.8
     - 647.1
     - 520.7
   * - 4
     - 695.6
     - 664.1
     - 648.7
   * - 5
     - 683.3
     - 653.8
     - 527.1
   * - 6
     - 664.6
     - 619.6
     - 288.1
   * - 7
     - 661.3
     - 616.8
     - 284.2

The SRAM Liberty is typical only, so every figure that involves a macro is an
estimate on a 10% derated typical view.
