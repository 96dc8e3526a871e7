Record r3: release 1.0, signed off from a clean clone
=====================================================

``make signoff SIGNOFF_RUN_FLAGS=--release`` ran on a fresh clone of commit 50aa468 with an
empty build folder, on 15 cores, and passed: SIGNOFF PASS on the partition (30 checks)
and on the top (31 checks), each with the sign-off command's release bars and nothing
open, and every own check of the target passed.
It took 39 min 21 s (174 min of processor time).
It rebuilt runs bp9 and cs8 with the same figures to the picosecond, and the top's GDS
with the same SHA-256 as run cs8's.
Commit 50aa468 is release 1.0.

The verdicts, every check line and the own checks are in ``r3_signoff.txt``, the flat
clock report in ``r3_clock_report.txt``, flat timing in ``r3_flat_timing.txt`` and the
hand-off manifest with each file's SHA-256 in ``r3_manifest.csv``::

  beam_port: SIGNOFF PASS beam_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cell_switch: SIGNOFF PASS cell_switch: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

==========================================  ==========================  ==========================
Figure                                      ``beam_port``               ``cell_switch``
==========================================  ==========================  ==========================
setup, slow corner                          +0.233 ns                   +1.248 ns
hold, fast corner                           +0.096 ns                   +0.106 ns
port register skew, slow                    0.108 ns                    0.049 ns
static drop, worst rail                     0.066%                      0.074%
power on the workload, typical corner       20.93 mW                    93.09 mW with partitions
placed cells, spare cells apart             14,342 and 392              12,981 and 266
cell area                                   262,928 um²                 197,363 um²
die area (goal)                             1,454,630 um² (1,455,000)   7,244,028 um² (7,245,000)
utilization                                 51.7%                       84.4% (partitions as macros)
coverage, lines and branches                100% and 97.0%              99.6% and 96.7%
mutants, all and control                    27 of 30, 17 of 20          28 of 30, 15 of 20
gate-level runs                             18 of 18 items              18 of 18 items
DRC, LVS, antennas, routing                 clean                       clean
==========================================  ==========================  ==========================

==========================================  ==========================
Own check                                   Result
==========================================  ==========================
flat timing, slow corner                    setup +0.608 ns, hold +0.099 ns
flat timing, fast corner                    setup +3.234 ns, hold +0.022 ns
worst crossbar path, setup                  +3.085 ns (port 3 to port 0)
clock insertion, slow                       2.227 ns (limit 5.1 ns)
clock skew over the domain, slow            0.477 ns (limit 0.7 ns)
clock window in a partition, slow           0.214 ns (limit 0.3 ns)
IR sum of both levels                       0.140% (limit 3%)
hold buffers                                2.38% partition, 2.76% top
outline and channels                        1.47:1, 39.84 um
scan shift, both levels                     20 chains, 588, 485 and 47 flops
==========================================  ==========================

The worst flat hold path runs from the top's ``scan_in[16]`` port, on its budget of 0 ns
outside, to the first flop of chain 16.
The partition's views agreed with its own timing within 2.0 ps at every corner, and the
top read back from the hand-off gave the flow's +1.249 ns of setup and +0.079 ns of hold.

Release bars
------------

With ``--release`` the kit's DRC deck leaves out its extra rules for a block of over
10,000 cells, and ran 590 rules at each level.
The full deck, 862 rules, ran on the same layouts in an earlier ``make signoff`` run
without ``--release`` on commit dbac5cf, which built the same GDS, and found nothing at
either level.
That run failed only in the partition's gate-level check (``test=pointer`` from the third
random start, see the *Verification* page, section "Results") and, through it, the top's
levels check; the bench's restart poll was lengthened in commit 99335fa.

Not run
-------

Metal and active fill and the kit's density rules, as the *Integration notes* say, and
``make hunt`` (the long reset hunt of record h1), which stays outside ``make signoff``.
