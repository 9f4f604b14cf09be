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

The units are listed below with their planned and measured cell counts.
The plan was made for the final revision at ``PIPES`` = 2 before any
synthesis. The measured counts are those of the base revision at RTL freeze,
each unit synthesized alone (section 1.1).

=====  =================  ========================  ==============================================  =========  ==========  =====
Level  Unit               Module                    Function                                        Plan       Measured    Ratio
=====  =================  ========================  ==============================================  =========  ==========  =====
top    ray setup          ``vtu_ray_setup``         FP32 ray to fixed point, three reciprocals,        12,000      48,308   4.03
                                                    clipping, configuration decode
top    dispatch           ``vtu_dispatch``          least-loaded lane, spine dispatch stages            3,000       4,508   1.50
top    brick fetch        ``vtu_brick_fetch``       request queues and merge over eight lanes,          3,500       7,163   2.05
                                                    fill spine stages, fill credits
top    result collector   ``vtu_result_collector``  result queues and merge, fixed point to FP32        4,500      12,831   2.85
top    ports and reset    (in ``vtu``)              port registers, reset pipeline                      3,000       3,937   1.31
top    own logic total    ``vtu`` without lanes                                                        26,000      76,747   2.95
lane   ray table          ``vtu_ray_table``         eight ray contexts with their configuration         5,500      18,335   3.33
lane   brick entry        ``vtu_brick_entry``       lookup, allocation, coarse scan, entry jump         7,000      10,584   1.51
lane   stepping pipes     ``vtu_step_pipe``         3D DDA with coarse step, two rays each          2 x 4,000   2 x 6,904   1.73
lane   brick store        ``vtu_brick_store``       tags, free-slot choice, summaries, fill writer      7,500       5,451   0.73
lane   bank crossbar      ``vtu_bank_xbar``         pipes and fill writer to four density banks         2,500       1,023   0.41
lane   accumulators       ``vtu_accumulator``       depth, threshold test, retire                   2 x 1,750     2 x 832   0.48
lane   ports              (in ``vtu_lane``)         port registers, request and result queues,          4,000       4,678   1.17
                                                    credits
lane   lane total         ``vtu_lane``                                                                 38,000      55,543   1.46
=====  =================  ========================  ==============================================  =========  ==========  =====

A lane was planned at 38,000 cells and the top's own logic at 26,000, so the
block at 330,000. Synthesized, the lane holds 55,543 cells and the top's own
logic 76,747, so the block holds 521,091. ``PIPES`` is the sizing parameter
(planned 2, accepted 1 to 2). At ``PIPES`` = 1 a lane has one pipe, one
occupancy copy and one accumulator.

Each pipe advances one cell per cycle, alternating between its two rays, so
the block steps at most 16 cells per cycle at ``PIPES`` = 2 and 8 at
``PIPES`` = 1. The sustained workload must reach 12,000 steps per 1,000 cycles,
with steps counted as in the Interface Specification, section 5.10. It is 768
rays along x (three in four in +x), with random y and z and small slopes,
through a volume of 8 x 1 x 1 bricks whose cells hold densities 1 to 3 and in
which 6 of each brick's 64 coarse sub-bricks are empty. Every brick is
resident in every lane beforehand, from a first phase of 16 rays that is not
measured, the exit threshold ends no ray early, and ``result_*`` and
``req_*`` are never stalled.

1.1  Measured unit sizes
------------------------

The measured counts come from run U1, which is ``make unit-cells`` at commit
5cc2b6b. Each unit of either level was synthesized alone, once, with the
libraries, dont-use list, effort, register policy and clock of the levels' own
synthesis, and its ports were timed as if a register sat just outside each of
them. A count holds the standard cells, clock gates included, and no SRAM
macro. The ports of each level, with the top's reset pipeline, are the level's
own synthesis minus its units. The levels were synthesized in the same build,
and the top read the placed lane's timing views. The top's own logic came to
76,747 cells there, 112 fewer than the 76,859 that the release run R3 counted,
and the cause of that difference was not examined.

