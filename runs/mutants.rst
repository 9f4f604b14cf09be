.. ============================================================================
.. mutants.rst: mutant survivors of both levels and the early-exit figure
.. ============================================================================

Mutants of both levels and the early-exit figure
================================================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and runs the testbench once for each. The lane runs the same
testbench with ``u_lane_0`` as the instance under test. Four mutants of the
top survived the bench of commit dfdc2f9. One of them, in the carry network
of setup's box term, changes results that no case reached, and the new case
``carries`` now reaches it. The other three change nothing that a port can
show.

The lane's four survivors of the release run R2 were examined on the frozen
RTL of commit e27b9e6. Three of them are equivalent, and the fourth changes a
result only when the L1 interleaves two fills, which the Interface
Specification rules out. No case can catch them, so the bench of commit
fc78905 is unchanged and the four stay.

Run P1 proves by k-induction that none of the seven survivors of both levels
changes a port of its level under traffic that the Interface Specification
allows (section 9). Sign-off still counts them as survivors.

The runs are listed below. Every sign-off run used four threads and its own
output folder. M1 to M3, B1, B2, C1, C2 and E1 were made on the RTL of
dfdc2f9, and M4, M5, B3, B4, C3 and C4 on the RTL of e27b9e6 with the bench
of fc78905. B5, B6, C5, C6, M6 and M7 were made on the same RTL with the
bench that sends stray fill beats in run 5 (section 7). B7 and B8 were made
on commit fe0380c, whose RTL differs from that of e27b9e6 only in the
early-exit assertion, with the bench that counts early exit from the address
issue (section 5). P1 was made on the RTL of fe0380c with the proof files
of this revision.

=====  ===============================================================  ========================  ========================
Run    Command                                                          Output folder             Bench
=====  ===============================================================  ========================  ========================
M1     ``signoff run signoff/vtu.toml --only mutants``                  ``build/mut_1``           the bench of dfdc2f9
M2     ``signoff run signoff/vtu.toml --only mutants``                  ``build/mut_2``           with case ``carries``
M3     ``signoff run signoff/vtu_lane.toml --only mutants``             ``build/mut_3``           with case ``carries``
B1     ``signoff run signoff/vtu.toml --only design,bench``             not recorded              with case ``carries``
B2     ``signoff run signoff/vtu_lane.toml --only design,bench``        not recorded              with case ``carries``
C1     ``signoff run signoff/vtu.toml --only coverage``                 ``build/cov_1``           with case ``carries``
C2     ``signoff run signoff/vtu_lane.toml --only coverage``            ``build/cov_2``           with case ``carries``
E1     the twelve bench runs in the simulator, built with               not recorded              with case ``carries``
       ``VTU_EARLY_EXIT``
M4     ``signoff run signoff/vtu_lane.toml --only mutants -j 4``        ``build/mut_lane_1``      the bench of fc78905
M5     ``signoff run signoff/vtu.toml --only mutants -j 4``             ``build/mut_top_1``       the bench of fc78905
B3     ``signoff run signoff/vtu_lane.toml --only design,bench -j 4``   ``build/bench_lane_1``    the bench of fc78905
B4     ``signoff run signoff/vtu.toml --only design,bench -j 4``        ``build/bench_top_1``     the bench of fc78905
C3     ``signoff run signoff/vtu_lane.toml --only coverage -j 4``       ``build/cov_lane_1``      the bench of fc78905
C4     ``signoff run signoff/vtu.toml --only coverage -j 4``            ``build/cov_top_1``       the bench of fc78905
B5     ``signoff run signoff/vtu.toml --only design,bench -j 4``        ``build/bench_top_3``     with stray beats
B6     ``signoff run signoff/vtu_lane.toml --only design,bench -j 4``   ``build/bench_lane_3``    with stray beats
C5     ``signoff run signoff/vtu.toml --only coverage -j 4``            ``build/cov_top_2``       with stray beats
C6     ``signoff run signoff/vtu_lane.toml --only coverage -j 4``       ``build/cov_lane_2``      with stray beats
M6     ``signoff run signoff/vtu_lane.toml --only mutants -j 4``        ``build/mut_lane_2``      with stray beats
M7     ``signoff run signoff/vtu.toml --only mutants -j 4``             ``build/mut_top_2``       with stray beats
B7     ``signoff run signoff/vtu.toml --only bench -j 4``               ``build/so_bench_top``    early exit from the issue
B8     ``signoff run signoff/vtu_lane.toml --only bench -j 4``          ``build/so_bench_lane``   early exit from the issue
P1     ``make proofs``                                                  ``build/proofs``          none
=====  ===============================================================  ========================  ========================

1. Results
----------

The counts of the mutants runs are listed below. M2 drew the same mutants as
M1, M5 the same as M2, and M4 the same as M3 and as R2. M6 drew the same
mutants as M4 and gave each the same verdict.

