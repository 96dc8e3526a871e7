# Top changes of release 1.1

# Count a scrub that meets the clearing write of SCRUB_COUNT
#
# Release 1.0 computes the scrub condition only inside its saturating increment:
# _02269_ is the AND of _02162_, _02264_ and the count's not-all-ones term. The NAND
# of the first two is the scrub itself. While the clearing write _04812_ is high, the
# mux gives bit 0 the scrub in place of the 1.0 next state _04815_, which the write
# forces low. The other bits keep clearing.
change scrub_count {switch_registers.sv: else if (write_pulse && access_address == ADDRESS_SCRUB_COUNT) scrub_count <= {15'd0, scrub};}
expect_driver _02162_ _09140_ Y
expect_driver _02264_ _09242_ Y
expect_driver _04812_ _11790_ Y
expect_driver _04815_ _11793_ Y
spare spare_2_2 sg13g2_nand2_2 {A _02162_ B _02264_ Y eco_scrub}
spare spare_2_8 sg13g2_mux2_2 {A0 _04815_ A1 eco_scrub S _04812_ X eco_scrub_count_next}
connect {u_registers.scrub_count[0]$_DFFE_PP0P_} D eco_scrub_count_next

# Count a missed swap that meets the clearing write of SWAP_MISSES
#
# net2059 is the inverse of frame_end && !swap_pending, buffered beside the counter.
# While the clearing write _04871_ is high, the mux gives bit 0 the missed swap in
# place of the 1.0 next state _04876_, which the write forces low.
change swap_misses {switch_plan_store.sv: else if (swap_misses_clear) swap_misses <= {15'd0, frame_end && !swap_pending};}
expect_driver _04871_ _11849_ Y
expect_driver _04876_ _11854_ Y
expect_driver net2059 rebuffer2059 X
spare spare_13_0 sg13g2_inv_2 {A net2059 Y eco_swap_miss}
spare spare_13_8 sg13g2_mux2_2 {A0 _04876_ A1 eco_swap_miss S _04871_ X eco_swap_misses_next}
connect {u_plans.swap_misses[0]$_DFFE_PP0P_} D eco_swap_misses_next
