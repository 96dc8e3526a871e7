Record r2: spare cells, the partition's Metal5 straps and its setup margin (bp9a to bp9, cs8)
=============================================================================================

Runs bp9a to bp9 and cs8 rebuilt both levels on the frozen RTL with three flow changes:
spare-gate clusters placed after global placement, level Metal5 straps over the
partition's standard cells, and new budgets on the partition's spine ports.
Runs bp9 and cs8 were then rebuilt at four threads, the count that ``make signoff`` uses,
and gave the same figures to the picosecond.
Their sign-off figures below come from runs of the sign-off command with ``--only`` on
every layout, timing, power and logic check, with DRC, the bench, coverage, mutants and
the levels check left to the whole runs of the next record.

The partition's worst path was a port path
------------------------------------------

Record r1 named an SRAM read as the partition's worst path.
It was not: at sign-off of run bp8 the five worst setup paths of ``clk`` all ran from
spine input pins, and the worst kept 8 ps::

  7.6800    8.8770 ^ input external delay
  0.0128    8.8898 ^ slot_sync (in)
  0.1115    9.0013 ^ input3346/X (sg13g2_buf_8)
  0.1205    9.1217 ^ hold5418/X (sg13g2_buf_1)
  0.1452    9.2669 ^ _16524_/X (sg13g2_and2_1)
           -0.2600   clock uncertainty
           -0.3141   library setup time
            0.0079   slack (MET)

The next one, ``grant_bitmap[1]`` to ``u_transmit.taken_bitmap[1]``, went through a
``sg13g2_dlygate4sd1_1`` of 0.255 ns.
Both delay cells came from hold repair.
The spine inputs had a minimum delay of 0 after the mean clock arrival, so every input
register clocked later than the mean needed padding inside its 1.0 ns budget, which a scan
flop's 0.31 ns of setup, 0.26 ns of uncertainty and 0.11 ns of OCV on the 1.1 ns clock
path had already mostly used.
Outputs carried the same padding: 18 output buffers had become delay cells of up to
0.34 ns.

The runs took it apart one step at a time.

=====  =================================================================  ========  ========  ========
Run    Change                                                             Setup     Hold      Overflow
=====  =================================================================  ========  ========  ========
bp8    record r1                                                          +0.014    +0.027    1
bp9a   spares, Metal5 straps, spine inputs no earlier than 0.2 ns         +0.059    +0.098
bp9b   spine input budget 1.2 ns                                          +0.124    +0.068    864
bp9c   placement density 0.64 (to global routing)                         +0.133    +0.073    4
bp9d   output minimum of -0.2 ns, a wrong sign that tightened hold        -0.026    -0.027    4
bp9    output minimum of +0.2 ns                                          +0.177    +0.085    10
=====  =================================================================  ========  ========  ========

Figures are the flow's last stage, in ns.
In bp9a the padding was gone and the path kept +0.059 ns with one gate behind the input
buffer, so the 1.0 ns budget itself was short.
Flat timing gives the top over 2 ns of slack on every spine path into a partition (record
r1: +2.436 ns), so the budget moved 0.2 ns from the top to the partition.
With the new timing weights, placement crowded the pass between IB1 and ES, and global
routing overflowed by 864 tracks there at a density of 0.62; at 0.64 it left 4.
Run bp9d set the outputs' minimum delay to -0.2 ns, which asks for more hold, not less, and
failed; bp9 corrected the sign.
Outputs now take at least 0.2 ns from the pin to the top's registers, and the top pads
its side from the partition's hold arcs.
Shift mode kept a minimum of 0 on the spine ports at first and read 11 ps of hold at the
fast corner on ``xbar_rx_valid``; the spine ports now keep their functional budgets in
shift mode too.

The worst setup path of the partition at sign-off of bp9 is again ``slot_sync``, now into
``u_timer.slot_cycle[0]``::

  7.4800    8.7204 v input external delay
  0.0108    8.7312 v slot_sync (in)
  0.1165    8.8477 v input3261/X (sg13g2_buf_8)
  0.1235    8.9712 v _14345_/Y (sg13g2_nand2b_1)
           -0.2600   clock uncertainty
           -0.3406   library setup time
            0.2329   slack (MET)

