.. ============================================================================
.. integration.rst: views, pins, timing and rules for chip integration
.. ============================================================================

###############################################
Volumetric Traversal Unit: Integration Notes
###############################################

====================
1  Block and views
====================

The volumetric traversal unit (VTU) is the hard block ``vtu``, 723.816 x
363.420 um on ASAP7 at 1.2 GHz. Its own logic (ray setup, dispatch, brick
fetch and the result collector) fills a trunk, a spine and a south strip
around eight copies ``u_lane_0`` to ``u_lane_7`` of the hardened lane
``vtu_lane`` (168.156 x 140.940 um, six SRAM macros each). Every signal pin
lies on the south edge, which faces the L1 and the texture unit. Ports and
formats are those of the Interface Specification.

1.1  Revisions
--------------

Two revisions share the outlines and every pin of both levels. They are
listed below.

========  ========================================================  =========================
Revision  Content                                                   Sources
========  ========================================================  =========================
base      density bytes used as they stand, kind 1 packets          ``rtl/``
          discarded, early exit in 3 cycles
final     16-entry extinction table in every stepping pipe,         ``eco/final`` patches,
          loaded by a kind 1 packet, identity after reset, early    ``make final-sources``
          exit in 5 cycles
========  ========================================================  =========================

The final revision changes no port name or width (Final revision RTL and
model, section 1). It has been laid out inside the base's outlines (runs
FL1 and FT4), and ``make signoff-final`` writes its views into
``build/final/handoff`` as ``make handoff`` does for the base.

1.2  Hand-off views
-------------------

``make handoff`` is the last step of ``make signoff``. It needs the routed
lane (``LANE_ABSTRACT=6_final``) and writes the views below into
``build/handoff/vtu`` and ``build/handoff/vtu_lane``, with a
``SHA256SUMS`` of every file.

==================================  ======================  ==================================
Files (top, lane alike)             View                    Note
==================================  ======================  ==================================
``vtu.gds``                         layout                  the top's GDS holds the lanes
``vtu.lef``                         abstract                outline and pins
``vtu_slow.lib`` and so on          Liberty, SS, TT, FF     libraries ``vtu_slow`` and so on
``vtu.v``                           routed netlist          scan chains stitched
``vtu.spef``                        extracted parasitics    one extraction for all corners
``vtu_func_slow.sdc`` and so on     constraints             one for each mode and corner
==================================  ======================  ==================================

The lane's files and libraries are named ``vtu_lane.gds``,
``vtu_lane_slow`` and so on. Each Liberty view is written from the routed
database with a propagated clock, so its arcs run from the ``clk`` pin and
hold the level's own clock tree. The top's SPEF holds the lanes as blocks,
so flat timing reads it with eight instances of the lane's.

Each SDC holds one mode (``func`` or ``shift``) at one corner and reads no
other file. Its port budgets count from the clock arrival at one register's
clock pin, the one that sign-off took as the mean register arrival at that
corner on the routed layout (section 3.2), so they are the budgets that
sign-off checked. They hold with the level's SPEF and a propagated clock,
which the SDC does not set, as sign-off timed them. With an ideal clock the
reference pin's arrival is zero and the budgets count from the clock edge
at the pin. ``make handoff`` reads every file back alone with the
level's netlist and the corner's Liberty, and fails if a file sources
another, names a pin that the netlist lacks or leaves an endpoint
unconstrained.

The 48 SRAM macros (``fakeram_256x64`` and ``fakeram7_128x64``) have no
layout in the kit. They stand in the GDS as empty cells, and their timing
views exist at the typical corner only.

=================
2  Pins
=================

2.1  Top
--------

The positions below were read by a script outside the repository from the
routed DEF of release run R4 (commit 795c7d6, layout T29). They follow from
``flow/top/pins.tcl`` and ``flow/top/south_pins.txt`` (Physical flow,
section 6). Every signal pin is an M5 rectangle of 24 x 84 nm centred at
y = 0.042 um, and x is its centre in um from the die's lower-left corner.

