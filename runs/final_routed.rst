.. ============================================================================
.. final_routed.rst: runs FL1 and FT1, final revision laid out and checked
.. ============================================================================

Final revision layout
=====================

1  Runs
-------

The final revision was laid out inside the base's frozen outlines, with
every macro, lane and pin read from the base's routed layouts (Physical
flow, section 11). The runs are listed below. Each used 8 threads.

=====  ===============================================  ===========================================
Run    Command                                          Result
=====  ===============================================  ===========================================
FB1    ``make route`` at commit d81b934, empty build    the base, both levels to GDS
FL1    ``make final-route`` at commit e68363c, with     final lane to GDS and routed views
       ``build/final/pnr_lane`` and ``pnr_top`` empty
FT1    same call, after FL1                             final top to GDS, on FL1's routed views
P1     ``make pin-compare``                             pin comparison of FL1 and FT1 with FB1
=====  ===============================================  ===========================================

``flow/final`` was written by ``make final-frozen`` from the routed DEFs of
FB1, and ``make final-frozen-check`` later found it equal to a fresh copy.
With the place of ``disp_data[0]`` edited in a scratch change of
``lane_pins.tcl``, the same check failed (``Files lane_pins.tcl and
.../lane_pins.tcl differ``).
The keys of the base did not move. ``make -n route`` with an empty build
folder printed the same 24 stamp names and the same commands in clean
clones of commits d81b934 and f7116e5, and after FB1 it had nothing to do.

2  Figures
----------

Both levels of the final revision reached GDS, the final views of the lane
and the final report, with no router violation and no global route overflow.
The figures below are those of the flow's ``figures.txt`` at each level.
Setup is at the slow corner and hold at the fast corner. Cells are the flow's
standard cells, taps included and fill left out, and utilization is the
flow's own figure.

=====  =====  ===========  ========  ========  =========  ========  ===  =======  ==========  =====
Run    Level  Stage        WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Cells    Area (um2)  Util.
=====  =====  ===========  ========  ========  =========  ========  ===  =======  ==========  =====
FL1    lane   clock tree   -7.10     -11.07    +7.83      --        --   76,132   15,069.8    65.4%
FL1    lane   global rt.   +2.85     0         -13.22     0         --   75,902   15,046.9    65.3%
FL1    lane   detail rt.   --        --        --         --        0    --       --          --
FL1    lane   repair       +17.32    0         +10.22     --        0    77,105   15,141.1    65.7%
FL1    lane   final        +17.32    0         +10.22     --        --   77,105   15,141.1    65.7%
FT1    top    clock tree   +3.52     0         -7.63      --        --   112,713  207,157     79.5%
FT1    top    global rt.   -44.77    -94.43    -10.29     0         --   124,932  208,083     79.8%
FT1    top    detail rt.   --        --        --         --        0    --       --          --
FT1    top    repair       +13.22    0         +11.47     --        0    128,401  208,345     79.9%
FT1    top    final        +13.22    0         +11.47     --        --   128,401  208,345     79.9%
FB1    lane   final        +23.63    0         +11.72     --        0    76,548   14,869.1    64.5%
FB1    top    final        +16.00    0         +10.33     --        0    134,481  208,772     80.1%
=====  =====  ===========  ========  ========  =========  ========  ===  =======  ==========  =====

Synthesis of the copy gave 59,000 lane cells with the six SRAMs and 14,644
flops, as in run F1, and 77,554 top cells with the eight lanes and 26,290
flops. The top's own logic is therefore 77,546 cells against the
specification's limit of 78,000. The floorplan check read the placed final
lane at 61.9% utilization, against 59.5% for FB1.

The stages of FL1 took 45 s (tree), 55 s (global route), 21 s (detailed
route), 37 s (repair), 21 s (final) and 28 s (GDS). Those of FT1 took 92,
162, 69, 104, 44 and 68 s.

3  Pins
-------

Run P1 found no pin moved at either level. Its report, Pin comparison, is
written by ``scripts/compare_pins.py``. Its counts are listed below.

=====  ===========  ===========  ==========  ===========  =====
Level  Signal pins  Supply pins  Same edge   One layout   Moved
                                 and order   only
