..
   ===========================================================================
   release_1_5.rst : speed grade mends, layout B14, release 1.5
   ===========================================================================

=====================================
Speed grade mends, release 1.5
=====================================

1 Faults
========

Release 1.4 (layout B13, level ``flcs_133``) had two faults of its
function, both inherited from release 1.1's RTL.

The update engine set the hold of a snapshot or table switch as soon as
the 640-cycle gap after the previous hold had run out, and the gap was
loaded only when a hold was released. After ``CTRL.run`` rose, the FIFOs
could still hold up to 255 records that had waited while it was 0, and an
update that started then, or one that was already set while run was 0,
held both photon paths on those FIFOs. The 217 records of the hold then
overflowed them while the core was running, which the interface (section
4) does not allow. The plan's FIFO depth table took a drained FIFO for
granted.

The MAC lanes flagged a product in ``FLAGS.sat`` only when its sum went
beyond the 48-bit range. A sum that landed exactly on a limit was kept
there like a saturated one, but set no flag. The reference model and the
bench's scoreboard had the same rule, so no case and no run showed it.

2 Mend
======

Both mends are patches of the grade's copy, applied after its other
patches: ``grade133/rtl_mend.patch`` for the RTL and
``grade133/tb_mend.patch`` for the bench. The frozen RTL and bench stay
as they are. Since the grade is a layout of its own from synthesis on, the
mended copy was laid out anew (B14) in place of an ECO on B13.

The update engine now sets a hold only while ``run`` is 1 and was 1 in the
cycle before, and loads the gap when ``run`` rises as well as at a
release, so every hold starts 640 cycles after the paths last resumed. A
hold that the paths have not both reached is given up when ``run`` falls,
and the engine waits again. The engine's control gate opens for the cycle
in which ``run`` changes, so it sees every edge. The MAC lanes set the
flag of a product when the written sum is at either limit and the old
value was at neither. The model (``model/flcs_model/correlator.py``) and
the bench's scoreboard take the same rule, and the case generator still
writes every committed case byte for byte.

The bench patch adds two tasks. Sign-off allows a bench twelve runs, which
the grade's already had, so each runs at the end of the run whose subject
it extends, from an ``rst_n`` of its own: ``resume`` after ``overflow`` and
``sat_limit`` after ``multitau``. ``+test=resume`` and ``+test=sat_limit``
run them alone. The first whole sign-off run W20 still had them as runs of
their own and failed sign-off's design check on it (``fail bench/runs: 14
runs (at most 12)``), which the change answered. ``resume`` lets
``CTRL.run`` rise with
``CTRL = 0x0000_0007`` on FIFOs that filled while it was 0: in case a at
the port's highest rate with about 180 records waiting, in cases b and c
at 20 Mcps after about 2,640 stopped cycles that fill both FIFOs, with the
update pending before the rise in case c. The losses must equal those that
the overflow run's admission reference gives for the stopped core, the
loss flags must stay clear after the rise, and each update must complete
with the histograms, ``BIN_COUNT`` and three lags as the scoreboard gives
them. ``sat_limit`` brings lag 0's accumulators exactly to both limits,
holds limits that the host wrote against products of either sign, and
stops every product one short of a limit in its last bin. ``make
grade133-test-mend`` builds the copy without the RTL mend and requires
each run to fail with its own first line, which it did at 7.5 ns:

.. code-block:: text

   GRADE133 MEND PASS: resume at 7.5 ns, 2.9 s: BENCH FAIL 120434.2 ns: LOST0 after CTRL.run rose,
       case a at 0x0008 read 0x00000066, expected 0x00000000
   GRADE133 MEND PASS: sat_limit at 7.5 ns, 0.7 s: BENCH FAIL 38251.0 ns: FLAGS.sat with lag 0 at its
       limits, P0 and P2 landing on them at 0x0004 read 0x00000000, expected 0x00000500

