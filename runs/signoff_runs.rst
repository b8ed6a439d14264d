..
   ===========================================================================
   signoff_runs.rst : whole sign-off runs on the routed GDS
   ===========================================================================

===================
Whole sign-off runs
===================

1 Runs
======

Each run below is a whole run of the sign-off command on
``signoff/flcs.toml``, on a layout rebuilt from synthesis to the merged GDS.
W1 to W4 were ``signoff run signoff/flcs.toml --record`` on a clean clone
after ``make export gds``, and W6 ran from ``make signoff`` (section 6). The
runs are listed in the following table.

.. table:: Whole sign-off runs

   ====  ======  ========  =====================  ==================================
   Run   Layout  Commit    Verdict                Checks not passed
   ====  ======  ========  =====================  ==================================
   W1    B4      87cc394   SIGNOFF FAIL           slack (test modes), mutants, and
                                                  four pending rows that no longer
                                                  failed
   W2    B5      8404e6a   SIGNOFF OPEN           slack (capture outputs), mutants
   W3    B6      c2eb8dd   SIGNOFF OPEN           slack (capture outputs), mutants
   W4    B6      41a6ff5   SIGNOFF OPEN           slack (capture outputs), mutants
   W5    B7      58d3e56   stopped                mixed bench, see section 6
   W6    B7      fff249c   SIGNOFF OPEN           mutants (``tool:`` row)
   W7    B8      123660f   SIGNOFF FAIL           record (W6's figures), mutants
                                                  (``tool:`` row), see section 8
   W8    B9      0eaf5bd   SIGNOFF OPEN           mutants (``tool:`` row), release
                                                  run, see section 9
   W9    B9      8427986   SIGNOFF OPEN           mutants (``tool:`` row), fill
                                                  repair, see section 10
   W10   B9      eb56d67   SIGNOFF OPEN           mutants (``tool:`` row), release
                                                  1.1 run, see section 10
   W11   B10     6026b5f   SIGNOFF FAIL           level ``flcs_eco1``, gate 116 um
                                                  from its load: mutants (no row
                                                  yet), with ``--record``
   W12   B9      2f65dbd   SIGNOFF OPEN           mutants (``tool:`` row), release
                                                  1.2 run, level ``flcs``
   W13   B10     2f65dbd   SIGNOFF OPEN           mutants (``tool:`` row), release
                                                  1.2 run, level ``flcs_eco1``
   W14   B11     a3a6494   SIGNOFF FAIL           level ``flcs_spare``: goals (nets
                                                  rerouted), mutants (``tool:``
                                                  row), with ``--record``
   W15   B12     264f751   SIGNOFF FAIL           level ``flcs_eco1_metal``: frozen
                                                  (layers), mutants (``tool:``
                                                  row), with ``--record``
   W16   B11     a123ddd   SIGNOFF OPEN           mutants (``tool:`` row), release
                                                  1.3 run, level ``flcs_spare``
   W17   B12     a123ddd   SIGNOFF OPEN           mutants (``tool:`` row), release
                                                  1.3 run, level
                                                  ``flcs_eco1_metal``
   ====  ======  ========  =====================  ==================================

B4 and B5 differ in the SPI input mux of the RTL and in the ECO stages, as
section 3 describes. B6 is B5 rebuilt from a clean clone at the frozen RTL,
and every layout figure of it equals B5's. W3 differs from W2 in the bench's
full-load window, which closes with the last photon record, so its power
figure is 36.44 mW over 212.7 us against W2's 32.86 mW over 400 us. W4
repeated W3 after the bench's power-on reset was changed to pass the pin's
edge to every derived reset, which RTL runs from random start states needed;
every figure but the bench's run time (100 s against 127 s) stayed the same,
and gate simulation passed in both. W4 wrote ``runs/signoff.csv`` with
``--record``. The layout figures are given in the following table.

.. table:: Layouts

   ===================================  ==============  ==============
   Figure                               B4              B5
   ===================================  ==============  ==============
   cells at synthesis                   61,636          61,186
   placed cells                         78,219          78,469
   core (um)                            2365.44 x       2362.56 x
                                        1969.38         1969.38
   die (um)                             3146 x 2756     3144 x 2756
   utilization                          53.75%          54.02%
   routed wire (m), vias                6.25, 652,379   6.23, 650,404
   router violations                    0               0
   ===================================  ==============  ==============

2 First run (W1)
================

W1 was the first whole run on a routed GDS. Everything that the layout
decides passed: DRC and LVS of the merged GDS with seal ring and fill,
antennas, grid, IR drop (0.74%), routing, macros, parasitics, clocks and
electrical limits. Gate simulation passed on the synthesized and the final
netlists from all ones and three random starts, so the rows that had held
gatesim, drc, lvs and record open were taken out of the pending list.

Timing met every corner in ``func`` and ``mbist`` (setup +0.553 ns at the
slow corner, hold +0.090 ns at the fast corner), but missed in the scan
modes. The failing items were these:

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -0.26198 ns, rst_n to
        u_core.u_intake.bank_addr_reg[1][3][3]$_DFF_PN0_/RESET_B; 26 of 3930 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.43813 ns, spi_mosi to u_core.u_spi.req_addr[0]$_DFF_PN0_/D
   fail setup/capture/slow_1p08V_125C: -0.7509 ns, u_core.u_spi.bit_count[1]$_DFF_NN0_/Q to
        u_core.u_spi.u_wdata_icg.u_cell/GATE; 9 of 30357 endpoints miss
   fail output_setup/capture/slow_1p08V_125C: -3.5838 ns, u_core.u_corr.u_queue.half_a[154]$_DFF_P_/Q
        to scan_out[1]; 9 of 9 endpoints miss
   fail hold/capture/slow_1p08V_125C: -2.0221 ns, spi_mosi to u_core.u_spi.req_addr[0]$_DFF_PN0_/D;
        32 of 30355 endpoints miss

Mutants caught 24 of 30 on the default draw, against 26 needed.

3 Test-mode repair (B5)
=======================

The flow had repaired timing in ``func`` alone. A first capture-mode ECO on
B4 showed two further causes.

The layout database's own extraction gave long nets little of their wire
load. The scan output path read -0.44 ns in the flow against -3.58 ns in
sign-off, and the flop driving it saw 6 fF where sign-off's extraction gave
120 fF. The ECO stages now read a SPEF extracted from each routed DEF with
the platform's rules, as sign-off extracts it, and the functional ECO then
reads +0.54 ns against sign-off's +0.55 ns.

Hold repair of ``spi_mosi`` in capture added 5.2 ns of delay cells on the
shared input and broke functional setup of the same input by 2.10 ns. In
capture the SPI registers take ``clk_core`` through the test mux about 3 ns
after the tester's edge, while in ``func`` the input has only about 3 ns left
of its 22 ns budget at the slow corner. The RTL therefore routes MOSI through
a kit mux on ``test_mode`` whose two inputs are both ``spi_mosi``, and the
capture ECO puts delay cells on the mux's test input alone, one at a time
until hold is met (four cells in B5).

The ECO now runs in ``func``, then in ``capture`` and then in ``shift``, each
on the SPEF of the stage before. The slack of the scan modes before and after
is given in the following table, from sign-off's timing check.

.. table:: Scan-mode slack, slow corner (ns)

   =====================================  ==========  ==========
   Item                                   B4          B5
   =====================================  ==========  ==========
   hold, capture                          -2.022      +0.240
   hold, shift                            -0.438      +0.240
   setup, capture                         -0.751      met
   recovery, capture and shift            -0.262      met
   output setup, capture                  -3.584      -3.139
   setup, ``func``                        +0.553      +0.553
   hold, ``func``, fast corner            +0.090      +0.097
   =====================================  ==========  ==========

4 Second run (W2)
=================

W2 passed 26 checks and left two open, both in the pending list. Every item
of the timing check passed but the capture output budget of section 5.
Gate simulation, DRC, LVS, equivalence and coverage (99.1% of lines, 98.0%
of branches) passed as in W1, and IR drop fell to 0.58%. Mutants caught 23 of
30 on the default draw. The new survivor inverts the test input of the MOSI
mux, which only a scan capture can observe and no run of the RTL testbench
reaches (runs/mutants.rst).

The worst functional path at the slow corner is the read of ``hist1`` into
its output register, which the macro's 6.94 ns clock-to-output binds:

.. code-block:: text

   Startpoint: u_core.u_photon1.u_hist.u_macro
   Endpoint: u_core.u_photon1.u_hist.rdata_reg[8]$_DFFE_PN0P_
     2.7481 ^ u_core.u_photon1.u_hist.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
     9.6844 ^ u_core.u_photon1.u_hist.u_macro/A_DOUT[8] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     9.8736 ^ u_core.u_photon1.u_hist.rdata_reg[8]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)
    10.4267   data required time
     0.5531   slack (MET)

