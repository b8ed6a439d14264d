..
   ===========================================================================
   measurements.rst : the project's own measurements beside sign-off
   ===========================================================================

==================================
Baudette-FLCS measurements
==================================

1 Measurements
==============

Sign-off judges timing, layout, equivalence and the testbench, but not every
target of the specification. Six measurements of the project cover the rest.
Each runs from one make target in ``tools/measure.mk``, prints one line that
starts with ``MEASURE name PASS`` or ``MEASURE name FAIL`` together with its
figure, and exits non-zero on a failure. A measurement that cannot run (a
missing or unreadable file, a crash, a run without a verdict line) fails in the
same way. Scratch output goes to ``build/measure`` (``MEASURE_DIR``).

The measurements are listed in the following table.

.. table:: Measurements

   ============  ===================  ========================  ====================================
   Measurement   Target               Netlist                   Limit
   ============  ===================  ========================  ====================================
   gated flops   ``measure-gating``   synthesized and final     at least 90 %
   four states   ``measure-xcheck``   synthesized and final     no unknown output
   memory BIST   ``measure-bist``     synthesized and final     9 macros pass, one stuck bit found
   scan shift    ``measure-scan``     final                     4 chains, exact latency
   scan capture  ``measure-capture``  final, with its delays    outputs settled at the strobe
   cell power    ``measure-power``    final, with its database  idle 15 %, partial 50 % of full load
   ============  ===================  ========================  ====================================

``make ir-maps`` draws the static drop of the core rails on the final layout
(section 9). Sign-off judges that drop, so the maps carry no limit of their
own.

The final netlist is written from a copy of the last layout database that the
flow has saved (``7_final``, ``6_final``, ``5_route``, ``4_cts`` or
``3_place``, in that order of preference, or the stage given as
``FINAL_STAGE``), taken together
with its SPEF and the scan chain record. The netlist, the database that power
reads and the chain record then always agree, even while the flow rewrites
its own files. The stage is named in every result line. ``make measure`` runs
all six.

Every figure that misses its limit stands in the sign-off pending list under a
key of its own, without a colon (``gated_flops``, ``xcheck``, ``bist_netlist``,
``scan_shift``, ``idle_power``, ``partial_power``), and the README's table of
targets takes the last figures of a passing run.

2 Gated flops
=============

``scripts/measure/gated_flops.py`` reads a flat or hierarchical netlist and
the kit's Liberty files. A cell is a flop when its Liberty group holds an
``ff`` with a ``clocked_on`` pin, and a clock gate when it is marked as an
integrated clock gating cell (``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``). From each
flop's clock pin the clock net is traced back through buffers, inverters, pads
and clock muxes. A flop counts as gated when the trace meets a clock gate, and
behind a mux only when both of its inputs do. Latches (the scan lockup
latches) are not counted. The report in ``build/measure`` lists the ungated
flops by the clock source that they trace back to.

3 Four-state check
==================

``scripts/measure/xcheck_tb.sv`` runs the netlist in four states from an
unknown start, with the kit's cell and SRAM models and no timing. ``rst_n`` is
held low for 120 ns with both functional clocks running, then released, and
the bench watches ``irq``, ``status[2:0]``, ``spi_miso`` and ``scan_out[3:0]``
on every edge of ``clk_core`` for 1,200 cycles and through two register reads
over SPI. The check passes when none of the nine outputs is ever unknown,
``status[0]`` (ready) rises after the clear sequence, ``ID`` reads back and
``STATUS`` reads as known bits.

4 Memory BIST
=============

``scripts/measure/bist_tb.sv`` resets the chip, waits for ``STATUS.ready`` and
starts the BIST with ``CMD.bist_start`` over SPI, using the SPI host of the
top-level testbench. It then waits at most 3 ms for ``status[1]``. The check
passes when ``BIST_RESULT`` reads 0x0001_0000, ``FLAGS.bist_done`` is set,
``FLAGS.bist_fail`` and ``status[2]`` are clear, and no other read differs.
The failing macros are named from ``BIST_RESULT`` bits 8 to 0. The SRAMs are
the kit's functional models, so the run shows that the BIST reaches and
judges every macro through the netlist, not that the macros themselves work.

