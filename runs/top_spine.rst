Top spine: wire count and width
===============================

The spine between the two rows of lanes carries the dispatch, fill, request
and result wires of four lanes on each side of the trunk. Its width follows
from the number of wires that cross beside the trunk, at 30.81 wires per um
(``flow/README.rst``, section 6).

1. Count
--------

``scripts/top_outline.tcl`` counts the distinct nets at the signal pins of
the four lanes on each side, clock left out, in the top netlist. On the
placed top, ``scripts/spine_wires.tcl`` counts the nets whose pins lie on
both sides of the trunk's edge and whose extent reaches into the spine. The
counts of the first netlist (58,341 cells of the top's own) are given below.

==================================  ==========  ==========
Count                               West side   East side
==================================  ==========  ==========
dispatch nets at the lane pins      324         324
fill nets                           264         264
request nets                        216         216
result nets                         588         588
clock-free control and scan         34          34
total at the lane pins              1,426       1,426
crossing the placed spine (T1)      1,720       1,613
==================================  ==========  ==========

The lane pins carry each lane's own request and result nets. More nets
cross on the placed top than meet the lanes, since the spine stages and the
merge logic spread along the spine and their nets then cross the trunk's
edges too.

2. Run T1
---------

T1 sized the spine from the netlist count: 1,426 / 30.81 = 46.3, so 46.44 um
(a whole number of double rows), with a die of 690.282 x 349.920 um. A global
route of the placed top, not kept, overflowed on the horizontal layers::

    M2    1457654   422560   28.99%   3 / 0 / 2906
    M4    1510754   601777   39.83%   3 / 0 / 3903
    M6    1031460   428046   41.50%   2 / 0 / 3689

All but 2 of the overflow lay between y = 150 and 225 um, around the spine
(158 to 205 um), and 99% of it between x = 250 and 500 um, beside and
across the trunk (327 to 363 um). The placed count
gave 1,720 / 46.44 = 37.0 wires per um against the planned 30.81.

3. Run T2 and after
-------------------

``top_outline.tcl`` now takes the larger of the two counts. 1,720 / 30.81 =
55.8, so the spine is 56.16 um and the die 690.282 x 359.640 um (1.92:1).
The results are compared below.

=====  =========  ===============  ========  ==================  ==========
Run    Spine      Die (um)         Overflow  Placed crossing     Wires/um
=====  =========  ===============  ========  ==================  ==========
T1     46.44 um   690.3 x 349.9    10,548    1,720 / 1,613       37.04
T2     56.16 um   690.3 x 359.6    58        1,837 / 1,495       32.71
T4     56.16 um   690.3 x 359.6    106       1,876 / 1,626       33.40
=====  =========  ===============  ========  ==================  ==========

T4 crosses slightly more than the planned 70% on the west side, and its 106
tracks of overflow all lie in the spine, 73 of them beside the trunk's west
edge. The spine is left at 56.16 um until the first global route after the
clock tree. Regions that hold the pair merges of requests and results next
to their lanes are untried.

The south strip (12.96 um for 396 wires) and the trunk (36.02 um, of which
753 pin wires need 22.3 um) were not changed. Neither showed overflow in T4.

4. Outline at RTL freeze
------------------------

The placed top of T19 crossed the spine with 2,041 nets on its west side,
since the column registers of dispatch, fill and results (commit df1e41c)
give each column of lanes its own nets. The netlist's count at the lane pins
rose to 2,006 for the same reason. At 30.81 wires per um, 2,041 wires need
66.42 um, so the spine was widened from 56.16 um. The lane outline now takes
the top's sizes from ``top/outline.mk`` in place of the assumed spine of
40 um and strip of 16 um, so the lane became wider and shorter and the die
stays at 2:1. The results are compared below.

=========  ==================  ==================  =========
Outline    Lane (um)           Die (um)            Ratio
=========  ==================  ==================  =========
T4 to T21  159.786 x 144.180   690.282 x 359.640   1.92:1
freeze     168.156 x 140.940   723.816 x 363.420   1.99:1
=========  ==================  ==================  =========
