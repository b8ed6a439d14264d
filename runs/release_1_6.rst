..
   ===========================================================================
   release_1_6.rst : speed grade idle power, layout B16, release 1.6
   ===========================================================================

=====================================
Speed grade idle power, release 1.6
=====================================

1 Miss
======

Release 1.5 (layout B14, level ``flcs_133``) missed the specification's
limit on idle cell power: the project's measurement M18 gave 3.011 of
19.937 mW, 15.1% of full load at the typical corner and 15.4% at the slow
corner, against 15%. Release 1.4's B13 gave 14.4% and 14.7%. At idle the
clock tree cells drew 1.985 mW on B14 against 1.880 mW on B13, and the
tree of the free-running core clock, from the root buffer to the unit
gates, the ungated registers and the macro gates' taps, drew 1.219 mW
against 1.091 mW. The tree builder had given that trunk 110 buffers on B14
and 90 on B13 for the same 151 sinks.

2 Cause
=======

The trunk is the tree that the builder makes on the root buffer's output
net. Besides the 54 unit gates around the root and the ungated registers,
that net drives the ``fe_clk`` test mux (``u_clkrst.u_fe_clkmux``) directly,
and the builder put the trunk's first buffer beside that mux on both
layouts, 101 um from it on B13 and 66 um on B14 (Manhattan distance).
Placement puts the mux between the ``fe_clk`` pad at the die's southwest
corner and the FIFO write side that the mux clocks: about 420 um west of
the root on B13 and 960 um west on B14, whose write side lies further west
(the mean x of the mux's 83 sinks at 870 um in die coordinates, against
1,017 um on B13, with the root at 1,645 um). The trunk then ran from the root at the core's centre to
the mux and back, 992 um and 736 um on B14's first two edges, and its wire
and buffers toggle in every cycle. The trunk's buffers above its leaves
were 65 on B14 against 46 on B13, and its leaf buffers 45 and 44.

3 Mend
======

The tree stage of the grade's flow now places the mux beside the root,
15 um west of the unit gates' ring, and locks it there with them before
the tree is built (``CTS_ROOT_CELLS`` in ``grade133/grade133.mk``, plan
document, section 12.3). The setting is empty for release 1.1, whose layout
B9 rebuilt byte for byte with the new tree script. The ``fe_clk`` net now
runs from its pad to the centre, with one buffer more, at the front end's
20 ns period.

The mend was judged at the tree stage first, on B14's placed database,
with the power of the free-running trees' cells at the typical corner on
placement parasitics and the clocks' own activity:

.. table:: Free-running tree cells after the tree stage (mW)

   ===========================  ================  ================
   Tree                         B14 placement     mux at the root
   ===========================  ================  ================
   ``clk_core`` trunk           0.934 (110)       0.731 (55)
   ``fe_clk`` before the mux    0.017 (1)         0.031 (2)
   ``fe_clk`` after the mux     0.367 (36)        0.376 (36)
   root buffer                  0.044             0.025
   ===========================  ================  ================

The figures in brackets are the buffer counts. The rerun of B14's own tree
stage gave B14's tree DEF again, byte for byte. With the mux at the root,
setup after the tree went from +0.278 to +0.347 ns at the slow corner, and
hold from +0.229 to +0.185 ns slow and from +0.100 to +0.099 ns fast. The layout from that tree to the spares is B15, whose
measurement M19 met the limit: idle 2.790 of 19.713 mW, 14.2% at the
typical corner and 14.4% at the slow one, with the trunk's 55 buffers
drawing 0.771 mW at idle against 0.992 mW for B14's 110.

4 Macro clock advance
=====================

On B15 the clock script (``make grade133-clock``) failed for four macros:

.. code-block:: text

   FAIL slow advance of u_core.u_photon0.u_wgt.u_macro 1.041 ns at A_BIST_CLK outside 0.600 to 1.000 ns (2 of 2 clock pins)
   FAIL slow advance of u_core.u_photon1.u_hist.u_macro 1.018 ns at A_BIST_CLK outside 0.600 to 1.000 ns (4 of 4 clock pins)
   FAIL slow advance of u_core.u_photon1.u_wgt.u_macro 1.101 ns at A_BIST_CLK outside 0.600 to 1.000 ns (2 of 2 clock pins)
   FAIL slow advance of u_core.u_update.u_pat.u_macro 1.043 ns at A_BIST_CLK outside 0.600 to 1.000 ns (2 of 2 clock pins)
   CLOCK ARRIVALS FAIL: 4 problems

