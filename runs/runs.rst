Runs
====

Each run of the flow that is recorded is listed below, with the figures that
the flow's own reports gave at the end of each stage. Setup figures are at
the slow corner and hold figures at the fast corner, with the SDC's
uncertainty and 5% derates. At placement the clocks are ideal and no hold
repair has run. Overflow at placement is that of a global route that is not
kept (``make lane-congestion`` or ``make top-congestion``), and at global
route the count of gcell edges short of tracks. DRC is the detailed router's
count of violations.

===  =====  ==========  ========  ==========  =========  ========  ===  =================  ================================
Run  Level  Stage       WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC  Cells, util.       Change
===  =====  ==========  ========  ==========  =========  ========  ===  =================  ================================
L1   lane   placement   -34.87    -2,476.36   +3.58      not run   --   59,019, 59%        first RTL, 53,656 cells
L2   lane   placement   -8.45     -12.29      +2.19      not run   --   58,940, 59%        RVT and SLVT scan flops barred
L3   lane   placement   -12.98    -13.91      +0.95      not run   --   58,836, 59.7%      new RTL, halos in the DEF
L4   lane   placement   -13.42    -86.77      +2.02      0         --   59,485, 59.9%      new RTL, LVT scan twin always
T1   top    placement   -199.90   -52,104.81  -0.89      10,548    --   73,008, n/a        spine 46.44 um
T2   top    placement   -416.98   -7,787.82   -1.22      58        --   74,305, 80%        spine 56.16 um
T3   top    placement   -243.02   -13,499.79  +1.98      not run   --   73,104, 80%        lane L3, halos in the DEF
T4   top    placement   -144.75   -20,011.35  -1.75      106       --   73,248, 80%        lane L4
L5   lane   placement   -33.86    -70.26      +2.01      not run   --   59,812, 60.0%      scan chains stitched
L5   lane   clock tree  +1.71     0           +10.02     --        --   72,708, 65.4%      tree, then repair
L5   lane   global rt.  +10.36    0           +10.01     0         --   73,169, 65.7%      repairs at global route
L5   lane   detail rt.  --        --          --         --        4    73,169, 65.7%      fill cells
L5   lane   final       +15.10    0           +7.53      --        4    73,169, 65.7%      extracted, GDS and views
T5   top    placement   -74.52    -817.40     +2.49      not run   --   77,511, 80.3%      lane L5 routed views
T5   top    clock tree  -0.28     -0.28       +10.02     --        --   82,380, 80.6%      tree, then repair
T5   top    global rt.  -93.98    -25,863.70  +0.91      0         --   107,863, 81.4%     stopped before detail route
T6   top    placement   -94.78    -6,593.79   not read   not run   --   not read           CI clone of 97cbf04, placed lane
T5b  top    global rt.  -3.45     -47.56      -19.85     0         --   110,728, 81.4%     SDC read on routed clock wires
T5b  top    final       -33.17    -7,713.27   -9.17      --        0    110,728, 81.4%     trial route of T5, GDS
L6   lane   placement   -24.04    -526.19     +1.56      not run   --   not read, 61.3%    full-address tags
L6   lane   final       +30.18    0           +8.37      --        0    not read, 66.2%    macro columns 2.16 um apart
L7   lane   final       +18.04    0           +7.12      --        0    not read, 66.5%    slew margins, sink slew bound
T16  top    placement   -41.18    -84.09      not read   608       --   93,947, n/a        third timing round, placed lane
L8   lane   final       +19.48    0           +5.63      --        0    not read, 66.5%    scan enable tree repaired free
T18  top    placement   -54.61    -115.27     +2.18      not run   --   not read           RTL of T16, lane L8 views
T18  top    global rt.  -218.26   -4,847.74   -1.60      0         --   not read, 83.2%    hold repaired at global route
T18  top    final       -83.37    -1,951.79   -0.17      --        0    not read, 83.2%    29,349 hold buffers
L9   lane   placement   -36.66    -1,092.68   +2.06      not run   --   61,322, 61.3%      at f1fbe91, 6 threads
L9   lane   clock tree  +15.60    0           +9.94      --        --   not read, 65.9%    SRAM leaves BUFx16f
L9   lane   global rt.  +10.52    0           +3.11      0         --   not read, 65.8%    no hold repair at global route
L9   lane   final       +16.61    0           -2.60      --        0    72,375, 65.8%      9,854 hold buffers
T19  top    placement   +2.29     0           +2.06      not run   --   94,089, n/a        at f1fbe91, 6 threads
T19  top    clock tree  -66.62    -234.21     +10.00     --        --   not read, 82.2%    tree, then repair
T19  top    global rt.  -128.94   -711.79     -14.08     0         --   not read, 82.7%    setup repair only
T19  top    final       -19.18    -201.11     -18.36     --        0    123,011, 82.7%     16,237 hold buffers
T21  top    final       -30.02    -167.53     -38.00     --        0    not read, 83.0%    RTL of f548320, clean clone
L10  lane   placement   0.00      0           +2.21      not run   --   not read, 59.5%    frozen RTL, outline 168 x 141 um
L10  lane   clock tree  +9.33     0           +10.01     --        --   75,499, 64.1%      at 2533ada
L10  lane   global rt.  +12.65    0           +3.36      0         --   75,379, 64.1%
L10  lane   repair      +24.64    0           +10.10     --        0    76,493, 64.5%      routed repair, 1,114 cells added
T22  top    placement   -85.44    -316.52     +2.21      not run   --   not read           die 723.8 x 363.4 um, placed lane
T23  top    placement   -11.86    -23.84      not read   not run   --   not read           control pins mid-bus, 11cc8f2
T24  top    placement   -118.43   -434.35     +1.99      not run   --   not read           routed lane L10 without repair
T24  top    final       -139.81   -5,730.46   -17.19     --        0    not read, 79.8%    flow without the routed repair
T25  top    clock tree  -57.02    -1,108.38   +9.82      --        --   114,198, 79.4%     lane L10 with repair
T25  top    global rt.  -261.66   -6,614.90   -17.01     0         --   129,449, 80.0%
T25  top    repair      -9.35     -9.35       +10.32     --        0    134,592, 80.1%     ready at a clock gate, 5,143 added
T26  top    clock tree  +2.36     0           +10.00     --        --   112,834, 79.4%     ready off the gate, e27b9e6
T26  top    global rt.  -68.32    -178.86     -11.52     0         --   126,885, 79.8%
T26  top    repair      +17.56    0           +11.36     --        0    132,531, 80.0%     sign-off slack passes
T27  top    global rt.  -86.20    -473.08     -52.29     0         --   124,356, 79.8%     M8 and M9 straps at 10.8 um
T27  top    repair      +15.72    0           +11.83     --        0    132,395, 80.0%     sign-off ir passes, 0.598%
T28  top    global rt.  -41.58    -107.86     -66.29     0         --   127,499, 79.9%     grid stacks of 7 rows, 45ae469
T28  top    repair      +15.99    0           +11.17     --        0    134,974, 80.1%     built again by R3
T29  top    global rt.  -108.64   -674.69     -27.32     0         --   128,368, 79.9%     M7 over lanes at 3.6 um
T29  top    repair      +19.26    0           +12.20     --        0    133,689, 80.1%
L11  lane   clock tree  +8.56     0           +10.01     --        --   74,623, 63.7%      tree on extraction-rule estimates
L11  lane   repair      +20.07    0           +10.04     --        0    75,784, 64.1%      lane of F28 and T30
F28  top    clock tree  +12.41    0           +9.97      --        --   108,135, 79.2%     T28's grid, lane L11
F28  top    global rt.  -60.42    -60.42      -5.64      0         --   118,030, 79.5%
F28  top    repair      +19.03    0           +12.16     --        0    122,722, 79.7%     port registers within 18 ps
T30  top    clock tree  +9.23     0           +10.00     --        --   108,164, 79.2%     T29's grid, lane L11
T30  top    global rt.  -168.72   -1,048.21   -89.35     0         --   117,155, 79.5%
T30  top    repair      +20.62    0           +11.11     --        0    126,515, 79.8%     port registers 76 ps out
L12  lane   clock tree  -5.59     -5.59       +7.33      --        --   75,402, 64.1%      trial global route at the tree
L12  lane   global rt.  +12.43    0           +7.31      0         --   75,381, 64.2%
L12  lane   repair      +23.63    0           +11.72     --        0    76,548, 64.5%
T31  top    clock tree  -33.01    -37.52      -2.67      --        --   120,822, 79.7%     T29's grid, trial route, L12
T31  top    global rt.  -134.54   -213.70     -0.11      0         --   131,041, 80.0%
T31  top    repair      +16.00    0           +10.33     --        0    134,481, 80.1%     port registers within 12 ps
T32  top    clock tree  +9.19     0           -2.22      --        --   117,179, 79.5%     T28's grid, trial route, L12
T32  top    global rt.  -122.96   -802.81     -0.14      0         --   126,105, 79.8%
T32  top    repair      +20.39    0           +11.47     --        0    128,595, 79.9%     port registers within 26 ps
H1   lane   clock tree  +15.01    0           +10.01     --        --   67,759, 61.6%      chains by clock leaf, 676bc38
H1   lane   global rt.  +13.21    0           +0.89      0         --   67,970, 61.7%
H1   lane   repair      +19.40    0           +11.84     --        0    69,010, 62.0%      3,625 hold buffers
H1   top    clock tree  +2.17     0           +10.00     --        --   112,222, 79.4%     lane H1, chains by clock leaf
H1   top    global rt.  -60.90    -213.66     -98.82     0         --   126,469, 79.8%
H1   top    repair      +22.30    0           +12.22     --        0    131,583, 80.0%     19,640 hold buffers
H2   top    clock tree  +4.80     0           +10.27     --        --   113,852, 79.4%     T29 placed, chains by leaf
H2   top    global rt.  -186.39   -3,621.62   -10.20     0         --   128,055, 79.9%
H2   top    repair      +23.73    0           +11.09     --        0    131,638, 80.0%     19,502 hold buffers
H3   lane   clock tree  -5.50     -5.50       +10.11     --        --   68,013, 61.5%      chains by leaf, trial route
H3   lane   global rt.  +13.55    0           +2.48      0         --   68,290, 61.7%
H3   lane   repair      +25.33    0           +12.81     --        0    68,811, 61.9%      3,830 hold buffers
H3   top    clock tree  -174.75   -227.90     +2.93      --        --   118,445, 79.6%     lane H3, chains by leaf
H3   top    global rt.  -87.01    -985.20     -19.77     0         --   130,367, 80.0%
H3   top    repair      +14.46    0           +12.18     --        0    131,773, 80.0%     19,653 hold buffers
T33  top    clock tree  +8.20     0           +4.84      --        --   118,132, 79.6%     M5 straps at offset 9.9 um
T33  top    global rt.  -6.13     -6.13       -47.94     0         --   128,973, 79.9%
T33  top    repair      +15.50    0           +11.19     --        0    131,501, 80.0%     lane L12
FT2  top    clock tree  -6.74     -6.74       -7.36      --        --   110,660, 79.4%     final revision, T33's grid
FT2  top    global rt.  -52.70    -121.61     -2.56      0         --   122,709, 79.7%
FT2  top    repair      +17.16    0           +12.06     --        0    125,503, 79.8%     final lane FL1
T34  top    clock tree  -19.83    -145.24     -3.65      --        --   119,915, 79.6%     inputs' hold margin 50 ps
T34  top    global rt.  -154.64   -6,127.17   -7.81      0         --   129,281, 79.9%     in every repair
T34  top    repair      +5.22     0           +3.66      --        0    131,963, 80.0%
T35  top    repair      +12.98    0           +2.21      --        0    133,611, 80.0%     margin in the routed repair
T36  top    port hold   +179.15   0           +4.02      --        0    130,606, 79.9%     FF only, 1,633 buffers, 1b5d569
T36  top    repair      +16.99    0           +11.19     --        0    132,771, 80.0%     flat timing passes
FT3  top    port hold   +184.49   0           +7.51      --        0    123,567, 79.8%     final revision, as T36
FT3  top    repair      +15.28    0           +11.93     --        0    125,640, 79.8%     final lane FL1
T37  top    clock tree  stopped   --          --         --        --   --                 port mend: gate 59.6 ps late
T37  top    clock tree  -74.38    -10,578.30  -33.80     --        --   121,768, 79.7%     gate moved up the tree
T37  top    global rt.  -106.09   -1,415.94   -7.97      0         --   131,942, 80.1%
T37  top    port hold   +157.42   0           +0.47      --        0    133,550, 80.1%     FF only
T37  top    repair      +17.73    0           +10.10     --        0    135,847, 80.2%     e68c300, lane L12
T38  top    clock tree  stopped   --          --         --        --   --                 port registers in the strip
FT4  top    clock tree  -15.34    -15.34      +5.66      --        --   112,686, 79.4%     final revision, port mend
FT4  top    global rt.  -85.03    -499.33     -11.87     0         --   122,498, 79.7%
FT4  top    port hold   +165.32   0           +7.61      --        0    123,019, 79.8%
FT4  top    repair      +12.61    0           +11.99     --        0    125,427, 79.8%     e68c300, final lane FL1
===  =====  ==========  ========  ==========  =========  ========  ===  =================  ================================