=====  ===========  ===========  ==========  ===========  =====
lane   794          2            794         0            0
top    828          2            828         0            0
=====  ===========  ===========  ==========  ===========  =====

The final lane's pins are fixed, while the base's pin placer left its pins
placed, and the comparison does not read that status. The die of
each level is the same, and the final lane's LEF has the same size and pin
shapes as FB1's.

``make pin-compare-bad`` moved ``disp_data[0]`` of a copy of FL1's DEF by one
M5 track to the west, and the comparison failed as it must::

    pin compare lane: FAIL: 2 moved, 0 only in the base, 0 only in the final layout, die same
      moved disp_data[0]: shape M5 (61.776 0.000 61.800 0.084) to M5 (61.728 0.000 61.752 0.084); place 103 to 102 along the south edge
      moved disp_data[40]: place 102 to 103 along the south edge

The generated placement was also checked before the flow used it. The lane's
pin file and the flow's pin placer, run on FB1's database before pin
placement, gave pins equal to FB1's, and the macro file gave the macros,
halos and blockages of FB1's floorplan DEF.

4  Sign-off
-----------

Sign-off's ``--only`` runs on FL1 and FT1 are listed below, each with its own
``--out`` folder under ``build/final/signoff``. The function runs are ``make
final-signoff-function``. The routed runs were started one level at a time
with the commands of ``make final-signoff-routed``, with 4 jobs.

=====  =========================================  ============================  ==========================
Level  Checks                                     Result                        Figures
=====  =========================================  ============================  ==========================
lane   lock, design, bench                        PARTIAL, 3 passed             12 runs, 68 s of runs
top    lock, design, bench                        PARTIAL, 3 passed             12 runs, 62 s of runs
lane   placement, macros, grid, routing,          PARTIAL, 8 passed             setup +22.7 ps,
       constrained, sdc, slack, frozen                                          hold +10.1 ps
top    placement, macros, grid, routing,          PARTIAL, 8 passed             setup +14.1 ps,
       constrained, sdc, slack, frozen                                          hold +10.4 ps
=====  =========================================  ============================  ==========================

Every check passed. The frozen check passed at both levels with ports,
pins, pin order and outline kept against FB1's routed DEFs. The function
and routed runs used the configurations as committed in 240d602, and the
routed runs read the layouts of FL1 and FT1.

Sign-off does not read the early-exit figure. A run of ``lock, design,
bench, goals`` on the lane's configuration before FL1 ended with::

    ERROR goals        0 of 2 items passed, 0 s
            error bench_early_exit_cycles: this run measured no figure bench_early_exit_cycles; it has bench_cycles, bench_max_cycles, bench_max_steps_per_kcycle, bench_min_cycles, bench_min_steps_per_kcycle, bench_steps_per_kcycle, rtl_simulation_s

The bench prints the figure only with its probes, which bind inside the
stepping pipes and are left out of sign-off's runs. The goal stays in both
configurations and fails there until the figure is measured, and ``make
final-early-exit`` stands in for it. At commit 240d602 that target passed its 12
runs with an early-exit figure of 5 cycles against the limit of 7. The other
error of that run, ``die_area_um2``, came only because no layout check ran.

5  Project checks
-----------------

The project's own checks that were run on FL1 and FT1 are listed below.

====================================  ====================================================
Check                                 Result
====================================  ====================================================
floorplan check, placed lane          FAIL on utilization, 61.9% against 58% +-3 points,
(``final-flow-check-lane``)           every other target met
floorplan check, routed lane          all targets met, utilization 65.7% given as
(``final-flow-check-routed``)         information
floorplan check, routed top           all targets met, in about an hour, most of it in
                                      the test of rows under macros (1,338 rows, 366,299
                                      instances)
SLVT share (``final-flow-vt-share``)  lane 5.4%, top 6.6%, block 5.6%, within 32%
clock figures                         register spread at the slow corner 64.6 ps in the
(``final-flow-clock-figures``)        lane and 132.9 ps at the top, lanes' clock pins
                                      within 44.3 ps
