..
   ===========================================================================
   plan.rst : specification, floorplan and clocking of the chip
   ===========================================================================

==================================
Baudette-FLCS design specification
==================================

1 Design
========

Baudette-FLCS is a lifetime-filtered FCS correlator chip in IHP SG13G2. Two
detectors deliver photon records with a 9-bit microtime from an external TDC
front end. Each photon is weighted by its microtime with the weights of two
lifetime species, the weights are summed per bin into 16-bit weighted
intensities, and the four cross-detector products of the summed streams are
correlated by a 16-stage multi-tau correlator with 136 lags. An update engine
computes the weights from the measured microtime histograms and the decay
patterns that the host loads. A mode 0 SPI slave gives the host its registers
and memories. The external interface is specified in the interface
specification of this repository.

The core runs from ``clk_core`` at 120 MHz (8.333 ns) at the slow corner
(1.08 V, 125 C). The chip is one sign-off level, ``flcs``, laid out flat with
the top ``flcs_chip``, which holds the 60 pads and the core ``u_core``.

The units of the core are listed in the following table. The unit boundaries
and internal buses are given in the unit boundaries document.

.. table:: Units

   =================  ===================  ====================================
   Unit               Module               Function
   =================  ===================  ====================================
   Intake             flcs_intake          FE registers, two 256-entry FIFOs
   Photon path (x2)   flcs_photon          histogram, weight lookup, bin sums
   Weight update      flcs_update          snapshot, two passes, table switch
   Correlator         flcs_corr            bin queue, multi-tau, four MACs
   Host interface     flcs_spi, flcs_regs  SPI slave, registers, clear
   Memory BIST        flcs_mbist           March test of the nine macros
   Clocks and resets  flcs_clkrst          test clock muxes, synchronizers
   =================  ===================  ====================================

2 Sizing parameter
==================

``UPDATE_MULTIPLIERS`` sets the number of pipelined 32x32 multipliers of the
update engine (1 to 4). It is chosen at the first full synthesis to bring the
core nearest 32,000 cells. The counts for each value tried are recorded in the
run records, and the value is 1. Each multiplier adds about 9,500 cells, and
even at 1 the netlist holds about 60,000 cells, so no value comes near the
first planned size (section 2.1).

2.1 Size against the plan
-------------------------

The first plan estimated 32,000 cells. The synthesized netlist at one
multiplier holds 59,869 cells and 14,151 flops, and the planned size is
corrected to that figure. The cells and flops of each unit are given in the
following table, from a synthesis of the same RTL with the units kept whole
(``make unit-counts``), which gives 60,226 cells. Each unit includes the
wrappers of its macros, and the area is the synthesized standard-cell area
before scan and layout.

.. table:: Cells by unit at synthesis

   ==========================  ========  ======  ==========
   Unit                        Cells     Flops   Area (um2)
   ==========================  ========  ======  ==========
   Update engine               21,347    2,350   290,405
   Correlator, of which        18,538    4,119   338,569
   - multi-tau schedule        7,121     1,704   133,155
   - MAC lanes                 6,613     691     91,622
   - bin queue                 2,285     1,108   66,724
   Intake                      13,876    6,249   393,252
   Photon path 0               1,779     444     34,154
   Photon path 1               1,778     444     34,242
   Registers                   1,404     234     22,435
   Memory BIST                 1,076     197     18,010
   SPI slave                   342       109     7,774
   Clocks and resets           18        5       399
   Chip                        60,226    14,151  1,139,774
   ==========================  ========  ======  ==========

The first estimate left out most of the logic around the memories. The two
FIFOs alone hold 5,632 flops and their read multiplexers, against a plan that
counted about 11,000 flops for the whole chip. The update engine's 32x32
multiplier, reciprocal and 2x2 inverse datapaths, with their pipeline
registers, are about 21,000 cells at one multiplier. The correlator keeps the
zero state of 256 history words, the pending half samples of 15 stages and a
16-entry bin queue in flops, about 4,100 flops. The kit has no flip-flop with
an enable pin, so every register without a clock gate of its own costs an
enable multiplexer. Nothing was added to reach or cut to meet a size, and the
count stays within the locked ceiling of 1.5 times 64,000 cells.

3 Data path
===========

3.1 Intake and FIFO depth
-------------------------

The front end writes at most one record per ``fe_clk`` cycle (20 ns), so a
FIFO fills at no more than 50 M entries/s. The core reads one entry per cycle
(120 M entries/s) whenever the photon paths are not held.

