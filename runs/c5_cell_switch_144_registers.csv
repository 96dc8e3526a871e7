register_group,flops,clock_activity,data_activity,power_mw,gateable
spare_*_flop_*,44,1.0000,0.0000,0.2724,yes
u_planner.serve_q,128,0.2530,0.0040,0.2053,no
u_planner.half_match,48,0.5020,0.0387,0.1588,no
u_planner.reserved_q,48,0.3775,0.0000,0.1135,no
u_allocator.pool[*].slots,256,0.0672,0.0000,0.1065,no
u_planner.sample_bitmap,128,0.1245,0.0029,0.1012,no
u_allocator.ahead,28,0.5073,0.0000,0.0881,no
u_allocator.used,32,0.2556,0.0000,0.0505,no
u_registers.cfg_low_threshold,8,1.0000,0.0000,0.0493,yes
u_crossbar.route_source,8,1.0000,0.0465,0.0478,yes
u_allocator.slot,8,1.0000,0.0313,0.0443,yes
u_registers.cfg_egress_reserve,7,1.0000,0.0000,0.0431,no
u_timer.slot_cycle,3,1.0000,0.5811,0.0307,no
u_timer.slot_sync,4,1.0000,0.2491,0.0303,no
u_registers.csr_addr,5,1.0000,0.0019,0.0285,no
u_planner.sample_valid,32,0.1245,0.0116,0.0268,no
u_registers.cfg_inject_double,4,1.0000,0.0000,0.0255,no
u_allocator.eligible,8,0.5073,0.0000,0.0250,no
u_reset.port_stage,4,1.0000,0.0001,0.0250,no
u_registers.done_delay,4,1.0000,0.0101,0.0248,no
u_registers.cfg_enable,4,1.0000,0.0000,0.0247,no
u_registers.csr_we,4,1.0000,0.0000,0.0247,no
u_registers.cfg_inject_single,4,1.0000,0.0000,0.0247,no
u_requests.signal_valid,4,1.0000,0.0000,0.0247,no
u_registers.cfg_inject_bit,4,1.0000,0.0000,0.0246,no
u_crossbar.route_open,4,1.0000,0.0929,0.0227,no
u_plans.memory_address,16,0.1912,0.0311,0.0207,no
u_register_port.reg_rdata,16,1.0000,0.0012,0.0196,yes
u_planner.grant_bitmap_q,16,0.1284,0.0232,0.0176,no
u_allocator.step,2,1.0000,0.3768,0.0176,no
u_planner.grant_queue_q,12,0.1284,0.0417,0.0153,no
u_plans.memory_enable,2,1.0000,0.2501,0.0148,no
u_plans.read_done,2,1.0000,0.1245,0.0143,no
u_plans.memory_write,2,1.0000,0.1256,0.0141,no
u_plans.capture[*].word,32,0.0623,0.0000,0.0138,no
u_planner.entry_current,16,0.1245,0.0000,0.0138,no
u_allocator.entry_data,16,0.1295,0.0000,0.0130,no
u_plans.memory_data,16,0.1256,0.0000,0.0126,no
u_register_port.settle_count,2,1.0000,0.0001,0.0124,no
u_register_port.hold_data,10,1.0000,0.0000,0.0124,yes
u_planner.entry_next,16,0.1245,0.0000,0.0123,no
u_register_port.switch_state,2,1.0000,0.0101,0.0119,no
u_register_port.hold_address,10,1.0000,0.0052,0.0115,yes
u_plans.plan_valid,2,1.0000,0.0005,0.0098,no
u_planner.open_q,4,0.3775,0.0001,0.0095,no
u_planner.switch_enable_previous,1,1.0000,0.0001,0.0091,no
u_planner.start_pointer,8,0.1284,0.0334,0.0090,no
u_allocator.entry_write,1,1.0000,0.2512,0.0084,no
u_planner.stage_loaded,1,1.0000,0.4981,0.0084,no
u_timer.slot_index,8,0.1284,0.0310,0.0079,no
u_allocator.second_choice,8,0.1295,0.0000,0.0064,no
u_allocator.first_choice,8,0.1295,0.0000,0.0064,no
u_planner.sample_xoff,8,0.1245,0.0001,0.0063,no
u_register_port.access_start,1,1.0000,0.0101,0.0063,no
u_reset.u_switch_sync.stage1,1,1.0000,0.0001,0.0063,no
u_reset.top_stage,1,1.0000,0.0001,0.0062,no
u_timer.frame_start,1,1.0000,0.0010,0.0062,no
u_reset.u_switch_sync.stage2,1,1.0000,0.0001,0.0062,no
u_register_port.switch_up,1,1.0000,0.0001,0.0062,no
u_registers.allocator_enable,1,1.0000,0.0000,0.0062,no
u_registers.switch_enable,1,1.0000,0.0000,0.0062,no
u_planner.grant_valid_q,4,0.1284,0.0582,0.0062,no
u_allocator.rebuild_finished,1,1.0000,0.0010,0.0062,no
u_registers.unused_flip,1,1.0000,0.0000,0.0062,no
u_plans.swap_pending,1,1.0000,0.0010,0.0061,no
u_register_port.switch_ack,1,1.0000,0.0101,0.0058,no
u_register_port.u_request_sync.q,1,1.0000,0.0101,0.0057,no
u_register_port.u_request_sync.stage1,1,1.0000,0.0101,0.0057,no
u_plans.read_valid,1,1.0000,0.0001,0.0056,no
u_allocator.running,1,1.0000,0.0010,0.0054,no
u_plans.read_select,1,1.0000,0.0005,0.0047,no
u_plans.rebuild_done,1,1.0000,0.0010,0.0047,no
u_plans.active_select,1,1.0000,0.0005,0.0047,no
u_register_port.ctl_state,2,1.0000,0.0506,0.0025,no
u_register_port.reg_ack,1,1.0000,0.0506,0.0013,no
u_requests.signal_slots,32,0.0000,0.0000,0.0013,no
u_register_port.u_switch_up_sync.stage1,1,1.0000,0.0003,0.0013,no
u_register_port.u_ack_sync.stage1,1,1.0000,0.0506,0.0013,no
u_register_port.u_switch_up_sync.q,1,1.0000,0.0003,0.0012,no
u_reset.u_controller_sync.stage1,1,1.0000,0.0003,0.0012,no
u_reset.u_controller_sync.stage2,1,1.0000,0.0003,0.0012,no
u_register_port.hold_write,1,1.0000,0.0000,0.0012,no
u_register_port.request,1,1.0000,0.0506,0.0012,no
u_register_port.u_ack_sync.q,1,1.0000,0.0506,0.0012,no
u_requests.entry[*].slots,256,0.0000,0.0000,0.0009,no
u_register_port.switch_read_data,16,0.0051,0.0002,0.0005,no
u_timer.frame_count,16,0.0044,0.0001,0.0004,no
u_register_port.access_address,10,0.0051,0.0010,0.0004,no
u_registers.scrub_count,16,0.0039,0.0000,0.0004,no
u_plans.swap_misses,16,0.0039,0.0000,0.0004,no
u_register_port.access_data,10,0.0051,0.0000,0.0004,no
u_registers.threshold_copy2,8,0.0039,0.0000,0.0002,no
u_registers.threshold_copy0,8,0.0039,0.0000,0.0002,no
u_registers.threshold_copy1,8,0.0039,0.0000,0.0002,no
u_registers.reserve_copy2,7,0.0039,0.0000,0.0002,no
u_registers.reserve_copy0,7,0.0039,0.0000,0.0002,no
u_registers.reserve_copy1,7,0.0039,0.0000,0.0002,no
u_registers.control_copy1,6,0.0039,0.0000,0.0001,no
u_registers.control_copy2,6,0.0039,0.0000,0.0001,no
u_registers.control_copy0,6,0.0039,0.0000,0.0001,no
u_register_port.access_write,1,0.0051,0.0000,0.0000,no
u_requests.signal_target,12,0.0000,0.0000,0.0000,no
