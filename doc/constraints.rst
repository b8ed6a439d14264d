..
   ===========================================================================
   constraints.rst : clocks, port budgets and timing exceptions
   ===========================================================================

==================================
Baudette-FLCS timing constraints
==================================

1 Clocks
========

The chip has three clocks, each created on its own input port, so the input
pad's delay is part of every clock path. In functional operation they are
asynchronous to each other. The constraints of each sign-off mode are in one
file under ``sdc/``, which synthesis, the layout flow and sign-off read from
the project root.

.. table:: Clocks

   ============  ===========  ==========================  =====================
   Clock         Port         Period (ns)                 Domain
   ============  ===========  ==========================  =====================
   ``clk_core``  clk_core     8.333, 40.0 in ``shift``    core, macros, BIST
   ``fe_clk``    fe_clk       20.0                        FE input registers,
                                                          FIFO write side
   ``spi_sck``   spi_sck      50.0                        SPI shift register
                                                          and frame state
   ============  ===========  ==========================  =====================

Every mode applies a clock uncertainty of 0.25 ns for setup and 0.05 ns for
hold, and derates of 5% (0.95 early, 1.05 late) on cell and net delays of
clock and data paths. Clocks are propagated through the built tree. No
clock latency, clock group or generated clock is set.

2 Modes
=======

The four modes are told apart by case analysis on the mode pins, as given in
the following table. In ``shift`` and ``capture`` the test clock muxes
(``u_core/u_clkrst/u_fe_clkmux/u_cell`` and
``u_core/u_clkrst/u_spi_clkmux/u_cell``) put the ``fe_clk`` and ``spi_sck``
domains on ``clk_core``, so only ``clk_core`` is created there, and every flop
takes ``rst_n`` directly.

.. table:: Modes

   ===========  =====================  =========  =======  ===================
   Mode         File                   test_mode  scan_en  Other held pins
   ===========  =====================  =========  =======  ===================
   ``func``     sdc/flcs_func.sdc      0          0        ``scan_in`` at 0
   ``shift``    sdc/flcs_shift.sdc     1          1        --
   ``capture``  sdc/flcs_capture.sdc   1          0        --
   ``mbist``    sdc/flcs_mbist.sdc     0          0        ``scan_in`` at 0,
                                                           nine BIST enables
                                                           at 1
   ===========  =====================  =========  =======  ===================

``func`` is the main mode, and the layout flow closes timing on it. The
``scan_in`` ports reach only the scan data pins of the first flop in each
chain, and these are deselected while ``scan_en`` is 0, so the ports are held
at 0 in ``func`` and ``mbist``. In ``mbist`` the registered BIST enable of each
SRAM wrapper (``bist_en_reg`` in ``u_photon0/u_hist``, ``u_photon0/u_wgt``,
``u_photon1/u_hist``, ``u_photon1/u_wgt``, ``u_update/u_pat``,
``u_corr/u_acc0`` to ``u_corr/u_acc2`` and ``u_corr/u_hst``) is held at 1, so
the BIST paths into all nine macros are timed at 120 MHz.

3 Ports
=======

3.1 Functional budgets
----------------------

The port budgets of ``func`` and ``mbist`` are given in the following table.
They count from the clock's edge at its port, so the clock tree latency to the
port registers is part of the budget. Every input is driven by a
``sg13g2_buf_4`` and every output carries 5 pF.

.. table:: Functional port budgets

   =========================  ===================  ============  ============
   Ports                      Reference            Min (ns)      Max (ns)
   =========================  ===================  ============  ============
   fe_sync, fe_valid, fe_mt*  rising ``fe_clk``    input 2.0     input 8.0
   spi_csn, spi_mosi          falling ``spi_sck``  input 0.0     input 22.0
   spi_miso                   rising ``spi_sck``   output 0.0    output 20.0
   irq, status                rising ``clk_core``  output 0.0    output 4.0
   =========================  ===================  ============  ============

The time left to the chip on each port follows from these budgets and is
given in the following table, after 0.25 ns of setup uncertainty.