The write side decides on the admission of a record in the ``fe_clk`` cycle
after the pad registers and writes the record into the storage one cycle
later. The write pointer that the core sees moves on that second edge, so a
record reaches the FIFO head one ``fe_clk`` cycle later than a direct write
would bring it. The extra cycle keeps the storage decode off the admission
path, which runs at the 8.333 ns period in ``capture``. The 6-cycle limit for
a bin's sums counts from the FIFO exit, so the extra cycle does not enter it.
The admission compares the fill with the synchronized read pointer directly,
so the loss window after a full FIFO resumes stays at three ``fe_clk``
cycles.

The photon paths are held for the histogram snapshot and for the table switch
of each detector (section 4). Each hold lasts at most 520 cycles (4.33 us),
which is 512 copy cycles plus the host accesses that one SPI transfer can make
meanwhile. An admitted record holds its entry from admission, so the write
register adds one entry. The FIFO depth follows from the longest hold:

.. table:: FIFO depth

   ====================================  ===============
   Item                                  Entries
   ====================================  ===============
   records during a 520-cycle hold       217
   synchronizer and read pipeline        4
   write register                        1
   kept for a strobe                     1
   total needed                          223
   depth                                 256
   margin                                33
   ====================================  ===============

After a hold the FIFO drains at 1 - 50/120 = 0.58 entries a cycle at the
highest port rate, so 217 entries take 372 cycles, and the 255 entries of a
FIFO that filled while ``CTRL.run`` was 0 take 437. The update engine
therefore starts a hold only while ``CTRL.run`` is 1, and no earlier than 640
cycles after the photon paths last resumed, that is after the previous hold
ended or after ``CTRL.run`` rose. A hold that the paths have not both reached
when ``CTRL.run`` falls is given up and waits again. Every hold thus starts on
drained FIFOs, as the table assumes. Without this rule the switch of
detector 0 and the snapshot of detector 1 would follow each other, and a
hold could start on the records that waited while the core was stopped, and
the FIFOs would overflow while the core runs.

3.2 Photon path
---------------

The photon path has the stages below. The SRAM outputs are registered at the
macros because the read data leaves a macro 5.2 to 6.6 ns after the clock.

.. table:: Photon path stages

   =====  ============================================================
   Stage  Action
   =====  ============================================================
   P0     FIFO entry registered in the core domain
   P1     histogram read on port A and weight read at the microtime
   P2     read data registered at the macros
   P3     increment with forwarding, write on port B, sums updated
   P4     on a strobe entry, the bin's two sums pushed to the correlator
   =====  ============================================================

A bin's sums reach the bin queue 4 cycles after its closing entry leaves the
FIFO, against a limit of 6. The increment takes one cycle. Forwarding covers
the two photons ahead, because their writes have not reached the macro when
the next read is issued.

3.3 Weight update
-----------------

The update engine computes pseudo-inverse weights for each detector. The
arithmetic and its fixed-point formats are given in section 5.

The engine does about 19 multiplications per bin and detector, 19,456 per
update of both detectors, so with ``UPDATE_MULTIPLIERS`` at M they take
19,456 / M cycles. The design has one multiplier.

With bins of 64 core cycles and no host access during a hold, an update of
both detectors takes at most the cycles of the following table from its
start to ``FLAGS.upd_done``, at any photon rate, for each value of
``UPDATE_MULTIPLIERS``. Only the computations depend on M: one computation
takes 9,728 / M cycles of multiplications, rounded up, and at most 172 for
the inverse (135) and the pipeline. With more than one lane it can take up
to 60 more, one bin's program (27 or 30 cycles) in each pass, because the
lanes take bins as they come free and the last lane can end a bin after
the others.

.. table:: Update time bound by multiplier count, 64-cycle bins

   ===============================================  ======  ======  ======  ======
   Item                                             M = 1   M = 2   M = 3   M = 4
   ===============================================  ======  ======  ======  ======
   wait before the first hold, at most              640     640     640     640
   four holds of at most 590 (512 reads or          2,360   2,360   2,360   2,360
   writes, one bin of wait, pipeline and settle)
   two computations                                 19,800  10,192  6,950   5,328
   wait between the switch of detector 0 and the    640     640     640     640
   snapshot of detector 1
   end of the update                                2       2       2       2
   total                                            23,442  13,834  10,592  8,970
   bound                                            23,450  13,840  10,600  8,970
   ===============================================  ======  ======  ======  ======

