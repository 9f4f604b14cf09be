Sign-off runs
=============

The runs of the sign-off command on routed layouts are listed below with
their verdicts and the checks that failed. A whole run takes all checks of a
level; the routed runs take the checks that CI takes on a routed level
(placement, macros, grid, routing, constrained, sdc, exceptions and slack).
The whole runs used 4 threads (3 for the top) up to R5, and 8 for the lane and 10
for the top in R6 and R7; the others used 3 or 4, and 6 for the final lane's
runs.

========  ============  ==============  =======================  ==============================================
Run       Layout        Checks          Verdict                  Failed
========  ============  ==============  =======================  ==============================================
lane L5   L5, 97cbf04   whole           FAIL, 22 passed          gatesim, structure, routing, clocks,
                                                                 electrical, record
lane L7   L7, efd5569   whole           FAIL, 25 passed          clocks, electrical, record
top T18   T18, fe9c6b5  routed          FAIL, 7 passed           slack
top T19   T19, f1fbe91  slack, clocks,  FAIL, 2 passed           slack
                        electrical
lane L9   L9, f1fbe91   whole           PASS, 27 passed          none
top T19   T19, f1fbe91  whole, stopped  stopped at 1,968 s       structure, rtl (error)
top T21   T21, f548320  routed          OPEN (slack pending)     slack
top T26   T26, e27b9e6  routed, size,   FAIL, 10 passed          slack (only the stale pending row)
                        electrical,
                        clocks
