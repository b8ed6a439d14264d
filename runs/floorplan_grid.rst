..
   ===========================================================================
   floorplan_grid.rst : macro supplies cut off by off-grid placement
   ===========================================================================

=====================================
Macro supplies on the first floorplan
=====================================

1 Run
=====

The floorplan scripts were first run on a scratch netlist that held the nine
macros and their wrappers, before the units of the RTL were complete. The
power grid ran, but the check at its end found the four 256x64 macros cut off
from both rails::

   [WARNING PDN-0195] Removing 24 via(s) between Metal4 and Metal5 at
   (1566.6300 um, 1973.1400 um) for VDD
   [WARNING PSM-9098] Cut off from the main part of net VDD: 8 part(s) with
   0 cell and 8 block pins.

2 Diagnosis
===========

The Metal5 straps of the SRAM grid were drawn over every macro, and their
vias to TopMetal1 stood, but the grid had removed every Metal4 to Metal5 via
on ``acc0`` to ``acc2`` and ``hst``. Those macros had been placed at
410.528 um, a position that is not on the 5 nm manufacturing grid, so their
supply pins were off the grid too and no via array could be aligned to them.
``pat`` happened to lie on the grid and was connected.

3 Fix
=====

Macro corners now snap up to the site and row grid (0.48 x 3.78 um) from the
core origin, which keeps them on the manufacturing grid and keeps each halo
whole. The positions of dependent macros are computed from the snapped ones,
so that a 40 um channel stays 40 um. The figures before and after are given
in the following table.

.. table:: SRAM supply connection

   ==============================  ==========  ==========
   Quantity                        Before      After
   ==============================  ==========  ==========
   Metal4 to Metal5 vias removed   over 1,000  0
   macro supply parts cut off      12          0
   ==============================  ==========  ==========

``tools/check_log.py`` now fails a stage on any PSM message, and the
floorplan ends with ``check_power_grid`` on both rails.