The four wide channels run west to east in the neighbour's pin order: ray,
brick request, brick fill and result. Clock, reset and scan lie at the foot
of the trunk (x 343.872 to 379.890 um). Bit 0 of a bus is westmost, and the
valid, ready and control pins of a channel stand between the two halves of
its data bus. The segments of the edge are listed below.

=======  ==================================================  =====  =======  =======  =====
Channel  Pins, west to east                                  Count  First x  Last x   Pitch
=======  ==================================================  =====  =======  =======  =====
ray      ``ray_data[0:143]``                                 144    2.556    139.068  0.955
ray      ``ray_valid``, ``ray_config``, ``ray_ready``        3      140.028  141.948  0.960
ray      ``ray_data[144:287]``                               144    142.860  279.372  0.955
request  ``req_data[0:31]``                                  32     280.332  309.948  0.955
request  ``req_valid``, ``req_ready``                        2      310.908  311.868  0.960
request  ``req_data[32:63]``                                 32     312.780  342.396  0.955
trunk    ``scan_in[0:35]``                                   36     345.084  360.972  0.454
trunk    ``rst_n``, ``clk``, ``scan_en``                     3      361.404  362.316  0.456
trunk    ``scan_out[0:35]``                                  36     362.796  378.684  0.454
fill     ``fill_data[0:127]``                                128    381.324  490.620  0.861
fill     ``fill_valid``, ``fill_tag[0:7]``, ``fill_credit``  10     491.484  499.260  0.864
fill     ``fill_data[128:255]``                              128    500.124  609.420  0.861
result   ``result_data[0:63]``                               64     610.284  664.476  0.860
result   ``result_valid``, ``result_ready``                  2      665.340  666.204  0.864
result   ``result_data[64:127]``                             64     667.068  721.308  0.861
=======  ==================================================  =====  =======  =======  =====

The pitch is the mean of a segment. Each pin sits on an M5 track (48 nm),
so neighbouring steps alternate between two track multiples, such as 0.912
and 0.960 um. The 828 signal pins leave the west, north and east edges
empty. The supply pins are given in section 6.1.

2.2  Lane
---------

Lane pins meet only the top's own logic. Every one is an M5 rectangle of
24 x 84 nm on the lane's south edge, one M5 track (48 nm) from the next. The
groups below were read from the routed lane DEF of R4, in the lane's frame.

======================================  =====  =======  =======
Group, west to east                     Count  First x  Last x
======================================  =====  =======  =======
dispatch (``disp_*``)                   321    56.844   72.204
fill (``fill_*``)                       261    100.428  112.908
clock, reset and scan                   11     112.956  113.436
request (``req_*``)                     54     120.540  123.084
result (``res_*``)                      147    123.132  130.140
======================================  =====  =======  =======

Row 0 is placed MX and row 1 R0, so the pin edge of every lane faces the
spine. In R4 lanes 0 to 3 have their lower-left corner at y 14.040 um and
their pin edge at y 154.980 um, and lanes 4 to 7 have both at y 221.400 um.
The columns start at x 1.104, 175.728, 379.920 and 554.544 um.

=================
3  Timing
=================

3.1  Corners and modes
----------------------

The views cover the three corners below. Sign-off checks setup and hold at
every corner.

=======  ======================  =========================================
Corner   Process, supply, temp.  Use
=======  ======================  =========================================
slow     SS, 0.63 V, 100 C       setup
fast     FF, 0.77 V, 0 C         hold
typical  TT, 0.70 V, 25 C        power and IR drop, the SRAMs' only view
=======  ======================  =========================================

Both modes clock the block on ``clk``, so there is no clock multiplexer.
They are listed below.

=====  ==================  ===========  ======================================
Mode   Clock on ``clk``    ``scan_en``  Use
=====  ==================  ===========  ======================================
func   833.3 ps (1.2 GHz)  held at 0    functional operation
shift  10 ns (100 MHz)     held at 1    scan shift
=====  ==================  ===========  ======================================

Both modes apply an uncertainty of 25 ps for setup and 8 ps for hold, and
derates of 0.95 and 1.05 on cells and nets, or 0.90 and 1.10 on the SRAMs.
Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output
into 4 fF. There are no false paths, multicycle paths or disabled arcs.
Because ``scan_en`` is held in both modes, no path from it is timed. In
shift the timer passes no clock through an ASAP7 clock gate whose test
enable is held at 1 and reports the registers behind it as unclocked.
Sign-off times them.

