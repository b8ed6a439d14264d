..
   ===========================================================================
   runs.rst : table of flow runs and their records
   ===========================================================================

====================
Baudette-FLCS runs
====================

1 Runs
======

Each run of the flow that decided something is listed in the following table,
with the record that describes it. Up to P12, timing is at the slow corner in
the functional mode on placement parasitics with ideal clocks, so hold is
before any hold repair. For the routed runs B1 to B3 it is the flow's own
figure after the ECO, and for B4 to B9 the sign-off figure of the functional
mode on extracted parasitics, with hold at the fast corner. Overflow is that
of a global route with the routing stage's layer cuts, where one was run. Area is the placed standard-cell area, and
utilization counts cells and macros over the core, the keep-out included.

.. table:: Runs

   ====  =====================  ==========  ======  =======  ======  ========  ===  ==========  =====
   Run   Record                 Stage       WNS     TNS      Hold    Overflow  DRC  Cells       Util
                                reached     (ns)    (ns)     (ns)    (tracks)       (um2)       (%)
   ====  =====================  ==========  ======  =======  ======  ========  ===  ==========  =====
   S1    multipliers.rst        synthesis   --      --       --      --        --   --          --
   F1    floorplan_grid.rst     floorplan   --      --       --      --        --   --          --
   P1    placement.rst          placement   -0.844  -64.419  -0.661  --        --   1,682,232   50.44
   P2    placement.rst          placement   -0.087  -3.951   -0.698  --        --   1,678,864   50.38
   E1    early_signoff.rst      placement   --      --       --      --        --   --          --
   P3    placement.rst          placement   +0.043  0.000    -0.708  --        --   1,680,753   50.43
   E2    early_signoff.rst      placement   --      --       --      --        --   --          --
   P4    placement.rst          placement   +0.051  0.000    -0.657  268,554   --   1,663,355   50.66
   P5    placement.rst          placement   +0.140  0.000    -0.696  --        --   1,529,895   50.68
   P6    placement.rst          placement   +0.108  0.000    -0.669  63,852    --   1,643,320   50.26
   Q5    equivalence.rst        placement   --      --       --      --        --   --          --
   Q6    equivalence.rst        synthesis   --      --       --      --        --   --          --
   P7    placement.rst          placement   +0.121  0.000    -0.663  219,929   --   1,655,357   50.50
   E3    early_signoff.rst      placement   --      --       --      --        --   --          --
   P8    scan_chains.rst        placement   -0.293  -16.526  -0.631  1,345     --   1,630,815   51.38
   P9    placement.rst          placement   -0.022  -0.241   -0.640  607       --   1,642,351   51.55
   P10   placement.rst          placement   -0.075  -2.917   -0.616  701       --   1,510,631   51.59
   P11   placement.rst          placement   -0.292  -15.852  -0.639  2,221     --   1,644,525   51.44
   P12   placement.rst          placement   +0.155  0.000    -0.633  925       --   1,514,921   51.68
   E4    early_signoff.rst      placement   --      --       --      --        --   --          --
   Q7    equivalence.rst        placement   --      --       --      --        --   --          --
   B1    route_clean.rst        ECO         +0.324  --       --      --        0    --          --
   B2    route_clean.rst        ECO         +0.069  --       --      --        0    --          --
   B3    route_clean.rst        ECO         +0.072  0.000    +0.100  --        0    --          54.17
   B4    signoff_runs.rst       GDS         +0.553  0.000    +0.090  1,409     0    1,520,549   53.75
   W1    signoff_runs.rst       sign-off    --      --       --      --        0    --          --
   B5    signoff_runs.rst       GDS         +0.553  0.000    +0.097  2,887     0    1,529,806   54.02
   W2    signoff_runs.rst       sign-off    --      --       --      --        0    --          --
   B6    signoff_runs.rst       GDS         +0.553  0.000    +0.097  2,887     0    1,529,806   54.02
   W3    signoff_runs.rst       sign-off    --      --       --      --        0    --          --
   W4    signoff_runs.rst       sign-off    --      --       --      --        0    --          --
   C0    route_corridor.rst     global rt.  +0.466  --       --      2,468     --   --          --
   C1    route_corridor.rst     global rt.  +0.466  --       --      2,037     --   --          --
   C2    route_corridor.rst     global rt.  +0.454  --       --      1,241     --   --          --
   C3    route_corridor.rst     global rt.  +0.443  --       --      3,231     --   --          --
   C4    route_corridor.rst     global rt.  +0.438  --       --      564       --   --          --
   C5    route_corridor.rst     global rt.  +0.509  --       --      1,854     --   --          --
   C6    route_corridor.rst     global rt.  +0.453  --       --      3         --   --          --
   C7    route_corridor.rst     global rt.  +0.450  --       --      7         --   --          --
   C8    route_corridor.rst     global rt.  +0.360  --       --      9         --   --          --
   C9    route_corridor.rst     global rt.  --      --       --      1,041     --   --          --
   B7    signoff_runs.rst       GDS         +0.643  0.000    +0.115  4         0    1,503,775   52.67
   W5    signoff_runs.rst       sign-off    --      --       --      --        --   --          --
   W6    signoff_runs.rst       sign-off    --      --       --      --        0    --          --
   C11   power_idle.rst         clock tree  --      --       --      --        --   --          --
   C12   power_idle.rst         clock tree  --      --       --      --        --   --          --
   C13   power_idle.rst         GDS         --      --       --      4         0    --          --
   C14   route_corridor.rst     global rt.  --      --       --      671       0    --          --
   C15   route_corridor.rst     global rt.  --      --       --      244       --   --          --
   C16   route_corridor.rst     global rt.  --      --       --      473       --   --          --
   C17   route_corridor.rst     global rt.  --      --       --      180       --   --          --
   C18   route_corridor.rst     global rt.  --      --       --      834       --   --          --
   C19   route_corridor.rst     global rt.  --      --       --      416       --   --          --
   C20   route_corridor.rst     global rt.  --      --       --      341       0    --          --
   B8    signoff_runs.rst       GDS         +0.523  0.000    +0.112  228       0    1,532,903   53.27
   W7    signoff_runs.rst       sign-off    --      --       --      --        0    --          --
   C24   route_corridor.rst     global rt.  --      --       --      29        --   --          --
   C23   route_corridor.rst     global rt.  --      --       --      13        --   --          --
   C22   route_corridor.rst     global rt.  --      --       --      3         0    --          --
   C25   route_corridor.rst     global rt.  --      --       --      3         --   --          --
   C26   route_corridor.rst     global rt.  --      --       --      10        --   --          --
   B9    release_1_0.rst        GDS         +0.710  0.000    +0.113  3         0    1,533,698   53.29
   W8    signoff_runs.rst       sign-off    --      --       --      --        0    --          --
   C27   route_corridor.rst     global rt.  --      --       --      8         --   --          --
   C28   route_corridor.rst     global rt.  --      --       --      8         --   --          --
   W9    signoff_runs.rst       sign-off    --      --       --      --        0    --          --
   W10   release_1_1.rst        sign-off    --      --       --      --        0    --          --
   W11   eco1.rst               sign-off    --      --       --      --        0    --          --
   B10   eco1.rst               GDS         +0.710  0.000    +0.113  --        0    1,533,707   53.29
   W12   eco1.rst               sign-off    --      --       --      --        0    --          --
   W13   eco1.rst               sign-off    --      --       --      --        0    --          --
   B11   spare.rst              GDS         +0.710  0.000    +0.107  --        0    1,542,915   53.48
   W14   spare.rst              sign-off    --      --       --      --        0    --          --
   B12   eco1_metal.rst         GDS         +0.710  0.000    +0.107  --        0    1,542,915   53.48
   W15   eco1_metal.rst         sign-off    --      --       --      --        0    --          --
   W16   spare.rst              sign-off    --      --       --      --        0    --          --
   W17   eco1_metal.rst         sign-off    --      --       --      --        0    --          --
   G1    grade133.rst           ECO stage   +0.237  0.000    +0.102  3         0    --          --
   G2    grade133.rst           ECO stage   +0.246  0.000    +0.102  3         0    1,537,922   53.38
   G3    grade133.rst           ECO stage   +0.454  0.000    +0.097  3         0    1,528,356   53.18
   B13   grade133.rst           GDS         +0.379  0.000    +0.111  --        0    1,537,982   53.38
   W18   grade133.rst           sign-off    --      --       --      --        0    --          --
   G4    grade133.rst           ECO stage   +0.463  0.000    +0.091  3         0    1,534,560   53.31
   W19   grade133.rst           sign-off    --      --       --      --        0    --          --
   B14   release_1_5.rst        GDS         +0.207  0.000    +0.113  4         0    1,541,920   53.46
   W20   release_1_5.rst        sign-off    --      --       --      --        0    --          --
   W21   release_1_5.rst        sign-off    --      --       --      --        0    --          --
   W22   release_1_5.rst        sign-off    --      --       --      --        0    --          --
   B15   release_1_6.rst        spares      --      --       --      8         0    1,538,996   53.40
   B16   release_1_6.rst        GDS         +0.321  0.000    +0.117  5         0    1,541,327   53.45
   W23   release_1_6.rst        sign-off    --      --       --      --        0    --          --
   W24   release_1_6.rst        sign-off    --      --       --      --        0    --          --
   ====  =====================  ==========  ======  =======  ======  ========  ===  ==========  =====

