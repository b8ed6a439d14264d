..
   ===========================================================================
   eco1_metal.rst : ECO 1 in metal on the spare base, layout B12
   ===========================================================================

===============
ECO 1 in metal
===============

1 Change
========

Layout B12 carries ECO 1 (``runs/eco1.rst``) on spares of the spare base
B11 (``runs/spare.rst``), in Metal1 to Metal5 and their vias alone. The
RTL and bench patches are ECO 1's, applied to a copy by make; the design of
the level ``flcs_eco1_metal`` is that copy, and its layout is frozen against
B11 with the base layers kept.

2 Patch on spares
=================

``make eco1-metal-patch`` runs the netlist patch generator on the release
synthesis, ECO 1's synthesis and B11's netlist, with B11's DEF for the
spares' places. The patch is ECO 1's one NOR2B, proved as before, and the
generator lists every carrier among the free spares within 300 um of the
patched gate: the group's NOR2B, its NOR2 with a spare inverter on the
inverted input, each with or without the group's drive-4 buffer on the
output. Three groups lie within reach. Each of the 12 candidates was
written as metal-only edits with its undo and proved by the solver on the
92 register inputs that its moved pins reach.

.. code-block:: text

   ECO spares_free    698 of 698 in 45 groups
   ECO spare_reach    300 um
   ECO mappings       12 proved, 0 dropped

``eco/eco1_metal/eco1_metal.tcl`` joins each candidate in turn, times it on
the placement's wire estimate in the functional mode at the slow corner,
and takes it out again. The following table gives the distances that the
generator reports and the worst setup slack through each candidate.

.. table:: Candidate carriers of ECO 1 (estimated wires, slow corner)

   ==  ===================================  =========  ===============  =========
   k   Spares                               Load (um)  bist_done (um)   Slack (ns)
   ==  ===================================  =========  ===============  =========
   1   ``g22_nor2b``                        204.5      103.2            +0.190
   2   ``g23_nor2b``                        112.6      397.6            +0.534
   3   ``g14_nor2b``                        262.5      547.6            +0.098
   4   ``g22_nor1``, ``inv0``               194.8      90.2             -0.030
   5   ``g22_nor2b``, ``buf``               187.2      103.2            +0.257
   6   ``g23_nor1``, ``inv0``               108.0      393.1            +0.460
   7   ``g23_nor2b``, ``buf``               116.0      397.6            +0.508
   8   ``g14_nor1``, ``inv1``               270.5      528.7            -0.152
   9   ``g14_nor2b``, ``buf``               279.4      547.6            +0.170
   10  ``g22_nor1``, ``inv0``, ``buf``      187.2      90.2             +0.298
   11  ``g23_nor1``, ``inv0``, ``buf``      116.0      393.1            +0.568
   12  ``g14_nor1``, ``inv1``, ``buf``      279.4      528.7            +0.211
   ==  ===================================  =========  ===============  =========

Candidate 11 was chosen: ``spare_g23_nor1`` takes ``bist_done`` and the
inverse of ``_014450_`` from ``spare_g23_inv0``, and ``spare_g23_buf``
drives the load ``_066935_/B``, 116 um away. The nearest group, g23, gives
the best slack, and the buffer gains 34 ps over the group's NOR2B alone,
since it drives the 116 um output wire that the gate would otherwise see.
The long input wire from ``bist_done`` (393 um) lies on paths with more
margin.

3 Layout
========

``eco/eco1_metal/eco1_metal.tcl`` reads B11's final database, locks every
placed cell and leaves the fillers, applies the chosen edits inside an
incremental global route, destroys the wires of the eight nets whose pins
changed, ends the global route and routes. It adds no diode: antennas are
left to the router, and ``check_antennas`` must find none, or the script
stops. The final checks, the DEF extraction, the sign-off database and the
GDS with outline front-end fill are the release's scripts. The layout ECO
takes seconds, the GDS about 25 min on the loaded machine.

