unit,cells,registers,power_mw
u_egress,5585,1039,8.6780
u_buffer,1267,207,4.7619
clock tree,574,0,3.2793
u_pointers,1004,158,1.4652
u_ingress,671,130,1.0492
u_transmit,441,93,0.5963
u_queues,2516,406,0.5866
spare cells,444,64,0.4098
u_counters,1616,279,0.2045
top-level registers,139,31,0.1946
u_timer,45,11,0.0893
logic to ports and partitions,177,0,0.0777
u_restart,34,4,0.0279
"fill, tie and antenna cells",48222,0,0.0001
