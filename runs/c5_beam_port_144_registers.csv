register_group,flops,clock_activity,data_activity,power_mw,gateable
u_egress.rx_data,64,1.0000,0.2197,0.6135,no
u_egress.u_read_buffer.g_buffer[*].entry_data,320,0.0763,0.0384,0.5275,no
spare_*_flop_*,64,1.0000,0.0000,0.4093,yes
u_buffer.g_bank[*].pin_data,128,0.1907,0.0837,0.3638,no
u_buffer.pending_data,64,0.3814,0.1728,0.3152,no
u_ingress.in_data,32,1.0000,0.3585,0.3036,no
u_egress.es_write_data,64,0.3814,0.1728,0.2877,no
u_egress.u_read_buffer.mod_data,32,1.0000,0.3592,0.2802,no
u_egress.u_read_buffer.word_data,64,0.3814,0.1728,0.2762,no
u_transmit.xbar_tx_data,64,0.3814,0.1728,0.2429,no
u_egress.count,112,0.1947,0.0009,0.1399,no
u_pointers.pr_write_data,16,1.0000,0.3016,0.1316,no
u_ingress.low_half,32,0.3814,0.1753,0.1304,no
u_counters.csr_rdata,16,1.0000,0.0062,0.0895,yes
u_egress.spare_cell,12,1.0000,0.0122,0.0721,yes
u_egress.es_address,9,1.0000,0.1620,0.0704,no
u_pointers.pr_address,8,1.0000,0.3603,0.0638,no
u_egress.head,96,0.0953,0.0008,0.0579,no
u_queues.count,56,0.1591,0.0017,0.0560,no
u_buffer.pending_address,9,1.0000,0.0401,0.0536,yes
u_queues.expired,8,1.0000,0.0000,0.0497,yes
low_threshold_q,8,1.0000,0.0000,0.0496,yes
u_ingress.low_threshold,8,1.0000,0.0000,0.0496,yes
restart_lost_step,8,1.0000,0.0000,0.0495,yes
u_pointers.ingress_count,8,1.0000,0.0019,0.0476,yes
u_queues.voq_valid,8,1.0000,0.0119,0.0469,yes
u_pointers.ingress_depth,8,1.0000,0.0181,0.0467,yes
egress_reserve_q,7,1.0000,0.0000,0.0435,no
u_pointers.egress_count,7,1.0000,0.0011,0.0422,no
u_pointers.egress_depth,7,1.0000,0.0136,0.0420,no
u_ingress.bod_slots,8,1.0000,0.0060,0.0414,yes
u_pointers.ingress_top,7,1.0000,0.0202,0.0412,no
u_timer.slot_count,8,1.0000,0.0310,0.0400,yes
u_pointers.reserve_second,7,1.0000,0.0107,0.0396,no
u_transmit.send_cell,7,1.0000,0.0110,0.0394,no
u_pointers.egress_link_cell,6,1.0000,0.0000,0.0394,no
u_ingress.enqueue_cell,7,1.0000,0.0107,0.0393,no
u_pointers.reserve_cell,7,1.0000,0.0107,0.0393,no
u_queues.release_cell,7,1.0000,0.0110,0.0392,no
u_queues.pending_cell,7,1.0000,0.0107,0.0392,no
u_egress.link_tail,6,1.0000,0.0000,0.0385,no
u_pointers.egress_link_tail,6,1.0000,0.0000,0.0381,no
u_pointers.next_cell,6,1.0000,0.0000,0.0374,no
u_egress.link_cell,6,1.0000,0.0000,0.0374,no
u_egress.next_pending_head,6,1.0000,0.0000,0.0372,no
u_egress.link_pending_tail,6,1.0000,0.0000,0.0371,no
u_pointers.egress_next_head,6,1.0000,0.0000,0.0371,no
u_egress.next_head,6,1.0000,0.0000,0.0371,no
u_egress.link_pending_cell,6,1.0000,0.0000,0.0371,no
u_egress.free_pending_cell,6,1.0000,0.0122,0.0356,no
u_pointers.alloc_cell,6,1.0000,0.0305,0.0352,no
u_pointers.egress_top,6,1.0000,0.0305,0.0350,no
u_egress.arrival_cell,6,1.0000,0.0122,0.0349,no
u_egress.free_cell,6,1.0000,0.0122,0.0348,no
u_pointers.alloc_held_cell,6,1.0000,0.0305,0.0348,no
u_pointers.egress_free_cell,6,1.0000,0.0122,0.0348,no
u_egress.read_cell,6,1.0000,0.0122,0.0347,no
u_timer.slot_cycle,3,1.0000,0.5810,0.0340,no
u_ingress.word_index,4,1.0000,0.3575,0.0331,no
u_queues.residual,32,0.1591,0.0030,0.0325,no
u_egress.slot_cycle,3,1.0000,0.5810,0.0307,no
u_counters.address,5,1.0000,0.0020,0.0304,no
u_counters.g_counter[*].value,256,0.0159,0.0015,0.0290,no
u_queues.beam_count,28,0.1591,0.0034,0.0285,no
u_egress.tail,96,0.0477,0.0008,0.0285,no
u_egress.next_waiting_queue,4,1.0000,0.0000,0.0248,no
u_egress.next_pending_queue,4,1.0000,0.0000,0.0248,no
u_pointers.inject_position,4,1.0000,0.0000,0.0247,no
inject_bit_q,4,1.0000,0.0000,0.0247,no
u_transmit.select_word,3,1.0000,0.2225,0.0243,no
u_egress.arrival_word,3,1.0000,0.2224,0.0240,no
u_transmit.send_word,3,1.0000,0.2225,0.0240,no
u_egress.u_read_buffer.buffer_count,3,1.0000,0.2225,0.0239,no
u_transmit.taken_bitmap,4,1.0000,0.0238,0.0238,no
u_egress.read_word,3,1.0000,0.2225,0.0237,no
u_queues.pending_bitmap,4,1.0000,0.0238,0.0229,no
u_egress.u_read_buffer.word_index,3,1.0000,0.2224,0.0224,no
u_transmit.pin_word,3,1.0000,0.2225,0.0221,no
u_egress.u_read_buffer.buffer_write,3,1.0000,0.2034,0.0221,no
u_ingress.header_bitmap,4,1.0000,0.0238,0.0220,no
u_egress.u_read_buffer.buffer_read,3,1.0000,0.2034,0.0219,no
u_egress.u_read_buffer.next_index,3,1.0000,0.2225,0.0219,no
u_ingress.enqueue_bitmap,4,1.0000,0.0238,0.0214,no
u_egress.u_read_buffer.credits_used,3,1.0000,0.2226,0.0214,no
u_egress.head_ready,16,0.1947,0.0060,0.0205,no
u_queues.voq_bitmap,32,0.0994,0.0030,0.0205,no
u_ingress.cell_verdict,3,1.0000,0.0000,0.0189,no
u_buffer.g_bank[*].read_last,2,1.0000,0.3814,0.0189,no
u_queues.expired_beams,3,1.0000,0.0000,0.0186,no
u_pointers.raw_data,16,0.0837,0.0312,0.0176,no
u_transmit.taken_queue,3,1.0000,0.0478,0.0173,no
u_queues.dequeue_queue,3,1.0000,0.0317,0.0156,no
u_ingress.enqueue_queue,3,1.0000,0.0278,0.0153,no
u_queues.pending_queue,3,1.0000,0.0278,0.0151,no
u_egress.arrival_channel,3,1.0000,0.0104,0.0147,no
u_egress.low_last,3,1.0000,0.0104,0.0147,no
u_egress.high_last,3,1.0000,0.0035,0.0144,no
u_ingress.header_type,2,1.0000,0.0000,0.0127,no
u_pointers.reserve_count,2,1.0000,0.0953,0.0126,no
u_restart.boundaries,2,1.0000,0.0000,0.0125,no
u_egress.egress_xoff,2,1.0000,0.0001,0.0125,no
u_queues.expiry_state,2,1.0000,0.0000,0.0125,no
u_pointers.inject_pending,2,1.0000,0.0000,0.0124,no
u_egress.u_read_buffer.word_high,1,1.0000,0.6675,0.0123,no
u_buffer.g_bank[*].u_sram.upper_read,2,1.0000,0.0001,0.0123,no
u_egress.spare_valid,2,1.0000,0.0477,0.0120,no
u_egress.occupancy,7,0.1947,0.0272,0.0120,no
u_pointers.pr_write,1,1.0000,0.7470,0.0101,no
u_transmit.grant_take,1,1.0000,0.0953,0.0100,no
u_buffer.pending_valid,1,1.0000,0.5725,0.0098,no
u_queues.occupancy,8,0.1591,0.0223,0.0096,no
u_egress.cells_waiting,7,0.1947,0.0136,0.0094,no
u_ingress.bod_beam,2,1.0000,0.0001,0.0093,no
u_egress.u_read_buffer.cell_sent,1,1.0000,0.0953,0.0081,no
u_buffer.pending_bank,1,1.0000,0.3813,0.0081,no
u_egress.slot_sync_q,1,1.0000,0.2490,0.0081,no
u_pointers.read_last,1,1.0000,0.1674,0.0080,no
u_egress.u_read_buffer.read_arriving,1,1.0000,0.0955,0.0078,no
u_pointers.raw_valid,1,1.0000,0.1674,0.0077,no
u_egress.u_read_buffer.mod_last,1,1.0000,0.0953,0.0072,no
u_ingress.header_double,1,1.0000,0.0000,0.0072,no
u_egress.last_read_free,1,1.0000,0.0953,0.0070,no
u_pointers.pr_enable,1,1.0000,0.2070,0.0070,no
u_pointers.read_issued,1,1.0000,0.1674,0.0070,no
u_ingress.cell_open,1,1.0000,0.0953,0.0070,no
u_egress.free_req,1,1.0000,0.0953,0.0069,no
u_queues.bitmap_enable,1,1.0000,0.1667,0.0069,no
u_egress.cell_received,1,1.0000,0.0953,0.0069,no
u_egress.alloc_req,1,1.0000,0.0956,0.0068,no
u_ingress.deciding,1,1.0000,0.0953,0.0068,no
u_ingress.count_cells_in,1,1.0000,0.0953,0.0067,no
u_ingress.enqueue_valid,1,1.0000,0.0953,0.0067,no
u_egress.rx_first,1,1.0000,0.0953,0.0067,no
u_transmit.send_active,1,1.0000,0.0953,0.0067,no
u_ingress.in_first,1,1.0000,0.0953,0.0067,no
u_egress.free_pending,1,1.0000,0.0952,0.0066,no
u_transmit.xbar_tx_first,1,1.0000,0.0953,0.0066,no
u_ingress.header_priority,1,1.0000,0.0119,0.0065,no
u_ingress.count_header_corrected,1,1.0000,0.0000,0.0065,no
u_ingress.count_restart_lost,1,1.0000,0.0000,0.0065,no
u_restart.restart,1,1.0000,0.0000,0.0065,no
u_egress.window_closed,1,1.0000,0.0001,0.0065,no
u_counters.clear,1,1.0000,0.0000,0.0063,no
u_ingress.count_header_uncorrectable,1,1.0000,0.0000,0.0063,no
u_egress.arrival_keep,1,1.0000,0.0001,0.0062,no
enable_q,1,1.0000,0.0001,0.0062,no
u_ingress.dmd_ready,1,1.0000,0.0001,0.0062,no
u_egress.next_req,1,1.0000,0.0000,0.0062,no
u_egress.next_waiting,1,1.0000,0.0000,0.0062,no
u_egress.next_pending,1,1.0000,0.0000,0.0062,no
u_ingress.count_broken,1,1.0000,0.0000,0.0062,no
u_egress.u_es.upper_read,1,1.0000,0.0001,0.0062,no
u_restart.restart_active,1,1.0000,0.0000,0.0062,no
u_egress.link_pending,1,1.0000,0.0000,0.0062,no
u_ingress.count_destination,1,1.0000,0.0000,0.0062,no
u_ingress.count_invalid,1,1.0000,0.0000,0.0062,no
u_ingress.count_low_priority,1,1.0000,0.0000,0.0062,no
u_ingress.count_signaling,1,1.0000,0.0000,0.0062,no
u_queues.dequeue_pending,1,1.0000,0.0000,0.0062,no
u_pointers.egress_next,1,1.0000,0.0000,0.0062,no
u_egress.quiet,1,1.0000,0.0000,0.0062,no
u_ingress.cell_lost,1,1.0000,0.0000,0.0062,no
pointer_corrected,1,1.0000,0.0000,0.0062,no
u_ingress.count_full,1,1.0000,0.0000,0.0062,no
u_pointers.egress_link,1,1.0000,0.0000,0.0062,no
u_egress.link_req,1,1.0000,0.0000,0.0062,no
u_ingress.bod_class,1,1.0000,0.0000,0.0062,no
u_ingress.bod_valid,1,1.0000,0.0000,0.0062,no
u_counters.sticky,1,1.0000,0.0000,0.0062,no
inject_double_q,1,1.0000,0.0000,0.0062,no
inject_single_q,1,1.0000,0.0000,0.0062,no
u_queues.pending_valid,1,1.0000,0.0953,0.0062,no
u_ingress.in_valid,1,1.0000,0.0001,0.0061,no
u_egress.read_at_last,1,1.0000,0.0953,0.0061,no
u_egress.u_read_buffer.word_valid,1,1.0000,0.0953,0.0060,no
u_queues.release_pending,1,1.0000,0.0953,0.0060,no
u_egress.u_read_buffer.mod_first,1,1.0000,0.0954,0.0060,no
u_transmit.select_valid,1,1.0000,0.0597,0.0059,no
u_egress.alloc_waiting,1,1.0000,0.0955,0.0058,no
u_pointers.alloc_ok,1,1.0000,0.0955,0.0058,no
u_pointers.egress_alloc,1,1.0000,0.0955,0.0058,no
u_egress.u_read_buffer.read_edge,1,1.0000,0.0955,0.0058,no
u_transmit.pin_valid,1,1.0000,0.0597,0.0058,no
u_egress.arrival_open,1,1.0000,0.0953,0.0057,no
u_egress.es_write,1,1.0000,0.0953,0.0057,no
u_egress.rx_valid,1,1.0000,0.0953,0.0057,no
u_queues.leave_pending,1,1.0000,0.0953,0.0057,no
u_pointers.egress_free,1,1.0000,0.0952,0.0056,no
u_pointers.alloc_held_ok,1,1.0000,0.0955,0.0055,no
u_egress.u_read_buffer.mod_valid,1,1.0000,0.0004,0.0054,no
u_egress.arrival_high,1,1.0000,0.0357,0.0052,no
u_transmit.xbar_tx_valid,1,1.0000,0.0597,0.0052,no
u_egress.es_enable,1,1.0000,0.0006,0.0052,no
u_egress.read_active,1,1.0000,0.0002,0.0051,no
u_queues.g_queue[*].head_time,88,0.0060,0.0010,0.0045,no
u_queues.g_queue[*].tail_cell,56,0.0060,0.0013,0.0037,no
u_queues.g_queue[*].head_cell,56,0.0060,0.0013,0.0030,no