The wait before the first hold is 0 when the paths have run for 640 cycles
since the last hold or the last rise of ``CTRL.run``. Each host access to
``pat``, a histogram or a weight table during a hold adds one cycle, at most
8 for each hold, and a longer bin adds its excess to the wait before each
hold. The workload run of the speed grade, at full load with 64-cycle bins
and one multiplier, measured 22,556 cycles for an update with no wait before
its first hold, holds of 530 to 578 cycles and computations of 9,827 and
9,833 cycles (``make grade133-update-time``). The update engine's unit
testbench (``tests/unit/update/run.sh 1 2 3 4``, release RTL at commit
017e7e9) measured updates of 22,557, 12,829, 9,628 and 7,965 cycles at
M = 1 to 4; the chip's bench runs at M = 1 alone.

3.4 Correlator load
-------------------

Stage 0 has 16 lags and fires every bin. Stages 1 to 15 have 8 lags each and
stage s fires every 2^s bins. Each lag is one read and one write of the
single-port accumulator macros, so a lag takes two cycles. The load over any
64 consecutive bins is given in the following table.

.. table:: Lags in any 64 consecutive bins

   ==========  ========================  ======  ==========
   Stages      Firings in 64 bins        Lags    Cycles
   ==========  ========================  ======  ==========
   0           64                        1,024   2,048
   1 to 6      32, 16, 8, 4, 2, 1 (63)   504     1,008
   7 to 15     at most 1 each            72      144
   total                                 1,600   3,200
   ==========  ========================  ======  ==========

The 3,200 cycles take 78% of the 4,096 cycles of 64 bins of 64 cycles. The
worst single bin fires all 16 stages, 136 lags or 272 cycles, which is 4.25
bins of work.

3.5 Bin queue depth
-------------------

The queue in front of the correlator must absorb the worst bin and the bins
that arrive together after a hold.

.. table:: Bin queue depth

   ==============================================  =====
   Case                                            Bins
   ==============================================  =====
   bins buffered during a 520-cycle hold           8.1
   backlog of the worst bin (272 cycles)           4.3
   both together                                   12.4
   depth                                           16
   ==============================================  =====

After a hold the paths push the buffered bins within about 220 cycles while
the correlator works at 78% load, so the backlog shrinks again within about
40 bins.

The FIFOs can hold far more bins than the queue when the core has been
stopped, up to 255 strobes of nearly empty bins. Each path therefore accepts
no strobe entry while its half of the queue holds more than 9 bins. The
margin of 7 covers the four strobes in the photon pipeline, one in the
queue's capture register and two accepted before the stall takes effect.

4 Table switch and snapshot
===========================

An update handles detector 0 and then detector 1. For each detector it holds
both photon paths at one bin boundary and copies the histogram into the upper
half of ``pat`` (the snapshot), computes the weights in two passes from the
snapshot and the patterns, and holds both paths again at a later bin boundary
while the 512 staged weights are copied into the detector's weight table.

The hold target is one more than the larger of the two paths' bin numbers, so
both paths stop at the same boundary even when one FIFO's strobe is a cycle
behind the other's. The plan had each path stop at its next strobe, which can
stop the paths at different bins and hold one of them for a whole bin plus
the copy.

The snapshot makes the weights a function of the histogram at a known bin.
The plan let the passes read the histogram while photons arrived, so pass 2
saw more counts than pass 1 and the weights could not be reproduced by a
model. ``UPD_SNAP`` and ``UPD_SWITCH`` report the bins of the last update.

5 Weight update arithmetic
==========================

The formats of the update engine are given in the update arithmetic
document, which is part of this specification.

6 Multi-tau correlator
======================

6.1 Samples and scaling
-----------------------

A stage-s sample is the rounded mean of two samples of stage s - 1. The
remainder of each rounding is carried into the next sample of the same stage
and channel, so the means carry no bias. Every stage stays in the 16-bit range
of a bin sum, and the host multiplies the accumulators of stage s by 4^s to
obtain sums of products of bin sums.

6.2 Accumulator range
---------------------

A product of two 16-bit samples is at most 2^30, so a 48-bit accumulator holds
at least 2^17 full-scale products. At the typical 1,600 LSB per bin a product
is about 2.6 x 10^6, and an accumulator saturates after about 5 x 10^7 bins
(29 s of 64-cycle bins). The host reads and clears the accumulators within
that time. A saturated accumulator stays at its limit and sets the sticky flag
of its product.

