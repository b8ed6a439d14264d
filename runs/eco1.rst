..
   ===========================================================================
   eco1.rst : ECO 1, memory access refused in the cycle a BIST ends
   ===========================================================================

=====
ECO 1
=====

1 Fault
=======

In release 1.1 (commit eb56d67, layout B9) the BIST controller drops
``bist_busy`` and raises ``bist_done`` in the same core cycle, and the clear
sequencer registers the clear that the BIST owes (``clear_pending``) one
cycle later. In that one cycle ``memory_blocked`` in ``flcs_regs`` was low,
so a host memory access decoded then was not refused and set no flag. A
read of a word that the clear leaves alone (the species half of ``pat``)
returned the pattern that the BIST had left there, and an access to a table
that the clear writes waited for its grant behind the 512-cycle clear, far
beyond the 24 cycles that a request may take, so that a read missed its
frame and the next request could overtake a write. The interface
specification says that no port accepts a transfer while the logic behind
it is in reset, and the clear after a BIST is such a state. Release 1.1
listed the fault in the interface specification, section 10.

2 Failing test on the frozen RTL
================================

The bench patch ``eco/eco1/tb.patch`` adds the run ``bist_end``. Cycle 0 is
the cycle in which the ``CMD`` write that starts the BIST reaches the core.
By the interface specification, section 6.3, ``bist_busy`` is set in cycles
2 to 35,986, the BIST ends in cycle 35,987 (F), the clear is pending in F+1
and writes in F+2 to F+513, and memory is served again from F+514. The bench
measures the ``clk_core`` period from its own clock and puts the request
edge of the ``CMD`` write half a period from a ``clk_core`` edge. The
request edge of each access frame (the 24th rising edge of a read, the 56th
of a single-word write) lies a whole number of periods later, so every
request crosses into the core with the same latency, and a frame whose edge
misses its planned time by more than 10 ps fails the run. Ten BISTs each
carry one access at F+j and one of the same kind at F+514+j, for j = -2,
-1, +1, +2 and 0, a read and a write each. Reads go to ``pat`` word 511,
which the clear leaves alone, and writes to ``wgt1`` words 510 and 511,
which it zeroes. Every access up to the end of the clear must be refused
(read 0, write nothing), the one at the end of the BIST must raise ``irq``
for ``FLAGS.access_err`` within 40 cycles, and the accesses from F+514 on
must be served. The refused-to-served change at the clear's end must
therefore fall on the first cycle after it, which shows that the frames
land on the cycles that the arithmetic gives. The run makes 86 checks.

``make eco1-test-frozen`` builds the bench with the frozen RTL and passes
only if the run fails and its first failure is the access at F. Its line
was the following.

.. code-block:: text

   ECO1 FROZEN PASS: BENCH FAIL 2887880.3 ns: read at BIST end +0 at 0x21ff read 0xaaaaaaaa, expected 0x00000000

The accesses at F-2, F-1, F+1 and F+2 passed on the frozen RTL. With the
bench's error limit raised, the write at F was caught as well (no flag, and
the word written was lost behind the next request), and the RTL's own
assertion that a request completes within 24 cycles stopped the run. Run on
the patched copy (``ECO1_TEST_SRC=build/eco1/src``), the check failed as it
must, since the run passed. The same patch turns the printed landing of
``CTRL.fe_reset`` in the review run into a check: the landing must lie 124.7
to 4,148.5 ns after the switch strobe, the window in which the write acts
inside the table copy whatever the input and synchronizer delays. It lands
at 475.5 ns, and a copy with the landing moved 400 ns earlier failed with
``CTRL.fe_reset landed 75.5 ns after the switch strobe, outside the table
copy``.

3 Patch
=======

``eco/eco1/rtl.patch`` adds ``bist_done`` to ``memory_blocked``, so the
access in that cycle is refused like every access during the BIST and the
clear. Make applies it with ``eco/eco_source.py`` to a copy of ``rtl/``,
``tb/`` and ``design.json`` in ``build/eco1/src`` and refuses a patch that
needs an offset or fuzz, so the frozen RTL, which the lock holds, stays as
it is and ``make`` still rebuilds B9.

