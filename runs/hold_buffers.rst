Hold buffers by class
=====================

The routed lane carries about 11,000 hold buffers and the routed top about
21,000. This record counts them by class at both levels, finds why so many
sit on scan links and gives the trial of a fix. The layouts read are those
of the release build at commit 795c7d6, which gave the figures of L10 and
T29 in the Runs record at every stage to the last digit. The counts come
from ``make hold-classes`` (``scripts/hold_classes.tcl`` and
``scripts/hold_summary.py``), which reads the routed stage with its
extracted parasitics, the global route stage and the tree stage of each
level.

1. Classes
----------

A hold buffer is an instance named ``hold`` with a number, as the repairs
name them. Each buffer is classed by the worst early path through its
output at the fast corner, as listed below.

===========  ==============================================================
Class        Worst early path through the buffer
===========  ==============================================================
scan link    from a flop's QN to the SI pin of a scan flop
scan enable  on the ``scan_en`` tree (no timed path, since the SDC holds it)
functional   into a D pin or a macro pin
port         from an input port or to an output port
other        into any other pin, such as a clock gate's enable
===========  ==============================================================

The buffers were also followed forward through buffers and inverters to the
pins that they drive. Of the top's 21,398, only 109 drive pins of two kinds
(for example both D and SI), so the class of a buffer is also the kind of
load that it delays. No buffer was found on the scan enable tree or on a
path into any other pin. The power is that of the router's ``report_power``
at the typical corner, with its default activity and no switching file, so
the shares of total power are an estimate. The leakage share is taken of
the standard cells' leakage, macros left out.

The buffers of the routed lane L10 are counted below, with the stage that
inserted each of them. The tree stage is the repair after the clock tree,
and the routed repair is ``route_eco.tcl``.

==========  ======  =====  ============  =============  ==========  ============  =============  ===========
Class       Cells   Tree   Global route  Routed repair  Area (um2)  Leakage (nW)  Leakage share  Power share
==========  ======  =====  ============  =============  ==========  ============  =============  ===========
scan link   9,064   8,077  8             979            712.4       723.6         0.8%           1.3%
functional  596     550    1             45             47.0        334.5         0.4%           0.3%
port        1,453   1,317  46            90             123.6       129.8         0.1%           0.1%
all         11,113  9,944  55            1,114          882.9       1,187.9       1.3%           1.7%
==========  ======  =====  ============  =============  ==========  ============  =============  ===========

The buffers of the routed top T29 are counted in the same way below.

==========  ======  ======  ============  =============  ==========  ============  =============  ===========
Class       Cells   Tree    Global route  Routed repair  Area (um2)  Leakage (nW)  Leakage share  Power share
==========  ======  ======  ============  =============  ==========  ============  =============  ===========
scan link   2,812   529     40            2,243          208.2       202.4         0.1%           0.5%
functional  16,417  11,583  2,195         2,639          1,348.1     1,855.1       0.7%           4.7%
port        2,169   1,179   602           388            180.7       2,364.9       0.9%           0.1%
all         21,398  13,291  2,837         5,270          1,737.1     4,422.4       1.7%           5.3%
==========  ======  ======  ============  =============  ==========  ============  =============  ===========

In the lane 82% of the hold buffers sit on scan links. At the top the scan
links hold 13% of them and flop to flop paths of the design hold 77%. The
global route stage of the top inserted 2,837 hold buffers although
``grt_post.tcl`` asks its repair for setup only. The stage's log shows a
hold pass after each setup pass of that repair.

2. Slack before the buffers
---------------------------

The repair after the tree is the one that inserted most buffers. Its
database was read again with placement parasitics, the tree stage's hold
buffers were taken out with ``remove_buffers``, and the endpoints of their
worst paths were timed once more. The worst hold slack then read -38.68 ps
in the lane and -91.29 ps at the top, the figures at which the repairs of
L10 and T29 started in their logs (-38.699 and -91.293 ps). The
endpoints are counted below by their slack at the fast corner. The flow's
hold margin (``HOLD_SLACK_MARGIN``) is 10 ps.

