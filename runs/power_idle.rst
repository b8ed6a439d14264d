..
   ===========================================================================
   power_idle.rst : idle and partial-load power of the final layout
   ===========================================================================

=======================
Idle power of layout B6
=======================

1 Result
========

``make measure`` (run M3, commit c2eb8dd) read the power of the three
testbench windows on layout B6 at the typical corner, with a SPEF extracted
from the final DEF. The groups are given in the following table, in mW.

.. table:: Power by group (M3)

   =========  ==========  =============  ======  =====  =====  ============  =====
   Window     Sequential  Combinational  Clock   Macro  Pad    Cells         Share
   =========  ==========  =============  ======  =====  =====  ============  =====
   full       11.329      3.405          11.246  2.064  0.046  25.979        100%
   idle       2.758       0.055          4.763   0.339  0.020  7.576         29.2%
   partial    3.411       0.241          5.275   0.422  0.024  8.927         34.4%
   =========  ==========  =============  ======  =====  =====  ============  =====

The full-load window carried 20.1 and 19.8 Mcps, and no macro was enabled in
any idle cycle. Partial load meets its 50% limit and idle misses its 15%.

2 Where idle power goes
=======================

A per-instance report of the idle window (the same activity on the same
layout, read once before M3), summed by the clock net that each clock buffer
drives, puts 4.3 mW in clock buffers. The following table lists
the largest parts.

.. table:: Idle clock buffer power by tree (mW)

   ===============================================  =====
   Tree                                             Idle
   ===============================================  =====
   ``clk_core`` from the root buffer, ungated       2.38
   ``fe_clk`` after the test mux, ungated           1.25
   correlator unit gate                             0.21
   intake loss counter gate                         0.11
   correlator memory gate                           0.10
   photon path unit gates, both                     0.12
   ===============================================  =====

The ungated ``clk_core`` tree reaches about 800 flops that have no clock
gate (pipeline valid bits and free-running registers in update, intake,
photon paths, registers and correlator) and the clock pins of the macros.
The ungated ``fe_clk`` tree clocks the 525 clock gates of the FIFO words and
82 flops at 50 MHz, whether or not a record arrives.

3 Open
======

Meeting 15% needs those flops behind their units' gates and a gate at the
root of the ``fe_clk`` write side, opened by the registered front-end valid
bits. Both are RTL changes after freeze and have not been made. The item
stands in the pending list as ``idle_power``.
