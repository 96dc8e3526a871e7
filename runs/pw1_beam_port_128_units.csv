unit,cells,registers,power_mw
u_egress,5354,1038,9.3431
u_buffer,946,203,4.8932
clock tree,456,0,3.4815
u_pointers,1044,157,1.4700
u_queues,2547,405,1.2334
u_ingress,585,130,1.0030
u_transmit,366,93,0.4625
spare cells,412,60,0.3413
u_counters,1627,279,0.1770
top-level registers,148,31,0.1733
u_timer,39,11,0.0692
logic to ports and partitions,175,0,0.0674
u_restart,38,4,0.0254
"fill, tie and antenna cells",40262,0,0.0000