The final netlist is then run a second time with one stuck-at fault. The
bench forces one output bit of one macro instance from the start of the run,
as chosen by ``+stuck_macro``, ``+stuck_port``, ``+stuck_bit`` and
``+stuck_value``, and ``measure-bist`` holds bit 5 of ``A_DOUT`` of ``hist1``
at 0 (``BIST_FAULT`` in ``tools/measure.mk``). This run, whose result line
starts with ``MEASURE bist_fault``, passes only when the force met exactly
one macro pin, ``BIST_RESULT`` reads 0x0001_0002 (``hist1`` failing and the
other eight passing), ``FLAGS.bist_done`` and ``FLAGS.bist_fail`` are set
and ``status[2]`` is 1. It shows that a fault on one read-data bit of one
macro reaches the result registers and the status pin of the routed chip.

5 Scan shift
============

``scripts/measure/scan_lengths.py`` takes the chain lengths from the record
that the stitching step writes (``scan_chains.txt``) and fails unless it lists
four chains from ``scan_in[k]`` to ``scan_out[k]``, balanced within one flop,
whose lengths add up to the number of flops in the netlist, and every flop has
a scan input. ``scripts/measure/scan_tb.sv`` then holds ``test_mode`` and
``scan_en`` at 1, pulses ``rst_n``, and shifts at 25 MHz with ``spi_csn``
high and the other clocks stopped. Inputs change half a period before the
rising edge and outputs are sampled 1 ns before it.

Each chain is first flushed with zeros for its length plus 32 shifts. A random
pattern whose first bit is 1 is then shifted for twice the longest length plus
256 shifts. The chain passes when ``scan_out[k]`` is 0 for exactly its length
in flops and then repeats the pattern bit for bit, so a missing, extra or
broken link shows as a wrong latency or a wrong or unknown bit. The second
length of the pattern is needed because a bit that reaches a flop with a
control function (an asynchronous reset or a clock enable) late in the first
length can upset a flop near the start of another chain, which the output
shows only one length later.

6 Cell power
============

Power is read on the final layout database from the activity of the
top-level testbench's own runs, in the following windows. Each window is
bounded by the ``FIGURE`` lines that the run prints.

.. table:: Power windows

   ===========  ==================  ========================================  =================
   Workload     Run                 Window                                    Photons (Mcps)
   ===========  ==================  ========================================  =================
   full load    ``+test=workload``  ``workload_start_ns`` to ``_end_ns``      16 to 24 on each
   idle         ``+test=idle``      ``idle_start_ns`` to ``idle_end_ns``      0
   partial      ``+test=partial``   ``partial_start_ns`` to ``_end_ns``       4 to 6 and 0
   ===========  ==================  ========================================  =================

Each run is simulated twice on the final netlist. The first run goes to its
end, must print ``BENCH PASS`` and gives the window. The second run, with the
same seed, records the activity of every net in SAIF from the window's start
and is stopped at its end. A window longer than ``POWER_LONGEST_US`` (400 us)
is cut to that length, which still covers two or more weight updates at any
update multiplier count from 1 to 4. ``scripts/measure/saif_pins.py`` moves the net activity
onto the cell pins, because the timer annotates pins and not nets, and checks
that the file covers the whole window.

``scripts/measure/power.tcl`` reads the Liberty files of one corner, the
database, the functional SDC and the activity, and ``report_power`` gives the
groups of the window. Every window is read at the typical corner (1.20 V,
25 C), as sign-off reads its workload, and at the slow corner (1.08 V,
125 C), each corner in a timer session of its own with only its own Liberty
files. The activity is simulated once and serves both corners. Parasitics come
from the database's SPEF where the flow has written one, and otherwise from
the placement estimate. The same extraction serves both corners.

