# Cell switch layout settings, 144 MHz derivative

# Partitions
#
# The east pair is mirrored, so that each partition's crossbar pins lie on the half
# of its spine edge nearest the die's middle, and the longest crossbar route is no
# longer than on the narrower partitions of release 2.1.
set partition_orientations {0 R0 1 MY 2 MX 3 R180}
set macro_orientations {R0 MX MY R180}

# Pins
#
# The outline is new, so the pins are placed from their edge constraints.
unset frozen_pins

# Wire estimates
#
# The wires are estimated from the kit's extraction rules. The platform's values price
# Metal5 at 0.086 fF/um, and the LEF prices TopMetal1 at 0.111 fF/um, where extraction
# finds about 0.115 and 0.169 fF/um. The trunk of the tree runs on these two layers for up
# to 2 mm a net, so its buffers drove 30 to 50% more once routed, and the spine's registers
# came 0.156 ns later on average (0.195 ns at most) than the global routes foretold, the
# partitions' pins 0.090 ns later, on release 3.0's floorplan. From the rules, routing
# moved them by 0.034 ns (0.047 ns at most) and 0.017 ns there. On the shorter die of the
# present floorplan the spine moves by 0.038 ns (run cs31), where the platform's values
# foretold 0.053 ns on the same routes, and most of the rest comes from long trunk nets on
# Metal5 whose neighbours add up to a third to their capacitance, which no estimate sees.
set estimate_by_extraction_rules 1

# Clock tree
#
# The derivative has views of its own, so its mean clock arrival is not held to an
# earlier release's.
unset clock_mean_arrival clock_mean_arrival_routed clock_mean_reference

# Partition clocks after routing
#
# The modulator's ready inputs, whose 3.9 ns budget counts from the spine's mean, missed
# by 0.027 ns with the partitions clocked early (run cs27). The tree holds the partitions'
# pins only within the joint window, and even on the estimates from the rules it left the
# middle of the earliest partition's register latency 0.20 ns before the spine's mean on
# the global routes, and 0.22 ns once routed. The repair after routing gives every
# partition pin the same buffers of its own until that middle is within 0.1 ns of the
# mean, which took one buffer each on release 3.0's floorplan and none on the present one,
# whose tree leaves the earliest partition 0.053 ns before the mean (run cs31).
set partition_clock_tolerance 0.1
set partition_clock_buffer sg13g2_buf_4
set partition_clock_buffers 4

# Timing repair
#
# Each crossbar path is held to a bound through the partitions' views while setup is
# repaired, and flat timing judges the top's share of it against 3.3 ns. The bound counts
# the clock to the source partition's pin (about 0.85 ns) and that partition's clock to
# output arc (about 1.87 ns), and the destination's setup arc of about -0.67 ns with its
# capture clock of about 0.74 ns gives back 1.23 ns, so the top's share is the bound less
# about 1.49 ns. A bound of 6.3 ns let weak drivers on the long crossbar wires take the
# share to 3.862 ns (run cs30), and 4.7 ns holds it to about 3.2 ns. Cells are sized down
# for power only with 0.1 ns of setup in hand at both levels, which the partition lacks.
set crossbar_repair_delay 4.7
set power_recovery_percent 0

# Detailed routing
#
# The router starts only from global routes with no overflow.
set route_overflow_limit 0
