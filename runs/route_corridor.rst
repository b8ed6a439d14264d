..
   ===========================================================================
   route_corridor.rst : global route overflow at the correlator rows
   ===========================================================================

==========================================
Global route overflow at the correlator
==========================================

1 Failing run
=============

The first layout on the 53% outline (core 2385.12 x 1988.28 um, the frozen
RTL of commit 12c704a) reached detailed routing with the router's overflow
left over from global routing, as B5 and B6 had. The global router ended
with these lines:

.. code-block:: text

   [INFO GRT-9010] 1282 gcell edges exceed the adjusted capacity by 2468 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (2260.8, 1944.0) (2289.6, 1972.8) um: 130% of what detailed routing can fill

The detailed router cleared the overflow, as it had on B5 and B6, but a
global route that overflows does not show whether the layout can be routed,
so the overflow was traced to its cause.

2 Diagnosis
===========

The congestion map (``make congestion-map``) puts the overflow in three
places, all at the correlator rows:

* the foot of the 40 um gap between ``hst`` and the keep-out, short of
  vertical tracks,
* the two mouths of the MAC channel at the corridor between the pairs, short
  of horizontal tracks on Metal3,
* the corridor itself, short of vertical tracks on Metal2.

The macros block Metal1 to Metal4 and the keep-out every layer below
TopMetal2, so a vertical route past the lower row (``acc2`` and ``hst``) can
only use the corridor and the gaps at either end of the row. The global
route guides of a later trial show 620 nets crossing the middle of the lower
row in the corridor. Of these, 464 join two unnamed cells, that is, they are
inside logic cones that the placer split across the row. The correlator's
logic is too large for the channel. A synthesis of the same RTL with the
units kept whole gives the correlator 343,000 um2 of cells (MAC lanes 92,000,
schedule 133,000, bin queue 67,000), while a 100 um channel holds about
110,000 um2 at the placement density. Most of the schedule and part of the
lanes therefore lie south of the lower row, and their nets cross it. The
router also held back 65% of Metal2 and 50% of Metal3 for pin access
everywhere, including the corridor and the channel, where few cells stand.

3 Changes
=========

Each change was judged at global route on the same netlist. The results are
given in the following table, in overflow tracks and gcell edges after the
first global route.

.. table:: Global route on the correlator variants

   ====  =======================================================  ========  =====  ========
   Run   Change from the run above                                Tracks    Edges  Wire (m)
   ====  =======================================================  ========  =====  ========
   C0    53% outline, channel 100 um, corridor 278 um, east 40    2,468     1,282  7.96
   C1    channel 140 um, east room 100 um (corridor 218 um)       2,037     1,146  8.10
   C2    east room 70 um, soft blockage on the corridor           1,241     669    8.02
   C3    east room 100 um, soft blockages on corridor and east    3,231     1,189  8.05
   C4    rows flush with the core's west edge, east room 80 um    564       508    7.97
   C5    C4 with a 240 um channel                                 1,854     1,351  8.06
   C6    C4 with a 160 um channel, Metal2 cut 0.5, Metal3 0.3     3         3      7.94
   C7    C6 with an east room of 70 um                            7         7      7.97
   C8    C6 with the rows 20 um off the west edge again           9         9      8.01
   C9    C8 on the gated RTL (core 2379.84 x 1984.50 um)          1,041     861    --
   C10   C9 with the rows just south of the keep-out              4         4      --
   ====  =======================================================  ========  =====  ========

A region adjustment of the Metal2 cut over the corridor was tried with C2
and C3 and lowered the corridor's capacity instead of raising it, so it was
taken out. A wider corridor moved the overflow to the east gap and a wider
east room moved it back to the corridor, until the rows were placed flush
with the core's west edge, which gave both 20 um more. The remaining
overflow of C4 lay in the MAC channel's mouths and the corridor on Metal2
and Metal3, and the smaller cuts of C6 removed it. Detailed routing took 7 s on
C6 against 12 s on C4 and 29 s on C2, so the larger cuts gained no run time
here.