.. table:: Time left inside the chip

   ===================  =========================================  ==========
   Path                 Derivation                                 Left (ns)
   ===================  =========================================  ==========
   FE input setup       20.0 - 8.0 - 0.25, plus fe_clk latency     11.75
   FE input hold        2.0 - 0.05, less fe_clk latency            1.95
   SPI input setup      25.0 - 22.0 - 0.25, plus spi_sck latency   2.75
   spi_miso             50.0 - 20.0 - 0.25                         29.75
   irq, status          2 x 8.333 - 4.0 - 0.25                     12.42
   ===================  =========================================  ==========

The FE hold figure limits the ``fe_clk`` insertion delay at the input
registers to 1.95 ns plus the input pad's delay at the fast corner. The SPI
setup figure must cover the input pad and the setup time of the first flop,
less the ``spi_sck`` insertion delay. ``spi_miso`` is launched on the rising
edge at which the host samples the previous bit, which gives it the whole
period (the design review, DR-8).

``irq`` and ``status`` are timed as two-cycle paths. The register file holds
each of these outputs for at least 16 core cycles after every change, and
the testbench asserts that hold time in every run.

3.2 Shift budgets
-----------------

In ``shift`` every data port is timed against ``clk_core`` with a quarter of
the 40 ns period each way, as the following table gives. ``rst_n`` is bounded
as in section 4.

.. table:: Shift port budgets

   =======================================  ========  ==========
   Ports                                    Min (ns)  Max (ns)
   =======================================  ========  ==========
   scan_in, fe_*, spi_csn, spi_mosi         2.0       10.0
   scan_out, spi_miso, irq, status          0.0       10.0
   =======================================  ========  ==========

3.3 Capture budgets
-------------------

A capture pattern is applied in 40 ns tester cycles. The chains are loaded
with ``scan_en`` at 1, the inputs are forced one tester cycle ahead of the
launch edge with ``scan_en`` at 0, and the capture cycle then carries two
pulses of ``clk_core`` one core period apart. The outputs are masked between
the two pulses and strobed 10 ns before the end of the cycle. The following
table gives the times of the capture cycle.

.. table:: Capture cycle

   =============================  ==================================
   Event                          Time (ns)
   =============================  ==================================
   inputs and ``scan_en`` forced  5.0 in the tester cycle before
   launch pulse, rising edge      0.0
   capture pulse, rising edge     8.333
   output strobe                  30.0
   next pulse, earliest           40.0
   =============================  ==================================

The capture port budgets are given in the following table. Inputs keep a
quarter of the period (5% and 25% of 8.333 ns), which is conservative because
the inputs are held through the whole capture cycle.

.. table:: Capture port budgets

   ================================  ========  ========  =====================
   Ports                             Min (ns)  Max (ns)  Setup, hold (cycles)
   ================================  ========  ========  =====================
   scan_in, fe_*, spi_csn, spi_mosi  0.416     2.084     1, 0
   scan_out, spi_miso, irq, status   0.0       10.0      3, 0
   ================================  ========  ========  =====================

An output that the capture edge launches is strobed 30.0 - 8.333 = 21.7 ns
later. No output pad can settle within one period, because the
``sg13g2_IOPadOut16mA`` alone takes 3.7 ns into 5 pF at the slow corner after
2.5 to 2.9 ns of clock insertion. The outputs are therefore timed to the
strobe as three-cycle paths (``set_multicycle_path 3 -setup`` from
``clk_core`` to the output ports, with ``-hold 2`` to keep the hold check on
the launching edge). With the 10 ns output delay this leaves
3 x 8.333 - 10.0 - 0.25 = 14.75 ns from the launching edge, 6.9 ns less than
the tester allows. The hold check on the launching edge with a 0.0 ns output
delay is conservative as well, because the next pulse comes at the earliest
10 ns after the strobe. The exception names only the nine output ports, so
every path between registers keeps its single-cycle check.

