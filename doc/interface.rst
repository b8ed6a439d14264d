..
   ===========================================================================
   interface.rst : pinout, SPI protocol, registers and resets
   ===========================================================================

=================================
Baudette-FLCS external interface
=================================

1 Overview
==========

Baudette-FLCS receives photon records from an external TDC front end on a
source-synchronous 50 MHz port, weights each photon by its microtime with the
weights of two lifetime species, sums the weights per bin and correlates the
four cross-detector products in a 16-stage multi-tau correlator. A host
controls the chip and reads the results over a mode 0 SPI slave. The core
runs from ``clk_core`` at 120 MHz.

2 Pins
======

2.1 Signal pins
---------------

The chip has 42 signal pads. Every input uses ``sg13g2_IOPadIn`` and every
output ``sg13g2_IOPadOut16mA``. The board load is 5 pF on every output.

.. table:: Signal pins

   ===============  ===  =====  ==========  ===================================
   Port             Dir  Width  Clock       Function
   ===============  ===  =====  ==========  ===================================
   fe_clk           in   1      --          front-end clock, 50 MHz
   fe_sync          in   1      fe_clk      bin-closing strobe, both detectors
   fe_valid         in   2      fe_clk      photon valid, bit d for detector d
   fe_mt0           in   9      fe_clk      microtime of detector 0
   fe_mt1           in   9      fe_clk      microtime of detector 1
   spi_sck          in   1      --          SPI clock, up to 20 MHz
   spi_csn          in   1      spi_sck     SPI frame, active low
   spi_mosi         in   1      spi_sck     SPI data in
   spi_miso         out  1      spi_sck     SPI data out
   clk_core         in   1      --          core clock, 120 MHz
   rst_n            in   1      async       chip reset, active low
   test_mode        in   1      static      test clocking and reset bypass
   scan_en          in   1      clk_core    scan shift enable
   scan_in          in   4      clk_core    scan chain inputs
   scan_out         out  4      clk_core    scan chain outputs, 0 unless
                                            ``test_mode``
   irq              out  1      clk_core    interrupt, level
   status           out  3      clk_core    ready, BIST done, BIST fail
   ===============  ===  =====  ==========  ===================================

2.2 Pinout
----------

The 60 pads are listed by side in ring order, counter-clockwise: the west
side from north to south, the south side from west to east, the east side
from south to north and the north side from east to west. Each side has one
``IOVDD`` and one ``IOVSS`` pad. The core supply has five pads per rail.

.. table:: Pad order

   =====  =====  ==============================================================
   Side   Pads   Order
   =====  =====  ==============================================================
   West   16     IOVDD, VDD, fe_sync, fe_valid[0], fe_mt0[8] to fe_mt0[0],
                 VSS, IOVSS, fe_clk
   South  14     fe_valid[1], fe_mt1[8] to fe_mt1[0], IOVDD, VDD, VSS, IOVSS
   East   18     IOVDD, VDD, irq, status[0], status[1], status[2], VSS,
                 test_mode, scan_en, scan_in[0] to scan_in[3],
                 scan_out[0] to scan_out[3], IOVSS
   North  12     IOVDD, VDD, spi_miso, spi_mosi, spi_csn, spi_sck, VSS, VDD,
                 clk_core, rst_n, VSS, IOVSS
   =====  =====  ==============================================================

The pad table below is written by ``make pinout`` from the routed layout. It
is written only when every pad cell of the DEF is matched to a port or a
supply net and every side holds the pads of the order above, in that order.

.. include:: pinout_table.rst

3 Timing
========

The port budgets are given in the following table. Input delays count from the
clock pin, output delays are required before the capturing edge.

.. table:: Port budgets (functional mode)

   ==========================  =====================  =======================
   Ports                       Reference              Budget
   ==========================  =====================  =======================
   fe_sync, fe_valid, fe_mt*   rising ``fe_clk``      input 2.0 ns min,
                                                      8.0 ns max
   spi_csn, spi_mosi           falling ``spi_sck``    input 0 to 22 ns
   spi_miso                    rising ``spi_sck``     output 20 ns, launched
                                                      on the rising edge
   irq, status                 ``clk_core``           output 4.0 ns, two
                                                      cycles
   ==========================  =====================  =======================