The rows flush with the west edge broke the floorplan rule that every macro
keeps its 20 um halo inside the core, which the floorplan check enforces, so
C8 was kept until the gated RTL (section 4): the rows 20 um from the west edge, an east room of 80 um
to the keep-out, a corridor of 238.6 um, a 160 um MAC channel, soft
blockages beside the lower row on both sides, and cuts of 0.5 on Metal2, 0.3
on Metal3 and 0.15 above. The last tracks lie at the corridor's mouths
beside ``acc2``.

4 Gated RTL
===========

The RTL with the idle clock gates (section RTL freeze of the plan) has 1.3%
less cell area, so the core came out 5 um narrower and the corridor 5 um
narrower with it. C9 overflowed again by 1,041 tracks in the corridor and
the east strip, short of Metal2, and a Metal2 cut of 0.4 in place of 0.5
cut that to 34. The corridor and the strip were therefore at their limit.
The plan allows the rows just south of the keep-out, which it meant for a
narrow core. There the rows have the whole core width, the corridor is
300 um and nothing stands east of the rows, so the vertical routes have
room, and C10 ended with 4 tracks on 4 edges. The flow keeps C10. The 100 um
strip between the rows and the north edge is no longer needed, because the
area north of the rows is the keep-out's height.

5 Sampled loss synchronizers
============================

The RTL change that samples the loss count synchronizers in one cycle of
eight (plan, section RTL freeze) and the square of free clock sinks at the
root (``runs/power_idle.rst``) changed the netlist and the placement, and
the global route of the same flow rose from 4 to 671 tracks. The congestion
report puts the overflow at the east mouth of the west MAC channel, on
horizontal tracks, for example:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:25 usage:34 congestion:9
   bbox = (1656.0000, 1591.2000) - (1663.2000, 1598.4000) on Layer -

Every run of the following table is a global route of that netlist, with
the change from C14 named in its row.

.. table:: Global route on the sampled loss synchronizers

   ====  ==================================================  ======  =====  ===========================
   Run   Change from C14                                     Tracks  Edges  Place of the overflow
   ====  ==================================================  ======  =====  ===========================
   C14   the flow of B7 with the free sinks at the root      671     454    west channel, east mouth
   C15   channel 180 um                                      244     222    corridor beside the upper
                                                                            row, vertical
   C16   Metal3 cut 0.25                                     473     323    west channel, east mouth
   C17   channel 180 um, Metal3 cut 0.25                     180     171    corridor, vertical
   C18   routability-driven global placement                 834     580    west channel, east mouth
   C19   C16 with routability-driven global placement        416     325    west channel, east mouth
   C20   partial blockages of 40% over both channel mouths,  341     280    west channel, east mouth
         test clock muxes left at their pads
   C21   C17 with the test clock muxes left at their pads    228     215    corridor, vertical
   ====  ==================================================  ======  =====  ===========================

The 180 um channel moves the overflow out of the channel mouth into the
corridor beside the upper row, where routes between the channel and the
north pads pass, and lowers it to about a third. Routability-driven
placement spread the channel's cells into the mouths and made it worse.
C21 is the layout B8. The detailed router cleared its overflow to 0
violations, as it did for C14 and C20, the other runs whose detailed route
was read.

6 Cuts at the macros' edges
===========================

The congestion report of C21 puts its overflow in the corridor on vertical
tracks and, after the Metal2 cut is lowered, in the gcell column at x = 1656
to 1663 um south of ``acc2``, just west of the line of its east edge
(1665.76 um) at the west MAC channel, on horizontal tracks, where routes
between the channel and the cells south of the lower row pass the macro's
south-east corner. The macros block Metal1 to Metal4,
so the routes there have only the tracks that the cuts leave. Those places
hold the 20 um halo and few cells, so the cuts reserve pin access where
there are few pins. Each of the following global routes starts from C21's
placement, and C21 was repeated first, with the same 228 tracks on 215 edges.

