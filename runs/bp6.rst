Runs bp6a to bp6: the port registers' budgets and a 1.5:1 outline
==================================================================

These runs took the partition of commit a0a5f23 (10,645 cells at synthesis) from the
floorplan through global routing, and judged each change there.
Run bp6a is the committed flow on that RTL, with the 982.80 um stack of run bp4.

The port registers
------------------

In bp6a every setup miss at global routing was an input or output with the 1.0 or
1.2 ns budget, and the input paths each carried four hold buffers::

  1.537    1.537   clock network delay (propagated)
  7.680    9.217 v input external delay
  0.097    9.319 v hold5612/X (sg13g2_buf_1)
  0.110    9.429 v hold5389/X (sg13g2_buf_2)
  0.106    9.535 v hold5013/X (sg13g2_buf_2)
  0.106    9.641 v hold4680/X (sg13g2_buf_2)
  1.541   10.221   clock network delay (propagated)
 -0.322    9.639   library setup time
          -0.002   slack (VIOLATED)

Two causes were found in the clock arrivals of all 2,356 sinks, taken midway between
the early and late arrival at each corner.
First, the arrivals spread from 1.34 to 1.81 ns at the slow corner once the wires came
from global routes, against 1.33 to 1.46 ns on the placement estimate of the same tree.
The late registers all sat in the spine band, and grew by about 0.25 ns between the two
estimates, because the router led their leaf nets on Metal2 and Metal3 round the crowding
at IB0's east end.
Port registers arrived up to 0.18 ns after the mean, and the SRAM clock pins up to
0.28 ns before it, so the partition's window reached 0.59 ns against its 0.3 ns.
Second, hold was repaired everywhere with the SRAMs' margin of 0.1 ns.
A port input has about 0.42 ns at the slow corner between the external delay and setup,
and its hold check counts from the reference register's early arrival with a minimum
delay of 0, so the margin alone asked for two delay cells on every input.

The fixes are in the clock tree and in the repair, and every budget stays as it was:

* Clock nets are routed on Metal4 and Metal5 (``clock_routing_layers``).
* The tree's skew is held to 0.15 ns (``clock_max_skew``), half the window.
* Hold is repaired to 0.02 ns of slack, and the SRAM inputs alone to 0.1 ns, by a hold
  uncertainty on the SRAM clock pins during repair (``set_sram_hold_margin``).

==============================  ===========  ===========  ===========  ===========
After global routing            bp6a         bp6b         bp6c         bp6d
==============================  ===========  ===========  ===========  ===========
clock layers                    Metal2-5     Metal2-5     Metal4-5     Metal4-5
tree skew limit                 0.3 ns       0.15 ns      0.15 ns      0.15 ns
hold margin outside the SRAMs   0.1 ns       0.1 ns       0.1 ns       0.02 ns
WNS                             -0.003 ns    -0.119 ns    +0.006 ns    -0.014 ns
TNS                             -0.008 ns    -7.890 ns    0.000 ns     -0.084 ns
hold WNS                        -0.127 ns    -0.099 ns    +0.001 ns    +0.022 ns
overflow                        6            12           5            5
hold cells                      930          1,209        787          693
register arrivals, slow         1.34-1.81    1.42-1.79    1.24-1.41    1.23-1.40
SRAM clock pins, slow           1.22-1.41    1.44-1.67    1.23-1.29    1.23-1.29
port registers from the mean    -0.08/+0.18  -0.08/+0.24  -0.03/+0.06  -0.03/+0.05
==============================  ===========  ===========  ===========  ===========

Runs bp6b to bp6d rebuilt the tree on the placement of bp6a, so only the tree, the repair
and the routes differ.
The tighter skew alone made things worse, since the tree it built was pulled apart again by
the routes.
With the clock on Metal4 and Metal5 the arrivals at global routing stayed within 0.18 ns,
SRAM pins included.
The split hold margin cut the hold cells by 94 on the same tree and kept hold met; the
setup figures of bp6c and bp6d differ by the repair's own scatter at this size.

