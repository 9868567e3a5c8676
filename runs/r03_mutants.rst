Mutants of the top-level bench
==============================

The first mutant run on ``mcf`` (bench of commit 1aeb3a8, RTL of eb0b804)
caught 24 of the 30 mutants drawn over all modules, one short of the bar of
26, and 17 of 20 in control logic::

    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Before any mutant could run, the bench failed on the RTL as synthesis reads
it: the map-back output buffer wrote its result through a variable part
select that was read as a write to slot 0 only. The write became an explicit
decode (commit eb0b804), and the baseline passed.

We answered the survivors with better tests and left the design and the draw
alone.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 0
     - ``mcf_correlator`` accumulator read bit 8 stuck at 1, slice 5
     - caught by ``edges``: two new rows make every lag win in every slice,
       with sums across the accumulator's range
   * - 11
     - ``mcf_regs`` read-data capture condition stuck at 1
     - caught by ``core_reset``: reads timed just before the acknowledge
   * - 19
     - register reset never reaching the core side of the handshake
     - caught by ``core_reset``: a register reset abandons a displacement read
       and an ``ID`` read follows at once
   * - 4
     - ``mcf_realign`` phase register of bank 5, bit 0, output inverted, slice 7
     - survives, and no port sequence reaches it. The inverted output also
       feeds the hold path, so the bit reads as loaded an even number of
       edges after each load and inverted an odd number after it. Loads come
       only in the realign sweep, at step cycle 6, every eight cycles without
       exception, because the sweep counter runs from 0 to 1,055 without a
       stop (a gated clock stops the counter and the register together, and a
       core reset ends the sweep). Bank 5 is odd, so its phase is sampled only
       in even slots, where it reads as loaded. Outside the sweep the slot
       stays at 0 and bank 5 is sampled every cycle, half the time inverted,
       but those interpolator results are never written, since the first store
       write of a sweep takes results from after its first load.
   * - 22
     - the correlator's busy flag loses its reset, slice 5
     - survives, and no port sequence reaches it. A core reset shorter than
       the rest of a beat (the shortest pin pulse gives two reset edges in a
       slice) lets slice 5 finish the cut block and send a stale raw word. The
       median takes a filtered word only when slices 4, 5 and 6 all hold words
       of one tag, and its present flags are cleared by the same reset, one
       cycle before the slices', so no neighbour word from before the reset
       survives. The first neighbour words after it are frame 0, block 0 of
       the new stream, and slice 5 sends its own word of a block no later than
       slice 6. The stale word can therefore only be matched when it is itself
       a frame 0 word, which is zero, like every word it meets. No store is
       written and no beat reaches the lanes while the flag is still set.
   * - 23
     - ``issue_slot == 3'd7`` stuck at 1 in the map-back issue start, slice 2
     - survives, and no port sequence reaches it. The extra start needs the
       other tap buffer ready, and the output buffer below four entries, before
       slot 7 of an issue. Reads start only in phase 0, so buffers become ready
       at least eight cycles apart, and an issue that starts as soon as its
       buffer is ready ends as the next one can be ready. An issue that started
       late was held by a full output buffer and started one cycle after a pop,
       which leaves the buffer full again. The next pop of the slice comes
       eight ticks later, at one tick a cycle at most, so the count stays at
       four until slot 7.
   * - 90
     - ``mcf_divider`` ``remaining`` bit 0 inverted in the decrement only,
       slice 1
     - survives, and no port sequence reaches it. The count still reads 0
       after a reset, but a start loads 4 and the decrement of 4 with bit 0
       inverted gives 4 again, so from the first start on the divider steps
       in every cycle, as in mutant 13 of the slice's run. A start (peak steps
       23 and 28) takes priority over a step, and the quotient is used at
       steps 28 and 33, after exactly four steps in both designs, which
       replace all four quotient bits. A word needs steps 0 to 33 with no new
       block and no reset in between, and the extra steps change only the
       divider's own registers.
   * - 102
     - ``mcf_ingest`` ``request_data`` stuck at 0 in the register-read grant,
       slice 5
     - survives, and no port sequence reaches it. The slice's request stays
       high until its acknowledge has crossed the return chain, so the
       mutant grants a second read of the same address in the cycle the first
       read's data returns, unless a returned word or a resampler read takes
       that cycle. The acknowledge is already set by then, so its timing is
       unchanged, and the second capture reaches ``cfg_rdata`` two cycles
       after it. The return chain carries the acknowledge and the masked data
       through the same registers, and the register block takes the data
       only in the cycle the acknowledge arrives, when the chain still holds
       the first capture. The extra access is a read, and its data returns in
       a cycle that no resampler read owns.
   * - 109
     - ``mcf_distributor`` ``pop`` stuck at 1 as the load condition of
       ``bc_last``
     - survives, and no port sequence reaches it. ``bc_last`` takes
       ``at_row_end`` in every cycle, so after the last beat of a row it is
       high for one cycle only instead of until the next beat. The position
       counters move only on a pop or a reset, so in the cycle after a pop
       both designs load the same value. The ``ROWS_IN`` count reads
       ``bc_last`` only with ``bc_valid``, and a slice's row end is
       ``beat_valid`` and ``beat_last`` together, which pass through the spine
       and the slice's input register side by side (the gated clock holds
       both at once).

