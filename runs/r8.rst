Record r8: release 3.1, the 144 MHz derivative at 52% utilization signed off, and release 2.1 rebuilt from the same commit
==========================================================================================================================

Both release runs ran on fresh clones of commit 86fa9c8 with empty build folders, on 15
cores, the second started seven minutes after the first and both to the end side by side.
Commit 86fa9c8 is release 3.1.

``make PRODUCT=144 signoff SIGNOFF_RUN_FLAGS=--release`` passed in 23 min 45 s: SIGNOFF
PASS on ``beam_port_144`` (30 checks) and ``cell_switch_144`` (31 checks), with the
sign-off command's release bars, the locked limits compared, nothing open, the locked
area goals, the partition's utilization goal and the record check against
``runs/signoff.csv``, the kit's whole DRC deck on both levels in runs of their own, and
every own check of the target, flat timing at 6.944 ns at both corners among them.
It built runs bp43 and cs31 of record c5, with the same DEF of both levels to the byte as
the sign-off run that the record describes, and the hand-off views in
``build/144/handoff``.

``make signoff SIGNOFF_RUN_FLAGS=--release``, release 2.1's release run, passed in
23 min 34 s, as record r6 did: SIGNOFF PASS on ``beam_port_128`` (30 checks) and
``cell_switch_128`` (31 checks) with the power goals, every own check and the whole DRC
deck at both levels, with the same figures as record r6.

The verdicts, every check line and the own checks of the derivative are in
``r8_signoff.txt``, its flat and level clock reports in ``r8_clock_report.txt``, flat
timing in ``r8_flat_timing.txt`` and its hand-off manifest with each file's SHA-256 in
``r8_manifest.csv``, all four written by ``release_excerpts.py`` from the run's build
folder::

  beam_port_144: SIGNOFF PASS beam_port_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cell_switch_144: SIGNOFF PASS cell_switch_144: 31 passed; not applicable: frozen, rebuilt, faults
  drc-full-partition: PASS
  drc-full-top: PASS

Two runs of the same two targets on fresh clones of the same commit, made earlier in a
folder where the locked limits did not lie beside the clone, passed with the lock check
not applicable (29 and 30 checks at each product).
They gave the same DEFs of all four layouts and the same hand-off checksums, and are not
the release runs.

Release 2.1 from the release 3.1 commit
---------------------------------------

===============================  ====================================================================
File                             SHA-256
===============================  ====================================================================
beam_port final.def, r6          52140b37d2506e7418343c817bde9013b620df05ed5dfcf729289e102c96dd39
beam_port final.def, 86fa9c8     52140b37d2506e7418343c817bde9013b620df05ed5dfcf729289e102c96dd39
cell_switch final.def, r6        e9d616820e484cd2777c562952f3cdaed0702367feb1aeb0d7875060db9bbc03
cell_switch final.def, 86fa9c8   e9d616820e484cd2777c562952f3cdaed0702367feb1aeb0d7875060db9bbc03
===============================  ====================================================================

The DEFs of both levels equal record r6's to the byte, and so do the GDS, LEF, Liberty,
netlists and SPEF of the hand-off (22 of its 29 files).
The six files that differ, with the checksum list, are those of record r7: the
partition's SDCs of both modes at both grades and the two budget tables read from them,
whose text and row order changed in release 3.0; the committed constraints have not
changed since.
The sign-off figures equal record r6's: setup +0.173 and +0.112 ns, hold +0.066 and
+0.108 ns, power 20.12 mW a partition and 86.59 mW in all.

Figures of the derivative
-------------------------

==========================================  ==========================  ==========================
Figure                                      ``beam_port_144``           ``cell_switch_144``
==========================================  ==========================  ==========================
period                                      6.944 ns                    6.944 ns
setup slack, slow corner                    +0.146 ns                   +0.409 ns
hold slack                                  +0.065 ns                   +0.090 ns
power on the workload, typical corner       21.42 mW                    92.24 mW with partitions
static drop                                 0.107%                      0.091%
outline (locked goal)                       1,738.56 x 971.46 um,       3,607.68 x 2,305.80 um,
                                            1,688,941 um² (1,700,000)   8,318,589 um² (8,370,000)
utilization, (cells + macros) / core        51.9% (goal 51 to 53%)      84.8%
cell area, as sign-off counts it            278,108 um²                 199,083 um²
cells at synthesis                          10,677                      8,204
coverage, lines and branches                100.0% and 96.8%            99.7% and 96.5%
mutants, all and control                    90% and 85%                 90% and 85%
gate-level runs                             20 of 20 items              20 of 20 items
DRC, whole deck, run of its own             862 rules, clean            862 rules, clean
LVS, antennas, routing, parasitics          clean                       clean
==========================================  ==========================  ==========================

==========================================  ==========================================
Own check                                   Result
==========================================  ==========================================
flat timing, slow corner                    setup +0.481 ns, hold +0.257 ns
flat timing, fast corner                    setup +1.793 ns, hold +0.076 ns
worst crossbar pair, setup                  +2.178 ns (port 0 to port 2)
top's share of any crossbar path            at most 2.790 ns (budget 3.3 ns)
clock insertion                             2.242 ns slow, 1.018 ns fast (limit 5.1 ns)
clock skew and window over the domain       0.281 ns slow, 0.125 ns fast (limits 0.7
                                            and 0.55 ns)
clock window in a partition                 0.236 ns slow, 0.104 ns fast (limit 0.3 ns)
256x64 clocks ahead of their capture        0.023 to 0.100 ns
registers, slow
256x16 read slack, slow                     0.713 to 1.101 ns (at least 0.3 ns)
IR sum of both levels                       0.198% (limit 3%)
hold buffers, share of cell area            2.07% partition, 3.25% top (limit 10%)
outline and channels                        1.56:1, channels 39.84 um (limit 40 um)
transfer from ingress read to egress write  5 cycles (limit 7)
routed netlists against the RTL             equivalent at both levels, and a netlist
                                            with one gate changed rejected at each
unit benches, monitor, saturation, hunts    pass, and fail on their bad inputs
power tables                                written from both runs, and a damaged
                                            report rejected
==========================================  ==========================================

Every file of the derivative's hand-off differs from record r7's but the top's two SDCs,
whose text the new layouts do not change.

Not checked
-----------

Metal and active fill and the kit's density rules were not run on either product, as
in the releases before (*Integration notes*, section "Fill and density").
Cells were not sized down for power, since the partition's flow ends with +0.039 ns of
setup, under the 0.1 ns it needs in hand (record c5).
The floorplan check's bad inputs are not part of ``make signoff``; continuous integration
runs them, and the README records its time.
