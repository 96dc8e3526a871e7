Run p1: bands between the partition's SRAM rows
===============================================

The first partition floorplan stacked the three 512x64 rows with bands of 30 um between
them and 20 um channels along the die edges.
The route estimate after detailed placement counted 1,404 tracks over capacity, at the
corners of the banks.
The banks block Metal1 to Metal4, so every upright wire between the spine band and the
rows above turns in the bands between the rows, and a 30 um band holds too few level
tracks for the turns of a whole 830 um logic column.
Only the overflow of this run was kept.

The bands were widened to 90 um (``bank_row_gap``), and run p2 gave an overflow of 105,
left in the spine band at the east end of IB0.
That was accepted for a first placement.
An earlier placement of the same floorplans timed the partition at -0.101 ns and the top
at -0.079 ns, and its logs are not kept.

==================  =================  =================
Figure              p1                 p2
==================  =================  =================
bands between rows  30 um              90 um
core                                   1,640.16 x 937.44 um
overflow            1,404              105
WNS at placement                       -0.097 ns
cell area                              215,340 um²
utilization                            45.1% placed, 46.4% projected
==================  =================  =================

The core of p2 was held to the width of two bank columns, which left the projected
utilization at 46.4% against the required 52%.
Run bp1 dropped that rule.