The outline
-----------

The partition sets the top's outline.
At 1,468.80 x 990.36 um it gave a top of 1.33:1, where the requirements ask for about
1.5:1 (Physical requirements, Floorplan).
The stack was made lower and the width taken again from the area at 52%, and each
candidate was judged at the partition's global routing:

=====  ==============  ===========  ==========  =======  ===============  ===========
Run    Bands (um)      Outer band   Spine band  Density  Partition (um)   Overflow
=====  ==============  ===========  ==========  =======  ===============  ===========
bp6d   90, 90          100 um       32 rows     0.60     1,468.8 x 990.4  5
bp6e   60, 60          100 um       32 rows     0.60     1,564.3 x 929.9  1,180
bp6f   75, 75          70 um        32 rows     0.60     1,564.3 x 929.9  210
bp6g   90, 60          70 um        32 rows     0.60     1,564.3 x 929.9  468
bp6h   90, 60          70 um        27 rows     0.60     1,599.8 x 911.0  18
bp6i   90, 60          70 um        27 rows     0.62     1,599.8 x 911.0  80
bp6    90, 60          70 um        32 rows     0.62     1,564.3 x 929.9  10
=====  ==============  ===========  ==========  =======  ===============  ===========

The overflow of bp6e to bp6g sat in the band between IB0 and IB1, where the two banks
overlap in x.
Its nets were the crossbar receive data on their way to ES, the queue state and the
pointer links, which turn west there from the logic column east of IB0.
That band keeps 90 um, and the band between IB1 and ES, which carries less, has 60 um.
The outer band of 70 um left 40 um of rows above ES after the halo, and showed no overflow.
Run bp6g overflowed 468 tracks in the first band at a placement density of 0.60 and run
bp6 10 at 0.62, on the same floorplan, so the band is near its limit and the placement
decides.
The lower spine band of bp6h and bp6i would give a wider partition, but it overflowed
80 tracks at 0.62, and bp6i came out 0.008 ns short after detailed routing where bp6 met
timing.

The top's spine was then set on the route estimate of the top, on bp6's views:

=====  ===========  =====================  ===========  ========  =========
Run    Spine        Die (um)               Ratio        Overflow  WNS
=====  ===========  =====================  ===========  ========  =========
cs4    260.82 um    3,259.20 x 2,181.06    1.49:1       481       +0.581 ns
cs4a   283.50 um    3,259.20 x 2,203.74    1.48:1       62        +0.575 ns
cs4b   302.40 um    3,259.20 x 2,222.64    1.47:1       17        -0.187 ns
cs4c   340.20 um    3,259.20 x 2,260.44    1.44:1       10        +0.471 ns
=====  ===========  =====================  ===========  ========  =========

The overflow of cs4 was level, in the spine between x 1,000 and 1,400 um, where the
crossbar wires of the west partitions meet the channel.
The miss of cs4b is the top's ``scan_out`` path through a partition arc of 3.36 ns, the
pessimistic view arc that run e1 describes, and it was met once the top's ports had
buffers (run cs5).
A spine of 280 um was tried first, but after the clock tree and repair its global routing
overflowed by 259 tracks in the same place (run cs5a), against 42 with 300 um (run cs5).
The spine is now 302.40 um and the die 1.47:1.

======================  ======================  ======================
Figure                  bp5 and cs3             bp6 and cs4b
======================  ======================  ======================
partition die           1,460.16 x 990.36 um    1,564.32 x 929.88 um
partition overflow      36 (global routing)     10 (global routing)
top die                 3,050.88 x 2,302.02 um  3,259.20 x 2,222.64 um
top outline             1.33:1                  1.47:1
top overflow            43 (route estimate)     17 (route estimate)
======================  ======================  ======================

Global routing of bp6 met timing at +0.018 ns with a hold WNS of +0.009 ns.
Run bp7 carries on from here through detailed routing.
