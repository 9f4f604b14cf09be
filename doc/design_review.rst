.. ============================================================================
.. design_review.rst: review findings, fixes and covering tests
.. ============================================================================

###############################################
Volumetric Traversal Unit: Design Review Table
###############################################

=================
1  Findings
=================

The plan of the block was reviewed against the requirements before any design
work, by working concrete cases through it and recomputing its budgets. Rows
DR-1 to DR-10 are the faults that review showed, and rows R2-1 to R2-5 are
five cases found later in the same way. Each fix is part of the Design
Specification and the Interface Specification. A fault is rated high when it
gives wrong results, loses or duplicates data, or lets a sign-off check pass
falsely, and medium when it is confined to one format or one use.

The last column of the findings table names the tests and runs that exist on
commit 23d8e93 and what they check. An entry marked planned or not built yet
does not exist. Every run is in the base revision, because the final revision
(extinction table) does not exist yet.

The bench is tb/vtu_tb.sv with its L1 model, and its twelve runs are listed in
design.json. Sign-off's design and bench checks pass all twelve runs and 15 of
15 bench items at the top and for the lane's configuration, which tests the
lane where it stands in the top's bench. The whole sign-off run L7 of the lane
also ran every bench run on the lane's synthesized and routed netlists from
three random starts and from all ones (gatesim, 24 of 24 items). Every run
starts with a 16-cycle reset and offers a packet in the first cycle after it.
Each channel is stalled at random in 25% of cycles, except in the runs without
stalls. The bench compares every result bit for bit with the reference model
by ray ID, and fails on a missing, unknown or duplicate ID. The L1 model
checks that it never holds more than 8 credits and that every request address
lies inside a volume configured for a ray in flight. It also checks that no
lane has two outstanding requests for one address, that a tag is not reused
while its fill is outstanding, and that each phase makes no more requests
than its case allows (``requests.hex``). The assertions named in the table
are part of the RTL. The walk check model/check_walk.py runs on the model
alone, in CI.

The runs are listed below. Probe rays are replayed into every lane.

===  ===================================================================  ======  ==================================
Run  Plusargs                                                             Stalls  Other conditions
===  ===================================================================  ======  ==================================
1    ``+case=random +seed=1``                                             25%
2    ``+case=random +seed=2``                                             25%
3    ``+case=config,carries +seed=3``                                     25%
4    ``+case=dr2,dr9,pending +seed=4 +fill_latency=100``                  25%
5    ``+case=dr3,slots +seed=5 +fill_latency=200 +stray=20``              25%     stray fill beats between fills
6    ``+case=dr4,dr7,limits,ties +seed=6``                                25%
7    ``+case=dr5,sizes,lanes,dr6 +stall=0``                               none    back-to-back fills, probe rays
     ``+probe=336,368,212,370,lanes:1x4,lanes:2x4,lanes:3x4,``                    and rounds of lane probes
     ``lanes:4x4,lanes:3x8``
8    ``+case=dr6 +seed=7 +reset_beats=18 +reset_entry=2``                 25%     a reset after each of the 18
                                                                                  beats of a fill, in turn, then
                                                                                  three reset entries
9    ``+case=dr6 +seed=8 +reset_at=3000``                                 25%     a reset in mid-traffic
10   ``+case=dr8 +seed=9 +fill_gap=1 +reset_at=3000 +reset_entry=2``      25%     a gap after every fill beat, a
                                                                                  reset, then three reset entries
11   ``+case=dr10,leaks +seed=10 +fill_latency=40``                       25%
12   ``+case=evict,workload +stall=0``                                    none    eviction pressure in lane 0,
                                                                                  then the sustained workload
===  ===================================================================  ======  ==================================

A reset entry tests the ports at the first edge of a reset, as the Interface
Specification, section 7.2, gives it. With ``+reset_entry=N`` the bench
applies N entries in traffic once the run's other resets are done, and one
more with the block idle at the end of the last case. For an entry in traffic
it holds req_ready and result_ready low until the ray port is open, a request
and a result wait at their ports and a fill beat was taken two edges before
the first edge of the reset, so that a credit pulse is owed in the cycle after
that edge. It then drives rst_n low. In the cycle after the first edge that
samples rst_n low, ray_ready, req_valid, result_valid and fill_credit must be
low, and a NaN ray is offered from that cycle on. The ray must not be taken
before the ninth edge after the first that samples rst_n high, must be taken
at that edge, and must return its result. In every reset of every run the four
controls must be low from the cycle after the first edge until six cycles
after the release.