A level's flat netlist names its registers after their instances but not its
other cells, so only the flops can be split by unit inside a level. The flops
under each unit's instance in the level's netlist match those of the unit
alone to within two per level. Each level was also synthesized with its units
as black boxes. The units and that remainder, each synthesized alone, add up
to 57,526 cells for the lane, 3.6% above its 55,543, and to 76,811 for the
top, 0.1% above its 76,747. The lane's difference lies in inverters on flop
outputs, of which the parts alone hold 8,911 and the lane 6,505. The unit
counts are therefore taken as the units' shares of their level, with an error
of a few percent that the flat netlists cannot resolve by unit.

Every register is mapped to DFFHQN, the only flop with a scan twin, which has
an inverted output alone. Synthesis keeps each register in its own polarity,
so a register whose value is used as it stands also needs an inverter. The
units alone hold 20,943 inverters on the outputs of their 35,222 flops. The
plan was made for the final revision, whose logic is about 8% larger (section
5.1), so its gaps are expected to be larger than those of the base.

The units over 1.5 times their plan (dispatch at 1.503) are listed below with
the figures read from their netlists in run U1. Adder and XOR cells are the
full-adder, majority, XOR and XNOR cells. AND-OR cells are the AO, OA, AOI and
OAI cells, which form most multiplexers.

=====================  =====  ======  ======  ==============  ===========  ======
Unit                   Ratio  Cells   Flops   Inverters on    Adder and    AND-OR
                                              flop outputs    XOR cells    cells
=====================  =====  ======  ======  ==============  ===========  ======
ray setup              4.03   48,308  11,750  7,392           7,820        7,806
ray table              3.33   18,335  4,631   1,567           126          9,378
result collector       2.85   12,831  6,303   1,895           295          2,202
brick fetch            2.05   7,163   3,822   2,103           18           663
stepping pipe (one)    1.73   6,904   1,268   1,255           181          3,546
brick entry            1.51   10,584  1,328   1,288           1,319        4,644
dispatch               1.50   4,508   1,986   1,962           19           281
=====================  =====  ======  ======  ==============  ===========  ======

The causes of these gaps, read from the netlists and the RTL, are given below.

* Ray setup. Its 22 stages (section 4.8) each carry the ray's operands on, so
  the unit holds 11,750 flops, about the plan's whole budget. The origin's
  three magnitudes (75 bits) are registered in 15 stages and the three tdelta
  values (72 bits) in 13. Six products per axis (seed, Newton refinement,
  origin and box length times tdelta, entry time times direction, tdelta times
  the position fraction) and the configuration products by log2(e) are written
  in the RTL as rows of AND gates and full adders with Sklansky carry
  networks, which synthesis keeps. With the setup's other sums and compares
  they give the 7,820 adder and XOR cells. Their partial products are
  registered between stages, 1,950 flops in the five largest groups.
* Ray table. Each of the eight contexts keeps its own copy of the
  configuration and of the setup's fixed terms beside its walk and
  accumulation state, 542 bits (4,336 flops in all). Eight-way multiplexers
  read the contexts onto the entry unit's port, the two pipe loads, the two
  accumulator lookups and the result port, about 1,200 bits in all. Each
  context register also chooses among dispatch, the entry unit's outcome and
  jump, and both pipes' write-backs. The logic beside the flops is mostly
  these multiplexers, as its 9,378 AND-OR cells against 126 adder and XOR
  cells show.
* Result collector. The plan counted the lanes' merge queues with the top's
  spine and reset logic, whose row is now named ports and reset, but the RTL
  places the result queues in the collector. They hold three entries and a
  push register of 145 bits for each of the eight lanes (4,640 flops). With
  the four column registers (580 flops) the unit's flops alone exceed its
  budget.
* Brick fetch. The request queues are placed here in the same way, with four
  entries and a push register of 52 bits for each lane (2,080 flops). The
  256-bit fill data passes the trunk, centre and four column registers (1,536
  flops). The unit's 3,822 flops alone exceed its budget.
* Stepping pipe. Each of the two ring positions holds a whole ray state of 354
  bits, the brick's 64-bit coarse summary included, and tnext + tdelta and
  tnext + 2 tdelta for three axes (192 bits). The logic beside the flops is
  made of the S1 compares of fine and coarse times across the axes, six adders
  of 32 and 33 bits in S2, and the ring registers' choice between a load from
  the table, a swap and a hold.
