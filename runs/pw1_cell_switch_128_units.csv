unit,cells,registers,power_mw
u_port0,1,0,22.7405
u_port1,1,0,22.7405
u_port2,1,0,22.7405
u_port3,1,0,22.7405
clock tree,291,0,2.7219
u_allocator,2717,369,2.1154
logic to ports and partitions,1913,0,1.7718
u_planner,2468,468,1.6917
u_registers,790,126,0.6906
u_plans,449,91,0.5898
u_register_port,818,91,0.3070
u_requests,1369,304,0.3000
spare cells,256,38,0.2099
u_timer,105,32,0.2017
u_crossbar,69,12,0.0734
u_reset,35,9,0.0414
"fill, tie and antenna cells",79797,0,0.0000
