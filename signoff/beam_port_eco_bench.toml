# Benches of release 1.1 beside the top testbench

# Restart sticky bit against its clearing write, in the partition's port counters
[[extra_bench]]
top = "sticky_clear_tb"
files = ["build/eco/src/tests/sticky_clear_tb.sv"]
plusargs = ["+test=sticky"]