* Brick entry. The tags hold the full 48-bit brick address (from run L6 on),
  so the 16 tag compares are 48 bits wide (864 XOR and XNOR cells), and the
  brick address is a three-input sum of 42 bits. The jump engine forms the
  tdelta multiples 3, 5, 6 and 7 of three axes with adders and adds them to
  the boundary times.
* Dispatch. The 320-bit context passes the trunk, centre and four column
  registers (1,920 flops). All but 24 of the unit's 1,986 flops drive an
  inverter, so the registers come to 3,948 cells, and the lane choice and the
  rest of the logic add 560.

The brick store, the bank crossbar and the accumulators lie below their plan
and were not examined further.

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

Setup accepts one packet per cycle from the ray channel, except that a kind 0
packet right behind another kind 0 packet waits in setup's first stage until
the one ahead has left setup. For a ray it decodes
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
wherever the ray is. A ray that a stall of the ring holds in S2 loses its
valid there, so the held move is never committed and no stall can put a move
after the retire. Samples of cells that the pipe stepped past the retiring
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

Two revisions are delivered. The final revision's changes to the RTL, the
reference model and the testbench are kept as patches in ``eco/``, which are
applied to a copy of the base sources, and the base sources stay unchanged.
The differences are listed below.

=================================  ========================  ==================================
Item                               Base                      Final
=================================  ========================  ==================================
extinction table                   none                      16 entries of 16 bits, linear
                                                             interpolation, in every pipe
table after reset                                            identity, equal to the base
kind 1 packet                      accepted and discarded    held in setup until every earlier
                                                             walked ray has given its result,
                                                             then broadcast to every pipe
table position                                               cycles 2 and 3 of the sample
                                                             path, before the multiply
early-exit interval (4.4)          3 cycles                  5 cycles (limit 7)
logic                              reference                 about 8% more (section 9.6)
outlines and pins                  frozen here               unchanged, no pin moved
=================================  ========================  ==================================

The base revision is signed off first and freezes the die outline, the lane
outline and every top and lane pin. The final revision is implemented again
inside them, and its sign-off configuration holds a frozen table against the
base. ``disp_data`` already carries a 256-bit table payload, so the final
revision moves no lane pin. The Interface Specification gives the table
format in its sections 2.9, 3.6 and 5.12. The format awaits the driver
team's approval before the final revision's RTL is written.

=================
9  Final revision
=================

9.1  Extinction table
---------------------

In the final revision every stepping pipe holds an extinction table of 16
entries of 16 bits in flops. It lies in a unit of its own, ``vtu_extinction``,
between the crossbar's read word and the accumulator, and maps the density
byte of each sample to an extinction by linear interpolation, with the format
and rounding of the Interface Specification, section 5.12. Every table resets
to the identity, which reproduces the base revision. The same kind 1
broadcast loads every table of the block in the same cycle, so all tables
hold the same entries at all times.

The units that the final revision adds or changes are listed below.

=====  ======================  ======================================================
Level  Unit                    Change
=====  ======================  ======================================================
top    ray setup               holds a kind 1 in stage 1 for four cycles and sends
                               its payload up the trunk in 64-bit quarters, passes it
                               in order, holds it at the output for the drain
top    dispatch                256-bit holding register written by quarters,
                               registered test, made from the registered counts,
                               that every lane count is zero, takes a kind 1 only
                               when it holds
lane   ports                   kind 1 decode and table load enable
lane   ``vtu_extinction``      one per pipe, 256 table flops, entry read,
                               interpolation, two stage registers
lane   accumulator             16 x 16 product in place of 8 x 16, hit from the
                               extinction, both two cycles later
lane   stepping pipe           early-exit assertion at 5 cycles, retire expected
                               six cycles after its sample's grant
=====  ======================  ======================================================

9.2  Table load and drain
-------------------------

