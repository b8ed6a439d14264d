..
   ===========================================================================
   grade133.rst : speed grade at 133 MHz, layout B13
   ===========================================================================

=========================
Speed grade at 133 MHz
=========================

1 Change
========

Layout B13 is the speed grade of level ``flcs_133``: ECO 1's patched copy of
release 1.1 with ``clk_core`` at 7.5 ns in ``func``, ``capture`` and
``mbist``, laid out anew on release 1.1's core (2380.32 x 1984.50 um), pads,
pad order, macro places, keep-out and grid (plan document, section 12). The
grade's copy, constraints, clock advance, spare rules and targets are in
``grade133/`` and ``sdc/grade133``; ``make signoff`` builds it from a clean
checkout. The runs of this record are G1 to G3 (layouts up to the ECO stage,
before the spares), B13 (G3 with its spares, to GDS), the whole sign-off
run W18 and the measurement run M16 on B13.

2 Synthesis and area
====================

Synthesis of the grade's copy at 7.5 ns gave 60,595 cells (release 1.1:
60,124 at 8.333 ns) and reported a worst slack of -1.357 ns on its own wire
estimate (release: -1.522 ns at 8.333 ns). The flow's placement then met
7.5 ns on ideal clocks with +0.004 ns (release: +0.655 ns at 8.333 ns), the
worst paths being the reads of ``hist0`` and ``hist1`` into their data
registers, whose clock-to-output alone is 6.91 ns there.

.. include:: grade133/b13_area_table.inc

The grade's cells take 5,341 um2 less than release 1.1's at the ECO stage.
Scan and the clock tree add about the same, but the grade's hold repair
inserts 2,559 cells against 3,126, and only 734 of them lead into the
macros, against 1,545. The spares then add 9,625 um2, and the routed
utilization is 53.38% (``make grade133-outline``), 5,657 um2 under the
band's top.

3 Clock tree and macro clock advance
====================================

The clock tree stage builds the release's tree and then runs
``grade133/clock_advance.tcl``. The tree builder had put two buffers after
each macro's gate and balanced the macros with their registers (advance
-0.015 to +0.063 ns). The first version of the script (G1, G2) took both buffers
out and let the gate drive the macro's pins itself. Sign-off's electrical
check then found 22 macro clock pins over their 0.595 ns slew limit, up to
1.805 ns on ``u_photon1.u_hist``'s port B at the slow corner, so from G3 on
the first buffer after the gate stays and only the one below it goes. The
following lines give the script's figures of G3, on placement wires at the
slow corner: the registers' mean arrival, the advance before and after, the
tree levels that the gate moved up, and its tap.

.. code-block:: text

   macro              buffers levels registers   before    after fanout tap
   u_corr.u_acc0            2      5    3.158    0.012    0.829      3 clknet_leaf_4__001376_
   u_corr.u_acc1            2      5    3.184    0.004    0.820      4 clknet_leaf_4__001376_
   u_corr.u_acc2            2      5    3.138    0.002    0.804      5 clknet_leaf_4__001376_
   u_corr.u_hst             2      5    3.158    0.002    0.809      6 clknet_leaf_4__001376_
   u_photon0.u_hist         2      5    3.193   -0.015    0.832      7 clknet_leaf_4__001376_
   u_photon0.u_wgt          2      5    3.264    0.063    0.905      8 clknet_leaf_4__001376_
   u_photon1.u_hist         1      5    3.228    0.024    0.972      3 clknet_leaf_2__001376_
   u_photon1.u_wgt          2      6    3.349    0.035    1.061      4 clknet_leaf_2__001376_
   u_update.u_pat           2      6    3.392    0.050    1.058      5 clknet_leaf_2__001376_

The clock script (``make grade133-clock``) measured B13's routed database
on its extracted wires. The following table gives each macro's advance
against the registers that capture its read data, against those that launch
into its inputs, and against both, at each corner.