6.3 History and idle
--------------------

The history macro ``hst`` holds the past samples of every stage. With strobes
running and no photons every bin is a zero sample. A stage whose new sample
has zero B channels adds nothing to its accumulators, so its read-modify-write
is skipped. A zero sample written over a history word that already holds zero
is skipped too, and a zero sample over a word that holds a non-zero sample is
written. The zero state of each of the 256 words is kept in flops, so the
decision needs no read of the macro. After a clear the history is all zero,
so an idle chip with strobes running enables no macro.

7 Clocks and resets
===================

7.1 Clocks
----------

The clocks are listed in the following table. They are asynchronous to each
other in functional mode.

.. table:: Clocks

   ==========  ===================  ==============================  ==========
   Clock       Source               Period                          Domain
   ==========  ===================  ==============================  ==========
   clk_core    pad, north           8.333 ns, 40 ns in shift        core
   fe_clk      pad, west            20 ns                           FE, FIFO
                                                                    write side
   spi_sck     pad, north           50 ns                           SPI
   ==========  ===================  ==============================  ==========

The ``clk_core`` tree has its root at the centre of the core. The unit clock
gates sit next to the root and take registered enables, so their gating check
sees the short latency of the root. A gate closes only when its unit's
pipeline is empty and no request is pending. Register groups with their own
enables have their own gates below.

Only the trunk from each root to its first gates runs in every cycle. The
flops that stay on an ungated branch are listed in the following table, and
every other flop is behind a gate (98.3% of 14,155 at synthesis).

.. table:: Flops on ungated branches

   ===========================================  ======  =====
   Group                                        Clock   Flops
   ===========================================  ======  =====
   synchronizers and the request edge register  core    47
   loss count sample counter and its enable     core    4
   status hold counters                         core    20
   reset logic and FIFO reset handshake         core    7
   gate-enable registers                        core    19
   front-end input registers                    fe      25
   synchronizers                                fe      40
   reset handshake                              fe      3
   gate-enable registers                        fe      14
   SPI shift register and transfer state        spi     59
   ===========================================  ======  =====

The loss count synchronizers (three 16-bit Gray counts, 96 flops) take a
clock edge in one cycle of eight while the front-end read side runs, and in
every cycle while it is held in its reset handshake. A Gray count read at
any edge is the count before or after its one changing bit, so the slower
sampling loses no count, and ``LOST0``, ``LOST1`` and ``LOST_BINS`` follow a
loss at most 24 cycles later. The counts jump to zero only at a write-side
reset, which the read side waits out with the synchronizers clocked in every
cycle. A free 3-bit counter and its registered enable, 4 flops next to the
root, open that gate.

The core flops of the table are placed in a square of about 130 um around
the root, between ``pat`` to the south and the correlator's lower row to the
north, so the free trunk ends near the centre of the die instead of reaching
every unit. The tree still balances them against the gated branches, which
costs delay buffers in the square but no long wires.

The SPI flops take no edge while ``spi_csn`` is high, because the host stops
``spi_sck`` between transfers, so a gate would have no edge to save and would
put ``spi_csn`` on a 2.75 ns path into its enable.

Each macro's clock pins are behind a gate opened with the macro's own
enables, BIST included, and its read-data register behind a gate opened by
the registered read flag. Both gates hang from the core clock at the same
depth, so the tree balances the macro's clock-to-output path into the
register. The BIST registers of each wrapper have a gate opened by the BIST
enable and its two delayed copies. The ``fe_clk`` write side has a gate at
its root, opened by the registered ``fe_sync`` and ``fe_valid`` bits, the
registered write enable and a pending loss event, so the 525 FIFO word gates
see a clock only in a cycle that writes. A gate above host-visible registers
also opens for the synchronized host request, and the clear sequencer's gate
for the clear.

In ``shift`` and ``capture`` the pin ``test_mode`` is 1, and the clock muxes
put the ``fe_clk`` and ``spi_sck`` domains on ``clk_core``.

7.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a synchronizer in
each domain. The ``fe_clk`` domain and the data path have register-controlled
resets, and the SPI frame state is reset while ``spi_csn`` is high. In
``shift`` and ``capture`` every flop's reset comes from ``rst_n`` directly.
The effect of each reset, its minimum length and the port behaviour are given
in the interface specification.

8 Floorplan and power
=====================

8.1 Core size
-------------

