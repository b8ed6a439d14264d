..
   ===========================================================================
   scan_chains.rst : scan chain order and the global route overflow
   ===========================================================================

=====================================
Scan chain order and routing demand
=====================================

1 Run
=====

``flow/scan_stitch.tcl`` stitches the 14,691 scan flops into four chains after
global placement. Each clock domain is ordered on its own, the largest first,
and within a domain the flops should snake through bands of 60 um: west to east
in one band, east to west in the next. Lockup latches join the domains.

On P7 the global route overflowed by 219,929 tracks over 19.1 m of wire. A
global route of each saved stage showed that the wire had doubled between
global placement and the first repair, which is where the chains are
stitched::

   3_1_gplace   overflow 1,288     wire 8.70 m
   3_2_resize   overflow 227,257   wire 19.23 m

2 Diagnosis
===========

The flops were sorted by band and then by position along the band, with two
stable sorts in the wrong order, so the position along the band became the
primary key. Each chain therefore ran across the die column by column, and
neighbouring flops in a chain came from bands up to the core's height apart.
With about 14,700 links of up to 2 mm each, the chains alone added some 10 m
of wire, most of it vertical, which no floorplan change could absorb. P6 had
the same fault with only 63,852 tracks of overflow, and why its placement
suffered less was not traced.

3 Fix
=====

The sort by position now comes first and the sort by band second, so each
chain runs band by band. The figures before and after are given in the
following table (P7 netlist, same floorplan and seed).

.. table:: Chain order

   ============================  ============  ==========
   Quantity                      Column order  Row order
   ============================  ============  ==========
   global route overflow         219,929       1,345
   die above capacity            17.5%         0.1%
   worst gcell                   299%          125%
   global route wire             19.1 m        8.7 m
   placed cell area (um2)        1,655,357     1,630,815
   ============================  ============  ==========

The check of the placed DEF (``scripts/check_floorplan.py``) traced every link
of the chain list through the buffers and inverter pairs that repair adds, but
it did not judge link length, so it passed both orders. It now fails when the
links average more than 100 um. The chains of the last run average 25.6 um a
link, 0.38 m in all, and the bad case of ``tests/cases/floorplan`` has a link
of 1.3 mm that the check reports. The floorplan variants compared before the
fix (``placement.rst``) were compared again after it.

4 Unchecked
===========

The chains were not shifted in simulation. Chains cross domains at two lockup
latches, and their hold in shift mode is left to the clock tree stage.
