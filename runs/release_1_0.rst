..
   ===========================================================================
   release_1_0.rst : release 1.0, its rebuild from a clean clone and its walk
   ===========================================================================

===========
Release 1.0
===========

1 Release commit
================

Release 1.0 is commit 0eaf5bd, layout B9. B9 is layout B8 with the smaller
global route cuts of run C22 (correlator corridor record, section 6): the
RTL, synthesis, floorplan, placement and clock trees are B8's, and the
routing and the repairs made at global route differ. The commits after
0eaf5bd change records and documents, and the step line of ``make
signoff`` (section 6). None of them changes an input of the layout or of
sign-off.

2 Release run
=============

``make signoff THREADS=6`` ran on a fresh clone of commit 0eaf5bd with an
empty build folder and an empty ``HOME``, with ``PDK_ROOT`` and
``FLOW_HOME`` set as in ``.ci/run`` and nothing else from the environment.
It rebuilt the chip from the RTL to the merged GDS, ran the whole sign-off
(W8), the project's measurements (M8) and the outline check, in 58 min 50 s
from 01:44 to 02:43 UTC on 2026-12-24, while other runs shared the machine.
Those runs were held for the 40 s in which the bench ran. The step lines
were the following.

.. code-block:: text

   PASS  gds            build/signoff-steps/gds.log
   PASS  signoff-run    build/signoff-steps/signoff-run.log SIGNOFF OPEN flcs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   PASS  measure        build/signoff-steps/measure.log
   PASS  check-outline  build/signoff-steps/check-outline.log
   4 passed, 0 failed

The sign-off step was counted as passed because the sign-off command ends
without an error on ``SIGNOFF OPEN``. The Makefile was changed after the
release so that this step passes only with ``SIGNOFF PASS`` (section 6).
The verdict of release 1.0 is ``SIGNOFF OPEN``, and the chip is not signed
off. The sign-off step's lines were the following.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         11 of 11 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  electrical   37 of 37 items passed, 183 s
   PASS  crossings    18 of 18 items passed, 193 s
   PASS  corners      18 of 18 items passed, 197 s
   PASS  slack        78 of 78 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  clocks       32 of 32 items passed, 343 s
   PASS  constrained  33 of 33 items passed, 343 s
   PASS  exceptions   3 of 3 items passed, 344 s
   PASS  sdc          44 of 44 items passed, 344 s
   PASS  macros       19 of 19 items passed, 383 s
   PASS  gatesim      22 of 22 items passed, 414 s
   PASS  power        5 of 5 items passed, 552 s
   PASS  routing      6 of 6 items passed, 611 s
   PASS  ir           2 of 2 items passed, 672 s
   OPEN  mutants      1 of 2 items passed, 689 s
   PASS  rtl          7 of 7 items passed, 1079 s
   PASS  lvs          27 of 27 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 1623 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN flcs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The open item is the mutant bar, under the row of ``signoff/pending`` that
starts with ``tool:``: 24 of 30 caught on the default draw (26 needed) and
19 of 20 in control logic (14 needed), with the same six survivors as in W6
and W7 (``runs/mutants.rst``). The record check passed on the figures that
``runs/signoff.csv`` holds from W7. The whole-run figures are given in the
sign-off run record, section 9, and M8's result lines in the measurements
document, section 10.

Since the verdict is not ``SIGNOFF PASS``, ``signoff run signoff/flcs.toml
--release`` was not run.

3 Figures against the README
============================

The README's table of targets was written from W8 and M8 after this run.
The figures that the README had given from W7 and M7 on layout B8 compare
with the release run as follows.

.. table:: B8 (W7, M7) against the release run (W8, M8)

   ===============================  ================  ================
   Figure                           B8, W7 and M7     B9, W8 and M8
   ===============================  ================  ================
   setup, func slow                 +0.523 ns         +0.710 ns
   setup, scan modes slow           +0.134 ns         +0.080 ns
   hold, fast                       +0.112 ns         +0.113 ns
   cells at synthesis               60,097            60,097
   placed cells                     78,756            78,820
   utilization                      53.27%            53.29%
   routed wire                      6.80 m            6.78 m
   global route overflow, first     228 tracks        3 tracks
   IR drop, full load (sign-off)    0.43%             0.43%
   IR drop at 1.25 x, VDD and VSS   1.25%, 1.13%      1.26%, 1.10%
   power, sign-off                  24.99 mW          24.99 mW
   idle and partial share, typical  13.7%, 18.0%      13.8%, 18.0%
   gated flops                      98.32%            98.32%
   BIST cycles, fault run           35,993, found     35,993, found
   bench run time                   45 s              38.9 s
   coverage, line and branch        99.1%, 97.7%      99.1%, 97.7%
   mutants, all and control         24, 19            24, 19
   ===============================  ================  ================

The bench time of W7 was read on a loaded machine, and W8's with the other
runs held. W8's 38.9 s is the time of the bench check, not the sum of the
runs' simulator CPU time that the 40 s goal counts, which sign-off gave as
43.4 s in W8, so release 1.0 missed the goal (release 1.1 record, section 5).

4 Runs before the release run
=============================