The core is a rectangle with an aspect ratio of 1.2 to 1 (width to height) at
53% utilization, counted as standard-cell and macro area over the core area
with the keep-out included. The floorplan sizes it from the synthesized cell
area with scan flops in place of plain ones, grown by 13.5% for the clock
trees, timing repair and hold buffers. That growth was measured on the first
routed layouts, where the routed cells came to 1,529,806 um2 against
1,347,422 um2 after scan. The die adds about 390 um on each side for the core ring,
pads, bond pads and seal ring, rounded up to whole microns. The limits hold
the die to 8,788,300 um2, the 53% outline of the frozen RTL, and a core that
would exceed it loses rows until it fits. For the gated RTL the core is
2380.32 x 1984.50 um in a die of 3161 x 2771 um.

8.2 Macro placement
-------------------

The macros are placed from the data flow, with their pin edges facing the
logic that uses them. A macro can be mirrored but never turned by 90 degrees.

* The correlator is placed just south of the keep-out, against the east
  halo: ``acc0`` and ``acc1`` with pins down, ``acc2`` and ``hst`` below them
  mirrored with pins up, and the MAC lanes in a 180 um channel between the
  rows. The pairs stand 300 um apart. A soft blockage keeps cells out of the
  corridor beside the lower row, whose Metal2 and Metal4 tracks carry the
  routes between the channel and the south half of the core.
* ``hist0`` and ``wgt0`` are placed west near the detector 0 pads, ``hist1``
  and ``wgt1`` south near the detector 1 pads, each pair facing its photon path.
* ``pat`` is placed centrally with the update engine beside it.

Macros keep a halo of at least 20 um, and channels between facing macros are
at least 40 um wide. The rows first stood west of the keep-out, with a 100 um
strip to the north edge, as the first plan put them on a core of more than
2.04 mm. There the rows and the keep-out left only the corridor and a narrow
strip beside the keep-out for every vertical route past the rows, and global
routing overflowed by more than 1,000 tracks. South of the keep-out the rows
have the core's whole width, and nothing blocks the routes east of them. The
run records give the variants and their overflow.

8.3 Keep-out
------------

A square keep-out with a side of one fifth of the core width holds the
northeast corner of the core for the process monitor. It has no cells and no
routing below TopMetal2.

8.4 Power grid
--------------

The grid uses Metal1 rails, Metal5 straps over the macros to reach their
Metal4 supply pins, and TopMetal1 and TopMetal2 straps over the core, with
TopMetal2 alone over the keep-out. A core ring under the pads joins the ten
core supply pads. The static drop limit is 2% per rail at 1.25 times
full-load power. Since static drop scales with current, this is 1.6% at
full-load power, the figure that sign-off computes.

9 Test
======

Every flop is a scan flop on one of four chains, balanced to within one flop
and ordered by placement. Lockup latches separate the clock domains within a
chain, and no chain ends on a synchronizer's first stage. ``scan_en`` has its
own buffer tree and drives the test enables of the clock gates. The scan
outputs are gated by ``test_mode``.

The BIST controller runs a March test at 120 MHz on each macro through its
BIST pins while the data path is stopped. The wrappers keep every macro
disabled for one cycle before and after each change of its BIST enable.

In the scan modes the SPI registers take ``clk_core`` through the test mux,
about 3 ns after the tester's edge at the slow corner, while the functional
MOSI input has only about 3 ns of its 22 ns budget left. MOSI therefore
reaches the shift register through a kit mux on ``test_mode`` with
``spi_mosi`` on both inputs, and the layout's capture-mode ECO puts the hold
delay on the mux's test input alone.

10 RTL freeze
=============

The RTL is frozen at commit 12c704a, after the first whole sign-off run on a
routed GDS and the test-mode repair that followed it. Line and branch
coverage of the testbench were 99.1% and 98.0% at that point, against 90%.
Sign-off does not count 10 points in constant functions or in code that
constants switch off. From here on an RTL change needs a reason from a
report, a review finding or a failing test, and its commit names that reason.

The outline of the frozen design's first full pass and the outline that 53%
utilization gives are recorded with the run records.

The changes after the freeze are listed in the following table with their
reasons. Each commit names the same reason.

