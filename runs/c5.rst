Record c5: area recovery of the 144 MHz derivative (bp41 to bp43, cs29 to cs31)
===============================================================================

Release 3.0's partition (bp40) was 1,738.56 x 1,020.60 um at 49.4% utilization, because
the west column stacked IB0's pair, PR with a 60 um band under ES's back, and ES's pair,
and the north-east quarter above IB1 held no cells.
Release 3.1 lays the same netlist's RTL out again with PR under IB1 in the east column,
so that the west stack without PR leaves the height to the utilization rule.
Every run was made with ``make PRODUCT=144`` at four threads, judged at global routing
from its overflow, its routing demand map and the layout picture, and taken to detailed
routing only with no overflow.

Floorplan
---------

PR stands unrotated at the west end of the east column, 30 um below the back of IB1's
lower macro, which stays at 453.60 um above the core's spine edge.
Its pins face 272.40 um of rows above the spine band.
The core is sized by the flow's rule with a growth of 1.227, bp40's routed cell area over
its synthesized cell area (278,780 over 227,154 um²):

  (227,052 x 1.227 + 587,210) / 0.52 = 1,665,006 um², at the columns' width of 1,728.96 um
  963.90 um high (255 rows)

which gives a partition of 1,738.56 x 971.46 um and a die of 3,607.68 x 2,305.80 um.
The west channel is 62 sites (29.76 um), so that the passage between the columns is
110.24 um wherever both hold a macro; at 30 um it rounded to 109.76 um.

Runs
----

Overflow is the router's total after global routing, in tracks, and WNS and hold are the
flow's at the stage named, at the slow corner.

=====  ====================================================  ========  ========  =========  ==============
Run    Change                                                Overflow  WNS (ns)  Hold (ns)  Stage
=====  ====================================================  ========  ========  =========  ==============
bp41   PR under IB1, growth 1.227, west channel 62 sites     0         -0.067    +0.036     global route
bp42   crossbar receive share of 1.2 ns in the SDC           14        +0.059    +0.071     global route
bp43   cells in the passage bounded to 40% density           0         +0.039    +0.076     GDS
cs29   top on bp43's views                                   0         +0.387    +0.079     GDS
cs30   top wires estimated from the extraction rules         0         +0.382    +0.090     GDS
cs31   crossbar bound of 4.7 ns through the views            0         +0.370    +0.087     GDS
=====  ====================================================  ========  ========  =========  ==============

bp41's worst paths were crossbar inputs into ``u_egress.rx_data`` with an input delay of
6.044 ns, release 3.0's 0.9 ns share: the product SDCs were made from the committed text
and the script alone, so the new setting of 1.2 ns left them as they were.
Make now stamps the product's period and budget settings, and the SDCs and the synthesis
after them are made again when they change.

bp41's global route ended without overflow, and no map of it was kept; bp42 has the same
floorplan, and ran on the new SDCs and netlist.
Its first global route ended with 14 tracks of overflow on 12 gcells, all vertical, in
the passage between the columns at y = 568 to 604 um, at the corners of ES's lower
macro and of IB1's lower macro, where IB1's channel leaves at its west end.
The passage has 50 um of rows between the two halos, and global placement had filled
them (``c5_bp42_map.png``, routing demand from the global route guides, with the macros
outlined: blue is idle, yellow 80% and red full of the derated tracks).
bp43 bounds the cells in the passage to 40% density during global placement, over the
height where both columns hold macros, as the channels are bounded, and the first global
route ends with no overflow (``c5_bp43_map.png``).
Its worst path on the global routes was a crossbar output launched 0.24 ns after the mean
(-0.022 ns), which the repair on the extracted wires took to +0.039 ns.

.. image:: c5_bp42_map.png

.. image:: c5_bp43_map.png

``c5_guide_map.py`` draws the maps from ``7_route.def`` and ``7_route.guide``.
``c5_first_route.tcl`` repeats a first global route with the router's congestion report,
and ``c5_congestion_map.tcl`` marks its gcells on the placed partition; bp43's report
holds no gcell.

The partition's layout picture is ``bp43_beam_port.png``.

Crossbar receive registers
--------------------------

Release 3.1 splits the 5.5 ns of a crossbar transfer as 1.0 ns out of the source, 3.3 ns
in the top and 1.2 ns into the destination, and the receive registers are clocked by the
tree with no buffers of their own.
From ``c5_receive_class.tcl`` on each routed partition, on the flow's extracted wires:

========================================  ==================  ==================
Crossbar receive paths                    bp40 (0.9 ns)       bp43 (1.2 ns)
========================================  ==================  ==================
worst setup slack                         +0.031 ns           +0.223 ns
worst hold slack, slow and fast           +0.137, +0.139 ns   +0.245, +0.186 ns
earliest receive clock against the mean   0.146 ns after      0.043 ns after
clock buffers of their own                on every leaf       none
========================================  ==================  ==================