Case a lost 102 photons of each detector and 3 strobes on the unmended
copy. Run whole on that copy, ``overflow`` ended with 176 checks and 36
failures and ``multitau`` with 968 and 4, each first at the same line. The same target on the mended copy fails with ``did not fail`` for
both runs, and with a time limit of 1 s it fails with ``ended without its
verdict``. All fourteen bench runs pass on the mended copy at 7.5 ns
(``make grade133-bench``, 59.1 s of wall time), and the two new runs also
at seeds 1 to 5 and at 8.333 ns. The model's new tests fail on the old
model.

3 Update time
=============

``make grade133-update-time`` binds ``scripts/measure/update_time_probe.sv``
into the update engine in the workload run and prints the cycles of each
update and of each of its holds. It fails without ``BENCH PASS``, without
an update that ends, or above the plan's bound of 23,450 cycles (plan,
section 3.3), and failed as it should with the bound set to 20,000. Run U1,
at commit 6ce6756, on the mended copy at 7.5 ns with 64-cycle bins at full
load, gave the following lines.

.. code-block:: text

   UPDATE hold_start 1
   UPDATE hold_cycles 530
   UPDATE hold_start 10364 after_release 9833
   UPDATE hold_cycles 573
   UPDATE hold_start 11578 after_release 641
   UPDATE hold_cycles 571
   UPDATE hold_start 21976 after_release 9827
   UPDATE hold_cycles 578
   UPDATE cycles 22556
   UPDATE TIME PASS: longest update 22556 cycles, bound 23450

The workload sets ``upd_auto`` 16 bins after ``run``, so its update starts
with no wait before its first hold. An update that follows another one
waits 640 cycles more before its first snapshot, which the bound holds.
The requirement gives about 12,000 cycles at two multipliers and a time
inversely proportional to their number, about 24,000 at the design's one.

4 Continuous integration
========================

CI ran the early sign-off only for release 1.1's placement, and the bench
of the levels ``flcs`` and ``flcs_eco1`` alone. The step ``ci-early``
(``make early-levels``) now runs sign-off's early check of ``flcs_spare``
on the release's synthesis, of ``flcs_eco1`` and ``flcs_eco1_metal`` on
ECO 1's, and of ``flcs_133`` on the grade's, one after the other whatever
the verdict of the one before, and fails when any of them fails. ``flcs``
keeps its early run on the placed DEF in ``ci-flow``. The grade's step
runs sign-off's bench check and ``grade133-test-mend`` as well. The spare
and metal levels have the design and bench of ``flcs`` and ``flcs_eco1``,
whose bench CI already runs.

The four early runs took 3 min 12 s on this machine, each ``SIGNOFF
PARTIAL`` with lock, constrained, sdc and exceptions passed. The step
failed on a netlist that is not there (``SIGNOFF ERROR``) and on a copy of
the grade's functional SDC with one false path to a pin that does not
exist:

.. code-block:: text

   FAIL  sdc          43 of 44 items passed, 40 s
           fail read/func: .../flcs_func.sdc:110: pin 'u_core/u_no_such_unit/q_reg/D' not found
   FAIL  exceptions   2 of 3 items passed, 40 s
   SIGNOFF FAIL flcs_133 (not signed off): 2 passed; failed: sdc, exceptions; ...
   EARLY FAIL build/probe/bad/flcs_133.toml

``.ci/run`` on a clean clone with an empty ``HOME`` passed its nine steps at
commit 7f5cc37 in 21 min 47 s, with one DRC deck running beside it, and in
24 min 39 s in a first run beside a layout rebuild, against 13 min 53 s for
the eight steps of release 1.4. That is 1 min 47 s over the 20-minute aim,
listed in ``signoff/pending`` under ``ci_time``.

5 Layout B14
============

B14 is the mended copy laid out by the grade's flow unchanged, from
synthesis at 7.5 ns to the GDS (``make grade133-gds``, ``THREADS=8``), on
release 1.1's core with the macro clock advance, the spares by the room
and register-leaf rules, and the grade's constraints. Synthesis gave
61,128 cells (B13: 60,595) with a worst slack of -1.331 ns on its own wire
estimate (B13: -1.357 ns). The spare plan found room for the 45 groups
that its rules want, 23 of them for the control flops and 22 for the rest,
with 23 spare flops (B13: 47 groups, 24 flops), and the routed utilization
is 53.46%. Every control flop has a group within 134.4 um, every cell one
within 284.8 um and a spare flop within 415.5 um, and groups g07 and g12
have no register-tree leaf within 200 um, so no flop. The global route
left 4 overflow tracks on 4 gcell edges, none short of tracks, and the
detailed router cleared them.