DRC is the detailed router's count, after the ECO for the B runs, and that
of the kit's deck on the merged GDS for the W runs. S1
sized ``UPDATE_MULTIPLIERS``, F1 fixed the macro grid, P2 added setup repair
to placement, E1 moved the layout to the platform's LEF views, P6 moved
``pat`` to the south edge and opened the correlator corridor, and Q5 and Q6
proved the placed and synthesized netlists of the same RTL equal to it.

P8 put the scan chains in row order, which removed nearly all of the global
route overflow, and brought ``pat`` back to the centre. P11 was made by
``make ci-flow``, which rebuilt every stage of the flow, and its layout is
shown in ``flcs_place.png``. P12 placed the netlist of P10 again, with
the correlator rows kept north by a narrower corridor.

B4 was the first layout taken to a merged GDS, and W1 the first whole
sign-off run on it. B5 added the test-mode ECO and the SPI input mux, and W2
found every check passed but the capture output budget and the mutant
count. B6, W3 and W4
repeated them from a clean clone at the frozen RTL, with the same layout
figures.

C0 to C9 are global routes on the 53% outline, judged for overflow at the
correlator rows, and C10 of that record is B7's own global route. B7 is the
RTL with the idle clock structure, the correlator rows south of the
keep-out and the capture constraints of the strobe, timed by W6. For C0 to
C8 WNS is the routing stage's own figure at global route, and for B7 and B8
the sign-off figure.

