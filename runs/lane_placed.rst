Lane placement: flops kept LVT
==============================

The lane was placed from its first synthesis (run L1: 53,656 cells, 13,292
flops, outline 159.786 x 144.180 um). The worst path at placement started on
a scan flop that the flow had turned into RVT, and the placed layout held
12,254 ``SDFHx1_ASAP7_75t_R`` against 734 LVT ones, where every flop is to be LVT.

1. Cause
--------

The floorplan stage's timing repair swaps thresholds for leakage::

    [INFO RSZ-0051] Resized 28983 instances: 7567 up, 0 up match, 0 down, 21416 VT

It swapped the DFFHQN flops to RVT, although ``DONT_USE_CELLS`` bars DFFHQN.
The scan swap then took the SDFH of the same flavour. In L1 the placement
repairs moved further LVT scan flops to RVT.

2. Fix
------

Run L2 bars the RVT and SLVT scan flops in the flow (``tools/tools.mk``).
That stops the placement repairs, but not the floorplan's swap, which L3
still showed (11,453 RVT scan flops). From L4 the scan swap always takes the
LVT twin (``flow/common/scan_swap.tcl``), and ``make check`` fails on any
scan flop that is not LVT.

3. Result
---------

The lane runs are compared below. L3 and L4 also carry newer RTL, whose
cell count moved by about 1%, so their slack is not a comparison of the fix
alone.

=====  ===========  ===========  =========  ==========================
Run    WNS (ps)     TNS (ps)     LVT flops  Worst endpoint
=====  ===========  ===========  =========  ==========================
L1     -34.87       -2,476.36    893        ``u_step_pipe.s2_state``
L2     -8.45        -12.29       not kept   ``u_step_pipe.s2_state``
L4     -13.42       -86.77       13,423     ``u_step_pipe.s2_state``
=====  ===========  ===========  =========  ==========================

The worst path of L4 runs from the read data of pipe 1's occupancy copy, in
the east column, to the S2 state of pipe 0 (``g_pipe[0].u_step_pipe``), with
240 ps in the SRAM and a buffer of fanout 26 that takes 119 ps::

    v g_pipe[1].u_occupancy_ram.u_ram/rd_out[5] (fakeram7_128x64)   239.80
    v load_slew7834/Y (BUFx3_ASAP7_75t_R)         26 fanout          690.73
    ^ g_pipe[0].u_step_pipe.s2_state[52]$_DFFE_PP_/D                 793.23
      slack (VIOLATED)                                               -13.42

The trial global route of L4 left no overflow on M2 to M6. The lane's
utilization after placement is 59.9% (``make check``). Clock tree, hold
repair and routing were not run.
