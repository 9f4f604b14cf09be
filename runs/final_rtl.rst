.. ============================================================================
.. final_rtl.rst: run F1, final revision RTL and model checked
.. ============================================================================

Final revision RTL and model
============================

1  Patches
----------

The final revision is held as three patches against the base sources, which
``make final-sources`` applies to a copy in ``build/final/src`` (Final
revision patches, section 1). Their content is listed below.

=================  ==========================================================================
Patch              Content
=================  ==========================================================================
``rtl.patch``      new module ``vtu_extinction`` (table, entry reads, interpolation, clamp,
                   two stage registers), changes to ``vtu_pkg``, ``vtu_accumulator``,
                   ``vtu_ray_table``, ``vtu_lane``, ``vtu_step_pipe``, ``vtu_ray_setup``,
                   ``vtu_dispatch`` and ``vtu``, and the new file in ``design.json`` and
                   ``designs/vtu_lane.json``
``model.patch``    table state, kind 1 decode and encode, interpolation of each sample,
                   model README
``cases.patch``    expected results and step totals of the cases random and config,
                   written by ``make final-cases-patch``
=================  ==========================================================================

The RTL changes by unit are listed below. No port of ``vtu`` or ``vtu_lane``
changed name or width.

==========  ======================  =========================================================
Level       Unit                    Change
==========  ======================  =========================================================
both        ``vtu_pkg``             ``EXIT_BOUND`` 5, ``RETIRE_DELAY`` 6, table width, kind
                                    codes and the identity table
top         ray setup               kind 1 decoded in stage 1 and held there four cycles,
                                    one 64-bit quarter of bits [271:16] a cycle on the
                                    quarter bus with a one-hot enable, a kind 1 marker
                                    through the stages, its own busy flag, kind field 1 at
                                    the output
top         dispatch                256-bit holding register in four gated quarters,
                                    registered zero test from the registered counts and the
                                    ray sent in the same cycle (with a copy for the ready),
                                    kind 1 taken only on that test, bits [255:0] of the
                                    trunk stage taken from the holding register
lane        ports                   kind 1 decode, table write on a load or the lane's reset,
                                    with the identity chosen once for both pipes
lane        ``vtu_extinction``      one per pipe between the crossbar's word and the
                                    accumulator, cycle 2 byte select and two 15-way entry
                                    reads, cycle 3 difference, product with f, sum, clamp
                                    and the step_b2 read by index
lane        accumulator             16 x 16 product from flops kept as bits [31:8] in cycle
                                    4, hit from the extinction, sum and test in cycle 5
lane        ray table               step_b2 read port for the extinction units
lane        stepping pipe           early-exit assertion on S2 moves at ``EXIT_BOUND``, retire
                                    expected ``RETIRE_DELAY`` cycles after the grant
==========  ======================  =========================================================

Four assertions are added: dispatch takes a kind 1 packet only with every
count at zero, a lane takes a broadcast only with every ray context free and
no sample in flight, every pipe of a lane holds the same entries, and the
retire follows the grant by six cycles.

The Design Specification gives the assertion's bound as 5 in section 9.3 and
as 7 in section 9.5. The RTL holds 5, which section 9.3 derives and which
catches a move one cycle late.

2  Runs
-------

Run F1 was made at commit c653d18 from an empty ``build/final``. Its steps
were the following.

* ``make final-sources``, then ``make final-bench THREADS=2`` and ``make
  final-bench-identity THREADS=2`` side by side.
* ``make final-synth-lane``, ``make final-synth-base`` and ``make
  final-synth-top``, each with ``THREADS=4``, then ``make final-cells``.
* ``make final-verilate THREADS=4``, and the built bench run on two cases.
* ``make final-cases-patch``, which wrote ``cases.patch`` unchanged.
* The model's check on the copy's 21 cases and its default walk check, both
  passed (21 of 21, 6,000 of 6,000 rays).
* The four-state run of the RTL after reset, on the copy, which passed.

Run F0 is the base's bench for comparison, ``make early-exit THREADS=4`` at
commit b7924ed, whose base sources are those of c653d18. It passed 12 of 12
runs with an early-exit figure of 3 cycles. The scratch runs of sections 5
and 6 were made on the copy of F1 and are not part of any make target.

