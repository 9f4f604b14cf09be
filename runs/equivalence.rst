Equivalence of the lane and the top with the RTL
================================================

The equivalence checker proved the routed lane and the placed top equal to
the RTL of this revision. At the top the eight lanes are black boxes on both
sides and are compared at their pins, and in the lane the six SRAMs are
compared at theirs. The routed top does not exist yet, so its proof is still
open. Every run used 3 threads, and each proof needed under 2 GB.

1. Method
---------

Each level is checked by ``tools/equivalence.mk``. Synthesis first writes a
reference from the RTL. The checker then compares a copy of the netlist
against that reference. Only the checker's exit code 0 counts as a pass, and
the report that it writes must also say equivalent. The settings below are
the same for both levels.

======================  ====================================================
Setting                 Value and reason
======================  ====================================================
scan_en                 held at 0, because the chains are stitched after
                        synthesis
scan_out                removed from the reference and from the netlist
                        copy, because the RTL ties it low
clock                   clk, the only clock (the clock gates are cells of
                        the kit on both sides)
registers               not paired one to one. Each power-up state of the
                        netlist must act as some power-up state of the RTL
x of the RTL            may take any value in the netlist
hints                   the inner stages that synthesis wrote beside its
                        netlist. The checker does not trust them
budget                  1,800 s of wall time. The run is killed 300 s after
                        that
======================  ====================================================

The reference holds x where the RTL leaves a value open. In the lane the
reference writer reports x from a constant and from an index. At the top it
also reports a read that can pass the end of the three-entry array in the
skid buffer. The netlist may fill such an x with any value.

At the top, the lane's slow timing view declares the black box to the
reference, the netlist and the stages. Synthesis uses the same view.

The stages are needed for both proofs. Synthesis of the lane with the stages
turned on gave the same netlist as before, byte for byte. So the stages
describe the netlist that the routed lane was built from.

2. Results
----------

The four proofs are listed below. Each one is the run of the ``make`` target
named in section 5, and the time is the checker's own wall time.

=====  ========================================  ==========  ========  =======  ========  ==================
Level  Netlist                                   Result      Time (s)  Outputs  Box pins  Registers RTL, net
=====  ========================================  ==========  ========  =======  ========  ==================
lane   synthesized (``vtu_lane.v``)              equivalent  13.9      199      448       13,513, 13,506
lane   routed (``6_final.v``)                    equivalent  15.1      199      448       13,513, 13,506
top    synthesized (``vtu.v``)                   equivalent  21.6      196      4,728     19,872, 19,801
top    placed, written from ``3_place.def``      equivalent  21.4      196      4,728     19,872, 19,801
=====  ========================================  ==========  ========  =======  ========  ==================

The routed lane is the netlist of the lane's final stage, with its scan
flops, stitched chains, clock gates, clock tree buffers and hold buffers.
Fill and tap cells are not in that netlist. The placed top was synthesized
and placed from this revision's RTL with ``make top-synth top-place``,
against the placed lane's views. ``scripts/def_netlist.tcl`` wrote its
Verilog, which keeps the tap cells. The box pins are the inputs of the six
SRAMs in the lane and of the eight lanes at the top.

On each side the checker counts the registers that store state. The RTL
counts 7 more of them than the routed lane, and 71 more than the top. The
proof does not need a partner for each register, because the outputs and
box pins were proved equal.

3. Failing inputs
-----------------

The check was run on bad inputs and without its hints. Each case below
failed, as it should.

============================================  =========================================  ========
Input                                         Checker's result                           Time (s)
============================================  =========================================  ========
routed lane, the AND2 gate that drives the    not equivalent (exit 1), at ``req_valid``  67
D pin of ``req_valid`` made an OR2
routed lane, its first AND2x2 (``_055553_``)  no answer (exit 2)                         876
made an OR2
routed lane, budget of 3 s                    no answer (exit 2), budget spent           3
routed lane without the stages, budget of     no answer (exit 2)                         772
900 s
placed top with the stages, the lane not      no answer (exit 2), no stage read          831
declared to them
placed top built from RTL that differs from   not equivalent (exit 1), at a lane's       112
this revision in five files                   ``res_ready`` pin
top before it is routed (no ``6_final.v``)    stopped before the checker, missing input  0
a stand-in checker that never ends            killed after budget and margin             5
(budget 2 s, margin 3 s)
============================================  =========================================  ========

The first case is ``make equiv-lane-bad``. That target passes only when
the checker finds the lane not equivalent, and it can be run again on any
routed lane. The second case shows that a real fault can also end as no
answer, here after 15 minutes. The plain check fails on that
result too. The first placed top came from RTL that was not committed. Its
netlist is not this revision's, and the checker did not pass it.

The budgets were set with ``EQ_BUDGET_S``, and the run without stages had
``EQ_LANE_STAGES`` empty. The last case called the check's script in the
tool layer directly, with a program that only waits in place of the
checker.

The checker's own messages from these runs are kept in the tool layer's
log excerpts.

4. Not proved
-------------

The following points are not covered by these proofs.

- The routed top. ``make equiv-top`` reads its netlist, and it stops with
  a missing input until the top is routed.
- Scan shift. ``scan_en`` is held at 0, so the chains, their order and the
  scan outputs are not compared. This includes the wiring from each lane's
  ``scan_out`` to the top's ``scan_out``. The top's ``scan_in`` bits at the
  lanes' pins are compared. The floorplan check follows the chains (Lane to
  GDS: scan chains, clock tree and routing, section 1).
- Values that the RTL leaves as x, which the netlist may fill freely.
- The link between the two levels. The top proof treats each lane as a box
  with the lane's pins. That the lane placed in the top is the proved routed
  lane is left to the layout checks.
- Glitches on the clock gates' outputs. The checker guards against them on
  a best-effort basis only. With one clock, no crossings are involved.

5. Commands
-----------

The commands below were run on 3 threads, with the include given on the
command line.

::

    make lane-synth top-synth top-place THREADS=3
    make -f Makefile -f tools/equivalence.mk equiv-lane THREADS=3
    make -f Makefile -f tools/equivalence.mk equiv-lane THREADS=3 \
        EQ_LANE_NETLIST=build/pnr_lane/synth/vtu_lane.v
    make -f Makefile -f tools/equivalence.mk equiv-top THREADS=3 \
        EQ_TOP_NETLIST=build/pnr_top/synth/vtu.v
    make -f Makefile -f tools/equivalence.mk equiv-top-placed THREADS=3
    make -f Makefile -f tools/equivalence.mk equiv-lane-bad THREADS=3

For a level, the job file, the reference, the netlist copy and the
checker's report are written to ``build/equiv/LEVEL``.
