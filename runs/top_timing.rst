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

3. Second round
---------------

The second round split setup into 21 stages and changed dispatch, the merge
queues and the collector. Its placement, run T7, reached a worst slack of
-84.36 ps and a total of -3,026 ps. The worst endpoint of each register group
was read from the placed database, and the worst groups are listed below::

    -84.4  u_setup.s1_data            <- u_ray_port read pointer
    -69.1  u_setup.s19_slice          <- u_setup.s18_position
    -64.3  u_setup.s16_travel_part    <- u_setup.s15_dir
    -62.4  u_setup.s7_refine_high     <- u_setup.s6_seed
    -53.6  u_setup.s9_span_part       <- u_setup.s8_delta
    -53.6  u_setup.s2_nan             <- u_setup.s1_data
    -46.6  u_collector.s1_record      <- lane queue valid
    -46.1  u_lane_4/disp_data         <- u_dispatch.west_q
    -46.1  result port clock gate     <- result_ready

The setup paths ran through chains of FAx1 cells. Synthesis sizes the carry
network of every + and * to the time that its own estimate leaves, and the
estimate does not hold the 150 to 250 ps of wire of a setup stage that is
spread along the spine. A stage that is split is therefore built slower
again, which is why the misses of the earlier rounds moved rather than
closed. The other paths ran through a wide multiplexer or a grant whose
inputs lay far apart, or from a far pin into logic.

4. Third round
--------------

The third round writes the arithmetic out as gates and gives every long wire
a register at each end. The fixes are listed below by the path that they
address.

=================================  =============================================================
Path                               Fix
=================================  =============================================================
setup sums, compares, products     written as rows of AND gates, rows of full adders and a
                                   Sklansky carry network, which synthesis keeps; compares
                                   are carry-outs of such a sum
setup ``s5``, ``s7``, ``s17``      products left as two rows each across the register and
                                   added in the next stage
setup ``s8_delta``                 reciprocal shift in a stage of its own, so setup has 22
                                   stages
setup ``s20`` and ``s21``          twelve rows reduced to four in stage 20, added in stage 21
setup ``s2`` and ``s3``            classification joined in stage 3, interval shift in stage 4
                                   and its sign in stage 5, seed table in stage 5
ray port, ``s1_data``              pins into registers with no logic before them, then three
                                   entries, read pointer held one-hot once for every 8 bits
setup ``in_ready``                 a configuration packet waits in stage 1, so the port's ready
                                   rests on registers
setup advance                      retires sent against credits of the collector's queue,
                                   dispatch's room register copied for setup
collector ``s1_record``            grant chosen a cycle ahead and registered, record taken
                                   through a register per column of lanes
lane queues                        push taken into a register, written and counted a cycle later
collector ``s3_exponent``          leading one marked in parallel, shift a stage later
dispatch ``choice_q``              choice from the counts and the ray sent, a result counted for
                                   the choice a cycle later
lane ``disp_data``, ``fill_data``  one spine register per column of lanes (c and c + 4)
request and result ports           three entries filled against credits, the late ready in the
                                   last gate of each next state, the forms kept as nets
brick fetch                        merged request registered beside the queues
=================================  =============================================================

Every run of the round is listed below with its change, its figures and its
worst register group.

=====  ===============================================  ===========  ===========  ============================================
Run    Change                                           WNS (ps)     TNS (ps)     Worst group (ps)
=====  ===============================================  ===========  ===========  ============================================
T8     arithmetic as gates, ray pin registers,          -638.61      -51,220.09   ``s1_data`` from the read pointer, -638.6
       registered grant, retire credits
T9     read pointer per 32 bits, 22 setup stages,       -83.79       -545.85      fetch grant from the port's ready, -83.8
       rows across registers, push registers
T10    port credits, kind tested on ``s1_data``          -235.91      -2,329.60    ``s1_data`` from the read pointer, -235.9
T11    read pointer per 8 bits, collector column         -102.57      -294.40      ``scan_out`` from ``u_lane_7``, -102.6
       register, twelve rows to four
T12    port's next states kept as nets                  -80.52       -1,595.07    ``s3_t_mag``, -80.5
T13    interval shift over three stages                 -349.41      -12,835.80   read pointer from dispatch's room, -349.4
T14    room register copied for setup                   -2.56        -2.56        ``scan_out`` from ``u_lane_3``, -2.6
T15    fill spine back to one register per side         -73.71       -3,667.06    ``s1_data`` from the read pointer, -73.7
T16    fill per column again, ``s17`` as rows,          -41.18       -84.09       ``ray_valid`` to its register, -41.2
       ready copied for the writers
=====  ===============================================  ===========  ===========  ============================================

T8 left the three ray entries spread over the channel and the trunk between
the pins and setup, and one read pointer drove all 289 multiplexers through
600 ps of buffers. The copies of the pointer in T9 to T11 bound each
multiplexer to a register near it. T10 and T13 show that the setup's advance
must rest on registers near setup, since it reaches every copy. A chain of
entries without a multiplexer was tried in simulation before T14 and failed
the testbench's check that an idle block takes one packet a cycle, because a
transfer stays three cycles in such a chain. It was not placed.

T15 returned the fill spine to one register per side to see whether the
column registers caused the congestion of a trial route. They did not (648
and 653 tracks over), and T15 lost up to 75 ps on setup logic that it did not
change. That is the spread of the placement, and it is larger than most
margins that are left.

5. Result
---------

The third round is compared with T7 below. Cells and flops are the top's own,
from the synthesis report.

=====================================  ============  ============
Figure                                 T7            T16
=====================================  ============  ============
worst slack (ps)                       -84.36        -41.18
total negative slack (ps)              -3,026.48     -84.09
failing endpoints                      not read      10
top's own cells                        64,623        78,388
flops                                  21,850        27,166
placed cells                           80,874        93,947
trial route overflow (tracks, edges)   264, 263      608, 598
nets beside the trunk (west, east)     1,965, not    2,008, 1,838
                                       read
setup stages                           21            22
workload (steps per 1,000 cycles)      12,488        12,664
=====================================  ============  ============

T16 meets the target of -42 ps by less than a picosecond. Its worst
endpoint is the register of ``ray_valid``, which has no logic before it but
was placed at the ray port's control, 430 um from the pin at the far west end
of the ray pins. The next are the fetch grant from the request port's ready
copy (-13.5) and ``scan_out`` from ``u_lane_7`` (-6.3), which is a wire from
a lane pin to a top pin. Every setup and collector group has 1.9 ps or more,
and ``s17`` (-65 in T15) has 28 ps.

The results are bit for bit those of T7's RTL. Side-by-side unit benches
compared the new and the T7 setup on three streams of 40,000 packets and the
new and the T7 collector on two streams of 27,000 results, and all 12 bench
runs pass. A ray takes three cycles longer through the block (the lane probe
went from 87 to 90 cycles), and the workload figure rose from 12,488 to
12,664. ``signoff run --only design,bench,mutants`` on the RTL of T16 gave the
figures below.

Neither hold, the clock tree nor a route was run on these placements, and the
trial route of T16 overflows more than that of T7. The ``config`` run passes
here by its timing alone: the lanes' four-bit configuration epoch still wraps
after 16 kind 0 packets, and the same run fails on T7's RTL.
