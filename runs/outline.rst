..
   ===========================================================================
   outline.rst : die and core outline at RTL freeze
   ===========================================================================

=====================
Outline at RTL freeze
=====================

1 Outline
=========

The outline of the first full pass of the frozen RTL is that of layout B5
(commit 5ac7b59, whole sign-off run W2). The floorplan sized its core from
the synthesized cell area with a 10% allowance for the clock tree, repair and
hold padding. The routed cell area came out 13.5% above the scan-swapped
synthesized area, so the routed design ends at 54.0%.

The outline that gives exactly 53% with the routed cell area of B5 is
computed at the same aspect ratio, with the core's corner on the site grid
(0.48 um) and the row grid (3.78 um) and the same room between die and core
for the pads, seal ring and core ring. Both are given in the following table.

.. table:: Outlines

   ==============================  ====================  ====================
   Quantity                        B5                    53% outline
   ==============================  ====================  ====================
   standard cells (um2)            1,529,806             1,529,806
   macros (um2)                    983,565               983,565
   core (um)                       2362.56 x 1969.38     2385.60 x 1988.28
   core area (mm2)                 4.653                 4.743
   aspect ratio                    1.20                  1.20
   utilization                     54.0%                 53.0%
   die edge to core (um)           390.72 x 393.31       390.72 x 393.31
   die (um)                        3144.00 x 2756.00     3167.04 x 2774.90
   ==============================  ====================  ====================

The areas are sign-off's figures for W2. The 53% outline is 23 um wider and
19 um taller in the core. It has not been laid out, and the floorplan still
sizes the core from the synthesized area with the 10% allowance.
