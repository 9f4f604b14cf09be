.. ============================================================================
.. size.rst: first synthesis cell counts and the choice of PIPES
.. ============================================================================

Size at the first synthesis
===========================

The first whole synthesis of each level gave the counts below, against the
budgets of the specification (section 1) and the limits of sign-off's size
check (1.5 times the planned cells of each level). The level totals come from
the flow's synthesis at the slow corner with every register kept
(``make synth``, runs L4 and T4 of ``runs.rst``). The unit counts come from
synthesis of each unit alone with the same libraries and period, so they do
not add up exactly to the level totals.

1. Lane
-------

The lane's units at ``PIPES = 2`` are listed below.

=====================  ========  ========  =========================================
Unit                   Budget    Cells     Main contents
=====================  ========  ========  =========================================
ray table              5,500     19,727    8 contexts, 4,663 flops, pipe load muxes
brick entry            7,000     9,178     lookup, find-first-zero, jump engine
stepping pipe (x2)     8,000     14,146    7,073 each, 1,265 flops each
brick store            7,500     4,663     tags, summaries, 512-bit staging
bank crossbar          2,500     1,002
accumulator (x2)       3,500     1,842     921 each
ports and queues       4,000     3,403     remainder of the lane total
lane total             38,000    53,961    13,423 flops; limit 114,000
=====================  ========  ========  =========================================

The ray table is the unit furthest over its budget. Each context keeps its
own copy of the configuration (112 bits) and the full walk state (about 330
bits), and the staging of contexts for the pipes reads them through 8-way
multiplexers.

2. Top
------

The top's own units are listed below (lanes excluded).

=====================  ========  ========  =========================================
Unit                   Budget    Cells     Main contents
=====================  ========  ========  =========================================
ray setup              12,000    28,342    six multipliers per axis, 6,100 flops
result collector       4,500     11,079    lane queues (4,640 flops), FP32 conversion
brick fetch            3,500     4,345     request queues, fill routing
dispatch               3,000     2,132     lane counts, spine stages
ports, reset, spine    3,000     3,193
top total              26,000    58,864    16,843 flops; limit 78,000
=====================  ========  ========  =========================================

The setup is over its budget because the bit-exact clipping and entry-cell
formulas need full products of the origin with the reciprocal on each axis.

3. Choice of PIPES
------------------

A lane at ``PIPES = 1`` synthesizes to 40,194 cells and one at ``PIPES = 2``
to 52,634 (unit runs of the same day, with the lane's own script), so
``PIPES = 1`` lies nearer the planned 38,000 cells. It cannot meet the
throughput goal, however. One pipe advances one cell a cycle, so eight lanes
at ``PIPES = 1`` give at most 8,000 steps per 1,000 cycles, against the
specification's floor of 12,000 for the sustained workload. ``PIPES = 2``
gives a peak of 16,000, and the workload run of the testbench measured
12,516 (``+case=workload +stall=0``). The block is therefore built with
``PIPES = 2``, and the lane stays within the size limit (53,961 of 114,000
cells).

4. Size at RTL freeze
---------------------

The top's own logic grew to 78,291 synthesized cells with the third timing
round of setup (commit df1e41c), over the limit of 78,000. Its eight merge
queues of results held 5,800 flops (a push register and four entries of 145
bits per lane). A lane retires a ray every few dozen cycles at most, so three
result credits over the queue's round trip of about six cycles never hold a
lane back, and the queues now have three entries (commit dfdc2f9). The
counts of the frozen RTL are listed below, as sign-off's size check counts
them (``signoff run --only size`` on the synthesized netlists of L10 and
T26). Synthesis itself reports 76,479 cells for the top.

=====================  ========  ========  ==========
Level                  Cells     Limit     Commit
=====================  ========  ========  ==========
lane                   55,543    114,000   e27b9e6
top's own logic        76,859    78,000    e27b9e6
=====================  ========  ========  ==========

The workload still gives 12,619 steps per 1,000 cycles with three result
credits.
