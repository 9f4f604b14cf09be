.. ============================================================================
.. specification.rst: design, floorplan and clocking of the VTU
.. ============================================================================

################################################
Volumetric Traversal Unit: Design Specification
################################################

=================
1  Design
=================

The volumetric traversal unit (VTU) is one block of a streaming
multiprocessor's ray tracing core. It marches rays through a density volume
stored as bricks of 8 x 8 x 8 voxels, and returns for each ray its
transmittance, its first-hit distance and its exit distance. The block is built
on ASAP7 at 1.2 GHz. All four wide channels enter and leave on its south edge,
which faces the L1 and the texture unit. The ports, formats and numeric rules
are given in the Interface Specification.

The block has two physical levels. The top level ``vtu`` holds ray setup,
dispatch, brick fetch and the result collector, and eight instances of the
partition ``vtu_lane``, which is hardened once and placed eight times. Each
lane walks up to eight rays. It holds a brick entry unit, ``PIPES`` stepping
pipes, a resident-brick store for 16 bricks and one accumulator per pipe.

The units and their cell budgets are listed below. The budgets are planning
estimates for the final revision at ``PIPES`` = 2, made before any synthesis,
and the first synthesis replaces them.

=====  =================  ========================  ==============================================  ============
Level  Unit               Module                    Function                                        Cells (est.)
=====  =================  ========================  ==============================================  ============
top    ray setup          ``vtu_ray_setup``         FP32 ray to fixed point, three reciprocals,           12,000
                                                    clipping, configuration decode
top    dispatch           ``vtu_dispatch``          least-loaded lane, spine dispatch stages               3,000
top    brick fetch        ``vtu_brick_fetch``       request merge over eight lanes, fill routing,          3,500
                                                    fill credits
top    result collector   ``vtu_result_collector``  result merge, fixed point to FP32                      4,500
top    spine and reset    (in ``vtu``)              spine registers, merge queues, reset pipeline          3,000
lane   ray table          ``vtu_ray_table``         eight ray contexts with their configuration            5,500
lane   brick entry        ``vtu_brick_entry``       lookup, allocation, coarse scan, entry jump            7,000
lane   stepping pipes     ``vtu_step_pipe``         3D DDA with coarse step, two rays each          2 x 4,000
lane   brick store        ``vtu_brick_store``       tags, free-slot choice, summaries, fill writer         7,500
lane   bank crossbar      ``vtu_bank_xbar``         pipes and fill writer to four density banks            2,500
lane   accumulators       ``vtu_accumulator``       depth, threshold test, retire                   2 x 1,750
lane   ports              (in ``vtu_lane``)         port registers, request and result credits             4,000
=====  =================  ========================  ==============================================  ============

A lane is estimated at 38,000 cells and the top's own logic at 26,000, so the
block at 330,000. The lane queues in the spine's merge stages alone hold about
6,300 flops (8 lanes, 4 entries of 52 and 145 bits), so the top's own figure is
expected to come out above its estimate. ``PIPES`` is the sizing parameter
(planned 2, accepted 1 to 2). At ``PIPES`` = 1 a lane has one pipe, one
occupancy copy and one accumulator.

Each pipe advances one cell per cycle, alternating between its two rays, so
the block steps at most 16 cells per cycle at ``PIPES`` = 2 and 8 at
``PIPES`` = 1. The sustained workload must reach 12,000 steps per 1,000 cycles,
with steps counted as in the Interface Specification, section 5.10.

=========================================
2  Levels, clocks, modes and names
=========================================

The following names are fixed, and the sign-off limits use them.

==================================  ==================================================
Item                                Name
==================================  ==================================================
top module and sign-off name        ``vtu``
partition module and sign-off name  ``vtu_lane``, instances ``u_lane_0`` to ``u_lane_7``
clock port, both levels             ``clk``
reset port, both levels             ``rst_n``, active low, synchronous
modes                               ``func``, ``shift``
sizing parameter                    ``PIPES`` on ``vtu_lane`` (default 2 in ``vtu_pkg``)
package                             ``vtu_pkg`` (widths and constants)
memory wrappers                     ``vtu_density_bank``, ``vtu_occupancy_ram``
clock gate wrapper                  ``vtu_clock_gate``
==================================  ==================================================

The top instantiates the lanes with no parameter override, so the lane that is
signed off is the lane that is placed. Each module is in its own file under
``rtl/``, named after the module.