C11 to C13 gathered the free clock sinks at the root, and C13 was taken to
a GDS for the idle power measurement M6. C14 to C20 are global routes of the
RTL with the sampled loss synchronizers. C14 and C20 were also routed in
detail, to 0 violations, and C21 of that record is B8's own global route. B8 was timed by
W7.

C22 to C24 are global routes of B8's placement with smaller layer cuts,
C24 first and then C23 and C22 side by side, and C22 was also routed in detail, to 0
violations. B9 is B8 with C22's cuts, built and timed by the release run of
``make signoff`` (W8, with the measurement run M8) on a clean clone at the
release commit 0eaf5bd, and it is shown in ``flcs_final.png`` and, without
its wires, in ``flcs_overview.png``. C25 and C26 are global routes of B9
with more router iterations and with the strap grid shifted, and C27 and
C28 global routes after the release with the correlator's and ``pat``'s
edges moved onto the router's gcell grid; none was kept. W9 and W10 are
the runs of ``make signoff`` for release 1.1 on B9, with the fill repair of
the GDS step and, in W10, the faster testbench.

B10 is B9 with the functional ECO 1, one gate that refuses a memory access
in the cycle in which a BIST ends. Its global route is the incremental one
of the ECO, over the three touched nets alone, so no overflow is given. W11
was the first whole sign-off run of the level ``flcs_eco1``, on B10 with the
gate 116 um from its load, and recorded the level's figures. W12 (release
1.1) and W13 (ECO 1) are the runs of ``make signoff`` for release 1.2 on a
clean clone, with the measurement run M12 on B10.

B11 is B9 with 45 spare cell groups and 23 spare flops placed into its
routed database on free sites, with no start cell moved, and B12 is B11 with
ECO 1 carried by three of its spares in Metal1 to Metal5 alone. Their
timing figures are sign-off's (W14 on B11, and W15 and the flow on B12,
which equal B11's in every mode), and their global routes are incremental,
so no overflow is given. W14 and W15 were the first whole sign-off runs of
the levels ``flcs_spare`` and ``flcs_eco1_metal``, with ``--record``; the
measurement runs M13 and M14 belong to them. W16 and W17 are the runs of
``make signoff`` for release 1.3 on a clean clone, with the measurement run
M15 on B12.

G1 to G3 are layouts of the speed grade at 7.5 ns (level ``flcs_133``) on
release 1.1's core, up to the ECO stage, with the flow's own functional
figure at the slow corner and hold at the fast corner; G1 missed only in
scan capture (-1.023 ns), and G2 failed sign-off's slew limit at the macro
clock pins. G4, G3 with capture's setup repaired after the tree as well,
was dropped for its area. B13 is G3 with its spares, to GDS, with sign-off's figures of
W18, the first whole sign-off run of the level, with ``--record``; the
measurement run M16 belongs to it. Their global routes left 3 overflow
tracks on 3 gcell edges, none short of tracks, which the detailed router
cleared.

B14 is the speed grade of release 1.5, with the update engine's hold rule
and the exact-limit flag mended in the grade's copy, laid out anew by the
same flow, with sign-off's figures of W20, its first whole sign-off run,
with ``--record``. Its global route left 4 overflow tracks on 4 gcell
edges, none short of tracks, which the detailed router cleared. W21 is the
sign-off of a release run at commit 86cd705 that was stopped once it showed
mutant 109 surviving, and W22 the sign-off of the release 1.5 run of
``make signoff`` at commit 7f5cc37, with the measurement run M18.

B15 is B14's design with the ``fe_clk`` test mux beside the clock root,
laid out by the grade's flow from B14's placement to the spares; its
measurement run M19 met the idle power limit, its clock script failed the
advance band for four macros, and its GDS was not finished. B16 is B15 with
the advance hook's trims in front of those macros' gates, the release 1.6
layout, with sign-off's figures of W23, its first whole sign-off run, with
``--record``, and the measurement run M20. Their global routes left 8 and
5 overflow tracks, none short of tracks, which the detailed router
cleared. W24 is the sign-off of the release 1.6 run of ``make signoff``,
with the measurement run M21.
