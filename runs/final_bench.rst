.. ============================================================================
.. final_bench.rst: final revision's bench, runs and checks on bad inputs
.. ============================================================================

Final revision bench
====================

The final revision's bench is written from the Design Specification,
sections 8 and 9, the Interface Specification, sections 2.9, 3.6, 5.12, 6
and 7.4, and the Design Review Table, section 2. It is held as
``eco/final/tb.patch``, which ``make final-sources`` applies after the RTL,
model and cases patches, and it changes no base file. The patch is made with
``diff -ruN`` against the copy that carries the first three patches. Its
expected results come from the final model of ``model.patch``, so the patch
must be made again when that model changes.

1  Content
----------

The patch changes the files listed below.

==========================================  =======================================================
File                                        Change
==========================================  =======================================================
``tb/vtu_tb.sv``                            kind 1 handling, checks and options of section 2
``model/gen_final_cases.py``                new generator of the eight cases below, on the final
                                            model, with its own check of the interpolation
``tests/cases/<case>/``                     the eight cases, written by that generator
``design.json``, ``designs/vtu_lane.json``  the final revision's twelve runs (section 3)
==========================================  =======================================================

The generator is run from the copy's root as ``python3
model/gen_final_cases.py``. It computes the extinction of every byte from
section 5.12 on its own and stops when the model's depth or hit of any
single-sample ray of case segments differs. All 1,792 agreed. ``python3
model/vtu_model.py check`` passed on the eight cases. The cases are listed
below.

==========  =====  ================================================================================
Case        Rays   Content
==========  =====  ================================================================================
segments    1,792  one occupied cell per x row, bytes 0 to 255, each ray samples one cell, under
                   the identity, a table of 15 different slopes rising into the upper clamp, one
                   falling into the clamp at 0, E[0] > 0, all zeros, and the two clamp tables with
                   step_b2 = 2^16 - 1 and an infinite threshold
kload       200    96 walked rays, then kind 1, 40 rays, kind 1 with ignored bits set, 40 rays,
                   kind 1 of the identity, 24 rays
kseq        112    kind 1 first after the reset, kind 0 then kind 1, kind 1 then kind 0, two kind 1
                   back to back (the second with every ignored bit set), two kind 1 with rays
                   between, kinds 2, 0x81 and 0xFF carrying a table, a kind 1 with kind 0 fields
kreset      40     phase 0: 16 walked rays, kind 1, 8 rays. Phase 1, behind a reset: kind 0, kind 1
                   with no walked ray ahead, 16 rays
hold        72     40 walked rays, kind 1, 32 rays
drain1      27     three times: one walked ray across six bricks, kind 1, eight short rays
f2occ       768    12 bursts of 64 rays closed by a kind 1 of the identity. Lane 0 gets rays that
                   retire in bricks only it fetches, lanes 1 to 7 walk resident bricks
kwork       784    the workload of case workload with a kind 1 in phase 0, none in the measured
                   phase 1
==========  =====  ================================================================================

The segment tables hold entries of 0 and 0xFFFF. Only 15 different slopes
are possible, because segment 15 carries the slope of segment 14 on.
Case f2occ gives the base revision's results in both revisions, since its
only table is the identity.

2  Checks and options
---------------------

The checks that the patch adds are listed below. Those marked probe are
compiled only with ``VTU_EARLY_EXIT``, because they read the lanes' ports
and bind into the pipes. Sign-off's Verilator runs build the bench without
them. ``make final-early-exit`` (``tools/final.mk``) runs all twelve runs
with them.

================================  =====  =============================================================
Check                             Probe  Rule
================================  =====  =============================================================
results of every ray              no     bit for bit against the final model, as in the base bench
measured window                   no     a measured phase that carries a kind 1 packet is a case error
burst rate                        no     a kind 1 with walked rays ahead ends the window, one with none
                                         ahead adds 3 cycles to it
ray_ready after kind 1            no     reported per packet (longest low stretch)
``+hold_results=N``               no     result_ready low from the phase start to N cycles after the
                                         kind 1. ray_ready must be low from 64 cycles after the packet
                                         to the release, a packet must still be offered then, and more
                                         than 33 walked rays must be ahead of it
