..
   ===========================================================================
   spare.rst : spare cell base on release 1.1, layout B11
   ===========================================================================

================
Spare cell base
================

1 Plan
======

Layout B11 is release 1.1's routed layout B9 with 45 spare cell groups and
23 spare scan flops added as a placement ECO, on the frozen RTL. The plan,
its cell list and its numbers are in the plan document, section 11.
``make spare-plan`` derived the groups from B9's final DEF with
``eco/spare/spare_plan.py`` and reported the following lines.

.. code-block:: text

   SPARE plan cells 78820, control flops 653, core 2380.32 x 1984.50 um, utilization 53.29%
   SPARE plan candidate points 27610 of 47124 on a 10 um grid
   SPARE plan groups 45: 20 for control flops within 130 um, 24 more for every cell within 280 um, 1 more up to the planned count
   SPARE plan spare flops 23: 20 needed for every cell within 430 um, 44 groups with a clock net of at most seven sinks within 100 um
   SPARE plan group 19 cells, 172.4 um2; flop 63.5 um2
   SPARE plan sites: every cell within 32.5 um of its group's point
   SPARE plan added 878 cells, 9217 um2, utilization 53.48% (at most 53.5%)

The first plan used distances along the axes and needed 74 groups (15,105
um2, 53.61%), over the utilization band. With straight-line distances, as
the spread rule is stated, 45 groups reach every cell. The plan then had one
tie cell a group, which the library's fanout limit of eight does not allow
for 28 to 32 tied inputs, so each group has four.

2 Placement
===========

``eco/spare/spare.tcl`` reads B9's final database, takes out the fillers,
locks every placed cell, and starts an incremental global route. It creates
each spare on the free site that the plan gave it, creates the group's four
tie nets with at most eight inputs each, and joins each spare flop's clock
to the nearest clock-tree net with at most seven sinks. It then checks the
placement, marks the spares and their tie nets as not to be touched,
destroys the wires of the clock nets that gained a sink, ends the global
route, repairs antennas, puts fillers back into the gaps, routes, and
unlocks the start cells. The final checks, the DEF extraction, the
sign-off database and the GDS are the release's scripts, with front-end fill
around cell outlines alone (``front_fill=outlines``). The layout ECO takes
about a minute, the GDS about 25 min on the loaded machine.

The first placements let the legaliser place the groups from their points.
On the routed layout it moved cells off filler sites that it did not count
as free, and scattered one group in the register logic south of ``acc2`` by
up to 104 um (log line ``DPL-9537``). Probe cells at single points showed
that it refuses a whole region there, although the sites hold only fillers
and ``check_placement`` passes on them. The router took the planned sites
with 303 nets of the release routed again, against 305 after the
legaliser's moves, so the plan now gives every spare its site and the
legaliser is not run.

Of the 23 spare flops, 18 joined a clock-tree leaf and five a branch net
one buffer stage above the leaves, east of ``pat`` where every leaf carries
eight sinks. 17 are on ``clk_core`` and six on ``fe_clk``. The farthest
clock pin lies 90.7 um from its flop's group point (``spare_g09_flop`` on
``clknet_6_41__f__000842_``). Every clock net of the tree keeps at most
eight sinks.

.. table:: Layout before and after the spares

   ===========================  ==============  ==============
   Figure                       B9              B11
   ===========================  ==============  ==============
   standard cells               1,533,698 um2   1,542,915 um2
   utilization, aspect          53.29%, 1.199   53.48%, 1.199
   nets of B9 routed again      --              303
   new nets                     --              180
   routing violations           0               0
   antenna violations           0               0
   ===========================  ==============  ==============

The 303 nets routed again are the 23 clock nets that gained a spare flop and
280 neighbours whose wires crossed the pins of new spares. No start cell
moved.

3 Spare distances
=================

``make spare-distance`` measures, from B11's final DEF, the straight-line
distance from every standard cell to the nearest group and to the nearest
spare flop. Its rule lines follow.

.. code-block:: text

   rule control_flops  limit  150.0 um  cells     653  worst   132.5 um  u_core.u_update.u_pat.bist_addr_reg\[1\]$_DFFE_PN0P_  PASS
   rule other_cells    limit  300.0 um  cells   78167  worst   287.8 um  pad_diode_4  PASS
   rule spare_flop     limit  450.0 um  cells   78820  worst   395.4 um  rebuffer11356  PASS
   SPARE DISTANCE PASS

The figures by unit are given in the following table, in um.