=====  ==========  =======  =========  =======  ==========  =============  ==========  ===========
Level  Class       Buffers  Endpoints  Below 0  0 to 10 ps  10 ps or more  Worst (ps)  Median (ps)
=====  ==========  =======  =========  =======  ==========  =============  ==========  ===========
lane   scan link   8,078    7,495      2,065    5,008       422            -15.9       3.4
lane   functional  549      389        34       132         223            -23.4       11.4
lane   port        1,317    499        468      30          1              -38.7       -25.6
top    scan link   529      466        74       378         14             -38.1       7.1
top    functional  11,585   7,789      2,518    4,138       1,133          -36.6       3.8
top    port        1,179    212        202      6           4              -91.3       -73.4
=====  ==========  =======  =========  =======  ==========  =============  ==========  ===========

Two thirds of the lane's scan link endpoints met hold before the repair and
were buffered for the margin alone. The endpoints that read 10 ps or more
without the buffers were not looked into. The port class starts far below
zero, because every input has a minimum delay of 0 from the mean register
arrival.

3. Scan links
-------------

Every scan input that a flop drives through buffers and inverters alone is
a link, 13,846 in the lane and 26,002 at the top. For each link the hold
check into SI was read at the fast corner on the tree stage's database with
its hold buffers taken out. The hold skew below is the capture clock's late
arrival less the launch clock's early arrival less the reconvergence credit,
as the check counts it. The mean skew is the difference of the two
registers' mean clock arrivals, each midway between early and late. The
links are grouped by where their two flops stand on the tree.

=====  =====================  ======  ========  ==========  ==========  ==========  ========  ===========  =======
Level  Launch and capture     Links   Buffered  Hold skew   Mean skew   Distance    Slack     Slack below  Slack
                                                (ps)        (ps)        (um)        (ps)      0            0 to 10
=====  =====================  ======  ========  ==========  ==========  ==========  ========  ===========  =======
lane   same leaf net          3,437   0         0.1         -0.0        1.4         19.1      0            0
lane   same gate, other leaf  2,218   405       4.9         0.0         2.9         16.5      95           277
lane   other clock gate       8,191   7,099     16.8        -0.0        1.4         4.4       1,961        4,739
top    same leaf net          20,950  0         0.2         -0.0        1.3         16.9      0            0
top    same gate, other leaf  4,893   353       4.2         0.0         2.0         14.4      27           312
top    other clock gate       159     114       19.1        0.3         6.5         4.3       45           68
=====  =====================  ======  ========  ==========  ==========  ==========  ========  ===========  =======

Each figure from the hold skew to the slack is a median. In the lane 59% of
the links join flops under different clock gates (or a gated and a free
branch), and 87% of those were buffered. No link between two flops of one
leaf net was buffered. The mean skew of every group is zero to 0.3 ps, so
the tree itself is balanced, and the distance does not set the outcome.