There is one clock domain. The two modes are listed below. The scan shift
clock enters on ``clk``, so there is no clock multiplexer.

======  ========  ===========  ==================================
Mode    Period    ``scan_en``  Use
======  ========  ===========  ==================================
func    833.3 ps  0            functional operation at 1.2 GHz
shift   10 ns     1            scan shift at 100 MHz
======  ========  ===========  ==================================

Scan is full scan with muxed scan flops. The ASAP7 scan flops have no
asynchronous reset, which is why every reset in the block is synchronous.
Clock gates are the kit's ICG cell (``ICGx1_ASAP7_75t_R``) behind
``vtu_clock_gate``, with the test enable tied to ``scan_en``, so every gated
clock runs in shift mode. Each lane has 4 chains and the top 36, mapped as in
the Interface Specification, section 2.8. The scan ports are in the RTL from
the start, with the outputs tied low until the chains are stitched.

=================
3  Memories
=================

Each lane holds six SRAM macros at ``PIPES`` = 2, so the block holds 48. Each
macro sits behind a wrapper module. The project has its own simulation model
of both macros, with a read-before-write port and the output held while the
chip enable is low.

================  ===================  ========  ============  ==============================
Use               Macro                Per lane  Size (um)     Organisation
================  ===================  ========  ============  ==============================
density bank      ``fakeram_256x64``   4         16.72 x 42.0  bank {z[0], y[0]}, word
                                                               {slot, z[2:1], y[2:1]}
occupancy copy    ``fakeram7_128x64``  PIPES     16.72 x 21.6  word {slot, z}, bit {y, x}
================  ===================  ========  ============  ==============================

A 64-bit density word holds the eight voxels of one x row. A density fill beat
writes one word into each of the four banks in one cycle, so a brick's density
is written in 16 cycles. The 64-bit coarse summary of each slot is held in
flops. The macro sizes are read from the kit's LEF views. Both macros read in
one cycle, with a clock-to-data delay of 218 ps in their Liberty views, which
exist at the typical corner only. Every timing figure that rests on the macros
is therefore an estimate, and the constraints derate them by 10%.

=================
4  Pipeline
=================

4.1  Ray setup and dispatch
---------------------------

Setup accepts one packet per cycle from the ray channel. For a ray it decodes
the FP32 fields, classifies NaN and empty rays, scales the direction, forms
the three reciprocals from the seed table and one Newton step, converts the
origin and the interval to fixed point, clips the interval to the volume box
and forms the entry cell and the boundary times. A NaN or empty ray goes to the
setup's retire queue with its reserved result and is never dispatched. For a
kind 0 packet setup converts the step length and the threshold to base-2 units
(a multiply by log2(e)), keeps the volume size for clipping and passes the
packet on in order with the rays. Kind 1 and other kinds are dropped in the
base revision.