.. table:: Distance to the nearest group and spare flop by unit (B11)

   ====================  ======  ==========  ==========  =========  =========
   Unit                  Cells   Group, max  Group, 99%  Flop, max  Flop, 99%
   ====================  ======  ==========  ==========  =========  =========
   ``u_clkrst``          10      151.3       148.9       292.1      291.3
   ``u_corr``            4,445   281.5       264.5       359.3      329.1
   ``u_intake``          6,782   277.1       259.7       392.4      366.0
   ``u_mbist``           198     130.6       127.9       259.4      254.9
   ``u_photon0``         719     254.2       241.4       310.6      298.7
   ``u_photon1``         719     271.4       266.3       337.0      327.4
   ``u_regs``            243     128.8       125.1       307.1      302.1
   ``u_spi``             114     210.4       127.3       320.7      249.4
   ``u_update``          2,422   278.2       252.3       366.1      334.0
   other                 63,164  287.8       252.0       395.4      338.7
   ====================  ======  ==========  ==========  =========  =========

The clock unit's 151.3 um belongs to its clock mux, which is no flop and is
held to 300 um. Every group lies within 32.5 um of its point. The check
failed, as it must, on a small layout with a control flop 159 um from any
group, on one with a cell 398 um away and on one without spare flops
(``make test-spare``), and on B9 itself, which has no spares.

The picture ``runs/spare/spare_base.png`` (``make spare-picture``) shows
B11 with the spares marked in red over the overview's colours.

.. image:: spare/spare_base.png
   :alt: Layout B11 with the spare cells marked in red

4 Timing
========

The flow's timing of B11's final database (``make spare-timing``, one session
for each mode and corner on DEF-extracted parasitics) against B9 is given
in the following table, worst slack in ns.

.. table:: Worst slack of B9 and B11 (flow timing)

   =======  ======  ==========  ==========  ==========  ==========
   Mode     Corner  Setup, B9   Setup, B11  Hold, B9    Hold, B11
   =======  ======  ==========  ==========  ==========  ==========
   func     slow    +0.684      +0.684      +0.300      +0.303
   func     fast    +2.351      +2.351      +0.102      +0.095
   shift    slow    +0.288      +0.277      +0.300      +0.303
   shift    fast    +4.753      +4.749      +0.102      +0.095
   capture  slow    +0.288      +0.277      +0.300      +0.303
   capture  fast    +2.562      +2.562      +0.102      +0.095
   mbist    slow    +0.684      +0.684      +0.300      +0.303
   mbist    fast    +2.351      +2.351      +0.102      +0.095
   =======  ======  ==========  ==========  ==========  ==========

The scan modes lost 11 ps on the ``rst_n`` path into the detector FIFO's
bank registers, whose neighbours the router moved, and fast-corner hold 7 ps
from the clock nets that gained a spare flop. Sign-off's slack in every
mode and corner is given in section 6.

5 Measurements
==============

The project's measurements ran on B11 as run M13 (``make spare-measure``,
``make spare-ir-maps``, ``make spare-outline``), each the release's script
on the spare base's folder. Their results against release 1.1's M10 are
given in the following table.

.. table:: Measurements of release 1.1 (M10) and of the spare base (M13)

   ===============================  ================  ================
   Figure                           M10 (B9)          M13 (B11)
   ===============================  ================  ================
   cells, full load (typical)       18.088 mW         18.114 mW
   idle, share of full load         2.490 mW, 13.8%   2.493 mW, 13.8%
   partial, share of full load      3.263 mW, 18.0%   3.266 mW, 18.0%
   SRAM accesses in idle            none              none
   gated flops                      98.32%            98.32%, 23 spare
                                                      flops apart
   four-state outputs after reset   9 known           9 known
   BIST, and with a stuck bit       pass, hist1       pass, hist1
                                    found             found
   scan shift, 4 chains             3,537 to 3,539    3,537 to 3,539
                                    shift cycles      shift cycles
   scan capture, slow and fast      4 patterns pass   4 patterns pass
   IR drop at 1.25 x, VDD and VSS   1.26%, 1.10%      1.26%, 1.10%
   utilization, aspect              53.29%, 1.199     53.48%, 1.199
   ===============================  ================  ================

The spares add 0.026 mW at full load, their leakage and the clock pins of
the spare flops, which sit on gated branches. The gating and scan lines
count the spare flops apart, as follows.