.. table:: Macro clock advance on B13 (ns, derated late arrivals)

   ====================  ========  ========  ========  ========  ========  ========
   Macro                 Slow,     Slow,     Slow,     Fast,     Fast,     Fast,
                         capture   launch    both      capture   launch    both
   ====================  ========  ========  ========  ========  ========  ========
   ``u_corr.u_acc0``     0.876     0.763     0.789     0.406     0.342     0.356
   ``u_corr.u_acc1``     0.882     0.714     0.752     0.402     0.317     0.336
   ``u_corr.u_acc2``     0.830     0.750     0.768     0.369     0.329     0.338
   ``u_corr.u_hst``      0.770     0.724     0.735     0.337     0.327     0.330
   ``u_photon0.u_hist``  0.839     0.681     0.681     0.393     0.318     0.318
   ``u_photon0.u_wgt``   0.945     0.766     0.782     0.446     0.362     0.370
   ``u_photon1.u_hist``  1.058     0.859     0.859     0.496     0.388     0.388
   ``u_photon1.u_wgt``   1.074     0.929     0.942     0.482     0.439     0.442
   ``u_update.u_pat``    1.074     0.921     0.946     0.475     0.440     0.446
   ====================  ========  ========  ========  ========  ========  ========

The check passed: every macro lies within 0.6 to 1.0 ns against both groups
at the slow corner, and every advance is positive at the fast corner, about
0.44 of the slow one. The same script fails on release 1.1 and on release
1.3's spare base, whose macros see the edge within 0.07 ns of their
registers. Every spare flop of B13 gets its edge within 0.341 ns of the
registers within 100 um of it (``spare_g46_flop``, late).

4 Timing
========

The following table gives the flow's own timing of the final database of
each run, in every mode at the slow corner, with hold at the fast corner.

.. table:: Flow timing of the grade's runs (ns)

   ======  ==========  ==========  ==========  ==========  =========  ====================================
   Run     func        capture     shift       mbist       Hold       Change
   ======  ==========  ==========  ==========  ==========  =========  ====================================
   G1      +0.237      -1.023      +0.264      +0.237      +0.102     first layout, gate drives the macro
   G2      +0.246      +0.246      +0.261      +0.246      +0.102     SPI gate enables false in capture
   G3      +0.454      +0.274      +0.274      +0.454      +0.097     one buffer kept after each macro gate
   B13     +0.446      +0.271      +0.271      +0.446      +0.097     spares added
   G4      +0.463      +0.463      +0.886      +0.463      +0.091     G3 with capture's setup repaired
                                                                      after the tree as well
   ======  ==========  ==========  ==========  ==========  =========  ====================================

G1 missed only in ``capture``, on the half-period paths from the SPI's
falling-edge bit counter into the enables of its request and write-data
gates (-1.023 and -0.734 ns). The launching flops sit at the end of the
SPI tree (3.82 ns), the gates 1.6 ns higher up it, and the enable crosses
about 580 um of wire to the gate of the write-data registers. The repair
set those ends apart and left them. In ``capture`` both gates take
``test_mode`` as their test enable, held at 1, so they pass every edge
whatever their enables do: those paths are false in that mode, which the
SPI gate bench asserts (constraints document, section 6). G2's placement
and tree are G1's.

The G2 database passed sign-off's slack check in every mode and corner, and
failed its electrical check on the slew at the macro clock pins (section
3). G3 keeps the first buffer after each gate, which moved the macros'
taps one level further up, and all four modes met in the flow. The spares
moved no cell and took 8 ps.

Before detailed routing, on placement wires after the tree, G3 read +0.020
ns in ``func`` and -0.161 ns (TNS -1.565 ns) in ``capture`` at the slow
corner, 2.1% of the period, with scan flops, clock gates, derates and
uncertainty. ``capture`` is repaired by the ECO stage, after ``func``, on
extracted wires. G4 repaired ``capture``'s setup right after the tree as
well, in a session of its own after the functional repair, and reached
+0.315 ns there and +0.463 ns at the end. It cost 4,313 um2 of cells at the
tree and 6,204 um2 at the ECO stage, and its spare plan then fitted 39
groups of 47 (8 coverage groups short), which left 17 cells beyond 300 um of
a group (worst 350.9 um). SG-1 ranks the room above that margin, so the
grade keeps G3, and G4's change was taken out of the flow; rebuilt, G3 and
B13 came out byte for byte as before.