3.2  Port budgets
-----------------

Each budget is the delay outside the block, and every ``-min`` delay is 0.
The channel budgets are the specification's (Design Specification, section
6) and apply to a channel's forward signals and its reverse handshake
alike. The scan budgets are the project's own. They are listed below.

=============  ==============================================================  =========  ==========
Ports          Members                                                         func (ps)  shift (ps)
=============  ==============================================================  =========  ==========
ray            ``ray_valid``, ``ray_config``, ``ray_data``, ``ray_ready``      375        375
brick request  ``req_valid``, ``req_data``, ``req_ready``                      335        335
brick fill     ``fill_valid``, ``fill_tag``, ``fill_data``, ``fill_credit``    335        335
result         ``result_valid``, ``result_data``, ``result_ready``             415        415
reset          ``rst_n``                                                       416.65     5,000
scan enable    ``scan_en``                                                     416.65     5,000
scan data      ``scan_in``, ``scan_out``                                       83.33      1,000
=============  ==============================================================  =========  ==========

An input may reach its pin up to the budget after the clock edge at the
block's registers. For an output, the budget is the time that the path
outside takes from the pin to the next such edge. Every input goes to a
register in the south strip with at most its handshake's enable before it,
and every output comes straight from a register. ``rst_n`` also reaches
the reset of the ports' ready, valid and credit registers through one gate.
Each lane port takes half the period outside the lane, and the top takes
the other half.

Before the clock tree is built the budgets count from the ideal clock edge.
After it the SDC is read again with ``clock_tree_built`` set to 1, and
``at_mean_arrival`` refers each port delay to the register whose clock
arrival lies nearest the mean over the level's registers (macros and clock
gates left out). Sign-off holds every port register's clock within 5% of
the period (41.7 ps) of that mean at every corner. In R3 the top's mean
register arrival at SS was 676.6 ps after ``clk``, with the registers
spread from 557.9 to 742.1 ps, and 308.7 to 387.2 ps inside the lane.

==========================
4  Clock and reset entry
==========================

``clk`` (x 361.884 um) and ``rst_n`` (x 361.404 um) enter at the foot of
the trunk. The top's tree runs from ``clk`` up the trunk and along the
spine and is balanced against the lanes' clock latency, which their views
report. Each SRAM clock pin is joined to a leaf net of its lane's tree.

``rst_n`` is active low and synchronous, because the ASAP7 scan flops have
no asynchronous reset. It must stay low for at least 16 cycles of ``clk``.
It is registered at the south edge, passes three spine registers and is
registered once more inside each lane, so the lanes enter and leave reset
four cycles after the top's own logic. With 16 cycles every register is in
reset together for at least 12 cycles, and no transfer survives. The ports
behave in reset as listed below.

=================================  ===============================================
Ports                              Behaviour
=================================  ===============================================
``ray_ready``, ``req_valid``,      low in the cycle after the first edge that
``result_valid``, ``fill_credit``  samples ``rst_n`` low, until the ports open after
                                   the release (Interface Specification, section 7.2)
``fill_credit``                    then 8 pulses in 8 consecutive cycles
``scan_out``                       last flop of each chain, reached by no reset
=================================  ===============================================

No port takes a transfer while the logic behind it is in reset or the
reset drains. A reset empties every queue, ray context and slot, and rays in
flight give no result. In the final revision every table returns to the
identity, and a kind 1 packet that a reset meets is lost. The four-state
runs of the RTL and the netlists held the four controls at 0 from the first
edge of a reset of 16 cycles until six cycles after it (Scan shift and
four-state simulation, section 4).

=================
5  Scan
=================

The block has 36 chains of muxed scan flops. Chain 4k + j (k = 0 to 7,
j = 0 to 3) runs through lane k's chain j, with no register at the top, and
chains 32 to 35 hold the top's own flops. The lengths below were traced on
the routed netlists of R4 with ``scripts/scan_chains.py``. Parity 1 means
that the chain inverts its data.

