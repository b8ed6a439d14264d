..
   ===========================================================================
   integration.rst : die, supplies, resets, test and hand-off views
   ===========================================================================

================================
Baudette-FLCS integration notes
================================

1 Design
========

Baudette-FLCS is a lifetime-filtered FCS correlator chip in IHP SG13G2. It
takes photon records from an external TDC front end on a source-synchronous
50 MHz port, and a host controls it and reads its results over a mode 0 SPI
slave. The chip is one flat layout with a 60-pad ring, nine SRAM macros and a
keep-out for the process monitor that every die of the product line carries.
The ports, registers and resets are specified in the interface
specification, and the constraints of the four sign-off modes in the timing
constraints document.

The layout figures of these notes were read from the final database of
layout B8, the one that the whole sign-off run W7 checked at commit 123660f,
with the kit's views loaded as the layout flow loads them. The release
layout B9, which the release runs W8 (release 1.0, commit 0eaf5bd) and W10
(release 1.1, commit eb56d67) checked, differs from
B8 in its routing and the repairs made at global route only: the die, the rows, the pad cells and the macros of
the two final DEFs are the same, and the figures that depend on the routing
are B9's. Release 1.2 is layout B10, which is B9 with the functional ECO 1
(ECO record): one gate that refuses a host memory access in the cycle in
which a BIST ends. The ECO changes no pin, pad, outline, clock tree or
placed cell of B9, so every figure of these notes holds for B10 unless it
names B10. Coordinates are
in um from the southwest corner of the die. The chip is not signed off, and
section 9 lists what is open.

2 Die and pad ring
==================

2.1 Outline
-----------

The die, the core and the core supply ring are given in the following table.

.. table:: Outline

   ===================  ====================  ====================  =====================
   Item                 Lower left            Upper right           Size
   ===================  ====================  ====================  =====================
   die                  0.00, 0.00            3161.00, 2771.00      3161.00 x 2771.00
   core                 390.24, 393.12        2770.56, 2377.62      2380.32 x 1984.50
   VDD ring, outside    339.24, 342.12        2821.56, 2428.62      20 um wide
   VSS ring, outside    364.24, 367.12        2796.56, 2403.62      20 um wide
   ===================  ====================  ====================  =====================

The die covers 8,759,131 um2 against the 8,788,300 um2 that the limits
allow, and the core utilization is 53.29% at an aspect ratio of 1.20 (W8).
From the die edge inwards the outline holds 70 um for the seal ring, the
70 um bond pads, the 180 um deep pad cells and 70 um for the core ring, and
the core corner is rounded up to the site and row grid. The core rings lie
on TopMetal1 along the east and west sides and on TopMetal2 along the north
and south sides. The ``VSS`` ring lies 6 um outside the core, and the ``VDD``
ring 5 um outside the ``VSS`` ring.

2.2 Seal ring and fill
----------------------

The seal ring is the kit's ``sealring`` cell of the library SG13_dev, made to
the die size and placed on the die outline when the GDS is merged
(``flow/gds.py``). The outer 70 um of the die are left to it. In the same
step metal fill on Metal1 to TopMetal2 goes everywhere inside that margin
but in the pads, their bond pads and the outer 10 um of the pad ring, and
front-end fill on Activ and GatPoly goes wherever no cell stands. DRC and
LVS of the merged GDS passed in W8, without the kit's extra rules
(section 9).

2.3 Pad cells
-------------

The pad ring is built from the cells of the following table, counted in the
final database.

.. table:: Pad ring cells

   ====================================  =====  ===================================
   Cell                                  Count  Use
   ====================================  =====  ===================================
   ``sg13g2_IOPadIn``                    33     signal inputs
   ``sg13g2_IOPadOut16mA``               9      ``spi_miso``, ``irq``, ``status``,
                                                ``scan_out``
   ``sg13g2_IOPadVdd``                   5      core supply ``VDD``
   ``sg13g2_IOPadVss``                   5      core ground ``VSS``
   ``sg13g2_IOPadIOVdd``                 4      pad supply ``IOVDD``
   ``sg13g2_IOPadIOVss``                 4      pad ground ``IOVSS``
   ``sg13g2_Corner``                     4      ring corners
   ``sg13g2_Filler*``                    266    gaps between pads, six widths
   ``bondpad_70x70``                     60     bond pad of each pad
   ====================================  =====  ===================================

