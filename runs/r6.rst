Record r6: release 2.1, signed off at 128 MHz with its power goals from a clean clone
=====================================================================================

``make signoff SIGNOFF_RUN_FLAGS=--release`` ran on a fresh clone of commit abdaf25 with
an empty build folder, on 15 cores, and passed: SIGNOFF PASS on the partition's 128 MHz
configuration (30 checks) and on the top's (31 checks), each with the power goal of
release 2.1, the sign-off command's release bars and nothing open, the kit's whole DRC
deck on both levels in runs of their own, and every own check of the target.
It took 25 min 42 s, beside a run of continuous integration on another clone.
It built runs bp23 and cs24 of record c2, with the same DEF of both levels to the byte as
the runs that the record describes, and the hand-off views with the same ``SHA256SUMS``.
Commit abdaf25 is release 2.1.

Each configuration takes the 128 MHz limits ahead of the mission's 115.2 MHz limits, so
the same run signs the design off at 115.2 MHz too.
The ``goals`` check held ``power_mw`` to 20.4 mW in the partition and 91.5 mW for the top
with its partitions, and the ``record`` check compared the run's main figures with
``runs/signoff.csv`` at both levels and passed.

The verdicts, every check line and the own checks are in ``r6_signoff.txt``, the flat
and level clock reports in ``r6_clock_report.txt``, flat timing in ``r6_flat_timing.txt``
and the hand-off manifest with each file's SHA-256 in ``r6_manifest.csv``::

  beam_port_128: SIGNOFF PASS beam_port_128: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cell_switch_128: SIGNOFF PASS cell_switch_128: 31 passed; not applicable: frozen, rebuilt, faults
  drc-full-partition: PASS
  drc-full-top: PASS

Figures
-------

==========================================  ==========================  ==========================
Figure                                      ``beam_port_128``           ``cell_switch_128``
==========================================  ==========================  ==========================
period                                      7.8125 ns                   7.8125 ns
power on the workload, typical corner       20.12 mW (goal 20.4 mW)     86.59 mW with partitions
                                                                        (goal 91.5 mW)
power of release 2.0 (record r5)            22.74 mW                    101.68 mW
setup slack, slow corner                    +0.173 ns                   +0.112 ns
hold slack                                  +0.066 ns                   +0.108 ns
static drop, worst rail                     0.109%                      0.110%
cell area, spare cells included             267,003 um², 52.0%          197,891 um²
placed cells                                14,771                      12,655
cells at synthesis                          10,541                      8,214
coverage, lines and branches                99.8% and 96.8%             99.9% and 97.0%
mutants, all and control                    90% and 85%                 90% and 85%
gate-level runs                             20 of 20 items              20 of 20 items
DRC, release bars                           590 rules, clean            590 rules, clean
DRC, whole deck, run of its own             862 rules, clean            862 rules, clean
LVS, antennas, routing, parasitics          clean                       clean
==========================================  ==========================  ==========================

==========================================  ==========================================
Own check                                   Result
==========================================  ==========================================
flat timing, slow corner                    setup +0.170 ns, hold +0.205 ns
flat timing, fast corner                    setup +2.402 ns, hold +0.021 ns
worst crossbar pair, setup                  +2.073 ns (port 3 to port 0)
top's share of any crossbar path            at most 3.523 ns (budget 3.8 ns)
clock insertion, slow                       2.649 ns (limit 5.1 ns)
clock skew over the domain, slow            0.346 ns (limit 0.7 ns)
clock window in a partition, slow           0.235 ns (limit 0.3 ns)
mean arrival against release 2.0's          partition -0.002 ns slow, -0.017 ns fast;
                                            top -0.033 ns slow, +0.044 ns fast
                                            (limit 0.05 ns)
512x64 SRAM clocks ahead of their capture   0.039 to 0.167 ns
registers, slow
256x16 read slack, slow                     1.316 to 1.863 ns (at least 0.3 ns)
clock window over spine and partitions      passes 0.55 ns and 5.1 ns at both corners
(guard with the views' latencies)
IR sum of both levels                       0.218% (limit 3%)
hold buffers, share of cell area            2.19% partition, 3.16% top (limit 10%)
routed netlists against the RTL             equivalent at both levels, and a netlist
                                            with one gate changed rejected at each
unit benches                                pass, and fail on their bad inputs
power tables                                written from both runs, and a damaged
                                            report rejected
==========================================  ==========================================

Runs before this one
--------------------

No release run failed on the way.
The whole runs of ``make signoff`` on the working tree that came before it are in record
c2: on bp20 and cs20 the partition failed a slew limit and flat timing the top's
crossbar share, and on bp22 the partition's extraction split one net.

Not run
-------

Metal and active fill and the kit's density rules, as the *Integration notes* say, and
``make hunt`` (the long reset hunt of record h1), which stays outside ``make signoff``.
The ECO trial on bp23 (record c2) ran outside this run, since it is not a release.