=======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Draw                     M1 (top)    M2 (top)    M5 (top)    M7 (top)    M3 (lane)   M4 (lane)   M6 (lane)
=======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
all (bar 26 of 30)       26 of 30    27 of 30    27 of 30    27 of 30    28 of 30    28 of 30    28 of 30
control (bar 14 of 20)   20 of 20    20 of 20    20 of 20    20 of 20    18 of 20    18 of 20    18 of 20
=======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Mutant 5 of the top is caught in M2 by the run ``case=config,carries,seed=3``.
In M4 one further mutant of the lane's draw was proved equivalent and one
control mutant was set aside by sign-off's rule (91, ``life[i] ==
LIFE_IN_PIPE`` stuck at 1 in ``wb_onehot``), and both were redrawn. The
survivors of M5 and M7 are those of M2.

Both levels' design and bench checks passed in B1 and B2, in B3 and B4,
and again in B5 and B6. The bench check passed at both levels in B7 and B8,
and the design check passed at both levels on the same commit in runs of
its own (``build/so_design_top`` and ``build/so_design_lane``, 14 of 14
items each). The workload gives 12,619 steps per 1,000 cycles in B3 to B8.

2. Survivors of the top
-----------------------

The survivors of M1 are listed below with the reason each one lived.

======  ===================================  =====================================================
Mutant  Change                               Reason
======  ===================================  =====================================================
5       ``rtl/vtu_ray_setup.sv:160``,        No case gave a box term with 16 or more trailing
        propagate of bits 16 to 23 in the    zero bits. Caught by case ``carries`` in M2.
        box term's negation stuck at 1
2       ``rtl/vtu_step_pipe.sv:449``,        Equivalent. The bit is ``behind[0][0]``, axis x
        bit 0 of ``s2_behind[0]`` inverted   against itself, which is held at 0 and which no
                                             expression reads.
14      ``rtl/vtu_bank_xbar.sv:135``,        Power only. Every density bank reads in every
        ``|request[bank]`` stuck at 1 in     cycle. Writes still need ``fill_valid``, and a pipe
        ``bank_ce``                          takes a bank's word only in the cycle after its
                                             grant, when the bank was enabled in either case.
17      ``rtl/vtu.sv:89``, bit 0 of          Equivalent. ``drain_count`` starts at 0 after every
        ``drain_count`` held at 0 in the     reset and stops when ``drained`` is set, so the
        compare with 6                       compare sees 6 before 7 and matches 6 in both.
======  ===================================  =====================================================

Sign-off did not try the survivors for differences that no output uses,
because the design is too large. The three reasons above are proved in P1
(section 9). A bench assertion could not catch mutant 14 either. Mutants are
simulated on the flattened design, which has no crossbar to bind a check
to, and the specification does not state when a bank must be enabled.

The mutated netlist of M1 shows which propagate mutant 5 holds. It is the
AND of the pairs of bits 16 to 19 and 20 to 23, and it feeds the carries
into bit 24 and above. For a negative direction setup negates the box
length (bricks times tdelta), and in a negation a carry runs only through
trailing zeros. tdelta ends in at most 14 zero bits (16,384, from a
direction magnitude of 16,383 against a major axis of 65,536) and the brick
count adds at most 6, so the mutant shows only for a ray whose box term ends
in 16 to 23 zeros and whose entry time is set by that axis. No earlier case
had one. The mutation was also applied by hand to a scratch copy of the
RTL, once for each axis. ``+case=config,carries +seed=3`` failed with wrong
results in each copy, and ``+case=config +seed=3`` passed.

3. Survivors of the lane
------------------------

The survivors of M4 are listed below with the reason each one lives. Line
numbers refer to the RTL of e27b9e6. Sign-off's proofs of all four reached
their bound of 8 frames without a decision, so each stays a survivor. The
four reasons are proved in P1 (section 9).

======  =====================================  =====================================================
Mutant  Change                                 Reason
======  =====================================  =====================================================
18      reset write of ``retired[1]`` in       Equivalent. Context 1 keeps its flag through a
        ``vtu_ray_table.sv`` (line 269) sent   reset. The flag is read only for a context that is
        to address 3                           not FREE (entry take, accumulators with a sample in
                                               flight, result capture), and a context leaves FREE
                                               only by a dispatch, which clears the flag (line 278).
29      ``vtu_ray_table.sv:284``, the result   Equivalent. Context 7 is freed with ``resume`` at 1.
        branch of context 7 enables the        The flag is read only when the entry unit takes a
        wake's write ``resume[7] <= 1``        waiting context (``vtu_brick_entry.sv`` line 219),
                                               and the dispatch that leaves FREE clears it
                                               (line 280).
96      ``vtu_brick_store.sv:122``,            Unreachable under the fill order. The wake names
        ``wake_slot`` loaded in every cycle    the lane's ``fill_slot`` of the cycle before the
        but that of the last beat              last beat. That input changes only with a beat for
                                               either lane of the column, and no other fill's beat
                                               can fall between beats 16 and 17 of one fill.
109     ``vtu_step_pipe.sv:552``,              Equivalent. ``test_saved`` is read (line 528) only
        ``test_saved`` stuck at 1 in pipe 0    in the cycle after a stall. A test survives a stall
                                               only when it was neither granted nor dropped
                                               (line 548), that is with ``occupied`` at 1, which
                                               ``test_saved`` then holds.