No report showed a path that needs the later clock, so the step and the repair after
routing that added it are no longer set, and neither is the margin of 0.03 ns on the
receive paths after routing.

Spine clock
-----------

In release 3.0 (cs27) the routed tree clocked the spine's registers up to 0.2 ns later
than its global routes foretold.
On a rebuild of release 3.0's top, the clock nets kept their layers and lengths from the
global routes to the detailed routes within 1 to 10% a long net, with no detours, and
their capacitance grew: the platform's wire values give Metal5 0.086 fF/um and the LEF
gives TopMetal1 0.111 fF/um, where extraction finds about 0.115 and 0.169 fF/um on the
clock nets.
The trunk runs on these layers for up to 2 mm a net, so its buffers drove 30 to 50% more
once routed.
A spine register's clock crosses 4 to 8 nets over 500 um and a partition pin's 3, so the
spine moved more.

========================================  ====================  ====================
Release 3.0's top, late arrival, slow     global routes         routed, extracted
========================================  ====================  ====================
spine registers, mean (platform values)   2.602 ns              2.758 ns (+0.156)
partition clock pins (platform values)    0.919 to 0.964 ns     1.012 to 1.053 ns
spine registers, mean (extraction rules)  2.741 ns              2.775 ns (+0.034)
partition clock pins (extraction rules)   1.073 to 1.100 ns     1.091 to 1.113 ns
========================================  ====================  ====================

The fix is in the stage that makes the error: the top estimates its wires from the kit's
extraction rules (``estimate_by_extraction_rules``), which put the estimated clock
capacitance within 0.3% of the extracted one.
On the present floorplan, with ``c5_spine_clock.tcl``, midway between early and late:

=====  =======================  ===========================  =======================
Run    Estimate on the routes   Spine mean, global routes    Spine mean, extracted
=====  =======================  ===========================  =======================
cs29   platform values          2.140 ns                     2.167 ns (+0.027)
cs29   extraction rules         2.169 ns                     2.167 ns (-0.002)
cs31   platform values          2.110 ns                     2.163 ns (+0.053)
cs31   extraction rules         2.125 ns                     2.163 ns (+0.038)
=====  =======================  ===========================  =======================

cs29 was built on the platform's values and cs31 on the rules, and on the same routes the
rules foretell the routed mean better in both.
The rest of the error comes from long trunk nets on Metal5, whose neighbours add up to a
third to their capacitance (``clknet_3_0__f_clk`` in cs30, 2.4 mm, 0.222 pF estimated and
0.297 pF extracted), which no estimate sees.

The partitions' clock pins are still buffered after routing until the earliest
partition's registers are within 0.1 ns of the spine's mean, because the tree holds them
only within the joint window.
On release 3.0's floorplan that took one ``sg13g2_buf_4`` on each pin with the rules, in
place of two; in cs29, cs30 and cs31 it added none (the earliest partition 0.084, 0.050
and 0.053 ns before the mean).

Crossbar share of the top
-------------------------

cs30 passed sign-off, but flat timing failed the top's share of two crossbar pairs
against 3.3 ns: port 0 to port 2 took 3.862 ns and port 1 to port 2 3.358 ns, with
+1.595 ns of setup slack.
The longest route had an ``sg13g2_buf_1`` driving 0.235 pF (1.2 ns slew) and an
``sg13g2_nand2_1`` at 1.39 ns slew, which no constraint of the top asked to be faster:
the repair's bound of 6.3 ns through the views counts the launch clock to the source's pin
(0.848 ns) and its clock to output arc (1.874 ns), and the destination's setup arc
(-0.672 ns) and capture clock (0.735 ns) give back 1.233 ns, so it let the share reach
about 4.8 ns, not the 3.4 ns that release 3.0's settings stated.
cs28's share of 2.519 ns and cs29's of 2.473 ns were therefore not held by the bound.
cs31 bounds the crossbar paths at 4.7 ns, about 3.2 ns for the top, and its largest share
is 2.790 ns (port 0 to port 2), with flat setup +0.481 ns and hold +0.257 ns at the slow
corner.

Top floorplan
-------------

The top keeps release 3.0's arrangement: the four partitions in two rows round the spine
band of 302.40 um, the east ones mirrored, channels of 39.84 um between the partitions of
a row, and the die's edges 60.48 um on the west and 30.24 um elsewhere.
The partition's 49.14 um less height takes 98.28 um off the die, 3,607.68 x 2,305.80 um.
cs29 to cs31 share this floorplan.
cs31's first global route overflowed by 3,632 tracks on 1,519 gcell edges, all in the
spine band, and the router's extra iterations took it to none in five; its tightest gcell
is at (1915, 1094) um, east of the die's middle, where the crossbar's source selects meet
(``c5_cs31_map.png``, drawn as bp43's with the top's layers and adjustments and one pixel
a gcell; the partitions, whose abstracts block Metal1 to Metal5, show no demand).

