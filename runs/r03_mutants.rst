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
     - one bit of one bank's realign phase register inverted, slice 7
     - survives: the inverted output also feeds the register's own hold path,
       so the bit toggles between loads and equals the loaded value in every
       slot in which the phase is sampled
   * - 22
     - the correlator's busy flag loses its reset, slice 5
     - survives: busy clears itself within eight cycles and everything
       downstream is reset; a scratch bench with two-cycle core resets still
       passed with the mutant on
   * - 23
     - an extra start condition in the map-back issue logic
     - survives: it needs a second tap buffer ready before slot 7 of an issue,
       which tick spacing (one slice tick in eight) never allows

After the changes (commit aac464e)::

    signoff run signoff/mcf.toml --only lock,design,bench,coverage,mutants -j 6
    all modules 27 of 30 caught, control logic 17 of 20; SIGNOFF PARTIAL

Coverage stayed at 1,093 of 1,093 lines and 479 of 480 branches. The one
branch not reached is an ``else`` in ``mcf_distributor`` (line 271). The
bench's twelve runs take 6.3 s together in Verilator.