A pad cell is 80 um wide and 180 um deep and lies 140 to 320 um from the die
edge. Its bond pad lies 70 to 140 um from the edge, centred on the pad. The
pads follow the order of the interface specification, section 2.2. The
signal ports have their pins on Metal5 over the pad pin of their pad cell,
and the supply ports ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` on TopMetal2
over their bond pads.

2.4 Supplies
------------

The chip has the four supply nets of the following table. The voltages are
those of the kit's Liberty files at the sign-off corners (125 C, 25 C and
-40 C).

.. table:: Supply nets

   =========  =====  ======  =======  ======  =======================================
   Net        Pads   Slow    Typical  Fast    Supplies
   =========  =====  ======  =======  ======  =======================================
   ``VDD``    5      1.08 V  1.20 V   1.32 V  core ring, grid, cells and macros
   ``VSS``    5      0 V     0 V      0 V     core ring, grid, cells and macros
   ``IOVDD``  4      3.0 V   3.3 V    3.6 V   pad ring only, one pad on each side
   ``IOVSS``  4      0 V     0 V      0 V     pad ring only, one pad on each side
   =========  =====  ======  =======  ======  =======================================

The core supply pads join the core rings, and the grid reaches the cells by
Metal1 rails and the macros by Metal5 straps, from TopMetal1 and TopMetal2
straps of 10 um at a pitch of 150 um. The supply pads are listed in the
following table with the centres of their bond pads. The current of each
core supply pad at full-load power (18.63 mW at the typical corner) comes
from the static IR analysis of run M8 on layout B9 (the release run at
commit 0eaf5bd), as the measurements document gives it in section Static
IR drop. That analysis
covers the core rails only, so the I/O supply pads have no figure.

.. table:: Supply pads

   ==================  =====  ==================  =========  ============
   Pad                 Side   Bond pad centre     Net        Current (mA)
   ==================  =====  ==================  =========  ============
   ``u_pad_vdd_w``     west   105, 2251           ``VDD``    5.30
   ``u_pad_vdd_s``     south  2053, 105           ``VDD``    1.20
   ``u_pad_vdd_e``     east   3056, 498           ``VDD``    6.88
   ``u_pad_vdd_n0``    north  2526, 2666          ``VDD``    1.92
   ``u_pad_vdd_n1``    north  1265, 2666          ``VDD``    0.24
   ``u_pad_vss_w``     west   105, 653            ``VSS``    4.96
   ``u_pad_vss_s``     south  2368, 105           ``VSS``    1.35
   ``u_pad_vss_e``     east   3056, 1090          ``VSS``    7.39
   ``u_pad_vss_n0``    north  1475, 2666          ``VSS``    0.47
   ``u_pad_vss_n1``    north  635, 2666           ``VSS``    1.35
   ``u_pad_iovdd_w``   west   105, 2384           ``IOVDD``  --
   ``u_pad_iovdd_s``   south  1738, 105           ``IOVDD``  --
   ``u_pad_iovdd_e``   east   3056, 379           ``IOVDD``  --
   ``u_pad_iovdd_n``   north  2736, 2666          ``IOVDD``  --
   ``u_pad_iovss_w``   west   105, 520            ``IOVSS``  --
   ``u_pad_iovss_s``   south  2683, 105           ``IOVSS``  --
   ``u_pad_iovss_e``   east   3056, 2392          ``IOVSS``  --
   ``u_pad_iovss_n``   north  425, 2666           ``IOVSS``  --
   ==================  =====  ==================  =========  ============

The five pads of each core rail carry 15.52 mA together at full load
(18.63 mW of standard cells, macros and pads at 1.20 V, M8), and their
currents add up to the rail's within the 1% that the script checks. At the
1.25 times full-load power of the IR limit that is 19.4 mA a rail. Sign-off's
whole-chip figure of 24.99 mW (W8) would give 20.8 mA, but it counts the flops' clock pin power
about twice (measurements, section Cell power), so the measured current is
the one to use.

3 Process monitor keep-out
==========================

The northeast corner of the core is held for the process monitor. The
keep-out is a square with a side of 476.06 um, one fifth of the core width,
from (2294.50, 1901.56) to (2770.56, 2377.62). Its north and east edges are
those of the core, 393.38 um and 390.44 um inside the die edges. The square
was printed by the floorplan step of B8 (``flow/keepout.tcl``) and read back
from the blockages and obstructions of the final database. A scan of that
database and of the routed DEF found no instance and no signal wire inside
it. Its contents are given in the following table.

.. table:: Keep-out contents

   ==============================================  =========================================
   Layers                                          Content
   ==============================================  =========================================
   cells and rows                                  none, under a hard placement blockage,
                                                   and the rows end at its west edge
   Cont, Metal1 to TopMetal1, Via1 to TopVia2      a routing obstruction and no shapes
   TopMetal2                                       two grid straps of 10 um across its whole
                                                   width, ``VSS`` from y = 2113.12 to
                                                   2123.12 and ``VDD`` from y = 2338.12 to
                                                   2348.12
   ==============================================  =========================================

TopMetal2 is therefore the only layer that crosses the keep-out. The merged
GDS fills the square on every fill layer like the rest of the die, because
its density windows fail without fill. The monitor replaces that fill when
it is placed.

4 Board and port timing
=======================

The timing of every mode assumes the board of the following table. Both
items stand in every mode's constraints and in the limits of the sign-off
configuration.

.. table:: Board

   ===========================  =====================================================
   Item                         Value
   ===========================  =====================================================
   load on every output         5 pF (``spi_miso``, ``irq``, ``status``, ``scan_out``)
   driver of every input        output X of the kit cell ``sg13g2_buf_4``, clocks
                                and ``rst_n`` included
   ===========================  =====================================================

The 5 pF load is above the 2.10 pF maximum capacitance that the slow Liberty
file gives the pad pin of ``sg13g2_IOPadOut16mA``, but inside its delay
tables, so sign-off takes the nine output pad pins as a named exception. No
run covers a larger load or a weaker driver.

The port budgets of each mode are given in the documents of the following
table. They count from the clock's edge at its port, so the clock insertion
inside the chip is part of the budget.

.. table:: Port budgets

   =======================  ==========================================================
   Mode                     Budgets
   =======================  ==========================================================
   ``func``, ``mbist``      interface specification, section 3, and timing
                            constraints, section 3.1
   ``shift``                timing constraints, section 3.2
   ``capture``              timing constraints, section 3.3
   ``rst_n``, crossings     timing constraints, section 4
   =======================  ==========================================================

5 Clocks and resets
===================

5.1 Clocks
----------

The clocks are listed in the following table. They are asynchronous to each
other in functional operation.

.. table:: Clocks

   ============  ========================  ================================
   Clock         Functional and ``mbist``  ``shift`` and ``capture``
   ============  ========================  ================================
   ``clk_core``  120 MHz (8.333 ns)        25 MHz in shift, two pulses
                                           8.333 ns apart in capture
   ``fe_clk``    50 MHz, with its data     not used
   ``spi_sck``   up to 20 MHz, low when    not used
                 idle
   ============  ========================  ================================

In the scan modes the test clock muxes put the ``fe_clk`` and ``spi_sck``
domains on ``clk_core``, and the scan simulations hold both pins low. In
functional operation ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` must be
held at 0, as the functional constraints assume.

