..
   ===========================================================================
   power_idle.rst : idle and partial-load power of the final layout
   ===========================================================================

==============================
Idle power of layouts B6 to B9
==============================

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

3 Gated clock structure
=======================

The RTL changes listed in the plan's section RTL freeze put the macro clocks,
their read-data and BIST registers, the control registers of every unit and
the ``fe_clk`` write side behind gates, which left 330 of 14,151 flops on
ungated branches (97.7% gated). Layout B7 was measured twice with ``make
measure``. M4 read B7's database before the ECO pass of the new capture
constraints and M5 the final one. M4 used the bench of commit 3b2f748, whose idle window follows a
stop of the correlator and whose full-load window spreads the photons over
all 512 microtimes. M5 used the bench of commit fff249c, whose idle window
keeps the correlator running on zero samples for 256 bins and whose
full-load window uses 64 microtimes. The groups are given in the following
table, in mW of standard cells at the typical corner.

.. table:: Power before and after the gated clock structure

   ===============  ======  ======  ======  =====  ======  =======
   Window           B6 M3   B7 M4   B7 M5   Unit   Limit   Result
   ===============  ======  ======  ======  =====  ======  =======
   full             25.98   20.81   18.25   mW     --      --
   idle             7.58    2.71    3.02    mW     --      --
   partial          8.93    3.80    3.81    mW     --      --
   idle share       29.2%   13.0%   16.5%   --     15%     M5 miss
   partial share    34.4%   18.3%   20.9%   --     50%     pass
   ===============  ======  ======  ======  =====  ======  =======

No macro was enabled in any idle cycle of either run. The idle power of the
clock tree cells of M4 and M5, summed by the gate above each cell
(``scripts/measure/power_trees.py``), is given in the following table with
the B6 figures of section 2.

.. table:: Idle clock tree power by tree (mW)

   ===============================================  =====  =====  =====
   Tree                                             B6     B7 M4  B7 M5
   ===============================================  =====  =====  =====
   ``clk_core`` from the pad, ungated               2.38   1.35   1.35
   ``fe_clk`` after the test mux, ungated           1.25   0.17   0.17
   ``fe_clk`` write-side root gate                  --     0.11   0.11
   correlator unit gate                             0.21   0.11   0.23
   photon path unit gates, both                     0.12   0.07   0.08
   all tree cells                                   4.3    1.85   1.99
   ===============================================  =====  =====  =====

The ``fe_clk`` tree fell by 1.0 mW and the ungated ``clk_core`` tree by
1.0 mW. The denominator fell too, because the full-load clock power fell
with the gated macro clocks and control registers. M5's idle window runs
the correlator's schedule on a zero sample in every bin, which doubles its
gate's tree power, and its workload's 64 microtimes toggle fewer histogram
and weight addresses, which lowers full load by 12%.

4 Free trunk
============

M5 missed the target on the bench that now stands, and the free ``clk_core``
trunk, 1.35 mW, was the largest part of idle power. Before the clock tree it
reaches the 53 gates at the root, the two test clock muxes and 189 flops,
listed by group in the following table with where global placement had put
them on B7.

.. table:: Free clock sinks of B7

   ===================================================  =====  ==========================
   Group                                                Flops  Place on B7 (um)
   ===================================================  =====  ==========================
   loss count synchronizers, three 16-bit Gray counts   96     2000, 600 (south-east)
   FIFO write pointer synchronizers                     36     670, 1460 and 1360, 980
   status hold counters                                 20     2180, 1300 (east)
   read-pending flags beside the nine macros            9      each macro
   reset, request and gate-enable registers             28     centre and north
   ===================================================  =====  ==========================

Three steps were taken, each judged on the clock tree's own figures (the
wire of the free trunk, as the half perimeter of each of its nets, and its
buffers) and then by ``make measure`` on a routed layout.

.. table:: Free trunk by step

   ====  ==================================================  ========  =======  =====  ======
   Run   Change                                              Wire      Buffers  Idle   Run
                                                             (mm)               share
   ====  ==================================================  ========  =======  =====  ======
   B7    free sinks where global placement puts them         17.6      81       16.5%  M5
   C11   free flops held in a square region at the root      10.9      93       --     --
   C12   C11, the tree not balanced against gated branches   7.0       49       --     --
   C13   C11 with the test clock muxes in the square         9.6       131      15.9%  M6
   B8    loss count synchronizers sampled one cycle in       8.1       56       13.7%  M7
         eight, the muxes at their pads
   ====  ==================================================  ========  =======  =====  ======

The square took the long wires off the trunk, but the tree builder balances
the free flops against the gated branches, whose registers it clocks 2.3 to
3.0 ns after the pad, so it strings delay buffers in the square, and the
trunk's power fell only from 1.35 to 1.23 mW (M6). C12 left the free flops
unbalanced: the trunk fell to 49 buffers, but the 2.6 ns of skew against the
gated registers took 3,535 hold buffers against 1,932, which the outline
has no room for, so it was not kept. The loss count synchronizers were half
of the free flops, and their own clock pins took 0.25 mW in idle. Sampled in
one cycle of eight (plan, section RTL freeze, and review CG-2), they moved
behind a gate of their own, and the free trunk fell to 0.89 mW.

The groups of the last two measurements are given in the following table, in
mW of standard cells at the typical corner.

.. table:: Power with the free sinks at the root

   ===============  ======  ======  ======  =====  ======  =======
   Window           C13 M6  B8 M7   B9 M8   Unit   Limit   Result
   ===============  ======  ======  ======  =====  ======  =======
   full             18.40   18.09   18.09   mW     --      --
   idle             2.92    2.49    2.49    mW     --      --
   partial          3.71    3.26    3.26    mW     --      --
   idle share       15.9%   13.7%   13.8%   --     15%     pass
   partial share    20.2%   18.0%   18.0%   --     50%     pass
   ===============  ======  ======  ======  =====  ======  =======

B9 is the release layout, B8 with other routing cuts, and M8 the
measurement of the release run (``runs/release_1_0.rst``). No macro was
enabled in any idle cycle of any of these runs. The idle clock tree
power of M7 and M8 by the gate above each cell is given in the following
table.

.. table:: Idle clock tree power of B8 and B9 by tree (mW)

   ===============================================  =====  =====
   Tree                                             B8 M7  B9 M8
   ===============================================  =====  =====
   ``clk_core`` from the pad, ungated               0.89   0.90
   correlator unit gate                             0.27   0.27
   ``fe_clk`` after the test mux, ungated           0.16   0.16
   ``fe_clk`` write-side root gate                  0.10   0.10
   photon path unit gates, both                     0.07   0.07
   loss count sample gate                           0.03   0.03
   ===============================================  =====  =====

5 Open
======

Nothing of this record is open. The ``idle_power`` row left the pending
list with M7, and M8 on the release layout holds it. The trunk from the pad to the root, about 1.6 mm at the
north pad, and the delay buffers that balance the free flops remain the
largest part of idle clock power.