equivalence of the routed lane        equivalent in 29 s
(``final-flow-equiv-lane``)
equivalence of the routed top         equivalent in 48 s, lanes compared at
                                      their pins
(``final-flow-equiv-top``)
early exit (``final-early-exit``)     12 of 12 runs, 5 cycles (limit 7)
====================================  ====================================================

The following were not run on the final revision: flat timing across both
levels, the scan shift and four-state runs, the IR-drop sum (which needs
whole sign-off runs), the congestion targets and the pictures of
``doc/pictures``.

6  Stages built twice
---------------------

The first build of FL1 and FT1, at commit f8c0ccc, was followed by ``make
final-flow-check-routed``. That target called the Makefile's
``check-routed`` without ``GRT_LIMITS`` of ``final-route``, so the lane's
route key differed. It routed the lane again and synthesized, floorplanned
and placed the top again, while the first routed sign-off run of the lane
was reading those files, and that run was discarded. Commit e68363c passes the route limit to every ``final-flow-`` target,
and FL1 and FT1 were then built again from empty folders. The figures of the
first build and of FL1 and FT1 are equal, as listed below with setup, hold
and cells. The base's own
``check-routed`` has the same trap, which its ``signoff`` target avoids by
passing the limit.

=====  ==============================  ==============================
Level  First build, final stage        FL1 and FT1, final stage
=====  ==============================  ==============================
lane   +17.32 ps, +10.22 ps, 77,105    +17.32 ps, +10.22 ps, 77,105
top    +13.22 ps, +11.47 ps, 128,401   +13.22 ps, +11.47 ps, 128,401
=====  ==============================  ==============================

7  Open items
-------------

* No whole sign-off run was made at either level of the final revision, so
  drc, lvs, power, ir, clocks, electrical, gatesim, coverage, mutants,
  equiv, rtl, levels and record were not judged.
* The early-exit goal fails in sign-off, which reads no such figure (section
  4).
* The placed final lane misses the floorplan check's utilization target of
  58% +-3 points, at 61.9%, near the 62% that the Design Specification,
  section 9.6, expects.
* Sign-off's bench runs took 62 s and 68 s against the 40 s it asks for.
* The floorplan check's test of rows under macros loops over every row and
  every instance, which took most of an hour on the routed top.
* The lanes' power from the final workload, which the top's IR analysis
  needs, was not produced.

8  Runs at commit 1b5d569
-------------------------

The items of section 7 were those of FL1 and FT1 at commit 240d602. The
base's port hold stage (Physical flow, section 10) runs on the final top
too, so ``make final-route`` at commit 1b5d569 rebuilt FL1 to the last
digit and laid out the top again as FT3, on FL1's routed views. In FT3 the
top's and the block's mean register arrivals at FF are 296.79 and 287.80 ps,
and the port hold stage, with its margin of 18.99 ps, added 858 buffers
(123,567 cells). FT3 ends at 125,640 cells, with setup +15.28 ps and hold +11.93 ps in the flow, no router
violation and no global route overflow. The pin comparison P2 found 0 pins
moved at both levels (lane 794 and top 828 signal pins), and ``make
final-frozen-check`` found ``flow/final`` equal to the base T36's routed
layouts.

The own checks ran on FL1 and FT3 as ``make final-flow-...`` targets at 3
threads, beside the base's release run R7, and all passed, as listed below.

==========================  =================================================================
Target                      Result
==========================  =================================================================
final-flow-check            both levels met; lane utilization 61.9% open
                            (``final_lane_utilization``)
final-flow-check-routed     both levels: all targets met
final-flow-equiv-lane       equivalent in 21 s
final-flow-equiv-top        equivalent in 25 s
final-flow-flat-timing      func SS setup +5.10 ps, hold +19.85 ps; func FF hold +10.22 ps;
                            shift met
final-flow-clock-figures    written for both levels and corners
final-flow-scan-shift-lane  4 chains, 4 pass
final-flow-scan-shift-top   36 chains, 36 pass
final-flow-fourstate        pass, and 8 random starts pass
final-early-exit            12 runs, 5 cycles (limit 7); drains at L + 5 at the latest
==========================  =================================================================

