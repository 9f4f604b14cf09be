Runs
====

Each run of the flow that is recorded is listed below, with the figures that
the flow's own reports gave after detailed placement. Setup figures are at
the slow corner and hold figures at the fast corner, both with ideal clocks,
the SDC's uncertainty and 5% derates, and before any hold repair. Overflow is
that of a global route that is not kept (``make lane-congestion`` or
``make top-congestion``). No run has reached routing, so there is no DRC
count yet.

=====  =====  ===========  ========  ===========  =========  ========  =====  ===============  ==============================
Run    Level  Stage        WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC    Cells, util.     Change
=====  =====  ===========  ========  ===========  =========  ========  =====  ===============  ==============================
L1     lane   placement    -34.87    -2,476.36    +3.58      not run   --     59,019, 59%      first RTL, 53,656 cells
L2     lane   placement    -8.45     -12.29       +2.19      not run   --     58,940, 59%      RVT and SLVT scan flops barred
L3     lane   placement    -12.98    -13.91       +0.95      not run   --     58,836, 59.7%    new RTL, halos in the DEF
L4     lane   placement    -13.42    -86.77       +2.02      0         --     59,485, 59.9%    new RTL, LVT scan twin always
T1     top    placement    -199.90   -52,104.81   -0.89      10,548    --     73,008, n/a     spine 46.44 um
T2     top    placement    -416.98   -7,787.82    -1.22      58        --     74,305, 80%      spine 56.16 um
T3     top    placement    -243.02   -13,499.79   +1.98      not run   --     73,104, 80%      lane L3, halos in the DEF
T4     top    placement    -144.75   -20,011.35   -1.75      106       --     73,248, 80%      lane L4
=====  =====  ===========  ========  ===========  =========  ========  =====  ===============  ==============================

Cells are the placed instances without taps and fill. The top's utilization
counts the eight lanes as macros, and was not kept for T1. The records
``lane_placed.rst`` and ``top_spine.rst`` give the cause and the fix of each
change, and ``check.rst`` the floorplan check.

After the last edits, which changed comments only, ``make place`` ran both
levels again from synthesis and gave the figures of L4 and T4 to the last
digit. ``signoff run --early`` on the placed DEFs of L4 and T4 passed lock,
placement (taps), exceptions, constrained and sdc at both levels, with the
verdict SIGNOFF PARTIAL, as an early run gives at best.