======  =====================================  =====================================================

The reasons of 18 and 29 also rest on the assertions of the ray table and
the entry unit, which pass in every bench run. They hold that a take, an
entry outcome, a jump and a retire name only a context in the states that
expect them, so no event other than a dispatch takes a context out of FREE.
P1 proves this from invariants of the whole lane (section 9).
The real design already leaves ``retired`` at 1 in a freed context after
every retired ray, so mutant 18 adds no state that the design does not reach
on its own.

For mutant 96, the lane's ``fill_slot`` is registered from its column's fill
bus, whose register loads only on a beat for lane c or c + 4
(``vtu_brick_fetch.sv`` lines 164 to 182). The beats of one fill are never
interleaved with another fill's (Interface Specification, section 2.5), so
the slot seen before the last beat is that of beat 16 of the same fill. The
mutant would show at the lane's own ports if its column carried a beat for
the other lane between its last two beats, which the top never does.

Each mutation was also applied by hand to a scratch copy of the RTL, in every
lane and pipe, and the twelve bench runs of ``design.json`` were run in the
simulator on each copy and on an unchanged copy. All 60 runs gave BENCH
PASS. Probes bound into the copies, which are not kept, counted the events
below over the twelve runs and all eight lanes, on the unchanged copy and on
the copy of the mutant named.

===============================================================  =========  ==========  =======
Event                                                            Unchanged  Mutated     Mutant
===============================================================  =========  ==========  =======
context cycles in FREE with ``retired`` at 1                     550,899    553,970     18
cycles from a reset to its dispatch with ``retired[1]`` not 0    0          7,917       18
cycles with context 7 in FREE and ``resume[7]`` at 1             0          338,165     29
last beats of a fill                                             5,549      5,549       96
last beats with a ``fill_slot`` other than the cycle before      0          0           96
cycles with a test read from ``test_saved``                      19,052     19,052      109
cycles with a test read from ``test_saved`` at 0                 0          0           109
===============================================================  =========  ==========  =======

The mutated state of 18 and 29 is thus reached in every run and never
reaches a port. Two further scratch checks were made. A copy of the L1 model
that sent one beat for an idle slot of lane 4 between beats 16 and 17 of
every fill of lane 0, against the fill order, passed ``+case=random
+seed=1`` on the unchanged RTL with 94 such beats, and failed on the copy
with mutant 96 after 7 of them, because rays parked on the filled slot were
never woken::

    ERROR cycle 24758: no progress for 5000 cycles: ray_valid 0 ray_ready 1,
        8 rays in flight, 0 requests outstanding, L1 credit 8

A k-induction proof (SymbiYosys, smtbmc with Yices, depth 3) of the property
that ``test_saved`` is 1 whenever ``test_valid`` is 1 and ``test_fresh`` is 0
passed on a scratch copy of ``vtu_step_pipe``. It failed in the base case on
a copy that loads ``test_saved`` from ``occupied && test_fresh``. The same
proof now stands in ``tests/proofs`` and runs in P1.

4. Case carries
---------------

``carries`` holds 378 rays, each behind its own kind 0 packet, in uniform
volumes placed at multiples of 0x1000_0000, so that up to 64 bricks can lie
along one axis. It gives each of setup's negations operands that end in a
chosen number of zero bits, as listed below.

==================================  ===========  ==========================================
Term                                Zero bits    Ray
==================================  ===========  ==========================================
box length times tdelta             1 to 20      enters through the far face of a negative
                                                 minor axis
origin times tdelta                 1 to 31      leaves through the far face of its only
                                                 live axis
the same, one in the low 12 bits    1 to 11      as above, so that a carry moves the exit
                                                 time across a unit
t_min, t_max and the entry time     1 to 20      the bound sets the entry or the exit half
                                                 a cell inside the volume
negative origin                     1 to 24      starts half a cell inside through t_min,
                                                 density in the upper half of the brick
==================================  ===========  ==========================================

A scratch model of these negations, all but the entry time's, held each
propagate of their carry networks at 1 in turn, on each axis, and ran the
case through the reference model. The model is not kept in the repository. Every propagate that an operand of the
case can reach changed a result, except two in the negation of the origin
times tdelta at level 1 (bits 6 and 10). Each of those flips a single bit
below bit 12, which setup shifts out, so the two are equivalent.

The L1 model's memory is now sparse, because the bricks of a 64-brick axis
lie far beyond the former 1 MiB image, and a volume's offset is taken modulo
2^48, as the brick address is. A request for an address that holds no brick
in the image is reported. That check failed on a copy of case ``config``
with its first brick removed from ``mem.hex``.

5. Early exit
-------------

The bench measures the early-exit interval that the Design Specification
defines in section 4.4. A probe in every stepping pipe reads ``dreq_valid``,
the grant, the retire, the pipe's steps and its loads. For each retire it
finds the grant of the same ray's read four cycles before, with the cycles
that the read waited at the crossbar, and so the cycle in which its address
issued (cycle 0). The ray's last step in its lane, before or after the
retire, gives the count. The worst count over the rays whose read was
granted in cycle 0 is printed as ``FIGURE early_exit_cycles``. Rays whose
read waited are printed on a line of their own, ``early exit with bank
conflict``, with their worst count and longest wait. A run fails when a
count exceeds the limit (7 by default), plus the wait for a ray that waited.
The assertion in each stepping pipe counts the same two events against
``EXIT_BOUND`` (3), plus the wait.

