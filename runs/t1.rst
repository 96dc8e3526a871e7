Runs t1 to t4: channels, plan SRAMs and the west edge of the top
================================================================

The top's first placement, t1, overflowed global routing by 4,750 tracks.
Global placement had filled the 40 um channel between the east and west partitions with
spine logic, so the crossbar and the clock trunk had no room where they leave the spine.
Soft placement blockages over the channels (t2) left those rows to the port buffers and
the tree that repair and clock tree synthesis add, and the overflow fell to 2,947.

Most of the rest sat in the spine around the plan SRAMs, which stood in the way of the
crossbar wires.
Moving both plan SRAMs west, to 12% of the die width, where the fewest crossbar wires pass
them (t3), brought it to 983.
The clocks, resets, register port and scan ports enter at the southwest corner and climb
the west edge to the spine, past a partition that blocks Metal1 to TopMetal1.
A west edge row of 60 um, twice as wide as the others (t4), left 691, spread over the spine between
x 1,000 and 2,000 um.

=====  ================================================  ========
Run    Change                                            Overflow
=====  ================================================  ========
t1     first placement                                   4,750
t2     soft blockages over the channels                  2,947
t3     plan SRAMs at 12% of the die width                983
t4     60 um west edge row                               691
=====  ================================================  ========

Only the overflow of t1 to t3 was kept.
Run t4 placed the top with +0.601 ns of setup slack on ideal clocks, on a die of
3,430.08 x 2,211.30 um around partitions of 1,649.76 x 945 um.
Its congestion map had the worst area at x 1,238 um, y 1,037 um, at the south edge of the
spine near the crossbar.