Two other runs of ``make signoff`` were started on clean clones the same
day and are not counted as release runs. The first, at commit e2e02c5 on
layout B8, built the GDS (its final DEF equal to B8's) and was stopped in
the sign-off step when the cuts of C22 were taken into the flow. The
second, at commit 98dbeb1 on layout B9, ran to the end with the same layout
(the same final DEF as the release run) and gave ``SIGNOFF OPEN`` with the
same figures, but in a clone placed where sign-off found no locked limits
to compare, so its lock check was not applicable. The release run was made
in a clone where the lock check ran, and passed.

5 Checks on the release GDS outside sign-off
============================================

Both ran on the GDS of the commit 98dbeb1 run, whose final DEF is the
release run's, byte for byte. The two GDS files have the same size and
differ in 4,356 bytes, which were not traced further.

The kit's stricter antenna deck, the copy of the kit's antenna rules that
the sign-off command's closing notes give for IHP SG13G2, which sees nets
that the kit's own deck passes, such as those into the pads' inputs, ran in
52 min with KLayout in batch mode and reported no violation (0 items from
the rules Ant.a, Ant.c and Ant.e to Ant.i).

The kit's whole DRC deck with its extra rules (the command of ``make
drc-extra``: the kit's ``run_drc.py`` with four parts and no density rules,
started by hand on that GDS) ran from 01:33 to
05:21 UTC (13,670 s). The extra rules' own deck (``sg13g2_maximal``) took
all of that time; every other table had finished by 02:40. The script ended
with exit code 1 and 7,398 markers in 15 rules, given in the following
table.

.. table:: Kit DRC markers on the release GDS

   ===========================  =========  ===============================================
   Rules                        Markers    Where and what
   ===========================  =========  ===============================================
   ``M1Fil.b`` to ``M5Fil.b``   324        metal fill closer than 0.42 um to other fill
                                           (0.06 to 0.42 um): 258 on Metal2, 33, 14 and
                                           18 on Metal3 to Metal5 and 1 on Metal1, 321
                                           of them among the standard cells
   ``Pad.fR_M2`` to             732        recommended minimum exit length of 7 um:
   ``Pad.fR_TM2``                          one a layer at each of the 60 bond pads, and
                                           Metal2 and TopMetal2 shapes beside them
   ``Pad.kR``                   576        recommended: no TopVia2 under a pad, inside
                                           the flow platform's bond pad cell
   ``Pad.d1R``                  130        recommended pad to Activ space of 11.2 um,
                                           at the east pads
   ``M2.c1``                    4          Metal2 end cap on Via1, inside the kit's
                                           two-port SRAM row decoder
   ``metal1_pin_Offgrid``       5,632      ``metal1_pin`` shapes off the 5 nm grid,
                                           all inside the kit's SRAM macros (1,536 in
                                           their cells, 1,024 at each 256x64 macro in
                                           the top cell)
   ===========================  =========  ===============================================

The other 35 tables of the main deck, with the angle, forbidden and pin
tables, gave no marker. The recommended rules (names ending in ``R``) are
not required, and the ``M2.c1`` and off-grid markers lie in the kit's own
macro layouts, which the design does not draw. The fill markers are the
design's: the fill step (``flow/gds.py``) keeps each fill shape 0.45 um
plus 50 nm from drawn metal and earlier fill, yet 324 shapes come closer.
Sign-off's deck, without the extra rules, does not check this spacing and
passed. Four of the markers were read back from the GDS, and in each the
two shapes are fill of the same pass: two pairs of 1 x 1 um Metal2 squares
0.31 and 0.33 um apart corner to corner at (2039.5, 1687.6) and (1587.1,
2059.8) um, two 4 x 1 um Metal3 bars 0.32 um apart corner to corner at
(698.4, 1358.5) um, and two 1 x 4 um Metal4 bars 0.35 um apart at (1377.7,
2077.8) um. The fill step
gives each piece of the open area its own grid origin and keeps every shape
inside its piece, but two pieces can meet at a corner or lie closer than
the fill space, so their shapes come closer than the space. Shrinking each
piece by half the space before it is filled would keep fill of different
pieces apart. None of these markers was changed in release 1.0, and the
fill spacing stays open.

6 A new checkout
================

The README was followed from a clean clone as a new user would, from its
first steps to ``make signoff``, and what that showed was fixed in these
commits before the release:

* the README gained its first steps (``PDK_ROOT``, ``FLOW_HOME`` and
  ``PYTHON_EXE``, ``.ci/run`` as the first check, ``make`` alone places),
  what ``make ci`` measures, that ``gds`` includes the final timing, that
  ``measure`` and ``ir-maps`` need a built layout, the thread settings and
  the targets that rewrite committed files (2663fb0, e0f8760);
* the run table, the sign-off run record, the measurements, the plan and
  the integration notes were made to agree with their rows and runs
  (f9d46a9, 39786a5, 5f74c7b, 6949d70, 3b01e0c);
* the Makefile stops at once when ``PDK_ROOT`` is unset, in place of
  synthesizing without sources; placement runs once for its two outputs;
  and ``make drc-extra`` takes ``python3`` when ``PYTHON_EXE`` is unset
  (e2e02c5);
* the tools notes list every make target with its tool (4a88fa0), and the
  README says that a dry run of ``make signoff`` gives no verdict, with the
  placement record and the review table's status section worded to match
  their contents (8fb0d72);
* the README says that make stops when ``PDK_ROOT`` is unset (0eaf5bd).

The release run itself was the walk's last step. It showed that ``make
signoff`` printed ``PASS`` for the sign-off step beside ``SIGNOFF OPEN``,
which commit bd11689 changed after the release: the step now reads ``OPEN``
and is not counted as passed. A dry run with the change printed the step as
``OPEN`` and ``3 passed, 1 not passed``. ``.ci/run`` on a clean clone of
commit e2e02c5 with an empty ``HOME`` passed its five steps in 12 min 15 s.

7 Open
======

* the mutant bar (section 2), under its ``tool:`` row;
* global route overflow of 3 tracks on 2 gcell edges of B9, 15 on 14 after
  the timing repair, cleared by the detailed router (correlator corridor
  record);
* 324 fill spacing markers of the kit's extra DRC rules (section 5), between
  fill shapes of neighbouring pieces of the open area.