The trunk that starts at the root has fewer and longer steps, and for those
four macros the first tap up the branch that gave the advance's floor of
0.75 ns gave 1.02 to 1.14 ns after the tree. The advance hook now puts
``sg13g2_buf_1`` cells in front of such a gate's clock input, one at a
time and kept from later repair, until the advance is at most 0.95 ns
(plan document, section 12.2). It put one buffer in front of three of the
gates and two in front of ``photon1.u_wgt``'s, for 0.90 to 0.94 ns after the
tree, and setup after the tree rose to +0.446 ns. The layout with this
hook is B16, the release's. Its clock script passed with an advance of
0.767 to 0.916 ns at the slow corner and 0.339 to 0.430 ns at the fast
one, and every spare flop within 0.083 ns of the registers near it.

The measurement M20 on B16 gave idle 2.798 of 19.805 mW, 14.1% of full
load at the typical corner and 14.4% at the slow one, and partial load
18.3% and 18.6%. The trunk has 55 buffers, drawing 0.763 mW at idle, and
the whole core clock tree from its port 0.964 mW, against 1.219 mW on B14.
The five buffers in front of the macro gates are not clock tree buffers by
the tree report's rule, and their power is in the cells' total.

5 Build and CI
==============

The grade's layout uses neither release 1.2's placement ECO on release
1.1's database (B10), nor release 1.3's spare base (B11) and its ECO 1 in
metal (B12). Their make includes, ``eco/eco1/eco1_layout.mk``,
``eco/spare/spare_base.mk`` and ``eco/eco1_metal/eco1_metal.mk``, stay in
the tree with their scripts, sign-off configurations and pending rows, and
the Makefile no longer includes them; they run at commit 7f5cc37 (``make
signoff-1.2``, ``make signoff-1.3``). ECO 1's RTL and bench patches, which
the grade's copy applies, stay in ``eco/eco1/eco1.mk`` with their test on
the frozen RTL, and the spare plan and stages, which the grade runs in its
own folder, stay in ``eco/spare/spare.mk`` with their tests. ``make
signoff`` (release 1.6) builds release 1.1's layout beside the grade's for
the frozen check, and the grade's area table compares with B9 alone.

CI no longer runs the early checks of ``flcs_spare``, ``flcs_eco1`` and
``flcs_eco1_metal``, their lock and design checks, the bench of
``flcs_eco1``, the netlist patch generator's test or the mask comparison's
test.

``.ci/run`` on a clean clone of commit af620f3 with an empty ``HOME``
passed its nine steps in 26 min 14 s, from 04:57 to 05:24 UTC with nothing
beside it, against 21 min 47 s at commit 7f5cc37 with one DRC deck beside
it. By the times of the folders that the steps wrote, ``ci-measure`` took
about 7 min 50 s of it. That is over the 20-minute aim, listed in
``signoff/pending`` under ``ci_time``; the steps run one after the other.

6 Update time by multiplier count
=================================

The plan, section 3.3, gives the update-time bound for each value of
``UPDATE_MULTIPLIERS``: 23,450, 13,840, 10,600 and 8,970 cycles for one to
four multipliers with 64-cycle bins. Only the two computations depend on
the count. The update engine's unit testbench (``tests/unit/update/run.sh
1 2 3 4``, run at commit 017e7e9 on the release RTL, whose update engine
the grade's mend leaves as it is but for the hold start) gave 22,557,
12,829, 9,628 and 7,965 cycles, each under its bound.

7 Sign-off
==========