The worst hold at the fast corner is +0.097 ns. The sign-off's clock
figures for B5 are 0.62 ns of skew, 116 ps of clock slew at the typical
corner and 0.36 ns of port skew. The layout picture is ``flcs_final.png``.

The final netlist of B5 was also proved equal to the RTL with ``make
equiv-final``, with the scan enables held low and the chains left to the scan
shift measurement.

5 Capture output budget
=======================

The specification's limits give every output a quarter of the period in the
scan modes, measured from the clock pin. In ``capture`` that is 2.08 ns of
8.333 ns, which leaves 6.0 ns after uncertainty. The output pad alone takes
4.0 ns into the 5 pF board load at the slow corner, and the clock reaches
the registers 2.5 to 2.9 ns after its pin, so no register of the core can
drive an output in time, whatever the wire. The nine outputs miss by 2.3 to
3.1 ns in B5. The requirements give the capture mode no port budget, and the
scan outputs are strobed in ``shift`` at 25 MHz, where they pass. The
limits were then corrected to a 10 ns output budget against the strobe of
the capture procedure, timed as three-cycle paths, which W6 passes (section
6).

6 Gated RTL on the 53% outline (W5, W6)
=======================================

Layout B7 is the RTL with the idle clock structure on the outline of the
53% rule, with the correlator rows south of the keep-out (run record of the
correlator corridor). W5 was started at 58d3e56 and the testbench was
replaced in the working copy while it ran, so its gate simulation read new
case files with the old bench and failed, and its mutant runs failed on
every mutant. It was stopped. Its layout checks matched W6.