The detailed router finished with no violation and no antenna violation, and
moved no other net. A comparison of the routed DEF with B11's found
``_014450_``, ``bist_done`` and the tie nets ``spare_g23_lo0``, ``lo2`` and
``lo3`` changed and the nets ``eco1_net_0``, ``eco1_net_0_core`` and
``eco1_net_0_B_N_inverted`` new. The wire length grew from 6,790,325 to
6,790,579 um and the vias from 679,992 to 680,009. The utilization stays
53.48% and the aspect 1.199 (``make eco1-metal-outline``).

Sign-off's frozen check against B11 (``[frozen]`` of
``signoff/flcs_eco1_metal.toml``), with the layers above Metal5 held by
name, gave the following lines.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 150 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

The items are ports, pins, pin order, outline, clock tree, placement, base
layers (the same cells in the same places, fillers included) and the wires
of TopVia1, TopMetal1, TopVia2 and TopMetal2, each with 0 changes.

4 Mask comparison
=================

``make eco1-metal-mask`` compares the spare base's GDS with the metal ECO's,
layer by layer, for every layer that a metal-only change may not touch:
every layer but Metal1 to Metal5 and Via1 to Via4, fill datatypes included.
Each layer's shape count, tiled XOR and labels must agree. All 31 layers
were equal, among them Activ and GatPoly with their fill (40,911 fill tiles
each), Cont, the well and implant layers, the seal ring's EdgeSeal, and
TopVia1 to TopMetal2 with their fill and pins.

.. code-block:: text

   Activ.filler 1/22          shapes      40911      40911   texts      0      0   XOR       0.000000 um2   equal
   GatPoly.filler 5/22        shapes      40911      40911   texts      0      0   XOR       0.000000 um2   equal
   TopMetal2.filler 134/22    shapes      41636      41636   texts      0      0   XOR       0.000000 um2   equal
   run time 140.8 s
   MASK COMPARE PASS: 31 layers equal

The comparison failed, as it must, on small test chips with one Activ shape
moved by 5 nm, an Activ fill tile moved, a TopMetal1 shape removed and a new
implant shape (``make test-spare``), and on release 1.1's GDS against
release 1.2's, where ECO 1's new gate changed Activ, GatPoly, Cont, pSD,
NWell and the cell boundary layer.

5 Timing
========

The flow's timing of B12 (``make eco1-metal-timing``) equals B11's in every
mode and corner, since the worst paths lie elsewhere (section 4 of the spare
base's record). The worst paths through the chosen spares (``make
eco1-metal-paths``) are given in the following table, with those through
ECO 1's own gate on B10.

.. table:: Worst paths through the patch, functional mode (ns)

   ===========================  =========  =========  =========  =========
   Path                         B10 slow   B12 slow   B10 fast   B12 fast
   ===========================  =========  =========  =========  =========
   setup, to ``rsp_rdata[29]``  +1.646     +1.035     +5.426     +5.182
   hold, to ``bin_count_we``    +1.602     +1.852     +0.625     +0.732
   ===========================  =========  =========  =========  =========

The setup path starts at ``dp_running_reg`` and runs through ``spare_g23_inv0`` (0.17 ns), ``spare_g23_nor1``
(0.14 ns) and ``spare_g23_buf`` (0.24 ns) at the slow corner. Its hold path
starts at ``bist_done`` at the slow corner and at ``dp_reset`` at the fast
one.

6 Measurements
==============

The project's measurements ran on B12 as run M14 (``make
eco1-metal-measure``, ``make eco1-metal-ir-maps``), with the results of the
spare base, M13: full-load cell power 18.114 mW, idle 2.493 mW (13.8%),
partial 3.266 mW (18.0%), no SRAM access in idle, 98.32% of flops gated with
the 23 spare flops counted apart, nine control outputs known after reset,
BIST of all nine macros passing and the stuck bit in ``hist1`` found, the
four chains shifting with 3,537 to 3,539 shift cycles, scan capture passing
at both corners, and a static drop of 1.26% on VDD and 1.10% on VSS at 1.25
times full load. The equivalence checker proved B12's final netlist equal to
ECO 1's patched RTL (``make eco1-metal-equiv``). Its first two runs, with the
875 unused spares and the 23 unloaded spare flops in the netlist, did not
decide 15 compare points within the 1800 s budget. With spares that drive
nothing taken out before the proof, it took about 3 minutes.

