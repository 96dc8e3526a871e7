Record c4: the 144 MHz derivative's first full pass (bp24 to bp39, cs25 and cs26)
=================================================================================

The derivative was laid out at 6.944 ns from its first run, at four threads, with
``make PRODUCT=144``.
Its RTL differs from release 2.1's by one patch, the ``sram_512x64`` wrapper on two 256x64
macros.
No RTL change for timing was needed: the worst paths that the plan expected at about -0.6
ns at the top and -0.1 ns in the partition came from sizing for power in release 2.1, and
without that step they met at placement (below).

Synthesis
---------

==========================  ============  ============  ============  ============
Figure                      Partition     Partition     Top           Top
                            release 2.1   derivative    release 2.1   derivative
==========================  ============  ============  ============  ============
cells                       10,545        10,720        8,130         8,218
registers                   2,355         2,358         1,506         1,506
SRAMs                       4             7             2             2
standard cell area (um²)    190,508       192,865       137,302       137,515
==========================  ============  ============  ============  ============

The derivative adds three select registers (one a bank) and the 2:1 read selects.
Placed and routed, with scan flops, spare cells, the tree and repairs, the partition holds
about 15,000 cells and the top about 13,000, as the plan estimated.

Floorplan and global routing
----------------------------

Each run changed the floorplan or the routing settings for the cause the run before it
showed, and was judged at global routing.
Overflow is the router's total after global routing, in tracks; WNS is the flow's on the
global routes after repair.

=====  =========================================================  ========  ========
Run    Change                                                     Overflow  WNS (ns)
=====  =========================================================  ========  ========
bp24   pairs face to face, 40 um between the columns              stopped   at global placement
bp25   rows in the channels, clusters 8 um from a macro           4,171     -0.073
bp26   100 um between the columns, 30 um west channel             2,663     -0.871
bp27   channel registers in an inclusive region                   stopped   at detailed placement
bp28   channel registers fixed over their A_DOUT pins             1,990     -0.076
bp29   ingress channels 49.14 um, Metal2 0.45, Metal3 0.25        1,044     -0.123
bp30   Metal2 0.3, Metal3 0.2, Metal4 and Metal5 0.1              555       -0.150
bp31   ingress channels 60.48 um, PR band 30 um                   424       -0.055
bp32   channels bounded to 30% and 60% density                    stopped   at global placement
bp33   clusters allowed in bounded channels                       stopped   at detailed placement
bp34   bound dropped after global placement                       293       -0.128
bp35   IB1 just above IB0's row                                   29        -0.147
bp36   columns 110 um apart, receive registers at the mean        7         +0.034
bp37   Metal2 0.15, Metal3 0.1, Metal4 0, Metal5 0.05             0         +0.032
bp38   receive registers 0.06 ns after the mean                   0         +0.035
bp39   0.1 ns after the mean, setup margin 0.03 ns after routing  0         +0.057
=====  =========================================================  ========  ========

bp24 stopped because registers in the channels had no spare cluster within 150 um, bp27
because the placer ignored the region and legalization moved cells up to 309 um, bp32
because the clusters took the bounded channels as blocked, and bp33 because the detailed
placer refuses fixed cells under a placement blockage.

bp25 overflowed in the 40 um gap between the west column (IB0, PR, ES) and IB1 on Metal2
(378 tracks in one 50 um bin), along the east edge beside IB1, and at the end of IB0's
channel toward the middle.
In bp26 the worst 256x64 read missed by 0.177 ns: global placement had put
``u_buffer.g_bank[1].pin_data[18]`` 150 um below the pair, outside its channel, with the
select at the channel's west end, so the read crossed 300 um twice.
An inclusive region did not hold the registers in the channel (bp27), so the flow now
fixes each bank's capture registers, or ES's read buffer, over their bit's ``A_DOUT`` pins
before global placement (``flow/beam_port/channel_cells.tcl``), on two rows by the pins'
order and with the read select over the control pins.
The reads then kept +0.435 ns on placement estimates (bp28).

The overflow then sat at the channels' ends toward the middle.
About 140 wires a pair leave there, and in bp31 the queue heads, placed in the free rows
of IB0's channel, added 320 crossings of its end.
A density bound on the channels during global placement (bp34) cleared the channel ends,
and the overflow moved to the gap between IB0's upper macro and IB1's lower one, which
both flanked it from y = 347 to 424 um.
With IB1 just above IB0's row (bp35) no 100 um passage is flanked by macros on both
sides at the spine band's height.
The last tracks stood at IB1's west corners and cleared with lower derating, tried on
copies of bp36's ``6_clock.odb`` in scratch folders before bp37 took the setting.

Crossbar receive registers
--------------------------