``+reset_kind1=o1,o2,...``        no     a reset o cycles after each kind 1 taken, then copies of the
                                         rays of ``+identity_rays=FIRST:COUNT`` with their identity
                                         results. A phase with a kind 1 must be left through a reset,
                                         and every offset must be used
broadcast                         probe  all eight lanes in one cycle, payload of the oldest kind 1
                                         taken, bits [315:256] at 0, every lane holding no ray
drain timing                      probe  broadcast at the lanes never before L + 5. With
                                         ``+drain_exact=1``, exactly L + 5 after every drain that
                                         ends 40 cycles or more after the packet, and at least one
tables in place                   probe  after each timed drain every table unchanged through L + 6
                                         and equal to the payload in L + 7
table after reset                 probe  identity in the first cycle after each table's reset
retire delay                      probe  ``+retire_delay`` (6 by default) in place of the base's 4
late move                         probe  no move of a ray after its retire until it is loaded again
occupancy holds                   probe  retires that find their ray held in S2 by an occupancy
                                         write are counted, ``+occupancy_holds=N`` asks for N
================================  =====  =============================================================

L is the cycle in which the last earlier result is on its lane's
``res_valid``. The broadcast at the lanes in L + 5 is dispatch's take in
L + 2 followed by the three spine stages of the Design Specification,
section 4.1. Dispatch itself is not probed. The table probe binds to the
``table_entries`` port of ``vtu_extinction``, a name read from the RTL for
that purpose alone. ``+define+VTU_BASE_REVISION`` leaves the table probe out,
so that the bench runs on the base RTL.

3  Runs
-------

The runs of the copy's ``design.json`` are listed below. Sign-off allows
twelve, so the new cases ride on the base's runs, and the base's plusargs
are kept. Runs 1, 6, 8 and 10 are the base's.