.. table:: RTL changes after the freeze

   =================================================  ===========================================
   Change                                             Reason
   =================================================  ===========================================
   macro clock, read-data and BIST registers of       idle power 29.2% of full load against 15%
   each SRAM wrapper behind their own gates           (idle power record of layout B6); RV-1
   write-side root gate on ``fe_clk``, loss           idle power of the ``fe_clk`` tree (same
   counters clocked only on a change                  record); RV-2
   photon path request flags, read returns and        idle power, about 800 flops on the free
   write records behind gates                         ``clk_core`` tree (same record)
   update engine control registers behind a gate      idle power; RV-1
   correlator bin count, host registers, capture      idle power; RV-1
   flags and MAC lanes behind gates
   register file clear, transaction, flags and        idle power; RV-1
   BIST result behind gates
   loss count synchronizers clocked in one cycle of   idle power 15.9% of full load on layout
   eight while the read side runs                     B7 with the free sinks near the root
                                                      (idle power record, run M6); CG-2
   =================================================  ===========================================

The function at the pins is unchanged. The testbench, equivalence,
crossings and gate simulation from all ones and random starts passed on the
changed RTL, and the review of the changed clock structure is kept in the
review table (RV-1 to RV-4, CG-1 and CG-2).

Release 1.1 (commit eb56d67, layout B9) is frozen as well: its RTL stays in
``rtl/`` as released, and ``make`` rebuilds its layout unchanged. A later
change is an ECO on its routed database, with the RTL and bench changes as
patches in ``eco/`` that make applies to a copy, and with a sign-off level
of its own. The ECOs are listed in the following table.

.. table:: ECOs on release 1.1

   =======  ===================  =============================================
   ECO      Level                Change
   =======  ===================  =============================================
   1        ``flcs_eco1``        a host memory access in the cycle in which a
                                 BIST ends is refused with
                                 ``FLAGS.access_err``, like those during the
                                 BIST and its clear (EC-1 of the review
                                 table); one gate on layout B9, which makes
                                 B10 and release 1.2
   spares   ``flcs_spare``       45 spare cell groups placed into layout B9,
                                 on the frozen RTL (section 11); layout B11
   1 metal  ``flcs_eco1_metal``  ECO 1 carried by spares of B11 in Metal1 to
                                 Metal5 alone; layout B12 and release 1.3
   =======  ===================  =============================================

11 Spare cells
==============

ECO 1 needed a new gate, which split a filler gap and so changed the base
layers. Release 1.3 therefore places spare cell groups into release 1.1's
routed database, and carries ECO 1 on them in metal alone, so that a later
fix needs new metal masks only.

11.1 Group contents
-------------------

Each group holds the cells that control fixes use, listed in the following
table. Every spare input is tied low, so every spare output is constant and
drives nothing. Names start with ``spare_`` and the group number
(``spare_g07_nor2b``).

.. table:: Cells of a spare group

   ======================  ====================  =====  =====  =========================================
   Name                    Cell                  Count  um2    Reason
   ======================  ====================  =====  =====  =========================================
   ``inv0``, ``inv1``      ``sg13g2_inv_1``      2      10.9   inverted inputs and outputs, the most
                                                               common edit
   ``buf``                 ``sg13g2_buf_4``      1      14.5   drives a long output wire (RV-5)
   ``nand0``, ``nand1``    ``sg13g2_nand2_1``    2      14.5   enables and qualifiers
   ``nor0``, ``nor1``      ``sg13g2_nor2_1``     2      14.5   blocks and refusals
   ``nand2b``              ``sg13g2_nand2b_2``   1      14.5   the form of ECO 1's gate, drive 2 for a
                                                               long wire (RV-5)
   ``nor2b``               ``sg13g2_nor2b_2``    1      12.7   as above, in the other polarity
   ``aoi21``               ``sg13g2_a21oi_1``    1      9.1    an added term in an and-or enable
   ``oai21``               ``sg13g2_o21ai_1``    1      9.1    the same in the other polarity
   ``mux2``                ``sg13g2_mux2_1``     1      18.1   a changed select or default value
   ``xor2``                ``sg13g2_xor2_1``     1      14.5   a polarity or parity fix
   ``diode0``, ``diode1``  ``sg13g2_antennanp``  2      10.9   antenna repair of a rerouted net, since a
                                                               metal-only change cannot add a diode
   ``tie0`` to ``tie3``    ``sg13g2_tielo``      4      29.0   hold every spare input low
   ======================  ====================  =====  =====  =========================================

A group covers 172.4 um2. The plan had one tie-low cell in each group. A
group has 28 tied inputs, 32 with a spare flop, and every output of the
library carries a fanout limit of eight, which sign-off holds, so a group
has four tie cells with at most eight inputs on each.

