Run r1: the frozen RTL, rebuilt from a clean checkout and signed off at both levels
===================================================================================

Run r1 froze the RTL, rebuilt both levels from clean checkouts with an empty build
folder, and ran the sign-off command whole on the partition and then on the top.
Every step below was run from a fresh clone of the commit named, with its own build
folder and four threads in the layout flow, placed so that the lock check could compare
the locked limits.

Rebuild of runs bp7 and cs6
---------------------------

``make gds-cell_switch views-beam_port`` from a clean clone of commit 54bbae2 built both
levels in about two minutes.
The DEFs of both levels and the partition's Liberty views equalled those of runs bp7 and
cs6 byte for byte, and the GDS files differed only in their time stamps.
The GDS is now streamed without time stamps (commit 29ee4fb), and two rebuilds of that
commit gave equal checksums for every hand-off file.

Own checks on the routed netlists
---------------------------------

``make signoff`` runs the project's own checks on the final databases.
On the rebuild, the four-state reset check and the transfer-bound check failed although
their benches printed ``XCHECK PASS`` and ``TRANSFER PASS``: the simulator warned after the
bench's last line that each assertion arming flag had a second writer beside its
``always_ff`` process, the ``initial`` statement, and the checks read that warning as
their verdict line::

  rtl/port_ingress.sv:318: warning: reset_seen has a second writer beside one that must stand alone [row 284]
  checks: xcheck_rtl failed (exit 0)

The flags now have plain ``always`` processes (commit 7bf1c86).
Synthesis gives the same netlists of both levels byte for byte, since the flags feed
assertions alone.

Whole runs on the layouts of bp7 and cs6
----------------------------------------

At commit 7bf1c86 the partition's whole run ended in ``SIGNOFF PASS`` (29 checks, 21
minutes with ``-j 8``).
The top's whole run failed its gate-level simulation, 10 of 18 items, all on the
synthesized netlist from the third random start::

  fail synth/test=workload: fails from seed3: BENCH FAIL 15 errors in test workload, after: 137377.0 ns
    ERROR [workload] workload: port 0 HEADER_CORRECTED is 17925, expected 0

At the top the partitions are simulated as their RTL, and each partition's reset pin comes
from a register of the top, ``u_reset.port_stage``.
From that start the register began at 0 and stayed 0 through the reset, so the
partition's reset pin never fell in simulation.
Registers with a free-running clock were still reset at their first clock edge, but the
port counters' clock gates stayed closed during the reset, so the counters never saw an
edge with the reset low and kept their random start values.
Silicon applies the asynchronous reset by level, so this was a simulation effect, but it
also showed that the counters depended on the reset's edge alone.
The counters' clock gates now also open while the reset is low (commit f1856f6).
The run was stopped during its DRC step, so its levels and record checks did not report.

Runs bp8a and cs7a
------------------

With the gate change the partition has 10,672 cells at synthesis (27 more), and both
levels routed with no violation: the partition at +0.014 ns setup and +0.027 ns hold at
the flow's last stage, the top at +1.148 ns and +0.104 ns.
The gate-level simulation of both levels then passed, 18 of 18 items each, from every
start.
The partition's whole run failed one check::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_egress.u_es.u_macro/A_DOUT[34] 68.34 fF (at most 64)

The sign-off command takes the slow corner's wires at 1.12 times the extracted
capacitance, and the flow repaired loads only at placement.
The ES output drove a repair buffer 180 um away.
The repair stage after detailed routing now repairs loads with a 20% margin before setup
and hold, at both levels (commit a2375d0).

Runs bp8 and cs7
----------------

In the partition the load repair inserted 2 buffers and resized 1 cell; hold repair then
added 14 buffers, and the 25 changed cells took 16 nets to route again, with no router
violation.
The partition ends at 14,772 placed cells, 262,281 um² of cells and 51.7% of the core,
+0.014 ns setup and +0.027 ns hold at the flow's last stage; the top at +1.153 ns and
+0.103 ns.

The partition's whole run with ``--record`` ended in ``SIGNOFF PASS`` after 24 minutes
with ``-j 7``::

  SIGNOFF PASS beam_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

and wrote its 13 figures to ``runs/signoff.csv`` (``record`` is not applicable in the
run that writes them).
A first start of the top's run beside it failed ``lvs`` with ``nothing shows that this
macro is clean``, because the partition's run had not yet passed drc and lvs on that GDS;
the top's run must follow the partition's, as ``make signoff`` runs them.

==================================  ================================  =========================
Figure                              ``beam_port``, bp8                ``cell_switch``, cs7
==================================  ================================  =========================
setup slack, slow                   +0.008 ns                         +1.030 ns
hold slack, fast                    +0.051 ns                         +0.114 ns
hold slack, slow                    +0.195 ns
clock latency, skew                 1.140 ns, 0.169 ns                2.004 ns, 0.151 ns
cells, area, utilization            14,772 placed, 262,281 um²,       12,868 placed, 195,667 um²,
                                    51.7%                             84.3% with partitions
