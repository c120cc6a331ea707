Lane count from the first synthesis
===================================

The requirements accept one to three lanes, and the lane count is the one that brings the synthesized cells of both levels nearest 32,000. We synthesized ``rbn_core`` with the flow's hierarchical synthesis (``make synth``, ``ABC_AREA`` = 1, ABC buffers left out of the count by ``flow/scripts/cell_count.tcl``) with ``VERILOG_TOP_PARAMS="LANES 2"`` (the plan's value) and ``"LANES 1"``, on the RTL of the commit that sets ``LANES`` to 1. At two lanes the scheduler's own count is only 95 cells, and we did not trace where synthesis put its grant logic, so the three units are given together.

============================ ============ ============ ===========
Unit                         LANES = 2    LANES = 1    Plan
============================ ============ ============ ===========
Bank slices (12)             11,207       8,500        6,000
BIST engines (12)            4,596        4,596        5,000
Geometry                     6,032        3,032        6,000
Lanes                        9,026        4,521        4,000
Packer                       4,955        1,868        2,500
Core registers               6,211        6,218        (in geometry)
Scheduler, window, writer    2,420        3,114        4,500
1687 segment                 1,681        1,681        (in BIST)
rbn_core total               46,163       33,565       28,000
triglav_rbn                  3,305        3,305        2,800
Both levels                  49,468       36,870       30,800
============================ ============ ============ ===========

One lane is 4,870 cells from 32,000 and two lanes are 17,468 from it, so ``LANES`` is 1. The bank slices dropped with one lane because each slice selects a 16-bit sample for four tap buses instead of eight.

The units that exceed the plan are the lane (four 16 x 9 products and two 24 x 9 products, pipelined), the core registers (about 2,750 of their cells are the read-back multiplexer of the 48 geometry registers) and the bank slices. None of them holds logic that the function does not use.

With one lane the scheduler model gives 0.938 samples per lane and cycle (mean of the fan geometries, full input rate), and the bench's workload run measured 0.9814, against 0.75 for a lane and 0.63 for the whole output. Three lanes were not synthesized: they would be further from 32,000, and the model gives them 0.61 to 0.68 per lane.

What was not checked: the two-lane netlist was never placed, so its timing is unknown.
