Closure of the drop and flat hold
=================================

The first whole runs (layouts of a8b5964) left the top's static drop at 4.5%,
the slice's at 0.58% against its 0.5% share and flat hold at FF at -7.2 ps.
The locked limits then changed: both levels gained a goal on the die area at
the frozen outlines, and the slice no longer adds 2 mW to each tile-store
macro on top of the SRAM view's own 2.8 mW. This record covers the runs that
closed these items. The layouts were rebuilt from the RTL of eb0b804, which
did not change.

Top drop
--------

With the slice at its own run's power (78.3 mW) the top read 3.15% on VDD and
3.24% on VSS, worst at the middle of every slice. ``scripts/ir_path.py``
follows the worst path back from that node to a feed point through the
segment currents that the drop run leaves, with each segment's resistance from
the sheet and cut resistances of the run and the strap widths and via arrays
of the DEF. On the slice nodes it reproduces the run's drop to within about
15%, and it reads low on the cell rails, whose single cuts it takes as arrays.

.. list-table::
   :header-rows: 1

   * - part of the path, VDD into slice 3
     - slice pins are whole M6 straps
     - slice pins under the M7 straps
   * - M9, from the pad's feed point
     - 1.77 mV
     - 0.14 mV
   * - M9 to M8
     - 0.03 mV
     - 0.01 mV
   * - M8
     - 2.93 mV
     - 0.48 mV
   * - M8 to M7
     - 0.01 mV
     - 0.00 mV
   * - M7
     - 0.00 mV
     - 0.00 mV
   * - M7 into the slice's M6 pins
     - 0.51 mV
     - 0.03 mV
   * - M6 inside the pin, to where the current is drawn
     - 13.43 mV
     - 0.00 mV
   * - total along the path
     - 18.7 mV (run: 22.1 mV at the slice terminal)
     - 0.65 mV

The drop analysis draws a hardened block's current at the middle of each of
its pin shapes. The slice's pins were its 30 whole M6 straps on each net, so
each slice's 112 mA came out of 30 points on the slice's centre line, 5 um
from the nearest M7 via on a 0.288 um strap. The slice's supply pins are now
the boxes of its M6 straps under the top's M7 straps of the same net (480 on
VDD, 450 on VSS), from one strap plan (``flow/supply_sites.tcl``) that both
levels read, and the top checks after its grid that every box lies under a
strap. That check failed on a floorplan with one slice moved by 1.08 um
(6,510 boxes under a strap, 930 without) and passes on the real one (7,440).
The top then read 0.48% on VDD and 0.53% on VSS, worst on its own clock leaf
buffers in the spine. The grid itself was not changed, since the M8 and M9
mesh and the 40 um bumps carry under 1 mV to any slice.

Slice drop
----------

The slice's worst drop lay on the rails of the SRAM clock buffers
(``BUFx16f``) at the row ends beside the macros, and at the SRAMs' own pins
behind the two-cut M5 to M6 vias. Three attempts:

.. list-table::
   :header-rows: 1

   * - slice grid
     - drop
     - outcome
   * - M5 straps of 0.216 um, clock buffers 3.5 um into the row
     - 0.38%
     - the top's DRC failed on M4 (below)
   * - M5 straps of 0.12 um at 5.4 um, clock buffers moved
     - 0.59% (VSS 0.50%)
     - over the 0.5% share, worst at ``clkbuf_macro_16`` in the channel
       between the pair 7 macros
   * - M5 straps of 0.12 um at 2.7 um, ``BUFx8`` SRAM clock buffers
     - 0.33%
     - within the share, DRC clean at both levels

