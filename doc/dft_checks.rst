Scan shift and reset checks
===========================

Every flop of ``mcf_slice`` and ``mcf`` except the reset synchronizers is a
scan flop, stitched into chains after the first global placement, and every
flop other than those synchronizers resets synchronously. Sign-off traces no
chain and starts its gate-level runs from two-state values, so we run two
simulations of our own: a shift through every chain of the stitched netlists,
and a short four-state run in which no control output may be unknown after
reset. Both run in the simulator named in ``tools/README.rst``, from
``tools/dftsim.mk``, with build files in ``build/dftsim/``.

Netlists and models
-------------------

The netlist of each level is written from its newest layout database (placed,
clock tree, routed or final), so the checks follow the back end without
change. The top netlist instantiates the slice netlist eight times.

- Standard cells are the kit's behavioural models, which exist only for the
  RVT cells. ``scripts/dft_cells.py`` writes a copy in the build folder under
  the LVT and SLVT names that the netlists use. The flavours differ in timing
  only, and the models run with zero delay.
- The SRAMs use ``tb/models/``, and RTL runs take the clock gate's model from
  there as well.
- Every flop and latch starts unknown.

Scan shift
----------

We hold ``scan_en`` at 1 and run ``clk`` and ``reg_clk`` together at 10 ns,
as the shift mode has them. Both resets are pulsed for four cycles, so that
the synchronizers, which are on no chain, hold known values. They are then
released for the rest of the run. ``scan_in`` changes and ``scan_out`` is
sampled at each falling edge.

Every chain receives the same stream:

- ``0011`` repeated for L\ :sub:`max` + 8 bits, longer than any chain,
- eight zeros,
- a single one, then zeros until the one has left the longest chain.

Each SDFH stage inverts, since the cell has only ``QN``. After k edges the
``scan_out`` of a chain of L flops must therefore equal stream bit k - L,
inverted when L is odd. This is checked for every bit of the stream. The
delay of the single one gives the length found, which must equal the length
in the stitch report (``scan stitch: chain N on CLOCK holds M flops`` in the
global placement log). ``scripts/dft_chains.py`` reads that report, and for
the top it takes chains 0 to 31 from the slice's report. Flops behind the
slices' and the top's root clock gates shift only if the gates' test pins
take ``scan_en``.

The SRAM models' own checks are off in this run, because scan data drives
the SRAM controls at random while the chains fill.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - flops in each chain
     - edges simulated
   * - ``mcf_slice``
     - 0 to 3
     - ``clk``
     - 2,895
     - 8,709
   * - ``mcf``
     - 0 to 31 (chain 4s + k is chain k of slice s)
     - ``clk``
     - 2,895
     - 13,626
   * - ``mcf``
     - 32
     - ``clk``
     - 4,534
     -
   * - ``mcf``
     - 33
     - ``reg_clk``
     - 61
     -

The top holds 97,235 scan flops, 92,640 of them in the slices.

Reset
-----

``clk`` runs at 1.0 ns and ``reg_clk`` at 10 ns from an unrelated phase. All
other inputs are idle: no beat, no register request, ``out_ready`` high and
``scan_en`` low. Both resets fall at time 0 and are released a fifth of a
period after an edge of their own clock. Each is held for the depth of its own
pipeline:

- ``rst_n`` for 5 ``clk`` cycles. The core reset reaches a slice's main flops
  on the fifth edge (``rst_root_n``, ``rst_slice_n``, ``reset_q``, the main
  gate's enable, then the main branch).
- ``reg_rst_n`` for 2 ``reg_clk`` cycles (``reg_rst_root_n``, then the
  register side, which drives ``reg_ack``).

The standalone slice gets its synchronous ``rst_n`` for the same 5 cycles.

.. list-table::
   :header-rows: 1

   * - level
     - outputs that must be 0 or 1
     - also checked
   * - ``mcf``
     - ``in_ready``, ``out_valid``, ``out_first``, ``reg_ack``
     - ``in_ready`` and ``out_valid`` are 0 at every falling edge of ``clk``
       while ``rst_n`` is low
   * - ``mcf_slice``
     - ``merge_valid``, ``merge_first``, ``disp_out_valid``, ``cfg_ack``,
       ``scan_out[3:0]``
     -

The outputs are sampled at every falling edge of ``clk`` for 500 cycles from
the later of the two releases.

A four-state start gives each always-on gate an unknown enable, which in RTL
gives its kept register an edge, so a gate that only that register can open
would still pass (second review, case 3). Each level therefore runs a second
time with the kept registers (``root_hold`` of the top and ``on_hold`` of
every slice) forced to 0. In RTL the force lasts an instant, since a variable
keeps the forced value until the reset's own edge sets it. In a netlist the
force is on the net after the flop and lasts through the core reset. After the
reset every kept register must read 1, which shows that the reset opened its
gate.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``reset-x-rtl``
     - ``mcf`` and ``mcf_slice`` from the RTL of ``design.json``, each from
       the unknown start and with the kept registers at 0
   * - ``reset-x-netlist``
     - ``mcf`` from the netlists, from the unknown start and with the kept
       registers at 0

``SLICE_NETLIST`` and ``TOP_NETLIST`` run the same check on other netlists,
such as the synthesized ones in ``build/flow/*/synth/``.

Bad inputs
----------

``dftsim-selftest`` applies each case under ``tests/cases/checks/dft_*`` to a
copy of a netlist or of the RTL, runs the check it names, and requires that
check to fail with the line that the case expects.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - bad input
     - expected failure
   * - ``dft_scan_rewired``
     - ``scan-shift-slice``
     - flop 1000 of chain 2 takes the scan input of flop 999
     - chain 2 found one flop short
   * - ``dft_scan_gate_pin``
     - ``scan-shift-slice``
     - the main gate's test pin tied low
     - all four chains
   * - ``dft_scan_top_rewired``
     - ``scan-shift-top``
     - flop 30 of chain 33 takes the scan input of flop 29
     - chain 33 found one flop short
   * - ``dft_reset_missing``
     - ``reset-x-rtl``
     - ``running`` in ``mcf_peak`` loses its reset
     - ``disp_out_valid`` unknown
   * - ``dft_reset_gate_hold``
     - ``reset-x-rtl``
     - the slice's always-on gate takes ``on_hold`` alone
     - the slice fails with the kept register at 0 and passes from the
       unknown start
   * - ``dft_reset_float_ack``
     - ``reset-x-netlist``
     - the ``reg_ack`` register's data input left open
     - ``reg_ack`` unknown
   * - ``dft_reset_gate_enable``
     - ``reset-x-netlist``
     - the slice netlist's always-on gate takes ``on_hold`` alone
     - ``out_valid`` unknown

Running
-------

.. code-block:: sh

   make -f tools/dftsim.mk scan-shift-slice scan-shift-top
   make -f tools/dftsim.mk reset-x-rtl reset-x-netlist
   make -f tools/dftsim.mk dftsim-selftest

Each check prints one verdict line and exits non-zero on a miss, or when a
file is missing, a report line is not understood or the simulator ends
without a verdict. Run times with four threads, on the placed and
clock-tree netlists:

.. list-table::
   :header-rows: 1

   * - target
     - time
   * - ``scan-shift-slice``
     - 2 s, and 1 s more to write the netlist
   * - ``scan-shift-top``
     - 4 to 6 s
   * - ``reset-x-rtl``
     - under 1 s for all four runs
   * - ``reset-x-netlist``
     - 2 to 3 s a run
   * - ``dftsim-selftest``
     - 20 to 25 s