===============================  ======  ======
Chains                           Length  Parity
===============================  ======  ======
0, 2, 4 and so on to 30          3,462   0
1, 3, 5 and so on to 31          3,463   1
32, 34                           6,501   1
33, 35                           6,502   0
===============================  ======  ======

The chains hold 136,806 flops, the count on which R3's shift passed 36 of
36 chains. The lengths in Scan shift and four-state simulation, section 2,
belong to earlier netlists.

To shift, ``scan_en`` is held at 1 and ``clk`` runs at up to 100 MHz. The
clock gates' test enable is tied to ``scan_en``, so every gated clock runs.
``rst_n`` may stay at either level, since it reaches a flop only through D.
A load or unload takes 6,502 cycles. In functional operation ``scan_en``
must be 0, and ``scan_out`` then follows the last flop of each chain.

=================
6  Power
=================

6.1  Supply pins and grid
-------------------------

The supply pins are listed below, as read from the routed DEFs of R4.

=====  =====  =====  =====================================================
Level  Net    Layer  Shapes
=====  =====  =====  =====================================================
top    VDD    M9     120 vertical straps, 1.8 um wide, centred at x 8.08
                     to 722.08 um every 6.0 um, from y 1.071 to 362.349 um
top    VSS    M9     the same, centred at x 5.08 to 719.08 um
lane   VDD    M6     26 horizontal straps, 0.288 um wide, centred at y
                     1.977 to 136.977 um every 5.4 um, x 1.08 to 167.076 um
lane   VSS    M6     the same, centred at y 1.593 to 136.593 um
=====  =====  =====  =====================================================

The chip's grid joins the top's M9 straps. The block's signals use M2 to
M7, and M8 and M9 carry only its grid, with 1.2 um between straps over the
whole die. The top's grid is listed below.

=======  ========  =======  ===============================================
Layer    Width     Pitch    Use
=======  ========  =======  ===============================================
M1, M2   0.018 um  row      rails of the top's own rows
M5       0.120 um  10.8 um  straps from the rails to M8
M7       0.544 um  3.6 um   straps over each lane, on its M6 supply pins
M8       1.8 um    6.0 um   straps over the die
M9       1.8 um    6.0 um   straps over the die, supply pins
=======  ========  =======  ===============================================

6.2  Current and IR drop
------------------------

The static IR-drop limit of 2.5% per rail is shared as 1.5% inside a lane
and 1.0% at the top, because the drops add. Currents are taken at 0.70 V,
to which the percentages refer, and the SRAMs are assumed to draw 3.5 mW
(256x64) and 2.0 mW (128x64). The figures below are those of the whole
runs at commit e68c300 (layouts L12, T37, FL1 and FT4).

==========================  ========  ========  ======  ======  ================================
Level                       Power     Current   VDD     VSS     Run
==========================  ========  ========  ======  ======  ================================
lane, limit 1.5%            57.44 mW  82.1 mA   0.615%  0.563%  L12
block with its eight lanes  476.5 mW  680.7 mA                  T37
top, limit 1.0%                                 0.705%  0.671%  T37
sum of levels, limit 2.5%                       1.320%  1.234%  T37, ``make ir-sum``
final lane                  58.36 mW  83.4 mA   0.615%  0.563%  FL1
final block                 481.5 mW  687.9 mA                  FT4
final top                                       0.712%  0.554%  FT4
final sum of levels                             1.327%  1.117%  FT4, ``make final-flow-ir-sum``
==========================  ========  ========  ======  ======  ================================

The top's run gives each lane 57.765 mW (``[power] macro_mw``, from an
earlier lane run), 0.3 mW above L12's lane figure, so the block's figure
counts the lanes slightly high. The top's own logic draws the rest,
14.4 mW (20.6 mA) in T37.

==================================
7  Configuration and the L1 side
==================================

7.1  Configuration packets
--------------------------

A packet with ``ray_config`` = 1 is a configuration packet, with its kind
in ``ray_data[7:0]``. Packets are taken in order with the rays, and each
applies to every ray after it and to none before it. The kinds are listed
below (Interface Specification, sections 2.3 and 2.9).

