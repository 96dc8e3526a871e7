# Unit benches beside the top testbench

# Restart sticky bit against its clearing write, in the partitions' port counters
[[extra_bench]]
top = "sticky_clear_tb"
files = ["tests/sticky_clear_tb.sv"]
plusargs = ["+test=sticky"]

# Scrub count against its clearing write, in the register block
[[extra_bench]]
top = "scrub_clear_tb"
files = ["tests/scrub_clear_tb.sv"]
plusargs = ["+test=scrub"]

# Swap-miss count against its clearing write, in the plan store
[[extra_bench]]
top = "swap_clear_tb"
files = ["tests/swap_clear_tb.sv"]
plusargs = ["+test=swap"]