wire, vias                          1,054,355 um, 112,187             1,479,221 um, 103,813
power on the workload               20.98 mW                          93.54 mW with partitions
IR drop                             0.094%                            0.080%
router violations, DRC, LVS         0, 0, 11 of 11                    0, 0, 11 of 11
mutants, all and control            90%, 80%                          93%, 75%
coverage, lines and branches        100%, 97.0%                       99.6%, 96.7%
==================================  ================================  =========================

The partition's setup slack is thin: the flow's last stage reads +0.014 ns on its own
extraction, and sign-off +0.008 ns with its 1.12 times capacitance at the slow corner.
The worst path is an SRAM read into its pin register.

The top's whole run with ``--record`` then ran alone after the partition's, for 38
minutes with ``-j 12``, 37 of them in DRC.
Every check passed but two::

  FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row cell_switch:levels: remove the row
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row cell_switch:record: remove the row
  SIGNOFF FAIL cell_switch (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

Both failed only on their own pending rows, which no longer named a miss: levels found
the partition's passing run on the same GDS and RTL, and record wrote the top's 14
figures.
The rows were removed, which left the pending list empty.
The top's DRC and LVS took the partitions as black boxes on the strength of the
partition's passing run, and the kit's density rules were not run at either level.

Own checks and flat timing on bp8 and cs7
-----------------------------------------

Each check below ran on the final databases, and each was also seen to fail on its bad
input in the same session (``make own-check-cases timing-cases``).

=========================================  ====================================================
Check                                      Result
=========================================  ====================================================
flat timing, slow corner                   setup +0.472 ns, hold +0.294 ns, TNS 0
flat timing, fast corner                   setup +3.140 ns, hold +0.070 ns, TNS 0
crossbar ``u_port1`` to ``u_port2``        setup +3.399 ns slow, hold +0.944 ns fast
crossbar ``u_port2`` to ``u_port1``        setup +4.732 ns slow, hold +0.593 ns fast
clock insertion through both levels        1.967 ns slow (limit 5.1 ns)
arrival windows, slow                      0.155 ns in each partition (0.3), 0.328 ns over
                                           partitions and spine (0.55), skew 0.328 ns (0.7)
``ctl_clk``                                insertion 0.431 ns, skew 0.005 ns
scan shift, final netlists                 all 4 partition chains and all 20 top chains
four-state reset, RTL and netlists         no control output unknown after reset
transfer bound                             5 cycles (limit 7)
outline, channels                          3,259.20 x 2,222.64 um (1.47:1), channels 39.84 um
hold buffers                               3.02% of cell area in the partition, 1.41% at the
                                           top (limit 10%)
IR drop, both levels                       0.094% + 0.080% = 0.173% (limit 3%), from the two whole runs
=========================================  ====================================================

The clock report of this run is kept in ``r1_clock_report.txt`` and the flat timing
summaries of both corners in ``r1_flat_timing.txt``; both come from the ``make signoff``
run below and equal those of the earlier session on the same layouts.

make signoff
------------

After the pending list was emptied, ``make signoff`` ran on a fresh clone of commit
74e12f2 with an empty build folder, placed so that the lock check could compare.
It built both levels to GDS and their hand-off views, ran the partition's whole sign-off
and then the top's, each with ``-j 8``, and then the project's own checks, in 57 min 24 s
in all.
The hand-off files it built equal, checksum for checksum, those of the two earlier
rebuilds of the same flow.
Every check ran and passed::

  SIGNOFF PASS beam_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS cell_switch: 31 passed; not applicable: frozen, rebuilt, faults
  own-checks: PASS
  own-check-cases: PASS
  clock-report-flat: PASS
  flat-timing: PASS
  timing-cases: PASS
  signoff: every level passed and every own check passed

Both runs compared their figures with ``runs/signoff.csv`` (record) and passed, and the
top's levels check found the partition's run of the same session.
Its figures equal those of the table above, except that the top's mutants caught 29 of 30
(97%) from their own draw.
``r1_signoff.txt`` holds the verdict line of every check of both runs.

Not applicable, with the command's reasons: frozen (the configuration freezes
nothing, since no ECO configuration exists), rebuilt (no committed view is listed), goals
at the partition (no goal has a bound), levels at the partition (it holds no hardened
block), and faults (no project fault is listed).
Not checked at all: the kit's density rules, since neither level has metal fill.

Continuous integration
----------------------

``bash .ci/run`` on a fresh clone of commit 74e12f2, with an empty home and build folder,
ended in ``check: 7 passed, 0 failed`` after 15 min 51 s, beside the ``make signoff``
run, most of it in the mutant checks of both levels; coverage now runs in it too.