Sign-off's design check fails a bench that binds into the design::

    fail bench/inside: 1 places where the bench reaches inside the design:
        tb/vtu_tb.sv:149 bind vtu_step_pipe

The probes are therefore compiled only with ``VTU_EARLY_EXIT`` defined, and
a sign-off bench run prints ``early exit not measured``. Built with the
define against a design without stepping pipes (the flattened netlist of M2
with no mutant on), the bench failed with ``no stepping pipe carries a
probe``.

5.1  Change of the count
~~~~~~~~~~~~~~~~~~~~~~~~

Up to commit d90440f the bench counted from the grant of the retiring read,
and the assertion counted from that grant to the ray's next cycle in S1,
against a bound of 5. The specification's 5 cycles and the bench's 3 thus
named different intervals. Both now start in the first cycle of
``dreq_valid`` for the retiring sample and end at the ray's last step. The
runs that compare the two counts are listed below. Each early-exit run is
``make early-exit`` with four threads, and each synthesis is ``make
lane-synth`` with four threads.

=====  ======================================  =======  ==============================
Run    Command                                 Commit   Output folder
=====  ======================================  =======  ==============================
E2     ``make early-exit``                     d90440f  ``build/early_exit_e2``
E3     ``make early-exit``                     fe0380c  ``build/early_exit_e3``
Y1     ``make lane-synth``                     d90440f  ``build/syn_base``
Y2     ``make lane-synth``                     aebda31  ``build/syn_new2``
=====  ======================================  =======  ==============================

The two ways of counting are compared below.

=============================  ================================  ==================================
Item                           E2                                E3
=============================  ================================  ==================================
cycle 0 of the bench           grant of the retiring read        first cycle of ``dreq_valid``
end of the bench's count       last step                         last step
cycle 0 of the assertion       grant of the retiring read        first cycle of ``dreq_valid``
end of the assertion's count   the ray's next S1 cycle           last step, the retire's cycle
                                                                 included
bound of the assertion         5 cycles                          3 cycles, plus the read's wait
rays whose read waited         counted from the grant, mixed in  reported apart
early-exit figure              3 cycles in ten runs              3 cycles in ten runs
=============================  ================================  ==================================

The assertion's change touches check logic only, which drives nothing but
assertions. Y1 and Y2 wrote the same lane netlist, byte for byte, whose
synthesis log counts 55,549 cells, 13,850 of them registers. The top was not synthesized again, since
it holds no stepping pipe and reads the lane as a macro.

5.2  Figures of run E3
~~~~~~~~~~~~~~~~~~~~~~

E3 ended with::

    early exit: 12 runs, 0 fail, largest 3 cycles (limit 7)
    early exit with bank conflict: largest 15 cycles

Its runs are listed below. Runs 10 (case ``dr8``) and 12 (``evict,workload``)
retire no ray in a pipe and give no figure.

===  ======================  ==========  ==========  ==========  ==========  ==========
Run  Cases                   Rays, no    Worst, no   Rays with   Worst with  Longest
                             conflict    conflict    conflict    conflict    wait
===  ======================  ==========  ==========  ==========  ==========  ==========
1    random                  41          3           3           10          7
2    random                  42          3           2           8           5
3    config, carries         55          3           5           7           4
4    dr2, dr9, pending       154         3           2           15          12
5    dr3, slots              119         3           5           11          8
6    dr4, dr7, limits, ties  48          3           4           4           1
7    dr5, sizes, lanes, dr6  79          3           1           4           1
8    dr6                     35          3           2           7           4
9    dr6                     65          3           1           6           3
11   dr10, leaks             206         3           12          8           7
all                          844         3           37          15          12
===  ======================  ==========  ==========  ==========  ==========  ==========

Counts and waits are in cycles. Every ray without a conflict stepped last
in cycle 3 or earlier, as section 4.4 of the Design Specification derives,
and the worst reached 3 in each of the ten runs. Every ray with a conflict
stepped last within 3 cycles of its grant. The assertion held in all twelve
runs, and ``make fourstate`` passed on the same commit with the new check
logic.

5.3  Failures on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check was run on the bad inputs below, each with ``make early-exit``
and its twelve runs. The RTL copies lie in ``build/scratch_exit`` and are
not kept. The late copies delay the retire inside the step pipe, where it
cancels the ray and suppresses the write-back, while the accumulator, the
ray table and the pipe's check logic see it on time.

=====  ===========================================  ============================================================
Run    Input                                        Result
=====  ===========================================  ============================================================
E4     ``EARLY_EXIT_LIMIT=2``                       ``early exit: 12 runs, 10 fail, largest 3 cycles (limit 2)``,
                                                    first error ``ray 0 stepped in cycle 3 after its retiring
                                                    read issued, 0 cycles waiting, limit 2``
