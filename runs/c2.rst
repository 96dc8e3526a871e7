Record c2: power recovery of release 2.1 at 128 MHz (bp18 to bp23, cs18 to cs24)
================================================================================

Release 2.1 lowers the power of release 2.0 on the workload at 128 MHz by clock gating in
the RTL and by the layout flow.
Record pw1 gives release 2.0's power by cell group, unit and register group, from the
sign-off runs of record r5, and it set the means: 1,377 of the partition's 2,411 flops and
1,037 of the top's 1,540 took over 3 uW each, most of them on a running clock while they
held their value.
Each run below was built at four threads and judged by the sign-off command's power check
on the routed layout (``signoff run CONFIG --only power`` with an ``--out`` of its own, or
a whole run), with the tables of ``make power-report``.
Timing was judged at placement and on the global routes, and on the routed layout by flat
timing and the clock reports.

=====  =====  ========  ==============================================================
Runs          Commit    What changed
=====  =====  ========  ==============================================================
bp18          3eaa335   release 2.0's RTL, each clock gate placed at the middle of its
                        registers before the tree (tree stage only)
bp19   cs18   02d8202   the gated RTL of both levels, the 256x16 SRAMs scheduled by
                        read slack, cells sized down on paths with slack after repair
                        on the global routes, pads at the root after the tree
bp20   cs19   10e8a18   the trees built of ``sg13g2_buf_2`` to ``sg13g2_buf_8`` alone
                        (committed as 094159d); kept in the partition, refused at the
                        top
bp21          094159d   slews held 20% under their limits in the repair after routing
                        (committed in 9c2fe2d)
       cs20   094159d   the top on bp20's views, in the first whole run of make signoff
bp22   cs21   8ba92ec   the partition's gates open while ``rst_n`` is low; the pads set
                        again on the global routes, with the size of the tree's first
                        cells; the crossbar bound kept while sizing for power
bp23   cs22   977fd4f   one net's scan load given a buffer of its own; the mean arrival
                        trimmed on the extracted wires after routing
       cs23   13661c2   the top's crossbar paths bounded to 6.0 ns while sizing for power
bp23   cs24   e1a41d0   release 2.1: the crossbar cells left alone while sizing for power
=====  =====  ========  ==============================================================

Power by group
--------------

Power on the workload at the typical corner, in mW, with cell counts, from the sign-off
power reports by ``scripts/power_report.py`` (``make power-report``).
The CSV files beside this record (``c2_RUN_groups.csv`` and ``c2_RUN_units.csv``) are its
output for each run, copied unchanged and renamed, and are not edited by hand.
Release 2.0 is record pw1's; bp23 and cs24 are release 2.1's whole sign-off runs.

==================  ================  ================  ================  ================  ================
Partition group     2.0, bp17         bp19              bp20              bp21              bp23
==================  ================  ================  ================  ================  ================
512x64 SRAMs        8.440 (3)         8.442 (3)         8.437 (3)         8.437 (3)         8.439 (3)
256x16 SRAM         0.292 (1)         0.292 (1)         0.292 (1)         0.292 (1)         0.292 (1)
registers           8.624 (2,411)     6.664 (2,417)     6.685 (2,417)     6.685 (2,417)     6.743 (2,425)
clock buffers       3.482 (456)       2.685 (521)       2.492 (513)       2.492 (513)       2.746 (599)
clock gates         0.090 (35)        0.119 (42)        0.117 (42)        0.117 (42)        0.118 (42)
other logic         1.814             1.885             1.850             1.853             1.781
total               22.740            20.086            19.873            19.875            20.119
==================  ================  ================  ================  ================  ================

==================  ================  ================
Top group           2.0, cs17         2.1, cs24
==================  ================  ================
256x16 SRAMs        0.078 (2)         0.078 (2)
registers           5.834 (1,540)     1.910 (1,552)
clock buffers       2.722 (291)       1.736 (357)
clock gates         0.068 (34)        0.152 (63)
other logic         2.012             2.244
top's own logic     10.715            6.120
four partitions     90.962            80.474
total               101.676           86.594
==================  ================  ================

The gates took 1.96 mW off the partition's registers (bp19) and 0.80 mW off its clock
buffers, because a gate of 64 registers replaces eight leaf buffers on the running
clock with one.
The tree of buffers alone took another 0.19 mW (bp20).
bp23 gives back 0.25 mW of clock buffers against bp21: its RTL opens three gates while
``rst_n`` is low, which moved placement, and its tree came out with 86 more buffers and a
skew of 0.158 ns against 0.102 ns after the tree.
bp23 also has 35 spare clusters where bp17 had 30, because the clusters are placed to
cover every register of the new placement within 150 um.
The top's own logic fell from 10.71 to 6.12 mW.
Its allocator pool, planner stage registers, plan captures and voted copies had clocked
in every cycle while they held their value.

