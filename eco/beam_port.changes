# Beam port changes of release 1.1

# Keep a restart that meets the clearing write of STATUS
#
# In release 1.0 the next state of u_counters.sticky is _08450_, which the clearing
# write forces low. OR it with the restart pulse, taken as net2521 (u_restart.restart
# after two repair buffers beside the register), so that a restart sets the bit in
# the cycle of the write too.
change sticky_restart {port_counters.sv: else if (restart) sticky <= 1'b1; else if (clear && address == CSR_STATUS) sticky <= 1'b0;}
expect_driver _08450_ _16719_ Y
expect_driver net2521 rebuffer2521 X
spare spare_9_4 sg13g2_nor2_2 {A _08450_ B net2521 Y eco_sticky_next_n}
spare spare_9_0 sg13g2_inv_2 {A eco_sticky_next_n Y eco_sticky_next}
connect {u_counters.sticky$_DFFE_PN0P_} D eco_sticky_next