3  Size
-------

The netlists of F1 are compared below. Both revisions went through the same
call, which is that of ``make lane-synth`` and ``make top-synth``. The top's
lanes were boxes with no timing view, so the top's figures hold its own
logic only. The estimate is that of the Design Specification, section 9.6.

==============================  ========  ========  =======  ======================================
Figure                          Base      Final     Added    Estimate of the added logic
==============================  ========  ========  =======  ======================================
lane cells                      55,543    58,994    3,451    3,230 with buffers, 2,936 without
lane flops                      13,850    14,644    794      794
lane area (um2)                 8,699.6   9,194.8   495.2    582, or 524 at the synthesized flop's
                                                             0.2916 um2
top cells, lanes as boxes       76,592    77,328    736      980 with buffers, 888 without
top flops                       26,006    26,290    284      256 holding flops and the rest
top area (um2)                  12,540.6  12,682.0  141.4
==============================  ========  ========  =======  ======================================

The base lane's count equals that of R3, and synthesis counts 59,000 cells
for the final lane with its six macros, against the estimate's 58,780 and
the limit of 114,000. The added lane logic is 6.8% above its estimate with
buffers. The lane adds exactly the planned flops, 2 x 256 table flops and
2 x 141 stage flops. The top adds 256 holding flops, 21 marker flops, 4
quarter flops, the table's busy flag and the two zero-test registers.

By the rule of section 9.6, the lane's core held 13,360.5 um2 of its
23,036.9 um2 at freeze. The measured 495.2 um2 and the scan flops' larger
area on the 794 new flops (57.9 um2) raise it to 13,913.6 um2, or 60.4%,
against the estimate's 60.5%.

The boxed base top counts 267 cells fewer than R3's 76,859, which the top
read with the placed lane's views. If the 736 added cells carry over to the
level's own synthesis, the top's own logic stands near 77,595 against the
limit of 78,000, a margin of about 405 cells. That synthesis needs the
final lane's placed views and was not run.

4  Timing at synthesis
----------------------

The worst slack that synthesis reported for each netlist is listed below.
These are its own figures with ideal clocks and wires by fan-out, before any
repair.

==============================  ==========  ===================================================
Netlist                         WNS (ps)    Worst endpoint
==============================  ==========  ===================================================
base lane                       -176.9      stepping pipe 0, S2 state
final lane                      -158.3      stepping pipe 0, S2 state
base top, lanes as boxes        -108.3      setup, stage 5 seed rows
final top, lanes as boxes       -117.8      request port output register, from ``req_ready``
==============================  ==========  ===================================================

The final top's worst path runs from the ``req_ready`` pin through an
enable of 129 loads, which the base's same call did not place among its 20
worst. It lies in logic that the final revision does not change and was not
examined further.

The lane netlists were also timed with OpenSTA at the slow corner, with the
lane's SDC, ideal clocks and no wire load. The new stages against the base
are listed below.

=====================================================  ========  ========
Worst path                                             Base      Final
=====================================================  ========  ========
into the accumulator's product register (base cycle    +24.6     +51.0
2, final cycle 4)
into the extinction register (cycle 3)                           +89.3
worst of the lane, stepping pipe S2 state              -82.5     -27.5
=====================================================  ========  ========

Neither fallback of section 9.3 is needed at this stage. The product from
two flops is faster than the base's byte select and 8 x 16 product, as
review finding F3 expected.

5  Bench runs
-------------

The base's bench ran unpatched on the final RTL, because no port changed.
It ran without the early-exit probes, whose retire delay of four cycles is
the base's. Every RTL assertion was active, and the simulator exits
non-zero on a failed one. The results are listed below.

=====================================  ==============================================  =====  ==========
Runs                                   Cases                                           Runs   Result
=====================================  ==============================================  =====  ==========
F0, base RTL                           base cases                                      12     12 pass
F1, ``make final-bench-identity``      base cases with every kind 1 table made the     12     12 pass
                                       identity, base expected results