========================================  ================  ================
Figure, sign-off                          bp8 (r1)          bp9
========================================  ================  ================
setup, slow corner                        +0.008 ns         +0.233 ns
hold, fast corner, func and shift         +0.051 ns         +0.096 ns
port register skew, slow                  0.091 ns          0.108 ns
partition clock window, slow              0.155 ns          0.214 ns
hold buffers                              3.02%             2.38%
top setup, hold (cs7, cs8)                +1.030, +0.114    +1.248, +0.106
========================================  ================  ================

Spare cells
-----------

The new stage ``4_spares`` picks cluster sites where the registers gather (centroids of
50 um tiles, chosen greedily until every register has a site within 150 um), places 11
gates and three tie cells at each, ties every input low and keeps them from repair.

=====================  ========  =====  ==========  ============================
Level                  Clusters  Cells  Area        Share of the final cell area
=====================  ========  =====  ==========  ============================
``beam_port``, bp9     28        392    4,267 um²   1.6%
``cell_switch``, cs8   19        266    2,896 um²   1.5%
=====================  ========  =====  ==========  ============================

A radius of 140 um gave 34 clusters in the partition (2.2%), and 150 um was kept.
Equivalence, LVS, the structure check and scan passed with the spares in.
The first flat timing, clock report, view comparison and hand-off read-back on these
layouts stopped: the timer lists a spare's open output as a driver without parasitics
(308 in a partition, 209 at the top).
The scripts now leave out driver pins that have no net.

Metal5 straps
-------------

The partition's grid now has level Metal5 straps of 1.6 um, one of each supply every
75.6 um, halfway between two rails, joined to the TopMetal1 straps at every crossing.
The rails reach them through the via stacks at the TopMetal1 crossings, because the
power grid generator makes no vias between the parallel Metal1 and Metal5 shapes.
Straps with the two supplies 3.78 um apart, or a strap near a rail of the other net,
left rails unconnected and stopped the grid with PDN-0179.

========================================  ==============  ==============
Figure                                    bp8             bp9
========================================  ==============  ==============
static drop, VDD                          0.090%          0.066%
static drop, VSS                          0.094%          0.056%
Metal5 capacity at global routing         348,814         332,975
global-route overflow                     1               10
top's static drop (cs7, cs8)              0.080%          0.074%
========================================  ==============  ==============

The straps took 4.5% of the Metal5 capacity.
On the layout of bp9b, removing them lowered the overflow from 914 to 710 tracks, so the
crowding in the IB1 to ES pass came mostly from placement, which the density of 0.64
cured.
The detailed router left no violation on any of these runs.

Flat timing and views
---------------------

Flat timing read +0.472 ns against the partition's +0.008 ns in record r1 because the two
figures are of different paths: the partition's worst path was the budget path above,
which does not exist flat, where ``slot_sync`` comes from a register in the top.
The SRAM read path inside the partition read the same alone and flat, and its two
reports differ only in the clock; ``runs/r2_flat_vs_partition.txt`` sets them side by side
and explains each difference.
The flat report now also lists the worst path inside each partition and inside the spine.
On bp9 and cs8 flat timing reads +0.608 ns of setup (an egress SRAM read inside
``u_port0``) and +0.099 ns of hold, and with 1.0 pF more on that SRAM's read data bit 8 it
fails at -1.266 ns (``make flat-timing-loaded``; the 0.3 pF of the first case no longer
broke the path).

The extra arc on ``scan_out[1]`` and ``scan_out[2]`` was not found: the views are written
one corner a session, and every arc agrees with the partition's own timing within 1.6 ps
(``runs/r2_views_readback.txt``).
``make view-timing`` now compares every arc of each corner's view with the partition's own
timing, and ``make handoff-timing`` and ``make handoff-gds`` read the hand-off back.

Not run in this record: DRC, the bench, coverage, mutants, gate-level simulation and the
levels check, which the whole runs of the next record cover.