5 Bench
=======

The grade's bench is the release's with ECO 1's patch and
``grade133/tb.patch``, whose hunks are the following.

.. table:: Hunks of the grade's bench patch

   ===============================  ==========================================
   Hunk                             Reason
   ===============================  ==========================================
   ``flcs_tb.sv``, ``CASES``        the grade's cases in ``tests/cases/bench_133``,
                                    written by the release's generator with
                                    ``--bins 23,24x15``
   ``flcs_tb_fe.sv``,               strobe-only bins of 24 ``fe_clk`` cycles with
   ``append_strobes``               one of 23 in every 16
   ``flcs_tb_runs.svh``,            the strobe play sized by the longest bin,
   ``run_workload``                 24 records instead of 27
   ``flcs_tb_runs.svh``,            680 ns instead of 1000 ns, so that the
   ``STALL_START_NS``               update run's snapshot falls near bin 100
                                    again, while detector 0 waits at its
                                    stall limit (mutant 109, section 8)
   ===============================  ==========================================

Every run passed at 7.5 ns from the first: no check failed, so no stimulus
was retimed for a failure. The workload gives 63.79 core cycles per bin
over 64 bins (at most 64). The photon bins end part of the way through a
group of 16, so one window of 64 bins across the join holds five bins of
23, and the figure is below the 63.83 of the pattern alone. The last hunk
came from the mutant check of W18. The run ``update`` stops the core while
the burst fills the FIFOs, resumes it and sends the update command a fixed
time later; the drain runs in core cycles, so at 7.5 ns the command put the
hold at bin 108, where detector 0 has left its stall limit, and the mutant
that takes ``u_photon0``'s hold from its empty pipeline alone no longer
changed a table word. With 680 ns the hold falls 467 cycles after the
resume, at bin 100, inside the span of 454 to 481 cycles in which the case
is reached at seeds 1 to 5, and the mutant fails the run again.

6 Spares
========

