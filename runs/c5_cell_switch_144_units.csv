unit,cells,registers,power_mw
u_port0,1,0,21.4205
u_port1,1,0,21.4205
u_port2,1,0,21.4205
u_port3,1,0,21.4205
logic to ports and partitions,1842,0,2.0859
clock tree,324,0,1.8779
u_planner,2405,470,0.8329
u_allocator,2569,369,0.4896
u_registers,875,126,0.2996
spare cells,291,44,0.2724
u_plans,418,93,0.2554
u_register_port,718,91,0.1173
u_requests,1347,304,0.1059
u_timer,102,32,0.0914
u_crossbar,78,12,0.0827
u_reset,21,9,0.0462
"fill, tie and antenna cells",89097,0,0.0000
