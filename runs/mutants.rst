..
   ===========================================================================
   mutants.rst : mutant runs of the testbench and their survivors
   ===========================================================================

=====================
Mutants of the bench
=====================

1 Runs
======

Sign-off's mutant check draws 30 mutants over all modules, of which 26 must
be caught, and 20 in control logic, of which 14 must be caught. Each was run
with ``signoff run signoff/flcs.toml --only lock,design,bench,mutants`` on
the RTL of its day. The results are given in the following table.

.. table:: Mutants caught

   ======================================  ============  =============
   Bench                                   All modules   Control logic
   ======================================  ============  =============
   first passing bench, default draw       19 of 30      16 of 20
   stronger checks, default draw           23 of 30      18 of 20
   stronger checks, ``--seed 2``           26 of 30      16 of 20
   stronger checks, ``--seed 3``           19 of 30      16 of 20
   same bench, whole run W1 (87cc394)      24 of 30      18 of 20
   same bench, whole run W2 (8404e6a)      23 of 30      18 of 20
   ======================================  ============  =============

The first run's survivors led to new checks in the update, resets, collide,
overflow, spi, multitau and partial runs: the switch bin of a detector that
keeps its table, histograms whose counts reach every interval of the
reciprocal's seed table, a weight at the edge of the rounding shift, the
exact drop count of a data-path reset with records waiting, host reads
beside the bins that photons hit, every entry of a full half of the bin
queue, one ``MEM_CYCLES`` step per host word, and upper-stage history words
preset by the host.

2 Survivors of the default draw
===============================

The prover could not try the survivors for equivalence, because it cannot
model the SRAM cell. The seven that survive the stronger bench change no pin
by the following reasoning, which no tool has confirmed.

.. table:: Survivors

   ==============================  ==========================================
   Mutant                          Why no pin changes
   ==============================  ==========================================
   update ``settle_reg``           holds are at least 640 cycles apart, so a
                                   stale ``held`` cannot be seen
   wgt0 BIST switching             the BIST controller leaves idle cycles
                                   around each enable change, and host
                                   accesses are refused during BIST
   ``bist_fail`` pin hold          needs a failing macro
   ``clear_addr[4]`` inverted      the clear still writes all 512 addresses
   MAC ``p2_valid`` without reset  its clock runs during every reset
   loss counter sync, no reset     its clock runs during every reset
   seed index bit 9                beyond the 9-bit index that the simulator
                                   keeps
   MOSI test mux, test input       the input is selected only with
   inverted (W2)                   ``test_mode`` high, where the SPI
                                   registers run on ``clk_core`` and only a
                                   scan capture can show what they took; the
                                   RTL testbench runs no scan
   ==============================  ==========================================

Two control survivors (``held`` ignoring ``holding`` and the rounding unit's
``in_valid`` during a lane stall) need a photon path stalled by the bin queue
during a snapshot or a lane stall with a product in flight, which no defined
stimulus at one multiplier was found to produce.

3 Open
======

The overall bar (26 of 30) is not met on the default draw, so the mutants
check stays in the pending list with these figures. In W1 the six survivors
were those of the table above but the loss counter, which sign-off proved
equivalent, and the MOSI test mux, which did not exist yet. W2's draw met
that mux, which the layout's capture-mode hold repair needed.