The spare plan on G3's routed DEF (``make grade133-spare``) wanted 47 groups
(21 for the control flops within 130 um, 26 for every cell within 280 um)
and 24 spare flops, 9,625 um2, and the room under the band's top less 0.02%
was 14,338 um2, so every group fit. The clock rule found 1,664 register-tree
leaves with at most seven sinks, and set aside 1,193 other small clock nets
(a macro, a clock gate or a buffer among their sinks, or below a macro
gate). With the release's reach of 100 um for a spare flop's leaf, five
groups had none, and 565 cells lay more than 450 um from a spare flop
(worst 588.8 um, at the pad ring's diodes). With a reach of 200 um only
``g05`` had none, and the distance check passed:

.. code-block:: text

   rule control_flops  limit  150.0 um  cells     653  worst   134.3 um  PASS
   rule other_cells    limit  300.0 um  cells   77661  worst   285.2 um  PASS
   rule spare_flop     limit  450.0 um  cells   78314  worst   392.7 um  PASS

All 24 spare flops hang on register-tree leaves, which the insertion checks
again after joining them. Nine of their leaves now carry eight sinks.

7 Measurements
==============

M16 ran ``make grade133-measure``, ``grade133-ir-maps``,
``grade133-equiv`` and ``grade133-clock`` on B13's database. Every
simulation ran at 7.5 ns.

.. table:: Measurements of B13 (M16) against release 1.3's B12 (M15)

   ===============================  ===================  ===================
   Measurement                      M15 (B12, 120 MHz)   M16 (B13, 133 MHz)
   ===============================  ===================  ===================
   gated flops                      98.32%               98.32%, 24 spare
                                                         flops apart
   full-load cell power, typ        18.114 mW            19.934 mW (+10.0%)
   idle share                       13.8%                14.4% (15% limit)
   partial-load share               18.0%                18.3% (50% limit)
   BIST, no fault                   pass                 pass, 35,989 cycles
   BIST, hist1 bit stuck            pass                 pass, hist1 named
   scan shift, four chains          pass                 pass, 7,334 bits each
   scan capture, slow and fast      pass                 pass, latest output
                                                         14.635 ns
   four-state check                 pass                 pass
   equivalence checker              EQUIVALENT           EQUIVALENT
   ===============================  ===================  ===================

The IR maps (``runs/grade133/b13_ir_vdd.png``, ``runs/grade133/b13_ir_vss.png``)
read a worst drop of 1.29% on ``VDD`` and 1.63% on ``VSS`` at 1.25 times
the full-load power of 20.45 mW, against 1.26% and 1.10% in M15 and 2% per
rail. The ``VSS`` figure is one point at a clock buffer of the core's centre
(``clkbuf_leaf_44__001376_``), where the root, the unit gates and the macro
taps of section 3 lie; the rest of the map stays under about 5 mV.

.. include:: grade133/b13_power_table.inc

.. include:: grade133/b13_ir_table.inc

8 Sign-off
==========

W18 was the first whole sign-off run of ``flcs_133``, on B13 with
``--record``, from 05:19 to 05:50 UTC. It passed 29 checks, the frozen
check of ports, pins, pin order and outline against release 1.1's database
among them, and failed the mutant bar alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 764 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  lvs          27 of 27 items passed, 1826 s
   PASS  drc          3 of 3 items passed, 1852 s
   figures: ... synth_cells=60568 die_area_um2=8.7591e+06 cell_area_um2=1.538e+06 power_mw=27.503
            period_ns=7.5 setup_slack_ns=0.058208 hold_slack_ns=0.11082 max_delays_ns=7
   SIGNOFF FAIL flcs_133 (not signed off): 29 passed; failed: mutants

Sign-off's worst slack of each mode and corner is given in ns in the
following table against release 1.1 (W10, whose figures the working
sign-off of B9 repeats). Setup includes the checks of clock gates, and the
scan modes' ``rst_n`` paths are the recovery checks against the 7.0 ns
bound (8.0 ns in the release).

.. table:: Sign-off slack of release 1.1 (W10) and the speed grade (W18)

   =======  ======  ==========  ==========  ==========  ==========  ==========  ==========
   Mode     Corner  Setup,      Setup,      Recovery,   Recovery,   Hold,       Hold,
                    W10         W18         W10         W18         W10         W18
   =======  ======  ==========  ==========  ==========  ==========  ==========  ==========
   func     slow    +0.710      +0.379      +2.269      +1.034      +0.344      +0.287
   func     typ     +2.157      +2.780      +4.543      +3.457      +0.209      +0.197
   func     fast    +2.373      +2.785      +5.838      +4.820      +0.113      +0.111
   shift    slow    +5.002      +4.764      +0.080      +0.058      +0.343      +0.287
   shift    fast    +6.797      +6.040      +4.867      +4.221      +0.113      +0.111
   capture  slow    +0.710      +0.185      +0.080      +0.058      +0.344      +0.287
   capture  typ     +1.976      +1.553      +3.164      +2.737      +0.209      +0.197
   capture  fast    +2.659      +2.252      +4.867      +4.221      +0.113      +0.111
   mbist    slow    +0.710      +0.442      +2.269      +1.034      +0.344      +0.287
   mbist    fast    +2.373      +2.785      +5.838      +4.820      +0.113      +0.111
   =======  ======  ==========  ==========  ==========  ==========  ==========  ==========

The worst paths of the classes that the speed grade changes are given in the
following table, from sign-off's path lists of W18 at the slow corner.

.. table:: Worst paths by class in W18 (slow corner)

   ==================================  =======  ======  ===========================================
   Class                               Mode     Slack   Path
   ==================================  =======  ======  ===========================================
   read of a macro                     func     +0.601  ``u_corr.u_hst`` A_DOUT[36] to its
                                                        ``rdata_reg[36]``
   read of ``hist0``, ``hist1``        func     +0.676  ``u_photon0.u_hist`` A_DOUT[16] to
                                                        ``rdata_reg[16]``
   macro enable (MEN, WEN, REN)        func     +1.235  ``u_regs.cap_addr[11]`` to
                                                        ``u_photon0.u_hist`` A_MEN
   macro clock gate enable             func     +0.379  ``u_update.hold_bin[10]`` to
                                                        ``u_photon1.u_wgt.u_macro_gate``
   BIST switching into a macro gate    func     +1.075  ``u_mbist.bist_en[4]`` to
                                                        ``u_update.u_pat.u_macro_gate``
   macro input hold (fast)             func     +0.125  ``u_pat.bist_wdata_reg[6]`` to
                                                        A_BIST_DIN[6]
   ``fe_clk`` to ``clk_core``          func     +1.545  ``u_intake.g_storage[0].word_reg``
                                                        to ``rptr_gray_reg[0][3]``
   ``spi_sck`` to ``clk_core``         func     +4.335  ``u_spi.req_addr[0]`` to
                                                        ``u_regs.cap_addr[0]``
   SPI half-period                     capture  +0.281  ``u_spi.load_word`` to ``shift[0]``
   SPI half-period into the request    capture  +0.421  ``u_spi.phase[0]`` to
   registers                                            ``req_addr[15]``
   former crossing in capture          capture  +1.282  ``scan_lockup_1`` to ``u_spi.shift[2]``
                                                        (fe_clk to spi_sck domain)
   former crossing in capture          capture  +4.527  ``u_spi.req_addr[0]`` to
                                                        ``u_regs.cap_addr[0]``
   worst capture path                  capture  +0.185  ``u_intake.write_en_reg[1]`` to
                                                        ``bank_en_reg[1][2]``
   ``rst_n`` reach                     shift,   +0.058  to ``u_regs.u_clear_seq.clear_active``
                                       capture          (6.56 ns of 7.0)
   ==================================  =======  ======  ===========================================

The macros' clock gates now bound the functional mode: the advance takes
0.8 ns from each gate's enable, which the macros' own enables had to spare.
Sign-off's power of the workload at 7.5 ns is 27.50 mW (W17: 25.03 mW at
8.333 ns), and its IR drop 0.44% on ``VDD`` at full load. Line and branch
coverage are 99.1% and 97.7%, and the bench's twelve runs summed 49.2 s of
simulator CPU time.

