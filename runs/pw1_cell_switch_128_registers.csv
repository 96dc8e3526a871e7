register_group,flops,clock_activity,data_activity,power_mw,gateable
u_allocator.pool[*].slots,256,1.0000,0.0000,1.4044,yes
u_planner.serve_q,128,1.0000,0.0041,0.7011,yes
u_planner.reserved_q,48,1.0000,0.0000,0.2658,yes
u_planner.half_match,48,1.0000,0.0398,0.2620,yes
spare_*_flop_*,38,1.0000,0.0000,0.2096,yes
u_allocator.used,32,1.0000,0.0000,0.1782,yes
u_plans.capture[*].word,32,1.0000,0.0000,0.1762,yes
u_allocator.ahead,28,1.0000,0.0000,0.1545,yes
u_requests.signal_slots,32,1.0000,0.0060,0.1470,yes
u_planner.sample_bitmap,128,0.1246,0.0030,0.0912,no
u_plans.memory_data,16,1.0000,0.0000,0.0882,yes
u_allocator.entry_data,16,1.0000,0.0000,0.0878,yes
u_registers.scrub_count,16,1.0000,0.0000,0.0878,yes
u_plans.swap_misses,16,1.0000,0.0000,0.0878,yes
u_register_port.switch_read_data,16,1.0000,0.0002,0.0872,yes
u_planner.grant_bitmap_q,16,1.0000,0.0238,0.0857,yes
u_timer.frame_count,16,1.0000,0.0000,0.0838,yes
u_plans.memory_address,16,1.0000,0.0312,0.0746,yes
u_planner.grant_queue_q,12,1.0000,0.0428,0.0628,yes
u_requests.signal_target,12,1.0000,0.0001,0.0551,yes
u_register_port.access_data,10,1.0000,0.0000,0.0549,yes
u_register_port.access_address,10,1.0000,0.0011,0.0512,yes
u_allocator.second_choice,8,1.0000,0.0000,0.0446,yes
u_allocator.first_choice,8,1.0000,0.0000,0.0440,yes
u_allocator.eligible,8,1.0000,0.0000,0.0439,yes
u_registers.threshold_copy1,8,1.0000,0.0000,0.0439,yes
u_registers.threshold_copy0,8,1.0000,0.0000,0.0439,yes
u_registers.threshold_copy2,8,1.0000,0.0000,0.0439,yes
u_registers.cfg_low_threshold,8,1.0000,0.0000,0.0439,yes
u_crossbar.route_source,8,1.0000,0.0477,0.0408,yes
u_registers.cfg_egress_reserve,7,1.0000,0.0000,0.0384,no
u_registers.reserve_copy2,7,1.0000,0.0000,0.0384,no
u_registers.reserve_copy0,7,1.0000,0.0000,0.0384,no
u_registers.reserve_copy1,7,1.0000,0.0000,0.0384,no
u_allocator.slot,8,1.0000,0.0315,0.0382,yes
u_planner.start_pointer,8,1.0000,0.0343,0.0366,yes
u_timer.slot_index,8,1.0000,0.0310,0.0355,yes
u_registers.control_copy0,6,1.0000,0.0000,0.0329,no
u_registers.control_copy1,6,1.0000,0.0000,0.0329,no
u_registers.control_copy2,6,1.0000,0.0000,0.0329,no
u_timer.slot_sync,4,1.0000,0.2491,0.0289,no
u_timer.slot_cycle,3,1.0000,0.5812,0.0288,no
u_registers.csr_addr,5,1.0000,0.0020,0.0255,no
u_planner.sample_valid,32,0.1246,0.0119,0.0249,no
u_planner.open_q,4,1.0000,0.0001,0.0224,no
u_registers.done_delay,4,1.0000,0.0104,0.0222,no
u_reset.port_stage,4,1.0000,0.0001,0.0222,no
u_registers.cfg_enable,4,1.0000,0.0000,0.0222,no
u_registers.cfg_inject_double,4,1.0000,0.0000,0.0221,no
u_registers.csr_we,4,1.0000,0.0000,0.0220,no
u_registers.cfg_inject_single,4,1.0000,0.0000,0.0219,no
u_registers.cfg_inject_bit,4,1.0000,0.0000,0.0219,no
u_requests.signal_valid,4,1.0000,0.0000,0.0219,no
u_crossbar.route_open,4,1.0000,0.0954,0.0198,no
u_register_port.reg_rdata,16,1.0000,0.0011,0.0198,yes
u_planner.grant_valid_q,4,1.0000,0.0598,0.0192,no
u_allocator.step,2,1.0000,0.3800,0.0155,no
u_plans.memory_enable,2,1.0000,0.2512,0.0153,no
u_plans.memory_write,2,1.0000,0.1267,0.0126,no
u_register_port.hold_data,10,1.0000,0.0000,0.0124,yes
u_planner.entry_current,16,0.1246,0.0000,0.0118,no
u_register_port.hold_address,10,1.0000,0.0047,0.0117,yes
u_planner.entry_next,16,0.1246,0.0000,0.0117,no
u_register_port.settle_count,2,1.0000,0.0001,0.0111,no
u_register_port.switch_state,2,1.0000,0.0104,0.0107,no
u_plans.plan_valid,2,1.0000,0.0004,0.0087,no
u_requests.entry[*].slots,256,0.0000,0.0000,0.0082,no
u_allocator.entry_write,1,1.0000,0.2533,0.0071,no
u_reset.u_switch_sync.stage1,1,1.0000,0.0001,0.0056,no
u_reset.u_switch_sync.stage2,1,1.0000,0.0001,0.0056,no
u_timer.frame_start,1,1.0000,0.0009,0.0056,no
u_reset.top_stage,1,1.0000,0.0001,0.0055,no
u_register_port.access_start,1,1.0000,0.0104,0.0055,no
u_register_port.switch_up,1,1.0000,0.0001,0.0055,no
u_planner.sample_xoff,8,0.1246,0.0001,0.0055,no
u_registers.switch_enable,1,1.0000,0.0000,0.0055,no
u_registers.unused_flip,1,1.0000,0.0000,0.0055,no
u_register_port.access_write,1,1.0000,0.0000,0.0055,no
u_allocator.rebuild_finished,1,1.0000,0.0010,0.0055,no
u_registers.allocator_enable,1,1.0000,0.0000,0.0055,no
u_plans.swap_pending,1,1.0000,0.0009,0.0055,no
u_register_port.switch_ack,1,1.0000,0.0104,0.0053,no
u_register_port.u_request_sync.q,1,1.0000,0.0104,0.0051,no
u_register_port.u_request_sync.stage1,1,1.0000,0.0104,0.0051,no
u_plans.read_valid,1,1.0000,0.0001,0.0049,no
u_plans.read_select,1,1.0000,0.0004,0.0045,no
u_plans.rebuild_done,1,1.0000,0.0009,0.0042,no
u_allocator.running,1,1.0000,0.0010,0.0042,no
u_plans.active_select,1,1.0000,0.0004,0.0041,no
u_register_port.ctl_state,2,1.0000,0.0462,0.0025,no
u_register_port.u_switch_up_sync.q,1,1.0000,0.0003,0.0013,no
u_register_port.u_switch_up_sync.stage1,1,1.0000,0.0003,0.0013,no
u_register_port.u_ack_sync.q,1,1.0000,0.0462,0.0013,no
u_reset.u_controller_sync.stage1,1,1.0000,0.0003,0.0013,no
u_reset.u_controller_sync.stage2,1,1.0000,0.0003,0.0013,no
u_register_port.reg_ack,1,1.0000,0.0462,0.0013,no
u_register_port.request,1,1.0000,0.0462,0.0012,no
u_register_port.hold_write,1,1.0000,0.0000,0.0012,no
u_register_port.u_ack_sync.stage1,1,1.0000,0.0462,0.0012,no