E5     step pipe applies the retire 6 cycles late   ``early exit: 12 runs, 10 fail, largest 9 cycles (limit 7)``,
                                                    the assertion fires first (``ray 0 stepped 5 cycles after its
                                                    retiring sample issued``), then BENCH FAIL, and every result
                                                    still matches
E6     as E5, with the simulator's assertions off   the same 10 runs fail on the bench alone, figure 9 in each
E7     step pipe applies the retire 1 cycle late    ``early exit: 12 runs, 5 fail, largest 4 cycles (limit 7)``,
                                                    the five runs with a figure of 4 print BENCH PASS and fail
                                                    on the assertion (``ray 0 stepped 4 cycles after ...``)
E8     ``EXIT_BOUND`` = 2                           ``early exit: 12 runs, 10 fail, largest 3 cycles (limit 7)``,
                                                    each failing on the assertion with BENCH PASS
=====  ===========================================  ============================================================

A first run of the E7 input, on commit d01f915, passed with a figure of 4
and found two holes, both mended before E3. The assertion compared only the
steps before the retire and after it, so a step in the retire's own cycle
went unseen (mended in commit aebda31). The target also read only the
bench's last line, so a failed assertion of the RTL under a passing bench
did not fail it, and the assertion that fired in E1 was seen in the log
only. The target now also needs the simulator's exit status to be 0 (commit
fe0380c). E4 to E8 were run at commit fe0380c.

5.4  Not checked
~~~~~~~~~~~~~~~~

Sign-off's Verilator runs of the bench (B7 and B8) compile the RTL without
evaluating its immediate assertions, so the early-exit assertion is judged
only in the simulator runs of ``make early-exit`` and ``make fourstate``.
The figure comes from the twelve runs of ``design.json``, with 844 rays
without a conflict. The final revision's 5 cycles are derived in the
specification and not measured, since its RTL is not written. The
requirement bounds only rays without a bank conflict, and the bench holds a
ray with a conflict to the limit plus its wait, which no document requires.
The mutants and coverage checks were not run again after the change. The
sign-off bench is the same outside ``VTU_EARLY_EXIT`` and the lane's netlist
is unchanged, but the new check lines of the step pipe can shift the
coverage counts of that module.

6. Coverage
-----------

All six coverage runs passed, with the figures listed below.

=====  ======  ========================  ======================
Run    Level   Lines                     Branches
=====  ======  ========================  ======================
C1     top     99.72% (2,140 of 2,146)   99.38% (636 of 640)
C2     lane    99.44% (1,064 of 1,070)   98.86% (346 of 350)
C3     lane    99.44% (1,064 of 1,070)   98.86% (346 of 350)
C4     top     99.72% (2,140 of 2,146)   99.38% (636 of 640)
C5     top     99.72% (2,140 of 2,146)   99.38% (636 of 640)
C6     lane    99.44% (1,064 of 1,070)   98.86% (346 of 350)
=====  ======  ========================  ======================

The points missed at both levels are the lookup of a cell outside the
ray's volume in the entry unit (``vtu_brick_entry.sv`` lines 232, 416 and
517), which the ray table's exclusion already explains, and the release of
a reset shorter than five cycles in ``vtu_check_start.sv``, which the
minimum reset of 16 cycles rules out.

7. Stray fill beats
-------------------

The Interface Specification (sections 2.5 and 3.4) states that a fill beat
whose tag names a slot with no pending fill is dropped by its lane, and that
its credit is still returned. With ``+stray=P`` the L1 model sends such
beats. In every cycle between two fills in which it holds a credit, it sends
with a chance of P percent one beat of random data to a slot that it can
prove idle. A stray beat uses a credit as a real beat does and is never sent
between two beats of one fill. Run 5 of ``design.json`` carries
``+stray=20``, at both levels.

The L1 model cannot see a lane's pending bits, and a lane allocates a slot
some cycles before its request reaches the L1, so a slot is taken as idle
only when the L1's own request log proves it. Since a lane's slot order last
restarted (a reset, or a kind 0 packet taken with no ray in flight), its
allocation j names slot j while j is below 16, which the bench already
checks. A lane holds at most 8 busy slots (Design Specification, section
4.5), and a slot allocated but not yet requested is busy. With k requests of
the lane seen by the L1 and o of them outstanding, the lane has therefore
made at most k + 8 - o allocations when the beat arrives. While that bound
is at most 16, no slot has been allocated twice, so a slot whose fill was
sent in full and every slot at or beyond the bound is idle. No stray beat is
sent from the cycle in which a kind 0 packet is offered until the order is
known again, nor while a phase drains, so that every credit is back when the
drain counts them.

The existing checks see the stray beats. Each drain requires the L1 to hold
all 8 credits with no request outstanding, the L1 reports a credit beyond 8,
every result is compared with the reference model, and the watchdog ends a
run that stops. A run with ``+stray`` set that sends no stray beat fails.
In B5 and B6 run 5 sent 773 stray beats and took 10,462 cycles, against
10,349 without them in B4. ``make early-exit`` with ``SIM_OUT=build/early_exit_2``
ran the twelve runs in the simulator with the probes. All passed and run 5
sent the same 773 stray beats.