Sign-off's design and bench checks (``--only design,bench``) were run at
commit 6b6d762 with the reset entries and the runs above in place. Both
passed at the top and for the lane's configuration, with 15 of 15 bench items
each and 31.3 s and 31.7 s of simulation for the twelve runs. Runs 8 and 10
applied all four entries in traffic and both entries with the block idle.
The same bench on the RTL of commit 5103a39, whose port registers took the
reset one edge later, failed 10 of the 12 runs at both levels, and only runs
1 and 2 passed. In both entries in traffic of run 10 all four controls were
high in the cycle after the first edge, and the ray offered in that cycle was
taken at the next edge.

The findings are listed below.

+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| ID    | Failing case                                 | Severity | Fix                                          | Covered by                                               |
+=======+==============================================+==========+==============================================+==========================================================+
| DR-1  | Beside the trunk a 20 um spine carries about | high     | Requests and results are merged on the       | The wire count across the spine beside the trunk on the  |
|       | 1,110 wires for four lanes, with a request   |          | spine, so each side of the trunk carries one | placed top and the overflow of global routes are         |
|       | and a result port per lane, against about    |          | stream of each. The spine is sized from the  | recorded in runs/top_spine.rst and runs/runs.rst. Run T4 |
|       | 910 horizontal tracks on M2, M4 and M6 after |          | larger of the wire counts at the lane pins   | overflowed a trial route by 106 tracks at a 56.16 um     |
|       | the router's adjustment. A 12 um south strip |          | and across the placed spine, at 30.81 wires  | spine, and T1 by 10,548 at 46.44 um. The global routes   |
|       | is short in the same way.                    |          | per um (70% track use). At RTL freeze the    | of T19 to T26, after the clock tree, had no overflow.    |
|       |                                              |          | spine is 66.42 um, the trunk 36.02 um and    |                                                          |
|       |                                              |          | the south strip 12.96 um, and the die is     |                                                          |
|       |                                              |          | 723.816 x 363.420 um (runs/top_spine.rst).   |                                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| DR-2  | The last cell before a brick face is         | high     | Samples carry the ray-context index and a    | Run 4 runs case dr2 in the base revision. The threshold  |
|       | occupied and crosses the threshold. The ray  |          | retire cancels by index. The entry unit      | is crossed in the last or second last cell before a      |
|       | leaves the brick in cycle 0, so the retire   |          | neither looks up nor requests for a ray      | brick face in both directions, with the next brick       |
|       | in cycle 4 finds another ray in the pipe.    |          | until its last sample in flight has been     | resident or never fetched. The bench fails on a second   |
|       | The first ray steps on and gives a second    |          | tested. Each ray gives exactly one result.   | result for a ray ID. The brick entry asserts that no     |
|       | result, or leaves a pending slot that no ray |          |                                              | lookup or request is made for a retired ray. The step    |
|       | releases until the lane runs out of slots.   |          |                                              | pipe asserts that a ray takes its last step no later     |
|       |                                              |          |                                              | than cycle 3 after the density address of its retiring   |
|       |                                              |          |                                              | sample issued (Design Specification, section 4.4), and   |
|       |                                              |          |                                              | that a retire follows the grant of its ray by four       |
|       |                                              |          |                                              | cycles. The dispatch asserts that the top's count per    |
|       |                                              |          |                                              | lane stays between 0 and 8. No assertion compares that   |
|       |                                              |          |                                              | count with the ray table's occupancy. None checks that   |
|       |                                              |          |                                              | find-first-zero never sees 16 busy slots, since the      |
|       |                                              |          |                                              | brick store asserts only that the chosen slot is free.   |
|       |                                              |          |                                              | These two assertions and case dr2 in the final revision  |
|       |                                              |          |                                              | are planned.                                             |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| DR-3  | Two rays of one lane enter brick B, the      | high     | The tag is written with a pending bit at     | Run 5 runs case dr3 with +fill_latency=200. In each      |
|       | second before B's fill returns. With the tag |          | allocation. A hit on a pending slot adds a   | burst of 16 rays, the two rays 8 apart are identical and |
|       | written at allocation the second ray steps   |          | reference and parks the ray, and the last    | go to one lane, a kind 0 packet lies between bursts, and |
|       | through the slot's old data. With the tag    |          | beat wakes every parked ray. A lane requests | 64 identical rays follow. Every result is compared bit   |
|       | written at the last beat B is requested      |          | a brick once, and tags are unique.           | for bit with the model. The L1 model fails a second      |
|       | twice and two tags match.                    |          |                                              | outstanding request of one lane for one address and a    |
|       |                                              |          |                                              | tag reused while its fill is outstanding. The brick      |
|       |                                              |          |                                              | store asserts that lookup-valid tags are unique and that |
|       |                                              |          |                                              | a reference count is at most 8.                          |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| DR-4  | A ray from (0.5, 0.3, 0.5) in direction (1,  | high     | On a coarse step every other axis whose      | Run 6 runs case dr4 with the ray above and its 47        |
|       | 0.6, 0.1) crosses the empty sub-brick (0, 0, |          | boundary time lies before the chosen coarse  | mirrors past trap cells, and runs 1 and 2 run case       |
|       | 0), and only cell (2, 0, 0) has density. The |          | time advances one cell. S1 compares the fine | random. All three compare every result bit for bit with  |
|       | exact walk never enters (2, 0, 0), but a     |          | times with the coarse time inside the two-   | the model. The check model/check_walk.py compares the    |
|       | coarse step that moves only the chosen axis  |          | cycle loop.                                  | model's fixed-point walk with an exact rational walk.    |
|       | lands there with y still 0 and reports a     |          |                                              | Its default run of 6,000 random rays, with occupancy     |
|       | hit.                                         |          |                                              | drawn per 2x2x2 sub-brick, gave no failure beyond its    |
|       |                                              |          |                                              | tolerance, and it fails when a coarse step moves the     |
|       |                                              |          |                                              | chosen axis only. It runs in CI.                         |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| DR-5  | The lane's fill port cannot stall, and an    | high     | Both occupancy beats (512 bits) are staged   | Run 7 runs case dr5 with back-to-back fills and no       |
|       | occupancy copy takes one 64-bit word a       |          | in flops and written one word a cycle. The   | stalls. The case has random occupancy masks, brick (1,   |
|       | cycle. When beat 2 arrives six mask words    |          | writes take the occupancy copy's port, and a | 1, 1) occupied at z = 6 and 7 only, and one ray along x  |
|       | (384 bits) are still unwritten against a     |          | pipe read waits.                             | through every (y, z) row, and every result is compared   |
|       | 256-bit staging register, so two z slices of |          |                                              | bit for bit with the model. The brick store asserts that |
|       | every brick are lost.                        |          |                                              | a new beat 0 never arrives while words of the previous   |
|       |                                              |          |                                              | mask are unwritten.                                      |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| DR-6  | The block is reset with a request            | high     | The L1 side is reset with the block. It      | Run 8 (case dr6) applies a reset after each of the 18    |
|       | outstanding and the L1 not reset. Slot 0 is  |          | drops outstanding requests and a partly sent | beats of a fill in turn, and run 9 applies one in        |
|       | taken again for brick B, and the old fill    |          | fill, clears its credit count and leaves     | mid-traffic at cycle 3000. Every run starts with a       |
|       | for A lands in it as B. A reset during beat  |          | reset before the first credit pulse. A beat  | 16-cycle reset and offers a packet in the first cycle    |
|       | 6 of a fill shifts every later fill by six   |          | for a slot with no pending fill is dropped.  | after it. Every result is compared bit for bit with the  |
|       | beats, and an L1 that keeps its credit ends  |          |                                              | model by ray ID. The L1 model clears its credits with    |
|       | with 16 credits against 8 places.            |          |                                              | the reset and checks that it never holds more than 8. A  |
|       |                                              |          |                                              | reset from random starts ran in gatesim of run L7 and in |
|       |                                              |          |                                              | the four-state runs, and passed.                         |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| DR-7  | In a 64-voxel volume a ray from (70, 5.5,    | high     | Kind 0 carries the volume size. Setup clips  | Run 6 runs case dr7, with rays into and out of each face |
|       | 5.5) in direction (-1, 0, 0) with t_min = 6  |          | the interval to the volume box and retires   | with +0 and -0 components, NaN and infinity in each      |
|       | starts at x = 64 and requests the first byte |          | NaN and empty rays at once. The first cell   | field, empty intervals, zero directions, large origins   |
|       | past the volume. A ray with t_max = +inf     |          | is chosen by direction, and a ray that       | and a 64-voxel volume entered on its far face, and       |
|       | walks on outside the volume, and a NaN       |          | leaves the volume ends.                      | compares every result bit for bit with the model. The L1 |
|       | interval passes both the empty and the       |          |                                              | model checks that every request address lies inside a    |
|       | inverted test.                               |          |                                              | volume configured for a ray in flight. No RTL assertion  |
|       |                                              |          |                                              | checks the address.                                      |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| DR-8  | In plain x-fastest order a 256-bit beat      | medium   | Density rows are stored in the order         | Run 10 runs case dr8, one ray per cell of two bricks     |
|       | holds four rows of one z, which fall in two  |          | {z[2:1], y[2:1], z[0], y[0]}, so beat 2 + k  | whose density bytes hold (x, y, z mod 4) and (x, y, z /  |
|       | banks only, so the beat's four words cannot  |          | holds one row for each bank.                 | 2), and compares every result bit for bit with the       |
|       | be written in one cycle.                     |          |                                              | model. The run has a gap after every fill beat and a     |
|       |                                              |          |                                              | reset at cycle 3000.                                     |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| DR-9  | A ray whose sum of extinction times step     | medium   | The step length is multiplied by log2(e) in  | Run 4 runs case dr9 on uniform density 10, with rays     |
|       | length is 1 must give a transmittance of     |          | the configuration decode, as the threshold   | that reach a depth of 1 over 8 cells and of 8 over 64    |
|       | e^-1 = 0.368. Samples in natural units added |          | is.                                          | cells, and rays that exit at transmittance 0.01 and at   |
|       | to a base-2 depth give 0.5, and with the     |          |                                              | depth 4.5. Transmittance and exit distance are compared  |
|       | threshold at T = 0.01 the ray steps 44% too  |          |                                              | bit for bit with the model. The case generator           |
|       | far.                                         |          |                                              | model/gen_cases.py checks that the model's transmittance |
|       |                                              |          |                                              | follows e^-depth.                                        |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| DR-10 | Frames at base addresses A, B and then A     | medium   | A kind 0 packet clears the lookup-valid bit  | Run 11 runs case dr10, a frame at base A, three rays at  |
|       | again. A lightly loaded lane still holds     |          | of every resident brick in each lane.        | base B that leave lanes 3 to 7 with only frame A's       |
|       | valid, unreferenced bricks of the first A,   |          | Referenced slots stay busy until released,   | bricks, and a frame at A again after A has been          |
|       | and a ray of the third frame hits them after |          | and a fill requested before the packet does  | rewritten. Run 3 runs case config, which sends the same  |
|       | A has been rewritten.                        |          | not become valid for lookups after it. Each  | rays before and after each kind 0 packet, two kind 0     |
|       |                                              |          | tag is the full brick address, formed from   | packets back to back, and settings alternated per ray.   |
|       |                                              |          | the base address in the ray's own            | Its 32 kind 0 packets lie among the rays of one phase.   |
|       |                                              |          | configuration, so rays of two configurations | Both runs compare every result bit for bit with the      |
|       |                                              |          | share a slot only for the same address       | model.                                                   |
|       |                                              |          | (Interface Specification, section 6).        |                                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| R2-1  | Fill beats arrive with gaps. The writer      | high     | Words 0 to 3 are written after beat 0 is     | Run 10 has a gap after every fill beat, and run 7 has    |
|       | starts the occupancy words after beat 0 and  |          | captured, and words 4 to 7 after beat 1 is   | back-to-back fills. The brick store asserts that a new   |
|       | reaches word 4 before beat 1 has been        |          | captured.                                    | beat 0 never arrives while words of the previous mask    |
|       | captured, so words 4 to 7 are written from   |          |                                              | are unwritten.                                           |
|       | an empty half of the staging register.       |          |                                              |                                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| R2-2  | A lane port is a register on both sides, so  | high     | The lane's request and result channels are   | In runs 1 to 6 and 8 to 11, result_ready and req_ready   |
|       | a ready that the lane registers before use   |          | credited. The lane starts with 4 request and | are held low at random in 25% of cycles, and every       |
|       | is one cycle late. With valid/ready the lane |          | 3 result credits, and every ready pulse      | result is compared bit for bit with the model. The lane  |
|       | then sends a transfer twice, or loses one,   |          | returns one entry of a queue of that depth   | asserts that its queues never overflow and that its      |
|       | when ready falls.                            |          | in the spine's merge stage. No pin changes.  | credits never exceed their start values.                 |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| R2-3  | The top's static IR analysis has no current  | high     | The top's IR analysis takes each lane's      | The whole runs give each lane the 57.8 mW of its own     |
|       | for the lanes, which draw most of the        |          | power from that lane's own workload run,     | run: R2 failed at 4.20% and R3 at 2.04% (VSS). An        |
|       | block's power, so it reports too small a     |          | applied at its M6 supply pins. An ``--only`` | ``--only`` run takes no lane power, and T27's 0.598%     |
|       | drop and can pass a grid that fails.         |          | run must name it under ``[power]``.          | was such a figure. Miss: T29 gives 0.705% only in        |
|       |                                              |          |                                              | an ``--only`` run with the power named.                  |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| R2-4  | On a coarse step two boundary times tie.     | high     | One tie order (x before y before z) holds in | Run 6 runs case dr4 with constructed ties and compares   |
|       | Without one tie order the pipe and the exact |          | the walk, the coarse step and the entry      | every result bit for bit with the model. The check       |
|       | walk cross the two faces in different        |          | jump. An axis whose fine time equals the     | model/check_walk.py covers random ties against the exact |
|       | orders, so the pipe lands in another cell    |          | chosen coarse time also advances if it       | walk, and it fails when ties are broken to the highest   |
|       | and samples it.                              |          | precedes the chosen axis.                    | axis.                                                    |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| R2-5  | A ray that meets no density, or an empty or  | medium   | Reserved values. No hit gives a first hit of | Run 6 (case dr7) and runs 1 and 2 (case random) compare  |
|       | NaN ray, has no first-hit or exit distance,  |          | +inf. A NaN ray gives transmittance 1, first | the reserved values bit for bit with the model.          |
|       | so the model and the RTL can return          |          | hit +inf and exit qNaN. An empty ray or      |                                                          |
|       | different values.                            |          | interval gives transmittance 1, first hit    |                                                          |
|       |                                              |          | +inf and exit +inf.                          |                                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+

==============================
2  Final revision's plan
==============================

The plan of the final revision (extinction table) was reviewed by a reader
who had no part in it, given only the requirements and the plan. The plan
was read as sections 8 and 9 of the Design Specification, with the base
sections that they rest on, and the final revision's sections of the
Interface Specification. The review worked concrete cases through the plan
and counted logic levels. It read no RTL, test, run record or tool report,
so its timing statements come from logic levels alone. Rows F1 to F6 are its
findings, with the severities that it gave. A finding is rated low when it
gives no wrong result but leaves timing, size or verification short.

Each accepted fix is part of the Design Specification and the Interface
Specification. The last column names the runs of the final revision's
bench, numbered as its design file lists them, and the final revision's
layouts and sign-off runs.

+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| ID    | Failing case                                 | Severity | Fix                                          | Covered by                                               |
+=======+==============================================+==========+==============================================+==========================================================+
| F1    | A host sends 40 walked rays, then a kind 1   | medium   | Accepted. The Interface Specification states | Final bench, run 4, case hold. A kind 1 packet follows   |
|       | packet, then more rays, and holds            |          | that the drain needs results to be taken,    | 40 walked rays, five a lane, with result_ready low from  |
|       | result_ready low until its batch is sent. At |          | that ray_ready can stay low for as long as   | the start of the case until 2,000 cycles after the       |
|       | most 33 results can be counted down,         |          | result_ready is low, and that result_ready   | packet. The bench requires ray_ready low from 64 cycles  |
|       | so the drain never ends and ray_ready stays  |          | must never wait for ray_ready. No design     | after the packet to the release, a packet still offered  |
|       | low. A host that waits for ray_ready before  |          | change can remove the wait without new lane  | at the release and more than 33 walked rays ahead of the |
|       | it takes results deadlocks.                  |          | pins, because the top sees a ray's end only  | packet. After the release the drain must end and every   |
|       |                                              |          | as its result. In the base revision the same | result must match its own table. The same bench fails on |
|       |                                              |          | dependency arises only once every lane holds | a case with only 32 walked rays ahead.                   |
|       |                                              |          | eight rays.                                  |                                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| F2    | With no density-bank conflict, a fill writes | medium   | Accepted. A retire removes the ray from S1   | Final bench, run 11, case f2occ, on both revisions. A    |
|       | its eight occupancy words, one a cycle, from |          | or S2, so a held move is never committed.    | fill's eight occupancy-word writes fall in cycles 3 to   |
|       | cycle 5 after a retiring sample's grant. The |          | The frozen base RTL already does so. The     | 12 after the grant of a retiring sample. The final RTL   |
|       | stall holds the ray in S2 when the retire    |          | step pipe's retire compare against S2        | had 5 retires that found their ray held in S2 and the    |
|       | arrives in cycle 6. The plan cancelled only  |          | (cancel2) blocks the S2 commit in a moving   | base RTL 1, and no ray moved after its retire. With the  |
|       | the ray's next S1, so the held move could    |          | cycle and clears the S2 valid in a stalled   | S2 cancel removed, the final revision's assertion on S2  |
|       | commit in cycle 13 against the bound of 7,   |          | one, so the base has no such fault, and its  | moves fails, and so does the bench.                      |
|       | and the assertion on S1 steps would not see  |          | bound holds under occupancy-write stalls     |                                                          |
|       | it. The base has the same case with the      |          | without reading them as bank conflicts. The  |                                                          |
|       | retire in cycle 4.                           |          | final revision keeps that logic and adds no  |                                                          |
|       |                                              |          | term to the stepping loop, so the early      |                                                          |
|       |                                              |          | index compare that the review proposed is    |                                                          |
|       |                                              |          | not needed. The final revision's assertion   |                                                          |
|       |                                              |          | is written on S2 moves. The base assertion   |                                                          |
|       |                                              |          | checks S1 steps only and would miss a late   |                                                          |
|       |                                              |          | move that ends the ray or leaves its brick.  |                                                          |
|       |                                              |          | This is listed as a weakness of the base     |                                                          |
|       |                                              |          | (low).                                       |                                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| F3    | Cycle 4 keeps the 8:1 read of step_b2 by ray | low      | Accepted. step_b2 is read by index in cycle  | The final revision's layout and sign-off. The whole      |
|       | index in front of a multiplier that grows    |          | 3 and registered (16 flops a pipe, about 12  | sign-off run of FT4 gives setup +15.06 ps at SS, and the |
|       | from 8 x 16 to 16 x 16. The byte select that |          | um2 a lane), so both multiplier operands     | final bench with its probes gives an early-exit figure   |
|       | it drops ran in parallel, so the path grows. |          | come from flops. Depth is still read in      | of 5 cycles (limit 7) in every run that retires a ray    |
|       | The plan gave a fallback for cycle 3 only    |          | cycle 4. A product split over cycles 4 and   | without a bank conflict.                                 |
|       | and said that no stage was free.             |          | 5, with the accumulation in cycle 6, is the  |                                                          |
|       |                                              |          | last fallback. The retire then finds the ray |                                                          |
|       |                                              |          | in S2 and stops its move, so the last move   |                                                          |
|       |                                              |          | stays in cycle 5.                            |                                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| F4    | The 256-bit payload copied in setup's stage  | low      | Accepted. Stage 1 holds a kind 1 packet for  | The final revision's first synthesis gave the top's own  |
|       | 1 reaches dispatch at the spine centre, so   |          | four cycles and sends the payload in 64-bit  | logic 77,546 cells against the limit of 78,000 (run      |
|       | 256 more wires climb the trunk, frozen at    |          | quarters to a holding register beside        | FT1), and the global route of FT4 has no overflow. The   |
|       | 36.018 um. By the rule of the Design         |          | dispatch. The trunk then carries 895 wires   | nets that cross the trunk were not counted on the final  |
|       | Specification, section 5.2, the trunk then   |          | on 68% of its tracks. The rule used at       | revision's placed top.                                   |
|       | carries 1,083 wires on 82% of its tracks     |          | freeze, which also counts M3, would fit the  |                                                          |
|       | against 70%. The top's estimate had no       |          | whole bus, but neither rule counts setup's   |                                                          |
|       | allowance for buffers or repeaters.          |          | own stages, so the stricter one is kept.     |                                                          |
|       |                                              |          | Routing the whole bus on M7 over the lanes   |                                                          |
|       |                                              |          | was not chosen, because the lanes' power     |                                                          |
|       |                                              |          | straps already take 30% of those tracks and  |                                                          |
|       |                                              |          | the fix would rest on the router's choice of |                                                          |
|       |                                              |          | layer. A holding register shared by kind 0   |                                                          |
|       |                                              |          | and kind 1 was not chosen, because it        |                                                          |
|       |                                              |          | removes no trunk wire. The top's estimate    |                                                          |
|       |                                              |          | now carries repeaters and 10% for buffers,   |                                                          |
|       |                                              |          | near 77,840 cells against 78,000.            |                                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| F5    | The drain table needs each lane's res_valid  | low      | Accepted. The base count already takes its   | Final bench, run 5, case drain1 with +drain_exact=1. In  |
|       | to reach a zero test over eight counts in    |          | decrement straight from res_valid. The zero  | each of its three drains the broadcast reaches the lanes |
|       | the same cycle, from up to 342.8 um along    |          | test is now formed from the registered       | in L + 5, which is dispatch's take in L + 2 followed by  |
|       | the spine, within the 50% of the period      |          | counts and registered, so it adds nothing to | the three spine stages, and every table holds the new    |
|       | outside the lane.                            |          | that path, at one cycle a drain. The test    | entries in L + 7. A copy whose dispatch takes a kind 1   |
|       |                                              |          | also takes the ray that dispatch sends in    | packet with no drain fails dispatch's and the ray        |
|       |                                              |          | the same cycle, so that a ray taken just     | table's assertions, and one whose zero test is a cycle   |
|       |                                              |          | ahead of the packet is not missed. The drain | late fails the bench.                                    |
|       |                                              |          | table now gives the packet taken in L + 2    |                                                          |
|       |                                              |          | and the tables in place in L + 7.            |                                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+
| F6    | The final revision accumulates every sample  | low      | Accepted. The final revision's verification  | Final bench, run 12, case kwork, the sustained workload  |
|       | two cycles later, which delays a ray's ENTRY |          | runs the sustained workload with no kind 1   | with no kind 1 packet in its measured phase. It gave     |
|       | after it leaves its brick and every result.  |          | packet in its measured window. It reports    | 12,452 steps per 1,000 cycles, against 12,000 and the    |
|       | Its verification had no sustained-workload   |          | the step rate and gives the lane activity to | base's 12,619 (R3). The final lane's whole sign-off run  |
|       | run, so the 12,000 steps per 1,000 cycles    |          | the top's IR analysis.                       | takes its activity from run 12, and the final top's IR   |
|       | and the lane activity for the top's IR       |          |                                              | analysis takes each lane's power from that run.          |
|       | analysis were not shown.                     |          |                                              |                                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+----------------------------------------------------------+

The review also worked through the cases below and found them sound: table
load with rays in several lanes, kind 0 and kind 1 packets in both orders,
two kind 1 packets, a reset that meets a kind 1 packet anywhere, the ranges
and values of the interpolation, the identity table, early exit without a
bank conflict, samples in flight, the lane's area, the stepping loop, and
the pins, credits and ordering. It put the lane's cell figure at about
58,740, which the size estimate of the Design Specification, section 9.6,
has since replaced with about 58,780.

The review did not check the following:

* gate-level timing of cycles 3 and 4 of the sample path and of the zero
  test
* the trunk's real net count
* hold at the fast corner on the paths from a lane's port register to the
  tables, which cross onto gated clocks
* any figure that the plan takes from runs R3 and L10