===  ============================================================================================
Run  Plusargs
===  ============================================================================================
1    ``+case=random +seed=1``
2    ``+case=random,segments +seed=2``
3    ``+case=config,carries,kseq +seed=3``
4    ``+case=dr2,dr9,pending,hold +seed=4 +fill_latency=100 +hold_results=2000``
5    ``+case=dr3,slots,drain1 +seed=5 +fill_latency=200 +stray=20 +drain_exact=1``
6    ``+case=dr4,dr7,limits,ties +seed=6``
7    ``+case=dr5,sizes,lanes,kload,dr6 +stall=0 +probe=...`` (the base's probes)
8    ``+case=dr6 +seed=7 +reset_beats=18 +reset_entry=2``
9    ``+case=dr6,kreset +seed=8 +reset_at=3000 +reset_kind1=60,1,3,8,20,25,26,27,28,29,30,31
     +identity_rays=1:16``
10   ``+case=dr8 +seed=9 +fill_gap=1 +reset_at=3000 +reset_entry=2``
11   ``+case=dr10,leaks,f2occ +seed=10 +fill_latency=40 +occupancy_holds=1``
12   ``+case=evict,workload,kwork +stall=0``
===  ============================================================================================

4  Results on the patched RTL
-----------------------------

Runs B1 to B3 and the figures of sections 4.1 to 4.4 are at commit faf88c5,
with the patches rtl, model, cases and tb applied (copy key
277c65f43a09bd05). Run B1 is ``make final-early-exit THREADS=4`` (the
simulator, with the probes, 66 s for the twelve runs one after another).
Runs B2 and B3 are sign-off's bench, ``signoff run signoff/vtu.toml --only
bench`` and ``signoff/vtu_lane.toml``, each with its own ``--out``, on a
clone of the commit with the copy's sources in place.

===  ======================================================  ======================================
Run  What                                                    Result
===  ======================================================  ======================================
B1   twelve runs, probes, simulator                          12 of 12 pass, early exit 5 (limit 7)
B2   twelve runs, top, Verilator                             15 of 15 items pass, runs took 47 s
B3   twelve runs, lane configuration, Verilator              15 of 15 items pass, runs took 48 s
===  ======================================================  ======================================

The figures of B1 per run are listed below. Drains are those timed by the
rule of section 2, and tables are the checks in L + 7 (16 pipes each).

===  ======  ==========  ======  ============  ==============  ==============
Run  Cycles  Early exit  Drains  Tables in     Tables after    Occupancy
                                 place         reset           holds
===  ======  ==========  ======  ============  ==============  ==============
1    20,295  5           1       16            16              0
2    25,924  5           7       112           32              1
3    22,200  5           7       112           48              0
4    8,148   5           1       16            64              3
5    17,484  5           3       48            48              2
6    13,404  5           0       0             64              0
7    28,674  5           3       48            80              4
8    5,747   5           0       0             304             1
9    19,052  5           0       0             240             0
10   4,744   none        0       0             32              0
11   24,794  5           12      192           48              6
12   18,913  none        0       0             48              0
===  ======  ==========  ======  ============  ==============  ==============

Runs 8 and 10 were run in B1 to B3 without ``+reset_entry=2``, which they
carry since (section 4.6).

Every timed drain put the broadcast at the lanes in L + 5 and the new
entries in every table in L + 7, unchanged through L + 6. The early-exit
figure is 5 cycles in every run that retired a ray without a bank conflict,
with the retire six cycles after the grant.

4.1  Table load under traffic
.............................

In run 7 (``+stall=0``) the first kind 1 of kload waited while every lane
held eight rays, and ray_ready stayed low for at most 1,579 cycles after it.
The rays on both sides of each of its three packets matched their own
tables. In runs 1, 2, 3 and 11 the longest ray_ready low time after a kind 1
was 3,075, 3,134, 1,881 and 1,274 cycles. With no walked ray ahead, as in
run 12 and the phase 1 packets of run 9, it was 3 cycles.

4.2  result_ready held low (F1)
...............................

In run 4 result_ready was held low from the start of case hold until 2,000
cycles after its kind 1 packet. The 40 walked rays ahead were all still
counted at the release, ray_ready was low for the last 1,971 cycles of the
hold, and after the release the drain ended and every result matched (run
B10, section 4.7).

4.3  Reset at a kind 1 packet
.............................

Run 9 applies twelve resets. The distance d is counted from the cycle in
which the packet was taken to the first edge that samples rst_n low. With
no walked ray ahead the packet reached the lanes 30 cycles after it was
taken. By the stage counts of the Design Specification, sections 4.8 and
9.2, dispatch took it 27 cycles after it was taken.

=====  ==========================  ==========================================================
d      Where                       Seen
=====  ==========================  ==========================================================
61     drain, 15 rays ahead        no broadcast
2      ray port                    no broadcast
4      setup, stage 1              no broadcast
9      setup                       no broadcast
21     setup                       no broadcast
26     setup output or dispatch    no broadcast
27     dispatch or spine           no broadcast
28     spine                       broadcast at the lanes 2 cycles after the reset edge, ahead
                                   of the lanes' reset
29     spine                       the same, 1 cycle after
30     column register             broadcast at the lanes in the reset's own cycle
31     lane port register          broadcast one cycle before
32     table write                 broadcast two cycles before
=====  ==========================  ==========================================================

After every reset each of the 16 tables showed the identity in its first
cycle out of reset, and the 16 identity rays matched. A scratch run of the
same case before commit 3c9e883, with the same reset logic, swept d over 61
and 2 to 51 (52 resets) and passed in the same way. No reset met a table
write in the lane's own reset cycle, because a packet still on the spine
reaches the lanes before their reset.

4.4  Sustained workload (F6)
............................

The cases workload and kwork were also run alone with ``+stall=0`` in the
simulator at commit faf88c5. Neither has a kind 1 packet in its measured
phase.

========  ================  ==========  ======================  ==============
Case      Measured steps    Cycles      Steps per 1,000 cycles  Required
========  ================  ==========  ======================  ==============
workload  50,202            4,030       12,457                  12,000
kwork     50,483            4,054       12,452                  12,000
========  ================  ==========  ======================  ==============

Run 12 gives 12,454 over both. The base gave 12,619 in R3.

4.5  Occupancy writes after a retiring grant (F2)
.................................................

Case f2occ ran on both revisions at commit 3c9e883 with ``+seed=10
+fill_latency=40 +occupancy_holds=1``. On the final RTL 5 retires found their
ray held in S2 by an occupancy write, and on the base RTL (bench built with
``VTU_BASE_REVISION``, ``+retire_delay=4``) 1 did. No ray moved after its
retire in either, and both passed.

4.6  Reset entries
..................

Runs 8 and 10 carry the base bench's reset entries (Design Review Table,
section 1), which the patch keeps. In a reset entry in traffic the bench
holds req_ready and result_ready low until the ray port is open, a request
and a result wait at their ports and a fill credit is owed, and then drives
rst_n low. In the cycle after the first edge that samples rst_n low the four
port controls must be low, and a NaN ray offered from that cycle on must be
taken at the ninth edge after the first that samples rst_n high. The runs
below were made at commit 6b6d762 with the reset entries and this patch in
place, on copies written by ``make final-sources`` (copy key
516e42c48e413be1 with the RTL of commit 6b6d762). Runs B4 and B5 are
sign-off's design and bench checks, ``signoff run signoff/vtu_final.toml
--only design,bench`` and the same with ``signoff/vtu_lane_final.toml``.
Runs B6 and B7 are the same checks on a copy of commit 5103a39, whose port
registers took the reset one edge later, with the same bench and patches.
Runs B8 and B9 are ``make final-bench THREADS=4`` and ``make
final-early-exit THREADS=4`` on the copy of B4.