F1, ``make final-bench``               the copy's cases, random and config with        12     12 pass
                                       their own tables (128 and 48 results differ
                                       from the base's)
=====================================  ==============================================  =====  ==========

Every result of the identity runs equals the base's, and the random and
config runs match the final model bit for bit with their own tables. The
bench's cycle count of each run is listed below, from its ``FIGURE cycles``
line.

===  ==================================  ======  ========  ======
Run  Cases                               Base    Identity  Final
===  ==================================  ======  ========  ======
1    random                              20,081  20,576    20,295
2    random                              20,334  20,502    20,644
3    config, carries                     18,491  18,571    18,687
4    dr2, dr9, pending                   4,549   4,769     4,769
5    dr3, slots                          10,462  10,490    10,490
6    dr4, dr7, limits, ties              13,474  13,404    13,404
7    dr5, sizes, lanes, dr6              23,729  24,019    24,019
8    dr6, a reset in each fill beat      5,354   5,747     5,747
9    dr6, a reset mid-traffic            7,079   7,112     7,112
10   dr8                                 4,732   4,744     4,744
11   dr10, leaks                         16,204  15,902    15,902
12   evict, workload                     13,236  13,402    13,402
===  ==================================  ======  ========  ======

The sustained workload of run 12, which has no kind 1 packet, gave 12,457
steps per 1,000 cycles on the final RTL, against 12,619 on the base in the
same bench and the required 12,000.

The copy also built in Verilator (``make final-verilate``), and the built
bench passed the runs ``+case=random +seed=1`` and ``+case=config,carries
+seed=3`` with the cycle counts of the simulator, 20,295 and 18,687.

A scratch case of 152 rays was written with the final model's generator. It
has a kind 1 packet as the first packet, kind 0 then kind 1, kind 1 then
kind 0, two kind 1 packets back to back and with rays between, ignored bits
set, a table with E[0] > 0, an all-zero table, both clamps of the last
segment, and entries of 0xFFFF with the largest step_b2. Its runs with
``+seed=11`` and with ``+seed=13 +fill_latency=150`` passed. The run with
``+stall=0`` matched every result but failed the bench's rule that an idle
block takes one packet a cycle, which a kind 1 packet breaks by design.

A probe bound into ``vtu`` for these three runs, and for the runs
``+case=random +seed=2`` and ``+case=config +seed=3``, timed each drain from
the last lane result ahead of the packet (cycle L). In every drain behind
walked rays, seven in each run of the scratch case and one in each of the
others, dispatch took the packet in L + 2 and lane 0's pipe 0 held the new
entries in L + 7, as section 9.2 gives, with lane 7's pipe 1 equal to them.

6  Checks on broken copies
--------------------------

Each new check was run once on a copy of F1 broken for it, with the run
``+case=random +seed=1``. The results are listed below.

==========================================  =============================================================
Broken copy                                 Result
==========================================  =============================================================
dispatch takes a kind 1 with no drain       dispatch's and the ray table's assertions fail, results differ
pipe 1's table written with bit 0 inverted  the equal-tables assertion fails, results differ
``EXIT_BOUND`` 4                            the early-exit assertion fails (steps in cycle 5)
``RETIRE_DELAY`` 5                          the retire-delay assertion fails
S2 cancel removed (``cancel2`` tied low)    the early-exit assertion fails (steps in cycle 6 and later),
                                            results differ
base cases on the final RTL                 random results differ, the bench fails
base RTL on the final cases                 random results differ, the bench fails
==========================================  =============================================================

``make final-sources`` failed, as it must, on a patch whose context was not
in the base, and wrote no key.

7  Open items
-------------

The following was not done or not checked.

* The final revision's bench (``tb.patch``) is not yet among the patches.
  Its early-exit probes, the tables of section 9.5, a reset that meets a
  kind 1 packet, the drain with ``result_ready`` held low and the case with
  occupancy-word writes in cycles 3 to 12 were not run. The base bench's
  rule that an idle block takes one packet a cycle must leave out kind 1
  packets.
* No early-exit figure was measured on the final RTL. Its assertion at 5
  held in all 24 runs.
* The top's own synthesis with the final lane's views, the layout of both
  levels, equivalence, mutants, coverage and sign-off were not run.
* The quarter bus's delay up the trunk, the zero test's path and hold into
  the gated table flops were not timed beyond synthesis.
* The model has no reset, so cases that reset the block after a kind 1
  packet must send it again.
