.. ============================================================================
.. own_checks.rst: flat timing, SLVT share, clock figures and IR sum
.. ============================================================================

Checks across the levels
========================

Sign-off judges each level on its own. The top is timed with the lanes'
Liberty views, its clock figures count only its own registers, and each
level's IR drop is held to its own share. Four checks of the project's own
cover what lies between the levels: timing of the top with all eight lanes
as logic, the SLVT share of the whole block, the clock skew and insertion
delay of each level, and the IR drop of lane and top added per rail. They
were run on the routed lane of run L5 and on a placement of the top made
after T6, which ``runs.rst`` does not list. The flow's own report of that
placement gives a WNS of -84.66 ps and a worst hold slack of -1.16 ps.

1. Targets
----------

The targets are listed below. Each one reads layouts that the flow has made
and starts no flow stage. A target that cannot read an input fails.

=================  ==============================  ===========  ==========================================
Target             Script                          Run by       Inputs
=================  ==============================  ===========  ==========================================
``flat-timing``    ``scripts/flat_timing.tcl``     the router   both levels' netlists and SPEF files,
                   ``scripts/placed_netlist.tcl``               ``constraints/vtu.sdc``
``clock-figures``  ``scripts/clock_figures.tcl``   the router   each level's final netlist and SPEF, its
                                                                SDC, and the routed lane's views at the top
``vt-share``       ``scripts/vt_share.py``         Python       each level's DEF or netlist
``ir-sum``         ``scripts/ir_sum.py``           Python       each level's sign-off ``report.json``
=================  ==============================  ===========  ==========================================

The first two are in ``tools/timing.mk`` and the others in ``mk/checks.mk``.
The Makefile does not include them yet, so they were run as
``make -f Makefile -f tools/timing.mk flat-timing`` and so on. Every run of
the router was held to three threads on three fixed cores.
``CHECK_TOP_STAGE`` (``3_place`` or ``6_final``) selects the top's layout.

2. Flat timing
--------------

The top's netlist and the lane's netlist are linked with the hierarchy kept,
and the lane's SPEF is read once for each of ``u_lane_0`` to ``u_lane_7``
with ``-path``. The top's own SPEF is read after them and joins each lane
port's net to the top's net. Each of the modes ``func`` and ``shift`` is timed
at the slow corner (SS libraries) and at the fast corner (FF libraries), one
session each, with both setup and hold judged at both corners as sign-off
does. A run fails when any slack is negative, when ``check_setup`` finds an
unclocked register, an unconstrained endpoint, a port without delay or a
loop, when the eight lanes do not link as logic, when a cell has no timing
model, or when a loaded net of a lane (or of the top, when its SPEF is read)
has no parasitics. Dangling outputs and tie cells' nets are left out of that
count, because the extraction writes none for them.

A placed top has neither a tree nor an extraction. For ``3_place`` the
top's netlist is therefore written from the placed database, its wires are
estimated from the placement with the platform's ``setRC.tcl`` values, and all
clocks are ideal, inside the lanes too. For ``6_final`` the top's final
netlist and SPEF are read and the clocks are propagated.

The results on the placed top are listed below.

======  ======  =============  ============  ==============  =============  ================  ================
Mode    Corner  Setup (ps)     Setup TNS     Hold (ps)       Hold TNS       Crossing setup    Crossing hold
======  ======  =============  ============  ==============  =============  ================  ================
func    slow    -84.66 (219)   -4,211.19     +4.93           0              in -75.21,        in +232.30,
                                                                            out -25.37        out +101.93
func    fast    +125.92        0             -1.16 (8)       -4.95          in +325.74        in +116.41,
                                                                                              out +47.29
shift   slow    +4,864.65      0             +4.93           0              in +8,275.70      in +232.30
shift   fast    +4,912.58      0             -0.90 (8)       -4.58          in +8,575.77      in +116.41
======  ======  =============  ============  ==============  =============  ================  ================

The counts in parentheses are failing endpoints. The target failed in three
of the four sessions. In every session the eight lanes linked as logic,
every loaded net of both levels had parasitics, and ``check_setup`` was
clean, in ``shift`` too. Each session took 17 to 31 s and at most 2.4 GB, and
writing the placed netlist and its estimated SPEF took under 2 s.

The worst setup path and the worst hold slack are those of the flow's own
placed report, to the hundredth of a ps: ``u_ray_port.g_input_side.taken_q``
at -84.66 ps, and the input ports ``fill_data[5]`` and ``fill_data[6]`` at
-1.16 and -0.90 ps against the top's port registers, where the ideal clocks
and the 0 ps minimum input delay leave no margin before hold repair. Of the
flat total of -4,211 ps, 166 endpoints in the top give -2,974 ps, near the
flow's -3,023 ps, and 53 endpoints inside the lanes give -1,237 ps. The
flow's views end those paths at the lanes' pins.

