..
   ===========================================================================
   release_1_1.rst : release 1.1, fill repair, faster bench and release run
   ===========================================================================

===========
Release 1.1
===========

1 Release commit
================

Release 1.1 is commit eb56d67, layout B9. The RTL, the synthesized netlist,
the layout database and its final DEF are those of release 1.0 (commit
0eaf5bd): the final DEF of the release run below equals release 1.0's byte
for byte. Release 1.1 changes the following, each in its own commit.

.. table:: Changes since release 1.0

   =========  ===============================================================
   Commit     Change
   =========  ===============================================================
   d737e4d    the GDS step takes out fill shapes closer than the fill space
              rule to other fill (section 4), with ``make test-fill``
   feb07e1    the scan shift measurement names the chains' latency in shift
              cycles, not flops
   4860eca    the testbench drops the time steps of its own: ``fe_clk`` sleeps
   to         while stopped, front-end inputs change on a ``clk_core`` edge,
   b870847    MOSI changes on the falling edge, and the update, review and
              workload runs overlap their table reads with the updates
              (section 5)
   eb56d67    ``runs/signoff.csv`` from W9 and the faster bench's windows
   =========  ===============================================================

The commits between them change records and documents only.

2 Release run
=============

``make signoff THREADS=6`` ran on a fresh clone of commit eb56d67 with an
empty build folder and an empty ``HOME``, with ``PDK_ROOT`` and
``FLOW_HOME`` set as in ``.ci/run`` and nothing else from the environment.
It rebuilt the chip from the RTL to the merged GDS, ran the whole sign-off
(W10), the project's measurements (M10) and the outline check, in 59 min
29 s from 07:55 to 08:55 UTC on 2026-12-24, while the kit's DRC deck of
section 4 and a continuous-integration run shared the machine. The DRC run
was held for the 36 s in which the bench ran. The step lines were the
following.

.. code-block:: text

   PASS  gds            build/signoff-steps/gds.log
   OPEN  signoff-run    build/signoff-steps/signoff-run.log SIGNOFF OPEN flcs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   PASS  measure        build/signoff-steps/measure.log
   PASS  check-outline  build/signoff-steps/check-outline.log
   3 passed, 1 not passed

``make`` ended with an error, since the sign-off step passes only with
``SIGNOFF PASS``. The verdict of release 1.1 is ``SIGNOFF OPEN``, and the
chip is not signed off. The sign-off step passed the same 29 checks as W8
(``runs/signoff_runs.rst``, section 10), the record check on the figures
that commit eb56d67 wrote into ``runs/signoff.csv`` among them. The open
item is the mutant bar under its ``tool:`` row, with the same 30 mutants
drawn and the same six survivors (``runs/mutants.rst``). Since the verdict
is not ``SIGNOFF PASS``, ``signoff run signoff/flcs.toml --release`` was not
run.

The figures of W10 and M10 against those of release 1.0 (W8 and M8) are
given in the following table. The README's table of targets was written
from W10 and M10 after this run.

.. table:: Release 1.0 (W8, M8) against release 1.1 (W10, M10)

   ===============================  ================  ================
   Figure                           W8 and M8         W10 and M10
   ===============================  ================  ================
   setup, func slow                 +0.710 ns         +0.710 ns
   setup, scan modes slow           +0.080 ns         +0.080 ns
   hold, fast                       +0.113 ns         +0.113 ns
   cells at synthesis               60,097            60,097
   placed cells                     78,820            78,820
   routed wire, vias                6.78 m, 676,913   6.78 m, 676,913
   IR drop, full load (sign-off)    0.43%             0.43%
   power, sign-off                  24.99 mW          24.98 mW
   cells, full, idle and partial    18.088, 2.490,    18.088, 2.490,
                                    3.259 mW          3.263 mW
   idle and partial share, typical  13.8%, 18.0%      13.8%, 18.0%
   gated flops                      98.32%            98.32%
   BIST cycles, fault run           35,993, found     35,993, found
   bench, simulator CPU time        43.4 s            29.2 s
   coverage, line and branch        99.1%, 97.7%      99.1%, 97.7%
   mutants, all and control         24, 19            24, 19
   ===============================  ================  ================

``.ci/run`` on a clean clone of commit eb56d67 with an empty ``HOME``
passed its five steps in 13 min 56 s.

3 Run at the fill repair (W9)
=============================