========  ===============================================  ======================
Kind      Fields                                           Revisions
========  ===============================================  ======================
0         step length [63:32] and exit threshold [95:64]   both
          in FP32, base address [143:96], Nx - 1, Ny - 1
          and Nz - 1 [161:144]
1         extinction table, E[k] in [16k+31:16k+16] for    final, discarded in
          k = 0 to 15, 16 bits each (Q8.8)                 the base
2 to 255  none                                             discarded in both
========  ===============================================  ======================

In the final revision setup holds a kind 1 packet until every walked ray
ahead of it has given its result, and ``ray_ready`` falls once the port
buffer is full. The wait has no bound, since it rests on the rays' lengths
and the L1's fill latency. ``ray_ready`` stayed low for up to 3,134 cycles
in the final revision's bench (Final revision bench, section 4.1), so tables
are meant to be loaded between frames.

The drain ends only while results are taken. ``result_ready`` may be held
low for a finite time while a kind 1 packet is in the block, and must never
wait for ``ray_ready``. With ``result_ready`` low at most 33 results enter
the result path, so a drain behind more walked rays stops until results are
taken.

7.2  L1 side
------------

The request and fill channels follow the rules below (Interface
Specification, sections 2.4, 2.5 and 7.3).

* A request is one valid/ready transfer on ``req_*``, with the brick's byte
  address in ``req_data[47:0]``, the slot in [51:48], the lane in [54:52]
  and [63:55] at 0.
* The L1 answers each request with 18 beats of 256 bits in order, each with
  ``fill_tag`` = {0, lane, slot}. The block routes a beat by
  ``fill_tag[6:4]`` and ignores ``fill_tag[7]``.
* The beats of one fill are never interleaved with those of another fill.
  Fills may return in any order, and a fill may have gaps between beats.
* The fill channel has no ready. Once the reset has drained, the block
  pulses ``fill_credit`` in 8 consecutive cycles and then once for every
  beat it takes. The L1 sends a beat only while it holds a credit.
* The L1's side is reset by the same ``rst_n``. It drops every outstanding
  request and any partly sent fill, sets its credit count to 0, and must be
  out of reset before the block's first credit pulse.

Results leave in completion order and are matched by ray ID. On every
valid/ready channel, valid stays high with its data unchanged until the
transfer, and the block drives its own ready from a register.

==================
8  Open items
==================

Both revisions passed sign-off after the port mend of section 4, in whole
runs at commit e68c300: ``SIGNOFF PASS vtu_lane`` with 28 checks,
``SIGNOFF PASS vtu`` with 29, ``SIGNOFF PASS vtu_lane_final`` with 29 and
``SIGNOFF PASS vtu_final`` with 30, and every own check passed. The
clean-clone run R8 at commit edd977a rebuilt the same four layouts and
passed again at every level, and every own check passed (Sign-off runs,
section 14). Run R9 at commit 8d2ab20, whose case dr7 has five more rays,
rebuilt the same four layouts again and passed at every level in one
unbroken ``make signoff`` and ``make signoff-final`` (Sign-off runs, section
15). Every level has passed a ``--release`` run on its present layout, the
base top's on T37 at commit 3718ab2. The open items are listed below, each
with the run behind it.

* No ``--release`` run was made at commit 8d2ab20. The last release runs
  (L12 at c64a3d4, T37 at 3718ab2, FL1 at edd977a and FT4 at c89b829) came
  before the new rays of case dr7, which R9's whole runs cover.
* The top's port registers lie within 36.8 ps of the mean arrival at SS
  (limit 41.7 ps) and the ray inputs' setup slack is +4.03 ps, both on the
  base top T37, so a change of the top's placement or tree can break them.
* Three of the top's drawn mutants and four of the lane's survive
  sign-off's check. ``make proofs`` proves by k-induction that none changes
  a port under traffic that the Interface Specification allows, and the
  proof of mutant 96 assumes the fill order of section 7.2 (Mutants of both
  levels and the early-exit figure, section 9).
* Every timing figure through an SRAM is an estimate from its typical-only
  view, and the SRAMs have no layout.