The 0.216 um straps take a bar-cut via onto the SRAMs' M4 pins (a pad of
0.216 x 0.096 um) and an off-centre 0.154 um pad on the rail stacks. The
slice's own DRC ran on 58 of its 289 windows and saw neither, but the top's
found 6,465 markers of M4.W.3 (vertical edges of even multiples of the
minimum width, at the SRAM pins, whose metal the top's GDS lacks) and 70 of
M4.S.2 (24 nm from a pad to a routed M4 wire). Halving the strap pitch gives
the SRAMs and the rails twice the vias with the via types that passed before,
and a ``BUFx8`` draws about half the current of a ``BUFx16f`` for the one
25 fF clock pin it drives.

Two faults of the merge and the run order showed on the way:

- With 0.216 um slice straps and 0.12 um top straps, both levels drew a via
  named ``VIA45_1_2_58_58`` with different M4 pads. The GDS merge united the
  two cells, so every via of the top got the slice's larger pad, and LVS found
  a short of VDD, VSS and two signal nets in the spine. The top's M5 straps now
  match the slice's, and the top's GDS stage compares every cell that the
  slice's GDS brings with the merged one (``scripts/check_gds_merge.py``). It
  failed on the layout with the short and passes now.
- A top drop run (``--only ir``) after the slice's GDS had changed, but before
  the slice's own run had judged it, counted the slices at 0 mW and read
  0.4%. Only a top run after the slice's whole run on the same GDS counts.

Flat hold
---------

The slice now repairs hold to 22 ps (was 10 ps). The flat session (both final
netlists, the slices' SPEF by path, FF, func) on the layouts of bada049
(0.216 um M5 straps) read:

.. list-table::
   :header-rows: 1

   * - paths
     - worst hold slack
   * - top input ports to top registers
     - +5.6 ps (``in_data[116]`` to ``u_distributor.head_data[116]``)
   * - top registers to top registers
     - +11.2 ps
   * - slice registers to SRAM pins inside a slice
     - +14.5 ps
   * - slice registers to top registers
     - +32.0 ps
   * - top registers to slice registers
     - +46.7 ps

The port paths read lowest because their budgets count from the mean clock
arrival, which in the flat netlist includes the slices' flops and so lies
earlier than in the top's own run (an earlier version of this record said
later, but the a52c37b paths below show the reference ahead of the capture
register). The earlier run's -7.2 ps paths were not
kept. The class split above came from a scratch session of the timer on the
flat netlist and is not part of the own check, which reports only the worst
path.

Whole runs
----------

The layouts with 0.12 um M5 straps at 5.4 um (commit f0ce044) signed off at
both levels, with the slice's drop at 0.59% over its share. The layouts of
a52c37b (M5 straps at 2.7 um, ``BUFx8`` SRAM clock buffers) gave, with
``--record``::

    SIGNOFF PASS mcf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``mcf_slice`` f0ce044
     - ``mcf_slice`` a52c37b
     - ``mcf`` f0ce044
     - ``mcf`` a52c37b
   * - setup slack, SS
     - +75.2 ps
     - +63.4 ps
     - +162.5 ps
     - +132.7 ps
   * - hold slack, FF
     - +17.4 ps
     - +14.7 ps
     - +9.0 ps
     - +13.4 ps
   * - clock skew
     - 28.1 ps
     - 15.4 ps
     - 16.3 ps
     - 33.9 ps
   * - power on the workload
     - 78.4 mW
     - 78.4 mW
     - 643 mW
     - 644 mW
   * - static drop
     - 0.59%
     - 0.33%
     - 0.63%
     - 0.55%

``make own-checks`` on them: flat skew 44.8 ps, flat setup +62.9 ps at SS,
SLVT 4.3%, idle 3.8% of the workload's cell power, starting utilization
52.2%, channels 4.32 um, latency 7,114 cycles on every beat, and the drop sum
0.89% (slice 0.33%, top 0.55%), all passing. Flat hold at FF fails at
-6.4 ps, on the top's input ports only (``in_data[24]`` to
``u_distributor.skid_data[24]``). In the flat netlist the mean-arrival
reference of the port budgets is a slice flop (``u_slice2``, 248 ps), 59 ps
ahead of the top's capture register (307 ps), while the top's own run counts
from its own registers and gives these ports +13.4 ps. Every
register-to-register class passes flat (top to slice +74.7 ps, slice to top
+39.5 ps, inside the slices +14.8 ps, top +13.4 ps). The item stays open in
``signoff/pending``; the next top run keeps more hold margin at its input
registers. On f0ce044 the same check read +6.8 ps, so the margin on these
paths is a matter of where the top's repair left them.

The routed netlists of both levels were proved equal to the RTL (``make
slice-equivalence-routed top-equivalence-routed``). The top's mutant run
met its bars with survivors 4, 22, 23, 90, 102 and 109, each explained in the
mutant run record.

Not checked here: the DRC of windows that neither level's run drew (each run
draws 20% of its windows), and the SRAMs' power, which rests on their
typical view.