The worst path into a lane runs from ``u_fetch.west_data_q[233]`` to
``u_lane_4/fill_data_q[233]`` at -75.21 ps. The top's part, from the clock
pin to the last buffer before the lane, takes 634 ps. Inside the lane the
path passes five hold buffers (``hold13030`` to ``hold13034``, 135 ps) that
the lane's own hold repair put behind the port's input buffer::

    0.00      0.00   u_fetch.west_data_q[233]$_DFF_P_/CLK
    ...       633.75 ^ rebuffer8819/Y (BUFx3_ASAP7_75t_R)
    86.58     720.33 ^ u_lane_4/input473/Y (BUFx2_ASAP7_75t_R)
    ...       855.45 ^ u_lane_4/fill_data_q[233]$_DFF_P_/D
              -75.21   slack (VIOLATED)

The worst path out of a lane runs from ``u_lane_4/req_valid`` into
``u_fetch.g_queue[4].u_queue.fill[2]`` at -25.37 ps. With the ideal clocks
neither path counts the lane's clock latency, so both move once the top has
a tree.

Without the top's wires (``FLAT_TOP_SPEF=``) the func setup slack was
-38.07 ps and the fast hold slack -2.59 ps, and the lanes' port nets were
not joined to the top's nets. That option shows only the lanes' share of
each path.

The script keeps to OpenROAD's commands, and ``openroad`` ran it too, in
``func`` at the slow corner, in 475 s and 7.7 GB. Its hierarchical link
left 1,624 lane drivers (203 in each lane, the count of a lane's outputs)
without parasitics and 3,025 top drivers with them in part, which the check
reported as failures. Its slack (-143.33 ps, on a path inside every lane)
therefore does not stand beside the router's.

The propagated branch has not met a current routed top. It was run once on
the top's clock tree database of T5, which belongs to an earlier placement,
with the lanes linked and every net annotated and ``check_setup`` clean. Its
figures belong to no current layout and are not given here. In that branch
the SDC takes the mean clock arrival over all registers of the flat design,
the lanes' included, whereas sign-off at the top takes only the top's own,
so port paths are timed against a slightly different reference.

3. SLVT share
-------------

A cell is a standard-cell instance of the LVT, RVT or SLVT library. Taps,
fill and decap cells are left out at both levels, because fill and decap
cells come in every threshold and fill whatever gap the rows leave. Tie
cells count. The SRAMs and the lanes are macros and count at neither level.
The block's share adds the top's own cells to eight times the lane's, the
eight being the count of ``vtu_lane`` instances in the top's layout. The
limit of 32% applies at each level and over the block.

The counts are listed below, from the lane's ``6_final.def`` and the top's
``3_place.def``.

================  ========  ========  ========  ========  ===========
Level             Cells     LVT       RVT       SLVT      SLVT share
================  ========  ========  ========  ========  ===========
lane (L5 final)   73,169    22,209    44,339    6,621     9.0%
top (placed)      80,887    28,067    47,952    4,868     6.0%
block             666,239   205,739   402,664   57,836    8.7%
================  ========  ========  ========  ========  ===========

The lane's netlist gives the same counts as its DEF. The lane's DEF holds
71,741 taps, fill and decap cells, of which 5,165 are SLVT. The top's figure
will change with its tree and routing repairs. The run took under a second.

4. Clock figures
----------------

Each routed level is read with its SDC in ``func``, with the clocks
propagated and the 5% derates. The skew is that of ``report_clock_skew``.
The latencies are the earliest early and the latest late rising arrivals at
the register clock pins and, apart from them, at the SRAM clock pins and, at
the top, at the lanes' clock pins. The specification states no limit on
either, so the figures are printed and the run fails only on a missing or
unread input. The lane's figures are listed below.

======  ==========  =========  ===================  ===================
Corner  Setup skew  Hold skew  Registers (13,423)   SRAM clock pins (6)
======  ==========  =========  ===================  ===================
slow    261.73 ps   184.85 ps  324.15 to 419.25 ps  358.45 to 423.38 ps
fast    158.78 ps   102.13 ps  178.67 to 235.32 ps  199.05 to 237.99 ps
======  ==========  =========  ===================  ===================

As ``lane_routed.rst`` says, the skew that ``report_clock_skew`` gives is
measured to the clock pins of the clock gates, which sit high in the tree.
The spread over the registers alone is 95.09 ps at the slow corner, with the
derates. Each corner took 4 s. The top has no routed database, so both of
its sessions failed on the missing ``6_final.v``. The top's branch of the
script was run once on the netlist of T5's clock tree with estimated wires,
to see it read the lanes' views and find their clock pins.

5. IR drop over the levels
--------------------------

The script reads the ir check of each level's ``report.json``. Each item
``drop/NET`` gives the drop on one rail as a share of the supply. The lane's
drop must stay within 1.5%, the top's within 1.0%, and their sum within
2.5% on every rail. A report without the ir check, a check that did not run
to the end, a rail at one level only or a line that cannot be read fails.

No whole sign-off run of either level was at hand. The lane's figures
below come from ``signoff run --only ir`` on a copy of
``signoff/vtu_lane.toml`` that names the routed ``6_final.def``, in a folder
of its own (1,433 s).

====  =================  ============  =============
Rail  Lane drop          Lane share    Top drop
====  =================  ============  =============
VDD   0.618% (4.33 mV)   1.5%          not measured
VSS   0.611% (4.28 mV)   1.5%          not measured
====  =================  ============  =============

``make ir-sum`` with that lane report failed, as it must, because the top's
report does not exist. A run with the committed ``signoff/vtu_lane.toml``
ended in error (``extraction found no routed net``), because that file still
names the placed DEF.

6. Early-exit bound
-------------------

``make early-exit`` (``tools/sim.mk``) runs the twelve bench runs of
``design.json`` in the simulator, built with ``VTU_EARLY_EXIT``. The bench
then binds a probe to every stepping pipe and counts, for each retire, the
early-exit interval that the Design Specification defines in section 4.4.
It prints the worst count of the rays whose read met no bank conflict as
``FIGURE early_exit_cycles``, prints the rays with a conflict on a line of
their own, and fails the run above the limit (``EARLY_EXIT_LIMIT``, 7 by
default). The target passes only if every run exits 0 and ends in ``BENCH
PASS`` and at least one prints the figure, so a failed assertion of the RTL
fails it as well. Its figures and its failures on bad inputs are recorded
in Mutants of both levels and the early-exit figure, section 5.

7. Failures on bad inputs
-------------------------

Each check was run on the bad inputs below, and each run ended with exit
code 1. The early-exit run E4 ended with make's code 2.

===============  ==========================================  ==============================================================
Check            Bad input                                   Output
===============  ==========================================  ==============================================================
flat timing      lane SPEF missing                           ``FAIL  missing file build/scratch/missing.spef``
flat timing      lane netlist whose module is renamed        ``[ERROR ORD-2013] instance u_lane_0 LEF master vtu_lane
                                                             not found``, then ``FAIL  stopped``
flat timing      lane SPEF with every 50th net removed       ``FAIL  every loaded lane net has parasitics (11856 drivers
                                                             without, 0 in part)``
flat timing      the top's SPEF given as the lane's          ``[ERROR STA-1644] ... net fill_credit leaves u_lane_0 by a
                                                             port``, then ``FAIL  stopped``
flat timing      SDC without the ray inputs' ``-max``        ``FAIL  check_setup clean`` (290 input ports missing
                 delay                                       ``set_input_delay``)
