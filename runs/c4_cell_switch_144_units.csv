unit,cells,registers,power_mw
u_port0,1,0,21.5926
u_port1,1,0,21.5926
u_port2,1,0,21.5926
u_port3,1,0,21.5926
clock tree,324,0,1.9824
logic to ports and partitions,1920,0,1.6127
u_planner,2363,470,0.8397
u_allocator,2583,369,0.4908
u_registers,867,126,0.3009
spare cells,286,42,0.2642
u_plans,424,93,0.2577
u_register_port,732,91,0.1198
u_requests,1396,304,0.1041
u_timer,104,32,0.0928
u_crossbar,64,12,0.0812
u_reset,40,9,0.0464
"fill, tie and antenna cells",89419,0,0.0000