``make signoff THREADS=6`` ran first on a clean clone of commit 8427986,
which holds the fill repair but not the faster bench, from 06:44 to 07:51
UTC (66 min 53 s) with an empty build folder and an empty ``HOME``. It gave
``SIGNOFF OPEN`` with the same 29 checks passed as W8 and the mutant bar
open under its ``tool:`` row, ``3 passed, 1 not passed`` in the step lines,
and the measurement lines of M8 (M9, with the scan line's new wording). Its
sign-off figures equal W8's: setup +0.080 ns in the scan modes and +0.710
ns in the functional mode, hold +0.113 ns, 24.99 mW, IR drop 0.43%, DRC
and LVS clean. Its bench took 44.7 s of simulator CPU time, while the
bench's own speed-up was being measured beside it.

4 Fill spacing
==============

The kit's whole DRC deck with its extra rules found 324 fill spacing
markers (``M1Fil.b`` to ``M5Fil.b``) on the release 1.0 GDS, between fill
shapes of neighbouring pieces of the open area, each piece filled from its
own grid origin (``runs/release_1_0.rst``, section 5). The GDS step now
checks each layer's fill after its passes with a Euclidean space check
against the kit's fill space (0.42 um on Metal1 to Metal5, 3.0 um on the
top metals), shapes that touch included, and takes out every fill shape of
such a pair. It stops with an error if any pair is left. ``make test-fill``
gives the repair a case with a corner pair, a facing pair, a touching pair,
a pair just inside the rule and an array at the fill space, and fails when
the check misses touching shapes or the repair deletes nothing (both were
tried). On B9 the step took out the following shapes.

.. table:: Fill shapes taken out on B9

   ==========  ================  ===================
   Layer       Shapes removed    Density after
   ==========  ================  ===================
   Metal1      2                 46.7%
   Metal2      429               36.7%
   Metal3      56                46.0%
   Metal4      26                50.2%
   Metal5      34                50.9%
   TopMetal1   0                 53.0%
   TopMetal2   0                 50.6%
   ==========  ================  ===================

The densities are those of release 1.0 to the tenth of a percent. The GDS
of the release run equals the GDS on which the kit's deck ran below in
every record but the time stamps of the library and its cells.

The kit's whole DRC deck with its extra rules (``make drc-extra``, the
kit's ``run_drc.py`` with four parts and no density rules) ran on that GDS
from 06:43 to 10:36 UTC (13,979 s), held for the bench of W9 and W10. It
ended with exit code 1 and 7,074 markers in the following rules, none of
them a fill spacing rule.

.. table:: Kit DRC markers on the release 1.1 GDS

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

These are the markers of release 1.0 less its 324 fill spacing markers,
rule for rule and count for count, and they lie in recommended rules and in
the kit's own macro and the platform's bond pad layouts, as described in
the release 1.0 record, section 5.

5 Bench time
============

The README of release 1.0 gave the bench's run time as 38.9 s, below the
40 s goal. That was the time the bench check took in W8, not the sum of the
runs' simulator CPU time, which is the figure the goal counts. Sign-off
gave that sum as 43.4 s in W8 (``the runs took 43 s in all``), so release
1.0 missed the goal. The perf profile of the multitau and bist runs showed
about half of the simulator's time in the evaluation of its active-region
triggers, most of them the 525 gated clocks of the FIFO words, so the cost
follows the number of time steps and the simulated time. The bench was
changed to add no time steps of its own and to overlap table reads with
the updates, with every check kept. The following table gives each run's
CPU time in two bench-only sign-off runs, one after the other on the same
loaded machine.

.. table:: Simulator CPU time by run, in seconds

   ==========  ============  ============
   Run         Before        After
   ==========  ============  ============
   workload    3.37          2.19
   idle        2.48          2.06
   partial     2.17          1.64
   resets      5.42          3.47
   spi         2.45          1.74
   collide     1.68          1.31
   update      4.76          2.98
   overflow    1.42          1.17
   bist        4.01          3.10
   multitau    8.01          6.15
   review      3.92          2.98
   all         39.7          28.8
   ==========  ============  ============

Repeated runs on the shared machine gave 39.3 to 45.2 s before and 28.8 to
34.6 s after. The simulated time fell from 11.16 to 10.53 ms. The power
windows keep their lengths and start 1.26 us earlier, since the offsets,
loss counters and update registers now take one SPI frame each. Line and
branch coverage stayed at 99.1% and 97.7% with the same 19 lines
uncovered, and the mutant check on the default draw caught the same 24 of
30 and 19 of 20 with the same six survivors, in a bench, coverage and
mutant run of sign-off. The bench-only run before the release run gave
28.5 s, gate simulation of both netlists passed and the power check read
24.98 mW.

The bench has these weaknesses, found while it was changed. In the review
run the place where ``CTRL.fe_reset`` lands in the table copy is printed,
and the new check fails only when the reads leave no time to send it. The
second update's weight read in the update run lies about 70 us before
detector 1's copy, so a faster update engine would shrink that margin, and
an overlap would then fail the compare. ``fe_clk`` runs idle for about 1 ms
over the runs, and MOSI changes on the falling edge in every run but the
spi run, which sets its own launch times.

6 Open
======

* the mutant bar (section 2), under its ``tool:`` row, whose reason now
  names the prover's fixed CPU limits (``runs/mutants.rst``);
* global route overflow of 3 tracks on 2 gcell edges of B9, 15 on 14 after
  the timing repair, cleared by the detailed router; C27 and C28 put the
  corridor's macro edges on the gcell grid and gave 8 (correlator corridor
  record);
* the recommended pad rules and the markers inside the kit's and the
  platform's cells of the kit's extra DRC rules (section 4), which the
  design does not draw.