The status outputs and ``irq`` change at most once in 16 ``clk_core`` cycles,
so they are timed as two-cycle paths. ``rst_n`` is asynchronous.

4 Front-end port
================

Each ``fe_clk`` cycle presents one record: ``fe_valid[d]`` with ``fe_mt*`` for
each detector and ``fe_sync``. A cycle with ``fe_sync`` set closes the current
bin of both detectors. A photon in the same cycle as ``fe_sync`` belongs to the
bin that the strobe closes. A cycle with neither a photon nor a strobe writes
nothing.

The core adds the detector's offset register to the microtime, modulo 512,
before the histogram and the weight lookup.

Each detector has a FIFO of 256 entries. A strobe is written into both FIFOs or
into neither, and the last free entry of each FIFO is kept for a strobe. A
photon that finds only that entry free, or none, is lost and counted in
``LOST0`` or ``LOST1``. A strobe that finds one of the FIFOs full is lost and
counted in ``LOST_BINS``, and the photons of its record are lost with it and
counted in ``LOST0`` and ``LOST1``. Losses can
only occur while ``CTRL.run`` is 0 or the core is held in reset, and in the
first three ``fe_clk`` cycles after the core resumes reading a full FIFO,
because the write side sees the freed entries through the read pointer's
synchronizer.

5 SPI slave
===========

5.1 Frames
----------

The slave runs in mode 0: ``spi_sck`` idles low, the host launches MOSI on the
falling edge and samples MISO on the rising edge. Bits are sent MSB first. A
frame starts when ``spi_csn`` falls and ends when it rises.

.. table:: Frame formats

   =======  =====  ===========================================================
   Command  Code   Frame
   =======  =====  ===========================================================
   WRITE    0x02   command (8), word address (16), one or more data words (32)
   READ     0x03   command (8), word address (16), 8 turnaround clocks, one or
                   more data words (32)
   =======  =====  ===========================================================

Data words go to or come from consecutive word addresses. A write is issued
when its 32nd data bit has been sampled. A partial word at the end of a frame
is discarded. Other command codes are ignored until ``spi_csn`` rises.

5.2 Read timing
---------------

The slave launches each MISO bit on the rising edge at which the host samples
the bit before it. The first data bit is launched on the 32nd rising edge of
the frame, the last edge of the turnaround, and sampled by the host on the
33rd. MISO is 0 outside the data phase of a read. The read of the first word
starts after the 24th rising edge and has the 8 turnaround clocks (400 ns at
20 MHz, 48 core cycles) to complete. Each following word is fetched while the
word before it is shifted out, and so is the word after the last one that the
host clocks out. Word k of a read frame (k = 0 for the first) is fetched at
the frame's rising edge 24 + 32k, also when ``spi_csn`` rises right after
that edge. A read frame of n words therefore makes n + 1 reads, and the
extra read is served or refused like any other (section 10).

5.3 Frame timing
----------------

``spi_csn`` must stay high for at least one ``spi_sck`` period (50 ns) between
frames. While it is high the frame state is held in reset. A request that has
crossed into the core is completed even if ``spi_csn`` rises right after it.

6 Registers
===========

6.1 Register map
----------------

The registers are 32 bits wide at word addresses 0x0000 to 0x0012. Bits that
the tables of this section do not list read 0 and ignore writes. Writes to
read-only fields are ignored, and so are writes to addresses outside this map
and the memory map (section 7), which read 0. A register read has no side
effect, and no register access is refused except a write of ``BIN_COUNT``.
The registers are listed in the following table with their values after
``rst_n`` and the other resets that clear them.

