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

# Clock tree
#
# The derivative has views of its own, so its mean clock arrival is not held to an
# earlier release's.
unset clock_mean_arrival clock_mean_arrival_routed clock_mean_reference

# Timing repair
#
# Each crossbar path is held to 6.3 ns while setup is repaired, which leaves the top
# about 3.4 ns from pin to pin through the partitions' views. Cells are sized down for
# power only once setup and hold are met at both levels.
set crossbar_repair_delay 6.3
set power_recovery_percent 0

# Detailed routing
#
# The router starts only from global routes with no overflow.
set route_overflow_limit 0