``fe_clk`` may stop between acquisitions. The write side needs two rising
edges after the one that registers a record to store it (plan, section 3.1),
and the testbench keeps the clock running for 128 cycles after the last
record before it stops it. ``fe_clk`` must run after every reset of its
domain, because ``STATUS.ready`` waits for the FIFO reset handshake.

5.2 Power-up
------------

The chip is started in the following order.

1. While the supplies come up, ``rst_n`` is held low, ``spi_csn`` high and
   ``spi_sck`` low.
2. ``clk_core`` and ``fe_clk`` run, and ``rst_n`` stays low for at least
   100 ns.
3. ``rst_n`` is released while ``spi_sck`` is stopped. It is released
   through a two-stage synchronizer on ``clk_core`` and on ``fe_clk``, and
   the SPI registers take it directly.
4. Registers can be read and written from the first SPI transfer after
   ``rst_n`` rises, which the testbench does with a read of ``ID``. Memory
   accesses are refused (``FLAGS.access_err``) until the clear sequence ends.
5. The clear sequence writes zeros to the memories in 512 core cycles, and
   ``STATUS.ready`` rises when it ends, about 4.3 us after ``rst_n`` rises.

5.3 Resets
----------

The four resets are listed in the following table with the clocks that each
needs. Their effects, minimum lengths and port behaviour are those of the
interface specification, section 11.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 12 20 28 26

   * - Reset
     - Minimum
     - Clocks
     - Ports during it
     - Ready again
   * - ``rst_n`` low
     - 100 ns
     - ``clk_core`` and ``fe_clk`` run, ``spi_sck`` stopped as it rises
     - FE records dropped, SPI ignored, outputs 0
     - at the end of the clear, 512 core cycles after the release
   * - ``CTRL.fe_reset`` (bit 8)
     - 8 ``fe_clk`` cycles
     - ``fe_clk`` and ``clk_core``
     - FE records dropped, SPI works
     - when the FIFO handshake ends (``STATUS.fe_busy`` falls)
   * - ``spi_csn`` high
     - 50 ns
     - none, the reset is released when ``spi_csn`` falls
     - ``spi_miso`` 0
     - not affected
   * - ``CTRL.dp_reset`` (bit 9)
     - 16 core cycles
     - ``clk_core``
     - FE records wait in the FIFOs, memory accesses refused
     - at the end of the clear, 512 core cycles after the release