The verdict is taken at the typical corner.
``scripts/measure/power_summary.py`` takes the standard-cell power of each
window as the total less the ``Macro`` and ``Pad`` groups, and fails unless:

* idle is at most 15 % and partial load at most 50 % of full load,
* every run passed the testbench on the netlist,
* each window carries the photon rates of the table above, measured from the
  time that ``fe_valid`` was high,
* no macro enable (``A_MEN``, ``B_MEN`` and their BIST twins) was high in any
  idle cycle, and
* the activity covers at least 95 % of the cell pins of every window.

Figures from a database without extracted parasitics, that is before
routing, are estimates and are marked so in the result line and in
``build/measure/power/summary.rpt``.

``scripts/measure/power_table.py`` writes the groups of every window at both
corners into ``doc/power_table.inc``, and the clock tree report of section 8
follows, both before the verdict, so that a failing run still leaves its
figures. Run M10 read layout B9 (its ``7_final`` database) inside the
release run of ``make signoff`` for release 1.1 at commit eb56d67, and the
table below is that run's output, with the run's name set into its header
as ``MEASURE_RUN`` would set it. M10 ran the faster testbench of release
1.1, and its figures lie within 0.004 mW of M8's on release 1.0.

.. include:: power_table.inc

Idle meets its 15 % limit at both corners (13.8 % typical, 14.1 % slow) and
partial load its 50 % (18.0 % and 18.4 %). The idle item left the pending
list with M7 on layout B8 (13.7 %). The free ``clk_core`` trunk takes
0.90 mW of the 1.57 mW of idle tree power in M8.

The kit's SRAM Liberty files give every macro, at each of the three corners,
one scalar energy per clock edge for each state of its enables (49.6 pJ for
a read of a 256x64 macro at the typical corner and 42.1 pJ at the slow one),
a scalar energy per transition on each input and one leakage figure. No
value depends on slew or load, and the read-data outputs carry none. The
values differ from corner to corner, so they are no typical-only copies, but
the two-port 512x32 macro repeats the per-port values of the single-port
512x32 at every corner, which points to a model derived from the single-port
one. The macro figures are therefore estimates. The standard-cell figures,
on which the verdict rests, depend on the SRAM model only through the load of
the macro input pins.

Sign-off's whole-chip figure for the same full-load window of B9 is
24.99 mW (W8, commit 0eaf5bd), against 18.63 mW here (18.09 mW of cells,
0.50 mW of macros, 0.03 mW of pads, M8). Nearly all of the difference is
the flops' power. W8 gives 14.05 mW for the sequential group against
7.88 mW here, and the other groups within 0.3 mW. On B7 the timer that
sign-off runs, read once by hand on the database, SPEF and activity of M6,
gave 14.38 mW of sequential internal power against 7.87 mW. For an ungated
flop the figure here is the clock rate times the clock pin's rise and fall
energies (2.60 uW for a ``sg13g2_sdfrbpq_1`` at 120 MHz and about 0.0107 pJ
an edge), and sign-off's timer gives twice that. The log lines stand in the
tools' own notes.

7 Bad inputs
============

``make test-measure`` shows each measurement failing on a bad input kept in
``tests/cases/measure``, for the stated reason. The bad inputs are listed in
the following table.

.. table:: Bad inputs

   ===========  ================================  ======================================
   Measurement  Bad input                         Expected failure
   ===========  ================================  ======================================
   gated flops  ``gating_low.v``                  4 of 10 flops gated (40 %)
   gated flops  ``gating_broken.v``               netlist cut off, cannot be read
   four states  ``xcheck_unreset.edit``           the flop behind ``irq`` loses its reset
   memory BIST  ``bist_stuck_macro.v``            a 256x64 model with bit 37 stuck at 0,
                                                  so ``acc0``, ``acc1``, ``acc2`` and
                                                  ``hst`` fail
   memory BIST  ``bist_unread_bit.f``             the ``hist1`` fault on ``B_DOUT``,
                                                  which the wrapper leaves open, so no
                                                  macro fails in the fault run
   scan shift   ``scan_cut.edit``                 chain 0 opened at its 1,000th flop
   cell power   ``power_idle_busy.rpt``           idle at 40 % of full load
   cell power   a missing report                  cannot be read
   IR maps      ``ir_unfed/``                     a source at no supply pad, so the pad
                                                  currents give 3.00 of 6.00 mA
   ===========  ================================  ======================================

