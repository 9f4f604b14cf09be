Scan shift and four-state simulation
====================================

The scan chains of the routed lane and of the placed top were traced in
their netlists and then shifted in gate-level simulation at the shift
period of 10 ns. The RTL of the top, and the top's netlist with the lane's,
were simulated from an all-X start through a reset of minimum length and a
few rays. Every run used the simulator of the Tools document, section 1,
with 3 threads, and the make targets of ``tools/sim.mk``. Each check was
also run on inputs with a known fault, and failed on every one of them
except the one named in section 5.

1. Inputs
---------

The netlists below were simulated. The routed top does not exist yet, so
its placed DEF was written out as Verilog with ``scripts/def_netlist.tcl``
(``make top-placed-netlist``). That placement is not one of the runs in
the Runs record. It was placed against the lane's placed views and has
21,662 scan flops of its own, against the 21,481 that the Runs record gives
for the top placed after stitching. Its own floorplan and scan check
(``make check``) had passed with the same 21,662.

=====  =========================================  ==============  ==========
Level  Netlist                                    Scan flops      SHA-1
=====  =========================================  ==============  ==========
lane   routed lane of run L5, ``6_final.v``       13,423          0e9a6a30
top    placed top, Verilog from ``3_place.def``   21,662 own,     ee91e30e
                                                  129,046 in all  (DEF)
=====  =========================================  ==============  ==========

The cells were simulated with the kit's behavioural models, without delays
and in four states. The kit has models of the RVT cells
only, so the LVT and SLVT cells take copies of them under their own names.
The SRAMs take the project's models in ``sim/``.

2. Chain trace
--------------

``scripts/scan_chains.py`` reads the netlists, follows each chain from
``scan_in[i]`` through SI and QN pins, buffers and inverters to
``scan_out[i]``, and descends into a lane instance where a chain enters it.
Each flop and inverter inverts once, so the parity is their count modulo 2.
A chain that stops, forks, loops or ends at another port fails the trace,
as do a scan flop on no chain or on two, a plain flop, and at the top a
chain 4k + j that does not cross lane k on its chain j. The trace of the
top took 7 s.

The lane's four chains came out as follows.

=====  ======  ======  ========  =======  ========  ======
Chain  Length  Parity  Measured  Checked  Mismatch  Result
=====  ======  ======  ========  =======  ========  ======
0      3,355   1       3,355     6,749    0         pass
1      3,356   0       3,356     6,748    0         pass
2      3,356   0       3,356     6,748    0         pass
3      3,356   0       3,356     6,748    0         pass
=====  ======  ======  ========  =======  ========  ======

At the top, chain 4k + j crosses exactly lane k on its chain j and holds no
flop of the top, so chains 0 to 31 repeat the lane's figures. Chains 32 to
35 hold the top's own flops.

===============================  ======  ======  ========  =======  ========  ======
Chains                           Length  Parity  Measured  Checked  Mismatch  Result
===============================  ======  ======  ========  =======  ========  ======
0, 4, 8, 12, 16, 20, 24, 28      3,355   1       3,355     12,961   0         pass
1, 5, 9, 13, 17, 21, 25, 29      3,356   0       3,356     12,960   0         pass
2, 6, 10, 14, 18, 22, 26, 30     3,356   0       3,356     12,960   0         pass
3, 7, 11, 15, 19, 23, 27, 31     3,356   0       3,356     12,960   0         pass
32                               5,415   1       5,415     10,901   0         pass
33                               5,416   0       5,416     10,900   0         pass
34                               5,415   1       5,415     10,901   0         pass
35                               5,416   0       5,416     10,900   0         pass
===============================  ======  ======  ========  =======  ========  ======

The lengths of chains 32 to 35 agree with those that the floorplan and scan
check gave for the same DEF (5415 5415 5416 5416).

3. Shift
--------

The bench ``tb/scan_shift_tb.sv`` holds ``scan_en`` at 1 and ``rst_n`` at
one level, since the reset is synchronous and reaches a flop only through
D. From the X start it shifts zeros for the longest chain plus 16 cycles, a
single 1 (chain c in the c-th cycle after that), a random load as long as
the longest chain (each chain its own bits), and zeros until every bit has
left. Every bit at ``scan_out`` after
a chain's first ``length`` cycles is compared with the bit sent ``length``
cycles earlier, inverted by the parity. Measured is the delay of the single
1, taken independently of the trace. In every chain ``scan_out`` showed X
for exactly one cycle fewer than its length, and then the first bit that had
entered, which gives the length a third time. The shift targets ran as
follows.

=============================  ================  ====  =======  ============
Target                         ``rst_n`` held    Runs  Cycles   Time (s)
=============================  ================  ====  =======  ============
``scan-shift-lane``            0                 1     10,104   7.0
``scan-shift-lane``            1                 1     10,104   6.7
``scan-shift-top``             0                 2     16,316   18.4, 14.8
``scan-shift-top``             1                 1     16,316   14.6
=============================  ================  ====  =======  ============

Times are those of the whole target, with the trace. Each target ends on
one line that make checks, such as::

    scan shift vtu: 36 chains, 36 pass, 0 fail, 16316 cycles of 10 ns

4. Four-state run
-----------------