The flow's own timing of B14's final database (``make
grade133-final-timing``) is given in ns in the following table against
B13's.

.. table:: Flow timing of B13 and B14 (ns)

   ======  ==========  ==========  ==========  ==========  =========
   Run     func        capture     shift       mbist       Hold
   ======  ==========  ==========  ==========  ==========  =========
   B13     +0.446      +0.271      +0.271      +0.446      +0.097
   B14     +0.226      +0.226      +0.487      +0.226      +0.100
   ======  ==========  ==========  ==========  ==========  =========

The flow's worst path of B14 in ``func``, ``capture`` and ``mbist`` runs
inside the correlator's schedule (``u_sched.stage[2]`` to
``next_b_nonzero``), which the mends do not touch, and the scan modes'
worst is the ``rst_n`` reach. Sign-off's figures follow in section 6.

6 Sign-off
==========

W20 was the first whole sign-off run of ``flcs_133`` on B14, with
``--record``, from 20:13 to 20:49 UTC. It passed 28 checks, frozen and
goals among them, failed the design check on the bench's fourteen runs
(section 2), and left the mutant bar open under its ``tool:`` row:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/runs: 14 runs (at most 12)
   OPEN  mutants      1 of 2 items passed, 910 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1940 s
   PASS  lvs          27 of 27 items passed, 2095 s
   figures: ... synth_cells=61101 cell_area_um2=1.5419e+06 power_mw=27.473 period_ns=7.5
            setup_slack_ns=0.20708 hold_slack_ns=0.11299 max_delays_ns=7
   SIGNOFF FAIL flcs_133 (not signed off): 28 passed; failed: design; open: mutants

Sign-off's worst slack of each mode and corner is given in ns in the
following table against W19 on B13. Setup includes the checks of clock
gates, and the scan modes' ``rst_n`` paths are the recovery checks against
the 7.0 ns bound.

.. table:: Sign-off slack of B13 (W19) and B14 (W20)

   =======  ======  ==========  ==========  ==========  ==========  ==========  ==========
   Mode     Corner  Setup,      Setup,      Recovery,   Recovery,   Hold,       Hold,
                    W19         W20         W19         W20         W19         W20
   =======  ======  ==========  ==========  ==========  ==========  ==========  ==========
   func     slow    +0.379      +0.207      +1.034      +1.411      +0.287      +0.310
   func     typ     +2.780      +2.520      +3.457      +3.670      +0.197      +0.190
   func     fast    +2.785      +2.621      +4.820      +4.948      +0.111      +0.113
   shift    slow    +4.764      +4.343      +0.058      +0.308      +0.287      +0.310
   shift    fast    +6.040      +5.881      +4.221      +4.310      +0.111      +0.113
   capture  slow    +0.185      +0.207      +0.058      +0.308      +0.287      +0.310
   capture  typ     +1.553      +1.613      +2.737      +2.859      +0.197      +0.190
   capture  fast    +2.252      +2.181      +4.221      +4.310      +0.111      +0.113
   mbist    slow    +0.442      +0.207      +1.034      +1.411      +0.287      +0.310
   mbist    fast    +2.785      +2.621      +4.820      +4.948      +0.111      +0.113
   =======  ======  ==========  ==========  ==========  ==========  ==========  ==========

The binding path at the slow corner in ``func``, ``capture`` and ``mbist``
is the enable of ``hist1``'s macro gate, from ``u_regs.cap_addr[14]`` to
``u_photon1.u_hist.u_macro_gate``, the class that bound W19 in ``func``
(+0.379 ns). It loses 0.17 ns against B13 to its placement, and every mode
keeps positive slack. The scan modes' ``rst_n`` reach gained 0.25 ns and
is no longer the level's smallest margin.

