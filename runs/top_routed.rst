Top against the routed lane: stopped at global route
=====================================================

Run T5 took the top from synthesis through placement, clock tree and global
route against the routed lane's views of L5, with ``make top-place
top-route LANE_ABSTRACT=6_final`` on 8 threads. The RTL was that of the
working tree at the time, which held uncommitted changes to the top.

Detailed routing did not start. The global route ended at a WNS of -93.98
ps, below the limit of -25 ps, and ``top-route`` stopped with::

    global route not ready for detailed routing: WNS -93.9806 ps below -25.0 ps

1. Scan chains and clock tree
-----------------------------

The top's own 19,698 scan flops were stitched into chains 32 to 35 of 4,924
and 4,925 flops. Chains 0 to 31 pass through the lanes. ``check_floorplan.tcl``
passed all targets on the top placed with the stitched chains, and failed on
a copy of that DEF in which ``u_lane_0/scan_in[0]`` had been cut off its net::

    FAIL  chains 0 to 31 pass through their lanes (broken: 0)

The tree has 1,378 buffers for 19,706 sinks, the lanes included. The register
arrivals at the slow corner lie between 617.5 and 636.2 ps (mean 624.8 ps),
and at the fast corner between 383.4 and 412.2 ps. After the tree and its
repair the top met setup to 0.28 ps and hold with 10.02 ps to spare.

2. Cause of the stop
--------------------

At global route the repair inserted 5,315 buffers and 11,914 hold buffers,
and the top's cell area grew by 14% over the stage. The worst path runs from
``scan_in[16]``, at the foot of the trunk, to ``u_lane_4`` in row 1, across
the spine through five slew buffers, into a setup time of 187 ps from the
lane's view::

    845.70 ^ input external delay
    1345.84   data arrival time
    1251.86   data required time
    -93.98    slack (VIOLATED)

The input delay counts from the register that was nearest the mean arrival
when the SDC was read after the tree. At global route that register, behind a
clock gate in ``u_collector``, is clocked at 762 ps against a mean of about
625 ps, so every port path lost some 140 ps of its budget. Global routing
itself left no gcell edge short of tracks.

3. Results
----------

=========  ========  ===========  =========  ========  ============  =====
Stage      WNS (ps)  TNS (ps)     Hold (ps)  Overflow  Cells         Util.
=========  ========  ===========  =========  ========  ============  =====
placement  -74.52    -817.40      +2.49      not run   77,511        80.3%
cts        -0.28     -0.28        +10.02     --        82,380        80.6%
grt        -93.98    -25,863.70   +0.91      0         107,863       81.4%
=========  ========  ===========  =========  ========  ============  =====

Synthesis to placement took 67 s, the clock tree 66 s and global route 41 s.

4. Global route with the SDC read again (T5b)
---------------------------------------------

Run T5b restarted the top of T5 from its clock tree database, with the SDC
read again on the parasitics of a first global route (the hook
``flow/common/grt_pre.tcl``, since committed), and went on through detailed
routing, the final report and the GDS merge on 8 threads. The RTL was again
that of T5.

On one and the same database the register arrivals at the slow corner were
read with the three parasitic estimates below. The global route's estimate
of the clock wires is slower than the extracted wires by about 110 ps and
spreads the arrivals by 100 ps, where the extracted tree spreads them by 44.

===============================  =============  ============  =========
Clock parasitics                 Earliest (ps)  Latest (ps)   Spread
===============================  =============  ============  =========
placement estimate (tree stage)  617.9          637.1         19.2
global route estimate            709.9          811.2         101.3
extracted after routing (T5b)    580.5          624.3         43.8
===============================  =============  ============  =========

With the port budgets measured from the register nearest the mean of the
global route's arrivals, the global route ended at WNS -3.45 ps and TNS
-47.6 ps, against -93.98 ps in T5. Detailed routing took 34 s and left no
violation, and the GDS was merged with the lane's.