.. table:: Global route with smaller cuts

   ====  ==================================================  ======  =====  ===========================
   Run   Cuts on Metal2, Metal3, Metal4 and Metal5           Tracks  Edges  Place of the overflow
   ====  ==================================================  ======  =====  ===========================
   C21   0.50, 0.25, 0.15 (B8)                               228     215    corridor, vertical
   C24   0.40, 0.25, 0.15                                    29      28     south of ``acc2``,
                                                                            horizontal
   C23   0.40, 0.15, 0.15                                    13      12     south of ``acc2``,
                                                                            horizontal
   C22   0.40, 0.15, 0.10                                    3       2      ``acc2``'s south-east
                                                                            corner, both directions
   ====  ==================================================  ======  =====  ===========================

C21 and C24 ran side by side, then C23 and C22. The detailed route of C22
ended with 0 violations after its usual iterations (820 at the first, 12 at
the ninth, 0 from the tenth), 6.77 m of wire against B8's 6.80 m, and the
global route that follows the timing repair left 15 tracks on 14 edges,
each of one track but the corner's two, against 233 on 221 on B8. The flow
keeps C22's cuts from commit 98dbeb1 on.

7 Open
======

The overflow is not zero. C6 to C8 and C10 ended at 3 to 9 tracks, all on
gcell edges with free tracks, B8 at 228 tracks on 215 edges and the release
layout B9 (C22's cuts, rebuilt from a clean clone) at 3 tracks on 2 edges,
none short of tracks. The global route that follows the timing repair at
global route leaves 15 tracks on 14 edges of B9, at the macros' edges and
corners, and the detailed router clears them to 0 violations. The same flow
gave 4 tracks on the previous netlist, so the channel and the corridor
stand at their capacity and the outcome follows small changes of the
netlist. A wider channel is limited by the free clock sink square below the
lower row, and smaller cuts would leave less room for pin access in the
rows of cells, where every other gcell stands.

The gcells that still overflow on B9 are cut by a macro's edge: the column
at x = 1663.2 to 1670.4 um holds the east edge of ``acc2`` (x = 1665.76 um)
and the column at 2332.8 to 2340.0 um the east edge of ``pat`` (2335.84 um).
The macros' obstructions on Metal1 to Metal4 leave 11 to 13 vertical tracks
there, against 21 to 22 in the gcells beside them, and the routes that pass
the macros' corners meet that. TopMetal1 straps of the core grid stand over
both edges, so two trials tested them and the router's effort after B9:

* C25, B9 with 200 congestion iterations in place of the router's default:
  the same 3 tracks on 2 edges;
* C26, B9 with the strap grid shifted 51.4 um east, which leaves every strap
  at least 5.4 um clear of every macro edge, placed and routed again from
  the floorplan: 10 tracks on 9 edges, with the same capacity of 13 tracks
  at ``acc2``'s edge.

Neither was kept. The capacity follows the macro's edge, not the straps, so
the next trials put the macro edges on the gcell grid. The router's
``-grid_origin`` option was tried first on B9's tree database, with the
origin 2.64 um east: it printed the new origin, but the gcells, the
resources (5,481,946) and the overflow came out identical to the default,
so the router does not apply it. The macros were then moved instead, each
by whole sites to the west until the edge that faces the corridor lies less
than one site into its gcell, and the layout was placed and routed again
from the floorplan:

* C27, the whole correlator block (all four macros) 2.40 um west and ``pat``
  2.88 um west: ``acc2``'s east edge at 1663.36 um, 0.16 um into its gcell,
  whose vertical capacity beside the corner rose from 13 to 20 tracks; but
  ``hst``'s west edge moved to 5.28 um into its gcell, and global route left
  8 tracks on 13 edges, one track each, along the corridor's west side south
  of ``acc2`` and at ``pat``'s north-east corner;
* C28, only ``acc0`` and ``acc2`` 2.40 um west (the corridor 2.40 um wider)
  and ``pat`` as in C27: 8 tracks on 6 edges, of which 2 at ``acc2``'s
  south-east corner (capacity 20, usage 22) and 2 at ``acc1``'s south-west
  corner.

Neither was kept. With the edges on the grid the corner gcells gain tracks,
but the routes that turn round the corners of ``acc2``, ``acc1`` and
``pat`` take them and overflow the next gcell by one or two tracks, so the
overflow of these corners is a matter of demand, not of the grid.