Mutants 90, 102 and 109 survived the whole sign-off run of the final layouts,
in which the mutant check met both bars.

After the changes (commit aac464e)::

    signoff run signoff/mcf.toml --only lock,design,bench,coverage,mutants -j 6
    all modules 27 of 30 caught, control logic 17 of 20; SIGNOFF PARTIAL

Coverage stayed at 1,093 of 1,093 lines and 479 of 480 branches. The one
branch not reached is an ``else`` in ``mcf_distributor`` (line 271). The
bench's twelve runs take 6.3 s together in Verilator.

We then looked again at the three survivors against the RTL of eb0b804 and
found no input sequence that shows any of them, so the bench was left
unchanged. The reasons are in the table above. A re-run of the same bench
gave the same figures::

    signoff run signoff/mcf.toml --only lock,design,bench,coverage,mutants -j 4
    mutants: 27 of 30 caught (90 %), control logic 17 of 20 (85 %)
    SIGNOFF PARTIAL mcf (not signed off): 5 passed

Two scratch simulations, run on copies of the RTL outside the repository,
support the reasoning. In the first, slice 5's busy flag had no reset. Across
336 short core resets, which cut frames 0 to 3 of both blocks at 14 offsets
with pulses of 0.4 to 3.5 cycles, the flag produced 136 stale raw words. Every
median match and every displacement word read back was the same as with the
unchanged RTL. The second counted the extra issue condition of mutant 23 in
the ``workload``, ``gaps`` (both seeds), ``backpressure``, ``drain`` and
``core_reset`` runs. A buffer was ready in mid-issue 36,516 times, each time
with the output buffer full, and the condition was never met. Mutant 4 was not
simulated apart from the sign-off run, because its sampling slots follow
directly from the sweep counter.

A third scratch simulation ran all twelve runs with mutations 90, 102 and 109
in place (the first two in every slice) and a copy of the unchanged logic
beside each, and every run passed:

- The mutated divider's count differed from the unchanged one in 2,321,126
  cycles and its quotient in 1,871,932, but the 22,928 quotients compared at
  steps 28 and 33 were all equal.
- 2,364 of the 2,369 slice register reads were followed by a second read (294
  of 294 in slice 5). No second capture differed from the first in these runs,
  so a second build inverted every second capture, and all twelve runs still
  passed. The same build with every capture inverted failed ``workload`` and
  ``regs`` at the first ``DISP_DATA`` read.
- The mutated ``bc_last`` differed from the unchanged one in 360,633 of
  557,570 cycles, never in a cycle with ``bc_valid`` set.

