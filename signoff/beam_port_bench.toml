# Unit benches beside the top testbench

# Restart sticky bit against its clearing write, in the partition's port counters
[[extra_bench]]
top = "sticky_clear_tb"
files = ["tests/sticky_clear_tb.sv"]
plusargs = ["+test=sticky"]
