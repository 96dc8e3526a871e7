Record r5: release 2.0, signed off at 128 MHz from a clean clone
================================================================

``make signoff SIGNOFF_RUN_FLAGS=--release`` ran on a fresh clone of commit 8978664 with
an empty build folder, on 15 cores, and passed: SIGNOFF PASS on the partition's 128 MHz
configuration (30 checks) and on the top's (31 checks), each with the sign-off command's
release bars and nothing open, the kit's whole DRC deck on both levels in runs of their
own, and every own check of the target.
It took 24 min 17 s.
It built runs bp17 and cs17 of record c1, with the same DEF of both levels to the byte as
the runs that the record describes, and the hand-off views with the same ``SHA256SUMS``.
Commit 8978664 is release 2.0.

Each configuration takes the 128 MHz limits ahead of the mission's 115.2 MHz limits, so
the switch clock was held to 7.8125 ns while every other limit of the mission applied,
and the same run signs the design off at 115.2 MHz.
The ``record`` check compared the run's main figures with ``runs/signoff.csv`` at both
levels and passed.

The verdicts, every check line and the own checks are in ``r5_signoff.txt``, the flat
clock report in ``r5_clock_report.txt``, flat timing in ``r5_flat_timing.txt`` and the
hand-off manifest with each file's SHA-256 in ``r5_manifest.csv``::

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
setup slack, slow corner                    +0.137 ns                   +0.495 ns
hold slack                                  +0.078 ns                   +0.120 ns
static drop, worst rail                     0.098%                      0.088%
power on the workload, typical corner       22.74 mW                    101.68 mW with partitions
cell area, spare cells included             265,906 um², 51.9%          199,477 um²
placed cells                                14,486                      13,018
cells at synthesis                          10,128                      8,456
coverage, lines and branches                99.8% and 97.0%             99.9% and 97.1%
mutants, all and control                    90% and 85%                 93% and 85%
gate-level runs                             20 of 20 items              20 of 20 items
DRC, release bars                           590 rules, clean            590 rules, clean
DRC, whole deck, run of its own             862 rules, clean            862 rules, clean
LVS, antennas, routing                      clean                       clean
==========================================  ==========================  ==========================

==========================================  ==========================================
Own check                                   Result
==========================================  ==========================================
flat timing, slow corner                    setup +0.157 ns, hold +0.244 ns
flat timing, fast corner                    setup +2.441 ns, hold +0.081 ns
worst crossbar pair, setup                  +2.584 ns (port 1 to port 2), 3.146 ns in
                                            the top
top's share of any crossbar path            at most 3.267 ns (budget 3.8 ns)
clock insertion, slow                       2.685 ns (limit 5.1 ns)
clock skew over the domain, slow            0.369 ns (limit 0.7 ns)
clock window in a partition, slow           0.196 ns (limit 0.3 ns)
SRAM clocks ahead of their capture          0.026 to 0.047 ns in the partitions, 0.042
registers, slow                             to 0.127 ns for the plan SRAMs
IR sum of both levels                       0.186% (limit 3%)
hold buffers, share of cell area            2.46% partition, 3.36% top (limit 10%)
routed netlists against the RTL             equivalent at both levels, and a netlist
                                            with one gate changed rejected at each
unit benches of the three registers         pass, and fail on release 1.0's rule
==========================================  ==========================================

Power on the workload is 22.74 mW a partition and 101.68 mW in all at 128 MHz, against
20.93 mW and 93.09 mW for release 1.1 at 115.2 MHz (record r4): 1.09 times, where the
clock is 1.11 times faster.
Run bp17's partition is the layout that commit eb6f747 built, which the release commit
rebuilds to the byte.

Runs before this one
--------------------

No release run failed on the way.
The whole runs of ``make signoff`` on the working tree that came before it are in record
c1: on bp15 and cs14 they passed but their outline and pins had moved, on bp16 the
partition's run failed on a gated SRAM clock, and on bp17 and cs16 both whole runs passed
while flat timing failed on the top's crossbar share and a scan input's hold.

Not run
-------

Metal and active fill and the kit's density rules, as the *Integration notes* say, and
``make hunt`` (the long reset hunt of record h1), which stays outside ``make signoff``.