Every other group also holds the design's scan flop (``sg13g2_sdfrbpq_1``,
63.5 um2) with its data, scan and reset inputs tied low, so that it holds 0.
A metal-only change cannot add a clock buffer, so each spare flop's clock is
joined at insertion to a nearby clock-tree net that has at most seven sinks,
which keeps that net within the fanout limit of eight. A leaf within 60 um
is taken first. East of ``pat`` every leaf of the tree carries eight sinks,
so there the flop joins the nearest branch net with at most seven sinks, one
buffer stage above the leaves. Spare flops are on no scan chain, and the
gating and scan measurements count them apart.

11.2 Area and count
-------------------

The routed utilization must stay within 53.0 +- 0.5%, which ``make
check-outline`` holds. Layout B9 is at 53.29% of a 4,723,745 um2 core, which
leaves 9,940 um2 up to 53.5%. 45 groups and 23 spare flops take 9,217 um2
(878 cells) and give 53.48%.

11.3 Spread
-----------

Fixes are likeliest in control logic, so groups are denser there. The
following rules hold for the straight-line distance between cell centres,
outside macros, their halos and the keep-out:

* a group within 150 um of every flop of ``flcs_regs``, ``flcs_mbist``,
  ``flcs_clkrst`` and the update engine's control, taken as every update
  engine register of at most 10 bits (653 flops in all);
* a group within 300 um of every other standard cell;
* a spare flop within 450 um of every standard cell.

``eco/spare/spare_plan.py`` finds the group points on a 10 um grid inside the
rows, outside every placement blockage and with at least 1,000 um2 of filler
sites within about 27 um. It covers the control flops first and then every
other cell, taking at each step the point that reaches the most cells not yet
reached, with each radius cut by 20 um for the spread of a group's cells. On
layout B9 this gives 20 groups for the control flops within 130 um, 24 more
for every cell within 280 um, and one more up to 45. The spare flops go
first where the 450 um rule (430 um with the margin) needs them, 20 groups,
and then into the groups farthest from any flop, among those with a clock
net of at most seven sinks within 100 um.

Each spare takes the free site nearest to its group's point that fits it,
largest cells first, from the filler sites of the release layout. Every cell
lies within 32.5 um of its group's point. These sites are used as they are,
and ``check_placement`` confirms them. The legaliser is not run, because on
the routed layout it moves cells off filler sites that it does not count as
free: it scattered a group in the densest register logic by up to 104 um,
while the router took the planned sites with as many neighbouring nets
rerouted (303, against 305 after the legaliser).

12 Speed grade at 133 MHz
=========================