Setup decodes a kind 1 packet in stage 1, as it decodes a kind 0, and holds
it there for four cycles. In each of them it sends one 64-bit quarter of
bits [271:16] of the packet up the trunk, with a one-hot quarter enable, to
a 256-bit holding register beside dispatch. Each quarter of that register
has its own clock gate. The packet then passes on through setup's stages in
order with the rays, and dispatch takes the payload from the holding
register. Only one kind 1 packet is in setup at a time. A second one waits
in stage 1 until the first has left setup, as a second kind 0 packet does.
Kind 0 and kind 1 packets keep separate registers and do not otherwise wait
for each other.

The payload is sent in quarters to keep the trunk within its tracks. Stage 1
takes the packet from the ray port in the south strip, and dispatch lies at
the spine centre, about 141 um up the trunk, which is frozen at 36.018 um.
The table below counts the trunk's wires by the rule of section 5.2, which
plans 70% of the M5 and M7 tracks (25.5 wires per um), and gives the share
of the frozen trunk's tracks that each count takes.

================================================  =====  ===========  ===========
Trunk                                             Wires  Needed (um)  Tracks used
================================================  =====  ===========  ===========
base, count of section 5.2                        827    32.4         63%
final, payload sent whole                         1,083  42.5         82%
final, payload in quarters (64 data, 4 enables)   895    35.1         68%
================================================  =====  ===========  ===========

The rule by which the outline was computed at freeze also counts M3 and
keeps back the global router's 25%, which gives 33.7 wires per um, so the
whole payload would fit by that rule in 32.1 um. Neither count holds the
wires of setup's own stages, which were not counted on the placed top, so
the stricter rule is kept. The quarter bus crosses the trunk in one cycle,
a shorter distance than each spine stage covers.

At setup's output the packet waits until every lane count in dispatch is
zero. A ray is counted from its dispatch until the merge stage takes its
lane result, and a lane sends a result only when the ray has no sample in
flight. With every count at zero, no ray context is in use and no pipe holds
a sample, so no ray ahead of the packet can meet the new table.

Each count takes its decrement straight from its lane's ``res_valid``,
across the spine, as in the base revision. To keep the zero test off that
path, dispatch forms the test from its registered counts and registers it.
The packet therefore leaves in the cycle after the first in which every
count is zero. The test also looks at the ray that dispatch sends in the
same cycle, which is known inside dispatch, so a ray taken just ahead of the
packet is never missed. NaN and empty rays ahead of the packet are not
waited for, because they are never walked. While the packet waits, setup
does not advance, and the ray port's ready falls once its buffer is full.

The counts fall only as lane results reach the merge stage, so the drain
needs the result channel to keep taking results. While ``result_ready`` is
low, each lane can send three results against its credits, and the collector
can take nine more, six into its stages and three into the result port, so
at most 33 results are counted down. A drain behind more walked rays stops
until results are taken, and ``ray_ready`` stays low meanwhile. No change
inside the block can remove this, because the top sees a ray's end only as
its result. The Interface Specification, section 2.9, therefore forbids an
environment that makes ``result_ready`` wait for ``ray_ready``.

The packet is then broadcast as a kind 0 packet is, with all eight valids in
one cycle through the three spine stages. Each lane takes it into its port
register and writes bits [255:0] of the payload into the table of every pipe
at the next edge. The spine and the lane port keep every later ray behind the
broadcast, so dispatch needs no hold of its own after it. A kind 1 broadcast
clears no lookup-valid bit and changes no configuration register.

The cycles of a drain that ends with one last ray are listed below, counted
from the cycle L in which that ray's result is on its lane's ``res_valid``.

=====  ======================================================================
Cycle  Event
=====  ======================================================================
L      the last earlier result leaves its lane and is counted down at the edge
L + 1  every count is zero, and the zero test is registered at the edge
L + 2  dispatch takes the kind 1 packet, and setup advances
L + 3  the packet behind the kind 1 can be taken by dispatch
L + 5  the broadcast is on every lane's ``disp_valid``
L + 6  the broadcast is in each lane's port register, tables written at the edge
L + 7  every pipe holds the new entries, and the earliest later ray is in its
       lane's port register
=====  ======================================================================