.. table:: Register map

   =======  ===========  ======  ==========  ===============  =======================
   Address  Name         Access  Reset       Also cleared by  Function
   =======  ===========  ======  ==========  ===============  =======================
   0x0000   ID           RO      0x464C4353  --               chip identity, "FLCS"
   0x0001   CTRL         RW      0           --               control bits
   0x0002   CMD          WO      0           --               command pulses
   0x0003   STATUS       RO      0x00000001  --               busy and state bits
   0x0004   FLAGS        RW1C    0           --               sticky events
   0x0005   IRQ_EN       RW      0           --               ``irq`` mask
   0x0006   OFFSET0      RW      0           --               microtime offset,
                                                              detector 0
   0x0007   OFFSET1      RW      0           --               microtime offset,
                                                              detector 1
   0x0008   LOST0        RO      0           ``fe_reset``     photons lost,
                                                              detector 0
   0x0009   LOST1        RO      0           ``fe_reset``     photons lost,
                                                              detector 1
   0x000A   LOST_BINS    RO      0           ``fe_reset``     strobes lost
   0x000B   DROPPED      RO      0           ``dp_reset``     FIFO entries dropped
                                                              by clears
   0x000C   BIST_RESULT  RO      0           --               failing macros
   0x000D   BIN_COUNT    RW      0           ``dp_reset``,    number of the next
                                             each clear       bin to correlate
                                             sequence
   0x000E   UPD_COUNT    RO      0           ``dp_reset``     updates completed
   0x000F   UPD_SNAP     RO      0           ``dp_reset``     snapshot bins of the
                                                              last update
   0x0010   UPD_SWITCH   RO      0           ``dp_reset``     switch bins of the
                                                              last update
   0x0011   UPD_RESULT   RO      0           ``dp_reset``     tables kept by the
                                                              last update
   0x0012   MEM_CYCLES   RO      0           --               cycles with a macro
                                                              enabled
   =======  ===========  ======  ==========  ===============  =======================

``fe_reset`` and ``dp_reset`` stand for ``CTRL.fe_reset`` and
``CTRL.dp_reset`` (section 11). A register that ``fe_reset`` clears reads 0
from the time that ``STATUS.fe_busy`` falls after the release. ``STATUS``
reads 0x00000001 while the clear after ``rst_n`` runs, with ``fe_busy`` set as
well for about the first 100 ns, and 0x00000100 once the clear has ended,
about 4.3 us after the release. ``MEM_CYCLES`` then reads 512, the cycles of
that clear.

6.2 Control registers
---------------------

The fields that the host writes are given in the following table. A field
acts from the core cycle after its write unless the table says otherwise.

.. table:: Control fields

   ===========  =====  ============  ======  ==================================
   Register     Bits   Field         Access  Function and side effects
   ===========  =====  ============  ======  ==================================
   CTRL         0      run           RW      The photon paths read the FIFOs.
                                             While it is 0 the records wait and
                                             the FIFOs can overflow (section 4).
   CTRL         1      corr_en       RW      The correlator accumulates. A
                                             change takes effect at the next
                                             bin that leaves the bin queue
                                             (section 9).
   CTRL         2      upd_auto      RW      An update starts whenever the
                                             engine is idle, so updates run back
                                             to back. Clearing it lets the
                                             running update finish.
   CTRL         8      fe_reset      RW      Holds the ``fe_clk`` domain and
                                             both FIFOs in reset while it is 1
                                             (section 11).
   CTRL         9      dp_reset      RW      Holds the data path in reset while
                                             it is 1. The clear sequence
                                             follows its release (section 11).
   CMD          0      upd_start     WO      Starts one update of both
                                             detectors. Ignored while
                                             ``STATUS.upd_busy`` is set or the
                                             data path is in reset.
   CMD          1      hist_clear0   WO      Writes zeros to ``hist0`` in 512
                                             cycles. Ignored while that clear
                                             runs, lost in the data-path reset,
                                             and started after the clear
                                             sequence if one runs.
   CMD          2      hist_clear1   WO      As ``hist_clear0``, for ``hist1``.
   CMD          3      bist_start    WO      Starts the BIST when it is allowed
                                             (section 10), and otherwise sets
                                             ``FLAGS.bist_refused``.
   IRQ_EN       11:0   mask          RW      ``irq`` is high while
                                             ``FLAGS & IRQ_EN`` is not 0.
   OFFSET0      8:0    offset        RW      Added to the microtime of
                                             detector 0, modulo 512, as each
                                             entry leaves its FIFO, so a change
                                             applies to the entries already
                                             waiting.
   OFFSET1      8:0    offset        RW      As ``OFFSET0``, for detector 1.
   BIN_COUNT    31:0   bin           RW      Reads the number of bins that the
                                             correlator has taken since the
                                             last clear, which is the number
                                             t of the next bin (section 9). It
                                             wraps at 2^32. A write sets it. A
                                             write is refused while
                                             ``CTRL.corr_en`` is 1 or
                                             ``STATUS.corr_busy`` is set, and
                                             is lost during a clear or the
                                             data-path reset.
   ===========  =====  ============  ======  ==================================