The speed grade (level ``flcs_133``) runs ``clk_core`` at 7.5 ns at the slow
corner in the functional, BIST and capture modes, so that a 64-cycle bin
lasts 480 ns. It is the same chip in the same package as release 1.1: the
function of release 1.2 (release 1.1's RTL with ECO 1), the same pads, pad
order, outline, macros and floorplan, and the same front-end, SPI and
tester timing. ``shift`` stays at 25 MHz. It is a new layout, from
synthesis at 7.5 ns on, with its own clock tree, routing and spare groups.

12.1 Source and constraints
---------------------------

``make grade133-source`` writes the grade's copy under the build folder:
release 1.1's RTL and bench with ECO 1's two patches, ``grade133/design.patch``,
which sets ``clk_core`` to 7.5 ns and points the bench and the flow at the
grade's cases and constraints, and ``grade133/tb.patch``, which changes the
bin length and retimes one stimulus. The grade's bins are 24 ``fe_clk``
cycles with one of 23 in every 16, so that any 64 bins average 63.8 core
cycles. The update run's first update command goes out 680 ns after the
core resumes instead of 1000 ns, and with the mend below detector 0 gets
weights at the burst's microtimes, so that the snapshot still falls while
detector 0 waits at strobes for room in the bin queue, the case that the
run was written for and in which it catches a fault of the photon path's
hold. The release's
case generator writes those cases (``tests/cases/bench_133``) with
``--bins 23,24x15``, and with no option it still writes the release's cases
byte for byte.

Two more patches mend the function. ``grade133/rtl_mend.patch`` starts
every hold of the update engine 640 cycles after the photon paths last
resumed, and never while ``CTRL.run`` is 0 (section 3.1), and sets the
``FLAGS.sat`` bit of a product whose sum lands exactly on a limit.
``grade133/tb_mend.patch`` adds two bench tasks, ``resume`` at the end of
the run ``overflow``, which lets ``CTRL.run`` rise on FIFOs that filled
while it was 0 with an update starting or pending, and ``sat_limit`` at the
end of ``multitau``, which brings accumulators exactly to both limits. It
makes the bench's reference flag such a sum and gives detector 0 the
weights of the update run's burst. Both tasks fail on the copy without the
RTL mend (``make grade133-test-mend``).

The constraints of the four modes are in ``sdc/grade133``. Every crossing
and ``rst_n`` bound is 7.0 ns, under the core period, for the reasons given
in the constraints document, section 6. In ``capture`` the SPI's request and
write-data gates take ``test_mode`` as their test enable, so they pass every
edge and their enables are false paths there; the half-period path from the
bit counter to those enables stays timed in the functional and BIST modes.

12.2 Macro clock advance
------------------------

The binding paths are the reads of the macros into the registers at their
pins. The 2P macro's clock-to-output of 6.86 ns at the slow corner becomes
7.21 ns with the 5% late derate, and with the flop's setup and 250 ps of
uncertainty the read does not fit 7.5 ns with the edge at a macro and its
registers together. The macros' inputs have setup time to spare, so the
tree delivers the edge to each macro's clock pin about 0.8 ns before its
read-data registers.

The advance is built in the clock tree stage by ``grade133/clock_advance.tcl``,
once the tree builder has finished and before any repair. Each macro has a
clock gate of its own (``u_macro_gate``) on the branch of the core clock
that the wrapper's registers share. The tree builder puts two buffers after
that gate to balance the macro with its registers; the first is kept, since
the gate alone gave the macro pins up to 1.8 ns of slew, and the one below
it goes. The gate's clock input is then moved up its branch one buffer at a
time, never past a clock gate and never onto a net of eight loads, until the
read-data registers' mean arrival lies 0.75 ns or more after the macro's,
with propagated clocks and derates at the slow corner. The parting point is
the lowest buffer that gives the advance, so the common path keeps its
pessimism credit. Where that buffer gives more than 0.95 ns, because the
branch has no tap between it and the one below, ``sg13g2_buf_1`` cells go
in front of the gate's clock input one at a time, kept from later repair,
until the advance is 0.95 ns or less. No latency is set in the constraints.

The clock script (``make grade133-clock``) reports, for every macro clock
pin, the derated arrival against the macro's launch and capture registers
at both corners, and fails outside an advance of 0.6 to 1.0 ns at the slow
corner, or without a positive advance at the fast one.

12.3 Clock root
---------------

The root buffer of ``clk_core`` stands at the core's centre with the unit
clock gates around it (section 7.1). The tree builder starts the trunk of the
root net, the free-running tree that reaches the unit gates, the ungated
registers and the macro gates' taps, beside the ``fe_clk`` test mux, which
that net drives directly. Placement draws the mux towards the ``fe_clk``
pad and the FIFO write side, up to 950 um west of the root, and the trunk
then runs there and back, with buffers that toggle in every cycle, idle
or not. The grade's flow therefore places the mux beside the root and locks
it there with the unit gates (``CTS_ROOT_CELLS``), so that the trunk starts
at the root; the ``fe_clk`` net runs from its pad to the centre instead, at
the front end's lower rate.

12.4 Area and spares
--------------------

The core is release 1.1's 2380.32 x 1984.50 um (``CORE_SIZE``), and the
grade's standard cells must stay within the band of 53.0 +- 0.5%. Release
1.1 placed 1,711 delay cells, and 1,545 of its 3,126 hold repair cells lie
on paths into the macros. The advance gives the macro inputs hold at both
corners, so the grade needs far fewer, and its cells take less area than
release 1.1's before the spares go in.

The spare groups of section 11 are placed last, by the same placement ECO on
the grade's routed database, with two changes. Their count is set by the
room under the band's top less 0.02%, in the plan's order (control-flop
groups, then coverage groups, then groups up to the planned count), and the
plan reports any cover that the room leaves unmet. Spare flops take their
clock from register-tree leaves alone, nets of at most seven sinks whose
every sink is a flop's clock pin and which lie below no macro gate, because
a net of a macro's branch is early by the advance. Near the pads and the
macros the nearest such leaf can lie beyond the release's 100 um, so a
spare flop of the grade reaches up to 200 um for its leaf.
