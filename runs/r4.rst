Record r4: release 1.1, signed off from a clean clone
=====================================================

``make signoff SIGNOFF_RUN_FLAGS=--release`` ran on a fresh clone of commit 010ee74 with
an empty build folder, on 15 cores, and passed: SIGNOFF PASS on the partition's ECO
configuration (31 checks) and on the top's (32 checks), each with the sign-off command's
release bars and nothing open, the kit's whole DRC deck on both levels in runs of their
own, and every own check of the target.
It took 47 min 48 s.
It rebuilt release 1.0's layouts with record r3's SHA-256 at both levels, and on them the
ECO runs bp10 and cs9 of record eco1, with the same layouts to the byte.
Commit 010ee74 is release 1.1.

The verdicts, every check line and the own checks are in ``r4_signoff.txt``, the flat
clock report in ``r4_clock_report.txt``, flat timing in ``r4_flat_timing.txt``, the
changed paths in ``r4_eco_paths.txt`` and the hand-off manifest with each file's SHA-256
in ``r4_manifest.csv``::

  beam_port_eco: SIGNOFF PASS beam_port_eco: 31 passed; not applicable: rebuilt, levels, faults
  cell_switch_eco: SIGNOFF PASS cell_switch_eco: 32 passed; not applicable: rebuilt, faults
  drc-full-partition: PASS
  drc-full-top: PASS

Figures
-------

==========================================  ==========================  ==========================
Figure                                      ``beam_port_eco``           ``cell_switch_eco``
==========================================  ==========================  ==========================
setup slack, slow corner                    +0.233 ns                   +1.248 ns
hold slack                                  +0.096 ns                   +0.106 ns
static drop, worst rail                     0.066%                      0.074%
power on the workload, typical corner       20.93 mW                    93.09 mW with partitions
placed cells, spare cells apart             14,342 and 392              12,981 and 266
cells added, removed, resized, moved        0, 0, 0, 0                  0, 0, 0, 0
nets routed again                           5                           15
``frozen``, every layer held                20 of 20 items              20 of 20 items
coverage, lines and branches                100% and 97.0%              99.6% and 96.7%
mutants, all and control                    27 of 30, 17 of 20          28 of 30, 16 of 20
gate-level runs                             20 of 20 items              20 of 20 items
DRC, release bars                           590 rules, clean            590 rules, clean
DRC, whole deck, run of its own             862 rules, clean            862 rules, clean
LVS, antennas, routing                      clean                       clean
==========================================  ==========================  ==========================

==========================================  ==========================
Own check                                   Result
==========================================  ==========================
release 1.0's GDS against record r3         both levels equal (``base-gds``)
flat timing, slow corner                    setup +0.608 ns, hold +0.099 ns
flat timing, fast corner                    setup +3.234 ns, hold +0.022 ns
worst crossbar path, setup                  +3.085 ns (port 3 to port 0)
clock insertion, slow                       2.227 ns (limit 5.1 ns)
clock skew over the domain, slow            0.477 ns (limit 0.7 ns)
clock window in a partition, slow           0.215 ns (limit 0.3 ns)
IR sum of both levels                       0.140% (limit 3%)
ECO netlists against release 1.1's RTL      equivalent at both levels
unit benches of the three registers         pass on 1.1, fail on 1.0
==========================================  ==========================

Every figure of the layouts equals record r3's to the picosecond but the partition
clock window, 0.215 ns against 0.214 ns in ``u_port2``, which the coupling of the new
wires moves.
A release run counts coverage on the top testbench alone, so the unit benches of the
three registers add nothing to it there, and the coverage equals release 1.0's.
Outside a release run they count, and the *Verification* page gives those figures.

Runs before this one
--------------------

Two release runs before this one did not pass, and each led to a commit.
On commit 598252d both whole runs passed and every own check passed, but the top's run of
the whole DRC deck ended at once: the top's configuration names the partition's report,
which a run must find at its start, and that run had started before the partition's
whole run wrote it::

  error run: macro.report: there is no file build/signoff/beam_port_eco/report.json

Commit f14f4bf started the top's deck with the top's whole run instead, but dropped the
settings of the sign-off target with the old recipe, and its run stopped after the views
on a shell syntax error.
Commit 010ee74 restored them.

Not run
-------

Metal and active fill and the kit's density rules, as the *Integration notes* say, and
``make hunt`` (the long reset hunt of record h1), which stays outside ``make signoff``.
