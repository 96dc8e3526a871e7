unit,cells,registers,power_mw
u_port0,1,0,20.1185
u_port1,1,0,20.1185
u_port2,1,0,20.1185
u_port3,1,0,20.1185
logic to ports and partitions,1997,0,2.0268
clock tree,357,0,1.7356
u_planner,2354,470,0.7559
u_allocator,2573,369,0.4348
u_registers,873,126,0.2687
spare cells,311,46,0.2544
u_plans,416,93,0.2291
u_register_port,728,91,0.1138
u_requests,1374,304,0.0934
u_timer,103,32,0.0892
u_crossbar,70,12,0.0770
u_reset,17,9,0.0415
"fill, tie and antenna cells",79896,0,0.0000