``CMD`` reads 0. A ``CMD`` bit written as 1 gives a pulse of one core cycle,
and several bits can be written at once. A refused ``BIN_COUNT`` write keeps
the old value and sets ``FLAGS.access_err``. ``CTRL`` reads back as written.
The BIST's length and the clear after it are given in section 6.3.

6.3 Status register
-------------------

The bits of ``STATUS`` are given in the following table. They show the state
of the core cycle in which the read reaches the core.

.. table:: STATUS bits

   ====  ============  ========================================================
   Bit   Name          Set while
   ====  ============  ========================================================
   0     clear_busy    the clear sequence writes the memories
   1     upd_busy      an update runs, from its start to ``FLAGS.upd_done``
   2     switch        a snapshot or a table switch holds the photon paths or
                       waits for the bin boundary at which it will hold them
   3     bist_busy     the BIST runs
   4     corr_busy     the bin queue holds a bin or the correlator works
   5     hclr0_busy    the histogram of detector 0 is being cleared
   6     hclr1_busy    the histogram of detector 1 is being cleared
   7     fe_busy       the FIFOs are held by ``CTRL.fe_reset`` or ``rst_n``, or
                       their read side has not yet restarted after it
   8     ready         no clear is owed or runs, ``CTRL.dp_reset`` and
                       ``CTRL.fe_reset`` are 0 and ``fe_busy`` is clear
   ====  ============  ========================================================

Memory accesses are refused while a clear is owed as well as while it runs,
that is, from ``rst_n``, from a data-path reset and from the end of a BIST
until ``clear_busy`` falls. ``ready`` stays set while the BIST and a
histogram clear run.

``bist_busy`` is set from the second core cycle after the ``CMD`` write that
starts the BIST reaches the core, and stays set for 35,985 cycles (about
300 us). In the next cycle the BIST has ended and its clear is owed, in the
cycle after that the clear is pending, and it then writes for 512 cycles
with ``clear_busy`` set. A memory access is refused in each of these
cycles, and is served again from the first cycle after ``clear_busy`` falls,
the 515th after ``bist_busy`` fell.

6.4 Flags
---------

``FLAGS`` holds sticky events. A bit is cleared by writing 1 to it, and an
event in the core cycle of that write sets it again, so no event is lost.
The events are given in the following table.

.. table:: FLAGS bits

   =====  ============  =======================================================
   Bit    Name          Set when
   =====  ============  =======================================================
   0      upd_done      an update has ended for both detectors, whether or not
                        a table was switched
   1      upd_singular  an update found a singular matrix for a detector, which
                        keeps its table
   2      access_err    a memory access or a ``BIN_COUNT`` write was refused,
                        including an access in the cycle in which a BIST ends
   3      bist_done     the BIST has finished
   4      bist_fail     the BIST has finished with a failing macro, together
                        with ``bist_done``
   5      bist_refused  ``CMD.bist_start`` was refused
   6      photon_lost   a photon was lost at a FIFO
   7      bin_lost      a strobe was lost at the FIFOs
   8+k    sat           an accumulator of product Pk (k = 0 to 3, section 7.1)
                        reached its limit
   =====  ============  =======================================================

A saturated accumulator keeps its limit, so it sets ``sat`` once. An
accumulator already at a limit, such as one that the host has written there,
sets no flag. ``photon_lost`` and ``bin_lost`` are set when the core sees the
loss counters change, a few core cycles after the loss. A change that it sees
while ``STATUS.fe_busy`` is set sets neither.