=========  ========  ===========  =========  ========  =======  ============
Stage      WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC      Instances
=========  ========  ===========  =========  ========  =======  ============
grt        -3.45     -47.56       -19.85     0         --       110,728
route      --        --           --         --        0        --
final      -33.17    -7,713.27    -9.17      --        0        --
=========  ========  ===========  =========  ========  =======  ============

The repairs at global route inserted 13,297 hold buffers, most of them for
the spread that only the global route's estimate shows, since register to
register paths on the spine have no logic between them. The final figures
are the flow's own, with the SDC of global route. T5b was a trial on the RTL
of T5 and was not signed off.

5. Port registers under their pins (T20, rejected)
--------------------------------------------------

The worst routed paths of T18 and T19 run from a pin to its first register,
which timing-driven placement had pulled up to 450 um toward the logic. Trial
T20 moved the 749 registers next to ports beside their pins after global
placement, from the netlist of T19, and let detailed placement legalize them.
The placed WNS went from +2.29 ps to -293.78 ps and the final WNS from
-19.18 ps to -113.51 ps. The registers' inputs are not the pins alone: the
hold and enable logic of each input register comes from the port's control
far inside the trunk, so the wire moved in front of the register instead of
going away. The hook was not kept. The pin registers need their enable
registered next to them in the RTL first.

6. Control pins in the middle of their buses (T22, T23)
-------------------------------------------------------

On the outline of the RTL freeze (die 723.816 x 363.420 um) the placed top
T22 missed setup by 85.44 ps from ``result_ready`` and by 51.84 ps from
``ray_valid``::

    u_result_port.g_output_side.waiting[0]$_SDFF_PP0_/D   761.17  846.60  -85.44
    u_ray_port.g_input_side.pin_valid_q$_DFF_P_/D         785.52  837.36  -51.84

Both pins stood at an end of their channel, while the port's control
registers, which drive the whole bus, were placed at its middle. With 375
and 415 ps of input delay, the wire of up to 150 um along the strip did not
fit. The pin order file now takes ranges of a bus, and each channel's valid,
ready and control pins stand between the two halves of its data bus. T23
then placed at WNS -11.86 ps and TNS -23.84 ps, its worst ends in setup's
arithmetic and a scan output.

7. Repair of the routed design (T24 to T26)
-------------------------------------------

T24 was routed with the flow of T21 on the new outline. Its final setup was
-139.81 ps on the fill path from the spine's centre to the column of lanes 0
and 4, about 275 um of wire through BUFx2 and BUFx3 repeaters with slews
over 100 ps, and its hold was -17.19 ps at a fill port register. The
repairs of global route had sized these chains on the global route's wires
and clock estimate, not on the routed ones.

A stage between route and final now repairs setup, hold, slew and load on
the extracted routed design, routes the changed nets again and extracts
once more, in up to three rounds (``tools/hooks/route_eco.tcl``). Setup
aims 15 ps past zero, because a repair of a copy of T21 that aimed at 10 ps
left sign-off reading port paths up to 13.5 ps worse than the flow. On that
copy sign-off's slack check then passed at every corner and mode.

On the new outline (T25) the repair left one end::

    u_result_port.g_output_side.u_out_gate.u_cell/ENA (ICGx1)  1201.90  1211.25  -9.35

The output register's clock gate took ``result_ready`` at its enable. The
gate stands ahead of its register tree, so its clock arrives about 215 ps
before the mean register arrival to which the port's 415 ps budget is
referred, and it needs 64 ps of setup. The gate now opens whenever a word
could load, and the ready selects between holding and loading at the
register (commit e27b9e6). The figures of the three runs are compared below.

=====  ==============  ===========  ===========  =========  =============
Run    Stage           Setup (ps)   Hold (ps)    DRC        Cells added
=====  ==============  ===========  ===========  =========  =============
T24    final           -139.81      -17.19       0          none
T25    routed repair   -9.35        +10.32       0          5,143
T26    routed repair   +17.56       +11.36       0          5,646
=====  ==============  ===========  ===========  =========  =============

