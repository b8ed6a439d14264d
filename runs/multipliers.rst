..
   ===========================================================================
   multipliers.rst : cell counts of the update multiplier sweep
   ===========================================================================

====================================
Update multiplier count at synthesis
====================================

1 Run
=====

The first full synthesis of ``flcs_chip`` was repeated for each accepted value
of ``UPDATE_MULTIPLIERS``, from the same RTL and the functional SDC, with the
synthesis settings of ``tools/synth.tcl``. The top module has no parameter of
its own, so each run used a scratch copy of ``flcs_chip.sv`` that passes the
value to ``u_core``. Cells count everything in the netlist, the 60 pads and
nine macros included.

The counts are given in the following table.

.. table:: Synthesis by multiplier count

   ===========  ========  =========  ==========
   Multipliers  Cells     Registers  Area (um2)
   ===========  ========  =========  ==========
   1            75,195    14,348     3,100,098
   2            84,349    15,024     3,210,443
   3            94,698    15,700     3,336,332
   4            102,946   16,376     3,437,403
   ===========  ========  =========  ==========

Each multiplier adds about 9,500 cells and 676 registers. The latest RTL gives
74,474 cells at one multiplier and 83,747 at two, and both were placed with the
final flow (P10 and P9 in ``placement.rst``).

2 Decision
==========

One multiplier comes nearest to the planned 32,000 cells, so
``UPDATE_MULTIPLIERS`` is set to 1. At that count an update takes about twice
the 12,000 cycles of the planned two multipliers.

Even at 1 the netlist is 2.3 times the planned size, and the registers alone
(14,348) exceed the plan's 11,000 flops. Of the 75,195 cells, about 17,800 are
``a22oi`` gates and 14,600 inverters, most of them the enable multiplexers of
registers that have no clock gate, since the kit has no flop with an enable
pin. The locked ceiling of the cell limit (1.5 times 64,000) still holds.

3 Open points
=============

The RTL default of the parameter in ``flcs_core`` is still 2, and the chip top
cannot pass another value, so the committed flow still builds two
multipliers. Setting the default to 1 is left to the RTL. Clock gate
inference in synthesis (``set_clock_gating -cells sg13g2_slgcp_1``) was tried
at one multiplier and inferred no gate beside the kept registers, so the
count above is without inferred gates.
