unit,cells,registers,power_mw
u_egress,5435,1038,8.7328
u_buffer,877,205,4.4225
clock tree,599,0,2.7464
u_pointers,1097,158,1.4046
u_ingress,621,130,0.9175
u_queues,2531,406,0.5229
u_transmit,359,93,0.4595
spare cells,480,70,0.3965
top-level registers,150,31,0.1752
u_counters,1597,279,0.1744
u_timer,41,11,0.0784
logic to ports and partitions,180,0,0.0636
u_restart,38,4,0.0242
"fill, tie and antenna cells",40367,0,0.0000