The whole ``--record`` run of the final lane (``make signoff-final-lane``,
6 jobs, 38 minutes) gave::

    SIGNOFF PASS vtu_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +22.7 ps, hold +10.1 ps, 58.36 mW, IR drop 0.615%, mutants
29 of 30 and 18 of 20, coverage 99.5% of lines and 98.9% of branches, and
``bench_early_exit_cycles`` = 5, which ``runs/signoff.csv`` now records. An
earlier start of that run, beside R7's lane run, was ended by the machine's
memory guard in its power check.

The whole ``--record`` run of the final top (``make signoff-final-top``,
10 jobs, 67 minutes, 4,000 s of them in drc) followed on FT3 and gave::

    SIGNOFF PASS vtu_final: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +9.8 ps at func SS, hold +11.5 ps at func FF, the port
registers within 26.7 ps of the mean, IR drop 0.743% on VDD and 0.808% on
VSS with the lanes at 8 x 58.363 mW (466.91 mW), 480.89 mW in all,
mutants 27 of 30 and 20 of 20, coverage 99.7% and 99.4%, frozen passed
against T36, no drc marker judged and no router violation. After it ``make
final-flow-vt-share`` (lane 5.4%, top 7.3%, block 5.7% SLVT), ``make
final-flow-ir-sum`` (1.358% VDD, 1.372% VSS) and ``make
final-flow-handoff`` passed. The final lane's ``--release`` run then
passed (``SIGNOFF PASS vtu_lane_final``, 30 checks, record 17 of 17, at
commit 4a9a517), after a first start had been ended by the memory guard
while the final top's run built its benches. The final top has had no
``--release`` run.

9  Runs after the port mend (FT4)
---------------------------------

The port mend of commit a08bc4c reaches the final revision through its RTL
patch, whose line numbers alone moved. ``make final-route`` at 8 threads,
in the working tree at commit e68c300, built the final lane again with
FL1's figures at every stage and the top as FT4: +12.61 ps setup and
+11.99 ps hold at the end of the flow, 125,427 cells, no router violation,
and the port registers within -11.7 to +14.2 ps of the mean at the tree
stage, which moved no clock gate. ``make final-frozen-check`` found
``flow/final`` equal to the pins and macros of T37, and the pin comparison
P3 found no pin moved against T37.

The whole ``--record`` runs (Sign-off runs, section 13) gave::

    SIGNOFF PASS vtu_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vtu_final: 30 passed; not applicable: antenna, rebuilt, faults, record

The final top's run took 77 minutes at 10 jobs and read setup +15.06 ps
at func SS, hold +11.53 ps at func FF, the port registers within 13.1 ps
of the mean, IR drop 0.712% on VDD and 0.554% on VSS, and 481.51 mW with
the lanes, against FT3's +9.8 ps, +11.5 ps, 26.7 ps, 0.743%, 0.808% and
480.89 mW.

The own checks of ``make signoff-final`` passed on FL1 and FT4: the routed
floorplan checks (the lane's utilization open at 61.9%), equivalence of the
lane in 20 s and of the top in 28 s, flat timing (func SS setup +14.11 ps
and hold +26.31 ps, func FF hold +10.22 ps, shift likewise), the clock
figures, the SLVT share (lane 5.4%, top 8.3%, block 5.9%), scan shift (4
and 36 chains), the four-state runs of the RTL, of 8 random starts and of
the netlists, and ``make final-early-exit`` (12 runs, 5 cycles, limit 7).
After the top's run ``make final-flow-ir-sum`` gave 1.327% on VDD and
1.117% on VSS over both levels, and ``make final-flow-handoff`` wrote the
views of both final levels with one SDC for each mode and corner, each
read back alone and passed. With FT4's record in ``runs/signoff.csv``,
the final top's first ``--release`` run (10 jobs, 72 minutes) and the
final lane's (6 jobs, 45 minutes, written to a folder of its own so that
the top's run could still read the lane's report) passed at commit
c89b829, each with the record check at 17 of 17::

    SIGNOFF PASS vtu_final: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vtu_lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