Synthesis of the patched copy gave 59,998 cells against the release's
60,124, since the synthesis restructured logic across the chip. Names of
gates and nets differ between the two syntheses, so ``eco/eco_cone.py``
matches them by function. It simulates both syntheses and the release's
final netlist on 16,384 random patterns of the registers, macro and pad
outputs and ports, and as many again drawn near the 4 random patterns on
which the two syntheses differ. The changed inputs are those whose values
differ: 39 of the 46,757, all in ``flcs_regs``, which are ``bus_req[3:0]``,
``flags[2]`` (``access_err``), ``state[1]``, the 32 bits of ``rsp_rdata``
and the enable of its clock gate. The random patterns alone had found 24.

The generator then looks for one net of the release's layout that, joined
with one leaf in one more gate, gives every changed input its new value.
The first such patch, the net ``_014450_`` gated by ``bist_done`` at all
its loads, passed the patterns, but sign-off's equivalence check found two
registers changed that must not change (``bist_start`` and ``flags[5]``,
``bist_refused``): the net also feeds the BIST command decode, and the
difference shows only for a ``CMD`` write in the cycle in which a BIST ends,
which no pattern hit. The generator now feeds the patch only to the loads
whose fan-out reaches a changed input, and proves the patch with an SMT
solver for every register input that those loads reach: equal to the new
synthesis for a changed input and to the release for any other. The patch
that it kept is one ``sg13g2_nor2b_1`` (``eco1_cell_0``), ``_014450_`` and
not ``bist_done``, on one of the two loads of ``_014450_``, and the solver
proved it on its first try. No gate died, so none was removed. Copying the
new synthesis's cones of the 39 inputs, the fallback, would have added 625
cells and removed 722. The edits are plain netlist commands
(``build/eco1/patch/edits.tcl``).

.. code-block:: text

   ECO strategy       _014450_ and not u_core.u_mbist.bist_done/Q at 1 of its loads
   ECO changed_inputs 39
   ECO cells_added    1
   ECO cells_removed  0
   ECO nets_touched   3
   ECO proofs         1 (the patch proved)
   ECO self_check     46753 of 46757 inputs equal to the new synthesis

The self-check compares every input at which the release's layout agrees
with its synthesis, all but the four scan outputs that the scan stitch
rewired. ``make test-eco`` runs the generator on small netlists: a one-term
change must give one gate, a new function copied cones, a layout whose
logic differs from its synthesis a refusal, and the solver must tell a
register loaded with the AND of 16 inputs from one loaded with 0. The
self-check failed twice while the generator was written, on a reuse by
name of a net that the flow had turned over with an inverter pair and on a
wrong gate for the join, and the test failed on both faults put back.

4 Layout
========

``eco/eco1/eco1.tcl`` reads the release's final database
(``build/flow/7_final.odb``, the database of ``final.odb``), takes out the
fillers, locks every placed cell, applies the edits inside an incremental
global route, places the new cell at the centre of the cells that it drives
and legalises it, destroys the wires of the three touched nets, repairs
antennas, puts the fillers back into the gaps under the names that their
place gives, routes and unlocks. The final checks, the DEF extraction, the
sign-off database and the GDS with seal ring and the fill spacing step are
the release's own scripts. The layout ECO takes 5 s, the GDS 21 min.

The first layout of the ECO placed the gate at the centre of every cell
that it connects to, which the ``bist_done`` flop pulled 116 um west of
the gate that it drives. W11, the first whole sign-off of the level, found
the functional setup slack at the slow corner down from +0.710 to
+0.498 ns, on a path from ``dp_running_reg`` through the new gate to
``rsp_rdata[5]``, with 0.65 ns in the gate and its long wire. The gate now
starts at the centre of the cells that it drives and sits beside its load,
at (1413.60, 1341.90) um, and the slack is the release's again. The
detailed router then also moved two neighbouring nets (``_015529_`` and
``net12102``) to reach its pins, so the goal of nets rerouted was set to
five for the release run, with that reason, in place of three.

.. table:: Layout before and after ECO 1

   ===========================  ==============  ==============
   Figure                       Release 1.1     ECO 1
   ===========================  ==============  ==============
   instances without fillers    79,219          79,220
   instances with fillers       259,619         259,621
   wire length (um)             6,782,746       6,782,766
   vias                         676,913         676,923
   routing violations           0               0
   antenna violations           0               0
   utilization                  53.29%          53.29%
   ===========================  ==============  ==============

The new cell split one filler gap in two, so B10 has one filler more.
Sign-off's frozen check against the release database (``[frozen]`` of
``signoff/flcs_eco1.toml``) counts the fillers as neither start cells nor
added ones, and gave the following figures.

