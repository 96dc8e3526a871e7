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

# Partition clocks after routing
#
# Routing made the spine's registers up to 0.2 ns later than the global routes foretold,
# while the partitions' pins kept their arrival, and the modulator's ready inputs, whose
# 3.9 ns budget counts from the spine's mean, missed by 0.027 ns (run cs27). The repair
# after routing gives every partition pin the same buffers of its own until the middle of
# the earliest partition's register latency is within 0.1 ns of the mean.
set partition_clock_tolerance 0.1
set partition_clock_buffer sg13g2_buf_4
set partition_clock_buffers 4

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