The checks were seen to fail on the scratch inputs below, none of which is
kept. Each input ran in the simulator on the bench of this revision. The
first RTL copy lets the brick store take every beat (``beat_accept =
fill_valid``). The second lets the top owe a credit only for a beat whose
slot is pending in its lane. The third input is an L1 model whose bound is
k, without the margin of 8 - o.

==============================  ==================================  ==============================================
Input                           Run                                 Result
==============================  ==================================  ==============================================
brick store takes every beat    run 5                               BENCH FAIL, 10 errors, the first ``ray
                                                                    00040014 result differs``
brick store takes every beat    ``+case=dr10,leaks +seed=10         BENCH PASS
                                +fill_latency=40``, no strays
stray credit withheld           run 5                               ``phase 0: L1 holds 5 credits when idle, not
                                                                    8``, then no progress with L1 credit 0
stray credit withheld           ``+case=dr10,leaks +seed=10         BENCH PASS
                                +fill_latency=40``, no strays
L1 bound without margin         run 5                               BENCH FAIL, 9 wrong results, 2 stray beats
                                                                    at a pending slot
unchanged RTL and bench         ``+case=limits +seed=6 +stray=1``   BENCH FAIL, ``+stray is set but no slot was
                                                                    ever proved idle``
==============================  ==================================  ==============================================

A scratch probe in the bench read the pending bit of a stray beat's slot in
the cycle in which the beat reached the lane's brick store, five cycles
after it left the L1. With ``+stray=30`` added to all twelve runs on the
unchanged RTL, every run passed and 7,402 stray beats were sent. The probe
matched 7,274 of them at their lane, and none met a pending slot. It did not
match the two beats cut off by a reset, nor a beat that followed another
stray beat to the same slot within five cycles.

8. Not checked
--------------

Sign-off does not measure the early-exit figure. ``make early-exit`` runs
the twelve bench runs of E3 in CI and in ``make signoff``, and section 5.4
lists what it leaves out. The gate-level bench runs of sign-off were not
made in the runs above. The three surviving mutants of the top stay in
sign-off's counts, and so do the four of the lane. P1 proves each of them
unobservable, within the limits that section 9 lists. ``make proofs`` is not
part of ``make ci``.

Stray beats go only to the slots that the rule of section 7 proves idle.
A lane gets none once more than 8 of its fills have been sent since its
order restarted, nor after a kind 0 packet taken with rays in flight, so a
stray beat never meets a slot that has been allocated twice since the order
restarted, and the later part of a long case sends none. Stray beats always carry
``fill_tag[7]`` at 0, none is sent while the block is idle, and only run 5
sends them.

9. Proofs of the survivors
--------------------------

Each survivor of both levels is proved unable to change a port of its level
by k-induction (smtbmc with Yices) on the unchanged RTL. ``make proofs``
writes the mutated and faulty copies under ``build/proofs/src`` with
``tests/proofs/mutate.py``, then runs every task of the proof files in
``tests/proofs`` one after the other. It exits non-zero when a proof fails
or stays undecided, or when a fault or reach task does not end as its file
expects. The copies repeat the changes of sections 2 and 3, since the
mutated netlists of sign-off were not kept.

Two forms are used. A miter holds the original module and the mutated copy
on the same inputs and compares every output in every cycle. Both copies
power up alike, and every register that reaches an output is paired with
its copy, so that the induction starts from matched states. An invariant
binds a property module into the original, which keeps a register that
follows the mutant's rule for the changed flag. The proof shows that this
register equals the design's own wherever the design reads the flag, so the
mutant's state equals the original's in every cycle. Where a flag is read
was found by reading the RTL, and the lines are named below. The ICG cell is
modelled by a latch and an AND, and each flop behind it becomes a flop with
an enable. The RTL's own assertions are removed, as sign-off removes them
from the mutants.

The proofs are listed below with their scope and assumptions. A proof that
holds from the first reset makes no claim before it, when the mutant and
the original hold the same power-up state anyway.

======  =====  ============================  ===========================================  ============  ================================
Mutant  Level  File in ``tests/proofs``      Form                                         Holds from    Assumption
======  =====  ============================  ===========================================  ============  ================================
2       top    ``top_02_behind.sby``         miter of ``vtu_step_pipe``                   power-up      none
14      top    ``top_14_bank_enable.sby``    miter of the crossbar and its four banks     power-up      none
17      top    ``top_17_drain.sby``          invariant of ``vtu``                         first reset   none
18      lane   ``lane_18_retired.sby``       invariant of ``vtu_lane``                    first reset   none
29      lane   ``lane_29_resume.sby``        invariant of ``vtu_lane``                    first reset   none
96      lane   ``lane_96_wake_slot.sby``     miter of ``vtu_brick_store``                 first reset   fill order, sections 2.5 and 7.3
109     lane   ``lane_109_test_saved.sby``   invariant of ``vtu_step_pipe``               first reset   none
======  =====  ============================  ===========================================  ============  ================================

The tasks of P1 ended as listed below. Depth is the induction length, and
the seconds are the wall-clock time of each task, each with two solver
processes. The whole run took 348 s. Every bad input gave a counterexample,
found in the base case at the step named.

