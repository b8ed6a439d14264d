..
   ===========================================================================
   route_clean.rst : first clean route, ECO and GDS of the full design
   ===========================================================================

====================================
First clean route of the full design
====================================

1 Run
=====

The layout stages ran with ``make gds`` from the placed database of the
netlist with 83,600 cells, on the floorplan with ``pat`` on the south edge and
the correlator pairs 300 um apart (core 2470.08 x 2060.10 um, die
3251 x 2847 um). Every stage ran in the committed flow with its default rule,
so detailed routing started only after a global route with no gcell edge short
of tracks. The same stages run with the overflow accepted wrote the same final DEF.

2 Clock trees
=============

The eleven unit clock gates on the root net are locked around the root buffer
at the core's centre. The register clock latencies on the extracted final
database are given in the following table.

.. table:: Clock latency at the registers, final database (ns)

   ==========  =============  =============  =====  =====
   Clock       Slow           Fast           Skew   Skew
                                             slow   fast
   ==========  =============  =============  =====  =====
   clk_core    3.756 - 4.477  1.621 - 1.948  0.721  0.327
   fe_clk      3.611 - 4.342  1.547 - 1.855  0.730  0.308
   spi_sck     3.222 - 3.687  1.339 - 1.543  0.464  0.204
   ==========  =============  =============  =====  =====

Every register on a timed port path lies within its window of the mean
arrival. The largest offsets are 0.028 ns (``clk_core``, 4 registers),
0.042 ns (``fe_clk``, 21) and 0.024 ns (``spi_sck``, 64).

3 Stage results
===============

The router's first pass left 623 violations, and none remained after its
ninth iteration. The routed wire is 6.98 m with 801,656 vias, on Metal2 to
Metal5. The figures after each stage are given in the following table, from
placement estimates up to the global route and from extraction after it.

.. table:: Figures by stage

   =================  ========  ========  ========  ========  =========  =======
   Stage              Setup     Setup     Hold      Overflow  Router     Util.
                      WNS (ns)  TNS (ns)  WNS (ns)            DRC
   =================  ========  ========  ========  ========  =========  =======
   clock tree         0.292     0.000     0.100     --        --         52.7%
   global route       0.296     0.000     0.100     0.1%      --         52.8%
   final              0.324     0.000     0.070     --        0          52.56%
   ECO                0.324     0.000     0.104     --        0          52.62%
   =================  ========  ========  ========  ========  =========  =======

Setup is the slow corner's and hold the fast corner's. The worst setup path
runs from the ``hist1`` macro's read data to its registered copy in the
wrapper. The ECO stage found no end that missed hold on the extracted wires,
and its 0.05 ns margin added 407 delay buffers, most of them into the SRAM
inputs. Antenna checks found no violation after the route or the ECO, and
the wiring check no open.

4 Electrical limits
===================

The only slew and capacitance violations are at the pads. The five output
pads drive the 5 pF board load, which the sign-off configuration lists as a
board pin. Every input port reads a slew of 2.93 ns at the slow corner against
the 2.51 ns limit, since the board's ``sg13g2_buf_4`` drives the input pad's
own capacitance. That comes from the board model in the specification's
limits and does not depend on the layout.

5 GDS
=====

The GDS merge streams the final DEF with the kit's layer map, takes every cell
from the kit's GDS files, adds the seal ring from the kit's script and fills
every layer. Its results and the kit's checks are given in section 6.

6 Not checked
=============

Sign-off was not run on this database. The kit's stricter antenna deck, which
sees the pads' inputs, was not run.