From bp35 on the worst path was a crossbar input into ``u_egress.rx_data``::

  clock network delay (propagated)   1.642   (mean arrival, late)
  input external delay               6.044
  input3724/X (sg13g2_buf_2)         0.114
  capture clock, early               1.304
  library setup time                -0.331
  slack                             -0.147

The 0.9 ns budget counts from the mean arrival, and the tree clocked the receive
registers at the spine pins 0.34 ns ahead of it.
The global routing stage now gives each leaf group of these registers a buffer of its own
until they are clocked a margin after the mean arrival.
With no margin (bp37) the groups left on their leaf came out up to 0.2 ns early once
routed, and the partition's routed setup was -0.011 ns; with 0.06 ns (bp38) it was -0.000
ns, and with 0.1 ns (bp39) +0.006 ns in the flow and -0.004 ns in sign-off, where a hold
buffer that the later clock needed takes 0.095 ns of the budget.
A setup margin of 0.03 ns in the repair after routing took bp39 to +0.013 ns in the flow
and +0.003 ns in sign-off.
The budget leaves little: its setup and hold slack together come to about 0.09 ns at the
slow corner, after 0.26 ns of uncertainty, 0.33 ns of setup, the port buffer and about
0.17 ns of OCV on each of the register's and the mean's clock paths.

Full pass
---------

bp37 to bp39 went on to GDS and views, and cs25 (on bp38's views), cs26 (on bp39's before
its last repair) and cs27 (on bp39's) placed and routed the top.
Figures are the flow's, extracted, at the slow corner.

=====  ======================  ========  =========  ==========================================
Run    Level                   WNS (ns)  Hold (ns)  Note
=====  ======================  ========  =========  ==========================================
bp37   partition               -0.011    +0.078     receive registers at the mean
bp38   partition               -0.000    +0.076     margin 0.06 ns
bp39   partition               +0.013    +0.079     margin 0.1 ns, repair to 0.03 ns after routing
cs25   top                     +0.127    +0.097     window 0.354 ns over partitions and spine
cs26   top                     +0.096    +0.107
cs27   top                     -0.027    +0.111     window 0.511 ns
bp40   partition               +0.031    +0.072     PR band 60 um, receive clocks on the routes
cs28   top                     +0.550    +0.072     partition clocks held to the routed mean
=====  ======================  ========  =========  ==========================================

The top's worst logic path (``u_register_port.access_address`` to
``u_registers.scrub_count``) met on every run with no register stage, since no cell was
sized down for power.
Sign-off's whole run of bp39 passed, with setup +0.003 ns, and so did that of cs27, whose
timing the sign-off command takes through the partition's views.
The derivative's RTL was frozen after this pass, and its outline joined both derivative
configurations as a goal on ``die_area_um2``.

Two faults of the pass followed.
The partition's floorplan check failed on bp39: PR stood 28.64 um from IB0's upper macro,
inside its 30 um halo, because the stack counted the pair's height before the upper macro
was rounded to its row, and PR's pins faced the back of ES's lower macro across 43.76 um,
where every SRAM pin edge must face 60 um of logic.
And cs27's routed tree clocked the spine's registers up to 0.2 ns later than its global
routes had foretold, while the short nets to the partitions' clock pins kept their
arrival, so the modulator ready inputs, whose 3.9 ns budget counts from the spine's mean,
missed by 0.027 ns in the flow and the flat window over the partitions and the spine came
to 0.573 ns, over its 0.55 ns.

bp40 rounds the pair to whole rows and keeps a 60 um logic band under ES, which takes the
partition from 986.58 to 1,020.60 um high and the die to 1.50:1; its global routes had no
overflow and +0.006 ns.
Its routed receive registers missed by up to 0.029 ns with 0.2 ns of hold slack, so the
repair after routing now gives a leaf group of them one more clock buffer where its setup
slack on the extracted wires is under 0.05 ns and its hold slack over 0.15 ns (nine groups
on bp40, setup from -0.031 to +0.058 ns on the worst), and the partition's window came to
0.291 ns of its 0.3 ns.
At the top the same stage gives every partition clock pin the same buffers until the
earliest partition's registers are within 0.1 ns of the spine's routed mean: two
``sg13g2_buf_4`` each on cs28, which took the ready inputs to +0.208 ns on cs27's routes,
the flat window to 0.349 ns and the top's worst setup to +0.550 ns.
The outline goals were set again on bp40 and cs28: a partition of 1,738.56 x 1,020.60 um
(1,774,374 um²) and a die of 3,607.68 x 2,404.08 um (8,673,151 um², 1.50:1).

Flat timing of bp40 with cs28 at 6.944 ns::

  slow  setup WNS +0.495 ns  hold WNS +0.279 ns
  fast  setup WNS +1.815 ns  hold WNS +0.079 ns
  top's share of a crossbar path at most 2.519 ns (port 2 to port 0), against 3.6 ns