W18's mutant draw held the release's 52 mutants with the same verdicts but
one: control mutant 109 (``u_core.u_photon0.held`` taken from
``pipeline_empty`` alone) survived, which the run ``update`` catches at
8.333 ns (section 5). With the update run retimed, sign-off's bench,
coverage, gate simulation and mutant checks on the same layout (``--only
bench,coverage,mutants,gatesim``) passed the first three and left the
mutant bar open under the level's ``tool:`` row, with 24 of 30 caught and
19 of 20 in control logic, and the release's survivors 2, 16, 19, 21, 23,
29 and 110. The bench's figures were those of W18.

9 Kit DRC with extra rules
==========================

The kit's whole DRC deck with its extra rules ran beside the other work,
``make grade133-drc-extra`` on B13's GDS from 05:20 UTC and ``make
eco1-metal-drc-extra`` on release 1.3's B12 GDS (the release run's, commit
a123ddd) from 04:09 UTC. Release 1.1's GDS gave 7,074 markers in its
extra-rule run: 732 in the recommended ``Pad.fR`` rules, 576 in
``Pad.kR`` and 130 in ``Pad.d1R``, 4 in ``M2.c1`` inside the kit's two-port
SRAM and 5,632 in ``metal1_pin_Offgrid`` inside the SRAM macros.

