Run cs1: the top's netlist made with old partition views
========================================================

Run cs1 placed the top on the views of run bp2, in one ``make place-cell_switch``.
Its log shows the partition views being rebuilt, but no new synthesis of the top:
the top's netlist was still the one made with the views of the 1,521 um partition of
run bp1.
The synthesis stamp of the top hashes the partition's slow view as it stands when make
starts, so a run that rebuilds the views in the same call does not see the change.
The placement itself was sound (+0.771 ns, overflow 48), but its paths into the
partitions were optimized against stale arcs.

The floorplan rule of a level with partitions now runs ``make synth-LEVEL`` again before
the floorplan, which synthesizes the top once more whenever the views changed.
Run cs2, from a fresh synthesis on the bp2 views, gave:

=================  ==================  ==================
Figure             cs1                 cs2
=================  ==================  ==================
WNS at placement   +0.771 ns           +0.586 ns
hold WNS           not reported        -0.358 ns (ideal clock)
overflow           48                  36
cell area          179,087 um²         180,063 um²
die                3,108 x 2,264 um    3,108 x 2,264 um
=================  ==================  ==================

The narrower partition shortened the crossbar, and the overflow at the top fell from 691
in run t4 to 36.
From a clean build folder the top is now synthesized twice in one call, first without
partition views and then with them, which costs about 10 s.
