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

The findings are listed below. A covering test or run marked planned does not
exist yet, and none of the covering tests has been run.

+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| ID    | Failing case                                 | Severity | Fix                                          | Covered by                               |
+=======+==============================================+==========+==============================================+==========================================+
| DR-1  | Beside the trunk a 20 um spine carries about | high     | Requests and results are merged on the       | A wire count across the trunk's edges in |
|       | 1,110 wires for four lanes, with a request   |          | spine, so each side of the trunk carries one | the top netlist, and the top's global-   |
|       | and a result port per lane, against about    |          | stream of each. The spine (40 um), trunk (36 | route overflow per layer in the spine,   |
|       | 910 horizontal tracks on M2, M4 and M6 after |          | um) and strip (16 um) are sized from the     | recorded in runs/ (planned).             |
|       | the router's adjustment. A 12 um south strip |          | wire count at no more than 70% track use,    |                                          |
|       | is short in the same way.                    |          | and the die is 608 x 304 um (Specification,  |                                          |
|       |                                              |          | section 5).                                  |                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-2  | The last cell before a brick face is         | high     | Samples carry the ray-context index and a    | tests/cases/dr2 in both revisions,       |
|       | occupied and crosses the threshold. The ray  |          | retire cancels by index. The entry unit      | crossing at x = 7 and x = 6 with the     |
|       | leaves the brick in cycle 0, so the retire   |          | neither looks up nor requests for a ray      | next brick resident and absent.          |
|       | in cycle 4 finds another ray in the pipe.    |          | until its last sample in flight has been     | Assertions for one result per ray ID, no |
|       | The first ray steps on and gives a second    |          | tested. Each ray gives exactly one result.   | request after a retire, the top's lane   |
|       | result, or leaves a pending slot that no ray |          |                                              | count equal to the ray table's           |
|       | releases until the lane runs out of slots.   |          |                                              | occupancy, and never 16 busy slots       |
|       |                                              |          |                                              | (planned).                               |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-3  | Two rays of one lane enter brick B, the      | high     | The tag is written with a pending bit at     | tests/cases/dr3, two identical rays      |
|       | second before B's fill returns. With the tag |          | allocation. A hit on a pending slot adds a   | through a non-resident brick with a long |
|       | written at allocation the second ray steps   |          | reference and parks the ray, and the last    | L1 latency, checking one request for B,  |
|       | through the slot's old data. With the tag    |          | beat wakes every parked ray. A lane requests | equal results and a tag-uniqueness       |
|       | written at the last beat B is requested      |          | a brick once, and tags are unique.           | assertion (planned).                     |
|       | twice and two tags match.                    |          |                                              |                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-4  | A ray from (0.5, 0.3, 0.5) in direction (1,  | high     | On a coarse step every other axis whose      | tests/cases/dr4 with the case above, and |
|       | 0.6, 0.1) crosses the empty sub-brick (0, 0, |          | boundary time lies before the chosen coarse  | tests/cases/random, in which the model   |
|       | 0), and only cell (2, 0, 0) has density. The |          | time advances one cell. S1 compares the fine | compares visited cells with the exact    |
|       | exact walk never enters (2, 0, 0), but a     |          | times with the coarse time inside the two-   | walk over random directions and          |
|       | coarse step that moves only the chosen axis  |          | cycle loop.                                  | occupancy at 2x2x2 granularity           |
|       | lands there with y still 0 and reports a     |          |                                              | (planned).                               |
|       | hit.                                         |          |                                              |                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-5  | The lane's fill port cannot stall, and an    | high     | Both occupancy beats (512 bits) are staged   | tests/cases/dr5, back-to-back fills at   |
|       | occupancy copy takes one 64-bit word a       |          | in flops and written one word a cycle. The   | one beat a cycle with random masks and   |
|       | cycle. When beat 2 arrives six mask words    |          | writes take the occupancy copy's port, and a | one with only z = 6 and 7 occupied, then |
|       | (384 bits) are still unwritten against a     |          | pipe read waits.                             | rays through every z row (planned).      |
|       | 256-bit staging register, so two z slices of |          |                                              |                                          |
|       | every brick are lost.                        |          |                                              |                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-6  | The block is reset with a request            | high     | The L1 side is reset with the block. It      | tests/cases/dr6, resets at the 16-cycle  |
|       | outstanding and the L1 not reset. Slot 0 is  |          | drops outstanding requests and a partly sent | minimum from a random start state, with  |
|       | taken again for brick B, and the old fill    |          | fill, clears its credit count and leaves     | requests outstanding, in each of the 18  |
|       | for A lands in it as B. A reset during beat  |          | reset before the first credit pulse. A beat  | beats of a fill and with credit held,    |
|       | 6 of a fill shifts every later fill by six   |          | for a slot with no pending fill is dropped.  | and a ray offered in the first cycle     |
|       | beats, and an L1 that keeps its credit ends  |          |                                              | after reset. The first rays after reset  |
|       | with 16 credits against 8 places.            |          |                                              | are compared with the model, and the L1  |
|       |                                              |          |                                              | model asserts that it never holds more   |
|       |                                              |          |                                              | than 8 credits (planned).                |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-7  | In a 64-voxel volume a ray from (70, 5.5,    | high     | Kind 0 carries the volume size. Setup clips  | tests/cases/dr7, rays into each of the   |
|       | 5.5) in direction (-1, 0, 0) with t_min = 6  |          | the interval to the volume box and retires   | six faces in both directions with +0 and |
|       | starts at x = 64 and requests the first byte |          | NaN and empty rays at once. The first cell   | -0 components, t_max = +inf, a NaN in    |
|       | past the volume. A ray with t_max = +inf     |          | is chosen by direction, and a ray that       | each field and an origin outside with    |
|       | walks on outside the volume, and a NaN       |          | leaves the volume ends.                      | t_min = 0. An assertion holds every      |
|       | interval passes both the empty and the       |          |                                              | request address inside the volume        |
|       | inverted test.                               |          |                                              | (planned).                               |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-8  | In plain x-fastest order a 256-bit beat      | medium   | Density rows are stored in the order         | tests/cases/dr8, a fill whose density    |
|       | holds four rows of one z, which fall in two  |          | {z[2:1], y[2:1], z[0], y[0]}, so beat 2 + k  | bytes encode their own (x, y, z), then a |
|       | banks only, so the beat's four words cannot  |          | holds one row for each bank.                 | read of every cell against the model     |
|       | be written in one cycle.                     |          |                                              | (planned).                               |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-9  | A ray whose sum of extinction times step     | medium   | The step length is multiplied by log2(e) in  | tests/cases/dr9, transmittance and exit  |
|       | length is 1 must give a transmittance of     |          | the configuration decode, as the threshold   | distance of a uniform brick of known     |
|       | e^-1 = 0.368. Samples in natural units added |          | is.                                          | density, step length and threshold       |
|       | to a base-2 depth give 0.5, and with the     |          |                                              | against the model (planned).             |
|       | threshold at T = 0.01 the ray steps 44% too  |          |                                              |                                          |
|       | far.                                         |          |                                              |                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-10 | Frames at base addresses A, B and then A     | medium   | A kind 0 packet clears the lookup-valid bit  | tests/cases/dr10, an A, B, A sequence    |
|       | again. A lightly loaded lane still holds     |          | of every resident brick in each lane.        | with the memory rewritten between the    |
|       | valid, unreferenced bricks of the first A,   |          | Referenced slots stay busy until released,   | first and third frames and one lane      |
|       | and a ray of the third frame hits them after |          | and a fill requested before the packet does  | lightly loaded, and tests/cases/config   |
|       | A has been rewritten.                        |          | not become valid for lookups after it.       | (planned).                               |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| R2-1  | Fill beats arrive with gaps. The writer      | high     | Words 0 to 3 are written after beat 0 is     | tests/cases/dr5 with a gap after every   |
|       | starts the occupancy words after beat 0 and  |          | captured, and words 4 to 7 after beat 1 is   | beat (planned).                          |
|       | reaches word 4 before beat 1 has been        |          | captured.                                    |                                          |
|       | captured, so words 4 to 7 are written from   |          |                                              |                                          |
|       | an empty half of the staging register.       |          |                                              |                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| R2-2  | A lane port is a register on both sides, so  | high     | The lane's request and result channels are   | tests/cases/random and                   |
|       | a ready that the lane registers before use   |          | credited. The lane starts with 4 credits on  | tests/cases/workload with result_ready   |
|       | is one cycle late. With valid/ready the lane |          | each, and every ready pulse returns one      | and req_ready held low at random times,  |
|       | then sends a transfer twice, or loses one,   |          | entry of a four-entry queue in the spine's   | against the model (planned).             |
|       | when ready falls.                            |          | merge stage. No pin changes.                 |                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| R2-3  | The top's static IR analysis has no current  | high     | The top's IR analysis takes each lane's      | The top's IR-drop run in runs/, seen to  |
|       | for the lanes, which draw most of the        |          | power from that lane's own workload run,     | fail once with a lane's power figure     |
|       | block's power, so it reports too small a     |          | applied at its M6 supply pins, and fails     | removed (planned).                       |
|       | drop and can pass a grid that fails.         |          | when that figure is missing.                 |                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| R2-4  | On a coarse step two boundary times tie.     | high     | One tie order (x before y before z) holds in | tests/cases/dr4 with constructed ties,   |
|       | Without one tie order the pipe and the exact |          | the walk, the coarse step and the entry      | and tests/cases/random with directions   |
|       | walk cross the two faces in different        |          | jump. An axis whose fine time equals the     | of equal components (planned).           |
|       | orders, so the pipe lands in another cell    |          | chosen coarse time also advances if it       |                                          |
|       | and samples it.                              |          | precedes the chosen axis.                    |                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| R2-5  | A ray that meets no density, or an empty or  | medium   | Reserved values. No hit gives a first hit of | tests/cases/dr7 and tests/cases/random,  |
|       | NaN ray, has no first-hit or exit distance,  |          | +inf. A NaN ray gives transmittance 1, first | compared bit for bit with the model      |
|       | so the model and the RTL can return          |          | hit +inf and exit qNaN. An empty ray or      | (planned).                               |
|       | different values.                            |          | interval gives transmittance 1, first hit    |                                          |
|       |                                              |          | +inf and exit +inf.                          |                                          |
+-------+----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