======  ======  =====  =======  ===============================================  ===================================
Mutant  Proof   Depth  Seconds  Bad input                                        Result
======  ======  =====  =======  ===============================================  ===================================
2       PASS    2      79       ``behind[0][1]`` inverted, which ``follow``      FAIL in 2 s, outputs differ at
                                reads                                            step 1
14      PASS    2      2        banks enabled only for fills                     FAIL in 2 s, read words differ at
                                                                                 step 2
17      PASS    2      1        ``drain_count`` reset to 7                       FAIL in 1 s at step 2
18      PASS    2      18       step pipe whose ``smp_valid`` has no reset       FAIL in 20 s at step 1, in-flight
                                                                                 count
29      PASS    2      19       entry unit that offers context 7 in every        FAIL in 16 s at step 2, a picked
                                cycle                                            context that does not wait
96      PASS    3      51       wake slot loaded with ``fill_slot ^ 1``          FAIL in 2 s at step 20
96                              the same miter without the fill order            FAIL in 3 s at step 20
109     PASS    3      2        ``test_saved`` loaded from ``occupied &&         FAIL in 2 s at step 5
                                test_fresh``
======  ======  =====  =======  ===============================================  ===================================

Mutant 2 inverts ``s2_behind[0][0]``, which the move mask reads only for two
different axes (``vtu_step_pipe.sv`` line 283), so never. The miter pairs
every register bar that bit, and needs no reset.

Mutant 14 enables every density bank in every cycle. The miter holds both
copies of the crossbar, the gold copy with the four banks of the macro's
simulation model wired as in the lane. The mutant's banks read the same
memory words, which is sound because the miter also proves that both copies
write the same word to the same address in every cycle. A bank's read
register may differ, but not in a cycle in which the crossbar takes its
word. Grants and read words are equal, so the rest of the lane sees the
same inputs, and only the banks' enable pins differ.

Mutant 17 holds bit 0 of ``drain_count`` at 0 in the compare with 6. The
lanes and the top's units are black boxes with free outputs, since the reset
pipeline and the drain counter read none of them. The invariant shows that
``drained`` as the mutant computes it equals the design's, and the count
moves only while ``drained`` is 0, so the counts are equal too.

Mutants 18 and 29 rest on invariants of the whole lane, which need no
assumption on its inputs (``lane_contexts_props.sv``). A served context is
held by exactly one stage of the entry unit, a staged one by one staged
entry, and one in a pipe by one ring position or the write-back of one pipe.
A picked context waits with no sample in flight. The in-flight count of
each context equals its stalled tests, drops, reads, samples, adds and done
pulses, and all of these lie in one pipe, the pipe that holds the ray if
any. A free, served, parked, ready or staged context has no sample in
flight, and the dispatch target is free. A pipe's write-back waits with s1
empty, and a fresh test's ray is still in its ring.

On these invariants, mutant 18's ``retired[1]``, which keeps its value
through a reset, equals the design's whenever the context is not free, and
whenever it is read. The flag is read by each accumulator for its sample and
add stages (``vtu_accumulator.sv`` lines 57 and 96) and by the result capture
(``vtu_ray_table.sv`` line 647). The add stage's discard bit is loaded in
every cycle but used only with a valid add stage. The entry unit's copy of
the flag (line 493) feeds only its assertion at ``vtu_brick_entry.sv`` line
763, which the mutants leave out. Mutant 29's ``resume[7]``, set by its
result, likewise equals the design's whenever the context is not free and
whenever a take reads it (``vtu_ray_table.sv`` line 492,
``vtu_brick_entry.sv`` lines 165 and 219).

The reach tasks show that the proofs meet the mutated state. For mutant 29
the flag differed at step 16, after eight dispatches and the result of
context 7, and context 7 was dispatched again at step 17 (109 s). For
mutant 18 the flag differed at step 1, from a power-up value that the mutant
keeps through the first reset, and context 1 was dispatched at step 2
(16 s). A cover of a retire of context 1 followed by a reset was stopped at
step 27 after 10 minutes without an answer, and is not kept. The scratch
probes of section 3 saw that state in the bench runs.

Mutant 96 loads ``wake_slot`` in every cycle but that of the last beat. Its
outputs are compared in every cycle, bar ``wake_slot`` while ``wake_valid``
is 0, since the ray table's wake decode and the entry unit's woken test read
it only with ``wake_valid`` (``vtu_ray_table.sv`` line 214,
``vtu_brick_entry.sv`` line 505). The proof assumes that from the beat after
the first of a fill to its last beat the slot input does not change. This
follows from the fill order of the Interface Specification, section 2.5, from
its section 7.3, under which no fill requested before a reset arrives after
it, and from the top's column register, which loads only with a beat for one
of its two lanes (``vtu_brick_fetch.sv`` lines 164 to 182). The lane starts
with a reset (section 7.1). Without the assumption the miter fails at step
20, where beats to several pending slots are interleaved and the slot
changes just before the last counted beat.