The count of three rests on the pulse positions above. It is checked by the
scan capture simulation of the final netlist (``make measure-capture``), which
loads random patterns into the four chains, runs the capture cycle as given
in the table, and unloads the chains. The simulation is annotated with the
delays of the layout at the slow corner (late values) and at the fast corner
(early values), with every timing check of the cells and macros active. A
failed check makes its flop unknown. The simulation fails when an output is
unknown at the strobe or changes after it before the next pulse, when a
macro's timing check fails in a capture cycle, or when an unloaded bit is
unknown. Before the clock tree is built, the clock is taken as ideal
in the annotation, as in the timing of the placed stage. The macros are not
on the chains, so their words and read registers are set to zero once the
first load is in.

4 Crossings and asynchronous inputs
===================================

Every path between two clocks and every path from ``rst_n`` has a maximum
delay of 8.0 ns with ``-ignore_clock_latency`` and no hold check. No clock
group or full false path is used, so every crossing stays bounded. The
bounds are listed in the following table with the reason why 8.0 ns is safe
for each.

.. table:: Bounded paths in ``func`` and ``mbist``

   ============  ============  ======================  ======================
   From          To            Signals                 Why 8.0 ns is safe
   ============  ============  ======================  ======================
   ``fe_clk``    ``clk_core``  FIFO write pointers     Under one core period,
                               and loss counters       so a word or a pointer
                               (Gray), FIFO words,     step settles before
                               loss toggles, reset     the synchronized
                               request                 pointer shows it
   ``clk_core``  ``fe_clk``    FIFO read pointers      Well inside one 20 ns
                               (Gray), reset           period, so Gray steps
                               acknowledge,            arrive in order
                               ``fe_reset``
   ``spi_sck``   ``clk_core``  request toggle, held    The data is held from
                               request data            the toggling edge and
                                                       settles before the
                                                       toggle has passed the
                                                       two-stage synchronizer
   ``clk_core``  ``spi_sck``   held read data          Held within 24 core
                                                       cycles of the request,
                                                       at least 200 ns before
                                                       the last turnaround
                                                       edge loads it
   ``rst_n``     all domains   reset synchronizers,    Asserted at any time,
                               SPI registers           released through a
                                                       synchronizer or while
                                                       ``spi_sck`` is stopped
   ============  ============  ======================  ======================

In ``shift`` and ``capture`` all domains run on ``clk_core``, so the same
paths are timed as single-cycle paths, and only ``rst_n`` keeps its bound.
There ``rst_n`` reaches only reset pins, through the bypass multiplexers of
``flcs_clkrst``, because the register file reads a registered copy of the
data-path state rather than the reset net. The recovery checks of those pins
must meet the same 8.0 ns. The layout flow times ``func`` alone, so they are
checked by sign-off only.

The structure behind each bound is listed in the sign-off configuration as a
crossing with its scheme, as the following table gives. The crossing check
verifies the synchronizer, qualified and reset schemes on the final netlist.
The schemes marked other rest on the protocol and the testbench.

.. table:: Crossing schemes

   ==========================================  ============  ================
   Source registers                            Scheme        Modes
   ==========================================  ============  ================
   ``u_intake`` wptr_gray_reg, rptr_gray_reg   synchronizer  func, mbist
   ``u_intake`` lost_gray_reg                  synchronizer  func, mbist
   ``u_intake`` fe_request_reg, read_ack_reg   synchronizer  func, mbist
   ``u_intake`` loss toggles                   synchronizer  func, mbist
   ``u_intake`` FIFO words (word_reg)          qualified     func, mbist
   ``u_spi`` req_toggle                        synchronizer  func, mbist
   ``u_spi`` req_we, req_addr, req_wdata       qualified     func, mbist
   ``u_regs`` rsp_rdata to ``u_spi``           other         func, mbist
   ``u_regs`` fe_reset                         reset         func, mbist
   ``rst_n`` to ``u_spi``                      other         func, mbist
   ``rst_n`` to the other domains              reset         func, mbist
   ``rst_n`` to every flop                     other         shift, capture
   ==========================================  ============  ================

