..
   ===========================================================================
   design_review.rst : review findings, fixes and their tests
   ===========================================================================

==========================
Baudette-FLCS review table
==========================

1 Findings
==========

The architecture was reviewed before design work by reading and arithmetic,
for faults in ordinary operation, at limits, on errors and at mode changes.
Later architecture changes were reviewed the same way. Each finding is listed
in the following table with its severity, the fix and the test or run that
covers it. Testbench runs are named by their ``+test`` argument.

.. table:: Review findings

   =====  ========================================  ========  ==============================  ===========================
   ID     Failing case                              Severity  Fix                             Covered by
   =====  ========================================  ========  ==============================  ===========================
   DR-1   A stage sample summed two lower samples,  high      Rounded mean with the remainder multitau (constant 1,600
          so stage 5 overflowed 16 bits at full               carried; saturating 48-bit      LSB and full scale through
          load and the accumulators wrapped.                  accumulators with sticky flags. all stages; saturation from
                                                                                              preset accumulators)
   DR-2   An engine or host read on port A met a    high      Port-A address compared with    collide (host reads of the
          photon's port-B write to the same bin,              the same-edge port-B write      bin that photons hit);
          whose read data the macro leaves                    address, write data returned;   wrapper assertion in every
          undefined.                                          wrapper assertion.              run
   DR-3   An SPI reset by spi_csn cleared the held  high      spi_csn resets only the frame   spi (single-word writes,
          data and the request toggle, so a write             state, released                 spi_csn rising early over 8
          was lost or repeated at address + 1.                asynchronously; toggle and      phases; odd and even word
                                                              data reset by rst_n only.       counts; first read after
                                                                                              rst_n)
   DR-4   A unit clock gate closed with a lone      medium    Enables include pipeline valid  partial, idle; assertion of
          strobe in the pipeline, which waited                bits and pending pushes.        the 6-cycle push limit
          for the next strobe.
   DR-5   Host accesses during the table copy       medium    Host first, the copy waits one  collide, update (host
          read stale data or were overtaken.                  cycle per access.               access during the copy)
   DR-6   A reset of one FIFO side made a Gray      high      FIFO reset as a whole with a    overflow (core stopped at
          pointer jump, and an overflow lost                  pointer reload handshake;       20 and 5 Mcps); resets
          strobes in one FIFO only.                           strobe into both or neither,
                                                              last entry kept for a strobe.
   DR-7   Memories undefined after power-up,        high      Clear sequence after rst_n,     bist; gate simulation from
          reset and BIST; BIST in mid-traffic.                data-path reset and BIST; BIST  all ones and random starts
                                                              only while stopped; enable      (sign-off gatesim)
                                                              rule in the wrappers.
   DR-8   MISO launched on the falling edge         high      Launch on the rising edge at    spi; sign-off setup and
          missed the 20 ns budget by 0.31 ns.                 which the host samples the      output hold of spi_miso
                                                              previous bit.
   DR-9   The cell limit is twice the planned       medium    None to the limit. The size is  run record of the first
          size.                                               held by choosing                synthesis
                                                              UPDATE_MULTIPLIERS.
   DR-10  Standard-cell area and the north strip    low       1.15 mm2 of cells, a 100 um     run records of synthesis
          were under-budgeted.                                north strip, hold padding in    and placement
                                                              the area.
   DR-11  The update passes read the histogram      high      Histogram snapshot into ``pat`` update, workload (weights
          while photons arrived, so the weights               at a bin boundary; passes read  checked against the model
          could not be reproduced and pass 2 used             the snapshot; bins reported in  from the reported snapshot
          other counts than pass 1.                           UPD_SNAP and UPD_SWITCH.        bins)
   DR-12  A front-end reset soon after a table      high      The reset restarts both FIFOs   review (case a)
          switch discarded strobes that one path              empty from the same record and
          had delivered, so the detectors' bins               flushes partial bins in the
          stayed paired wrongly.                              paths and the queue.
   DR-13  A host memory read could wait longer      high      Host reads go first on port A;  review (case b), collide
          than the fixed SPI turnaround behind the            memory access during a clear
          clear or a queue of photons, and                    is refused with access_err;
          returned an old word silently.                      STATUS.clear_busy to poll.
   DR-14  The table switch could stop the two       high      One target bin for both paths,  review (case c)
          paths at different strobes, holding one             one more than the larger bin
          path for a whole bin plus the copy and              number.
          losing photons with long bins.
   DR-15  With strobes running and no photons the   medium    Skip a stage's accumulator      idle (MEM_CYCLES unchanged);
          correlator accessed its macros every                access when its new sample has  review (case d)
          bin, against the idle target.                       zero B channels, and zero
                                                              history writes over zero.
   DR-16  The switch of detector 0 and the          high      Holds start at least 640        workload (LOST counters
          snapshot of detector 1 could follow                 cycles apart.                   zero with updates back to
          each other, 1,040 cycles of hold against                                            back at 20 Mcps)
          a 256-entry FIFO.
   =====  ========================================  ========  ==============================  ===========================

2 Status
========

The state of each test named above is kept in the README, with the run that
shows it.