.. code-block:: text

   MEASURE gating PASS: 98.32 % of 14155 flops behind 634 clock gates (limit 90 %), 23 spare flops counted apart (23 behind a gate), build/spare/measure/final/7_final.v
   scan_lengths: 14155 flops on 4 chains of 3539 3539 3539 3538, 23 spare flops on no chain counted apart

The power table and the IR table of M13 follow. The IR maps are
``runs/spare/ir_vdd.png`` and ``runs/spare/ir_vss.png``.

.. include:: ../doc/spare_power_table.inc

.. include:: ../doc/spare_ir_table.inc

6 Sign-off
==========

W14 was the first whole sign-off run of the level ``flcs_spare``, with
``--record``, on B11 at commit a3a6494 with the pending rows that commit 264f751 then added. It passed 28 checks, among them
frozen (ports, pins, pad order, outline, placement and the clock tree with
the 23 spare flops excepted by name), equivalence to the release synthesis,
DRC, LVS, antennas, electrical (the clock nets within the fanout limit) and
the record, which wrote the level's rows into ``runs/signoff.csv``. The
mutant bar stayed open under its ``tool:`` row, with the release's
survivors 2, 16, 19, 21, 23, 29 and 110 (24 of 30 and 19 of 20 caught).
The goals check failed on the nets rerouted: sign-off counted 483, the 303
nets of B9 that the DEF comparison had found and the 180 new tie nets,
against a goal of 303 that left the new nets out, and it counted 788 added
cells, since the 90 spare antenna diodes count as none. Both goals were set
again to sign-off's counting, with the reason in the configuration, and a
run of the frozen and goals checks alone on the same layout passed them.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 506 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 483 (at most 303)
   figures: ... power_mw=25.026 period_ns=8.333 setup_slack_ns=0.067734 hold_slack_ns=0.1069 ...
   SIGNOFF FAIL flcs_spare (not signed off): 28 passed; failed: goals; open: mutants; not applicable: rebuilt, levels, faults, record

Sign-off's slack of B11 against release 1.1 (W10) is given in the following
table in ns.

.. table:: Sign-off slack of release 1.1 (W10) and the spare base (W14)

   =======  ======  ==========  ==========  ==========  ==========
   Mode     Corner  Setup, W10  Setup, W14  Hold, W10   Hold, W14
   =======  ======  ==========  ==========  ==========  ==========
   func     slow    +0.710      +0.710      +0.343      +0.346
   func     typ     +2.157      +2.157      +0.209      +0.199
   func     fast    +2.373      +2.373      +0.113      +0.107
   shift    slow    +0.080      +0.068      +0.343      +0.346
   shift    typ     +3.164      +3.160      +0.209      +0.199
   shift    fast    +4.866      +4.863      +0.113      +0.107
   capture  slow    +0.080      +0.068      +0.343      +0.346
   capture  typ     +1.976      +1.976      +0.209      +0.199
   capture  fast    +2.659      +2.659      +0.113      +0.107
   mbist    slow    +0.710      +0.710      +0.343      +0.346
   mbist    typ     +2.157      +2.157      +0.209      +0.199
   mbist    fast    +2.373      +2.373      +0.113      +0.107
   =======  ======  ==========  ==========  ==========  ==========

The scan modes' setup margin on the ``rst_n`` path, which the review named
as a risk, fell by 12 ps to +0.068 ns, from ``rst_n`` to
``u_intake.bank_word_reg[1][0][8]``. Hold at the fast corner fell by 6 ps.
Power in sign-off is 25.03 mW against 24.98 mW, and the static drop 0.44%.
The bench's eleven runs summed 35.7 s of simulator CPU time.

W16 is the level's run in the release 1.3 run of ``make signoff`` on a
clean clone at commit a123ddd, whose rebuilt B9, spare plan and B11 final
DEF equal those of the working runs byte for byte. It passed 30 checks,
among them frozen, goals (788 cells added, 483 nets rerouted) and the
record against W14, with the same slack, power and survivors, and left the
mutant bar open under its ``tool:`` row. Its bench took 41.3 s on the
loaded machine.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN flcs_spare (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

7 Not run
=========

The spare base was not taken through ``make views``: release 1.3's views
are written from B12 (``runs/eco1_metal.rst``). Its equivalence to the
release synthesis was proved by sign-off alone, not by the equivalence
checker, which ran on B12. The kit's whole DRC deck with its extra rules ran
on B11's GDS, whose layers below Metal1 and above Metal5 equal B12's; its
result is given with B12's in ``runs/eco1_metal.rst``, section 8. No spare
has been used by a fix other than ECO 1, so the spare flops' clocks and the
antenna diodes are untested in use.
