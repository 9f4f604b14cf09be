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
3    ``+case=config +seed=3``                                             25%
4    ``+case=dr2,dr9,pending +seed=4 +fill_latency=100``                  25%
5    ``+case=dr3,slots +seed=5 +fill_latency=200 +stray=20``              25%     stray fill beats between fills
6    ``+case=dr4,dr7,limits,ties +seed=6``                                25%
7    ``+case=dr5,sizes,lanes,dr6 +stall=0``                               none    back-to-back fills, probe rays
     ``+probe=336,368,212,370,lanes:1x4,lanes:2x4,lanes:3x4,``                    and rounds of lane probes
     ``lanes:4x4,lanes:3x8``
8    ``+case=dr6 +seed=7 +reset_beats=18``                                25%     a reset after each of the 18
                                                                                  beats of a fill, in turn
9    ``+case=dr6 +seed=8 +reset_at=3000``                                 25%     a reset in mid-traffic
10   ``+case=dr8 +seed=9 +fill_gap=1 +reset_at=3000``                     25%     a gap after every fill beat,
                                                                                  and a reset
11   ``+case=dr10,leaks +seed=10 +fill_latency=40``                       25%
12   ``+case=evict,workload +stall=0``                                    none    eviction pressure in lane 0,
                                                                                  then the sustained workload
===  ===================================================================  ======  ==================================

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