lane R2   L10, c947d77  whole           PASS, 26 passed          none
top R2    T26, c947d77  whole           FAIL, 26 passed          ir, drc
top T27   T27, d426a44  ir              PASS, 1 passed           none (lanes' power left out)
top T27   T27, d426a44  routed          PASS, 8 passed           none
lane R3   L10, 73679cd  whole           PASS, 27 passed          none
top R3    T28, 73679cd  whole, stopped  stopped near 2,100 s     constrained (error, full disk)
top R3    T28, 73679cd  whole           FAIL, 27 passed          ir, clocks
top T29   T29, a043ce6  routed,         PASS, 11 passed          none
                        clocks, power,
                        ir
lane R4   L10, 795c7d6  whole           PASS, 28 passed          none
top R4    T29, 795c7d6  whole, killed   killed at 2,900 s        out of memory; drc and 10 others not judged
top T30   T30, 795c7d6  power, ir       PASS, 2 passed           none (lanes' power 0 without macro_mw)
top T30   T30, 2be51ba  power, ir       PASS, 2 passed           none (lanes at 462.12 mW)
top T31   T31, d81b934  clocks          PASS, 1 passed           none (port registers within 14.9 ps)
top T31   T31, d81b934  routed          PASS, 8 passed           none (setup +12.1 ps, hold +10.1 ps)
top T29   T29, a043ce6  drc             not finished             --
lane R5   L12, 7fba377  whole           PASS, 28 passed          none
top R5    T31, 7fba377  whole, stopped  stopped after about 3 h  ir; drc stopped at 109 of 541 windows
lane H3   H3, c00ab6c   routed, clocks  PASS, 9 passed           none (setup +31.4 ps, hold +12.6 ps)
top T33   T33, 24b8f40  slack, ir       slack PASS               ir not finished (setup +14.0, hold +10.2 ps)
lane RF1  FL1, 076f687  whole           OPEN, 28 passed          goals (early-exit figure, pending as tool)
top T33   T33, 24b8f40  power, ir       PASS, 2 passed           none (0.705% VDD, 0.548% VSS)
lane R6   L12, fcecf4e  whole           PASS, 28 passed          none
top R6    T33, fcecf4e  whole           PASS, 29 passed          none
top T34   T34, fa4d325  slack, clocks,  FAIL, 2 passed           slack (setup -10.1 ps at func SS); clocks
          and margin    electrical,                              not finished when recorded
                        routing
top T35   T35, fa4d325  slack,          FAIL, 1 passed           slack (setup -7.8 ps at func SS); routing
          and margin    electrical,                              not finished when recorded
                        routing
lane RF2  FL1, fa4d325  release,        stopped at 12 minutes    design (first form of the figure's code)
                        stopped
lane RF2  FL1, 628734f  design, bench,  design and bench PASS    goals: early exit 5; die area not measured
                        goals                                    in an ``--only`` run
lane R6   L12, f53ec49  whole,          PASS, 29 passed          none
                        ``--release``
lane RF2  FL1, f53ec49  whole,          FAIL, 29 passed          record (no recorded early-exit figure)
                        ``--release``
top T36   T36, 0aa82f9  slack,          PASS, 2 passed           none (clocks stopped unfinished)
          working copy  electrical,
                        clocks
lane R7   L12, 1b5d569  whole           PASS, 28 passed          none
top R7    T36, 1b5d569  whole           PASS, 29 passed          none
lane FL1  FL1, 1b5d569  whole,          PASS, 29 passed          none (early exit 5 cycles recorded)
                        ``--record``
top FT3   FT3, 1b5d569  whole,          PASS, 30 passed          none
                        ``--record``
lane FL1  FL1, 891c3c1  whole,          stopped at 3 minutes     ended by the memory guard
                        ``--release``
lane FL1  FL1, 4a9a517  whole,          PASS, 30 passed          none
                        ``--release``
top R7    T36, 160336a  whole,          PASS, 30 passed          none (record 16 of 16)
                        ``--release``
========  ============  ==============  =======================  ==============================================

1. Lane
-------

The first whole run of the lane (L5, 46 minutes) failed six checks. Each
failure and its fix is listed below.

=============  =================================================  ======================================
Check          Report                                             Fix
=============  =================================================  ======================================
structure      unread input ``disp_data[315]``                    listed under ``[[allow]]``: the bit is
                                                                  reserved and the top drives 0
routing        4 M4 spacing faults at the lowest output pin of    macros of a column 2.16 um apart
               each upper macro of a column
gatesim        every run stopped in its first cycles:             assertions start after five cycles of
               ``lane 1 returns a result with no ray counted``    reset (``vtu_check_start``)
clocks         clock slew 60.9 ps at TT on 10 pins (limit 60)     leaves that carry an SRAM clock pin
                                                                  get a BUFx16f
electrical     slew 0.336 ns on 21 pins (limit 0.32)              slew margin 20%, and the scan enable
                                                                  tree repaired with scan_en free
record         no row in ``runs/signoff.csv``                     whole runs of ``make signoff`` record
=============  =================================================  ======================================

The gate-level runs failed in the top's RTL around the lane, not in the lane
netlist. Sign-off starts them from random register values, and the top's
assertions judged the dispatch counts before the reset had passed the reset
pipeline. The RTL bench failed in the same way when it was built with random
start values, and passed once the checks waited for the reset.

In L7 (44 minutes) gatesim, structure and routing passed, and the two slew
checks still failed::

    fail slew/func/TT: 62.389 ps (at most 60), u_ray_table.capture_tau[7]$_DFFE_PP_/CLK; 3 of 13850 pins over
    fail slew/func/SS: 9 pins over; worst rebuffer974/A 0.3469 ns (at most 0.32)

The nine pins lay behind one INVx1 of the scan enable tree, which timing
repair had put in after the design repair. The flow holds scan_en by case
analysis, which hid the tree from the slew repair. After the tree was
repaired with scan_en free, ``--only clocks,electrical`` on a trial lane
passed electrical. The three clock pins sat on the leaf that the SRAM clock
pin of an occupancy copy joins after the tree. A trial with smaller sink
clusters made it worse (60 pins at 75.5 ps), since the leaves were weaker.
The leaf buffer of such a net is now a BUFx16f. In L7 slack passed at every
corner, with setup +25.2 ps and hold +6.7 ps, and coverage, mutants, equiv,
rtl, crossings, power, ir (VDD and VSS within 1.5%), drc and lvs passed.

Run L9 (54 minutes, ``--record``) gave ``SIGNOFF PASS vtu_lane`` with 27
checks passed and 7 not applicable (frozen, antenna, rebuilt, levels, goals,
faults, record), on the lane of commit f1fbe91. Its figures, written to
``runs/signoff.csv``, are listed below.

=====================================  ==========================
Figure                                 L9
=====================================  ==========================
setup slack, worst of modes, corners   +25.7 ps (func, SS)
hold slack, worst of modes, corners    +0.2 ps (func, FF)
power on the workload                  57.5 mW, 38.3 mW of it in
                                       the six SRAMs (estimate)
static IR drop                         0.615% (4.3 mV), limit 1.5%
synthesized cells                      55,920
cell area                              11,142 um2 of a 22,386 um2
                                       core
mutants (all, control)                 27 of 30, 18 of 20
=====================================  ==========================

The four lane mutants that survive change nothing that an output can show:
two constants in the address of a register array whose entries are written
again before they are read, the wake slot taken a cycle early from a fill
that is never interleaved, and a held test that is read only when occupied.

2. Top
------

The routed checks of T18 (33 minutes) failed only slack::

    fail setup/func/SS: -0.09823 ns (at least 0), scan_in[1] to u_lane_0/scan_in[1]; 54 of 58908 endpoints miss, by 2.072 ns in all
    fail output_setup/func/SS: -0.025603 ns (at least 0), u_lane_7/scan_out[3] to scan_out[31]; 1 of 232 endpoints miss

Hold passed at every corner. The failing endpoints are wires of 350 to
450 um with no logic: the fetch's column registers from the centre register,
the ray pins into their registers, the lanes' result outputs into the
dispatch counts and the collector, and the scan inputs into the lanes. T18
had 29,349 hold buffers from the repair at global route. T19 repairs hold at
the tree stage only, and sign-off read::

    fail setup/func/SS: -0.046209 ns (at least 0), ray_data[133] to u_ray_port.g_input_side.pin_data_q[134]$_DFF_P_/D; 42 of 58908 endpoints miss, by 0.6014 ns in all
    fail hold/func/FF: -0.012068 ns (at least 0), fill_data[212] to fill_data_q[212]$_DFF_P_/D; 20 of 58908 endpoints miss, by 0.1382 ns in all

The clocks and electrical checks passed on T19. The hold misses are input
ports into their first register, whose clock arrives later on the extracted
tree than on the tree stage's estimate. They are open, and an ECO on the
routed database is the planned fix.

The first whole run of the top (T19, 3 threads) ran beside CI's own runs
and was stopped at 1,968 s, when the machine's free memory fell under 4 GB.
By then lock, design, equiv, grid, placement, macros, crossings, lvs, power,
electrical, parasitics, corners and bench had passed. Two checks failed::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": fill_tag[7]
    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

``fill_tag[7]`` is the reserved bit of the fill tag and is now listed under
``[[allow]]``. The memory cells were the two spare words of the request and
result port buffers, an array written from two processes. Each word is now a
register of its own (commit f548320), and the RTL reading of the top leaves
no memory cell.

T21 is the top routed on a clean clone from the RTL with the port buffers'
spare words as registers (commit f548320), with the lane of L9. Its routed
checks passed but slack, which read::

    fail setup/func/SS: -0.038716 ns (at least 0), u_fetch.centre_data[22]$_DFF_P_/QN to u_fetch.g_column[0].data_q[22]$_DFF_P_/D; 13 of 58908 endpoints miss
    fail hold/func/FF: -0.044328 ns (at least 0), fill_data_q[185]$_DFF_P_/QN to fill_data_q[186]$_DFF_P_/SI; 579 of 58908 endpoints miss, by 4.354 ns in all

Setup improved on T19, but hold at the fast corner missed on 579 scan links
of the fill port registers, where T19 missed on 20 input ports. With hold
repaired only at the tree stage, the hold outcome depends on how the tree
meets the routed wires, so a hold ECO on the routed database with sign-off's
parasitics is the next step.

3. Release run R2
-----------------

R2 is ``make signoff`` on a clean clone of commit c947d77 at 8 threads. It
rebuilt both levels from their sources to the layouts of L10 and T26, to the
last digit of the flow's figures, and ran the whole sign-off of each level
with ``--record`` (the lane with 6 jobs in 34 minutes, the top with 4),
then the project's own checks. The lane gave::

    SIGNOFF PASS vtu_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

with setup +32.8 ps at SS, hold +9.5 ps at FF, 0.615% on VDD and 0.563% on
VSS, 57.8 mW, 28 of 30 and 18 of 20 mutants, 99.4% of lines and 98.9% of
branches, and 24 of 24 gate-level runs. The lock check is not applicable in
a clone outside the work folder, which has no lock to compare with. The
top's run failed only ir::

    fail drop/VDD: 3.5934 % (at most 1), 25.2 mV at u_lane_3 (638.622, 85.503)
    fail drop/VSS: 4.1977 % (at most 1), 29.4 mV at u_lane_6 (463.998, 290.493)

The cause and the denser M8 and M9 straps that mend it are given in
``top_routed.rst``, section 8. On the rerouted top T27 the ir check passed
(0.508% and 0.598%), as did slack (setup +12.6 ps, hold +7.0 ps),
placement, grid, macros, routing, constrained, sdc and exceptions. The drc
check, on 541 of the die's 2,701 windows, read::

    fail rule/M6.W.2: 333 of 'Max. vertical width of M6 : 640nm' at (303.78, 175.88) ...
    fail rule/V6.S.1-2-3: 21941 of 'Min. spacing between V6 : 45nm' at (303.75, 175.35) ...

Both lie in the top grid's via stacks from the M5 straps to the M8 straps,
which pass M6 in the spine. pdngen laid the V6 cuts of these stacks at its
own pitch and an M6 pad as tall as the M8 strap (1.6 um). The lanes' grid
joins M6 to M7 with a cut pitch of 78 nm and has no such stack. T27 keeps
the stacks, now twice as many, and is listed in ``signoff/pending``; the
fix (a cut pitch of 78 nm and M6 pads within 640 nm) is not made yet. The
lane's drc passed with 0 judged markers.

The project's own checks of R2 had not run when this record was written.
They were run on L10 and T27 instead: flat timing met in both modes and at
both corners (func SS setup +9.96 ps, hold +1.86 ps), scan shift passed 4 of
4 and 36 of 36 chains, the four-state run and 8 random starts passed, the
SLVT share was 5.3% in the lane, 14.9% at the top and 7.0% over the block,
and the IR sum gave 1.12% on VDD and 1.16% on VSS (lane of R2, top of T27).

4. Release run R3
-----------------

R3 is ``make signoff`` on a clean clone of commit 73679cd at 8 threads,
placed beside the other work folders, so that the lock check compared the
limits. It rebuilt both levels to the layouts of L10 and T28, to the last
digit of the flow's figures, in about 15 minutes. The lane gave::

    SIGNOFF PASS vtu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with the figures of R2 (setup +32.8 ps, hold +9.5 ps, 0.615% and 0.563%,
57.8 mW, 28 of 30 and 18 of 20 mutants, 99.4% and 98.9% coverage, 24 of 24
gate-level runs) and lock passed. About 35 minutes into the top's run the
root disk filled, the constrained check stopped with an error, and the run
was ended. Old build folders were removed, and ``make signoff-top`` and the
own-check steps of ``make signoff`` were run again in the same clone, with
the layouts unchanged. The top's run gave::

    fail port_skew/func/SS/clk: 0.066063 ns (at most 0.041665), u_ray_port.g_input_side.pin_data_q[30]$_DFF_P_/CLK at 0.6106, mean 0.6766; 125 of 767 port registers over
    fail drop/VSS: 2.0367 % (at most 1), 14.3 mV at u_lane_7 (638.622, 290.493)
    SIGNOFF FAIL vtu (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup was +15.8 ps and hold +9.4 ps, the block drew 475.7 mW, and gatesim,
mutants (27 of 30, 20 of 20), coverage (99.7% and 99.4%), lvs, equiv and
levels passed. The drc check passed on all 541 windows with 0 judged
markers, so the via stacks of commit 45ae469 mend R2's M6.W.2 and V6.S
misses. The drc check took 167 minutes at 4 jobs beside other runs.

The ir miss and its cure are described in ``top_routed.rst``, section 8.
The clocks miss is new: in R2, on T26, every port register lay within the
limit. The port registers of the south edge get their clock from the top's
tree, whose register latency spreads by 184.2 ps at SS in R3, and the tree
of T28 placed some of them 66 ps early. It is open.

The own checks of that pass all passed. Flat timing with all eight lanes met in
both modes at both corners (func SS setup +15.99 ps, hold +13.60 ps, func
FF hold +10.10 ps). Scan shift passed 4 of 4 chains of the lane and 36 of
36 of the top (136,806 flops). The four-state run and 8 random starts
passed, the early-exit runs passed (their bench then counted from the
grant of the retiring read), both routed netlists were proved equal to the
RTL, and the floorplan check passed on both routed levels. The SLVT share was 5.3% in the lane, 7.1% at the top and
5.6% over the block. The clock figures gave a register latency of 308.7 to
387.2 ps in the lane and 557.9 to 742.1 ps at the top, at SS. The hand-off
views were written (``make handoff``). The IR sum was left out of this
pass, since it reads the top's ir figure. With the top's 2.04% and the
lane's 0.563% it gave 2.60% on VSS, over the 2.5% limit, when it was run
after the top's run (1.58% on VDD passes). It stands in ``signoff/pending``
under ``ir_sum``.

T29, with the new grid, was judged by ``--only`` runs. Its routed checks,
slack and power passed. Its ir check, on a scratch copy of the
configuration that names the lane's 57.765 mW, gave 0.705% on VDD at a lane
and 0.681% on VSS at a clock buffer in the spine. Setup was +10.6 ps, hold
+10.8 ps, and the port registers' clock spread 31.5 ps at SS, so clocks
passed. The flow does not hold that spread, and a later tree may miss. Its
drc check had not finished when this record was written.

5. Release run R4
-----------------

R4 is ``make signoff`` on a clean clone of commit 795c7d6 at 8 threads,
placed beside the other work folders. That commit takes the clock tree back
to the platform's estimates, so R4 rebuilt the lane of L10 and the top of
T29, to the last digit of the flow's figures (top +19.26 ps setup and +12.20
ps hold, 133,689 cells), in about 17 minutes. The lane's run took 77 minutes
beside other work and gave::

    SIGNOFF PASS vtu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +32.8 ps, hold +9.5 ps, 57.765 mW and 55,543 synthesized cells,
as in R3. The goal on the die area, new in the locked limits, passed at
23,700 um2 against a maximum of 23,700.

The top's run passed lock, size, design, structure, placement, crossings,
grid, equiv, macros, coverage, bench, power, rtl, lvs, electrical,
parasitics, slack and corners. After 48 minutes, with 14 of the 541 drc
windows done, the machine ran out of memory and the kernel ended the
run's main process::

    Out of memory: Killed process 32466 (python3) total-vm:15779780kB, anon-rss:12017856kB
    make[1]: *** [Makefile:488: signoff-top] Killed

Three ``--only`` runs of the clock tree study and the final revision's
layout runs were on the machine beside it. The top's drc, ir, clocks, sdc,
constrained, exceptions, routing, gatesim, mutants, levels and goals checks
were therefore not judged in R4, and the top has no verdict from it. The
own-check steps of ``make signoff`` then ran on the same layouts and all
passed but the IR sum, which found no report of the top's run::

    make signoff: failed: signoff-top ir-sum

The floorplan check met every target at both routed levels. Both routed
netlists were proved equal to the RTL. Flat timing with all eight lanes met
in both modes at both corners (func SS setup +9.24 ps and hold +9.19 ps,
func FF hold +10.10 ps). The top's register latency at SS lay between
576.97 and 731.03 ps and the lanes' between 308.67 and 387.22 ps. The SLVT
share was 5.3% in the lane, 12.0% at the top and 6.5% over the block. Scan shift passed every chain of the lane and
all 36 of the top (136,806 flops), the four-state run and 8 random starts
passed, the early-exit runs gave 3 cycles in 12 runs, and ``make handoff``
wrote both levels' views.

The lane's power of R4 is named in the top's configuration (``[power]
macro_mw``), because an ``--only`` run gives a hardened block no power
otherwise. On T30 such a run, with the lane's run named only as the macro's
report, gave each lane 0 mW, and the IR sum failed on its report::

    FAIL  top: the top's run gives its lanes 0.000 mW, under 8 x 57.765 mW of the lane's own run, so its drop lacks the lanes' current

The same run with ``macro_mw`` gave the lanes 462.12 mW and read 0.70% at
the lanes' supply pins. Its worst node stayed at a clock buffer of the
trunk, 0.991% on VDD and 0.933% on VSS in both runs, against the top's share
of 1.0%.

The trial global route of the tree stage (``top_routed.rst``, section 9)
came after R4 had started. Its layout T31 passed sign-off's clocks check in
an ``--only`` run, with the port registers within 14.9 ps of the mean at
every corner (limit 41.7 ps)::

    port_skew/func/TT/clk 0.014916 ns (at most 0.041665), fill_data_q[69]$_DFF_P_/CLK at 0.4433, mean 0.4284; 0 of 767 port registers over

The routed checks that CI runs (placement, macros, grid, routing,
constrained, sdc, exceptions, slack) also passed on T31 in an ``--only``
run, with setup +12.1 ps and hold +10.1 ps.

6. Release run R5
-----------------

R5 is ``make signoff`` on a clean clone of commit 7fba377 at 8 threads. It
rebuilt the lane of L12 and the top of T31 to the last digit of the flow's
figures (lane +23.63 ps setup, +11.72 ps hold, 76,548 cells; top +16.00 ps,
+10.33 ps, 134,481 cells). The lane's run took about 70 minutes beside other
work and gave::

    SIGNOFF PASS vtu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +30.8 ps and hold +11.4 ps, IR drop 0.615% on VDD, 57.44 mW,
coverage 99.4% of lines and 98.9% of branches, 28 of 30 and 18 of 20
mutants, 24 of 24 gate-level runs, and a die of 23,699.9 um2 against the
goal of 23,700 um2.

The top's run passed 25 checks: lock, size, design, structure, crossings,
placement, equiv, grid, macros, power, parasitics, electrical, slack
(setup +12.1 ps at func SS, hold +10.1 ps at func FF), corners, bench,
coverage, lvs, rtl, exceptions, clocks, constrained, sdc, gatesim (24 of
24), routing and mutants (27 of 30 and 20 of 20, as in R3). It failed ir::

    FAIL  ir           0 of 2 items passed, 3200 s
            fail drop/VDD: 1.4934 % (at most 1), 10.5 mV at clkbuf_15_3__f_clk (377.892, 120.69)
            fail drop/VSS: 1.5137 % (at most 1), 10.6 mV at clkbuf_15_3__f_clk (377.892, 120.96)

The drc check had judged 109 of its 541 windows after 150 minutes, about
1.5 windows a minute at 4 jobs, so it needed about five hours more. The run
was stopped by hand after about 180 minutes to free the machine for the checks of the
IR fix below. Its drc, levels, goals, faults and record checks were
therefore not judged, it wrote no report, and the top has no verdict from
R5. The lanes drew the 57.765 mW of ``[power] macro_mw`` (run R4) in the
top's run; R5's lane run gives 57.44 mW.

All 17 nodes over 1% on VDD lie in one place, the east end of the spine's
rows at y = 120.69 um, where a chain of the trunk's clock buffers (levels
11 to 15 of the tree, ``clkbuf_11_12_0_clk`` to ``clkbuf_15_3__f_clk``)
stands between x = 375.4 and 377.9 um against lane 2's grid halo. The top's
M5 straps, pitch 10.8 um from an offset of 0.3 um, put one at x = 368.6 and
368.8 um, and the next one at 379.4 and 379.6 um fell into the halo (from
378.84 um) and was not drawn. The rows' east ends were therefore fed over
up to 10 um of the 18 nm M1 and M2 rails from one side only, and the
trunk's largest buffers sat at their far end. T30's ``--only`` run had its
worst node at a trunk buffer too (0.991%). An offset of 9.9 um moves the
straps by -1.2 um and puts one at each end of the spine's rows (345.8 and
378.2 um for VDD), and keeps one in each channel between lanes (173.0 and
551.0 um). The change is in ``flow/top/pdn.tcl``; its layout is T33.

T33 was built with ``make route`` at 8 threads from a copy of commit
24b8f40 with that offset, against R5's lane (L12, equal to the last digit):
setup +15.50 ps, hold +11.19 ps, 131,501 cells, no router violation. An
``--only slack`` run on it passed with setup +14.0 ps at func SS and hold
+10.2 ps at func FF. Its ir check had not finished when this record was
written (a first ``--only`` run stopped with an error, since it found no
lane report in its build folder), so the fix is not judged for IR and is
not in this revision's flow: ``flow/top/pdn.tcl`` keeps the offset of 0.3 um, and the top's ir
stays open in ``signoff/pending``. The change is this one line::

    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 9.9

The project's own checks of ``make signoff`` were run in the same clone on
R5's layouts while the top's run was in its drc check, each as its own make
target. All passed: flat timing of both modes and corners with the eight
lanes (func SS setup +21.67 ps and hold +17.90 ps, func FF hold +6.42 ps),
equivalence of the routed lane (19 s) and top (31 s), scan shift of 4 of 4
lane chains and 36 of 36 top chains, the SLVT share (5.4% lane, 4.5% top,
5.2% block), the clock figures (lane registers 294.73 to 371.09 ps at SS,
top registers 494.55 to 606.09 ps, lanes' clock pins 193.88 to 238.97 ps),
the four-state run and 8 random starts, and the early-exit runs (3 cycles
in 12 runs, 15 with a bank conflict). The floorplan and scan check of both routed levels (``make check-routed``)
met every target, in 4,403 s. The IR sum found no report of the top's
run and failed, as ``make signoff`` listed::

    make signoff: failed: signoff-top ir-sum

7. Final revision, release clone RF1
------------------------------------

RF1 is a clean clone of commit 076f687, with ``signoff/pending`` of commit
24b8f40, built with ``make route final-route`` at 8 threads. It rebuilt the
base's L12 and T31 and the final revision's FL1 and FT1 to the last digit
(lane +17.32 ps, +10.22 ps, 77,105 cells; top +13.22 ps, +11.47 ps, 128,401
cells). The final lane's whole run (``make signoff-final-lane``) gave::

    SIGNOFF OPEN vtu_lane_final (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, frozen and drc among them, and the one open item is
the early-exit goal, which sign-off cannot read (``signoff/pending``, a
row whose reason starts with 'tool:'). Its figures: 58,994 synthesized
cells, 58.363 mW, die 23,700 um2, workload 12,454 steps per 1,000 cycles.
Two earlier starts of this run were ended by a memory guard when the base
top's run and other checks shared the machine. The final top had no whole
run.

The own checks ran on RF1's layouts as ``make final-flow-...`` targets.
All passed: the frozen files against the base's routed layouts, the pin
comparison (0 pins moved, lane 794 and top 828 signal pins), the routed
floorplan and scan check, the placed check with its utilization open
(61.9%, ``final_lane_utilization`` in ``signoff/pending``), equivalence of
both routed netlists (39 s and 49 s), flat timing (func SS setup +9.94 ps
and hold +26.31 ps, func FF hold +10.22 ps), scan shift (4 of 4 and 36 of
36 chains), the clock figures, the four-state run and 8 random starts, and
the early-exit runs with probes (``make final-early-exit``, 5 cycles, limit
7). The SLVT share, the IR sum and the hand-off views need the final top's
run or were not run.

8. Release run R6
-----------------

R6 is ``make signoff`` on a clean clone of commit 8e41761 at 8 threads, the
first release run with the top's grid of T33 (M5 offset 9.9 um, commit
190c533). While the lane's run went on, the clone was moved forward to
commit fcecf4e, which changes only ``signoff/pending`` (the row ``vtu:ir``
taken out, since T33's ``--only power,ir`` run passed it and a row under
which nothing fails fails the run that judges it); the top's run read that
file. The build rebuilt the lane of L12 and the top of T33 to the last
digit, with routed DEFs equal by MD5 sum to those of the first builds. Both
whole runs used the new thread counts of ``make signoff`` (8 for the lane,
10 for the top), and the project's own checks ran beside them.

The lane's run took 58 minutes and gave the figures of R5 to the last digit::

    SIGNOFF PASS vtu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run took 2 h 45 min (drc 9,504 s of it, 541 windows at 10
jobs) and gave::

    PASS  ir           2 of 2 items passed, 3068 s
            drop/VDD 0.70486 % (at most 1), 4.93 mV at u_lane_0 (85.182, 85.503)
            drop/VSS 0.54786 % (at most 1), 3.83 mV at u_lane_4 (85.182, 290.493)
    PASS  drc          3 of 3 items passed, 9504 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +14.0 ps at func SS, hold +10.2 ps at func FF, power
475.9 mW with the lanes at 462.12 mW (``[power] macro_mw``, 57.765 mW a
lane, against the 57.44 mW of the lane's run), coverage 99.7% of lines and
99.4% of branches, mutants 27 of 30 and 20 of 20, 24 of 24 gate-level runs,
no router violation and no drc marker, die 263,049.2 um2 against the goal
of 263,050 um2, and 517,640 synthesized cells over both levels. The worst
drop no longer lies at the spine's east end but in lane 0's pin region.

The own checks of R6, each a step of ``make signoff``, gave the results
below. All ran on R6's layouts in the same clone.

==================  ==============================================================================
Step                Result
==================  ==============================================================================
check-routed        both levels: all targets met
equiv-lane          equivalent in 34 s
equiv-top           equivalent in 42 s
flat-timing         FAIL: func FF and shift FF hold -7.84 ps, 88 endpoints (func SS +15.41 ps setup, +17.84 ps hold)
clock-figures       top registers 309.34 to 405.33 ps at FF, lanes' clock pins 124.64 to 156.67 ps
vt-share            SLVT within 32% at each level and over the block
scan-shift-lane     4 chains, 4 pass
scan-shift-top      36 chains, 36 pass
fourstate           pass, and 8 random starts pass
early-exit          12 runs, 3 cycles (15 with a bank conflict)
ir-sum              VDD 1.320%, VSS 1.111% over both levels (limit 2.5%); lanes 462.12 mW
handoff             both levels' views, limits, configuration and report in build/handoff
==================  ==============================================================================

The flat timing fails at the input port registers of ``u_ray_port`` and the
fill channel (``fill_data_q``), whose paths from the ports meet hold in
sign-off with some 44 ps. The flat SDC counts the ports' minimum delay of 0
from the mean arrival over every register of the block, lanes included,
which lies 52.1 ps before the top's own mean at func FF (300.62 against
352.74 ps, the clock network delay of the two reports' port paths). In R5
(T31) the same check passed with +6.42 ps. The first path::

    Startpoint: ray_data[113] (input port clocked by clk)
    Endpoint: u_ray_port.g_input_side.pin_data_q[114]$_DFF_P_
                        300.62  300.62   clock network delay (propagated)
                          0.00  300.62 v input external delay
                                377.94   data arrival time
                        372.17  372.17   clock network delay (propagated)
                                385.78   data required time
                                 -7.84   slack (VIOLATED)

``make signoff`` therefore ended with::

    make signoff: failed: flat-timing

Two fixes were tried in a working copy of commit fa4d325, against R6's
lane. Each keeps the SDC and gives the repairs a minimum delay of -50 ps
at every input but the clock, from the same reference
(``flow/common/port_hold.tcl`` and ``PORT_HOLD_MARGIN`` in that copy), so
that they pad the inputs for the block's mean as well.

====  ==============================  ==============  =================  ====================================
Run   Margin read by                  Flow (ps)       Flat timing (ps)   Sign-off ``--only slack``
====  ==============================  ==============  =================  ====================================
T34   every repair after the tree     +5.22 / +3.66   SS +2.65, FF hold  FAIL: setup -10.1 ps at func SS,
                                                      +10.92             ray_data[63] (4 endpoints)
T35   the routed repair only          +12.98 / +2.21  SS +11.80, FF      FAIL: setup -7.8 ps at func SS,
                                                      hold +11.19        fill_data[161] (1 endpoint)
====  ==============================  ==============  =================  ====================================

Both meet the flat check, and both pad the input paths at the slow corner
too, where the flat check needs no margin (hold +17.84 ps in R6): T35's
``fill_data[161]`` carries five hold buffers of 28 ps at SS, and T34's
``ray_data[63]`` six, one of them 121 ps. The repairs have no corner
option, so a margin held at the fast corner alone needs another route,
such as buffers put in by script at the flat check's endpoints alone,
with sign-off's setup checked at SS. Neither change is in the flow, and
``flat_timing`` stands in ``signoff/pending``.

9. Final revision, clone RF2
----------------------------

RF2 is a clean clone of commit fa4d325, in which the final revision's RTL
patch first made each stepping pipe print the early-exit figure from code
left out of synthesis by a tool switch. ``make route final-route`` at 8
threads rebuilt the base and the final lane FL1 to the last digit, and both
final netlists equalled RF1's byte for byte. The final top on T33's grid is
FT2 (setup +17.16 ps, hold +12.06 ps, 125,503 cells, no router violation).

An ``--only bench,goals`` run of ``signoff/vtu_lane_final.toml`` on the
main working tree at that commit gave ``bench_early_exit_cycles`` = 5 from
the bench's own runs, and the goal passed (its other goal item, the die
area, has no figure in such a run). A ``--release`` run of the final lane
in RF2 was stopped by hand after 12 minutes, because the machine's memory
fell to 8 GB free with the base top's run beside it. By then its design
check had failed on that first form of the code::

    FAIL  design       12 of 14 items passed, 178 s
            fail rtl/system_tasks: 1 system tasks outside assertions: .../rtl/vtu_step_pipe.sv:737 $display
            fail rtl/tool_switches: 2 places where one tool reads other code than another, assertions aside: .../rtl/vtu_pkg.sv:83 `ifndef SYNTHESIS, .../rtl/vtu_step_pipe.sv:717 `ifndef SYNTHESIS

Commit 628734f writes it without a tool switch, as a register that only a
final assertion reads, and prints the figure in that assertion's pass
action. On that form ``--only design,bench,goals`` passed design (14 of 14)
and bench, with ``bench_early_exit_cycles`` = 5, and ``make
final-early-exit`` passed 12 runs with the probes' figure and the design's
equal (5 cycles). Synthesis of the final lane and top in RF2, moved
forward to that commit, gave RF1's netlists byte for byte (MD5 sums), and
the two rows that listed the goal as unreadable by sign-off were taken out
of ``signoff/pending``. RF2's layout at that commit was stopped at the
final top's placement, to leave the cores to the base top's drc. The final
top had no whole run.

10. Flat timing, third fix (T36)
--------------------------------

The third fix reads the cause where the flat check reads it. The input
paths fail there because the port budgets count from the mean register
arrival, and timed flat the mean is taken over the lanes' registers too.
The flow measures both means and repairs the difference alone, at the
fast corner alone.

A new stage of the top, ``top-hold`` (``tools/hooks/port_hold.tcl``), runs
between detailed routing and the repair of the routed design, in a session
that loads only the fast corner's libraries and the lane's fast view. It
extracts the routed top, writes its netlist and parasitics, and times them
flat with the routed lane's by ``scripts/flat_timing.tcl``, which now
prints the mean register arrival. Every input but the clock and
``scan_en`` then gets a minimum delay lowered by the difference of the two
means plus ``HOLD_SLACK_MARGIN`` (10 ps), and hold is repaired to zero with
every existing cell held (dont-touch), so that only buffers are added. The
repair of the routed design follows with both corners and mends the slow
corner's setup. The runs that led there, each on the base's layout of
T33 (commit 0aa82f9 and its working copy), are listed below.

=================================================  ================  ======================  ====================
Stage as tried                                     Flow (ps)         Flat timing (ps)        Sign-off ``--only``
=================================================  ================  ======================  ====================
after the routed repair, fixed margin 50 ps        -90.16 / +11.19   SS setup -81.90         setup -86.7 ps
after the routed repair, margin of the two means   -39.81 / +11.19   SS -39.81, FF +11.19    setup -28.8 ps
(23.57 ps), hold margin 10 ps
as above, repair aimed at 0 with the margin added  -39.80 / +11.19   not run                 not run
as above, cells held (dont-touch)                  -13.54 / +11.19   not run                 not run
before the routed repair (T36, commit 1b5d569)     +16.99 / +11.19   SS +11.37, FF +11.19,   slack and electrical
                                                                     shift pass              PASS
=================================================  ================  ======================  ====================

The fixed margin of T34 and T35 (50 ps) is far more than the flat view
needs: measured in the fast corner's own session the two means are 350.24
and 326.68 ps apart by 23.56 ps, not the 52.1 ps between the reports'
reference pins of R6, and the padding then cost 105 ps of setup at SS.
Without held cells the hold repair also sized down a buffer that a slow
path between registers shares with an input path (``rebuffer7935``, BUFx5
SLVT to BUFx2 LVT), and the slow corner lost 55 ps on
``u_dispatch.g_column[3].column_q[87]``. With the cells held it still
padded a few paths between registers, since the repair buffers a shared
net, and the routed repair that now follows mends those. T36 added 1,633
buffers in the stage (130,606 cells) and ends at 132,771 cells, 1,270 more
than T33. The four flat sessions of ``make flat-timing`` on T36::

    == func slow (35 s)
    note  mean register arrival 523.21 ps
    slack  setup  worst     11.37 ps  total        0.00 ps       0 endpoints failing
    slack  hold   worst     23.03 ps  total        0.00 ps       0 endpoints failing
    == func fast (36 s)
    note  mean register arrival 326.68 ps
    slack  setup  worst    165.81 ps  total        0.00 ps       0 endpoints failing
    slack  hold   worst     11.19 ps  total        0.00 ps       0 endpoints failing

The shift mode passed at both corners as well (hold +23.03 and +11.19 ps).
``signoff run signoff/vtu.toml --only slack,clocks,electrical`` on T36 passed
slack (36 of 36 items) and electrical (13 of 13); its clocks check was
stopped unfinished after 35 minutes to free the cores for release run R7,
which judges it.

11. Release run R7
------------------

R7 is ``make signoff`` on a clean clone of commit 1b5d569 at 8 threads,
the first release run with the port hold stage. It rebuilt the lane of L12
and the top of T36, with routed DEFs equal by MD5 sum to those of the
working tree's builds (lane 6a3ab18e..., top 1fd11d4a...), and gave::

    SIGNOFF PASS vtu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

The lane's run took 31 minutes at 8 jobs, and its figures equal R6's
(setup +30.8 ps, hold +11.4 ps, 57.44 mW). The top's run took 75 minutes at
10 jobs, 4,604 s of them in drc (541 windows), and the whole of ``make
signoff`` 1 hour 59 minutes from the clean clone, layout included. The
top's figures against R6's are listed below.

==========================  ==============  ==============
Figure                      R6 (T33)        R7 (T36)
==========================  ==============  ==============
setup, func SS              +14.0 ps        +14.85 ps
hold, func FF               +10.2 ps        +10.48 ps
port registers' spread      --              31.7 ps (limit 41.7)
IR drop VDD, VSS            0.705%, 0.548%  0.705%, 0.548%
power, lanes included       475.92 mW       475.98 mW
cell area                   18,634 um2      18,725 um2
placed cells                --              125,562
coverage, lines, branches   99.7%, 99.4%    99.7%, 99.4%
mutants, all, control       27/30, 20/20    27/30, 20/20
router violations, drc      0, 0            0, 0
==========================  ==============  ==============

The port hold stage added 1,270 cells to the top and cost no figure that
sign-off judges. ``runs/signoff.csv`` now holds R7's record of both levels.

The own checks of R7, each a step of ``make signoff``, gave the results
below. All ran on R7's layouts in the same clone.

==================  ==============================================================================
Step                Result
==================  ==============================================================================
check-routed        both levels: all targets met
equiv-lane          equivalent in 18 s
equiv-top           equivalent in 22 s
flat-timing         all met: func SS setup +11.37 ps, hold +23.03 ps; func FF hold +11.19 ps; shift
                    likewise
clock-figures       top registers 309.34 to 405.61 ps at FF, lanes' clock pins 124.64 to 156.67 ps
vt-share            SLVT lane 5.4%, top 6.2%, block 5.5% (limit 32%)
scan-shift-lane     4 chains, 4 pass
scan-shift-top      36 chains, 36 pass
fourstate           pass, and 8 random starts pass
early-exit          12 runs, 3 cycles (15 with a bank conflict)
ir-sum              VDD 1.320%, VSS 1.111% over both levels (limit 2.5%); lanes 462.12 mW
handoff             both levels' views, limits, configuration and report in build/handoff
==================  ==============================================================================

12. Release runs
----------------

After R6, ``signoff run signoff/vtu_lane.toml --release`` in the same clone
(moved forward to commit f53ec49, which holds R6's record; 8 jobs, beside
a run of the final lane) gave, with the record check at 16 of 16::

    SIGNOFF PASS vtu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the same time ``signoff run signoff/vtu_lane_final.toml --release`` ran
in RF2, moved forward to commit f53ec49 (6 jobs, 82 minutes). Every check
passed, goals among them (early exit 5 cycles against 7, the die area
against its goal), frozen, drc, ir, gatesim (24 of 24) and mutants, but the
record::

    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_early_exit_cycles
    SIGNOFF FAIL vtu_lane_final (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record of the final lane was written by RF1's run, before the figure
existed, so a ``--record`` run of the final lane had to come before its
release run. That run was made at commit 1b5d569, and the final top's first
whole run followed (Final revision layout, section 8)::

    SIGNOFF PASS vtu_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vtu_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Both records are in ``runs/signoff.csv`` since commit afd6136. The final
lane's first ``--release`` run after them was ended by the machine's memory
guard three minutes in, while the final top's run built its benches. Started
again at commit 4a9a517 (6 jobs, 37 minutes, beside the base top's
``--release`` run), it passed with the record check at 17 of 17::

    SIGNOFF PASS vtu_lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base top's ``--release`` run on R7's layout, in R7's clone moved
forward to commit 160336a (which holds R7's record; 10 jobs, 71 minutes),
passed with the record check at 16 of 16::

    SIGNOFF PASS vtu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The base lane's ``--release`` run after R6 stands for the lane, whose
layout R7 rebuilt to the last digit and whose record R7 left unchanged. The
final top has had no ``--release`` run.
