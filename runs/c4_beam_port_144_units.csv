unit,cells,registers,power_mw
u_egress,5754,1039,8.7033
u_buffer,1332,207,4.7983
clock tree,570,0,3.2675
u_pointers,1095,158,1.6195
u_ingress,581,130,1.0435
u_queues,2542,406,0.5927
u_transmit,431,93,0.5898
spare cells,445,62,0.3950
u_counters,1590,279,0.1979
top-level registers,140,31,0.1937
logic to ports and partitions,192,0,0.0840
u_timer,39,11,0.0814
u_restart,23,4,0.0259
"fill, tie and antenna cells",53644,0,0.0001
