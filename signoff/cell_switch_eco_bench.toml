# Benches of release 1.1 beside the top testbench

# Restart sticky bit against its clearing write, in the partitions' port counters
[[extra_bench]]
top = "sticky_clear_tb"
files = ["build/eco/src/tests/sticky_clear_tb.sv"]
plusargs = ["+test=sticky"]

# Scrub count against its clearing write, in the register block
[[extra_bench]]
top = "scrub_clear_tb"
files = ["build/eco/src/tests/scrub_clear_tb.sv"]
plusargs = ["+test=scrub"]

# Swap-miss count against its clearing write, in the plan store
[[extra_bench]]
top = "swap_clear_tb"
files = ["build/eco/src/tests/swap_clear_tb.sv"]
plusargs = ["+test=swap"]
