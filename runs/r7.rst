Record r7: release 3.0, the 144 MHz derivative signed off, and release 2.1 rebuilt from the same commit
=======================================================================================================

Both release runs ran on fresh clones of commit 80653e8 with empty build folders, on 15
cores, the second started eight minutes after the first and both to the end side by side.
Commit 80653e8 is release 3.0.

``make PRODUCT=144 signoff SIGNOFF_RUN_FLAGS=--release`` passed in 25 min 4 s: SIGNOFF
PASS on ``beam_port_144`` (30 checks) and ``cell_switch_144`` (31 checks), with the
sign-off command's release bars, nothing open, the outline goals and the record check
against ``runs/signoff.csv``, the kit's whole DRC deck on both levels in runs of their
own, and every own check of the target, flat timing at 6.944 ns at both corners among
them.
It built runs bp40 and cs28 of record c4, with the same DEF of both levels to the byte
as the runs that the record describes, and the hand-off views in ``build/144/handoff``
with the same ``SHA256SUMS``.

``make signoff SIGNOFF_RUN_FLAGS=--release``, release 2.1's release run, passed in
25 min 41 s, as record r6 did: SIGNOFF PASS on ``beam_port_128`` (30 checks) and
``cell_switch_128`` (31 checks) with the power goals, every own check and the whole DRC
deck at both levels, with the same figures as record r6.

The verdicts, every check line and the own checks of the derivative are in
``r7_signoff.txt``, its flat and level clock reports in ``r7_clock_report.txt``, flat
timing in ``r7_flat_timing.txt`` and its hand-off manifest with each file's SHA-256 in
``r7_manifest.csv``::

  beam_port_144: SIGNOFF PASS beam_port_144: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cell_switch_144: SIGNOFF PASS cell_switch_144: 31 passed; not applicable: frozen, rebuilt, faults
  drc-full-partition: PASS
  drc-full-top: PASS

Release 2.1 from the release 3.0 commit
---------------------------------------

===============================  ====================================================================
File                             SHA-256
===============================  ====================================================================
beam_port final.def, r6          52140b37d2506e7418343c817bde9013b620df05ed5dfcf729289e102c96dd39
beam_port final.def, 80653e8     52140b37d2506e7418343c817bde9013b620df05ed5dfcf729289e102c96dd39
cell_switch final.def, r6        e9d616820e484cd2777c562952f3cdaed0702367feb1aeb0d7875060db9bbc03
cell_switch final.def, 80653e8   e9d616820e484cd2777c562952f3cdaed0702367feb1aeb0d7875060db9bbc03
===============================  ====================================================================

The DEFs of both levels equal record r6's to the byte, and so do the GDS, LEF, Liberty,
netlists and SPEF of the hand-off.
Six hand-off files differ, and with them the checksum list and the manifest: the
partition's SDCs of both modes at both grades now give the crossbar ports budget variables
of their own (equal to the other spine ports' in release 2.1), so their text differs from
record r6's, and the two budget tables read from them list the same budgets for the same
ports in another row order.
The sign-off figures equal record r6's: setup +0.173 and +0.112 ns, hold +0.066 and
+0.108 ns, power 20.12 mW a partition and 86.59 mW in all.
Builds of commits d2b4654 and 79e9b06 gave the same two DEFs on the way to this commit.

Figures of the derivative
-------------------------

==========================================  ==========================  ==========================
Figure                                      ``beam_port_144``           ``cell_switch_144``
==========================================  ==========================  ==========================
period                                      6.944 ns                    6.944 ns
setup slack, slow corner                    +0.088 ns                   +0.374 ns
hold slack                                  +0.073 ns                   +0.096 ns
power on the workload, typical corner       21.59 mW                    92.56 mW with partitions
static drop                                 0.077%                      0.073%
outline (goal)                              1,738.56 x 1,020.60 um,     3,607.68 x 2,404.08 um,
                                            1,774,374 um² (1,775,000)   8,673,151 um² (8,674,000)
cell area, as sign-off counts it            278,779 um²                 204,400 um²
cells at synthesis                          10,713                      8,231
coverage, lines and branches                100.0% and 96.8%            99.7% and 96.5%
mutants, all and control                    90% and 85%                 90% and 85%
gate-level runs                             20 of 20 items              20 of 20 items
DRC, whole deck, run of its own             862 rules, clean            862 rules, clean
LVS, antennas, routing, parasitics          clean                       clean
==========================================  ==========================  ==========================

==========================================  ==========================================
Own check                                   Result
==========================================  ==========================================
flat timing, slow corner                    setup +0.495 ns, hold +0.279 ns
flat timing, fast corner                    setup +1.815 ns, hold +0.079 ns
worst crossbar pair, setup                  +2.400 ns (port 2 to port 0)
top's share of any crossbar path            at most 2.519 ns (budget 3.6 ns)
clock insertion                             2.827 ns slow, 1.246 ns fast (limit 5.1 ns)
clock skew and window over the domain       0.349 ns slow, 0.159 ns fast (limits 0.7
                                            and 0.55 ns)
clock window in a partition                 0.291 ns slow, 0.132 ns fast (limit 0.3 ns)
256x64 clocks ahead of their capture        0.025 to 0.162 ns
registers, slow
256x16 read slack, slow                     0.761 to 1.099 ns (at least 0.3 ns)
IR sum of both levels                       0.149% (limit 3%)
hold buffers, share of cell area            2.62% partition, 4.42% top (limit 10%)
outline and channels                        1.50:1, channels 39.84 um (limit 40 um)
transfer from ingress read to egress write  5 cycles (limit 7)
routed netlists against the RTL             equivalent at both levels, and a netlist
                                            with one gate changed rejected at each
unit benches, monitor, saturation, hunts    pass, and fail on their bad inputs
power tables                                written from both runs, and a damaged
                                            report rejected
==========================================  ==========================================

Not checked
-----------

Metal and active fill and the kit's density rules were not run on either product, as
in the releases before (*Integration notes*, section "Fill and density").
The derivative's partition utilization is 49.4%, under the plan's 52%, and cells were not
sized down for power (record c4).
The continuous integration of this commit is recorded in the README with its time.