The ``.edit`` files are applied by ``scripts/measure/netlist_edit.py`` to a
copy of the synthesized or final netlist. It finds the flop behind an output
port through pads and buffers, and traces a scan chain from ``scan_out[k]``
back to ``scan_in[k]`` through the scan inputs, lockup latches and the
test-mode output gate. ``gating_high.v`` is also run, and must pass, to show
that the trace passes buffers, inverters and muxes.

8 Scan capture and clock tree power
===================================

``scripts/measure/capture_tb.sv`` follows the capture procedure on the final
netlist with the delays of its database at the slow and fast corners: it
loads random patterns into the four chains, forces the inputs, launches at
the start of a 40 ns tester cycle and captures 8.333 ns later, strobes the
outputs at 30 ns and unloads the chains. It fails when an output is unknown
at the strobe or changes after it, or when an unloaded bit is unknown, and
it must fail on a strobe placed between launch and capture
(``tests/cases/measure/capture_early_strobe.f``). This simulation is the
proof that the three-cycle output paths of the capture constraints need.

``measure-power`` also sums the power of every clock tree cell in the idle
and full-load windows by the clock gate above it
(``scripts/measure/power_trees.py``), which shows which tree the idle power
comes from.

9 Static IR drop
================

``make ir-maps`` computes the static drop of the core rails ``VDD`` and
``VSS`` on the final database and draws one map a rail. Its analysis
(``scripts/measure/ir_drop.tcl``) runs in the router's session on the views,
parasitics and full-load activity of the power measurement at the typical
corner, so the grid carries the power of the full-load row of section 6,
macros and pads included. Each rail is fed at the bond pads of its five
supply pads (``u_pad_vdd_*``, ``u_pad_vss_*``) by a 70 um square source at
1.20 V (0 V for ``VSS``) on each bond pad's TopMetal2 face, where the net's
block pin lies. The supply pins of the pad cells abut into the pad ring's
rails on Metal3 to TopMetal1 and are part of the analysed grid, so a pad's
current runs along the pad ring to the core ring's connections, as in the
layout. The static drop is linear in the current, so the analysis runs at
full-load power and ``scripts/measure/ir_maps.py`` multiplies every drop by
1.25 for the specification's load.

Each pad's current comes from the currents of the wire pieces that the
analysis writes. A pad's region is its pad cell and bond pad together. Every
node of a rail lies at or below its sources (at or above them for ``VSS``),
so current only leaves that region, and the currents of the wire pieces
that cross its edge add up to what the pad feeds in. The script fails unless
the pad currents of each rail add up to the rail's current (the power over
1.20 V) within 1 %. In M7 they did within 0.1 %, and M8 passed the check.

A map cell is 10 um square and shows the worst drop of the cell pins in it,
scaled to 1.25 times full-load power. Cells without pins are grey, the
macros are outlined, the supply pads are black with their share of the
rail, the dotted frame is the pad ring's cells and the cross marks the worst
pin. Run M8 on layout B9 gave the following maps of ``VDD`` and ``VSS``.

.. figure:: ../runs/ir_vdd.png
   :alt: Static drop of VDD at 1.25 times full-load power

   ``VDD`` at 1.25 times full-load power, run M8 on layout B9

.. figure:: ../runs/ir_vss.png
   :alt: Static drop of VSS at 1.25 times full-load power

   ``VSS`` at 1.25 times full-load power, run M8 on layout B9

.. include:: ir_table.inc