``STATUS.ready`` is low while ``rst_n``, ``CTRL.fe_reset`` or
``CTRL.dp_reset`` acts, while the ``fe_clk`` domain's FIFO handshake runs and
while a clear is pending or running. A clear also follows every BIST run.
``status[0]`` shows ``STATUS.ready`` one core cycle later, or up to 16 cycles
later, because each change of the pin is held for 16 core cycles.

An SPI write frame takes 56 ``spi_sck`` periods (2.8 us at 20 MHz), so a
control bit that one write sets and the next clears always stays longer
than the minimum of either register reset. During ``CTRL.dp_reset`` a FIFO
of 256 entries fills in about 5 us at the highest port rate, and records
that arrive after that are lost and counted.

In ``shift`` and ``capture`` every flop takes ``rst_n`` directly, and
neither the control bits nor ``spi_csn`` reset anything. The tester changes
``rst_n`` only while ``clk_core`` is stopped.

6 Test
======

6.1 Scan shift
--------------

Every flop is on one of four scan chains from ``scan_in[k]`` to
``scan_out[k]``. The chains shift with ``test_mode`` and ``scan_en`` at 1 at
25 MHz, with the budgets of the timing constraints, section 3.2.
``scan_out`` is 0 while ``test_mode`` is 0. The chains of layout B9 are
given in the following table, from the chain record that the stitching
step wrote for the final database.

.. table:: Scan chains

   =====  ================================  =====  =============  ==============
   Chain  Ports                             Flops  Shift cycles   Lockup latches
   =====  ================================  =====  =============  ==============
   0      ``scan_in[0]``, ``scan_out[0]``   3,539  3,539          0
   1      ``scan_in[1]``, ``scan_out[1]``   3,539  3,539          0
   2      ``scan_in[2]``, ``scan_out[2]``   3,539  3,539          1
   3      ``scan_in[3]``, ``scan_out[3]``   3,538  3,537          1
   =====  ================================  =====  =============  ==============

Chain 3 holds one falling-edge flop of the SPI frame state
(``u_core.u_spi.address[6]``), which passes its bit in the cycle that it
receives it, so the chain is one shift shorter than its flop count. A load
or unload of the longest chain takes 141.6 us at 40 ns. The scan shift
simulation of the final netlist passed with these latencies on all four
chains in the measurement run M8 (commit 0eaf5bd), with the tester timing of
the measurements document, section Scan shift.

6.2 Scan capture
----------------

A capture pattern follows the chain load in one tester cycle of 40 ns, in
which ``scan_en`` is 0 and ``clk_core`` carries two pulses. The inputs and
``scan_en`` are forced one tester cycle ahead of the launch pulse and held
through the capture cycle. The launch pulse opens the tester cycle, the
capture pulse follows 8.333 ns later, and the outputs are strobed 10 ns
before the end of the cycle, 21.7 ns after the capture edge. The outputs are
masked between the launch and capture pulses, because no output pad settles
into 5 pF within one core period. The times of the cycle and the capture
budgets are given in the timing constraints, section 3.3.