The fixed part of a drain is therefore seven cycles from the last earlier
result to the new tables, and ``ray_ready`` rises within a few cycles of
L + 2. The variable part is the time that the walked rays ahead of the packet
need, at most 64 of them (eight a lane). It has no bound in the block,
because those rays can wait on brick fills whose latency the L1 sets. Their
walks alone can be long as well. A ray across the largest volume (512 cells
on each axis) can take about 1,530 fine steps, which need over 3,000 cycles
at one cell every two cycles. With no walked ray in flight the drain is
empty, and the packet leaves setup as a kind 0 packet does.

The packet sequences around a kind 1 packet are listed below.

==============================  ==================================================
Sequence                        Behaviour
==============================  ==================================================
kind 0, then kind 1             the kind 0 is broadcast at once, and the kind 1
                                waits for the walked rays ahead of both
kind 1, then kind 0             the kind 0 stands behind the kind 1 in setup and
                                is broadcast after it, in the next cycle at the
                                earliest
kind 1, then kind 1             the second waits in stage 1 until the first has
                                left setup, then passes through setup and finds
                                every lane empty, so it is broadcast with no
                                drain. No ray is walked with the first table.
kind 1, rays, kind 1            the second waits for the walked rays between them
kind 1 first after a reset      no ray is ahead, so there is no drain
==============================  ==================================================

While a second kind 1 packet waits in stage 1, setup takes no packet behind
it, so ``ray_ready`` falls for that time as well. Each kind 1 packet also
holds stage 1 for three cycles more than a ray does, which can lower
``ray_ready`` for a few cycles even with no drain.

9.3  Sample path and early exit
-------------------------------

The table takes the two cycles that the base revision leaves between the
read word and the multiply, and the multiply and the accumulation move two
cycles later. The sample path of both revisions is listed below, counted
from the grant of the density address of a sample that retires its ray
(cycle 0), with no bank conflict. The ray's place in its pipe's ring is
given as well, because the ray alternates between S1 and S2 while its sample
passes.

=====  ===============================  ===============================  ============  ============
Cycle  Base                             Final                            Ray, base     Ray, final
=====  ===============================  ===============================  ============  ============
-1     S2 moves the ray into the cell   same                             S2, moves     S2, moves
       and reads its occupancy
0      occupancy bit tested, density    same                             S1            S1
       address granted
1      bank read, word registered in    same                             S2, moves     S2, moves
       the crossbar
2      byte select, product with        byte select, entry read          S1            S1
       step_b2, headroom
3      depth sum, threshold test,       interpolation, step_b2 read      S2, moves     S2, moves
       retire registered
4      retire reaches the pipe          product with step_b2, headroom   S1, removed   S1
5                                       depth sum, threshold test,                     S2, moves
                                        retire registered
6                                       retire reaches the pipe                        S1, removed
=====  ===============================  ===============================  ============  ============

In the base revision the retiring ray's last move is in cycle 3, and the
testbench measured 3 over the 12 runs of R3. In the final revision it is in
cycle 5, two cycles inside the bound of 7.

The sample path after the bank never stalls, so the retire reaches the pipe
in cycle 4 (base) or 6 (final) in every case. A stall of the ring after
cycle 0 can leave the ray in S2 in that cycle instead of S1. This happens
when a fill writes its eight occupancy words, one a cycle, because an
occupancy write stalls the whole pipe. The retire then clears the ray's S2
valid, in a stalled cycle as in a moving one, so the held move is never
committed. The base RTL already does this with the retire's index compare
against S2, and the final revision keeps it unchanged and adds no term to
the stepping loop. The last move therefore comes no later than cycle 3
(base) or 5 (final), with or without occupancy-write stalls. Only the cycles
in which the retiring sample's density read waits for a bank before its
grant are left out of the bound, since those are the bank conflicts that
the requirement exempts.

The RTL assertion of section 4.4 counts the interval from the address issue
to the last S2 step. It holds it to ``EXIT_BOUND``, which is 3 in the base
revision and 5 in the final one, the figures derived above, so a move one
cycle late fails it. The retire is checked to come six cycles after the
retiring sample's grant in the final revision.