The worst ``VDD`` pin sits on the Metal1 rail along the south edge of
``pat``, just east of the macro. That rail starts at the edge of the macro's
halo (x = 2355 um), and the TopMetal1 strap at x = 2340 um falls inside the
halo, so the rail is fed from the next strap, 135 um away, at one end only.
The worst ``VSS`` pin lies halfway between two straps among the clock tree
buffers at the core centre, where the free clock sinks are gathered. Half
of all pins see less than 1.7 mV (``VDD``) and 1.0 mV (``VSS``) at full load
in M8, and 99 % less than 4.6 mV and 3.1 mV.

The core ring joins the pad ring only on the west and east sides, through
30 to 35 TopMetal2 connections a side and rail. The north and south pads
reach the core ring only along the pad ring's own rails, so they carry 1.5
to 12.4 % of a rail each while the east and west pads carry 32 to 48 %.

Sign-off's own figure for B9 is 0.43 % at full load (W8), against 1.01 % here
for ``VDD`` and 0.88 % for ``VSS`` (M8), and its limit is 1.6 %. The analyses
differ in power and in the grid model. Sign-off reads 24.99 mW, and the open
timer that it runs splits the grid about ten times finer (about 470,000 wire
pieces a rail in W7 on B8 against 42,000 to 48,000 here). On B7 that analysis, run
once by hand on the exported database with the sources on the block pins,
gave 0.69 % for ``VDD`` and 0.39 % for ``VSS`` at 25.58 mW. The figure here
is the more pessimistic one, and at 1.25 times full load (1.26 % and
1.10 %) it still leaves 0.74 % of the specification's 2 %. The maps were not
made at the slow corner.


10 Results on the release layout
================================

Run M10 is the ``measure`` step of the release run of ``make signoff`` on
a clean clone at commit eb56d67 (``runs/release_1_1.rst``), on the final
routed netlist of layout B9. Its result lines are the following. M8, the
release 1.0 run on the same layout, gave the same lines but for the scan
line's wording and the partial-load cells at 3.259 mW.

.. code-block:: text

   MEASURE gating PASS: 98.32 % of 14155 flops behind 634 clock gates (limit 90 %), build/synth/flcs_chip.v
   MEASURE gating PASS: 98.32 % of 14155 flops behind 634 clock gates (limit 90 %), build/measure/final/7_final.v
   MEASURE xcheck PASS: 9 control outputs known in 3996 samples from reset on [synth]
   MEASURE xcheck PASS: 9 control outputs known in 3996 samples from reset on [7_final]
   MEASURE bist PASS: 9 macros pass in 35993 cycles, BIST_RESULT 0x00010000, status 011 [synth]
   MEASURE bist PASS: 9 macros pass in 35993 cycles, BIST_RESULT 0x00010000, status 011 [7_final]
   MEASURE bist_fault PASS: hist1 A_DOUT[5] stuck at 0, BIST names hist1 alone in 35993 cycles, BIST_RESULT 0x00010002, status 111 [7_final]
   MEASURE scan PASS: 4 chains shift 7334 bits each with the expected latency (3537 to 3539 shift cycles) [7_final]
   MEASURE capture PASS: 4 patterns, 9 outputs known and settled at the 30.000 ns strobe (latest 16.315 ns), no timing-check violation in capture cycles, every unloaded bit known [7_final slow, propagated clock]
   MEASURE capture PASS: 4 patterns, 9 outputs known and settled at the 30.000 ns strobe (latest 11.599 ns), no timing-check violation in capture cycles, every unloaded bit known [7_final fast, propagated clock]
   MEASURE power PASS: idle 13.8 %, partial 18.0 % of full load (cells 18.088 / 2.490 / 3.263 mW full / idle / partial, idle macro cycles 0)

The figure in brackets of the scan line is the shift latency of each chain
in cycles (M8's line called it flops): the chains hold 3,538 to 3,539 flops,
and chain 3 shifts in one cycle fewer than its flop count because of its
falling-edge flop (integration notes, section 6). The power
table of section 6 is M10's, and the IR tables of section 9 are those of
M8, written again with the run named after the release 1.0 run, from the
same database and full-load power, which M10 repeated (18.088 mW). ``make
ir-maps`` ran after the release 1.0 run on its build.