The scan capture simulation of the final netlist follows the same pulse
positions with the layout's delays at the slow and fast corners. It passed
four patterns at both corners in M8 (commit 0eaf5bd).

6.3 Memory BIST
---------------

The BIST runs a March C- test at 120 MHz on the nine macros, one after
another, in functional operation. The host starts it over SPI by writing
``0x0000_0008`` (``bist_start``) to ``CMD`` at 0x0002 while ``CTRL.run`` is 0
and the data path is idle. A start at any other time is refused and sets
``FLAGS.bist_refused``. The controller is busy for 35,985 core cycles
(300 us at 8.333 ns) in its unit test (``tests/unit/mbist``, run on the RTL
of commit adea5f1, whose BIST is unchanged since), and on the final netlist
of B9 ``status[1]`` rose 35,993 core cycles after the start command in M8.
The 512-cycle clear follows, with ``STATUS.ready`` low. Memory accesses are
refused with ``FLAGS.access_err`` while the BIST and the clear run and, from
release 1.2 (ECO 1) on, in the one cycle between them as well, which
release 1.1 served. The host waits for ``STATUS.ready`` after
``FLAGS.bist_done`` before it accesses a memory. The results show in the
places of the following table.

.. table:: BIST results

   ==========================================  ==============================================
   Place                                       Meaning
   ==========================================  ==============================================
   ``STATUS.bist_busy`` (bit 3)                BIST runs
   ``FLAGS.bist_done`` (bit 3), ``status[1]``  BIST has finished
   ``FLAGS.bist_fail`` (bit 4), ``status[2]``  a macro failed
   ``BIST_RESULT`` bits 8 to 0                 failing macros in the order ``hist0``,
                                               ``hist1``, ``wgt0``, ``wgt1``, ``pat``,
                                               ``acc0``, ``acc1``, ``acc2``, ``hst``
   ``BIST_RESULT`` bit 16                      BIST has run
   ``irq``                                     BIST done or failed, where ``IRQ_EN`` bit 3
                                               or 4 is set
   ==========================================  ==============================================

``FLAGS`` bits are cleared by writing 1, so ``status[1]`` and ``status[2]``
hold until the host clears them. The test overwrites every word of every
macro, so the host loads the patterns and weights again after it. In M8 the
BIST passed on all nine macros of the final netlist (``BIST_RESULT``
0x0001_0000). A second run with bit 5 of ``A_DOUT`` of ``hist1`` stuck at 0
named ``hist1`` alone (``BIST_RESULT`` 0x0001_0002, ``status[2:0]`` at 111).

7 Power and IR drop
===================

The power of the three testbench workloads (full load, idle and one detector
at partial load) and the IR drop results are given in the sections Cell
power and Static IR drop of the measurements. Power is read on the
testbench's activity. In M8 the standard cells take 13.8% of full-load power
in idle and 18.0% at partial load at the typical corner (14.1% and 18.4% at
the slow corner), against limits of 15% and 50%. The macro figures rest on
the SRAM Liberty files' scalar power model and are estimates.

The static drop of M8 at 1.25 times full-load power is 1.26% on ``VDD`` and
1.10% on ``VSS``, against 2% per rail. Sign-off computes 0.43% at full load
in W8, against its limit of 1.6%, which is the same 2% at 1.25 times
full-load power. The macros enter the layout database as LEF abstracts, so
the drop inside a macro is not part of either figure, which are estimates
for them.

8 Hand-off views
================

``make views`` writes the hand-off views of release 1.6 into
``build/grade133/spare/views`` (section 10), and ``make views-1.1`` those
of release 1.1 into ``build/views`` from the flow's final database. The
views of releases 1.2 and 1.3 (``make eco1-views`` and ``make views-1.3``)
are written at commit 7f5cc37. None of them is committed. They are listed
in the following table, with the figures of release 1.2.