W6 ran from ``make signoff`` at fff249c and ended SIGNOFF OPEN with 28 checks
passed. The capture outputs now pass on the strobe of the capture procedure,
and the only open item is the mutant bar, whose pending row starts with
``tool:``. The figures are given in the following table.

.. table:: W6 figures

   ==================================  ================  =============
   Figure                              W6                Limit
   ==================================  ================  =============
   setup, func slow                    +0.643 ns         0
   setup, shift and capture slow       +0.051 ns         0
   hold, fast                          +0.115 ns         0
   die area                            8,759,131 um2     8,788,300 um2
   utilization                         52.67%            53.0 +- 0.5%
   synthesized cells                   59,842            64,000
   placed cells                        77,782            --
   routed wire                         6.27 m            --
   IR drop, full load                  0.46%             1.6%
   power, whole chip, workload         25.31 mW          --
   bench run time                      43 s              40 s
   mutants, all and control            24/30, 19/20      26/30, 14/20
   ==================================  ================  =============

The bench took 43 s in W6 while two other runs loaded the machine, and 34
to 40 s alone.

7 Flow timing against sign-off
==============================

The flow now times the final database on parasitics extracted from its DEF,
one session per mode and corner (``make timing-final``). Its worst slacks on
B7 are compared with W6's in the following table, in ns.

.. table:: Flow and sign-off slack on B7

   ========  ======  ==========  ==========  =========  =========
   Mode      Corner  Setup flow  Setup W6    Hold flow  Hold W6
   ========  ======  ==========  ==========  =========  =========
   func      slow    +0.586      +0.643      +0.304     +0.316
   func      fast    +2.707      +2.710      +0.099     +0.115
   shift     slow    +0.255      +0.051      +0.305     +0.316
   shift     fast    +4.748      +4.866      +0.099     +0.115
   capture   slow    +0.255      +0.051      +0.305     +0.316
   capture   fast    +2.567      +2.660      +0.099     +0.115
   mbist     slow    +0.586      +0.643      +0.304     +0.316
   mbist     fast    +2.707      +2.710      +0.099     +0.115
   ========  ======  ==========  ==========  =========  =========

Hold agrees within 16 ps and functional setup within 57 ps, on the safe
side. The worst path of the scan modes, the reach of ``rst_n`` to the
``acc0`` read-data resets through about 35 buffers, reads 0.20 ns longer in
sign-off, because its parasitics give the long reset net more capacitance
than the flow's extraction. The ECO of the scan modes keeps 0.25 ns of setup
margin for that reason, and a flow figure of the scan modes is trusted only
with that margin.

8 Idle power on the 53% outline (W7)
====================================

Layout B8 samples the loss count synchronizers in one cycle of eight and
gathers the free clock sinks at the root (idle power record), with the MAC
channel widened to 180 um (correlator corridor record). W7 ran the whole
sign-off on it at commit 123660f. 28 checks passed, the mutant bar stayed
open under its ``tool:`` row, with the same six survivors under sign-off
1.6d as in W6, and the record check failed, because ``runs/signoff.csv``
still held W6's figures:

.. code-block:: text

   FAIL  record       21 of 23 items passed, 0 s
           fail excepted_endpoints: 17362, recorded as 17346 (within 0.02)
           fail wire_length_um: 6.7984e+06, recorded as 6.2687e+06 (within 1.25e+05)
   SIGNOFF FAIL flcs (not signed off): 28 passed; failed: record; open: mutants