.. image:: c5_cs31_map.png

The top's layout picture is ``cs31_cell_switch.png``.

Floorplan check
---------------

``scripts/check_floorplan.py`` now holds the derivative to release 3.1's rules:

* utilization within one point of 52%, estimated from the placed cells with the growth
  still to come, 1.11 after global placement and 1.06 after detailed placement (bp40:
  1.116 and 1.064, bp43: 1.108 and 1.058); bp43 reads 51.9% and 52.0%, and routes at
  51.9% by sign-off;
* every SRAM pin edge outside a pair faces at least 60 um of rows outside every keep-out,
  over its pin span; PR faces 272.40 um;
* wherever both columns hold a macro, the passage between them is at least the 110 um
  gap; bp43 has 110.24 um.

Release 2.1 keeps three points and its older pin edge test, since its frozen layout reads
53.7% and 54.3% with its growth of 1.18 against 52.0% routed, and its stack leaves IB1's
pins 30.24 um of free rows where IB1 overlaps IB0, and ES's none over IB1.
The bad input ``tests/cases/release30_floorplan_144.def``, written by
``make_release30_floorplan.py`` from release 3.0's floorplan with its routed cell area,
with bp40's 261,889 um² of cells at detailed placement, fails the utilization (49.4%),
PR's pin edge (2.66 um of rows) and the passage (109.76 um)
(``make PRODUCT=144 check-floorplan-release30-case``).

Sign-off of bp43 and cs31
-------------------------

``make PRODUCT=144 signoff SIGNOFF_RUN_FLAGS=--record`` on a clean clone of commit
6c7dc3b, with an empty build folder, built bp43 and cs31 again and passed: SIGNOFF PASS on
``beam_port_144`` (28 checks) and ``cell_switch_144`` (29 checks) with the locked area
goals and the utilization goal, every own check, flat timing at both corners, and the
kit's whole DRC deck at both levels in runs of their own.
It wrote the derivative's rows of ``runs/signoff.csv``, which the release run's record
check compares against.
bp43's DEF is the same to the byte as the run that record c5 first describes
(SHA-256 ``72cebccc...``), and cs31's is ``bfba8863...``.
The run at commit b7c1180 that first built cs31 gave the same figures; its record is this
one.

Before and after
----------------

Release 3.0's figures are record r7's (runs bp40 and cs28), and release 3.1's are the
sign-off run above.
Utilization and cell area are the sign-off command's figures, (cell area + macro area) /
core area, where it counts fill and tie cells as cells; overflow is the router's total
at the end of global routing.

==================================  ================  ================  ================  ================
Figure                              bp40              bp43              cs28              cs31
==================================  ================  ================  ================  ================
outline, um                         1,738.56 x        1,738.56 x        3,607.68 x        3,607.68 x
                                    1,020.60          971.46            2,404.08 (1.50)   2,305.80 (1.56)
area, um² (locked goal)             1,774,374         1,688,941         8,673,151         8,318,589
                                    (1,700,000)       (1,700,000)       (8,370,000)       (8,370,000)
utilization                         49.4%             51.9%             85.3%             84.8%
cells placed                        15,568            15,901            13,029            12,845
cells at synthesis                  10,713            10,677            8,231             8,204
cell area, um²                      278,779           278,108           204,400           199,083
wire length, um                     1,165,640         1,152,295         1,465,200         1,406,828
global route overflow               0                 0                 0                 0
setup slack, sign-off               +0.088 ns         +0.146 ns         +0.374 ns         +0.409 ns
hold slack, sign-off                +0.073 ns         +0.065 ns         +0.096 ns         +0.090 ns
flat timing, slow, setup and hold                                       +0.495, +0.279    +0.481, +0.257
flat timing, fast, setup and hold                                       +1.815, +0.079    +1.793, +0.076
top's largest crossbar share                                            2.519 ns          2.790 ns
hold buffers, share of cell area    2.62%             2.07%             4.42%             3.25%
static IR drop                      0.077%            0.107%            0.073%            0.091%
power at 144 MHz                    21.59 mW          21.42 mW          92.56 mW in all   92.24 mW in all
==================================  ================  ================  ================  ================

bp40 misses the locked partition goal, which it predates, and bp43 meets both.
The partition's static drop rose from 0.077% to 0.107% and stays under a tenth of the
1.5% limit; the cause was not looked into.

Timing by path class
~~~~~~~~~~~~~~~~~~~~

Setup WNS in ns at the slow corner on the routed, extracted layouts, from
``make PRODUCT=144 path-classes-LEVEL PATH_CLASS_STAGE=final``, the flow's own timing
(record c4 for bp40 and cs28).