W23 was the first whole sign-off run of ``flcs_133`` on B16, with
``--record``, from 02:42 to 03:22 UTC in a working folder beside the
repository, where sign-off found no locked limits to compare (``N/A
lock``). It passed 28 checks, frozen and goals among them, and left the
mutant bar open under its ``tool:`` row, with the same draw, verdicts and
survivors as W22; the prover's limits were those of the row:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 346 s
   PASS  frozen       4 of 4 items passed, 353 s
   PASS  power        5 of 5 items passed, 812 s
   PASS  ir           2 of 2 items passed, 952 s
   OPEN  mutants      1 of 2 items passed, 984 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2241 s
   PASS  lvs          27 of 27 items passed, 2381 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=61101 cell_area_um2=1.5413e+06 power_mw=27.358 period_ns=7.5
            setup_slack_ns=0.31127 hold_slack_ns=0.1174 max_delays_ns=7
   SIGNOFF OPEN flcs_133 (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

Sign-off's worst slack of each mode and corner is given in ns in the
following table against W20 on B14. Setup includes the checks of clock
gates, and the scan modes' ``rst_n`` paths are the recovery checks against
the 7.0 ns bound.

.. table:: Sign-off slack of B14 (W20) and B16 (W23)

   =======  ======  ==========  ==========  ==========  ==========  ==========  ==========
   Mode     Corner  Setup,      Setup,      Recovery,   Recovery,   Hold,       Hold,
                    W20         W23         W20         W23         W20         W23
   =======  ======  ==========  ==========  ==========  ==========  ==========  ==========
   func     slow    +0.207      +0.321      +1.411      +1.739      +0.310      +0.303
   func     typ     +2.520      +2.530      +3.670      +3.904      +0.190      +0.200
   func     fast    +2.621      +2.633      +4.948      +5.109      +0.113      +0.117
   shift    slow    +4.343      +4.215      +0.308      +0.311      +0.310      +0.303
   shift    fast    +5.881      +5.844      +4.310      +4.339      +0.113      +0.117
   capture  slow    +0.207      +0.321      +0.308      +0.311      +0.310      +0.203
   capture  typ     +1.613      +1.832      +2.859      +2.868      +0.190      +0.199
   capture  fast    +2.181      +2.417      +4.310      +4.339      +0.113      +0.117
   mbist    slow    +0.207      +0.321      +1.411      +1.739      +0.310      +0.303
   mbist    fast    +2.621      +2.633      +4.948      +5.109      +0.113      +0.117
   =======  ======  ==========  ==========  ==========  ==========  ==========  ==========

The binding path at the slow corner in ``func``, ``capture`` and ``mbist``
is still the enable of ``hist1``'s macro gate, from ``u_regs.cap_addr[14]``
to ``u_photon1.u_hist.u_macro_gate``, now at +0.321 ns, and the worst hold
at the fast corner is inside the SPI shifter, +0.117 ns. The whole chip's
power at the workload is 27.36 mW (W20: 27.47 mW), and the static drop at
full load 0.49% on ``VDD`` and 0.33% on ``VSS`` (limit 1.6%). The bench's
twelve runs took 39.5 s of simulator CPU time in W23, by the sum of the
simulator's own lines, against 46.1 s in W22.

8 Release run
=============

Release 1.6 is commit af620f3. ``make signoff`` on a clean clone at that
commit with an empty ``HOME`` and ``THREADS=6`` ran from 03:22 to 04:56
UTC (1 h 33 min). It built the grade to GDS beside release 1.1's layout;
the grade's final DEF equals B16's of the working runs and release 1.1's
equals B9's, byte for byte, and the grade's GDS equals B16's but for the
date fields of its library and structure records. Its step lines follow.

.. code-block:: text

   PASS  release-1.6             build/signoff-steps/release-1.6.log
   OPEN  grade133-signoff-run    ... SIGNOFF OPEN flcs_133 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   PASS  grade133-measure        build/signoff-steps/grade133-measure.log
   PASS  grade133-ir-maps        build/signoff-steps/grade133-ir-maps.log
   PASS  grade133-outline        build/signoff-steps/grade133-outline.log
   PASS  grade133-distance       build/signoff-steps/grade133-distance.log
   PASS  grade133-clock          build/signoff-steps/grade133-clock.log
   PASS  grade133-equiv          build/signoff-steps/grade133-equiv.log
   PASS  grade133-area           build/signoff-steps/grade133-area.log
   PASS  grade133-list           build/signoff-steps/grade133-list.log
   PASS  grade133-update-time    build/signoff-steps/grade133-update-time.log
   PASS  grade133-test-mend      build/signoff-steps/grade133-test-mend.log
   11 passed, 1 not passed

W24, the sign-off of ``flcs_133`` in that run, passed 30 checks, the lock
of the locked limits, frozen, goals and the record against W23 (23 items)
among them, with W23's slack, power and figures, and left the mutant bar
open under its ``tool:`` row: 24 of 30 caught and 19 of 20 in control
logic, with the release's survivors 2, 16, 19, 21, 23, 29 and 110. The
bench's twelve runs took 57.5 s of simulator CPU time, by the sum of the
simulator's own lines, against 39.5 s in W23 on the same bench; the
release run's other checks ran beside it.

The measurement run M21 in it passed every check. The figures were:
98.32% of 14,156 flops behind 634 gates, the 23 spare flops apart; the
four-state check; BIST at 133 MHz in 35,989 cycles, and with a stuck bit
of ``hist1``, which it named alone; scan shift of 7,334 bits on each of the
four chains; scan capture at 7.5 ns, latest output 16.068 ns slow and
11.212 ns fast against the 30 ns strobe; idle cell power 2.798 of
19.805 mW, 14.1% of full load at the typical corner and 14.4% at the slow
corner, and partial load 18.3% and 18.6%; IR drop at 1.25 times full-load
power 1.13% on ``VDD`` and 0.92% on ``VSS``; ``check-outline`` 53.45%;
spare distances 136.1, 285.2 and 418.1 um against 150, 300 and 450 um; the
macro clock advance 0.767 to 0.916 ns slow and 0.339 to 0.430 ns fast,
with every spare flop within 0.083 ns of the registers near it; the
equivalence checker EQUIVALENT; 878 spares in the list, none used; the
update time 22,556 cycles against the bound of 23,450; and the mend test,
in which both tasks fail on the unmended copy.

.. include:: ../doc/grade133_power_table.inc

.. include:: ../doc/grade133_ir_table.inc

The area of each stage against B9 follows. Before the spares B16 takes
1,588 um2 less than B9, against 991 um2 for B14, and 874 of its 2,451 hold
cells lead into the macros (B14: 763 of 3,038).

.. include:: ../doc/grade133_area_table.inc

``make views`` in the same clone wrote the twelve hand-off views, which
``scripts/check_views.py`` passed. The LEF abstract equals release 1.1's
byte for byte, the Liberty models, netlists and SDC files equal those of
the working runs, and the SPEF and GDS differ only in their dates. In the
slow Liberty model the ``min_clock_tree_path`` of ``clk_core`` is 1.97 ns
(release 1.1: 2.67 ns) and its ``max_clock_tree_path`` 2.99 ns (3.20 ns),
and the ``min_clock_tree_path`` of ``fe_clk`` is 2.59 ns (2.28 ns).

Since the level gave no ``SIGNOFF PASS``, no release run of the sign-off
command was made. The commits after af620f3 change records, documents and
the README only.

9 Not run
=========

``signoff run --release`` was not run, because no run gave ``SIGNOFF
PASS``. The kit's whole DRC deck with its extra rules was not run on B16's
GDS; on B14's and B12's GDS its extra rules' own table did not finish. The
kit's stricter antenna deck was not run on B16's GDS, and the grade's
timing was not checked at the typical corner outside sign-off. Sign-off's
early run of ``flcs_133`` is run by CI, not by ``make signoff``. No other
attempt at idle power was needed, since the first met the limit at both
corners.

10 Weaknesses and findings
==========================

* The ``fe_clk`` clock now crosses the die from its pad to the centre and
  back to the FIFO write side. Its latency at the write side rose by about
  0.24 ns after the tree, and the Liberty model's ``min_clock_tree_path``
  of ``fe_clk`` by 0.31 ns against release 1.1's. The front end's input
  budgets take it at every corner by sign-off's slack, where no front-end
  port is the worst path of any mode.
* The trims are ``sg13g2_buf_1`` cells on the free-running trunk's taps,
  so they toggle at idle; they are not clock tree cells by the tree
  report's rule, which names buffers by the tree builder's prefix.
* The advance hook adds trims up to four a macro and stops there; a tap
  that overshoots by more than that would leave the advance over
  the band, which the clock script then fails. One trim took 0.09 to
  0.13 ns off after the tree, so four take about 0.4 to 0.5 ns.
* The review row CG-2 kept the test clock muxes beside their pads for
  release 1.1, against a detour of the ``spi_sck`` and ``fe_clk`` domains;
  the grade keeps the ``spi_sck`` mux there, which the trunk reaches six
  levels below its root, so it does not draw the trunk's top.
* The weaknesses of the mend tests listed in the record of release 1.5,
  section 10, stand, since the bench is the same.