The wider channel and the new netlist account for both. The record was
written again from W7's own figures, and no whole sign-off run has judged
it since. The figures are given in the following table.

.. table:: W7 figures

   ==================================  ================  =============
   Figure                              W7                Limit
   ==================================  ================  =============
   setup, func slow                    +0.523 ns         0
   setup, shift and capture slow       +0.134 ns         0
   hold, fast                          +0.112 ns         0
   die area                            8,759,131 um2     8,788,300 um2
   utilization                         53.27%            53.0 +- 0.5%
   synthesized cells                   60,097            64,000
   placed cells                        78,756            --
   routed wire                         6.80 m            --
   IR drop, full load                  0.43%             1.6%
   power, whole chip, workload         24.99 mW          --
   bench run time                      45 s              40 s
   line and branch coverage            99.1%, 97.7%      90%
   mutants, all and control            24/30, 19/20      26/30, 14/20
   ==================================  ================  =============

The worst setup of the scan modes is still the reach of ``rst_n`` into the
resets of the intake, now +0.134 ns. The bench took 45 s while ``make
measure`` ran beside it.

9 Release run (W8)
==================

Layout B9 is B8 with the smaller global route cuts of the correlator
corridor record (run C22): its netlist, placement and clock trees are B8's,
and the routing and the repairs made at global route differ. W8 is the
whole sign-off run inside ``make signoff`` on a clean clone at the release
commit 0eaf5bd, started with an empty ``HOME`` and ``THREADS=6`` (release
record, ``runs/release_1_0.rst``). The record check passed on the figures
that W7 had written, and every check passed but the mutant bar:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  gatesim      22 of 22 items passed, 414 s
   OPEN  mutants      1 of 2 items passed, 689 s
   PASS  lvs          27 of 27 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 1623 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN flcs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The mutant check drew the same 30 mutants and left the same six survivors
as in W6 and W7 (``runs/mutants.rst``). The figures are given in the
following table.

.. table:: W8 figures

   ==================================  ================  =============
   Figure                              W8                Limit
   ==================================  ================  =============
   setup, func slow                    +0.710 ns         0
   setup, shift and capture slow       +0.080 ns         0
   hold, fast                          +0.113 ns         0
   die area                            8,759,131 um2     8,788,300 um2
   utilization                         53.29%            53.0 +- 0.5%
   synthesized cells                   60,097            64,000
   placed cells                        78,820            --
   routed wire, vias                   6.78 m, 676,913   --
   IR drop, full load                  0.43%             1.6%
   power, whole chip, workload         24.99 mW          --
   bin period over 64 bins             63.98 cycles      64 cycles
   bench check time (CPU sum)          38.9 s (43.4 s)   40 s
   line and branch coverage            99.1%, 97.7%      90%
   mutants, all and control            24/30, 19/20      26/30, 14/20
   ==================================  ================  =============

The worst setup of the scan modes is the reach of ``rst_n`` into the resets
of the intake, as on B7 and B8. The other runs on the machine were held for
the 40 s in which the bench ran. The flow's own timing of the final
database (``make timing-final``, inside ``make gds``) is compared with W8's
in the following table, in ns.

.. table:: Flow and sign-off slack on B9

   ========  ======  ==========  ==========  =========  =========
   Mode      Corner  Setup flow  Setup W8    Hold flow  Hold W8
   ========  ======  ==========  ==========  =========  =========
   func      slow    +0.684      +0.710      +0.300     +0.343
   func      fast    +2.351      +2.373      +0.102     +0.113
   shift     slow    +0.288      +0.080      +0.300     +0.343
   shift     fast    +4.753      +4.866      +0.102     +0.113
   capture   slow    +0.288      +0.080      +0.300     +0.343
   capture   fast    +2.562      +2.659      +0.102     +0.113
   mbist     slow    +0.684      +0.710      +0.300     +0.343
   mbist     fast    +2.351      +2.373      +0.102     +0.113
   ========  ======  ==========  ==========  =========  =========

As on B7, the flow is on the safe side everywhere but on the reset path of
the scan modes, which sign-off reads 0.21 ns longer, inside the 0.25 ns
margin that the scan-mode ECO keeps.

10 Release 1.1 runs (W9 and W10)
================================