Sign-off's checks size, placement, electrical and slack passed on T26, and
slack failed only because ``signoff/pending`` still listed the miss of T21.

8. Power grid of the top (R2 to T29)
------------------------------------

The whole run of the top in the release run R2, on the layout of T26,
failed its ir check::

    fail drop/VDD: 3.5934 % (at most 1), 25.2 mV at u_lane_3 (638.622, 85.503)
    fail drop/VSS: 4.1977 % (at most 1), 29.4 mV at u_lane_6 (463.998, 290.493)

The analysis gives each lane the 57.8 mW of its own run, about 83 mA, and
the worst node of each rail stood at a lane. With M8 and M9 straps at 21.6
and 43.2 um, both were set to 10.8 um (T27). ``signoff run --only ir`` on
T27 then read 0.508% and 0.598%, with the worst node at a clock buffer in
the spine. That figure left the lanes out. An ``--only`` run takes no power
for a hardened block, unless ``[power] macro_mw`` names it, and says so only
when the power check runs as well::

    note: the power of vtu_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Each lane node of T27's voltage file read 0 mV. The whole run of R3 on T28,
whose grid differs from T27's only in the via stacks of the spine, read::

    fail drop/VSS: 2.0367 % (at most 1), 14.3 mV at u_lane_7 (638.622, 290.493)

and 0.97% on VDD. The grid was then studied on T28's routed database. Each
variant was drawn anew on it by pdngen and judged by ``signoff run --only
power,ir`` on a scratch copy of the configuration that adds ``macro_mw = {
vtu_lane = 57.765 }``, the lane's power in R3. G0 redraws the grid of T28
and gives the figures of R3 exactly, so the method holds.

=====  ==============================================  ============  ============
Run    Grid                                            VDD           VSS
=====  ==============================================  ============  ============
R3     T28: M7 over the lanes at 10.8 um, M8 and M9    0.97% lane    2.04% lane
       1.6 um wide at 10.8 um
G0     the same, drawn again                           0.97% lane    2.04% lane
G1     M8 and M9 1.8 um wide at 6.0 um                 0.59% spine   1.85% lane
G2     G1 and M7 over the lanes at 5.4 um              1.02% lane    0.80% spine
G3     G2 with M7 straps 0.608 um wide                 1.03% lane    0.80% spine
G4     G1 and M7 over the lanes at 3.6 um              0.70% lane    0.80% spine
=====  ==============================================  ============  ============

Each figure is the worst node of its rail, at a lane's supply pins or at a
clock buffer in the spine. Denser M8 and M9 straps did little for the lanes.
A lane's current enters the top's grid only where an M7 strap crosses the
lane's M6 supply pins, so the count of these crossings sets the drop at the
lanes. At 5.4 um the VSS drop fell to the spine's figure while VDD rose to
1.02%, and wider straps changed nothing. At 3.6 um both rails passed. G4
takes 30% of the M7 tracks over the lanes, where the top's wires to the
spine cross the lower lanes on M7, and it was built as T29. The spine's own
drop of 0.80% on VSS stays.

9. Port registers' clock spread (T28 to T32)
---------------------------------------------

Sign-off holds every port register's clock within 5% of the period (41.7
ps) of the mean register arrival, at every corner. R3 on T28 failed that::

    fail port_skew/func/SS/clk: 0.066063 ns (at most 0.041665), u_ray_port.g_input_side.pin_data_q[30]$_DFF_P_/CLK at 0.6106, mean 0.6766; 125 of 767 port registers over