On B12 the 37 tables ended at 07:03 with 6,364 markers, all of classes
that release 1.1 has, with the same counts: ``Pad.fR_M2`` 405,
``Pad.fR_M3`` to ``Pad.fR_TM1`` 60 each, ``Pad.fR_TM2`` 87 and
``metal1_pin_Offgrid`` 5,632. The extra rules' own table
(``sg13g2_maximal``) was killed at the same moment by the kernel for want
of memory (exit status 137), while sign-off's release run and the grade's
deck ran beside it. Started again alone with ``run_drc.py
--table=sg13g2_maximal``, it ended in 96 s with an empty report: run that
way the table derives the layers and checks no rule, so that run counts for
nothing, and the extra rules on B12 are not finished.

On B13 the whole deck ended at 08:43 UTC (12,186 s) with exit code 1 and
7,074 markers, release 1.1's classes with release 1.1's counts, so the
grade adds no class:

.. table:: Kit DRC markers on the speed grade's GDS (B13)

   ===========================  =========  ==========================================
   Rules                        Markers    Where and what
   ===========================  =========  ==========================================
   ``Pad.fR_M2`` to             732        recommended exit length at the bond pads
   ``Pad.fR_TM2``
   ``Pad.kR``                   576        recommended, inside the platform's bond
                                           pad cell
   ``Pad.d1R``                  130        recommended pad to Activ space, at the
                                           east pads
   ``M2.c1``                    4          inside the kit's two-port SRAM row
                                           decoder
   ``metal1_pin_Offgrid``       5,632      inside the kit's SRAM macros
   ===========================  =========  ==========================================

The 37 tables without the extra rules' own gave 6,364 of these, the same
as on B12.

10 Release run
==============

``make signoff`` ran on a clean clone at commit de61499 with an empty
``HOME`` and ``THREADS=6``, from 06:27 to 07:33 UTC (1 h 05 min). It built
the grade to GDS beside release 1.1's layout and spare base, whose final
DEF files equal B9's and B11's byte for byte, and the grade's final DEF
equals B13's of the working runs byte for byte. Its step lines follow.

.. code-block:: text

   PASS  release-1.4             build/signoff-steps/release-1.4.log
   OPEN  grade133-signoff-run    ... SIGNOFF OPEN flcs_133 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   PASS  grade133-measure        build/signoff-steps/grade133-measure.log
   PASS  grade133-ir-maps        build/signoff-steps/grade133-ir-maps.log
   PASS  grade133-outline        build/signoff-steps/grade133-outline.log
   PASS  grade133-distance       build/signoff-steps/grade133-distance.log
   PASS  grade133-clock          build/signoff-steps/grade133-clock.log
   PASS  grade133-equiv          build/signoff-steps/grade133-equiv.log
   PASS  grade133-area           build/signoff-steps/grade133-area.log
   PASS  grade133-list           build/signoff-steps/grade133-list.log
   9 passed, 1 not passed

W19, the sign-off of ``flcs_133`` in that run (06:50 to 07:18), passed 30
checks, the record against W18 among them (23 items), with W18's slack,
power and figures. The mutant bar stays open under the level's ``tool:``
row: 24 of 30 caught and 19 of 20 in control logic, with the release's
survivors 2, 16, 19, 21, 23, 29 and 110. The bench's twelve runs summed
41.3 s of simulator CPU time. The measurement run M17 gave M16's figures in
every line, and the generated tables differ from M16's in their source line
alone. The equivalence checker proved B13's netlist equal to the grade's
synthesis (EQUIVALENT). Since the level gave ``SIGNOFF OPEN``, no release
run of the sign-off command was made.

11 Not run
==========

``signoff run --release`` was not run, because no run gave ``SIGNOFF
PASS``. The kit's stricter antenna deck was not run on B13's GDS. The
grade's timing was not checked at the typical corner outside sign-off, and
the second update of the bench run ``update`` and its other stimuli timed
in ns were checked at 7.5 ns only by their runs passing and by the mutant
draw, not one by one.