===  ================================================  ==============================================
Run  What                                              Result
===  ================================================  ==============================================
B4   twelve runs, top, Verilator                       15 of 15 items pass, runs took 42.7 s
B5   twelve runs, lane configuration, Verilator        15 of 15 items pass, runs took 42.0 s
B6   B4 on the RTL of commit 5103a39                   4 of 15 items pass, runs 2 to 12 fail, FAIL
B7   B5 on the RTL of commit 5103a39                   4 of 15 items pass, runs 2 to 12 fail, FAIL
B8   twelve runs, simulator                            12 of 12 pass
B9   twelve runs, probes, simulator                    12 of 12 pass, early exit 5 (limit 7)
===  ================================================  ==============================================

In B4 and B5 runs 8 and 10 applied two entries in traffic each and one with
the block idle, and each entry ray was taken at the ninth edge and returned
its result. In B6 and B7 every failing run met a reset whose cycle after the
first edge showed ray_ready or another control high. In both entries in
traffic of run 10 all four controls were high in that cycle, and the ray
offered in it was taken at the next edge.

4.7  Hold case behind 40 walked rays
....................................

With result_ready low, at most 33 results are counted down (Design
Specification, section 9.2), so a kind 1 packet behind 33 or fewer walked
rays can leave setup under the hold and ray_ready can rise again. Case hold
had 32 walked rays ahead of its packet, and the bench required only more than
27 at the release. The case now has 40 walked rays, five a lane, and the
bench requires more than 33. The runs below were made on the copy written by
``make final-sources`` with this patch (copy key 19c96bad5f44ee64, RTL of
commit 3718ab2). Runs B11 and B12 are sign-off's design and bench checks
(``make final-signoff-function THREADS=4``), beside a whole sign-off run of
the base top.

===  ================================================  ==============================================
Run  What                                              Result
===  ================================================  ==============================================
B10  twelve runs, probes, simulator                    12 of 12 pass, early exit 5 (limit 7)
B11  twelve runs, top, Verilator                       15 of 15 items pass, runs took 36.8 s
B12  twelve runs, lane configuration, Verilator        15 of 15 items pass, runs took 41.1 s
===  ================================================  ==============================================

In B10 run 4 took 7,944 cycles. At the release 40 walked rays were ahead of
the packet and ray_ready had been low for 1,971 cycles. The whole sign-off
runs of the final lane and the final top in the clean-clone run R8, at
commit edd977a, ran the bench with this case on RTL and on both netlists,
with coverage and mutants, and passed (Sign-off runs, section 14).

