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
Later architecture changes were reviewed the same way, and faults found
after release are listed as EC rows with the change that fixes them. The CG
rows are the project's own review of the changed clock structure, and RV-5
to RV-7 the review of the spare cells and ECO 1 in metal. SG-1 to SG-6
are the review of the speed grade at 133 MHz. Each
finding is listed in the following table with its severity, the fix and the
test or run that covers it. Testbench runs are named by their ``+test``
argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A stage sample summed two lower samples, so stage 5 overflowed 16 bits at full load and the accumulators wrapped.
     - high
     - Rounded mean with the remainder carried; saturating 48-bit accumulators with sticky flags.
     - multitau (constant 1,600 LSB and full scale through all stages; saturation from preset accumulators)
   * - DR-2
     - An engine or host read on port A met a photon's port-B write to the same bin, whose read data the macro leaves undefined.
     - high
     - Port-A address compared with the same-edge port-B write address, write data returned; wrapper assertion.
     - collide (host reads of the bin that photons hit); wrapper assertion in every run
   * - DR-3
     - An SPI reset by spi_csn cleared the held data and the request toggle, so a write was lost or repeated at address + 1.
     - high
     - spi_csn resets only the frame state, released asynchronously; toggle and data reset by rst_n only.
     - spi (single-word writes, spi_csn rising early over 8 phases; odd and even word counts; first read after rst_n)
   * - DR-4
     - A unit clock gate closed with a lone strobe in the pipeline, which waited for the next strobe.
     - medium
     - Enables include pipeline valid bits and pending pushes.
     - partial, idle; assertion of the 6-cycle push limit
   * - DR-5
     - Host accesses during the table copy read stale data or were overtaken.
     - medium
     - Host first, the copy waits one cycle per access.
     - collide, update (host access during the copy)
   * - DR-6
     - A reset of one FIFO side made a Gray pointer jump, and an overflow lost strobes in one FIFO only.
     - high
     - FIFO reset as a whole with a pointer reload handshake; strobe into both or neither, last entry kept for a strobe.
     - overflow (core stopped at 20 and 5 Mcps); resets
   * - DR-7
     - Memories undefined after power-up, reset and BIST; BIST in mid-traffic.
     - high
     - Clear sequence after rst_n, data-path reset and BIST; BIST only while stopped; enable rule in the wrappers.
     - bist; gate simulation from all ones and random starts (sign-off gatesim)
   * - DR-8
     - MISO launched on the falling edge missed the 20 ns budget by 0.31 ns.
     - high
     - Launch on the rising edge at which the host samples the previous bit.
     - spi; sign-off setup and output hold of spi_miso
   * - DR-9
     - The cell limit is twice the planned size.
     - medium
     - None to the limit. The size is held by choosing UPDATE_MULTIPLIERS.
     - run record of the first synthesis
   * - DR-10
     - Standard-cell area and the north strip were under-budgeted.
     - low
     - 1.15 mm2 of cells, a 100 um north strip, hold padding in the area.
     - run records of synthesis and placement
   * - DR-11
     - The update passes read the histogram while photons arrived, so the weights could not be reproduced and pass 2 used other counts than pass 1.
     - high
     - Histogram snapshot into ``pat`` at a bin boundary; passes read the snapshot; bins reported in UPD_SNAP and UPD_SWITCH.
     - update, workload (weights checked against the model from the reported snapshot bins)
   * - DR-12
     - A front-end reset soon after a table switch discarded strobes that one path had delivered, so the detectors' bins stayed paired wrongly.
     - high
     - The reset restarts both FIFOs empty from the same record and flushes partial bins in the paths and the queue.
     - review (case a)
   * - DR-13
     - A host memory read could wait longer than the fixed SPI turnaround behind the clear or a queue of photons, and returned an old word silently.
     - high
     - Host reads go first on port A; memory access during a clear is refused with access_err; STATUS.clear_busy to poll.
     - review (case b), collide
   * - DR-14
     - The table switch could stop the two paths at different strobes, holding one path for a whole bin plus the copy and losing photons with long bins.
     - high
     - One target bin for both paths, one more than the larger bin number.
     - review (case c)
   * - DR-15
     - With strobes running and no photons the correlator accessed its macros every bin, against the idle target.
     - medium
     - Skip a stage's accumulator access when its new sample has zero B channels, and zero history writes over zero.
     - idle (MEM_CYCLES unchanged); review (case d)
   * - DR-16
     - The switch of detector 0 and the snapshot of detector 1 could follow each other, 1,040 cycles of hold against a 256-entry FIFO.
     - high
     - Holds start at least 640 cycles apart.
     - workload (LOST counters zero with updates back to back at 20 Mcps)
   * - DR-17
     - After the core was stopped, a FIFO held up to 255 strobes, and the photon paths pushed those bins into the 16-entry bin queue faster than the correlator took them.
     - high
     - Per-detector backpressure: a path accepts no strobe entry while its half of the queue holds more than 9 bins.
     - overflow (core stopped for 15 us at 20 and 5 Mcps, queue assertion)
   * - DR-18
     - spi_csn may fall 22 ns after the falling edge of spi_sck, so its asynchronous release of the frame state came 3 ns before the first rising edge, less than the pad, wire and reset tree take (placed recovery -0.29 ns).
     - high
     - The frame state is clocked on the falling edge, 28 ns after the release; rising-edge flops take no spi_csn reset.
     - spi (unit bench with spi_csn at the 22 ns worst case); sign-off recovery of the SPI frame state
   * - DR-19
     - In capture the fe_clk domain runs at 8.333 ns, and the FIFO write decode built for 20 ns missed by 2.27 ns.
     - medium
     - The write side registers the admission and writes one fe_clk cycle later, with the fill tests in Gray code.
     - capture timing at placement; intake unit test resume (loss window of three fe_clk cycles)
   * - DR-20
     - Synthesis inferred no clock gate behind the test-mode reset bypass, so 46% of the flops were gated against the 90% target.
     - medium
     - Clock gates written in the RTL, one per FIFO word and on the wide enabled registers, open during reset.
     - the gated-flop measurement (93.4% at synthesis)

   * - RV-1
     - After rst_n every registered unit enable was 0, so the clear's writes, a host read of a stopped correlator and BIST registers below a unit gate got no clock edge.
     - high
     - No macro input, read-data or BIST register sits below a unit gate. Each SRAM wrapper gates its macro, read data and BIST registers from the root with their own enables, and every host-visible register group has a gate opened by the synchronized host request, the clear or the BIST result.
     - bist (zero read-back of every table, sampled, after the clears that follow rst_n and BIST; reads of every macro with the data path stopped), gate simulation from all ones and random starts, BIST on the final netlist
   * - RV-2
     - The front-end input registers and the gate-enable registers were not on the ungated list, so the write-side gate would never reopen after idle.
     - medium
     - The front-end input registers and every gate-enable register are on ungated branches (the ungated table of the plan's clock section).
     - idle (256 idle bins with no macro enabled, then 64 bins at full rate with every record counted and correlated), in RTL and gate simulation
   * - RV-3
     - A skipped zero sample left stale history, and a written zero sample accessed hst in idle.
     - medium
     - The zero state of each history word is kept in flops; a zero over a zero word is skipped, a zero over a non-zero word is written.
     - multitau (idle gaps of 8 to 192 bins around the spans of stages 0 to 4 against the model; stages 5 to 15 by host presets that a zero sample must overwrite), idle (no macro enabled)
   * - RV-4
     - A 10 ns output delay in capture at 8.333 ns left -9.5 ns for a one-cycle check, and a multicycle count without fixed pulse positions could be optimistic.
     - medium
     - The capture procedure fixes launch at the start of the 40 ns tester cycle, capture 8.333 ns later and the strobe at 30 ns; outputs are timed as three-cycle paths.
     - sign-off output_setup and output_hold in capture at every corner; scan capture simulation on the final netlist
   * - CG-1
     - The plan put no flop of the SPI domain on an ungated branch, while the RTL leaves its 59 flops ungated; the review found no failing case, since spi_sck takes no edge while spi_csn is high.
     - low
     - The plan lists the SPI flops among the ungated groups, with the reason (no edge to save, and a 2.75 ns path from spi_csn into a gate's enable).
     - idle power measurement (SPI quiet); gated-flop measurement
   * - CG-2
     - Loss count synchronizers sampled in one cycle of eight and free flops gathered at the root: no failing case in the sampling (one Gray bit moves at any edge, a loss reaches LOST0 to LOST_BINS within 24 cycles, the write-side reset is waited out with every-cycle edges). Test clock muxes moved to the root would put the spi_sck and fe_clk domains on a 2.4 mm detour, and a square over pat would leave the flops no rows.
     - low
     - The test clock muxes stay beside their clock pads. The square lies between pat and the correlator's lower row. The plan's gated-flop figure is taken again from the changed RTL.
     - intake unit tests and every bench run (loss counts read after each overflow), crossings, the gated-flop measurement, sign-off timing of spi_miso and the front-end port
   * - EC-1
     - In the cycle in which a BIST ends, bist_busy has fallen and the clear that the BIST owes is not yet pending, so a host memory access decoded then was not refused: a read of pat returned the BIST's pattern, and an access to a cleared table waited out the 512-cycle clear and missed its frame, with no flag (release 1.1).
     - high
     - ECO 1: bist_done joins the refusal of memory accesses, so the access is refused with FLAGS.access_err like those during the BIST and the clear. A functional ECO of one gate on layout B9.
     - bist_end (a read and a write on each cycle from two before the end of the BIST to two after it and around the end of its clear), which fails on the frozen RTL (make eco1-test-frozen); sign-off of the level flcs_eco1 (make signoff-1.2 at commit 7f5cc37)
   * - EC-2
     - The update engine set a snapshot or switch hold as soon as the gap after the previous hold had run out. Right after CTRL.run rose, or with a hold set while it was 0, the hold started on FIFOs still holding up to 255 records that had waited, so the records of the hold overflowed them while the core ran (release 1.4, case a: LOST0 102 at 7.5 ns).
     - high
     - A hold is set only while CTRL.run is 1, 640 cycles after the paths last resumed (a release or a rise of run), and is given up when run falls before both paths hold. In the speed grade's copy, release 1.5 (grade133/rtl_mend.patch), on a new layout.
     - resume (run rising on filling and on full FIFOs, with an update starting or pending), which fails on the copy without the mend (make grade133-test-mend); the update time against the plan's bound (make grade133-update-time)
   * - EC-3
     - A product that brought an accumulator exactly to a limit left it there, like a saturated one, but set no FLAGS.sat bit (release 1.4).
     - medium
     - The flag is set when the written sum is at either limit and the old value was at neither. In the grade's copy, release 1.5, and in the model.
     - sat_limit (sums landing on both limits, limits written by the host, sums one short of them), which fails on the copy without the mend; the model's tests
   * - RV-5
     - A spare cannot move, and a group only within about 300 um lets the gate's output and inputs each run that far. ECO 1's gate 116 um from its load took functional setup from +0.710 to +0.498 ns (W11), so 300 um of drive-1 wire would cost about 1.3 ns, and a long Metal2 wire on the small inverted input breaks the antenna ratio with no diode to repair it.
     - high
     - Groups are denser in control logic (within 150 um of every flop of the register, BIST, clock and update control units), the gates with an inverted input are drive 2 with a drive-4 spare buffer, each group holds two spare antenna diodes, the carrier of the patch is chosen by the timed slack of its path, and the metal ECO's functional and BIST setup slack at the slow corner has a goal of at least +0.4 ns.
     - spare distances by unit (make spare-distance), the paths through the chosen spare at both corners (make eco1-metal-paths at commit 7f5cc37), the antenna check of the metal ECO layout, sign-off goals of flcs_eco1_metal (make signoff-1.3 at commit 7f5cc37)
   * - RV-6
     - The GDS step draws Activ and GatPoly fill outside every top-cell instance, the DEF reader's via cells among them, so a via that the metal ECO adds or removes cuts or restores a fill tile and moves its grid, and the base masks differ although no cell changed.
     - high
     - On the spare levels front-end fill keeps clear of cell, macro and pad outlines alone; release 1.1's and 1.2's GDS are built as before. The comparison covers fill datatypes as well as drawn shapes.
     - the mask comparison of the spare base and metal ECO GDS (make eco1-metal-mask), which fails on a copy with one base shape moved (make test-spare), both at commit 7f5cc37
   * - RV-7
     - A spare flop with its clock tied needs a clock in the fix, which a metal-only change cannot buffer; a plain reset flop can never join a chain, and the scan measurement, which requires every flop on a chain, fails on the spare base.
     - medium
     - Spare flops are the design's scan flop, clocked at insertion from a nearby clock-tree net with at most seven sinks, with data, scan and reset inputs tied low, listed as added sinks of the clock tree with the reason, and counted apart by the gating and scan scripts.
     - the scan shift and gated-flop measurements on the spare base, the clock tree's fanout in sign-off's electrical check, the frozen clock tree check of flcs_spare
   * - SG-1
     - The core of 2380.32 x 1984.50 um allows 1,543,639 um2 of standard cells under the band's top of 53.5%, and release 1.3's spare base leaves 724 um2 of that. A tighter synthesis and a repair of 0.833 ns on every path add area.
     - high
     - The grade keeps the outline and band. The macro clock advance takes most hold cells off the macro inputs, the cell area is counted at every stage, and the spares go in last, control-logic groups first, as many as the room leaves.
     - make check-outline on the grade's routed layout, the area by stage and the hold cells against release 1.1's (make grade133-area), the spare plan's report of the room and covers
   * - SG-2
     - In capture the fe_clk and spi_sck domains run on clk_core, so their paths and every crossing become single-cycle paths of 7.5 ns, and the SPI's falling-edge flops give half-period paths of 3.75 ns.
     - high
     - func is repaired from the clock tree on and capture with it in the ECO stage, the crossing bounds are 7.0 ns so that the functional closure serves capture, and the half-period paths into the SPI gates' enables, which test_mode makes irrelevant in capture, are false there by a testbench assertion. A capture repair right after the tree as well was tried and dropped, since its area left the spares short of the 300 um cover (SG-1); capture read -0.161 ns after the tree without it, 2.1% of the period.
     - sign-off slack of capture at every corner, with the worst half-period and cross-domain paths in the grade's record; the SPI gate bench (tests/unit/grade133/run.sh), which fails with the gates' enables in force
   * - SG-3
     - A copy of the release's constraints keeps 8.0 ns bounds, above the grade's 7.5 ns period, while the read pointer steps every 7.5 ns, so a Gray bit of one step can arrive after a bit of the next.
     - medium
     - Every crossing and rst_n bound of the grade is 7.0 ns, its limits cap every maximum delay there, and its reset tree is repaired against 7.0 ns.
     - sign-off's sdc and slack checks of flcs_133 (the longest set_max_delay, every crossing in func and mbist), and the scan modes' rst_n paths in the grade's record
   * - SG-4
     - With the 5% late derate the 2P macro's clock-to-output of 6.86 ns becomes 7.21 ns, so an advance of 0.5 ns leaves about +0.2 ns on the read of hist1, and a split high in the tree loses more to the derate on the parted clock paths.
     - medium
     - The macro's clock gate is fed from higher up its branch, below any clock gate of the tree and as low as gives the advance, until the macro sees the edge 0.75 ns or more before its read-data registers at the slow corner after derating.
     - the clock script (make grade133-clock) at both corners, which fails outside 0.6 to 1.0 ns at the slow corner and on releases 1.1 and 1.3; sign-off slack of the read paths and the macro enables
   * - SG-5
     - The spare insertion takes the nearest clock net with at most seven sinks, and the macro branches are such nets at the macros' pin edges, so a spare flop could be clocked 0.8 ns early.
     - medium
     - Spare flops of the grade join register-tree leaves alone, nets whose every sink is a flop's clock pin and which lie below no macro gate, within 200 um.
     - the clock script's list of each spare flop's arrival against the registers within 100 um, which fails outside 0.4 ns; the spare plan's test with a macro-gate case (make test-spare)
   * - SG-6
     - The tree builder starts the free-running trunk of clk_core beside the fe_clk test mux, which the root net drives, and placement drew that mux 960 um west of the root on B14, so the trunk ran there and back with 110 buffers that toggle in every cycle: idle cell power 15.1% of full load against 15% (release 1.5). CG-2 kept the test clock muxes beside their pads for release 1.1.
     - medium
     - In the grade's layout the fe_clk test mux stands beside the clock root, locked with the unit gates (CTS_ROOT_CELLS); fe_clk runs from its pad to the centre at the front end's 20 ns period. Where the trunk's coarser steps take a macro's advance over 0.95 ns, buffers in front of the macro gate trim it. Release 1.6, layout B16.
     - idle power measurement at both corners (make grade133-measure); the clock script's advance band (make grade133-clock); sign-off slack of the front-end ports in every mode

2 Status
========

The testbench runs named above belong to the bench that ``make ci`` and every
whole sign-off run execute, and the tests on the final netlist are those of
``make measure`` (``doc/measurements.rst``). The README gives the outcome of
the last whole sign-off run and the open items.