flat timing      today's placed top (func, slow)             ``FAIL  setup slack -84.66 ps not negative``
clock figures    top without a routed database               ``FAIL  missing file .../vtu/base/6_final.v``
SLVT share       lane netlist with every RVT cell made SLVT  ``FAIL  lane: SLVT share 69.6% over 32%``, and 61.9% over
                                                             the block
SLVT share       lane DEF cut off after 3 MB                 ``FAIL  lane: cannot count ...: COMPONENTS section not
                                                             closed``
IR sum           no top report                               ``FAIL  top: cannot read .../signoff/vtu/report.json``
IR sum           lane report whose ir check ended in error   ``FAIL  lane: the ir check ... did not run to the end``
IR sum           early report with no ir check               ``FAIL  top: ... holds no ir check (run: PARTIAL)``
IR sum           top report edited to 1.2% on VDD            ``FAIL  VDD: top drop 1.200% over its share of 1%``
IR sum           top report with a drop written in words     ``FAIL  top: unread drop ...: drop/VDD: about half a
                                                             percent``
early exit       ``EARLY_EXIT_LIMIT=2`` (run E4)             ``early exit: 12 runs, 10 fail, largest 3 cycles (limit 2)``
===============  ==========================================  ==============================================================

Each check also passed once: flat timing in ``shift`` at the slow corner,
the SLVT share on today's layouts, the lane's clock figures, and the IR sum
on the lane's report with a top report edited to 0.42% and 0.40%.

8. Not run
----------

The items below were not run, or not on the layouts they are meant for.

* Flat timing and clock figures of the routed top, and the IR sum with a
  top report, since the top is not routed.
* Flat timing with propagated clocks on a current layout.
* Whole sign-off runs of either level.