5  Checks on bad inputs
-----------------------

Each new check was run once on a bad input, at commit 3c9e883's patch. The
copies of the RTL were broken by hand for the run and were simulated
without the RTL's assertions (``--no-assert``), so that the bench's own
verdict stands alone.

======================================  ==========================  ================================================
Bad input                               Run                         Bench result
======================================  ==========================  ================================================
expectation made with E[14] + 1 of the  segments                    9 results differ (bytes 224 to 232), FAIL
rising table, stimulus unchanged
zero test a cycle late in dispatch      drain1, ``+drain_exact=1``  broadcast in L + 6, not L + 5, and 48 table
                                                                    checks in L + 7 fail, FAIL
zero test blind to lane 7               kload, ``+stall=0``         broadcast reaches lane 7 while it holds a ray,
                                                                    a result differs, FAIL
tables written from the lane's input,   drain1                      table changed in L + 6, before L + 7 (48), FAIL
a cycle early
table write not forced by the reset     kreset, 4 resets            tables X out of reset (32 checks), identity
                                                                    rays give unknown bits, FAIL
payload quarters reversed in dispatch   kseq                        broadcast payload differs from the packet's,
                                                                    results differ, FAIL
S2 cancel removed in a stalled cycle    f2occ                       ray moved after its retire, early exit 11 and
                                                                    13 cycles, FAIL
base RTL, which does not drain          hold, base                  ray_ready high 64 cycles after the kind 1 with
                                                                    result_ready held low, FAIL
``+retire_delay=4`` on the final RTL    dr9                         retire without a grant 4 cycles before, FAIL
``+early_exit_limit=4``                 dr9                         steps in cycle 5, limit 4, FAIL
``+occupancy_holds=1000``               dr9                         0 holds, fewer than asked, FAIL
``+reset_kind1=5`` on a case with no    dr9                         0 of 1 resets applied, FAIL
kind 1
``+reset_kind1=100000``                 kreset                      phase 1 entered without a reset, FAIL
case hold with 32 walked rays, as       hold, run 4's plusargs      only 32 walked rays ahead of the kind 1 packet
before section 4.7                                                  under the hold, FAIL
kwork with phase 0 marked measured      kwork                       measured phase carries a kind 1, case error
======================================  ==========================  ================================================

The hold row was run on the copy of section 4.7 with the case files of
case hold from before it, and its RTL was not broken.

The S2 cancel was also removed from the base RTL, where an earlier version
of case f2occ failed in the same way. The burst rule's allowance of 3 cycles for a kind 1 packet was
not seen to fail. A copy of the bench with no allowance still passed kwork
with ``+stall=0``, since the base's slack of 4 cycles covers one packet.
The checks that all eight lanes take a broadcast in one cycle and that bits
[315:256] are 0 were not seen to fail either.

6  Open items
-------------

The following was not done, not checked or is weak.

* The probe checks (drain timing, tables, early exit, late moves and
  occupancy holds) run only in the simulator through ``make
  final-early-exit``. Sign-off's Verilator runs pass without them.
* Case f2occ gives few occupancy holds (5 on the final RTL, 1 on the base),
  and the count depends on the seed. Only run 11 asks for one.
* The twelve runs took 47 s in Verilator against the 40 s that sign-off
  asks for, which slows its gate-level and mutant runs. The base took 40 s.
  They took 42.7 s in B4 and 36.8 s in B11. The same check at commit
  6b6d762 without the reset entries took 39.4 s, and the base's runs took 31.3 s with them and
  29.3 s without. The entries add 1,759 of the final runs' 211,137 cycles,
  and the rest of the difference is the spread between runs on a loaded
  machine. Run 1, the same in both, took 3.3 s in one and 4.3 s in the
  other.
* No bench drives the lane alone. The lane is tested in the top's bench,
  where the top sends a kind 1 broadcast only to empty lanes, and the lane
  monitor checks that.
* The eight cases were generated by ``model.patch``'s model and must be
  written again, with the patch, when that model changes.