==================  ============  ============  ============  ============
Class               bp40          bp43          cs28          cs31
==================  ============  ============  ============  ============
SRAM read capture   +0.533        +0.520        +0.830        +0.870
SRAM input setup    +1.746        +1.772        +4.856        +5.005
logic depth         +0.529        +0.822        +0.550        +0.806
port                +0.032        +0.157        +0.530        +0.370
crossbar            +0.031        +0.039        +1.139        +1.199
register port       +0.177        +0.173        +0.789        +3.111
==================  ============  ============  ============  ============

The partition's worst path is now a crossbar output, ``xbar_tx_data[48]``, whose 1.0 ns
share did not change; its crossbar receive paths, worst in bp40, keep +0.223 ns (above).
The partition's worst port path in bp40 was the ``slot_sync`` input register (record c4),
and in bp43 it is the reset into PR's address register, with +0.157 ns.
The top's worst port path is a modulator ready input into port 0 (``mod0_ready``), on the
north edge that moved 98.28 um south with the die, and it keeps +0.370 ns against
release 3.0's +0.530 ns.

Clock
~~~~~

From the flat clock reports at 6.944 ns (``make PRODUCT=144 clock-report-flat``), with
arrivals midway between early and late, slow corner with the fast corner after it:

=======================================  ==================  ==================
Figure                                   cs28 on bp40        cs31 on bp43
=======================================  ==================  ==================
insertion, latest sink                   2.827, 1.246 ns     2.242, 1.018 ns
mean arrival at the registers            2.599, 1.152 ns     2.110, 0.955 ns
skew and window over the domain          0.349, 0.159 ns     0.281, 0.125 ns
window in each partition                 0.291, 0.132 ns     0.236, 0.104 ns
window of the spine's own sinks          0.120, 0.044 ns     0.172, 0.075 ns
256x64 ahead of its capture registers    0.025 to 0.162 ns   0.023 to 0.100 ns
256x16 read slack, slow                  0.761 to 1.099 ns   0.713 to 1.101 ns
partition clock pin buffers after        two on each pin     none
routing
=======================================  ==================  ==================

The insertion fell by 0.585 ns and the mean by 0.489 ns.
The partition pins lost their two buffers each, and the partition's latest registers,
in bp40 the crossbar receive registers behind their own clock buffers, came 0.071 ns
earlier (1.452 to 1.381 ns from the pin); the rest lies in the top's tree, which was not
traced further.
The spine's own window widened from 0.120 to 0.172 ns, from the plan SRAM
``u_plans.u_plan0`` to a plan capture register, and the window over the partitions and the
spine narrowed.

Power by group
~~~~~~~~~~~~~~

Power on the testbench's workload at 144 MHz, typical corner, from the sign-off runs'
power reports, sorted by ``scripts/power_report.py`` (``make PRODUCT=144 power-report``),
which wrote the CSV files ``c5_LEVEL_144_groups.csv``, ``_units.csv`` and
``_registers.csv`` beside this record; release 3.0's are record c4's.

===========================  ============  ============  ============  ============
Group                        bp40          bp43          cs28, own     cs31, own
===========================  ============  ============  ============  ============
SRAM 256x64                  7.78 mW (6)   7.78 mW (6)   none          none
SRAM 256x16                  0.32 mW (1)   0.32 mW (1)   0.09 mW (2)   0.09 mW (2)
registers                    7.60 mW       7.58 mW       2.11 mW       2.11 mW
clock buffers                3.27 mW       3.28 mW       1.98 mW       1.88 mW
clock gates                  0.13 mW       0.13 mW       0.17 mW       0.17 mW
other logic                  2.49 mW       2.32 mW       1.84 mW       2.31 mW
partitions                                               86.37 mW (4)  85.68 mW (4)
total                        21.59 mW      21.42 mW      92.56 mW      92.24 mW
===========================  ============  ============  ============  ============

The partition's logic takes 0.17 mW less on shorter wires.
The top's other logic takes 0.47 mW more, all of it in the logic to the ports and
partitions, which holds the crossbar's route buffers: 2.09 mW on 1,842 cells against
1.61 mW on 1,920 (``c5_cell_switch_144_units.csv``).
That fits the crossbar bound of 4.7 ns sizing those drivers up, which release 3.0's bound
left small, but the table does not part the crossbar routes from the other port wires.
The top's tree takes 0.10 mW less without the partition pins' buffers.
No cell was sized down for power: the partition's flow ends with +0.039 ns of setup, under
the 0.1 ns that the specification asks to have in hand.

Not done
--------

Metal and active fill and the kit's density rules were not run, as in the releases
before.
The partition clock pin step and the top's crossbar bound are flow steps that the sign-off
command does not see; flat timing and the flat clock report judge their results.