.. code-block:: text

   PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline, clock_tree, placement: 0 changes)
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

The scan chains are untouched: the patch drives a gate input, no flop was
swapped, and the scan shift measurement shifted all four chains with the
release's latencies (section 6).

5 Timing
========

The flow's timing of the final database (``make eco1-timing``, one session
for each mode and corner on DEF-extracted parasitics) equals the release's
in every mode and corner, since the worst paths lie elsewhere. The
following table gives the worst slack in ns.

.. table:: Worst slack before and after ECO 1 (flow timing)

   =======  ======  ==============  ==============  ==============  ==============
   Mode     Corner  Setup, 1.1      Setup, ECO 1    Hold, 1.1       Hold, ECO 1
   =======  ======  ==============  ==============  ==============  ==============
   func     slow    +0.684          +0.684          +0.300          +0.300
   func     fast    +2.351          +2.351          +0.102          +0.102
   shift    slow    +0.288          +0.288          +0.300          +0.300
   shift    fast    +4.753          +4.753          +0.102          +0.102
   capture  slow    +0.288          +0.288          +0.300          +0.300
   capture  fast    +2.562          +2.562          +0.102          +0.102
   mbist    slow    +0.684          +0.684          +0.300          +0.300
   mbist    fast    +2.351          +2.351          +0.102          +0.102
   =======  ======  ==============  ==============  ==============  ==============

The worst paths through the new gate (``make eco1-paths``) run from
``dp_running_reg`` to ``rsp_rdata[29]`` for setup, +1.646 ns at the slow
corner and +5.426 ns at the fast one, and from ``dp_reset`` to
``bin_count_we`` for hold, +1.602 ns and +0.625 ns. Sign-off's slack in
every mode and corner is given in section 7.

6 Measurements
==============

The project's own measurements ran on B10 in the release run (M12, below),
through ``make eco1-measure``, ``make eco1-ir-maps`` and ``make
eco1-outline``, each the release's script on the ECO's folder. Their
results against release 1.1's M10 are given in the following table.

.. table:: Measurements of release 1.1 (M10) and of ECO 1 (M12)

   ===============================  ================  ================
   Figure                           M10 (B9)          M12 (B10)
   ===============================  ================  ================
   cells, full load (typical)       18.088 mW         18.088 mW
   idle, share of full load         2.490 mW, 13.8%   2.490 mW, 13.8%
   partial, share of full load      3.263 mW, 18.0%   3.263 mW, 18.0%
   SRAM accesses in idle            none              none
   gated flops                      98.32%            98.32%
   four-state outputs after reset   9 known           9 known
   BIST, and with a stuck bit       pass, hist1       pass, hist1
                                    found             found
   scan shift, 4 chains             3,537 to 3,539    3,537 to 3,539
                                    shift cycles      shift cycles
   scan capture, slow and fast      4 patterns pass   4 patterns pass
   IR drop at 1.25 x, VDD and VSS   1.26%, 1.10%      1.26%, 1.10%
   utilization, aspect              53.29%, 1.199     53.29%, 1.199
   ===============================  ================  ================

The power table and the IR table of M12 follow. The IR maps are
``runs/eco1/ir_vdd.png`` and ``runs/eco1/ir_vss.png``.

.. include:: ../doc/eco1_power_table.inc

.. include:: ../doc/eco1_ir_table.inc

7 Sign-off
==========

