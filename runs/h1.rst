Run h1: hunt for a queue-order failure after a switch reset
===========================================================

A queue-order failure after a switch reset had been seen once in the partition's
gate-level runs and could not be reproduced.
Run h1 hunted for it with ``make hunt``, which runs the testbench's switch resets on the
gate-level netlists from many random start states and reset phases, and then traced the
earlier failure to its cause.
The netlists are the routed netlists of runs bp8 and cs7 and the partition's synthesized
netlist of the same build.

Setups and runs
---------------

Every run starts the netlist modules from a two-state random state drawn from a seed of
its own, and the same seed drives the testbench's random draws.
The top's RTL around the partition starts from X and is reset as usual.

=========  ==========================================================  ========================
Setup      Netlists                                                    Random start
=========  ==========================================================  ========================
part       routed partition of bp8 in the top's RTL                    ``beam_port``
synth      synthesized partition of the same build in the top's RTL    ``beam_port``
top        routed top of cs7 with the routed partition of bp8          ``cell_switch``,
                                                                       ``beam_port``
=========  ==========================================================  ========================

``test=reset`` resets the switch twice in mid-traffic.
The plusarg ``+reset_phase=N`` (commit 451c483) delays both resets by N cycles and moves
the first one by N words within port 0's cell, and reset run i takes phase 21 (i - 1)
modulo 64, so 16 runs in a row meet every word of a cell.
``test=register`` resets the switch at 24 phases of a read and of a write and takes no
phase.
A run passes when the simulator exits with 0, the last line is ``BENCH PASS`` and no
line says ``BENCH FAIL``.
A crash or a time-out (900 s) fails, and so does a missing verdict.

The testbench was extended in the same tree while the hunt ran (commits 6a7dc49 to
dbac5cf), and each run read it when it started.
The reset run and every task that it calls are the same in all these versions, apart from
an expiry credit that stays 0 in it.
The register runs of the partition and the first six runs of the top read the tree at
commit d0712ac or edits on it, and the other runs of the top a copy of commit dbac5cf.
Every hunt now reads a copy of the testbench taken when it starts (commit 2629198).

Results
-------

``make hunt`` gave 76 verdicts::

  hunt: part register    6 runs,   6 starts,   - phases,   6 passed,   0 failed
  hunt: part reset      40 runs,  40 starts,  40 phases,  40 passed,   0 failed
  hunt: synth reset     12 runs,  12 starts,  12 phases,  12 passed,   0 failed
  hunt: top register     3 runs,   3 starts,   - phases,   3 passed,   0 failed
  hunt: top reset       15 runs,  15 starts,  15 phases,  15 passed,   0 failed
  76 passed, 0 failed

=========  ==============  ==========  ===========================  ============
Setup      Test            Runs        Starts (seeds)               Phases
=========  ==============  ==========  ===========================  ============
part       reset           40          40 (1001 to 1040)            40 of 64
part       register        6           6 (1501 to 1506)             its own
synth      reset           12          12 (3001 to 3012)            12 of 64
top        reset           15          15 (5001 to 5015)            15 of 64
top        register        3           3 (5501 to 5503)             its own
=========  ==============  ==========  ===========================  ============

Not one run failed, crashed or timed out.
The hunt took 91 minutes of wall time with three runs at a time on three cores, on a
machine loaded with other work, and 15,437 seconds of run time in all.
A run took about three minutes on the partition setups and four to six on the top.
The long mode was planned with 28 reset runs and 6 register runs of the top, and was cut
to 15 and 3 after 70 minutes so that it stayed near 90 minutes, and these are now the long
mode's counts.
``make hunt-short`` (one reset run of each routed setup and one register run of the top)
passed in 4 min 54 s.

A probe showed that the random start reaches the netlist: before any reset, the
partition's netlist drove ``mod_data`` as ``f5aa16a7`` from seed 1, ``2845d178`` from
seed 2 and ``xxxxxxxx`` from a four-state start.

The hunt's bad input is a copy of the routed partition whose three high-class
round-robin registers (``u_egress.high_last``) load 0 at every clock.
``make hunt-case`` saw the hunt fail on it, as it must::

  hunt: FAIL stuck/reset phase 0 start 7001: 92732.8 ns ERROR [reset] beam 0 served channel 1 after channel 4, round robin expects 5
  0 passed, 1 failed
  checks: hunt-stuck failed on the bad input, as it must

The earlier failure
-------------------

The earlier failure is kept in the log of that gate-level run, on the synthesized
partition.
From three random starts beam 2 sent 40 cells out of their queue order, the same cells at
the same times from every start::

  194800.9 ns ERROR [reset] beam 2 sent cell a80001c3 out of its queue order (class 1, channel 7)

That run used a version of the testbench that was never committed.
Its reset run had a further phase, a switch reset while egress 2 freed cells, after which
every port sent 18 cells to beam 2 and the fill of egress 2 began at once.
The fill stalls beam 2's modulator and, in that version, did not first wait for the egress
to drain, so cells of all four ports were still in egress 2 among the fill cells.
The flagged cells come from all four ports, while the fill sends from port 3 alone.
The next version drained the egress before each fill, and its run on the RTL passed.

The sign-off command's binary of that run, with the old testbench and that synthesized
netlist compiled in, is still in the build folder and repeats the failure in 2 s::

  build/signoff/bp_full/gatesim/synth/obj/bench +test=reset +period_ns=8.68 +verilator+rand+reset+0

It gives the same 40 errors from a start of zeros and from a random start with seed 7, so
the start state plays no part.
The lost phase was then rebuilt, from the C++ that the binary was compiled from, in a copy
of the current testbench, with the drain before each fill taken out.
From a four-state start it failed with the same 40 errors on the RTL and on the routed
partition of bp8::

  199002.0 ns ERROR [reset] beam 2 sent cell ac0001c8 out of its queue order (class 1, channel 7)

The failure was made by the testbench version, not by the netlist, the RTL or the
simulator, and the weakness is closed.
No change to the RTL or the current testbench was needed.

Not run
-------

* Starts with every register at 1, and the sign-off command's own gate-level runs, which
  cover every bench run from three random starts and all ones.
* The top's synthesized netlist, and the bench runs that reset the switch only at
  power-on.
* Cell delays: every netlist ran without them.
