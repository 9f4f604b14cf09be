.. ============================================================================
.. unit_cells.rst: run U1, cells of each unit alone
.. ============================================================================

Cell counts of the units
========================

1. Run
------

Run U1 is ``make unit-cells THREADS=4`` at commit 5cc2b6b, from an empty
``build/units``. It synthesized the ten units of both levels alone, once each,
and each level once more with its units as black boxes. The units read
``constraints/vtu_unit.sdc``, which has the levels' clock and gives every port
a delay of 0. The boxed levels read their own SDC. The levels' own netlists
came from ``make top-synth THREADS=4`` run in the same build folder at commit
d90440f. Their stage keys were unchanged, so make did not run them again. The
top read the placed lane's timing views.

2. Results
----------

The table below is the one that ``scripts/unit_cells.py`` wrote to
``build/units/unit_cells.rst``. Cells are standard cells without the SRAM
macros and lanes, area is the Liberty area of those cells, and a unit's
figures are those of all its copies. "Flops in level" counts the flops of
the level's own netlist under the unit's instances. The rest of a level is
given twice, as the level minus its units and as the boxed level's own count.

=====  ============================  ======  ======  ==========  ======  =====  ==========  ======  ==============
Level  Unit                          Copies    Plan  Cells each   Cells  Ratio  Area (um2)   Flops  Flops in level
=====  ============================  ======  ======  ==========  ======  =====  ==========  ======  ==============
lane   vtu_ray_table                      1   5,500      18,335  18,335   3.33     2,953.4   4,631           4,631
lane   vtu_brick_entry                    1   7,000      10,584  10,584   1.51     1,435.7   1,328           1,328
lane   vtu_step_pipe                      2   8,000       6,904  13,808   1.73     1,864.1   2,536           2,534
lane   vtu_brick_store                    1   7,500       5,451   5,451   0.73       914.9   2,420           2,420
lane   vtu_bank_xbar                      1   2,500       1,023   1,023   0.41       124.7     142             142
lane   vtu_accumulator                    2   3,500         832   1,664   0.48       234.7     304             304
lane   rest, level minus units            1   4,000       4,678   4,678   1.17     1,172.2   2,489           2,491
lane   level total                           38,000              55,543   1.46     8,699.6  13,850          13,850
lane   rest alone, units as boxes         1               6,661   6,661            1,141.1   2,492
lane   units and rest alone, summed                              57,526            8,668.4  13,853
top    vtu_ray_setup                      1  12,000      48,308  48,308   4.03     7,182.5  11,750          11,750
top    vtu_dispatch                       1   3,000       4,508   4,508   1.50       725.3   1,986           1,986
top    vtu_brick_fetch                    1   3,500       7,163   7,163   2.05     1,366.2   3,822           3,822
top    vtu_result_collector               1   4,500      12,831  12,831   2.85     2,471.5   6,303           6,303
top    rest, level minus units            1   3,000       3,937   3,937   1.31       799.0   2,145           2,145
top    level total                           26,000              76,747   2.95    12,544.5  26,006          26,006
top    rest alone, units as boxes         1               4,001   4,001              791.4   2,146
top    units and rest alone, summed                              76,811           12,536.9  26,007
=====  ============================  ======  ======  ==========  ======  =====  ==========  ======  ==============

The script also wrote the register groups of each unit to
``build/units/unit_registers.txt``. Its first lines for each level and a few
units read as follows. ::

    lane as one: 13850 flops, 6505 inverters on flop outputs, 2129 adder and XOR cells, 22709 AND-OR cells
    lane vtu_ray_table: 4631 flops, 1567 inverters on flop outputs, 126 adder and XOR cells, 9378 AND-OR cells, 24 clock gates
         768  g_context[*].tnext_q
         600  g_context[*].tdelta_q
    top as one: 26006 flops, 14098 inverters on flop outputs, 8249 adder and XOR cells, 11549 AND-OR cells
    top vtu_dispatch: 1986 flops, 1962 inverters on flop outputs, 19 adder and XOR cells, 281 AND-OR cells, 6 clock gates
        1280  g_column[*].column_q
         320  centre_data
         320  trunk_data

The lane's figures match the 55,543 cells that sign-off's size check gave in
R3. The top's own logic gave 76,747 cells, against 76,859 in R3, and that
difference was not examined. The gaps and their causes are given in the
Design Specification, section 1.1.

3. Checks and misses
--------------------

The first run of the script failed, because the boxed lane's netlist writes
the instances of parameterized boxes with their parameters on the same line,
which the instance pattern did not take. The script's check that each boxed
level holds every unit's copies caught it. The pattern was mended and the
check then passed. The script was also seen to fail on three bad inputs: the
top's netlist with ``vtu_lane`` left out of the macros, a unit instance name
that the level does not hold, and a boxed level whose boxes are not all
listed as units.

The following were not done or not checked:

* By synthesis's own estimate of the layout, the accumulator misses the
  clock by 44 ps, on its path from the depth register to its write-back
  output, and the ray table by 2 ps. Every other unit meets it. The lane as
  one misses by 8 ps and the top by 17 ps. The units' timing was not examined
  further.
* The cells that the register policy keeps beyond a free synthesis were not
  measured, because that needs other settings than the levels'.
* The flat level netlists cannot split logic cells by unit, so the units'
  shares inside a level are known only for their flops.
* The counts are of the synthesized netlists, before the scan swap and any
  repair in the flow.
