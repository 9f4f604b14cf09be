.. ============================================================================
.. mutants.rst: mutant survivors of the top and the early-exit figure
.. ============================================================================

Mutants of the top and the early-exit figure
============================================

Four mutants of the top survived the bench of commit dfdc2f9. One of them,
in the carry network of setup's box term, changes results that no case
reached, and the new case ``carries`` now reaches it. The other three change
nothing that a port can show. Every run below was made on the RTL of
dfdc2f9 with four threads, each sign-off run in its own output folder.

=====  ==========================================================  ========================
Run    Command                                                     Bench
=====  ==========================================================  ========================
M1     ``signoff run signoff/vtu.toml --only mutants``             the bench of dfdc2f9
M2     ``signoff run signoff/vtu.toml --only mutants``             with case ``carries``
M3     ``signoff run signoff/vtu_lane.toml --only mutants``        with case ``carries``
B1     ``signoff run signoff/vtu.toml --only design,bench``        with case ``carries``
B2     ``signoff run signoff/vtu_lane.toml --only design,bench``   with case ``carries``
C1     ``signoff run signoff/vtu.toml --only coverage``            with case ``carries``
C2     ``signoff run signoff/vtu_lane.toml --only coverage``       with case ``carries``
E1     the twelve bench runs in the simulator, built with          with case ``carries``
       ``VTU_EARLY_EXIT``
=====  ==========================================================  ========================

1. Results
----------

The counts of the two mutants runs of the top are listed below. M2 drew the
same mutants as M1.

=======================  ==========  ==========
Draw                     M1          M2
=======================  ==========  ==========
all (bar 26 of 30)       26 of 30    27 of 30
control (bar 14 of 20)   20 of 20    20 of 20
=======================  ==========  ==========

Mutant 5 is caught in M2 by the run ``case=config,carries,seed=3``. M3 gave
28 of 30 and 18 of 20 for the lane. Its four survivors lie in the ray
table's register array and resume flag, the wake slot and the held test.
Both levels' design and bench checks passed in B1 and B2, and the workload
still gives 12,619 steps per 1,000 cycles.

2. Survivors
------------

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
because the design is too large, so the three reasons above rest on reading
the RTL. A bench assertion could not catch mutant 14 either. Mutants are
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

3. Case carries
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

4. Early exit
-------------

The bench counts a ray from the grant of its retiring sample's density read
at the crossbar (cycle 0) to the last cycle in which a pipe moves it to
another cell. The probes sit in every stepping pipe and read the grant, the
retire, the moves and the loads. They also check that each retire follows
the same ray's grant by four cycles. Sign-off's design check fails a bench
that binds into the design::

    fail bench/inside: 1 places where the bench reaches inside the design:
        tb/vtu_tb.sv:149 bind vtu_step_pipe

The probes are therefore compiled only with ``VTU_EARLY_EXIT`` defined, and
a sign-off bench run prints ``early exit not measured``. In E1 the figure
was 3 cycles in ten runs, against the limit of 7. The runs with cases
``dr8`` and ``evict,workload`` retire no ray, so they give no figure. Built
with the define against a design without stepping pipes (the flattened
netlist of M2 with no mutant on), the bench failed with ``no stepping pipe
carries a probe``.

The check was seen to fail twice. ``+early_exit_limit=2`` on ``+case=config
+seed=3`` gave ``FIGURE early_exit_cycles 3`` and ``BENCH FAIL``. A scratch
copy of the RTL whose step pipe applied a retire six cycles late gave a
figure of 9 and failed, while every result still matched. The RTL's own
assertion also fired there.

5. Coverage
-----------

C1 and C2 both passed, with the figures listed below.

=====  ======  ========================  ======================
Run    Level   Lines                     Branches
=====  ======  ========================  ======================
C1     top     99.72% (2,140 of 2,146)   99.38% (636 of 640)
C2     lane    99.44% (1,064 of 1,070)   98.86% (346 of 350)
=====  ======  ========================  ======================

The points missed at both levels are the lookup of a cell outside the
ray's volume in the entry unit (``vtu_brick_entry.sv`` lines 232, 416 and
517), which the ray table's exclusion already explains, and the release of
a reset shorter than five cycles in ``vtu_check_start.sv``, which the
minimum reset of 16 cycles rules out.

6. Not checked
--------------

The early-exit figure is not part of sign-off or of ``make ci`` until a
target runs E1. The gate-level bench runs of sign-off were not made. The
three surviving mutants of the top stay, and so do the four of the lane.