The skew that the check sees comes from the derates of the SDC (0.95 early
and 1.05 late on cells and wires) on the part of the two clock paths that
is not shared. Two flops of one leaf share all but the last wire, and the
reconvergence credit takes the derates back. Two flops under different
clock gates part higher in the tree, 120 to 140 ps before their pins at the
fast corner in the example below, so some 10% of that stays in the check.
The median credit of the buffered links was 11.8 ps against 26.9 ps for
the others. A link of L10
after its buffer shows the numbers. The launch flop is on a free branch and
the capture flop behind ``u_config_gate``, and the paths part after
``clkbuf_1_0__f_clk``::

   170.28 ^ clkbuf_leaf_107_clk/Y (BUFx8_ASAP7_75t_R)
   171.03 ^ disp_data_q[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   210.97 v disp_data_q[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   231.87 v hold15669/Y (BUFx2_ASAP7_75t_R)
   231.90 v cfg_threshold[0]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)

   124.46 ^ u_config_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   197.60 ^ cfg_threshold[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     8.00  205.60   clock uncertainty
    -7.47  198.12   clock reconvergence pessimism
     6.41  204.53   library hold time
    27.37   slack (MET)

Without the buffer's 20.9 ps the link has about 6.5 ps, which meets hold
and misses the margin. A scan flop gives about 33 ps from its clock to the
next SI pin (median of the lane's links), and the SI hold time is about
6 ps. Against 8 ps of uncertainty and 10 ps of margin this leaves some 9 ps
for skew. A link within one leaf brings 0.1 ps and keeps some 19 ps of
slack, while a link that crosses clock gates brings 17 ps and falls below
the margin.

The cause of the scan link class is therefore the order of the chains. They
are stitched by location after the first global placement, before the tree
exists (``scan_stitch.tcl``). The lane's registers under its 83 clock gates
lie intermixed, so a chain that runs by location crosses a gate at most
links. The SI hold check of the scan flop's Liberty has no condition on SE,
so these checks are timed in the functional mode as well as in shift, and
the repairs treat them as any other endpoint. At the top the chains cross
gates on only 159 links, and 2,614 of the routed top's scan link buffers
lie on links between two leaves of one gate. The routed repair inserted
most of them on the extracted clock wires, where the tree stage had
buffered 353 such links.

4. Functional class of the top
------------------------------

The top's functional hold buffers were followed in the same way from the
flop that launches their worst path to the flop that captures it. At the
tree stage 7,770 such pairs hold 11,565 of its 11,585 functional buffers,
and every one of them joins flops under different clock gates, with a hold
skew of 25.1 ps and a mean skew of 1.7 ps (medians). They are register to
register paths with no logic between, as in the queues of
``u_collector``, the input side of ``u_ray_port`` and the trunk and centre
registers of ``u_dispatch`` and ``u_fetch``. The mechanism is the same as
that of the scan links, but the order of these registers is the design's
own, so no restitching reaches them. Of their endpoints, 2,514 were below
0 ps and 3,983 between 0 and 10 ps before the repair.

5. Fix: chains reordered by clock leaf
--------------------------------------

The chains were reordered after the tree, in ``cts_post.tcl`` before the
repair. Each chain keeps its flops, its first and its last flop, so the
chain lengths and the rule on a last flop fed by a port still hold. Its
other flops are taken leaf net by leaf net, in the order in which the chain
first reached each leaf, and in their old order within a leaf. Buffers and
inverters that drove only the old scan inputs are taken out. On a replay
of L10's chains, this order leaves 974 links between gates and 372 between
leaves of one gate, where an order by clock gate first leaves 171 and
1,176. The gate order would join leaves spread over the chain's stripe, so
the leaf order, which keeps each link among leaves that the chain meets in
turn, was tried. The wire that the gate order adds was not measured. The
hook printed the following in the lane::

    cts: chain 0, 3462 flops, leaf changes 2822 before and 291 after, 2836 scan inputs moved
    cts: chain 1, 3463 flops, leaf changes 2516 before and 342 after, 2580 scan inputs moved
    cts: chain 2, 3462 flops, leaf changes 2521 before and 366 after, 2574 scan inputs moved
    cts: chain 3, 3463 flops, leaf changes 2550 before and 347 after, 2572 scan inputs moved
    cts: 109 buffers and inverters of old scan links taken out

Run H1 built both levels with ``make route`` on 4 threads, from synthesis,
with the change on commit 676bc38. The lane placed exactly as L10 did. The
top read H1's routed lane, whose views differ from L10's, so it placed
differently from T29. Run H2 therefore built the top once more from T29's
netlist against L10's views, and placed exactly as T29 did. The figures
below are the flow's own, setup at the slow corner and hold at the fast
corner, and the buffer counts come from ``make hold-classes``.

=================================  ===========  ===========  ===========  ===========  ===========
Figure                             Lane L10     Lane H1      Top T29      Top H2       Top H1
=================================  ===========  ===========  ===========  ===========  ===========
hold buffers, routed               11,113       3,625        21,398       19,502       19,640
on scan links                      9,064        1,123        2,812        495          419
functional                         596          756          16,417       16,943       15,912
port                               1,453        1,746        2,169        2,064        3,309
hold buffers of the tree stage     9,944        2,551        13,293       12,827       10,716
hold buffer area (um2)             882.9        295.0        1,737.1      1,601.6      1,579.8
cells after the tree               75,499       67,759       114,472      113,852      112,222
cells, routed                      76,493       69,010       133,689      131,638      131,583
cell area, routed (um2)            14,869.5     14,289.1     208,773      208,570      208,461
setup WNS after the tree (ps)      +9.33        +15.01       +1.81        +4.80        +2.17
setup WNS, routed (ps)             +24.64       +19.40       +19.26       +23.73       +22.30
hold WNS, routed (ps)              +10.10       +11.84       +12.20       +11.09       +12.22
sign-off setup (ps)                +32.8        +29.0        +10.6        +18.5        +11.5
sign-off hold (ps)                 +9.5         +11.7        +10.8        +8.3         +8.9
chains in scan shift               4 of 4       4 of 4       36 of 36     36 of 36     36 of 36
routed floorplan and scan check    not run      met          not run      not run      met
=================================  ===========  ===========  ===========  ===========  ===========

The sign-off figures of the trials come from ``signoff run --only slack``,
the worst of both modes and three corners. Those of L10 are the whole
run's of R2 and those of T29 its ``--only`` run, both in the Sign-off runs
record.

The lane lost 7,488 hold buffers and 580 um2 of cell area (3.9%). Its
routed setup WNS fell from +24.64 to +19.40 ps, still above the 15 ps that
the routed repair aims at, while after the tree it rose from +9.33 to
+15.01 ps. At sign-off the lane's setup fell by 3.8 ps and its hold rose by
2.2 ps, and the top's setup rose by 7.9 ps and its hold fell by 2.5 ps (H2
against T29), and by +0.9 and -1.9 ps on H1's top. Each stays met. The
worst hold of both trial tops is a D input in ``u_setup`` (for example
``u_setup.s5_origin_mag[0][2]``), a path that the reorder does not touch.
The loss of lane setup was not traced to a path. At the top the scan link class fell from 2,812 to 495 on T29's
placement (H2), and the whole count by 1,896. On that placement the
functional class grew by 526 and the port class fell by 105, paths that
the reorder does not touch. H1's top was placed anew and moved them by
more. Where a chain changes leaf, its links are now longer (median 10 to
13 um), which adds to their hold slack. Of the lane's 1,123 scan link
buffers that remain, 982 sit on the 974 links that still cross a gate.

The chains of H1's lane and top, and of H2's top with L10's lane, shifted
in gate-level simulation (``make scan-shift-lane scan-shift-top``)::

    scan shift vtu_lane: 4 chains, 4 pass, 0 fail, 10425 cycles of 10 ns
    scan shift vtu: 36 chains, 36 pass, 0 fail, 19574 cycles of 10 ns

``make check-routed`` (``scripts/check_floorplan.tcl`` on both routed
DEFs) met every target on H1, among them::

    pass  every scan flop on exactly one chain (13850 of 13850, 0 twice)
    pass  chain lengths balanced (3462 3462 3463 3463)
    pass  no chain ends on a flop fed by an input port (chains: )
    pass  every scan flop on exactly one chain (26006 of 26006, 0 twice)
    pass  chains 0 to 31 pass through their lanes (broken: )

The equivalence proofs of H1's routed lane and top against the RTL
(``make equiv-lane equiv-top``, scan held off) passed in 35 and 43 s.
Sign-off's other routed checks that CI runs (placement, macros, grid,
routing, constrained, sdc and exceptions) passed on H1's lane and top, 7
of 7 at each level.

Since setup, hold and the chains held at both levels, the reorder was kept
for the flow. The release layouts L10 and T29 predate it.

5a. The reorder on the tree with a trial route: run H3
------------------------------------------------------

The tree stage then changed (Top against the routed lane, section 9): it judges the
port registers on a trial global route and moves early ones behind a
buffer. Run H3 built both levels with ``make route`` on 8 threads, from
synthesis, at commit c00ab6c with the reorder on that stage,
against L12 and T31, the layouts that the same stage gives without it. L12
and T31 were counted by ``make hold-classes`` on the release build of
commit 7fba377, which rebuilt them to the last digit. The lane's hook
printed::

    cts: chain 0, 3462 flops, leaf changes 2792 before and 269 after, 2808 scan inputs moved
    cts: chain 1, 3463 flops, leaf changes 2436 before and 302 after, 2500 scan inputs moved
    cts: chain 2, 3462 flops, leaf changes 2480 before and 335 after, 2539 scan inputs moved
    cts: chain 3, 3463 flops, leaf changes 2496 before and 296 after, 2524 scan inputs moved

=================================  ===========  ===========  ===========  ===========
Figure                             Lane L12     Lane H3      Top T31      Top H3
=================================  ===========  ===========  ===========  ===========
hold buffers, routed               11,901       3,830        22,957       19,653
on scan links                      9,682        1,091        2,392        267
functional                         649          747          17,929       17,305
port                               1,570        1,992        2,636        2,081
hold buffers of the tree stage     10,723       3,302        19,387       17,437
hold buffer area (um2)             951.8        311.7        1,911.7      1,659.1
hold buffer power, typical (uW)    2,543.0      960.9        8,339.2      7,331.1
share of the power estimate        1.9%         0.7%         4.7%         3.9%
cells, routed                      76,548       68,811       134,481      131,773
cell area, routed (um2)            14,869.1     14,258.4     208,772      208,614
setup WNS, routed (ps)             +23.63       +25.33       +16.00       +14.46
hold WNS, routed (ps)              +11.72       +12.81       +10.33       +12.18
=================================  ===========  ===========  ===========  ===========

The lane lost 8,071 hold buffers, 7,737 cells and 611 um2 of cell area
(4.1%), and its routed setup and hold both rose. The top lost 3,304 hold
buffers, 2,125 of them on scan links, and its setup fell by 1.5 ps while
its hold rose by 1.9 ps. The top's H3 was placed against H3's lane, whose
views differ from L12's, so its other classes moved too. The tree stage's
port register check passed at both levels.

Sign-off's routed checks of H3's lane (``--only placement, macros, grid,
routing, constrained, sdc, exceptions, slack, clocks``) all passed, 9 of 9,
with setup +31.4 ps and hold +12.6 ps, against +30.8 ps and +11.4 ps in
the lane's whole run of L12 (release run R5). The port registers lay
within 8.8 ps of the mean. The top of H3 had no sign-off run, and neither
level of H3 had a whole run.

The reorder is under ``CTS_SCAN_BY_LEAF`` in ``flow/common/asap7.mk``, and
the default is 0. The release runs of this revision judged L12 and T31,
which the flow gives with the reorder off: with the switch at 0, ``make
route`` gave a lane netlist and a top DEF byte for byte equal to those of
the release build. The reorder becomes the default only after a whole
sign-off run of both levels with it.

6. Not done
-----------

A separate hold margin for the scan inputs was not tried. After the
reorder, 453 of the 699 scan link endpoints that the lane's tree stage
repaired were between 0 and 10 ps, so such a margin would take out about
two thirds of the scan link buffers that remain. The margin guards flat
timing across the levels, which a link inside one level does not cross,
but sign-off read the hold of H2's top 2.8 ps below the flow's figure, so
a scan margin under about 5 ps could fail there. It would also have to be
given to the routed repair, which pads every endpoint to the margin again.

The top's functional class (section 4) is left as it is. Its cause is the
reconvergence pessimism between clock gate branches of the design's own
register to register paths, and the fix would lie in the tree (a common
point lower for the gates of one pipeline) or in the RTL's gating of those
registers. No trial was made. The routed repair of the top inserted 5,270
hold buffers in T29 from a routed hold WNS of -32.5 ps, and the global
route stage's setup repair another 2,837. Neither count was studied
further.

``make check-routed`` does not pass on the ``GRT_LIMITS`` of ``make
route``, so the lane's route key differs from the one that ``make route``
used and every key of the top follows it. On H1 it routed the lane again,
with the same figures to the last digit, and synthesized and placed the
top again before the check, which then read the routed top of H1.
