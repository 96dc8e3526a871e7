Run ci1: the check target from a clean build folder
===================================================

``bash .ci/run`` was run on a copy of the working tree with an empty build folder and
the locked limits in place for the lock check, as continuous integration runs it.
It runs ``make check``, which is lint, the model tests, the design and bench sign-off of
both levels, ``make early``, the floorplan check at global placement and the equivalence
of the placed partition.
The copy held the flow of run bp2 and some RTL edits that were not committed yet, so
its results stand for the time the steps take, not for a commit.

=======================================  ==============  ==================================
Step                                     Time            Result
=======================================  ==============  ==================================
lint, model tests                                        clean, 37 passed
bench sign-off, ``beam_port``            69 s in bench   partial, 3 checks passed
bench sign-off, ``cell_switch``          70 s in bench   partial, 3 checks passed
synthesis and layout to placement                        run by the next step
early sign-off, ``beam_port``            23 s in sdc     failed, sdc on the scan ports (e1)
early sign-off, ``cell_switch``          16 s in sdc     partial, 4 checks passed
floorplan check at global placement                      all checks passed
equivalence of the placed partition                      equivalent
=======================================  ==============  ==================================

The times are those that the sign-off command gives for its slowest check.
Without partition views the top's early run judges fewer items (12 constrained items,
against 19 with views).

Make stopped at ``early-beam_port`` after 3 min 6 s.
The three steps behind it were then run on the same copy with ``make -k`` and took 28 s,
so the whole target takes about 3.5 minutes, well inside the aim of 20.
It fails until the partition's sign-off configuration gives the scan ports a budget in
functional mode (run e1).