6.5 Counters and results
------------------------

The counters and results are given in the following table.

.. table:: Counters and results

   ===========  =====  ========================================================
   Register     Bits   Content
   ===========  =====  ========================================================
   LOST0        15:0   photons of detector 0 that found its FIFO full or found
                       only the entry kept for a strobe, including the photons
                       of a record whose strobe was lost
   LOST1        15:0   as ``LOST0``, for detector 1
   LOST_BINS    15:0   strobes lost because a FIFO was full
   DROPPED      15:0   FIFO entries dropped by clears, one for each entry of
                       each FIFO, so a strobe counts twice
   BIST_RESULT  8:0    macros that failed the last BIST, bit m for ``hist0``,
                       ``hist1``, ``wgt0``, ``wgt1``, ``pat``, ``acc0``,
                       ``acc1``, ``acc2`` and ``hst`` in that order
   BIST_RESULT  16     a BIST has finished since ``rst_n``
   UPD_COUNT    15:0   updates completed
   UPD_SNAP     15:0   snapshot bin of detector 0 in the last update
   UPD_SNAP     31:16  snapshot bin of detector 1 in the last update
   UPD_SWITCH   15:0   switch bin of detector 0 in the last update, equal to
                       its snapshot bin when it kept its table
   UPD_SWITCH   31:16  switch bin of detector 1, in the same way
   UPD_RESULT   0      detector 0 kept its table in the last update
   UPD_RESULT   1      detector 1 kept its table in the last update
   MEM_CYCLES   31:0   core cycles in which a functional or BIST enable of any
                       macro was high
   ===========  =====  ========================================================

The counters saturate, except ``BIN_COUNT``. ``LOST0``, ``LOST1`` and
``LOST_BINS`` count in the ``fe_clk`` domain and are copied into the core
while ``STATUS.fe_busy`` is clear, at most 24 core cycles after the loss.
``FLAGS.photon_lost`` and ``FLAGS.bin_lost`` can be set before the count
arrives, so a count read less than 24 cycles after its flag can be short. ``BIST_RESULT`` changes when a BIST
finishes. ``UPD_SNAP``, ``UPD_SWITCH`` and ``UPD_RESULT`` change when
``FLAGS.upd_done`` is set. ``MEM_CYCLES`` counts the cycles of every macro
access, so the host can confirm that the memories are quiet while the chip
idles. The host's own accesses count one cycle for each word written and one
for each word read, including the word that a read frame fetches beyond its
last (section 5.2). A refused access, a histogram write and an access to
words 6 and 7 of a lag enable no macro and count nothing.

6.6 Status pins
---------------

``irq`` is high while ``FLAGS & IRQ_EN`` is not 0. ``status[0]`` is
``STATUS.ready``, ``status[1]`` is ``FLAGS.bist_done`` and ``status[2]`` is
``FLAGS.bist_fail``. Each pin follows its level through a hold of 16 core
cycles, so a change reaches the pin 1 to 16 cycles late, and a level that
returns within the hold of a change is not shown.

7 Memories
==========

7.1 Memory map
--------------

The memories appear as 32-bit words, as listed in the following table. The
two halves of word j of the 64-bit ``pat`` are at 0x2000 + j (lower) and
0x2200 + j (upper). Every other 64-bit macro word is two host words, the
lower half at the even address.

.. table:: Memory map

   ===============  ========  ======  =========================================
   Addresses        Memory    Access  Word
   ===============  ========  ======  =========================================
   0x1000-0x11FF    hist0     RO      count of microtime bin j, 32 bits
   0x1200-0x13FF    hist1     RO      count of microtime bin j
   0x1400-0x15FF    wgt0      RW      [15:0] species 1, [31:16] species 2
   0x1600-0x17FF    wgt1      RW      as wgt0
   0x2000-0x21FF    pat       RW      [15:0] pattern 1, [31:16] pattern 2
   0x2200-0x23FF    pat       RW      staged half, as wgt0 (section 10)
   0x3000-0x343F    acc       RW      0x3000 + 8 lag + k, k = 0 to 5
   0x4000-0x41FF    hst       RW      0x4000 + 2 word + half
   ===============  ========  ======  =========================================

