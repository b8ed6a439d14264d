..
   ===========================================================================
   route_congestion.rst : global route overflow on the first floorplan
   ===========================================================================

============================================
Global route overflow on the first floorplan
============================================

1 Run
=====

The routing stage (``make route``) ran on the clock tree database of the first
placement (core 2518.08 x 2097.90 um, 51.8% utilization after the tree). The
global route did not converge, so the stage stopped before detailed routing.
The router found 8.3% of the die short of tracks, 871% of capacity at its
worst gcell (1670, 2059 um, under the lower correlator row), and 16.46 m of
wire. It counted 3,330 nets that must cross the line y = 2145.6 um through
the lower correlator row, where 1,998 tracks are free. The router's own lines
are kept with the tool files, as the log excerpt of this run.

Timing was not the cause. Setup slack at the slow corner was +0.342 ns and
hold slack +0.100 ns at the fast corner when the route started.

2 Diagnosis
===========

Of the 15,229 congested gcell edges, 10,000 are short of vertical tracks. The
congestion map (``make congestion-map``) shows three areas:

* the west end of the correlator channel, between the core edge and ``acc0``
  and ``acc2``,
* the 40 um gaps between ``acc0`` and ``acc1``, between ``acc2`` and ``hst``,
  and between the rows and the keep-out,
* the band between ``hist0`` and ``pat``, and east of ``pat``, where the update
  engine sits.

The SRAMs block Metal1 to Metal4, and Metal5 runs horizontally, so no vertical
route can cross a macro. The two correlator rows form a wall 1.61 mm wide with
two 40 um gaps. The scheduler and bin queue were placed outside the 100 um
channel, west of and above the rows, so the nets from the macro pins in the
channel leave it at its west end. The ``pat`` macro in the middle of the core
blocks the vertical routes of the update engine in the same way.

3 Changes tried
===============

Each change below was tried from the same netlist in a scratch copy of the
flow, and judged at global route. Layer cuts and placement settings moved
nothing. Floorplan changes moved the hot spots but none removed the overflow.
The results are listed in the following table.

.. table:: Global route on variants of the first floorplan

   ====================================================  ========  ==========  ========
   Change                                                Die over  Worst       Wire (m)
                                                         capacity  gcell
   ====================================================  ========  ==========  ========
   none (first floorplan, cuts 0.65, 0.5, 0.15)          8.3%      871%        16.46
   cuts 0.3, 0.2, 0.1 and Metal1 for signals             8.1%      625%        16.73
   cuts 0.1, 0.05, 0.0                                   8.2%      600%        17.04
   placement density 0.5, routability-driven             9.2%      750%        17.63
   correlator gap 300 um, channel 150 um                 9.3%      820%        16.99
   same, with 4 sites of padding on correlator cells     9.3%      895%        17.37
   correlator gap 300 um, channel 400 um                 22.7%     1667%       23.65
   ``pat`` on the south edge, channel 250 um             7.7%      1800%       17.12
   ``pat`` on the south edge, gap 300 um, channel 250    6.0%      1741%       16.73
   ``pat`` on the south edge, channel 400 um             8.4%      1392%       17.62
   rows at the west edge, ``pat`` south, channel 250     19.4%     1564%       21.40
   core at 38% utilization (3.66 x 3.19 mm die)          3.8%      311%        16.32
   ====================================================  ========  ==========  ========

A detailed route forced on the first floorplan, with the overflow accepted,
had 198,154 violations after its first pass and 2,427,959 after its second,
and was stopped after 17 minutes.

The second netlist from synthesis (83,506 cells), placed on the same
floorplan, is worse, with 16.9% of the die over capacity, 1183% at the worst
gcell and 19.65 m of wire. Its intake FIFO was placed in the east half of the core,
and 7,989 nets cross the band of ``hist0`` and ``pat``.

4 Outcome
=========

The stage keeps its rule. Detailed routing starts only after a global route
that the router accepts without its congestion error, with setup within 5%
of the core period.

The floorplan was then changed as the variants suggested. ``pat`` moved to
the south edge with its pins up, and the correlator pairs stand 300 um apart.
The results of the two later placements are given in the following table.

.. table:: Global route after the floorplan change

   ====================================  ========  ==========  ========  =========
   Placement                             Die over  Worst       Wire (m)  Detailed
                                         capacity  gcell                 route
   ====================================  ========  ==========  ========  =========
   first floorplan                       8.3%      871%        16.46     stopped
   ``pat`` south, gap 300 um             4.6%      282%        15.33     5,036
   same, scan chains in row order        0.1%      105%        9.15      0
   ====================================  ========  ==========  ========  =========

The middle row was routed with the overflow accepted, as a diagnostic, and
still had 5,036 router violations after the ECO stage. The chains had been
stitched across the die, and in row order they took 6 m of wire off the
global route. The last placement passes the rule and routes clean, as the
record of the clean routes describes.
