..
   ===========================================================================
   cts_first_placement.rst : clock trees on the first placed database
   ===========================================================================

=====================================
Clock trees on the first placement
=====================================

1 Run
=====

The clock tree stage (``make cts``) ran on the first placed database of the
full netlist: 82,866 cells from synthesis, a core of 2518.08 x 2097.90 um at
50.4% utilization, and 15,049 clock sinks. Both corners were loaded (slow
1.08 V 125 C, fast 1.32 V -40 C), and the functional SDC was read again once
the tree was built. Figures are from placement estimates, not extraction.

2 Clock structure
=================

The root buffer of ``clk_core`` is placed at the core's centre. The ten unit
clock gates found on the root net (intake read side, both photon paths,
update, correlator, BIST and the four register-file gates) are placed around
it. The first run let the tree builder move each gate to the middle of its
registers, up to 700 um from the root, so the gates are now locked before the
tree is built. The ``fe_clk`` and ``spi_sck`` trees are built behind their
test clock muxes.

The latencies at the register clock pins after repair are given in the
following table.

.. table:: Clock latency at the registers (ns)

   ==========  =============  =============  =====  =====
   Clock       Slow           Fast           Skew   Skew
                                             slow   fast
   ==========  =============  =============  =====  =====
   clk_core    2.537 - 3.098  1.112 - 1.444  0.560  0.332
   fe_clk      1.638 - 2.120  0.720 - 0.935  0.482  0.215
   spi_sck     1.283 - 1.557  0.550 - 0.673  0.274  0.123
   ==========  =============  =============  =====  =====

The tree builder reported a largest register clock slew of 102.6 ps at the
slow corner. The tree skew of ``clk_core`` (565 ps) stays above the requested
150 ps, which the builder could not hold across the gated branches.

3 Port registers
================

Every register on a timed port path lies within the sign-off window of its
clock's mean arrival. The largest offsets at the slow corner are listed in the
following table.

.. table:: Port registers against the mean arrival

   ==========  =========  ============  ===========
   Clock       Registers  Largest (ns)  Window (ns)
   ==========  =========  ============  ===========
   clk_core    4          0.042         0.300
   fe_clk      21         0.015         0.400
   spi_sck     64         0.028         1.000
   ==========  =========  ============  ===========

4 Timing after repair
=====================

Setup repair removed 2,048 buffers and inserted 2,266. Hold repair with a
0.1 ns margin inserted 923 buffers, most of them into the SRAM inputs. The
results are given in the following table.

.. table:: Stage results

   ======================  ========  ========
   Figure                  Slow      Fast
   ======================  ========  ========
   setup WNS (ns)          0.342     2.305
   setup TNS (ns)          0.000     0.000
   hold WNS (ns)           0.187     0.100
   utilization             51.8%     51.8%
   ======================  ========  ========

5 Not checked
=============

Clock gating checks are timed as the gate cells' own setup checks, so no
separate gating report exists. Slew at the typical corner, which sign-off
holds to 150 ps, was not read, since only the slow and fast views are loaded.