W11 was the first whole sign-off run of the level ``flcs_eco1``, with
``--record``, on B10 with the gate 116 um from its load (section 4). It
passed 29 checks and wrote the level's rows into ``runs/signoff.csv``; the
mutant bar failed, with no pending row yet. Its draw holds the release's 52
mutants with the same verdicts (three in ``flcs_regs`` two lines later,
after the patch's comment), so the level got the ``tool:`` row of the
release. Its equivalence proved all 14,164 registers of the final netlist
against the patched synthesis. The first patch of section 3, run
through the same check before W11, failed it at ``bist_start`` and
``flags[5]``.

``make signoff THREADS=6 MEASURE_RUN="M12 on layout B10"`` then ran on a
fresh clone of commit 2f65dbd with an empty build folder and an empty
``HOME``, with ``PDK_ROOT`` and ``FLOW_HOME`` set as in ``.ci/run`` and
nothing else from the environment, from 17:50 to 20:03 UTC on 2026-12-24
(132 min 52 s). It rebuilt release 1.1 from the RTL, with a final DEF equal
byte for byte to that of release 1.1, then ECO 1, whose patch and final DEF
equal those of the build in which they were made, and signed off both
levels: W12 for ``flcs`` and W13 for ``flcs_eco1``. The step lines were the
following.

.. code-block:: text

   PASS  gds               build/signoff-steps/gds.log
   PASS  eco1              build/signoff-steps/eco1.log
   OPEN  signoff-run       build/signoff-steps/signoff-run.log SIGNOFF OPEN flcs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   OPEN  eco1-signoff-run  build/signoff-steps/eco1-signoff-run.log SIGNOFF OPEN flcs_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   PASS  eco1-measure      build/signoff-steps/eco1-measure.log
   PASS  eco1-ir-maps      build/signoff-steps/eco1-ir-maps.log
   PASS  eco1-outline      build/signoff-steps/eco1-outline.log
   PASS  eco1-equiv        build/signoff-steps/eco1-equiv.log
   6 passed, 2 not passed

Both sign-off steps are ``OPEN``, so ``make`` ended with an error. The only
open item of either level is the mutant bar under its ``tool:`` row, and
the record check passed at both. Since neither level gave ``SIGNOFF PASS``,
``signoff run --release`` was not run. W12 gave the figures of W10 in every
item. Sign-off's worst slack of each mode and corner in W13 against W10 is
given in ns in the following table. The typical corner lies between the two
in every mode.

.. table:: Sign-off slack of release 1.1 (W10) and ECO 1 (W13)

   =======  ======  ==============  ==============  ==============  ==============
   Mode     Corner  Setup, W10      Setup, W13      Hold, W10       Hold, W13
   =======  ======  ==============  ==============  ==============  ==============
   func     slow    +0.710          +0.710          +0.343          +0.344
   func     fast    +2.373          +2.373          +0.113          +0.113
   shift    slow    +0.080          +0.081          +0.343          +0.344
   shift    fast    +4.866          +4.867          +0.113          +0.113
   capture  slow    +0.080          +0.081          +0.343          +0.344
   capture  fast    +2.659          +2.659          +0.113          +0.113
   mbist    slow    +0.710          +0.710          +0.343          +0.344
   mbist    fast    +2.373          +2.373          +0.113          +0.113
   =======  ======  ==============  ==============  ==============  ==============

No slack fell. Sign-off's power of the workload is 24.98 mW in both runs,
and its IR drop 0.43% on ``VDD`` and 0.30% on ``VSS`` at full load. Line and
branch coverage are 99.1% and 97.7% with the new run, as before, and the
frozen check and every goal of the level passed with the figures of
section 4.

8 Bench time and weaknesses
===========================

The bench check summed 51.5 s of simulator CPU time over the twelve
runs in W13, over the 40 s goal, with 9.6 s in ``bist_end``. The same eleven
release runs took 29.2 s in W10 and 48 s in W12, which ran the unchanged
bench of release 1.1 an hour before W13, and 41.9 s in W13, so the machine
ran the bench about 1.4 times slower than in W10. Scaled by that ratio, an
estimate only, the twelve runs would take about 36 s at W10's speed. The
new run needs ten BISTs of 36,000 cycles, since frames are at least 1.2 us
apart and each access at the end of a BIST needs a BIST of its own. Cutting
it to the cycles from one before the end to one after would save four BISTs,
but the ECO's test asks for two on each side. The bench goal stays open.

The run has these weaknesses. Only the flag of the access at the end of the
BIST is tied to that access, through ``irq``. At the end of the clear the
flag is already set and cannot be cleared between the two accesses, so a
refusal there is seen in the data alone, and a served access that set the
flag would pass. A served read of ``pat`` is checked against the word read
back after the clear, which is the BIST's pattern, not a value of the
specification. The window of the review run's ``CTRL.fe_reset`` check is
wider than the table copy that it stands for, since the 7 to 12 cycles of
synchronizer, pipeline and hold are not a documented figure, so it does not
confirm the landing 50 cycles into the copy.

9 Not run
=========

The kit's whole DRC deck with its extra rules (``make drc-extra``, about
four hours) and the kit's stricter antenna deck were not run on the ECO's
GDS. The ECO changes five nets and one cell of B9, on which both were run.
The views of section 8 of the integration notes were checked by
``scripts/check_views.py`` but not against flat timing. Gate simulation of
``bist_end`` on the final netlist ran inside sign-off's gatesim check of
W13, which passed, and the ECO's bench run was not simulated with the
layout's delays.