In the final revision the same check also keeps the longest interval of a
ray whose retiring read met no bank conflict or fill write, and at the end
of a simulation each pipe merges its own into one figure for the whole
design. A final assertion holds the merged figure to ``EXIT_BOUND`` and,
when it holds, prints it as ``FIGURE early_exit_cycles``, so that the last
line printed is the largest over every pipe. The figure's register drives
nothing but that assertion, and synthesis removes it. The final revision's
early-exit goal is
judged on this figure, since sign-off's bench runs carry no probe into the
design. In the runs of ``make final-early-exit`` the bench's probes print
the figure first and the pipes print theirs after, and the target fails a
run in which the two differ.

The registers that the final revision adds to each pipe's sample path are
listed below.

==========  ================================================  =====
After       Content                                           Flops
==========  ================================================  =====
cycle 2     valid, ray index, t_cur, E[j], E[j+1], f, last    73
            segment flag
cycle 3     valid, ray index, t_cur, extinction x, step_b2        68
==========  ================================================  =====

Cycle 2 selects the byte from the registered word, decodes i and reads E[j]
and E[j+1] (j = min(i, 14)) through two 15-way multiplexers. Cycle 3 forms
the 17-bit difference, its product with f, the sum with 16 E[i] and the
clamp, and it reads step_b2 of the ray by index. Cycle 4 forms the 16 x 16
product, kept as bits [31:8], from two operands in flops. In the base
revision the byte select and the step_b2 read were parallel 8:1
multiplexers in front of an 8 x 16 multiplier, so leaving out the byte
select would not shorten cycle 4, while its multiplier doubles. step_b2 can
be read a cycle early because it is constant for the ray's life, and no
context is reallocated while a sample is in flight. The accumulator reads
depth and threshold_b2 of the ray and tests the retired flag in cycle 4, so
a sample of a retired ray in the table's stages is discarded there, as in
the base revision. Depth must still be read in cycle 4, because the previous
sample of the same ray writes it at the end of that sample's cycle 5.

Cycles 3 and 4 are expected to hold the longest new paths. Two fallbacks
keep every result unchanged, and are taken in this order if timing needs
them. First, the difference can be formed in cycle 2, whose path is
shorter. Last, the product can be split over cycles 4 and 5, which moves the
accumulation to cycle 6. The retire then reaches the pipe in cycle 7 and
finds the ray in S2, where it stops the move, so the last move stays in
cycle 5 and the retire check expects seven cycles after the grant. A ray has
at most three samples in flight, or four with that stage, well within its
3-bit count.

9.4  Reset
----------

The table flops have a synchronous reset to the identity (entry k = 4096 k)
and a clock gate enabled by the table load or the reset, as the lane's
configuration registers do. The reset takes precedence over a load in the
same cycle. The holding register beside dispatch needs no reset, because it
is read only while a kind 1 packet is in setup. The quarter count in stage 1
is reset with setup. The outcome of a reset that meets a kind 1 packet is
given in the Interface Specification, section 7.4. Whether or not a
broadcast reaches the lanes before their own reset, which follows the top's
by a few cycles, every table holds the identity once the reset has drained,
and the packet is lost.

9.5  Verification
-----------------

The testbench of the final revision must cover the rules below, with the
reference model extended by the Interface Specification, section 5.12.

* Every case that carries no kind 1 packet gives the base revision's
  expected results unchanged. The cases random and config carry kind 1
  packets, so their results are generated again by the final model.
* A table with 16 different slopes, rising and falling, is sampled at all
  256 density bytes, so every segment and fraction is taken. Entries of 0
  and 0xFFFF appear, and the last segment is driven into the clamp at 0 and
  at 2^16 - 1. The results at bytes 0 and 255 are compared on their own.
* A table with E[0] > 0 makes an occupied cell of density 0 a hit, and a
  table that maps bytes above 0 to 0 gives no hit.
* The largest entry meets the largest step_b2 without a wrong saturation.
* A kind 1 packet is sent while every lane holds eight rays. Rays on both
  sides of it are checked against their own tables, and the time that
  ``ray_ready`` stays low is reported.
* With one last walked ray ahead of a kind 1 packet, whose result is on its
  lane's ``res_valid`` in cycle L, dispatch takes the packet in L + 2 and
  every pipe holds the new entries in L + 7.