Cells are the placed instances without taps and fill. The top's utilization
counts the eight lanes as macros, and was not kept for T1. The records
``lane_placed.rst`` and ``top_spine.rst`` give the cause and the fix of each
change. ``lane_routed.rst`` follows the lane from scan stitching to GDS and
gives the time of each stage. ``top_routed.rst`` tells why the top stopped
at global route, and ``check.rst`` covers the floorplan check. T6 is the
placement that ``make ci`` made on a clean clone, with the lane's views from
its placement; T5 read the routed lane's views.

After the last edits, which changed comments only, ``make place`` ran both
levels again from synthesis and gave the figures of L4 and T4 to the last
digit. ``signoff run --early`` on the placed DEFs of L4 and T4 passed lock,
placement (taps), exceptions, constrained and sdc at both levels, with the
verdict SIGNOFF PARTIAL, as an early run gives at best.

With the chains stitched at both levels, ``make check`` passed on the lane
of L5 and on a top placed afterwards against the lane's placed views, from
the RTL of the working tree at that time (21,481 of the top's own scan flops
on chains 32 to 35). That ``make check`` took 700 s, the top's synthesis and
placement included.

The runs of the top's third timing round (T7 to T16) are listed with their
worst paths in ``top_timing.rst``; only T16 is repeated above. From L6 on,
the lane's tags hold the full brick address. From T18 on, both levels are
routed to GDS with ``make route``, which goes on to detailed routing at any
slack because the global route's clock estimate is about 100 ps pessimistic
(``top_routed.rst``). The final figures above are the flow's own, read with
the SDC of global route; sign-off's figures, with its own extraction and the
SDC read afresh, are in ``signoff_runs.rst``. Placement moves by 60 to 75 ps
between runs of unchanged logic (``top_timing.rst``), and T16, T18 and T19
place the same RTL at -41.18, -54.61 and +2.29 ps. L9 and T19 were built at
6 threads; a clean-clone run of ``make ci`` at 8 threads (commit 167dbc9)
gave the same figures at every stage of both levels.