.. table:: Hand-off views

   ==================================  ==================================  =============  ================================
   File                                Contents                            Corner, mode   Use by the chip integrator
   ==================================  ==================================  =============  ================================
   ``flcs_chip.gds``                   merged layout with cells, pads,     all            tape-out data, top-level DRC and
                                       SRAMs, seal ring and fill, a copy                  LVS
                                       of the flow's ``final.gds``
   ``flcs_chip.lef``                   abstract of the 3161 x 2771 um      none           package and system floorplan,
                                       die: 42 signal pins on Metal5 at                   pin positions
                                       the outer edge of their pad cells,
                                       VDD, VSS, IOVDD and IOVSS on
                                       TopMetal2 bond pads, every layer
                                       from Metal1 to TopMetal2 blocked
                                       over the die
   ``flcs_chip_slow_1p08V_125C.lib``   port timing model: setup and hold   slow,          timing of the chip's ports at
                                       of the inputs, clock to output of   functional     board or system level, worst
                                       ``irq``, ``status`` and             mode           setup
                                       ``spi_miso``, clock tree delays,
                                       minimum period and pulse width,
                                       pin loads and limits
   ``flcs_chip_typ_1p20V_25C.lib``     the same model                      typical,       nominal timing, power-aware
                                                                           functional     tools (supplies 1.20 V and 3.3
                                                                           mode           V)
   ``flcs_chip_fast_1p32V_m40C.lib``   the same model                      fast,          hold at board or system level
                                                                           functional
                                                                           mode
   ``flcs_chip.v``                     final netlist without supply pins:  all            gate-level simulation,
                                       pads, bond pads, SRAMs, cells and                  equivalence, timing with the
                                       fill, 259,621 instances                            kit's Liberty
   ``flcs_chip_pg.v``                  the same netlist with the supply    all            LVS against the GDS, power-aware
                                       ports VDD, VSS, IOVDD and IOVSS on                 simulation
                                       every cell
   ``flcs_chip_nom.spef``              parasitics of every routed signal   nominal RC     flat timing with ``flcs_chip.v``
                                       net, 79,283 nets
   ``flcs_func.sdc``                   functional constraints: three       ``func``       timing of the main mode, in
                                       asynchronous clocks, port budgets,                 which the models were made
                                       crossings
   ``flcs_shift.sdc``                  scan shift at 25 MHz                ``shift``      test-mode timing
   ``flcs_capture.sdc``                scan capture at 120 MHz, outputs    ``capture``    test-mode timing
                                       timed to the tester strobe
   ``flcs_mbist.sdc``                  functional setup with the macros'   ``mbist``      memory BIST timing
                                       BIST enables held at 1
   ==================================  ==================================  =============  ================================

The views of layout B8 were first made by ``make views`` at commit 4929716 in
58 s, and those of the release layout B9 by ``make views`` on the build of the
release run at commit 0eaf5bd. After release 1.1, ``make views`` on the build
of B9 with the fill repair of the GDS step (at commit f42b059) copied the new
GDS and kept the other views, whose inputs had not changed. For release 1.2,
``make eco1-views`` at commit 5cc43a4 wrote the views of layout B10 (ECO 1).
For the integrator, the LEF abstract and the four SDC files are byte for byte
those of release 1.1: no pin, pin shape, pad or outline changed. The GDS, both
netlists (259,621 instances: the gate, and a filler that it split in two) and
the SPEF (one net more, 79,283) changed with the ECO's gate, and the three
Liberty models differ from release 1.1's by at most 0.02 ps in any value, from
the extraction of the nets beside the new gate. ``scripts/check_views.py``
passed all four sets.

For release 1.3, ``make views`` wrote the views of layout B12 (the spare
base with ECO 1 in metal). The LEF abstract and the four SDC files are
again byte for byte those of release 1.1: no pin, pin shape, pad or outline
changed. The GDS, both netlists (259,741 instances, with the 878 spares and
their tie cells), the SPEF (79,465 nets, with the spares' tie nets and the
three nets of the patch) and the Liberty models changed. In the models the
``min_clock_tree_path`` of ``clk_core`` fell by 0.67 ns at the slow corner,
because some spare flops take their clock early, and they drive nothing.
The clock script of the speed grade (``scripts/clock_arrivals.tcl``), run on
B11, found four of them (``spare_g14_flop``, ``spare_g31_flop``,
``spare_g41_flop`` and ``spare_g45_flop``), on leaf nets that also feed
clock gates or buffers, 0.55 to 0.85 ns before the registers within 100 um
at the slow corner, and the five on branch nets 0.18 to 0.20 ns before
them. Other figures moved by at most 12 ps, and
``scripts/check_views.py`` passed the set. The spare list ``doc/spare_list.csv``, generated by ``make eco1-metal-list`` at commit 7f5cc37
from B12's final DEF, gives every spare with its cell, function, place,
clock net and state for the next ECO, and the three spares that ECO 1 uses.
A fix that uses one of the four early spare flops above must time its
early clock. The GDS is the flow's own, copied. The LEF abstract and
both netlists are written from ``final.def``, the DEF of the sign-off
database. The SPEF is extracted from ``final.odb`` with the platform's rules,
which describe one nominal corner, so there is one SPEF. Sign-off takes the
maximum and minimum RC from the same extraction by scaling the capacitance by
1.12 and 0.88, which gives 1,153, 1,029 and 906 pF of wire capacitance at the
slow, typical and fast corners in W8. Each Liberty model is written in a
session of its own with only that corner's views loaded, from
``flcs_func.sdc`` without its ``set_driving_cell`` line, so the functional
mode is the mode of the models and no board driver is counted into an arc.
IOVDD is set to the pad library's 3.0, 3.3 and 3.6 V.