The mutant draw held the release's mutants, 24 of 30 caught, but 18 of 20
in control logic: mutant 109 (``u_photon0.held`` taken from
``pipeline_empty`` alone) survived with the release's survivors 2, 16, 19,
21, 23, 29 and 110. The run ``update`` had caught it since W19. It stops
the core while a burst fills the FIFOs and sends the update command
680 ns after the resume, so that the snapshot of detector 0 falls while
detector 0 waits at a strobe for room in the bin queue and detector 1
reaches the hold bin first. With the mend the hold cannot be set before
640 cycles after the resume, and since detector 0's weights were zero, the
correlator had finished the burst's bins about 636 cycles after the
resume, so the case was no longer reached. The bench patch now writes
detector 0's weights at the burst's microtimes, and the scoreboard's table
with them, so that the stall lasts about 2,800 cycles: the hold is set for
bin 48, 642 cycles after the resume, while detector 0 waits at the strobe
that closes bin 47, and detector 1 reaches bin 48 98 cycles later. On a
copy with the mutant the run fails at its existing word-for-word check of
detector 0's switched table, at seeds 2 to 7 alike:

.. code-block:: text

   BENCH FAIL 589076.6 ns: wgt0 at 0x1401 read 0xffbd004f, expected 0xffc1004b
   1006716.6 ns: 364 checks, 12 failures