Not done
--------

Cells were not sized down for power, since the partition keeps less than the 0.1 ns of
setup in hand that the rule asks for before sizing.
The partition's utilization is 48.8% by the floorplan's rule, under the plan's 52%: the
two columns of 784.48 um macros with the gap set the width, and the west column's stack
sets the height, so the core holds more than the cells need.

Sign-off of bp40 and cs28
-------------------------

``make PRODUCT=144 signoff SIGNOFF_RUN_FLAGS=--record`` rebuilt bp40 and cs28 from
commit dd77d90, with the outline goals set again, and passed: SIGNOFF PASS on
``beam_port_144`` (29 checks) and ``cell_switch_144`` (30 checks), every own check, and
the kit's whole DRC deck (862 rules) at both levels in runs of their own.
It wrote the derivative's rows of ``runs/signoff.csv``, which the release run's record
check compares against.
An earlier run of the same target on bp39 and cs27 is not counted: flow settings changed
while its own checks ran, and the checks rebuilt part of the layouts under it.

========================  ===========  ===========
Figure                    bp40         cs28
========================  ===========  ===========
setup slack, sign-off     +0.088 ns    +0.374 ns
hold slack, sign-off      +0.073 ns    +0.096 ns
cells placed              15,568       13,029
of them spare cells       496 (31)     336 (21)
cell area                 270,117 um²  198,530 um²
utilization               49.4%        85.3%
cells at synthesis        10,713       8,231
power at 144 MHz          21.59 mW     92.56 mW in all
========================  ===========  ===========

The cell area is the flow's last stage's, spare cells included, and sign-off counts
278,779 and 204,400 um² with the fill and tie cells that it takes as cells.

Timing by path class
--------------------

Setup WNS in ns at the slow corner on the routed, extracted layouts, from
``make PRODUCT=144 path-classes-LEVEL PATH_CLASS_STAGE=final``, beside release 2.1's runs
bp23 and cs24 at 7.8125 ns (record c2).

==================  ============  ============  ============  ============
Class               bp23 (2.1)    bp40          cs24 (2.1)    cs28
==================  ============  ============  ============  ============
SRAM read capture   +0.170        +0.533        +1.572        +0.830
SRAM input setup    +2.679        +1.746        +5.856        +4.856
logic depth         +0.773        +0.529        +0.248        +0.550
port                +0.054        +0.032        +0.361        +0.530
crossbar            +0.085        +0.031        +1.286        +1.139
register port       +0.089        +0.177        +3.614        +0.789
==================  ============  ============  ============  ============

The derivative's 256x64 reads keep more than release 2.1's 512x64 reads, since the registers
stand over the pins.
Its worst partition paths are the crossbar receive registers and the ``slot_sync`` input
register, both inputs with budgets that leave little (above).

Clock
-----

From the flat clock report at 6.944 ns (``make PRODUCT=144 clock-report-flat``), with
arrivals midway between early and late:

===================================  ===========  ===========
Figure                               slow         fast
===================================  ===========  ===========
insertion, latest sink               2.827 ns     1.246 ns
skew and window over the domain      0.349 ns     0.159 ns
window in each partition             0.291 ns     0.132 ns
window of the spine's own sinks      0.120 ns     0.044 ns
===================================  ===========  ===========

Every 256x64 is clocked 0.025 to 0.162 ns ahead of its capture registers (the registers in
its channel), and the 256x16 reads keep 0.761 ns (PR) to 1.099 ns of slack at the slow
corner.

Power by group
--------------

Power on the testbench's workload at 144 MHz, typical corner, from the sign-off runs'
power reports, sorted by ``scripts/power_report.py`` (``make PRODUCT=144 power-report``),
which wrote the CSV files ``c4_LEVEL_144_groups.csv``, ``_units.csv`` and
``_registers.csv`` beside this record.

===========================  ==========================  ==========================
Group                        Partition, bp40             Top's own, cs28
===========================  ==========================  ==========================
SRAM 256x64                  7.78 mW (6)                 none
SRAM 256x16                  0.32 mW (1)                 0.09 mW (2)
registers                    7.60 mW                     2.11 mW
clock buffers                3.27 mW                     1.98 mW
clock gates                  0.13 mW                     0.17 mW
other logic                  2.49 mW                     1.84 mW
partitions                                               86.37 mW (4)
total                        21.59 mW                    92.56 mW
===========================  ==========================  ==========================

Against release 2.1 at 128 MHz (20.12 mW a partition), the partition takes 7% more at a
clock 12.5% faster: the six 256x64 macros take 0.66 mW less than the three 512x64, and the
registers, the tree and the logic take more.