Runs H1, H2 and H3 reorder each scan chain by clock leaf after the tree,
and are recorded in Hold buffers by class, sections 5 and 5a. H3 ran on
the tree stage with the trial route, at commit c00ab6c, where the reorder
was always on. H2 built the top from the
netlist and placement of T29 against the lane of L10.

Run U1 synthesized each unit of both levels alone at commit 5cc2b6b
(``make unit-cells``). It is recorded in Cell counts of the units.

Runs FL1 and FT1 laid out the final revision inside the base's outlines
(``make final-route``, commit e68363c), against run FB1, the base built
again with ``make route`` at commit d81b934, and run P1 compared their pins.
They are recorded in Final revision layout and Pin comparison. Their final
stages gave +17.32 ps of setup and +10.22 ps of hold for the lane and
+13.22 ps and +11.47 ps for the top, with no router violation and no pin
moved.

T33 is the top of commit 190c533, whose grid has its M5 straps at an offset
of 9.9 um (Sign-off runs, section 6). The release clone R6 (commit 8e41761)
built it again with ``make signoff`` at 8 threads, against the lane of L12,
and gave the same DEF as the first build of T33 (the same MD5 sum for both
routed DEFs of each level). FT2 is the final revision's top on the same
grid, built with ``make route final-route`` at 8 threads in a clean clone
of commit fa4d325 (RF2); its lane gave FL1's routed DEF and both final
netlists equalled RF1's byte for byte.

T34 and T35 were built in a working copy of commit fa4d325 with a hold
margin of 50 ps at the top's inputs, read by the repairs only; T35's tree
and global route stages equal T33's. Both are recorded in Sign-off runs,
section 8, and neither change is in the flow.

T37 and FT4 are the tops of both revisions after the port mend of commit
a08bc4c, built with ``make route final-route`` at 8 threads against the
lanes of L12 and FL1, which were built again and gave the same figures at
every stage. T37's first tree stage stopped at its port register check, and
the stage that moves a late clock gate up the tree (commit e68c300) let it
pass; T38 tried a placement region for the port registers instead and
stopped at the tree stage's trial route. Both are recorded in Top against
the routed lane, section 10.