Power by unit
-------------

==============================  ==============  ==============
Partition unit                  2.0, bp17       2.1, bp23
==============================  ==============  ==============
``u_egress``                    9.343           8.733
``u_buffer``                    4.893           4.423
clock tree                      3.482           2.746
``u_pointers``                  1.470           1.405
``u_queues``                    1.233           0.523
``u_ingress``                   1.003           0.918
``u_transmit``                  0.463           0.460
spare cells                     0.341           0.397
``u_counters``                  0.177           0.174
top-level registers             0.173           0.175
other units                     0.162           0.166
==============================  ==============  ==============

==============================  ==============  ==============
Top unit                        2.0, cs17       2.1, cs24
==============================  ==============  ==============
logic to ports and partitions   1.772           2.027
clock tree                      2.722           1.736
``u_planner``                   1.692           0.756
``u_allocator``                 2.115           0.435
``u_registers``                 0.691           0.269
spare cells                     0.210           0.254
``u_plans``                     0.590           0.229
``u_register_port``             0.307           0.114
``u_requests``                  0.300           0.093
``u_timer``                     0.202           0.089
``u_crossbar`` and ``u_reset``  0.115           0.119
==============================  ==============  ==============

What each run decided
---------------------

Gate placement and the mean clock arrival (bp18)
  Where the placer left them, a gate of 64 registers sat up to 184 um from their middle,
  and the tree ran each gated branch back across the block. Placed at the middle, the
  partition's tree took 0.41 ns less (latency 0.995 to 1.146 ns against 1.425 to
  1.549 ns), which would have moved every port budget of the chip's tree, balanced to
  release 2.0's views. Pads at the root since hold the mean arrival to release 2.0's.

Gated RTL (bp19, cs18)
  The partition fell from 22.74 to 20.09 mW and the top's own logic from 10.71 to
  5.88 mW. Cells sized down on paths with slack took 0.1% of the partition's cell area.

Trees of buffers alone (bp20, cs19)
  Without inverters and ``sg13g2_buf_16`` the partition's tree saved 0.21 mW, and its
  window grew from 0.145 to 0.207 ns of its 0.3 ns. The top's tree came out 0.149 ns
  slower than release 2.0's, which no pad can take back, so the top keeps the stock
  tree.

Slew margin (bp21)
  bp20's whole run failed the slew limit at one pin: a driver sized down for power drove
  a 310 um net at 2.685 ns against 2.507 ns on sign-off's wires::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst remap4906/A1 2.685 ns (at most 2.507)

  The repair after routing now keeps slews 20% under their limits, as it keeps loads.

Crossbar share and the top's mean arrival (cs20)
  Sizing for power without the crossbar bound took the top's share of the worst pair to
  4.317 ns, and the pads, set on placement estimates, left the routed top 0.087 ns late::

    FAIL top share of u_port1 to u_port0: 4.317 ns, budget 3.800 ns
    FAIL mean arrival of clk at the registers at slow against release 2.0's: 0.087 ns, limit 0.050 ns (drop-in)

Reset and pads on the global routes (bp22, cs21)
  The review of the gates found the partition's count gates closed while ``rst_n`` was
  low (*Design review*, row 35), now fixed. bp22's whole run then failed on one net::

    fail slow_1p08V_125C: 1 of 14738 loaded nets have no or partial parasitics (unrouted or open?): u_egress.count\[8\]\[1\]

  Sign-off's extraction split that net's RC tree, with the scan load cut off, where two of
  the router's paths start at one point. The routing check and the flow's own extraction
  found it whole, and a second routing came out the same.

Scan load buffered and the mean trimmed after routing (bp23, cs22 to cs24)
  A buffer at the net's scan load split it, and both parts extract whole. The global
  routes had foretold the top's routed mean only to within 0.1 ns, so the repair stage
  after routing trims it on the extracted wires by the masters of the last pad and of
  the tree's first cells. cs22 then missed the crossbar share by 0.012 ns (3.812 ns),
  and bounding the crossbar paths to 6.0 ns while sizing made it worse (cs23, 4.064 ns),
  because the sizing took the bound as room. Leaving the crossbar cells alone while
  sizing kept every pair at or under 3.523 ns (cs24).