W9 and W10 ran ``make signoff THREADS=6`` on clean clones, W9 at commit
8427986 with the fill repair of the GDS step and W10 at commit eb56d67 with
the faster testbench as well (``runs/release_1_1.rst``). Both rebuilt B9 to
the same final DEF as W8 and gave ``SIGNOFF OPEN`` with the same 29 checks
passed and the mutant bar open. W10's lines were the following.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 37 s
   PASS  gatesim      22 of 22 items passed, 419 s
   PASS  power        5 of 5 items passed, 603 s
   OPEN  mutants      1 of 2 items passed, 672 s
   PASS  drc          3 of 3 items passed, 1571 s
   PASS  lvs          27 of 27 items passed, 1640 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN flcs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The figures that changed are given in the following table. Every other
figure of section 9 is the same in W9 and W10.

.. table:: W8 to W10 figures that differ

   ==================================  =========  =========  =========  =======
   Figure                              W8         W9         W10        Limit
   ==================================  =========  =========  =========  =======
   bench, simulator CPU time           43.4 s     44.7 s     29.2 s     40 s
   power, whole chip, workload         24.99 mW   24.99 mW   24.98 mW   --
   ==================================  =========  =========  =========  =======

Section 9 gave the bench time of W8 as 38.9 s, the time of the bench check
itself, while the figure that the 40 s goal counts is the simulator's CPU
time over all runs, which sign-off gave as 43.4 s. W9 ran the same bench
while it was measured beside it. W10's bench is the faster one of release
1.1, whose power windows start 1.26 us earlier, hence the workload power.

11 Not checked
==============

Sign-off leaves the kit's extra DRC rules out (``[decks] extra_rules =
false``). ``make drc-extra`` runs the kit's whole deck with them. It was
started on B7's GDS during W6 and on B8's after W7, and neither finished
before the machine was stopped. On the release layout B9 it finished in
3 h 48 min and found 324 markers of the fill spacing rules, between fill
shapes of neighbouring pieces of the open area, besides
recommended rules and shapes of the kit's macros; the results are given in
the release record (``runs/release_1_0.rst``, section 5), with those of the
kit's stricter antenna deck, which reported no violation. On the GDS of
release 1.1, with the fill repair, it finished in 3 h 53 min with the same
markers less the 324 of fill spacing (``runs/release_1_1.rst``, section 4).
Power in W1 and W2 is the sign-off figure for a workload window that still
ran on past the last photon record, which the bench corrected before W3.

12 ECO 1
=========

W11 to W13 are recorded with ECO 1 in ``runs/eco1.rst``, sections 4 and 7.
W12 signed off release 1.1's level in the release 1.2 run of ``make
signoff`` and gave the figures of W10 in every item, on a final DEF equal
to B9's byte for byte.

13 Release 1.3
==============

W14 to W17 are recorded with the spare base in ``runs/spare.rst`` and with
ECO 1 in metal in ``runs/eco1_metal.rst``, each in its sign-off section.
W16 and W17 are the release 1.3 run of ``make signoff`` on a clean clone at
commit a123ddd, on layouts whose final DEF files equal those of W14 and
W15 byte for byte.
Both drew the release's mutants, or ECO 1's, and left the same seven
survivors, so the ``tool:`` rows of the two levels stand as at ``flcs`` and
``flcs_eco1``.

14 Release 1.4
==============

W18 and W19 are recorded with the speed grade in ``runs/grade133.rst``,
sections 8 and 10. W18 was the first whole run of the level ``flcs_133``,
on B13 with ``--record``, and failed the mutant bar alone, with one
survivor more than the release's draw (mutant 109); with the bench's update
run retimed, the mutant check drew the release's survivors. W19 is the
release 1.4 run of ``make signoff`` on a clean clone at commit de61499, on
a final DEF equal to W18's byte for byte, and gave ``SIGNOFF OPEN`` with 30
checks passed and the mutant bar under its ``tool:`` row.


15 Release 1.5
==============

W20 and W21 are recorded in ``runs/release_1_5.rst``. W20 was the first
whole run of ``flcs_133`` on B14, with ``--record``. It passed 28 checks
and failed sign-off's design check alone, on the bench's fourteen runs
against its limit of twelve, with the mutant bar open under its ``tool:``
row. The two new bench tasks then joined the runs ``overflow`` and
``multitau``. W21 is the run of ``make signoff`` for release 1.5.

16 Release 1.6
==============

W23 and W24 are recorded in ``runs/release_1_6.rst``. W23 was the first
whole run of ``flcs_133`` on B16, with ``--record``, in a working folder
without the locked limits. It passed 28 checks, with the mutant bar open
under its ``tool:`` row as in W22, and its figures replaced W20's in
``runs/signoff.csv``. W24 is the run of ``make signoff`` for release 1.6.