Dispatch keeps a count of the rays held by each lane (one added at dispatch,
one removed when the lane's result reaches the merge stage). It sends each ray
to the lane with the fewest rays, lowest index first, and never to a lane that
holds eight. The choice is registered and sees a result one cycle after the
count does, so for that cycle it may pass over the lane that returned it.
When every lane holds eight, setup stalls and ``ray_ready`` falls. The
context travels through three spine register stages (trunk, spine centre and
one per column of lanes), on one 320-bit bus per column with one valid per
lane. Column c holds lanes c and c + 4. A configuration broadcast raises all
eight valids in the same cycle.

4.2  Brick entry
----------------

The entry unit of a lane takes one ray per cycle, among the rays that wait
for entry and have no sample in flight, into a five-stage lookup (choose,
address, compare, decide, slab test). It forms the brick's 48-bit byte address
from the base address in the ray's own copy of the configuration, and looks
that address up in the 16 tags, each of which holds a brick address and a
lookup-valid bit. The address sum has a stage of its own, ahead of the 48-bit
tag compares. On a miss it chooses a free slot with a log-depth
find-first-zero, writes the address as the tag with the pending bit set,
queues the request for that address and parks the ray. On a hit on a pending
slot it adds a reference and parks the ray, and the fill's last beat wakes
every ray parked on the slot. On a hit on a resident brick it masks the coarse
summary to the slabs at and ahead of the ray along its major axis and finds
the first occupied slab with a log-depth find-first-set. The ray then either
goes to a pipe or jumps over the empty slabs in one step (in a separate jump
engine of about ten cycles), as the Interface
Specification, section 5.9 defines. Both priority encoders follow the
recursive forms in *Fonctionnement d'un ordinateur*, chapter "Les opérations
FFS, FFZ, CTO et CLO", section "Les encodeurs à priorité récursifs".

A ray context moves through the states listed below.

========  ===============================================================
State     Meaning
========  ===============================================================
FREE      context unused
ENTRY     waiting for the entry unit, served only with no sample in flight
PARKED    waiting for the fill of its slot
READY     waiting for a free slot in a pipe
IN_PIPE   being stepped
DONE      ended or retired, result sent once no sample is in flight
========  ===============================================================

Each context counts its samples in flight (3 bits). The count rises when a
pipe puts a cell into the sample path and falls when the pipe drops it
(occupancy bit 0) or the accumulator finishes it. The slot reference is
released when the entry unit starts on a ray that has left its brick, or when
the ray goes to DONE with no sample in flight. A retired ray therefore never
holds a slot or a pending request, and each ray gives exactly one result.

4.3  Stepping pipe
------------------

Each pipe holds two rays and alternates between them, so each ray advances one
cell every two cycles. Stage S1 selects the axis from the three boundary times,
and uses the coarse times when the current sub-brick is empty. Stage S2 adds
the axis's delta to its boundary time, moves the cell and tests the brick,
interval and volume exits. For a coarse step, S1 also compares every fine
time with the chosen coarse time, because every other axis whose face lies
before it advances one cell. This two-cycle loop is the block's hardest timing
path and cannot be pipelined further. A ray that enters a pipe first issues
the sample of its current cell when the cell's sub-brick is occupied, and then
steps. A ray that leaves its brick is written back to the entry unit, and a
ray that ends goes to DONE.

4.4  Sample path and accumulator
--------------------------------

For each visited cell in an occupied sub-brick, the pipe reads its occupancy
copy and tests the cell's bit. A cell whose bit is 0 is dropped. Otherwise the
sample passes the cycles listed below, counted from the density address.

=====  ===============================================================
Cycle  Step
=====  ===============================================================
0      density address issued to the crossbar (``dreq_valid``)
1      bank returns the word (registered per pipe in the crossbar)
2      byte selected and multiplied by step_b2
3      depth accumulated and compared with threshold_b2
4      retire reaches the pipe and cancels the ray in S1 or S2
=====  ===============================================================

Every sample carries its ray-context index, and a retire cancels by index
wherever the ray is. Samples of cells that the pipe stepped past the retiring
cell are discarded. Two accumulators never work on the same ray at once,
because a ray is in one pipe only.

The early-exit interval of a ray is counted from the density address of the
sample that ends it. Cycle 0 is the first cycle in which the pipe raises
``dreq_valid`` for that sample, before the crossbar arbitrates. A step is a
cycle in which S2 holds the ray, the ring does not stall and the ray is not
fresh from a load, so that the pipe moves it to another cell (``step_valid``
counts it a cycle later). If the ray's last step is in cycle N, the interval
is N cycles. The interval is taken with no bank conflict, that is, for a read
granted in cycle 0. A read that waits W cycles, for the other pipe or for a
fill write, moves the rest of the sample path by W.

The base revision's interval follows from the table above. The ray's cell
moved in S2 in the cycle before cycle 0, so the ray is in S1 in cycle 0 and
in S2 in cycles 1 and 3, where it steps. The retire in cycle 4 clears both
positions, so no step falls in cycle 4 or later, and a stall of the ring in
cycles 0 to 3 only holds the ray in place. The interval is therefore 3
cycles, against the bound of 7. The final revision's table lookup and
interpolation add two cycles before the multiply, which moves the retire to
cycle 6 and the interval to 5 cycles.

An assertion in each stepping pipe holds the interval to ``EXIT_BOUND`` (3
cycles in the base revision), plus W for a read that waited. The testbench
measures the same interval from the same two events, reports its worst case
over the rays with no bank conflict as the early-exit figure, and reports
the rays with a conflict apart.

4.5  Brick store
----------------

A slot is busy while its fill is pending or any ray references it. Each of a
lane's eight rays references at most one slot, so at most 8 of the 16 slots
are busy and a free slot is always found. Tags are unique among lookup-valid
slots, and an assertion holds that. The fill writer takes one beat per cycle
and never stalls. It stages both occupancy beats (512 bits) in flops and writes
the occupancy words into every copy one per cycle, words 0 to 3 after beat 0
is captured and words 4 to 7 after beat 1. It forms the coarse summary from the
staged beats. Each density beat writes all four banks in one cycle. Fill
writes take priority over pipe reads on every macro, and a read that meets a
write waits. A kind 0 broadcast clears every lookup-valid bit. Lookup-valid is
set only at allocation, so a fill that completes after a kind 0 broadcast
still wakes its parked rays but is not found by later lookups.

The bank crossbar connects the pipes' density reads and the fill write to the
four banks. It grants one pipe per bank per cycle, round-robin on a conflict,
and registers each pipe's read word.

4.6  Brick fetch
----------------

Each lane sends its requests over a credited channel into a four-entry queue
of the merge stage. A request is first taken into a register, which may lie
near the lane, and is written into the queue a cycle later. Brick fetch picks
one queue round-robin, with the grant chosen a cycle ahead from the queues as
they will stand, and registers the request with the lane index, the slot and
the address as ``req_data``. Each fill beat is routed to the lane named by its
tag through the same three spine stages as dispatch. The fill path never
stalls, so the block returns the credit of each beat as it is taken.

4.7  Result collector
---------------------

Results enter their queues in the same way as requests, into three entries a
lane. A lane retires a ray every few dozen cycles at most, so three credits
over a round trip of about six cycles never hold a lane back. The collector picks
one of the eight queues or the setup's retire queue round-robin, with the
grant chosen a cycle ahead, takes the record through a register per column of
lanes, converts depth and times to FP32 (a leading-one search and the 65-entry
power-of-two table) and sends the result to the result port. Setup sends a
retire only against a credit of the four-entry retire queue, so no ready
crosses the trunk. Results leave in completion order.

4.8  Top pipeline
-----------------

The pipelines of the top's own logic are listed below. Each stage is one
register, and every figure is the depth without stalls.

=====================  ======  ==========================================================
Unit                   Stages  Content
=====================  ======  ==========================================================
ray port               2       pin registers with no logic before them, then one of three
                               entries
ray setup              22      capture, decode, reciprocals, products, clipping, entry
                               cell, boundary times
dispatch               3       trunk, spine centre, column of lanes
merge queue            2       push register, then one of four entries (requests) or
                               three (results)
brick fetch            1       merged request
result collector       6       column of lanes, record, table and magnitudes, leading one
                               and interpolation products, normalisation, FP32 packing
request, result port   1       output register, with two spares behind it
=====================  ======  ==========================================================

The request and result ports hold three transfers. Brick fetch and the
collector keep three credits for them, and a register at the port returns one
for each transfer, so the port's ready reaches only the registers at the pins.
The three credits keep one transfer a cycle over their round trip of three
cycles. The ray port's ready counts the transfer in its pin registers and one
more as taken, which keeps one transfer a cycle with three entries.

=================
5  Floorplan
=================

5.1  Lane
---------

The lane is sized from its cells and macros at 58% utilization (cells, taps
and macros over the lane's area). The figures are listed below.

==================================================  ============  ==========
Item                                                Area (um2)    Source
==================================================  ============  ==========
four density banks (16.72 x 42.0)                   2,809         LEF
two occupancy copies (16.72 x 21.6)                 722           LEF
38,000 cells at about 0.165 um2                     6,270         est.
total                                               9,801         est.
area at 58%                                         16,900        est.
outline 138 x 122 um                                16,836        58.2%
==================================================  ============  ==========

Each macro column holds two banks and one occupancy copy, 2 x 42.0 + 21.6 =
105.6 um high, which leaves 16.4 um along the pin edge for the port registers
and the store control. The two columns take 33.4 um of the width and leave
104.6 um between them for the pipes, the crossbar, the entry unit and the ray
table. The 38,000 cells are a final-revision figure. The base revision is
about 8% smaller in logic (about 35,200 cells), which fills 55.5% of this
outline. The first synthesis of the base revision resets the outline so that
the base starts at 58%, and the final revision then fills about 61% of it.

Inside a lane the ports sit on the edge that faces the spine (the south edge
in the lane's own frame), about 800 pins on 138 um. Density banks 0 and 1
stand on the west edge (MY, pins facing the core) and banks 2 and 3 on the
east edge (R0). Each occupancy copy stands below its pipe's banks, next to the
pin edge. The pipes, the crossbar and the entry unit lie between the macro
columns, and the store control and the port registers lie along the pin edge.

5.2  Spine, trunk and south strip
---------------------------------

The top's own logic fills a cross of a vertical trunk and a horizontal spine,
and a south strip that takes the pins and the port registers. Ray setup, brick
fetch and the result collector lie in the trunk. The dispatch, fill and merge
stages lie along the spine. The top's area is set by its wires, not by its
cells. Each width is sized so that its wires use at most 70% of the tracks of
the two upper routing layers in their direction. M2 and M3 are not counted,
because the spine's and the strip's registers use them with the cell rails.
Horizontal wires have M4 (48 nm pitch) and M6 (64 nm), and vertical wires M5
(48 nm) and M7 (64 nm), which gives 36.5 tracks per um in either direction and
25.5 wires per um at 70%.

The wires that cross the spine beside the trunk, for the four lanes of one
side, are counted below.

===============================================================  =====
Bus                                                              Wires
===============================================================  =====
dispatch (320 bits shared, one valid per lane)                   324
fill (256 data, 4 slot, one valid per lane)                      264
one request stream (48 address, 4 slot, 2 lane, valid, credit)   56
one result stream (145 result, 2 lane, valid, credit)            149
scan (8 per lane), scan enable and reset                         34
total                                                            827
===============================================================  =====

The spine therefore needs 827 / 25.5 = 32.4 um and is drawn 40 um wide, which
uses 57% of its tracks. The rest is kept for the stage registers and for
narrowing after the first congestion map. The trunk carries the wires of all
four channels between the strip and the spine (ray 291, request 66, fill 266,
result 130, and 74 of scan and reset, 827 in all), so it needs 32.4 um and is
drawn 36 um wide. In the strip, the fill and result channels east of the trunk
run 396 wires past its edge, which need 15.5 um, so the strip is 16 um high.

5.3  Die
--------

The lanes fill the four quadrants, two to a quadrant, with a plain channel of
10 um between the two (the limit is 12 um). The width is 4 x 138 + 36 + 2 x 10
= 608 um. The height of the lanes, the spine and the strip is 2 x 122 + 40 + 16
= 300 um. The die is 608 x 304 um, exactly 2:1, with the remaining 4 um along
the north edge. The outline is frozen with the base revision after the first
congestion map.

The lanes are placed as listed below (lower left corner of the placed
outline). Row 1 lanes are placed R0 and row 0 lanes MX, so every lane's pin
edge faces the spine.

==========  ========  ========  ===========
Instance    x (um)    y (um)    Orientation
==========  ========  ========  ===========
u_lane_0    0         16        MX
u_lane_1    148       16        MX
u_lane_2    322       16        MX
u_lane_3    470       16        MX
u_lane_4    0         178       R0
u_lane_5    148       178       R0
u_lane_6    322       178       R0
u_lane_7    470       178       R0
==========  ========  ========  ===========

The floorplan is drawn below. ::

    +-----------+---+-----------+-------+-----------+---+-----------+
    |  lane 4   |   |  lane 5   |       |  lane 6   |   |  lane 7   |  row 1, R0
    +===pins====+   +===pins====+ trunk +===pins====+   +===pins====+
    |            spine: dispatch, fill, merge stages                |
    +===pins====+   +===pins====+ trunk +===pins====+   +===pins====+
    |  lane 0   |   |  lane 1   |       |  lane 2   |   |  lane 3   |  row 0, MX
    +-----------+---+-----------+-------+-----------+---+-----------+
    |              south strip: pins and port registers             |
    +---------------------------------------------------------------+
      south edge, west to east: ray, request, fill, result

The south edge carries the four channels in the order ray, brick request,
brick fill, result, from west to east, with clock, reset and scan at the
trunk. The project keeps the neighbor's pin order as a file, and the pin
placement follows it. Each lane is one spine hop from its dispatch, fill and
merge registers. The three spine stages cover up to 286 um from the trunk's
edge to the far end of an outer lane.

5.4  Outline at RTL freeze
--------------------------

The first synthesis replaced the estimates above, and the outline was
derived again from the frozen RTL. The lane synthesized to 55,549 cells, so
at 58% utilization its core holds 23,037 um2 (flow/README.rst, section 4).
The lane pins of one side of the trunk carry 2,006 nets, more than the 827 of
section 5.2, because each lane keeps its own request and result ports up to
the merge stages and each column of lanes has its own spine registers. The
placed top crossed 2,041 nets beside the trunk, which at 30.81 wires per um
need a spine of 66.42 um (runs/top_spine.rst). The lane is made wider than
tall so that the die stays at 2:1. The dimensions are listed below.

============================  ============================
Item                          Size (um)
============================  ============================
lane outline                  168.156 x 140.940
spine height                  66.420
trunk width                   36.018
south strip height            12.960
plain channel between lanes   6.480
die                           723.816 x 363.420 (1.99:1)
============================  ============================

These outlines and every block and partition pin are frozen with the base
revision. The lane positions follow from them as in section 5.3. Each
channel's valid, ready and control pins stand in the middle of its data bus
on the south edge, in the order of the pin order file.

=========================
6  Clocking and timing
=========================

The slow corner is SS at 0.63 V and 100 C, and hold is also checked at FF. The
functional period is 833.3 ps. Both modes apply a setup uncertainty of 25 ps
and a hold uncertainty of 8 ps, and 5% derates on cells and nets. The budgets
outside the block are listed below. Each channel's figure holds for its
forward signals and for its reverse handshake, because both cross the same
distance to the neighbor, and every figure is referred to the mean clock
arrival at the port registers.

=========  ==============================================  =======================
Channel    Ports                                           Delay outside the block
=========  ==============================================  =======================
ray        ray_valid, ray_config, ray_data, ray_ready      375 ps
request    req_valid, req_data, req_ready                  335 ps
fill       fill_valid, fill_tag, fill_data, fill_credit    335 ps
result     result_valid, result_data, result_ready         415 ps
reset      rst_n                                           416.7 ps (50%)
=========  ==============================================  =======================

The top's port registers sit in the south strip next to their pins. A lane's
constraints give each lane port 50% of the period outside the lane. The flops
are LVT, SLVT cells are used only where timing repair needs them, and SLVT must
stay at or below 32% of all cells, counted at each level and over the block.
Lanes route on M1 to M6 and the top on M1 to M7.

The lane's clock tree drives the macros' clock pins from the register tree.
The top's tree runs from ``clk`` up the trunk and along the spine, and is
balanced against the lane clock latency that the lane's timing views report.
Paths between the top and the lanes are checked by flat timing across both
levels' netlists and parasitics.

=================
7  Power grid
=================

M8 and M9 carry power only. A lane's grid has M1 and M2 rails and M5 and M6
straps, with its supply pins on M6. The top's grid has M8 and M9 straps over
the whole die, with its supply pins on M9, and reaches each lane's M6 pins
through M7 vias. The static IR-drop limit of 2.5% per rail is shared between
the levels, because their drops add, as 1.5% inside a lane and 1.0% at the
top. The macros are assumed to draw 3.5 mW (256x64) and 2.0 mW (128x64), which
is 18 mW a lane and 144 mW for the block. The top's IR analysis takes each
lane's power from that lane's own workload run, applied at its M6 supply pins,
and fails when that figure is missing.

=================
8  Revisions
=================

Two revisions are delivered from the same sources, with the revision selected
at elaboration. Their differences are listed below.

=================================  ========================  ==================================
Item                               Base                      Final
=================================  ========================  ==================================
extinction table                   none                      16 entries of 16 bits, linear
                                                             interpolation, in every pipe
kind 1 packet                      accepted and discarded    held in setup until every earlier
                                                             ray has given its result, then
                                                             broadcast to every pipe
table position                                               two cycles between the density
                                                             read and the multiply, taken
                                                             from the spare cycles
early-exit interval (4.4)          3 cycles                  5 cycles (limit 7)
logic                              reference                 about 8% more
outlines and pins                  frozen here               unchanged, no pin moved
=================================  ========================  ==================================

The base revision is signed off first and freezes the die outline, the lane
outline and every top and lane pin. The final revision is implemented again
inside them, and its sign-off configuration holds a frozen table against the
base. ``disp_data`` already carries a 256-bit table payload, so the final
revision moves no lane pin. The table format awaits the driver team's
approval, and the Interface Specification will give it before the final
revision's RTL.
