.. ============================================================================
.. top_timing.rst: long paths of the placed top and their RTL fixes
.. ============================================================================

Top placement: long paths in setup and the collector
====================================================

Run T4 placed the top at a worst slack of -144.75 ps and a total of
-20,011 ps at the slow corner. The failing endpoints were grouped by register
on the placed database. Nearly all lay in ray setup, where single stages held
whole products of the origin with the reciprocal. The worst path ran from
``u_setup.s6_delta`` to ``u_setup.s7_span_high`` through about ten full
adders::

    u_setup.s6_delta[2][17]  (SDFHx2)          75.08
    ... 20 cells, FAx1 carry chain ...        920.23   data arrival time
                                              775.48   data required time
                                             -144.75   slack (VIOLATED)

1. Path classes and fixes
-------------------------

The classes that missed by more than about 20 ps, and the change made in the
RTL for each, are listed below (commit 3f53916).

==================================  ===========  =============================================
Endpoint group                      Slack (ps)   Fix
==================================  ===========  =============================================
setup ``s7_span_high``, ``_low``    -145, -139   product in five slices of the reciprocal,
                                                 summed a stage later
setup ``s4_seed_product``           -130         seed product split in halves
collector ``s3_drop``               -115         split in halves, mantissa in a stage of its own
setup ``s11_travel``                -108         direction in 5/4/4/4-bit slices, summed later
setup ``out_payload``               -98          boundary product slices made in the cell stage
result port, ``result_ready``       -96          late ready used only in the last gate
ray port, ``ray_data``              -79          data straight into one of three entries
setup ``s7_box_span``               -55          box length formed a stage earlier
dispatch ``room_q``                 -47          room from any lane below eight
setup ``s5_refine``                 -44          Newton error in a stage of its own
setup ``s1`` constant products      -43          capture stage between port and decode
==================================  ===========  =============================================

Setup grew from 14 to 18 stages and the collector from 4 to 5. The results
are bit for bit those of before: the 12 bench runs pass, and side-by-side
unit benches compared the old and new setup on 160,000 packets and the old and
new collector on 27,000 results. The workload figure moved from 12,516 to
12,497 steps per 1,000 cycles because of the longer latency.

2. Result
---------

The runs are compared below.

=====  ===========  ===========  =================  =========
Run    WNS (ps)     TNS (ps)     Top's own cells    Flops
=====  ===========  ===========  =================  =========
T4     -144.75      -20,011      58,864             16,843
T5     -94.78       -6,594       60,956             19,698
=====  ===========  ===========  =================  =========

T5 still misses the target of -42 ps. The remaining classes are the clip
stage ``s12_tau_enter`` and ``s12_tau_exit`` (-95 and -88), ``s2_origin_mag``
(-82), a scan output from lane 7 (-82, from the chain wiring of that run),
``s17_part`` (-64), ``s9_box_span`` (-62) and ``s15_travel`` (-58). The same
logic moved by up to 130 ps between placements, because setup spreads thinly
along the spine and its paths carry 150 to 250 ps of wire. The next round
aims each setup stage at about 150 ps of slack in synthesis.