The tree stage had put the same registers within 17 ps of the mean, on the
platform's layer values. The arrivals were read again at each stage by a
scratch script that finds the port registers as sign-off counts them (767
at the top, 788 in the lane), on the flow's estimates and on the routed
design's extracted SPEF. Along the clock path of ``pin_data_q[30]`` every
stage of T28 read faster once extracted, and the register came out at 600.2
ps against an estimate of 679.3. The gated branch of the ray port runs 200
um along the south edge with BUFx2 and INVx1 stages, and lost 79 ps, where
the mean lost 21. With the extraction rules loaded (``set_extraction_rules_file``,
in the tool's hook of ``tools/``) the estimate on the same database read
599.7 ps, so the error lay in the estimate that the tree was built on.

The first fix built the tree on the extraction-rule estimates and checked
the port registers at the end of the tree stage, against the limit less a
margin. On T28's grid (F28) the routed registers then lay within 18 ps of
the mean. On T29's grid (T30) the tree stage read 32 ps at most, but the
routed tree spread them to 76 ps. Its west half came out 75 to 85 ps later
than estimated and its east half within 5, which moved the mean by 51 ps.
One net behind the root's third level, ``clknet_5_1_0_clk``, was routed 285
um for a span of 203 um, mostly on M7 across the spine, and took 40 ps more
than its estimate, with a slower edge into the next buffer. The placement
estimate cannot see such a route. A global route can: on T30's own global
route, with the extraction rules, the mean read 610.8 ps against 613.3 once
routed, and the spread 57 and 72 ps against 58 and 76.

The tree stage therefore now runs a trial global route after the tree, with
the extraction-rule estimates, and judges the port registers on it. A port
register that is early by more than half the limit at some corner, and late
by more than a quarter of it at none, is moved behind a BUFx2 of its own on
its leaf net, in up to five rounds with an incremental global route each.
The stage then stops if a port register lies further from the mean than 5%
of the period less 5 ps (36.7 ps) at either corner. The route stage routes
again from the start. T31 and T32 were built with it on T29's and T28's
grids.

The figures below give the extremes of the port registers' offsets from the
mean (slow corner / fast corner), in ps. The tree stage's figures are those
the stage judged, and the routed ones come from the flow's extracted SPEF.

=====  ===================  ===============================  =============================  =============================
Run    Grid, tree           Tree stage                       Routed, slow                   Routed, fast
=====  ===================  ===============================  =============================  =============================
T28    T28, platform RC     -4.3 to +12.8 / -13.7 to +13.1   -61.0 to +26.4                 -43.4 to +9.8
T29    T29, platform RC     -8.5 to +11.6 / -17.7 to +10.7   -31.1 to +20.2                 -32.1 to +8.3
F28    T28, rules           -5.7 to +12.1 / -14.1 to +17.1   -3.9 to +7.6                   -18.1 to +17.7
T30    T29, rules           -9.3 to +16.8 / -32.1 to +9.1    -58.1 to +30.2                 -76.0 to +29.3
T31    T29, rules, trial    -9.6 to +11.8 / -8.7 to +11.8    -2.0 to +11.1                  -4.5 to +11.3
T32    T28, rules, trial    -6.0 to +26.6 / -18.3 to +11.6   -7.7 to +25.4                  -19.4 to +15.3
=====  ===================  ===============================  =============================  =============================

In T32 the stage moved 14 registers behind buffers in three rounds, and in
T31 none. On both the routed figures lay within 4 ps of the trial route's,
which sets the margin of 5 ps. The lane's 788 port registers read -5.6 to
+4.8 ps and -8.2 to +7.7 ps at its tree stage. The flow's final slack was
+16.00 ps setup and +10.33 ps hold in T31, +20.39 and +11.47 ps in T32, and
+23.63 and +11.72 ps in the lane built with the same stage, against +19.26
and +12.20 ps in T29. T31 has 134,481 cells against T29's 133,689.

R4, the release run of this revision, was started on T29's tree before the
trial route was written, and its layout is T29's. T31 has had a sign-off
run of the clocks check only (section 10).

10. Late gated branch after the port mend (T37, T38)
----------------------------------------------------

The port mend of commit a08bc4c resets the ports' ready, valid and credit
registers from ``rst_n`` as well, which moved the top's placement. T37's
tree stage then stopped at its port register check::

    cts: slow  port registers  767  from mean  -11.3 (fill_data_q\[131\]$_DFF_P_) to  +59.1 (u_ray_port.g_input_side.pin_data_q\[163\]$_DFF_P_) ps, limit +-36.7 ps
    cts: fast  port registers  767  from mean  -11.7 (u_result_port.g_output_side.out_data_q\[95\]$_DFFE_PP_) to  +59.6 (u_ray_port.g_input_side.pin_data_q\[76\]$_DFF_P_) ps, limit +-36.7 ps

A scratch script read the offsets of the port registers on the tree's
estimate and on the trial route. All 289 ray pin registers, which one clock
gate drives, lay +2.8 to +9.5 ps from the mean on the estimate and +39.8 to
+66.9 ps on the trial route. The placer had put 144 of them in the south
strip at their pins and 143 in the spine, and the gate at (345.1, 84.5) um
in the trunk between the two groups. The gate's subtree branched at its
root into both groups, and the branch to the spine ran 139 um through the
trunk before the buffers that spread it west along the spine. Its first
stage took 93.7 ps on the trial route. The final revision's top FT4 has
the same split (163 and 122), but its gate lies in the spine, and its port
registers read -11.7 to +14.2 ps.

Three mends were tried on T37's placement:

* The tree builder's own copying of clock gates left the gate as it was,
  with the same figures.
* T38 held the 759 port registers in a placement region over the south
  strip, as the plan draws them. The trial route at the tree stage then
  overflowed (GRT-0116), as T20 had shown for registers under their pins
  (section 5).
* The tree stage now moves a clock gate with a port register beyond the
  limit, and none early by more than half of it, up the tree across one
  buffer a round, while that brings its port registers nearer the mean,
  and undoes a move that does not (commit e68c300). On T37 it moved the ray
  port's gate from ``clknet_leaf_4_clk`` to ``clknet_5_0__f_clk`` and then
  to ``clknet_4_0__f_clk``, and the worst port register came to 43.3 and
  then 33.6 ps from the mean.

With the third mend the tree stage gave::

    cts: slow  port registers  767  from mean  -29.2 (fill_data_q\[131\]$_DFF_P_) to  +30.6 (fill_data_q\[36\]$_DFF_P_) ps, limit +-36.7 ps
    cts: fast  port registers  767  from mean  -26.9 (u_result_port.g_output_side.out_data_q\[95\]$_DFFE_PP_) to  +33.6 (u_ray_port.g_input_side.pin_data_q\[76\]$_DFF_P_) ps, limit +-36.7 ps

The step moved nothing in the lanes or in FT4, whose lanes were built again
with the same figures at every stage. T37 routed with no router violation
and ended at +17.73 ps setup and +10.10 ps hold, with 135,847 cells against
T36's 132,771; the global route's repairs added 10,174 cells, against
9,812 in FT4.

Sign-off's whole run of T37 (Sign-off runs, section 13) passed, with the
port registers within 36.8 ps of the mean at SS (limit 41.7 ps)::

    port_skew/func/SS/clk: 0.036773 ns (at most 0.041665), u_ray_port.g_input_side.pin_data_q[209]$_DFF_P_/CLK at 0.5668, mean 0.6036; 0 of 767 port registers over

The moved gate's registers came out earlier than the tree stage judged
them. The stage read each move on an incremental global route. The same
scratch script, run on the stage's database after its repairs with a fresh
trial route, reads the gate's 289 registers at -37.7 to -10.6 ps at SS and
-15.6 to +19.6 ps at FF. Its check (36.7 ps) would have refused
``pin_data_q[209]`` at -37.7 ps, and sign-off's extraction reads it at
-36.8 ps. The
ray port's input paths pay for it in setup: sign-off's worst setup path at
func SS runs from ``ray_data[160]`` through the port hold stage's six
buffers into ``pin_data_q[161]`` at +4.03 ps, against +14.85 ps on T36.

11. Not done
------------

Shift-mode timing of the scan ports was not reported in the flow. The hold
buffers that the global route's clock estimate calls for were not removed
after routing. T31 and T32 have had no whole sign-off run. The tree stage
still judges a moved clock gate on an incremental global route, which read
T37's moved registers about 8 ps later than a fresh route.