The run now also fails when its first snapshot falls outside the burst's
bins, which it did with the command sent 40 us late (``first snapshot at
bin 129, outside the burst's bins 8 to 127``).

7 Release run
=============

Release 1.5 is commit 7f5cc37. ``make signoff`` on a clean clone at that
commit with an empty ``HOME`` and ``THREADS=6`` ran from 21:51 to 23:08
UTC (1 h 17 min). It built the grade to GDS beside release 1.1's layout and
spare base, and the three final DEF files equal those of B14, B9 and B11
of the working runs byte for byte. Its step lines follow.

.. code-block:: text

   PASS  release-1.5             build/signoff-steps/release-1.5.log
   OPEN  grade133-signoff-run    ... SIGNOFF OPEN flcs_133 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   FAIL  grade133-measure        build/signoff-steps/grade133-measure.log
   PASS  grade133-ir-maps        build/signoff-steps/grade133-ir-maps.log
   PASS  grade133-outline        build/signoff-steps/grade133-outline.log
   PASS  grade133-distance       build/signoff-steps/grade133-distance.log
   PASS  grade133-clock          build/signoff-steps/grade133-clock.log
   PASS  grade133-equiv          build/signoff-steps/grade133-equiv.log
   PASS  grade133-area           build/signoff-steps/grade133-area.log
   PASS  grade133-list           build/signoff-steps/grade133-list.log
   PASS  grade133-update-time    build/signoff-steps/grade133-update-time.log
   PASS  grade133-test-mend      build/signoff-steps/grade133-test-mend.log
   10 passed, 2 not passed

W22, the sign-off of ``flcs_133`` in that run, passed 30 checks, the record
against W20 (23 items), frozen and goals among them, with W20's slack,
power and figures, and left the mutant bar open under its ``tool:`` row:
24 of 30 caught and 19 of 20 in control logic, with the release's
survivors 2, 16, 19, 21, 23, 29 and 110, so mutant 109 is caught again.
The bench's twelve runs took 46 s of simulator CPU time. An earlier
release run at commit 86cd705, before the update run's change, was
stopped during its measurements once its sign-off (W21) had shown mutant
109 surviving again; its figures are not used.

The measurement run M18 in it passed every check but one. The figures
were: 98.32% of 14,156 flops behind 634 gates, the 23 spare flops apart;
the four-state check; BIST at 133 MHz in 35,989 cycles, and with a stuck
bit of ``hist1``, which it named alone; scan shift of 7,334 bits on each of
the four chains; scan capture at 7.5 ns, latest output 16.074 ns slow and
11.313 ns fast against the 30 ns strobe; IR drop at 1.25 times full-load
power 1.47% on ``VDD`` and 1.67% on ``VSS``; ``check-outline`` 53.46%;
spare distances 136.1, 285.2 and 422.2 um against 150, 300 and 450 um;
the macro clock advance 0.71 to 0.95 ns slow and 0.30 to 0.46 ns fast,
with every spare flop within 0.155 ns of the registers near it; the
equivalence checker EQUIVALENT. The power check failed:

.. code-block:: text

   MEASURE power FAIL: idle 15.1 %, partial 19.2 % of full load; idle 15.1 % > 15 %
       (cells 19.937 / 3.011 / 3.824 mW full / idle / partial, idle macro cycles 0)

.. include:: ../doc/grade133_power_table.inc

.. include:: ../doc/grade133_ir_table.inc

The area of each stage against B9 and B11 follows. Before the spares B14
takes 991 um2 less than B9, against 5,341 um2 for B13, and 763 of its hold
cells lead into the macros (B13: 734).

.. include:: ../doc/grade133_area_table.inc

8 Idle power
============

B13 rebuilt from commit de61499 gave its 14.4% again (2.872 of
19.934 mW), so the measurement is repeatable and the rise is B14's. The
idle clock power rose from 1.880 to 1.985 mW, and the project's tree
report puts it in the free-running trunk of the core clock, the tree that
runs in every cycle from the root to the unit gates and the ungated
registers: 1.091 mW on B13 and 1.219 mW on B14. The tree builder gave
that net 90 buffers on B13 and 110 on B14 for the same 151 sinks, and
those buffers alone draw 0.878 and 0.992 mW, 0.115 mW of the 0.139 mW
rise. The mends add one flop, behind the update engine's control gate,
and combinational logic in the MAC lanes, which idles with them. The miss
is listed in ``signoff/pending`` under ``idle_power``. A grade layout that
holds the trunk's buffering to B13's was not run.

9 Not run
=========

``signoff run --release`` was not run, because no run gave ``SIGNOFF
PASS``. The kit's whole DRC deck with its extra rules was started on B14's
GDS at 20:52 UTC beside the other runs (``make grade133-drc-extra``). Its
37 tables gave 6,364 markers, the count that the same tables gave on B12
and B13, but the extra rules' own table (``sg13g2_maximal``) had not
finished after 3 h 30 min, when this release was recorded, so B14 has no
complete run of the deck.
The kit's stricter antenna deck was not run on B14's GDS, and the grade's
timing was not checked at the typical corner outside sign-off. Sign-off's
early runs of every level were run by the CI step, not by ``make
signoff``.

10 Weaknesses
=============

The following weaknesses of the new tests were found by reasoning and by
probes on copies of the mended RTL.

* The full-FIFO cases of ``resume`` pause the records from about 5.8 us
  before the ``CTRL`` write's request edge to 25 core and 5 ``fe_clk``
  cycles after it, so that the records that met the stopped core are
  known. The three ``fe_clk`` cycles after a resumption in which the
  interface allows a loss are therefore never exercised.
* Every update in ``resume`` finds a singular matrix and keeps its tables,
  so no table switch follows a resumption, and no run lets ``CTRL.run``
  fall while an update runs.
* With the give-up of a hold removed and holds set while ``CTRL.run`` is 0,
  only case c fails. With holds set while ``CTRL.run`` is 0 and the give-up
  kept, every case passes: the give-up reloads the gap, which leaves the
  fault a window of one cycle.
* ``STATUS.switch`` is not checked while an update waits with ``CTRL.run``
  at 0.
* The update run catches mutant 109 for a hold set between about 590 and
  740 cycles after its resume, against 642 in the design. A change of the
  correlator's lag timing or of the bin queue's stall margin could move
  the case out again, and the run's new check only catches a snapshot
  outside the burst's bins. No other run catches mutant 109.
* ``make grade133-update-time`` measures one update, with no wait before
  its first hold; the wait of a back-to-back update rests on the plan's
  arithmetic.