The models leave out the two-cycle relation of ``irq`` and ``status``, which
stays in ``flcs_func.sdc``, so a one-cycle check of those outputs against
the models is pessimistic. The outputs carry the pads' own capacitance limit
(2.1 pF at the slow corner), below the 5 pF board load, which the delay
tables cover up to 15 pF. The 42 nets from the bond pads to the pad cells are
special nets and have no SPEF entry. Not checked: the models against flat
timing of the netlist and SPEF, and the models in the three test modes.

9 Open items and limitations
============================

Release 1.3 is the spare base B11 with ECO 1 in metal, layout B12. Its
whole sign-off runs and the release run of ``make signoff`` are given in
the README and the run records of the spare base and of ECO 1 in metal.
The release 1.2 run of ``make signoff`` at commit 2f65dbd signed off
release 1.1's level on B9 (W12, 29 checks passed) and the level of ECO 1 on
B10 (W13, 30 checks passed, the frozen check among them). Both gave
``SIGNOFF OPEN`` with the mutant bar open under its ``tool:`` row, and the
release 1.1 run W10 had given the same. Idle power is closed at 13.8% of
full load (M12 on B10, M14 on B12).
The open items and limitations are listed in the following table with
their figures.

.. list-table:: Open items
   :header-rows: 1
   :widths: 24 34 20 22

   * - Item
     - Figure
     - Target
     - Run
   * - mutants caught, all and in control logic
     - 24 of 30 and 19 of 20, the same six survivors as in W6 under sign-off 1.6d, at every level. Five change no pin, and the prover stops each of their proofs at its fixed CPU limit of 20 s, and the sixth needs a failing macro
     - 26 of 30, 14 of 20
     - W15 (``tool:`` rows of ``signoff/pending``)
   * - scan-mode setup on the ``rst_n`` path
     - +0.068 ns on the spare base, 12 ps less than release 1.1, since the spares' placement rerouted neighbouring nets
     - 0 ns
     - W14, W15
   * - global route overflow
     - 3 tracks on 2 gcell edges at the first global route and 15 on 14 after the timing repair, none short of tracks, cleared by the detailed router to 0 violations; later trials C25 to C28 gave 3 to 10 tracks
     - 0 tracks
     - B9 (correlator corridor record)
   * - kit's extra DRC rules
     - on the release 1.1 GDS 7,074 markers, all in recommended pad rules or in shapes inside the kit's SRAM macros and the platform's bond pad; the 324 fill spacing markers of release 1.0 are gone. On the spare base's GDS every finished table gave no new class; the extra rules' own deck had not finished when release 1.3 was recorded
     - clean
     - ``make drc-extra`` on B9 (release 1.1 record, section 4)
   * - board load on the output pads
     - 5 pF against the pad pin's 2.10 pF Liberty limit, taken as an exception
     - inside the delay tables
     - W10, eb56d67

The kit's stricter antenna deck, which sees the pads' inputs, reported no
violation on the release 1.0 GDS (release 1.0 record, section 5), whose
wiring release 1.1 keeps.

One fault was noticed and left as it is. Sign-off's power figure counts a
flop's clock pin power about twice, so its 24.99 mW (W8) stands above the
18.63 mW of the measurement (measurements, section Cell power). The memory
access in the one core cycle after a BIST ends, which release 1.1 did not
refuse, is refused from release 1.2 on (ECO 1, interface specification,
section 10).

