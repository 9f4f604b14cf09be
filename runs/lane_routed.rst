Lane to GDS: scan chains, clock tree and routing
=================================================

Run L5 took the lane from the netlist of L4 through scan stitching,
placement, clock tree, global and detailed routing to GDS and the routed
views, with ``make lane-place lane-cts lane-route lane-final`` on 8 threads.
The RTL of the lane was that of L4, so L5 differs from L4 in the scan chains
alone up to placement.

1. Scan chains
--------------

``flow/common/scan_stitch.tcl`` stitched the 13,423 scan flops into four
chains after the first global placement::

    scan stitch: chain 0, 3355 flops
    scan stitch: chain 1, 3356 flops
    scan stitch: chain 2, 3356 flops
    scan stitch: chain 3, 3356 flops

``make check`` passed on the placed lane with the new chain targets. The
same check on the placed DEF of L4, whose chains were not stitched, failed
as it should::

    FAIL  scan chains 0 1 2 3 run from scan_in to scan_out (broken: {0 (ends after 0 flops off scan_out)} ...)
    FAIL  every scan flop on exactly one chain (0 of 13423, 0 twice)

The placement repairs built the ``scan_en`` tree. The port drives 5 loads,
and the widest net of the tree 46.

With the chains, the placed WNS was -33.86 ps, on
``g_pipe[0].u_step_pipe.s1_plus2[46]``, against -13.42 ps for L4. The repair
after the tree closed it, as the table in section 4 shows.

2. Clock tree
-------------

The tree has 1,230 buffers for 13,423 sinks. The SRAM clock pins were hung
on the leaf nets of the registers 3.8 to 16.8 um from them. No clock gate was
left driving registers without a buffer. The tree builder gave its own skew
as 10.6 ps, with up to 28 ps more from routing. The register arrivals from
``4_clock.rpt`` are listed below, each midway between early and late.

======  ==========  ============  ==========  ============  ===========
Corner  Registers   Minimum (ps)  Mean (ps)   Maximum (ps)  Spread (ps)
======  ==========  ============  ==========  ============  ===========
slow    13,423      365.2         371.8       400.0         34.9
fast    13,423      198.0         208.0       225.9         27.9
======  ==========  ============  ==========  ============  ===========

The SRAM clock pins see 436 ps at the slow corner, 64 ps after the mean of
the registers. The skew that ``report_clock_skew`` gives (266 ps for setup)
is measured to the clock pins of the clock gates, which sit high in the tree,
and not between registers.

Hold repair after the tree found 7,402 endpoints that missed hold and
inserted 10,639 buffers, 6.2% of the area. Of these, 7,161 drive an SI pin
and 534 a D pin, and the other 2,944 stand further up such strings of
buffers. Most of them therefore sit on the chain links, where a flop's output
drives the next flop's SI with no logic between. The scan flop's Liberty has
a hold check on SI that no SE condition limits, so these checks stand in the
functional mode too, and shift needs them at any period.

3. Routing
----------

Global routing left no gcell edge short of tracks. The full route left five
edges near the fill pins above the capacity after the global router's 25%
adjustment, and the last incremental route two, all with free tracks. The
WNS of +10.36 ps passed the limit of -25 ps, so detailed routing went ahead.
ASAP7 has no antenna rules, and the antenna repair found nothing.

Detailed routing ended after 11 rounds with 4 violations, all of them metal
spacing on M4 at pin ``rd_out[0]`` of the four ``fakeram_256x64`` banks, at
x = 17.78 um (west column) and 141.99 um (east column), y = 22.70 um and
64.70 um. The router names the pin as hemmed in by the macro's obstruction
and supply wires. That pin lies 48 nm above the SRAM's lower edge, 24 nm from
the end of one of the SRAM's VSS bars on M4. Other pins face bars in the same
way and routed clean, so the cause is not settled. A second detailed route
with the via-in-pin layers set to M1 to M4 gave the same four. The other pins
of the banks and of the two occupancy copies routed clean.

4. Results
----------

The figures below come from the flow's metrics (``figures.txt``). Setup is
at the slow corner and hold at the fast corner, both after the repairs of
the stage.

=========  ========  ========  =========  ========  =====  ==========  =====
Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Util.
=========  ========  ========  =========  ========  =====  ==========  =====
placement  -33.86    -70.26    +2.01      not run   --     13,672      60.0%
cts        +1.71     0         +10.02     --        --     14,641      65.4%
grt        +10.36    0         +10.01     0         --     14,709      65.7%
route      --        --        --         --        4      --          --
final      +15.10    0         +7.53      --        4      14,709      65.7%
=========  ========  ========  =========  ========  =====  ==========  =====

The final figures come from the extracted parasitics, read once for both
corners. The routed views were written one corner per session. Their clock
tree path is 391 ps at the slow corner, 283 ps at the typical corner and
221 ps at the fast corner. The merged GDS (104 MB) has the SRAMs as empty
cells, as ``GDS_ALLOW_EMPTY`` allows.

A second run of ``lane-grt``, ``lane-route`` and ``lane-final``, after a
change to the figures script alone, and two runs from synthesis, after
changes to ``tools/tools.mk`` that moved no setting, gave the same figures to
the last digit.

5. Stage times
--------------

The times are wall seconds on 8 threads (``stage_times.txt``), with the
machine shared with other runs. The first run started from the netlist of
L4, the last from synthesis. The last run's split between synthesis and
placement is read from the dates of their logs.

==============================================  ==========  ==========
Stage                                           First run   Last run
==============================================  ==========  ==========
synthesis                                       --          7
floorplan and placement, with DEFs and picture  31          46
clock tree and repair                           25          25
global route and repairs                        16          14
detailed route and fill cells                   12          14
final report and extraction                     9           9
GDS merge                                       11          12
routed views, three corners                     11          12
==============================================  ==========  ==========

6. Not checked
--------------

``signoff run --early`` on the placed DEF of L5 passed lock, placement,
exceptions, constrained and sdc, with the verdict SIGNOFF PARTIAL. No full
``signoff run`` was made on the routed lane, since ``signoff/vtu_lane.toml``
still names the placed DEF, so its DRC, LVS, timing and power checks were
not run. Shift-mode timing was not reported. Hold at the
fast corner was read with one SPEF for both corners, which has been seen to
be a few ps off. The four router violations remain open.