Writes to the histograms are ignored. The accumulators and the history are
read and written only while the correlator is idle (section 10). An update
stages its new table in the upper half of ``pat``, word j for microtime
bin j, and copies it into the weight table at the switch.

Accumulator word k of a lag holds bits 32k+31 to 32k of the 192-bit lag word
{P3, P2, P1, P0}, with P0 = A1 x B1, P1 = A1 x B2, P2 = A2 x B1 and
P3 = A2 x B2, each 48-bit signed. Lags 0 to 135 are mapped. Words 6 and 7 of
a lag read 0 and ignore writes.

The history holds 16 words for each stage. The k-th sample of stage s since
the last clear is kept in ``hst`` word 16 s + (k mod 16) as {B2, B1, A2, A1},
16 bits each, with A1 in the lowest bits. A host write into the history
marks that word as not zero, so the correlator does not skip it. It changes
the delayed samples that the lags read, not the samples from which the next
stage is formed.

7.2 Number formats
------------------

.. table:: Number formats

   ==================  ===============================  ==========================
   Quantity            Format                           Overflow
   ==================  ===============================  ==========================
   histogram count     32-bit unsigned                  saturates
   pattern             16-bit unsigned                  --
   weight              16-bit signed, 8 fraction bits   --
   bin sum (A, B)      16-bit signed, 8 fraction bits   saturates
   stage sample        16-bit signed                    cannot overflow
   accumulator         48-bit signed                    saturates, sets FLAGS.sat
   ==================  ===============================  ==========================

8 Weight update
===============

An update computes new weight tables for both detectors, detector 0 first.
For each detector it takes a snapshot of the histogram at a bin boundary,
computes the weights from the snapshot and the patterns in two passes, and
switches the table at a later bin boundary. The snapshot and the switch each
hold both photon paths at the same bin boundary for at most 520 cycles, while
the FIFOs buffer the records. A hold starts only while ``CTRL.run`` is 1, and
no earlier than 640 core cycles after the paths last resumed, after the
previous hold or after ``CTRL.run`` rose, so an update waits while
``CTRL.run`` is 0.

Bins are numbered by the photon paths from the last data-path or ``fe_clk``
domain reset. The snapshot taken at bin b holds the counts of every photon of
bins before b. A table switched at bin b weights every photon of bin b and
later. ``UPD_SNAP`` holds the snapshot bins of the last completed update
(detector 0 in bits 15 to 0, detector 1 in bits 31 to 16) and ``UPD_SWITCH``
its switch bins, both updated when ``FLAGS.upd_done`` is set. A detector whose
matrix is singular keeps its table, and its ``UPD_RESULT`` bit is set.

The arithmetic of the update is given in the update arithmetic document. For
patterns normalized to a sum of 65536, the weights satisfy sum over j of
w_k(j) p_l(j) = 2^24 when k = l and 0 otherwise, within the rounding of the
formats. A photon of pure species k therefore adds 1.0 (256 LSB) to the sum
S_k on average and nothing to the other sum.

9 Correlator
==============

Bins are numbered t = 0, 1, 2 and on as the correlator accepts them, from the
last clear. Stage 0 takes the bin sample z0(t) = (A1, A2, B1, B2). Stage s from
1 to 15 fires at the bins where (t + 1) is a multiple of 2^s, with the sample

   z_s(n) = floor((z_(s-1)(2n) + z_(s-1)(2n+1) + c_s) / 2)

for each of the four channels, where c_s is the stage's carry bit, which then
takes the remainder of that sum. Samples before the first are zero.

Lag l of stage 0 (l = 0 to 15) has delay l bins. Lag l = 16 + 8(s - 1) + i of
stage s (i = 0 to 7) has delay (8 + i) 2^s bins. When a stage fires with
sample z, each of its lags adds the four products A_k(z_d) x B_m(z) to its
accumulators, where z_d is the stage sample d steps earlier and d is the lag's
delay in units of the stage.

