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
   shorter runs, test-mode frame,          24 of 30      19 of 20
   stalled snapshot (b5f8b72)
   faster bench, whole run W10 (eb56d67)   24 of 30      19 of 20
   ======================================  ============  =============

The first run's survivors led to new checks in the update, resets, collide,
overflow, spi, multitau and partial runs: the switch bin of a detector that
keeps its table, histograms whose counts reach every interval of the
reciprocal's seed table, a weight at the edge of the rounding shift, the
exact drop count of a data-path reset with records waiting, host reads
beside the bins that photons hit, every entry of a full half of the bin
queue, one ``MEM_CYCLES`` step per host word, and upper-stage history words
preset by the host.

The last row's bench catches two survivors of W2. The spi run ends with a
frame shifted in with ``test_mode`` high, which catches the inverted test
input of the MOSI mux (section 3). The update run takes the snapshot of
detector 0 while its photon path waits at a strobe for room in the bin
queue, which catches ``holding`` stuck at 1 in ``held`` of photon path 0.

2 Survivors of the default draw
===============================

The prover did not decide the survivors. It works on a model of the whole
chip of about 100,000 cells with the SRAMs cut out. It stops each
equivalence proof at 20 s of CPU, and at 25 s each analysis that would set
a mutant aside as one seen only at a RAM's pins; the proof logs of the
survivors are empty. The following table gives each survivor of the last
run and why no check of the bench can see it. Only the stuck ``bist_fail`` bit is
a fault that a test could show, and sign-off's bench cannot provide it.

.. table:: Survivors

   ============================  ============  ================================
   Mutant                        Verdict       Reason
   ============================  ============  ================================
   update ``settle_reg``,        equivalent    The counter then runs 0, 1, 2
   ``hold_entry`` inverted       in function   over and over, so ``both_held``
                                               is true in one cycle of three.
                                               At a hold's entry neither path
                                               shows ``held``, because
                                               ``hold_bin`` lies beyond both
                                               and ``hold_en`` falls between
                                               holds. A snapshot read or table
                                               copy starts at most two cycles
                                               later, and the FIFOs take those
                                               cycles within their margin.
   wgt0 ``bist_switching``,      equivalent    It drops the quiet cycle in
   first term stuck at 0                       which ``bist_en`` changes. The
                                               functional enable is low then,
                                               since BIST starts only with the
                                               data path idle, host accesses
                                               are refused during BIST and the
                                               clear waits for its end.
   ``bist_fail`` pin hold,       not reached   It shortens the hold of
   ``hold_count[3]`` inverted                  ``status[2]``, which changes
                                               only when a macro fails. The
                                               bench cannot force a stuck bit,
                                               because sign-off's design check
                                               fails a bench that reaches
                                               inside the design. The BIST
                                               measurement on the netlist runs
                                               with a stuck-bit macro model.
   ``clear_addr[4]`` inverted    equivalent    The counter then visits the
                                               odd addresses in order and the
                                               even ones with bit 4 inverted,
                                               all 512 in 512 cycles. Accesses
                                               wait for the clear and a reset
                                               restarts it.
   MAC ``p2_valid`` without      equivalent    The correlator's clock gate is
   reset                                       held open in reset, and the
                                               first edge loads the reset
                                               ``p1_valid``.
   seed index bit 9 inverted     not reached   It moves the shift beyond the
                                               512-bit seed table. The
                                               simulator keeps the 9-bit
                                               index, so its read is unchanged.
   rounding ``in_valid_reg``     equivalent    It drops a product held in the
   stuck at 0 in a stall         at one        rounding input during a stall.
   (control)                     multiplier    With one lane a weight reaches
                                               that input only in the cycles
                                               at pc 1 and 2, a missing bin
                                               stalls the lane only at pc 0,
                                               and the write queue cannot fill,
                                               since the host takes the
                                               pattern port at most once in 32
                                               SPI clocks.
   ============================  ============  ================================

3 Test-mode frame
=================

With ``test_mode`` high the SPI registers run on ``clk_core``, rst_n alone
frames them, and their clock gates are held open, so the request register
sends the bits shifted in so far to the core as an address in every cycle.
The spi run releases rst_n in test mode and shifts the command 0x02 and the
address 0x0006. In three consecutive cycles of the address phase the request
then holds 0x1000, 0x2000 and 0x4000 (``hist0``, ``pat`` and ``hst``), which
the core refuses during the clear that follows rst_n, so ``FLAGS.access_err``
is set and is read back in functional mode. Inverted MOSI bits give only
unmapped addresses. The core's assertions on request spacing hold in
functional mode alone and are turned off while ``test_mode`` is high. A
register write shifted in this way is taken or lost with the cycle parity of
the request decoder, so no write is checked.

4 Open
======

The overall bar (26 of 30) is not met on the default draw, and the mutants
check stays in the pending list. Four of the six overall survivors are
equivalent by the reasoning above, which no tool has confirmed, one needs a
failing macro and one lies beyond what the simulator represents. Sign-off
1.6d was run again on the default draw, alone and in W7 on layout B8, with
the sampled loss synchronizers in the RTL. It drew the same 30 mutants and
left the same six survivors, so the row stays. The release run W8 on layout
B9 (commit 0eaf5bd) drew them again with the same result.

The check was run once more after the release, with ``patience`` raised from
3 to 10 in a scratch copy of the configuration, since the patience
multiplies the tools' time-outs. The prover's commands kept their limits of
20 s and 25 s of CPU, the same five survivors stayed undecided and the count
stayed at 24 of 30 and 19 of 20 (335 s for the check). The patience of the
configuration stays at 3, and the pending row names the fixed limits. The runs of release 1.1, W9 and W10
(the latter with the faster testbench), drew the same 30 mutants and left
the same six survivors.