The bench ``tb/fourstate_tb.sv`` starts with nothing initialised, holds
``rst_n`` low for 16 rising edges, waits 24 cycles, sends a kind 0 packet
and four rays through the one brick at address 0, answers each request
with 18 beats within the credits it holds, and takes results three cycles
in four. It fails if ``ray_ready``, ``req_valid``, ``fill_credit``,
``result_valid`` or ``scan_out`` is X or Z after any edge from the first
that samples ``rst_n`` high, if one of the first four is not 0 from the
first edge of the reset until six cycles after it, if the L1 side holds
more than 8 credits, or if fewer than four results arrive. In the netlist
``scan_out`` shows the last flop of each chain, which no reset reaches, so
it is left out there. Before the port mend of commit a08bc4c the four
controls were X after the first edge, and the bench then asked for 0 only
from the second. Since the mend the registers that drive them reset from
``rst_n`` at the first edge, and all four read 0 after it in every run
below. The same bench fails on the RTL of commit 5103a39 with the controls
X after the first edge.

The runs below passed. Each gave the same four results, rays 0x65 to 0x68
with transmittance 0x379ED73B and first hit and exit at 0x3F7FF000. The
first five rows were run again at commit e68c300 on the layouts of L12 and
T37, and passed in 1.6, 1.5, 5, 4.7 and 5.1 s with the results unchanged.
The random start of the netlists was not run again. The final revision's
copy passed ``fourstate``, ``fourstate-random`` and ``fourstate-netlist``
on FL1 and FT4 as well.

========================  ============  =========  =====================  ========
Design                    Start         Idle data  Target                 Time (s)
========================  ============  =========  =====================  ========
RTL                       X             random     ``fourstate``          0.8
RTL                       X             X          ``fourstate``          0.8
RTL                       random, 8     random     ``fourstate-random``   3.4
top and lane netlists     X             X          ``fourstate-netlist``  3.2
top and lane netlists     X             random     ``fourstate-netlist``  4.0
top and lane netlists     random, 2     random     by hand                451, 479
========================  ============  =========  =====================  ========

The random start runs in two states from random register and SRAM values,
one run a seed (seeds 1 to 8), with the RTL's assertions dropped, because
they check the state from the first edge, before any reset has reached it.
The results were not compared with the reference model.

5. Checks on bad inputs
-----------------------

Each fault below was made in a copy of an input and run through the target
(make) and, where the trace stops the target, through the simulation alone
with the figures of the good netlist.

===============================================  ==============================  ======================================
Bad input                                        Trace                           Simulation
===============================================  ==============================  ======================================
lane: SI of chain 2's 1,201st flop on its D      FAIL, chain 2 stops after 1200  FAIL, chain 2 X for all 6,748 bits
lane: SE of chain 3's 2,001st flop tied to 0     pass                            FAIL, measured 3,321, 1,698 mismatches
lane: SIs of flop 1,501 in chains 0, 1 swapped   FAIL, chain 0 ends at           FAIL, measured 3,356 and 3,355,
                                                 ``scan_out[1]``                 1,655 mismatches each
lane figures: chain 1 given as 3,357 long        not run                         FAIL, measured 3,356, 1,652 mismatches
top: lane 1 ``scan_out[2]`` and ``[3]`` swapped  FAIL, chain 6 ends at           FAIL, measured 3,357 and 3,355,
                                                 ``scan_out[7]``                 2,715 mismatches each
top: netlist file missing                        FAIL, cannot read the netlist   not run
===============================================  ==============================  ======================================

The trace reported the cut as::

    FAIL  chain 2: vtu_lane: chain from scan_in[2] stops at net _005902_ after 1200 flops
    FAIL  3356 of 13423 scan flops are on no chain
    scan trace vtu_lane: 3 of 4 chains traced, 10067 flops, FAIL

In a first form of the bench every chain took its single 1 in the same
cycle. A swapped pair of chains then delivered each other's 1 after the
delay expected of their own, so the measured lengths agreed with the
figures, and only the random load showed the swaps. Each chain now takes
its 1 one cycle after the chain before it, and the table gives the runs of
that form.

For the four-state run, copies of the RTL were made with one reset removed
each. Three of them failed the four-state run. The fourth, the fill credit
register, passed it. Its reset is X for the first two edges, where the RTL's
``if`` takes the functional branch, and that branch loads 0 while the
credits are still closed. The random start was added for this case and
caught it. The results of both targets are listed below.

==================================================  =============================  ========================
Reset removed                                       ``fourstate``                  ``fourstate-random``
==================================================  =============================  ========================
``owed`` in the brick fetch (credits owed)          FAIL, ``fill_credit`` X from   FAIL, 3 of 8 seeds
                                                    cycle 8 after reset
``credit_q`` in the brick fetch (``fill_credit``)   pass                           FAIL, 3 of 8 seeds
``out_valid_q`` in the skid buffer                  FAIL, ``req_valid`` and        FAIL, 6 of 8 seeds
                                                    ``result_valid`` X in reset
``count`` in the skid buffer's input side           FAIL, ``ray_ready`` X from     FAIL, 2 of 8 seeds
                                                    cycle 8 after reset
==================================================  =============================  ========================

6. Not checked
--------------

* The routed top was not simulated, since it does not exist yet. Its
  netlist is to be passed as ``TOP_FINAL_NETLIST``.
* The runs have no delays, so they show the chains' connections and the
  hold of ``scan_en`` through the clock gates, but no timing. Hold on the
  chain links is left to static timing.
* Two flops that trade places, inside a chain or between two chains, leave
  every chain whole and are not seen, which the shift does not need.
* The trace allows only buffers and inverters between stages. It does not
  check the SE pins, which the simulation does.
* The random start ran 8 seeds on the RTL and 2 on the netlists, which
  shows a register without reset only when a seed happens to start it in a
  harmful state (2 to 6 of 8 seeds above). The netlist random start takes
  about 8 minutes a seed and has no make target.
* X on ``req_data`` or ``result_data`` during a transfer is counted but does
  not fail the four-state run. None was seen.
* The cell models are the kit's RVT models under the LVT and SLVT names,
  and no model was derived from Liberty. Verilator was not used, because the
  simulator ran every case.