.. code-block:: text

   [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The release run of ``make signoff`` measured B12 again as M15, on a clean
clone at commit a123ddd, with the same figures in every line. The power
table and the IR table of M15 follow. The IR maps are
``runs/eco1_metal/ir_vdd.png`` and ``runs/eco1_metal/ir_vss.png``.

.. include:: ../doc/eco1_metal_power_table.inc

.. include:: ../doc/eco1_metal_ir_table.inc

7 Sign-off
==========

W15 was the first whole sign-off run of the level ``flcs_eco1_metal``, with
``--record``, at commit 264f751 on B12. It passed 28 checks, among them
every goal (no cell added, removed, moved or resized, 8 nets rerouted,
functional and BIST setup +0.710 ns at the slow corner against the +0.4 ns
goal), equivalence of all 14,164 registers' next states and all 2,348 macro
inputs to ECO 1's synthesis, the bench and gate simulation with the run
``bist_end`` on the patched copy, DRC, LVS, antennas and the record, which
wrote the level's rows into ``runs/signoff.csv``. The mutant bar stayed
open under its ``tool:`` row, with the survivors 2, 16, 19, 21, 23, 29 and
110 of ECO 1's draw. The frozen check failed on its layers: the
configuration named Metal1 to Metal5 and their vias as the layers that may
change, and sign-off's ``layers`` key holds the named layers unchanged, so
it reported the ECO's own vias and wires there. The key now names TopVia1
to TopMetal2, the layers that must stay, and a run of the frozen check
alone on the same layout passed all 11 items (section 3).

.. code-block:: text

   FAIL  frozen       7 of 16 items passed, 575 s
           fail layer/Metal1: 7 changes: _014450_ (Via1_YY new at 1408.28 1344.82), eco1_net_0 (...
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL flcs_eco1_metal (not signed off): 28 passed; failed: frozen; open: mutants; not applicable: rebuilt, levels, faults, record

Sign-off's slack of B12 against ECO 1 on B10 (W13) and the spare base (W14)
is given in the following table in ns.

.. table:: Sign-off slack of ECO 1 (W13), the spare base (W14) and ECO 1 in metal (W15)

   =======  ======  =========  =========  =========  =========  =========  =========
   Mode     Corner  Setup W13  Setup W14  Setup W15  Hold W13   Hold W14   Hold W15
   =======  ======  =========  =========  =========  =========  =========  =========
   func     slow    +0.710     +0.710     +0.710     +0.344     +0.346     +0.346
   func     typ     +2.157     +2.157     +2.157     +0.209     +0.199     +0.199
   func     fast    +2.373     +2.373     +2.373     +0.113     +0.107     +0.107
   shift    slow    +0.081     +0.068     +0.069     +0.344     +0.346     +0.346
   shift    typ     +3.164     +3.160     +3.160     +0.209     +0.199     +0.199
   shift    fast    +4.867     +4.863     +4.863     +0.113     +0.107     +0.107
   capture  slow    +0.081     +0.068     +0.069     +0.344     +0.346     +0.346
   capture  typ     +1.976     +1.976     +1.976     +0.209     +0.199     +0.199
   capture  fast    +2.659     +2.659     +2.659     +0.113     +0.107     +0.107
   mbist    slow    +0.710     +0.710     +0.710     +0.344     +0.346     +0.346
   mbist    typ     +2.157     +2.157     +2.157     +0.209     +0.199     +0.199
   mbist    fast    +2.373     +2.373     +2.373     +0.113     +0.107     +0.107
   =======  ======  =========  =========  =========  =========  =========  =========

ECO 1 in metal moves no worst path. The paths through the spares keep
+1.035 ns of setup, 0.61 ns less than through ECO 1's gate beside its load
on B10, and lie well inside the functional worst slack. Sign-off's power of
the workload is 25.03 mW, as on the spare base, and its IR drop 0.44%. The
twelve bench runs summed 51.2 s of simulator CPU time, 8.4 s of it in
``bist_end``, over the 40 s goal, as in W13.

8 Checks outside sign-off
=========================

The kit's stricter antenna deck, the copy of the kit's antenna rules that
the sign-off command's closing notes give for IHP SG13G2, which also sees
nets into the pads' inputs and counts no diode below 0.16 um2, ran on B12's
GDS with KLayout in batch mode from 00:00 to 01:03 UTC and reported no
violation (0 items from the rules Ant.a, Ant.c and Ant.e to Ant.i). The
metal ECO connected no spare antenna diode, since the router left no
antenna violation.

The kit's whole DRC deck with its extra rules (``make spare-drc-extra``,
the kit's ``run_drc.py`` with four parts and no density rules) was started
at 23:04 UTC on B11's GDS, whose layers below Metal1 and above Metal5 equal
B12's and whose metal differs from B12's in the eight nets of the patch.
When this work was committed at 03:10 the 37 rule tables other than the
extra rules' own deck (``sg13g2_maximal``) had finished, and that deck,
which took 3 h 53 min on release 1.1's GDS, was still running; a stop of the
machine ends it, so its markers are not recorded. The finished tables gave
6,364 markers, and by class every one of them equals release 1.1's count
(7,074 markers in all) except three classes with fewer: ``M2.c1`` (0
against 4), ``Pad.d1R`` (0 against 130) and ``Pad.kR`` (0 against 576). No
class is new. The three may come from the extra rules' deck, which had not
reported. The deck was not run on B12's own GDS.

9 Release run
=============

``make signoff`` ran on a clean clone at commit a123ddd with an empty
``HOME`` and ``THREADS=6``, from 00:19 to 02:25 UTC (2 h 06 min). It rebuilt
release 1.1 from the RTL, with a final DEF equal to B9's byte for byte,
then the spare base and ECO 1 in metal to GDS, whose final DEF files equal
B11's and B12's of the working runs, signed off both levels and ran the
project's own checks on B12. Its step lines follow.

.. code-block:: text

   PASS  release-1.3             build/signoff-steps/release-1.3.log
   OPEN  spare-signoff-run       ... SIGNOFF OPEN flcs_spare (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   OPEN  eco1-metal-signoff-run  ... SIGNOFF OPEN flcs_eco1_metal (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   PASS  eco1-metal-measure      build/signoff-steps/eco1-metal-measure.log
   PASS  eco1-metal-ir-maps      build/signoff-steps/eco1-metal-ir-maps.log
   PASS  eco1-metal-outline      build/signoff-steps/eco1-metal-outline.log
   PASS  eco1-metal-distance     build/signoff-steps/eco1-metal-distance.log
   PASS  eco1-metal-mask         build/signoff-steps/eco1-metal-mask.log
   PASS  eco1-metal-equiv        build/signoff-steps/eco1-metal-equiv.log
   PASS  eco1-metal-list         build/signoff-steps/eco1-metal-list.log
   8 passed, 2 not passed

W17, the level ``flcs_eco1_metal`` in that run, passed 30 checks, among
them frozen (11 items, 0 changes), every goal, equivalence, bench and gate
simulation with ``bist_end``, DRC, LVS and the record against W15, with the
same slack and power as W15. Its mutant draw left the survivors 2, 16, 19,
21, 23, 29 and 110, as at ``flcs_eco1``, so the ``tool:`` row stands. The
bench's twelve runs summed 63.7 s of simulator CPU time, 11.4 s in
``bist_end``, with the kit's DRC deck running beside it. Since neither
level gave ``SIGNOFF PASS``, no release run of the sign-off command was
made. The equivalence checker proved B12's netlist equal to ECO 1's
synthesis (EQUIVALENT) and the mask comparison found 31 layers equal.