No figure of these notes rests on a typical-only SRAM model. The kit's SRAMs
have slow, typical and fast Liberty files, timing reads the slow and fast
ones, and power reads the typical and slow ones. The fast SRAM files are
characterized at -55 C, against -40 C for the cells and pads. The macro
power figures are estimates, because every corner's SRAM file gives scalar
energies without slew or load tables. The BIST and four-state simulations
run the kit's functional SRAM models, so the BIST run shows that the test
logic reaches and judges every macro, not that the macros themselves work.
The IR drop rests on the macros' LEF abstracts (section 7). These notes were
checked against the final database of B8 and the interface specification at
commit 2e78f8a, and their routing-dependent figures were taken again from
the release run on B9. Section 8 was written from the hand-off views that ``make
views`` made at commit 4929716.

10 Speed grade at 133 MHz
=========================

Release 1.6 is the speed grade of level ``flcs_133``, layout B16: the same
chip in the same package, with the function of release 1.2 and two mends
of it, and the core clock at 7.5 ns at the slow corner in the functional
and BIST modes and in scan capture. Scan shift stays at 40 ns. An update's
hold starts only while ``CTRL.run`` is 1 and 640 cycles after the photon
paths last resumed, so no record is lost while the core runs, and a sum
that lands exactly on an accumulator limit sets ``FLAGS.sat`` (interface,
sections 6.4 and 8). No pin, register or address changes. For the
integrator the following holds.

.. table:: Speed grade against release 1.1

   ========================  =============================================
   Item                      Speed grade
   ========================  =============================================
   pins, pad order, pad      unchanged; sign-off's frozen check holds them
   cells, outline            against release 1.1's sign-off database
   LEF abstract              byte for byte release 1.1's
   ``clk_core`` period       7.5 ns (``func``, ``capture``, ``mbist``),
                             40 ns (``shift``)
   front end, SPI, tester    release 1.1's budgets
   timing
   SDC files                 the grade's, with every crossing and ``rst_n``
                             bound at 7.0 ns and the SPI gates' enables
                             false in ``capture`` (constraints document,
                             section 6)
   Liberty, netlists, SPEF,  the grade's own, from B16
   GDS
   spare cells               45 groups and 23 spare flops, listed in
                             ``doc/grade133_spare_list.csv``
   ========================  =============================================

``make views`` writes the grade's views to ``build/grade133/spare/views``
(``make views-1.1`` writes release 1.1's), each corner's Liberty model in
a session of its own. In the grade's Liberty models the
``min_clock_tree_path`` of ``clk_core`` is 1.97 ns at the slow corner,
0.71 ns below release 1.1's, because each SRAM macro gets its clock edge
about 0.8 ns before the registers around it (plan document, section 12.2),
and its ``max_clock_tree_path`` is 2.99 ns, 0.21 ns below release 1.1's,
because the core clock's trunk starts at the core's centre (plan document,
section 12.3). The ``fe_clk`` net runs from its pad to the test mux beside
the clock root, so that clock's ``min_clock_tree_path`` is 2.59 ns, 0.31 ns
above release 1.1's. The LEF abstract equals release 1.1's byte for byte,
and ``scripts/check_views.py`` passed the twelve views.

Every spare flop of the grade hangs on a register-tree leaf and gets its
edge within 0.35 ns of the registers within 100 um of it, so no spare flop
carries the macros' early clock. A later ECO must time a path into or out
of a macro with that advance: a macro's inputs have 0.8 ns less setup and
about 0.35 ns more hold at the fast corner than with the edge at their
registers, and its read data the same the other way.

Full-load cell power at the typical corner is 19.81 mW, 9.3% above
release 1.3's, in line with the clock. Idle cell power is 2.80 mW, 14.1% of
full load at the typical corner and 14.4% at the slow one, against the
specification's 15%. The static drop of the core rails at 1.25 times
full-load power is 1.13% on ``VDD`` and 0.92% on ``VSS`` (2% per rail).

The kit's whole DRC deck with its extra rules gave 7,074 markers on release
1.4's GDS, release 1.1's classes with release 1.1's counts, all in
recommended pad rules or inside the kit's SRAM macros and the platform's
bond pad (speed grade record, section 9). On the GDS of release 1.5 its
extra rules' own table did not finish (record of release 1.5, section 9),
and it was not run on release 1.6's GDS.