Stage s pairs the stage s - 1 sample of the bin at which it fires with the
stage s - 1 sample held from the last bin at which s - 1 was the highest
stage to fire. A clear zeroes the held samples, and a write of
``BIN_COUNT`` keeps them.

While ``CTRL.corr_en`` is 0 the bins are dropped and do not advance t. A
change of ``corr_en`` takes effect at the next bin that leaves the bin queue.

With ``CTRL.corr_en`` at 1 the bins must average at least 64 core cycles over
any 64 bins, or the FIFOs can overflow. With ``corr_en`` at 0 the strobe rate
is free.

10 Requests that meet
=====================

The host, the two photon paths, the update engine, the clear sequence, the
histogram clears, the correlator and the BIST share the macros. The host's
own requests never meet each other, because the SPI slave sends at most one
request per 8 ``spi_sck`` clocks and each completes within 24 core cycles.
A refused memory access reads 0, writes nothing and sets
``FLAGS.access_err``. The outcome of each collision is given in the following
table. Where the order is free, every order can occur, and the host must not
rely on one.

.. table:: Collisions

   =================================  =========================================
   Case                               Outcome
   =================================  =========================================
   host, photon and engine on port A  Port A serves one of them in a cycle,
   of a histogram                     the host first, then the photon, then
                                      the engine. A read that meets the
                                      same-cycle write of its address returns
                                      the written word. No increment is lost.
   host read of a histogram while     The count returned is the one of the
   photons arrive                     core cycle in which the read is served,
                                      between the 24th and the 32nd rising
                                      edge of the frame. Which of the photons
                                      waiting in the FIFO or the pipeline at
                                      that time it includes is free.
   host write to a histogram          Ignored, with no flag.
   host and photon on a weight table  The host access goes first and the
                                      photon waits one cycle. Photons that read
                                      the word after a host write are weighted
                                      with the new word.
   host and table copy on ``pat`` or  The host access goes first and the copy
   a weight table                     waits one cycle. A host read returns the
                                      word as it is in its cycle.
   host write to a weight table       The table switch of that detector
   during an update                   overwrites every word with the new table,
                                      unless the detector keeps its table.
                                      Whether a word written during the copy
                                      keeps the host's value is free.
   pattern write during an update     Each pass uses the pattern word as it is
                                      when read. Order is free, so the host
                                      waits for ``STATUS.upd_busy`` to fall.
   host access to the staged half of  From the snapshot on, the staged half
   ``pat`` during an update           holds the histogram snapshot of the
                                      detector being updated and then its new
                                      table. A read returns the word of its
                                      cycle, and a write changes the update's
                                      result in a way that is free, so the
                                      host waits for ``STATUS.upd_busy`` to
                                      fall.
   histogram clear with photons       The clear takes 512 cycles. Photons in
   arriving                           that time are weighted and summed but not
                                      counted in the histogram.
   host or engine read during a       A word not yet reached by the clear
   histogram clear                    returns its count, a word passed returns
                                      0. An update's snapshot taken during the
                                      clear therefore holds a mix, in an order
                                      that is free.
   histogram clear during the clear   The histogram clear waits for the clear
   sequence                           sequence to end and then runs.
   accumulator or history access      Refused while ``CTRL.corr_en`` is 1 or
   while the correlator runs          ``STATUS.corr_busy`` is set.
   ``BIN_COUNT`` write while the      Refused in the same way as an
   correlator runs                    accumulator access.
   ``BIN_COUNT`` write during a       Lost, with no flag. The clear sets
   clear or the data-path reset       ``BIN_COUNT`` to 0.
   memory access during a clear,      Refused from ``rst_n``, the release of
   the data-path reset or the BIST    ``CTRL.dp_reset`` or the end of the BIST
                                      until ``STATUS.clear_busy`` falls, while
                                      ``CTRL.dp_reset`` is 1 and while
                                      ``STATUS.bist_busy`` is set.
   the word that a read frame         Served and refused like any other read.
   fetches beyond its last            A refusal sets ``FLAGS.access_err``
                                      although the host never clocks the word
                                      out.
   ``CMD.bist_start`` while the data  Refused unless ``CTRL.run`` is 0, no
   path runs                          update, histogram clear, clear sequence,
                                      BIST or data-path reset is in progress,
                                      both photon pipelines are empty and
                                      ``STATUS.corr_busy`` is clear. A refusal
                                      sets ``FLAGS.bist_refused`` and leaves
                                      ``BIST_RESULT`` as it was.
   ``CTRL.run`` or a command while    Not refused, and the outcome is
   the BIST runs                      undefined, because the BIST rewrites
                                      every macro, so photons, an update or a
                                      histogram clear in that time meet its
                                      patterns. The host keeps ``CTRL.run`` at
                                      0 and writes no command until
                                      ``STATUS.ready`` is set after
                                      ``FLAGS.bist_done``.
   ``CTRL.dp_reset`` while the BIST   The BIST goes on, but the wrappers' BIST
   runs                               registers are held in reset, so the
                                      macro under test in that time is
                                      reported as failing.
   memory access in the cycle after   Refused, as in the cycles of the BIST and
   the BIST ends                      of the clear that follows it.
   ``CMD.upd_start`` during an        Ignored, with no flag. With
   update                             ``CTRL.upd_auto`` at 1 the next update
                                      starts as soon as the engine is idle.
   update started while no strobes    The snapshot and the switch wait for a
   arrive                             bin boundary, so the update waits, with
                                      ``STATUS.switch`` set, until the photon
                                      paths read strobes again.
   ``CTRL.fe_reset`` during a         The snapshot or copy completes, and the
   snapshot or table copy             paths stay held until it has ended.
   ``CTRL.fe_reset`` while the        The bins are numbered from 0 again after
   engine waits for its hold          the reset, and the hold waits until the
                                      paths reach the bin number that it was
                                      set for.
   ``CTRL.dp_reset`` during an        The update, the clear or the
   update, a histogram clear or       correlation is abandoned, and the clear
   correlation                        sequence that follows the release zeroes
                                      every table.
   change of ``CTRL.corr_en``         Takes effect at the next bin that leaves
                                      the bin queue.
   change of ``OFFSET0`` or           Applies to every entry read from the FIFO
   ``OFFSET1`` with records waiting   after the write. Which entries of the
                                      open bin get the new offset is free.
   ``FLAGS`` write and an event in    The event wins, and its flag stays set.
   the same cycle
   reset during an SPI transfer       See section 11.
   =================================  =========================================