* A kind 1 packet follows 40 walked rays while ``result_ready`` is held low.
  ``ray_ready`` must stay low, and once ``result_ready`` rises the drain
  must end and every ray's result must match its own table.
* Packet sequences cover kind 0 then kind 1, kind 1 then kind 0, two kind 1
  packets with and without rays between them, a kind 1 as the first packet
  after reset, and a kind 1 with its ignored bits set.
* A bench of the lane alone sends a kind 1 broadcast only while the lane
  holds no ray, as the top does.
* A reset meets a kind 1 packet in the port buffer, in setup, in the drain,
  in each spine stage and in a lane's port register. Rays after the reset
  give the identity table's results.
* The early-exit figure is 5 against the limit of 7, and the RTL's
  assertion at ``EXIT_BOUND`` = 5 is active in every run.
* A fill's eight occupancy-word writes fall in cycles 3 to 12 after the
  grant of a retiring sample, so that the retire finds its ray held in S2.
  The ray must make no move after the retire. The case runs on both
  revisions.
* The sustained workload runs on the final revision, with no kind 1 packet
  inside its measured window. It reports the step rate against 12,000 steps
  per 1,000 cycles, and its lane activity gives each lane's power for the
  top's IR analysis (section 7). The base revision's 12,619 (run R3) does not
  carry over, because every sample is accumulated two cycles later. A ray
  that leaves its brick therefore waits two cycles longer in ENTRY, and
  every result leaves two cycles later.
* Assertions hold that every pipe of a lane holds the same entries, that
  dispatch takes a kind 1 packet only with every count at zero, and that a
  lane takes a kind 1 broadcast only with every ray context free. Each of
  them is seen to fail once on a copy of the RTL broken for it.

9.6  Size
---------

The lane's added logic is estimated below, before synthesis. Flops are
counted as scan flops (``SDFHx1``, 0.3645 um2). Other cells are taken at the
lane's mean of 0.1118 um2. The synthesis of the frozen RTL gave 55,549 cells
in 8,699.6 um2, of which its 13,850 flops take 4,038.7 um2 at 0.2916 um2
each.

===================================================  =====  =====  ==========
Item                                                 Cells  Flops  Area (um2)
===================================================  =====  =====  ==========
tables, 2 x 16 x 16 bits                             512    512    186.6
table load and reset value, shared by the pipes      256           28.6
entry reads, 2 x two 16-bit 15-way multiplexers      680           76.0
interpolation, 2 x (difference, product, clamp)      600           67.1
products, 2 x (16 x 16 in place of 8 x 16)           600           67.1
stage registers, 2 x 141                             282    282    102.8
clock gates and kind 1 decode                        6             0.7
total                                                2,936  794    528.9
with 10% for buffers                                 3,230  794    582
===================================================  =====  =====  ==========

The lane's core held 13,360.5 um2 of cells, taps and macros in its 23,036.9
um2 at RTL freeze (58.0%, Physical flow, section 4). The estimate adds 582
um2 and gives 60.5%. If the final revision adds the planned 8% of the lane's
cell area instead (777 um2 of 9,709.3 um2), it gives 61.4%. The base placed
at 59.5% in run L10, so the placed final revision is expected near 62%. The
added cells lie between the macro columns with the pipes, where the density
will rise more than the average. The lane would hold about 58,780 cells
against its limit of 114,000.

The top's added logic is estimated below, with the same allowance for
buffers as the lane's.

=====================================================================  =====
Item                                                                   Cells
=====================================================================  =====
holding register (256 flops), multiplexer for bits [255:0] of          620
``disp_data``, kind 1 marker through 22 stages, dispatch test
quarter multiplexer in stage 1, 64 x 4:1                               192
one-hot quarter count, stage 1 hold, three more clock gates            12
repeaters on the quarter bus, about one a wire                         64
total                                                                  888
with 10% for buffers                                                   980
=====================================================================  =====

The top's own logic then stands near 77,840 cells against its limit of
78,000 (76,859 at freeze, run R3), a margin of about 160 cells. That margin
is thin, and the first synthesis of the final revision must check it before
any layout. Sent whole, the payload would have needed about 256 repeaters in
place of the quarter multiplexer and its 64, so the quarters cost about the
same cells.