Mutants of the slice's own run
==============================

The slice's sign-off run draws its own mutants in ``mcf_slice`` and runs them
in the top-level bench, with the mutated slice in place of all eight
instances. It caught 27 of the 30 mutants drawn over all modules (two more
were proved equivalent and replaced) and all 20 in control logic, so both bars
are met. We found no port sequence of ``mcf`` that shows any of the three
survivors, so the bench, the cases and the draw are unchanged.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 12
     - ``mcf_clock_gate`` test enable stuck at 1 on the always-on gate
       ``u_gate_on`` only (the report names the shared ``scan_en`` net as
       ``u_gate_main.test_en``, but the main gate keeps its own pin)
     - survives, and no port sequence reaches it. The gate's enable is
       ``on_hold | ~rst_n``. The reset term opens the gate during the first
       reset, whose edge sets ``on_hold``, and nothing clears it again, so
       from then on the enable is 1 in every cycle and the stuck pin changes
       neither function nor power. Before the first reset the mutant behaves
       as the unchanged slice does when ``on_hold`` powers up at 1, which any
       random start allows, and the bench judges no output before reset has
       acted.
   * - 13
     - ``mcf_divider`` ``remaining`` bit 0, output inverted, so the hold and
       decrement paths read it inverted as well
     - survives, and no port sequence reaches it. The count reads 1 after a
       reset and 5 after a start and never reaches 0, so the divider steps in
       every cycle of the main clock instead of stopping after four. A start
       (peak steps 23 and 28) takes priority over a step, and the quotient is
       used at steps 28 and 33, after exactly four steps in both designs,
       which replace all four quotient bits. A word needs steps 0 to 33 with
       no new block and no reset in between. The extra steps change only the
       divider's own registers and add switching in the main branch.
   * - 26
     - ``mcf_mapback`` upper bit of tap 1's read slot stuck at 0 in the
       tap-buffer write match
     - survives, and no port sequence reaches it. Tap 1's slot exceeds 1 only
       when its position is clamped to word 0 of the frame-line, in axial beat
       0 with a shift of -17 sixteenths or less. The first word is then
       -2 or -3, and the mutant takes tap 1 from slot 0 or 1 instead of 2 or
       3. The read address is clamped in the same way, so all these slots read
       word 0 of the same bank and line, four cycles apart. The fill of tile
       row t+2 writes frame f only after the tick of the last beat of frame f
       of row t, which follows both reads. The earlier write is no earlier than
       the slot 0 write of the same beat, which the refill rule already keeps
       after the last tap of the previous issue has been taken.

The sign-off run on the unchanged repository (3 jobs)::

    signoff run signoff/mcf_slice.toml --only lock,design,bench,coverage,mutants -j 3
    PASS  mutants      2 of 2 items passed, 327 s
    all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    SIGNOFF PARTIAL mcf_slice (not signed off): 5 passed

The lock, design, bench and coverage checks passed in the same run. The
mutated netlist confirms the places. Only ``u_gate_on``'s SE pin takes the
forced value, and the hold and decrement paths of ``remaining`` both read the
inverted bit.

One scratch build of the top-level bench, on copies of the RTL outside the
repository, added three shadow checks beside the unchanged logic of every
slice, and all twelve runs passed:

- A second divider with the mutation, compared where the quotient is used.
  Its count differed from the real one in 2,170,056 cycles and its quotient
  between uses in 1,684,166, but the 19,856 quotients used were all equal.
- A second set of tap buffers written through the mutated match, compared at
  the interpolator's four taps in every issue cycle. Tap 1 sat in slot 2 or 3
  in 676 beats (in every slice in ``edges``), and none of the 1,215,091 issue
  cycles differed.
- The always-on gate's enable, which was never low in any cycle of any run.

No test was added. The twelve runs take about 6.8 s together in the
simulator, well inside the 40 s that sign-off allows for all of them.