Timing by path class
--------------------

Setup WNS in ns at the slow corner on the routed, extracted layouts, release 2.0's runs
bp17 and cs17 (record c1) beside release 2.1's, from ``make path-classes-LEVEL
PATH_CLASS_STAGE=final``.
No endpoint fails in any class.

==================  ============  ============  ============  ============
Class               bp17          bp23          cs17          cs24
==================  ============  ============  ============  ============
SRAM read capture   +0.157        +0.170        +1.747        +1.572
SRAM input setup    +2.573        +2.679        +5.823        +5.856
logic depth         +0.596        +0.773        +0.949        +0.248
port                +0.130        +0.054        +0.484        +0.361
crossbar            +0.202        +0.085        +1.271        +1.286
register port       +0.200        +0.089        +3.130        +3.614
==================  ============  ============  ============  ============

The partition's port and crossbar paths lost about 0.1 ns to sizing for power, which
keeps 0.1 ns in hand on the global routes, and the top's worst logic path
(``u_register_port.access_address`` to ``u_registers.scrub_count``) lost 0.7 ns, still
+0.248 ns.

Area and utilization
--------------------

==========================  ======================  ======================
Figure                      Release 2.0 (r5)        Release 2.1 (r6)
==========================  ======================  ======================
partition cell area         265,906 um²             267,003 um²
partition utilization       51.9%                   52.0%
partition placed cells      14,486                  14,771
partition spare clusters    30                      35
top cell area               199,477 um²             197,891 um²
top placed cells            13,018                  12,655
top spare clusters          19                      23
==========================  ======================  ======================

Clock
-----

Clock figures at 7.8125 ns on the routed, extracted layouts, from the flat clock report
and each level's clock report (``make clock-report-flat``, ``make clock-report-LEVEL``),
release 2.0's of record r5 beside release 2.1's.
Mean arrivals are from each level's own clock pin.

====================================================  ==================  ==================
Figure                                                2.0 (r5)            2.1 (bp23, cs24)
====================================================  ==================  ==================
insertion through both levels, slow                   2.685 ns            2.649 ns
skew over the domain, slow                            0.369 ns            0.346 ns
window in a partition, slow (limit 0.3 ns)            0.196 ns            0.235 ns
window of the spine's own sinks, slow                 0.169 ns            0.108 ns
partition mean arrival, slow and fast                 1.465, 0.630 ns     1.463, 0.613 ns
partition port registers, slow and fast               1.446, 0.626 ns     1.445, 0.607 ns
top's mean arrival, slow and fast                     2.633, 1.132 ns     2.600, 1.176 ns
top's port registers, slow and fast                   2.644, 1.134 ns     2.605, 1.174 ns
512x64 SRAMs ahead of their capture registers, slow   0.026 to 0.047 ns   0.039 to 0.167 ns
256x16 read slack, slow (at least 0.3 ns)             not judged          1.316 to 1.863 ns
====================================================  ==================  ==================

Every 512x64 SRAM's capture registers are behind gates now, so they see the clock later
than the SRAM, which leads them by more than in release 2.0 without being moved.

ECO trial on bp23
-----------------

``make eco-trial signoff-eco-trial`` took the trial change of record eco2 (a spare NAND
and a spare flop of cluster 1) through the ECO stage to GDS on bp23, in
``build/beam_port/eco_trial``, and the partition's ECO configuration passed in a run of its
own::

  PASS  placement    3 of 3 items passed, 6 s
  PASS  antenna      1 of 1 items passed, 12 s
  PASS  frozen       20 of 20 items passed, 55 s
  PASS  routing      6 of 6 items passed, 123 s
  PASS  lvs          11 of 11 items passed, 274 s
  PASS  drc          3 of 3 items passed, 485 s
  PASS  goals        5 of 5 items passed, 0 s

The spare flop's D input keeps +6.390 ns of setup and +0.225 ns of hold, and the rest of
the partition's timing is unchanged (+0.054 ns, hold +0.083 ns).
The trial is not a release.

Not done
--------

* The registers that load from the crossbar, the demodulator and the modulator in every
  cycle stay on the free clock, because their valid flags arrive too late for a gate.
* The partition's configuration registers cannot be gated without a write strobe at the
  partition's ports, which release 2.1 does not change.
* bp22's and bp23's first global route overflowed 358 tracks around (806, 634) um, which
  detailed routing cleared with no violation.
* Glitch power is not counted: the activity comes from a simulation without cell delays.
