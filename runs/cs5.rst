Run cs5: clock tree and global routing of the top
=================================================

Run cs5 took the top through the same clock tree and global routing stages as the
partition, on the views of the routed partition of run bp7 and the 1.47:1 die of
run bp6 (3,259.20 x 2,222.64 um, a spine of 302.40 um).
It was made in a build folder of its own, so the top's netlist and layout in the
project's build folder are still those of run cs3.

The tree starts at the clock pin on the west edge, 397 um above the die's south edge.
The builder buffered a trunk of three stages to the spine centre and split it there into
a west and an east half, each of which drives two partition clock pins and the spine's
sinks:

=================  =======================  ===============================
Stage              Cell                     Place (um)
=================  =======================  ===============================
clock pin          ``clk``                  0, 397
trunk              ``sg13g2_buf_8``         8, 397
trunk              ``sg13g2_buf_8``         412, 964
trunk              ``sg13g2_buf_16``        1,431, 1,051
west and east      ``sg13g2_inv_8``         842, 1,002 and 2,449, 1,111
=================  =======================  ===============================

The tree was balanced against the clock latency of the partition's timing view, so the
partition clock pins are reached about 1.1 ns before the top's own registers::

  [INFO CTS-0901]  Latency 851.8 - 1931.0 ps, skew 1079.1 ps, largest slew at a register 90.8 ps, wire 32759 um
  [WARNING CTS-0912] The tree of clk has a skew of 94.7 ps, and routing may add 127.6 ps. That passes -max_skew.

At global routing the arrivals were these, midway between early and late.
A partition's registers are counted as its clock pin plus the window of its own
registers and SRAM clock pins in run bp7 (0.927 to 1.108 ns slow, 0.398 to 0.468 ns
fast), which is an estimate: no flat timing of both levels was run.

==============================  =================  =================
Sinks                           slow               fast
==============================  =================  =================
partition clock pins            0.805-0.818 ns     0.394-0.411 ns
partition registers and SRAMs   1.732-1.926 ns     0.792-0.879 ns
top registers (1,455)           1.820-1.904 ns     0.824-0.863 ns
plan SRAM clock pins            1.781-1.792 ns     0.814-0.816 ns
whole domain                    0.194 ns           0.086 ns
==============================  =================  =================

The whole domain stays inside the 0.55 ns that the partitions and the spine share, and
the largest insertion, 1.93 ns, inside the 5.1 ns target.
The controller clock has 47 sinks, reached in 0.379 to 0.383 ns.

======================  ===========  ===========
Stage                   WNS          hold WNS
======================  ===========  ===========
detailed placement      +1.004 ns    -0.355 ns
after the tree          +1.035 ns    +0.042 ns
global routing          +1.203 ns    +0.077 ns
======================  ===========  ===========

Global routing left an overflow of 42 tracks, level, in the spine between x 1,100 and
1,300 um, where the crossbar wires of the west partitions meet the channel (see run bp6).
Run cs5a, the same flow on a spine of 283.50 um, left 259 tracks there.
The cell area was 181,088 um² in 10,769 cells.
The worst setup paths start at ``scan_en``, which the flow leaves free, and the worst
hold paths are the demodulator inputs, at +0.077 ns.
The top has not been routed in detail, and its partition ports have no antenna diodes
yet.