11 Resets
=========

The chip has four resets, which are listed in the following table. Each acts
alone and they can overlap. No port accepts a transfer while the logic behind
it is in reset.

.. table:: Resets

   ===================  =======================  =========  =======================
   Reset                Clears                   Minimum    Ports during it
   ===================  =======================  =========  =======================
   ``rst_n`` low        every register and both  100 ns     FE records dropped,
                        FIFOs, then the clear               SPI ignored, outputs 0
                        sequence. The patterns
                        are kept.
   ``CTRL.fe_reset``    FE registers, both       8 fe_clk   FE records dropped,
                        FIFOs, loss counters,    cycles     SPI works
                        partial bins
   ``spi_csn`` high     bit counter and frame    50 ns      MISO 0
                        state
   ``CTRL.dp_reset``    photon paths, update,    16 core    FE records wait in the
                        correlator, queue, then  cycles     FIFOs, memory accesses
                        the clear sequence                  refused
   ===================  =======================  =========  =======================

After ``rst_n``, ``CTRL.dp_reset`` and the BIST the clear sequence writes
zeros to the histograms, the weight tables, the accumulators, the history and the staged
half of ``pat`` in 512 cycles. ``STATUS.ready`` rises when it ends. During
the clear the FIFOs are read whatever ``CTRL.run``, and every entry read is
dropped and counted in ``DROPPED``.

When ``CTRL.fe_reset`` is released both FIFOs restart empty from the same
record, and the photon paths and the bin queue drop their partial bins, so the
two detectors stay paired.