Note that the reset scheme holds only while case analysis on ``test_mode``
blocks the reset bypass of ``flcs_clkrst``. The bypass multiplexers must
therefore be kit cells, as the clock multiplexers are, because synthesis
otherwise merges ``rst_n`` into the logic behind the synchronizers.

5 Exceptions
============

All timing exceptions of the four modes are listed in the following table.
Each also carries its reason as a comment in its constraint file.

.. table:: Timing exceptions

   ==============================  =============  ============================
   Exception                       Modes          Reason
   ==============================  =============  ============================
   case analysis on test_mode,     all            selects the mode (section 2)
   scan_en
   case analysis on scan_in        func, mbist    scan data pins deselected
   case analysis on bist_en_reg    mbist          BIST pins of the macros
                                                  selected
   multicycle 2 (hold 1) to irq,   func, mbist    outputs held 16 cycles
   status
   multicycle 3 (hold 2) from      capture        outputs strobed 21.7 ns
   clk_core to the test outputs                   after the capture edge
                                                  (section 3.3)
   max delay 8.0 and no hold from  all            asynchronous reset
   rst_n
   max delay 8.0 and no hold       func, mbist    asynchronous clocks
   between clock pairs                            (section 4)
   ==============================  =============  ============================

6 Speed grade at 133 MHz
========================

The speed grade (level ``flcs_133``) has constraints of its own under
``sdc/grade133``, with the same file names, clocks, ports and exceptions as
the release's, and the differences given in the following table. The
release's files stay as they are.

.. table:: Constraints of the speed grade against the release

   ==========================  ==================  ==================  =========================
   Item                        Release             Speed grade         Modes
   ==========================  ==================  ==================  =========================
   ``clk_core`` period         8.333 ns            7.5 ns              ``func``, ``capture``,
                                                                       ``mbist``
   ``clk_core`` period         40.0 ns             40.0 ns             ``shift``
   tester input delay          0.416 to 2.084 ns   0.375 to 1.875 ns   ``capture``
   crossing bounds             8.0 ns              7.0 ns              ``func``, ``mbist``
   ``rst_n`` bound             8.0 ns              7.0 ns              all
   SPI gate enables            timed               false               ``capture``
   ==========================  ==================  ==================  =========================

Every crossing and ``rst_n`` bound is 7.0 ns, under the grade's core period,
and the grade's limits cap every maximum delay at that value. The read
pointer of the intake FIFO steps every 7.5 ns in Gray code, so a bound above
the period would let a bit of one step arrive after a bit of the next, and
the ``fe_clk`` synchronizer could then take a code far from both. The bounds
from ``fe_clk`` and ``spi_sck`` at 7.0 ns also make the functional closure
serve ``capture``, where those domains run on ``clk_core`` and every
crossing becomes a single-cycle path of 7.5 ns. The scan modes' ``rst_n``
reach took 7.92 ns on release 1.1's layout against its 8.0 ns bound, so the
grade's reset tree is repaired against 7.0 ns.

In ``capture`` the SPI's falling-edge flops give half-period paths of
3.75 ns. Those into the request and write-data gates
(``u_core/u_spi/u_request_icg`` and ``u_core/u_spi/u_wdata_icg``) are false
paths in that mode alone. Both gates take ``test_mode`` as their test
enable, which is held at 1 there, so the latch of each gate takes a 1 and
its output follows ``spi_sck`` whatever its enable does. The bench
``tests/unit/grade133/run.sh`` asserts this on the RTL with the kit's cell
model: with ``test_mode`` at 1 both gated clocks equal ``spi_sck`` over
1,308 edges while the enables change 40 times, and with ``test_mode`` at 0
the same check fails. The other half-period paths of the SPI (into the
request registers and the shift register) stay timed in ``capture``.

Clocks are propagated, and no latency is set. The macros' clock pins get
their edge about 0.8 ns before their read-data registers from the clock
tree itself (plan document, section 12.2).