Mutant 109 holds ``test_saved`` at 1, which is read only for a stalled test
(``vtu_step_pipe.sv`` line 528). The invariant is that of section 3.

The proofs leave the following unchecked. Where each changed flag is read,
and that no other logic reads it, rests on reading the RTL. The fill-order
assumption of mutant 96 is stated at the brick store and was not proved from
the top's ports. Mutants 2, 14, 96 and 109 are proved on one module, which
covers every instance of it. The copies repeat the written descriptions of
the mutants, not sign-off's own netlists.

10. A fault in setup's empty test
---------------------------------

Setup takes an interval as empty when tau_enter >= tau_exit, a signed
compare of 40 bits that stage 16 of ``vtu_ray_setup`` splits at bit 20. It
compares the upper halves (bits 39 to 20) for less-than and for equality and
the lower halves for at-least, and stage 17 joins the three. A one-line fault
that compares the upper half of tau_enter with bits 38 to 20 of tau_exit
(``rtl/vtu_ray_setup.sv`` line 1514) passed every bench run at commit
1163e79. The narrowed operand gets a zero at bit 39, so the equality fails
whenever tau_enter is negative. An empty interval whose ends both lie below
zero within one upper half is then taken as not empty, and the lanes walk it
from tau_enter. One upper half spans 2^20 units of tau, which is 256 voxel
units for a direction whose largest component has a magnitude of 1 to 2.

No case held such an interval. The model's setup, run over the 21 cases of
1163e79, gave 164 empty rays, 38 of them with tau_exit below zero and none
with both ends below zero in one upper half. Case dr7 now has five more rays
in its group of intervals, listed below with their ends in tau units from
the model. Four are empty. The fifth has its ends in the same upper half the
other way round, so it is walked, and it checks the lower half's compare in
the other direction.

==========  ===============  ===============  =====  =====  =========  ========  ======
Ray         Origin           Direction        t_min  t_max  tau_enter  tau_exit  Model
==========  ===============  ===============  =====  =====  =========  ========  ======
0x000800aa  (4.5, 5.5, 6.5)  (1, 0.5, 0.25)   -2     -2     -8,192     -8,192    empty
0x000800ab  (4.5, 5.5, 6.5)  (1, 0.5, 0.25)   -2     -3.5   -8,192     -14,336   empty
0x000800ac  (4.5, 5.5, 6.5)  (1, 0.5, 0.25)   -3.5   -2     -14,336    -8,192    walked
0x000800ad  (20, 5.5, 6.5)   (1, 0, 0)        -3     +inf   -12,288    -16,380   empty
0x000800ae  (-4, 5.5, 6.5)   (-1, 0, 0)       -3     +inf   -12,288    -16,380   empty
==========  ===============  ===============  =====  =====  =========  ========  ======

The runs below were made on commit 1163e79 with the new case, each RTL copy
in a folder of its own outside the repository. K1 to K6 are bench run 6
(``+case=dr4,dr7,limits,ties +seed=6``) in the simulator, K7 and K8 are
sign-off's bench at each level.

=====  ===============================================  ===================================================
Run    Input                                            Result
=====  ===============================================  ===================================================
K1     base RTL                                         BENCH PASS
K2     the fault, with dr7 as at 1163e79                BENCH PASS
K3     the fault                                        ``BENCH FAIL: 4 errors``, rays 0x000800aa, ab, ad
                                                        and ae
K4     the other operand narrowed (bits 38 to 20 of     ``BENCH FAIL: 4 errors``, the same rays
       tau_enter against bits 39 to 20 of tau_exit)
K5     final revision's copy                            BENCH PASS
K6     final revision's copy with the fault             ``BENCH FAIL: 4 errors``, the same rays
K7     ``signoff run ... --only lock,design,bench``,    bench 15 of 15 at both levels (104 s and 97 s)
       ``vtu`` and ``vtu_lane``
K8     ``make final-signoff-function``                  bench 15 of 15 at both final levels (83 s and 90 s)
=====  ===============================================  ===================================================

Under the fault the bench reports the results below against the model's
transmittance 1, first hit +inf and exit +inf. Ray 0x000800aa has a zero
interval and returns at once with exit -2. The others get the wrapped
length of a negative interval, about 2^20 voxel units, and run to the
volume's far face.

==========  =============  ==============  ===============
Ray         Transmittance  First hit       Exit
==========  =============  ==============  ===============
0x000800aa  1              +inf            -2
0x000800ab  0.000764487    -1.50024414     1,048,572.5
0x000800ad  1              +inf            1,048,572
0x000800ae  1              +inf            1,048,572
==========  =============  ==============  ===============

The other cases gave the same files when the generator was run again, and
``make final-cases-patch`` wrote ``eco/final/cases.patch`` unchanged, since
dr7 carries no kind 1 packet. ``vtu_model.py check`` passed on all 21 cases.

The fault is not among the mutants that sign-off draws, so its mutants
counts cannot show it. Run R9 (Sign-off runs, section 15) ran the new case
in the whole sign-off runs of all four levels, on RTL and netlists, with
coverage and mutants. The counts were unchanged: lane 28 of 30 and 18 of
20, top 27 of 30 and 20 of 20.
