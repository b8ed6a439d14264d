..
   ===========================================================================
   route_clean.rst : clean routes, ECO and GDS of the full design
   ===========================================================================

===============================
Clean routes of the full design
===============================

1 Runs
======

Once the scan chains were stitched in row order, the global route ended
without the router's congestion error, and the layout stages ran through
with their default rule. Three placements were taken through the ECO stage with
``make``, as listed in the following table.

.. table:: Placements routed

   =====  ============================  ==================  ========  ======  =====
   Run    Floorplan and netlist         Core (um)           Cells     Setup   DRC
                                                            (synth)   (ns)
   =====  ============================  ==================  ========  ======  =====
   B1     ``pat`` on the south edge     2470.08 x 2060.10   83,600    0.324   0
   B2     ``pat`` in the centre         2475.36 x 2063.88   83,600    0.069   0
   B3     B2 with the RTL clock gates   2360.64 x 1965.60   60,745    0.072   0
   =====  ============================  ==================  ========  ======  =====

Setup is the worst slack at the slow corner on the extracted ECO database.
B3 is the last placement of the flow, and the figures below are its own.
For B1 the same stages with the overflow accepted wrote the same final DEF.

2 Clock trees
=============

The twelve unit clock gates on the root net are locked around the root
buffer at the core's centre. The register clock latencies on the extracted
final database are given in the following table.

.. table:: Clock latency at the registers, final database (ns)

   ==========  =============  =============  =====  =====
   Clock       Slow           Fast           Skew   Skew
                                             slow   fast
   ==========  =============  =============  =====  =====
   clk_core    4.124 - 4.965  1.760 - 2.155  0.841  0.395
   fe_clk      3.588 - 4.232  1.504 - 1.795  0.644  0.292
   spi_sck     3.589 - 4.330  1.515 - 1.837  0.741  0.322
   ==========  =============  =============  =====  =====

The registers on the ports of ``clk_core`` and ``fe_clk`` lie within 0.027 ns
and 0.075 ns of their clock's mean latency. The SPI registers that take the
falling edge of ``spi_sck`` do not. Behind the board's driver the input pad
passes a falling edge 1.9 ns later than a rising one at the slow corner, so
those 26 port registers lie 1.37 ns after the mean, against a window of
1.0 ns. In B2, whose SPI registers all take the rising edge, the largest
offset was 0.040 ns.

3 Stage results
===============

The global route left 0.2% of the die above 100% of what detailed routing
can fill, 27 gcell edges short of tracks, 117% at the worst gcell, and
8.00 m of wire. The router's first
pass left 2,062 violations, and none remained after its sixteenth
iteration. The routed wire is 6.21 m with 642,941 vias, on Metal2 to Metal5.
The figures after each stage are given in the following table, from
placement estimates up to the global route and from extraction after it.

.. table:: Figures by stage (B3)

   =================  ========  ========  ========  ========  =========  =======
   Stage              Setup     Setup     Hold      Overflow  Router     Util.
                      WNS (ns)  TNS (ns)  WNS (ns)            DRC
   =================  ========  ========  ========  ========  =========  =======
   clock tree         0.390     0.000     0.100     --        --         54.2%
   global route       0.196     0.000     0.100     0.2%      --         54.4%
   final              0.079     0.000     0.094     --        0          54.1%
   ECO                0.072     0.000     0.100     --        0          54.17%
   =================  ========  ========  ========  ========  =========  =======

Setup is the slow corner's and hold the fast corner's. The worst setup path
runs from the ``acc1`` read data to the accumulator write data in the MAC
lanes. Hold repair added 1,837 delay buffers after the tree, 431 at the
global route and 494 in the ECO, most of them into the SRAM inputs. The ECO
found no end that missed hold on the extracted wires, so its 0.05 ns margin
alone added its buffers. Antenna checks found no violation after the route
or the ECO, and the wiring check no open.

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
every layer to the density rules. Metal fill crosses the core, the SRAMs and
the pad ring's fillers, and the keep-out, which stays empty until the
monitor is placed. Front-end fill keeps 1.2 um from every cell. The merge
takes about 20 minutes and 7 GB. The densities of the filled GDS are given
in the following table, with the kit's limits.

.. table:: Density after fill (B3)

   ==========  =======  ===========  ====================
   Layer       Global   Limits       Worst 800 um window
   ==========  =======  ===========  ====================
   Activ       40.4%    35% - 55%    34.4%
   GatPoly     18.9%    15% min      --
   Metal1      46.7%    35% - 60%    36.0%
   Metal2      36.7%    35% - 60%    29.5%
   Metal3      46.1%    35% - 60%    26.9%
   Metal4      50.9%    35% - 60%    33.4%
   Metal5      51.1%    35% - 60%    33.8%
   TopMetal1   53.2%    25% - 70%    45.6%
   TopMetal2   51.2%    25% - 70%    47.2%
   ==========  =======  ===========  ====================

The window column is the lowest coverage of any 800 um window at a 400 um
step, where the floor is 25%.

The kit's decks were not run on the GDS of B3. The same merge, on the later
layouts B4 and B5, passed DRC and LVS in the whole sign-off runs W1 and W2.

6 Not checked
=============

Sign-off was not run on these databases. The kit's stricter antenna deck,
which sees the pads' inputs, was not run.
