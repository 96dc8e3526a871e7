# Benches of release 1.1 beside the top testbench
