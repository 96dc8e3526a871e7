register_group,flops,clock_activity,data_activity,power_mw,gateable
u_buffer.g_bank[*].pin_data,128,1.0000,0.0857,0.7937,yes
u_egress.count,112,1.0000,0.0009,0.6236,yes
u_egress.u_read_buffer.g_buffer[*].entry_data,320,0.0781,0.0393,0.4870,no
u_egress.rx_data,64,1.0000,0.2250,0.4819,no
spare_*_flop_*,60,1.0000,0.0000,0.3412,yes
u_queues.count,56,1.0000,0.0017,0.3077,yes
u_ingress.in_data,32,1.0000,0.3671,0.2837,no
u_buffer.pending_data,64,0.3905,0.1769,0.2654,no
u_egress.es_write_data,64,0.3905,0.1769,0.2524,no
u_egress.u_read_buffer.mod_data,32,1.0000,0.3679,0.2503,no
u_egress.u_read_buffer.word_data,64,0.3905,0.1769,0.2422,no
u_transmit.xbar_tx_data,64,0.3905,0.1769,0.2216,no
u_ingress.low_half,32,1.0000,0.1795,0.1955,no
u_queues.voq_bitmap,32,1.0000,0.0031,0.1752,yes
u_queues.residual,32,1.0000,0.0031,0.1748,yes
u_queues.beam_count,28,1.0000,0.0035,0.1529,yes
u_pointers.pr_write_data,16,1.0000,0.3011,0.1209,no
u_pointers.raw_data,16,1.0000,0.0319,0.0924,yes
u_egress.head_ready,16,1.0000,0.0061,0.0884,yes
u_pointers.pr_address,8,1.0000,0.3601,0.0841,no
u_counters.csr_rdata,16,1.0000,0.0064,0.0760,yes
u_egress.es_address,9,1.0000,0.1659,0.0646,no
u_egress.spare_cell,12,1.0000,0.0125,0.0623,yes
u_egress.head,96,0.0976,0.0008,0.0508,no
u_buffer.pending_address,9,1.0000,0.0411,0.0454,yes
low_threshold_q,8,1.0000,0.0000,0.0442,yes
u_ingress.low_threshold,8,1.0000,0.0000,0.0442,yes
restart_lost_step,8,1.0000,0.0000,0.0440,yes
u_queues.expired,8,1.0000,0.0000,0.0439,yes
u_queues.occupancy,8,1.0000,0.0229,0.0430,yes
u_queues.voq_valid,8,1.0000,0.0122,0.0429,yes
u_pointers.ingress_depth,8,1.0000,0.0186,0.0413,yes
u_pointers.ingress_count,8,1.0000,0.0020,0.0413,yes
u_egress.cells_waiting,7,1.0000,0.0139,0.0389,no
egress_reserve_q,7,1.0000,0.0000,0.0385,no
u_egress.occupancy,7,1.0000,0.0279,0.0374,no
u_pointers.egress_depth,7,1.0000,0.0139,0.0373,no
u_pointers.egress_count,7,1.0000,0.0011,0.0373,no
u_ingress.bod_slots,8,1.0000,0.0061,0.0371,yes
u_timer.slot_count,8,1.0000,0.0310,0.0359,yes
u_pointers.reserve_cell,7,1.0000,0.0110,0.0354,no
u_pointers.ingress_top,7,1.0000,0.0207,0.0353,no
u_ingress.enqueue_cell,7,1.0000,0.0110,0.0352,no
u_queues.release_cell,7,1.0000,0.0113,0.0349,no
u_queues.pending_cell,7,1.0000,0.0110,0.0348,no
u_pointers.reserve_second,7,1.0000,0.0110,0.0348,no
u_transmit.send_cell,7,1.0000,0.0113,0.0347,no
u_pointers.next_cell,6,1.0000,0.0000,0.0339,no
u_pointers.egress_link_cell,6,1.0000,0.0000,0.0336,no
u_egress.link_pending_cell,6,1.0000,0.0000,0.0335,no
u_egress.next_pending_head,6,1.0000,0.0000,0.0333,no
u_pointers.egress_next_head,6,1.0000,0.0000,0.0332,no
u_pointers.egress_link_tail,6,1.0000,0.0000,0.0330,no
u_egress.link_cell,6,1.0000,0.0000,0.0330,no
u_egress.next_head,6,1.0000,0.0000,0.0329,no
u_egress.link_pending_tail,6,1.0000,0.0000,0.0329,no
u_egress.link_tail,6,1.0000,0.0000,0.0329,no
u_ingress.word_index,4,1.0000,0.3661,0.0314,no
u_pointers.alloc_cell,6,1.0000,0.0313,0.0313,no
u_pointers.egress_top,6,1.0000,0.0312,0.0312,no
u_pointers.alloc_held_cell,6,1.0000,0.0313,0.0311,no
u_egress.arrival_cell,6,1.0000,0.0125,0.0308,no
u_pointers.egress_free_cell,6,1.0000,0.0125,0.0307,no
u_egress.free_cell,6,1.0000,0.0125,0.0306,no
u_egress.read_cell,6,1.0000,0.0125,0.0305,no
u_egress.free_pending_cell,6,1.0000,0.0125,0.0303,no
u_egress.slot_cycle,3,1.0000,0.5812,0.0275,no
u_timer.slot_cycle,3,1.0000,0.5812,0.0272,no
u_egress.tail,96,0.0488,0.0008,0.0258,no
u_counters.address,5,1.0000,0.0020,0.0257,no
u_counters.g_counter[*].value,256,0.0159,0.0015,0.0240,no
u_pointers.inject_position,4,1.0000,0.0000,0.0234,no
inject_bit_q,4,1.0000,0.0000,0.0232,no
u_egress.next_waiting_queue,4,1.0000,0.0000,0.0220,no
u_egress.next_pending_queue,4,1.0000,0.0000,0.0219,no
u_transmit.taken_bitmap,4,1.0000,0.0244,0.0209,no
u_ingress.header_bitmap,4,1.0000,0.0244,0.0208,no
u_transmit.select_word,3,1.0000,0.2278,0.0202,no
u_egress.arrival_word,3,1.0000,0.2277,0.0202,no
u_transmit.send_word,3,1.0000,0.2278,0.0200,no
u_egress.u_read_buffer.word_index,3,1.0000,0.2277,0.0197,no
u_egress.u_read_buffer.buffer_write,3,1.0000,0.2083,0.0196,no
u_egress.u_read_buffer.buffer_read,3,1.0000,0.2083,0.0196,no
u_queues.pending_bitmap,4,1.0000,0.0244,0.0195,no
u_egress.u_read_buffer.credits_used,3,1.0000,0.2279,0.0195,no
u_transmit.pin_word,3,1.0000,0.2278,0.0193,no
u_egress.u_read_buffer.buffer_count,3,1.0000,0.2278,0.0193,no
u_ingress.enqueue_bitmap,4,1.0000,0.0244,0.0193,no
u_egress.u_read_buffer.next_index,3,1.0000,0.2278,0.0191,no
u_egress.read_word,3,1.0000,0.2278,0.0184,no
u_ingress.cell_verdict,3,1.0000,0.0000,0.0165,no
u_queues.expired_beams,3,1.0000,0.0000,0.0165,no
u_transmit.taken_queue,3,1.0000,0.0490,0.0153,no
u_egress.arrival_channel,3,1.0000,0.0106,0.0150,no
u_queues.dequeue_queue,3,1.0000,0.0325,0.0138,no
u_queues.pending_queue,3,1.0000,0.0284,0.0138,no
u_ingress.enqueue_queue,3,1.0000,0.0285,0.0134,no
u_egress.low_last,3,1.0000,0.0106,0.0129,no
u_pointers.reserve_count,2,1.0000,0.0976,0.0128,no
u_egress.high_last,3,1.0000,0.0035,0.0127,no
u_pointers.inject_pending,2,1.0000,0.0000,0.0115,no
u_restart.boundaries,2,1.0000,0.0000,0.0111,no
u_ingress.header_type,2,1.0000,0.0000,0.0110,no
u_queues.expiry_state,2,1.0000,0.0000,0.0110,no
u_egress.egress_xoff,2,1.0000,0.0001,0.0110,no
u_queues.g_queue[*].head_time,88,0.0061,0.0010,0.0108,no
u_egress.spare_valid,2,1.0000,0.0489,0.0104,no
u_pointers.pr_write,1,1.0000,0.7472,0.0095,no
u_egress.u_read_buffer.word_high,1,1.0000,0.6835,0.0090,no
u_buffer.pending_valid,1,1.0000,0.5863,0.0087,no
u_egress.slot_sync_q,1,1.0000,0.2491,0.0083,no
u_ingress.bod_beam,2,1.0000,0.0001,0.0083,no
u_buffer.pending_bank,1,1.0000,0.3905,0.0074,no
u_pointers.raw_valid,1,1.0000,0.1715,0.0072,no
u_egress.cell_received,1,1.0000,0.0976,0.0072,no
u_egress.rx_first,1,1.0000,0.0976,0.0070,no
u_transmit.xbar_tx_first,1,1.0000,0.0976,0.0068,no
u_pointers.pr_enable,1,1.0000,0.2120,0.0065,no
u_egress.u_read_buffer.cell_sent,1,1.0000,0.0976,0.0065,no
u_pointers.read_issued,1,1.0000,0.1715,0.0063,no
u_ingress.count_header_corrected,1,1.0000,0.0000,0.0063,no
u_transmit.grant_take,1,1.0000,0.0976,0.0063,no
u_pointers.egress_free,1,1.0000,0.0975,0.0063,no
u_ingress.header_double,1,1.0000,0.0000,0.0063,no
u_egress.alloc_req,1,1.0000,0.0979,0.0062,no
u_ingress.enqueue_valid,1,1.0000,0.0976,0.0062,no
u_egress.u_read_buffer.mod_last,1,1.0000,0.0976,0.0062,no
u_ingress.in_first,1,1.0000,0.0976,0.0061,no
u_pointers.egress_link,1,1.0000,0.0000,0.0061,no
u_ingress.count_cells_in,1,1.0000,0.0976,0.0061,no
u_egress.free_req,1,1.0000,0.0976,0.0061,no
u_egress.u_read_buffer.mod_first,1,1.0000,0.0977,0.0060,no
u_egress.last_read_free,1,1.0000,0.0976,0.0060,no
u_ingress.deciding,1,1.0000,0.0976,0.0060,no
u_egress.free_pending,1,1.0000,0.0975,0.0059,no
u_egress.read_at_last,1,1.0000,0.0976,0.0058,no
u_egress.arrival_keep,1,1.0000,0.0001,0.0058,no
u_ingress.count_low_priority,1,1.0000,0.0000,0.0058,no
u_egress.quiet,1,1.0000,0.0000,0.0057,no
u_ingress.count_restart_lost,1,1.0000,0.0000,0.0057,no
u_egress.next_pending,1,1.0000,0.0000,0.0057,no
u_ingress.dmd_ready,1,1.0000,0.0001,0.0057,no
u_restart.restart,1,1.0000,0.0000,0.0056,no
u_egress.next_waiting,1,1.0000,0.0000,0.0056,no
u_egress.window_closed,1,1.0000,0.0001,0.0056,no
u_ingress.cell_lost,1,1.0000,0.0000,0.0056,no
u_queues.dequeue_pending,1,1.0000,0.0000,0.0056,no
enable_q,1,1.0000,0.0001,0.0055,no
u_counters.sticky,1,1.0000,0.0000,0.0055,no
u_ingress.bod_class,1,1.0000,0.0000,0.0055,no
u_ingress.bod_valid,1,1.0000,0.0000,0.0055,no
u_ingress.count_full,1,1.0000,0.0000,0.0055,no
u_ingress.count_header_uncorrectable,1,1.0000,0.0000,0.0055,no
u_ingress.count_destination,1,1.0000,0.0000,0.0055,no
u_restart.restart_active,1,1.0000,0.0000,0.0055,no
u_transmit.send_active,1,1.0000,0.0976,0.0055,no
u_counters.clear,1,1.0000,0.0000,0.0055,no
u_egress.next_req,1,1.0000,0.0000,0.0055,no
u_ingress.count_broken,1,1.0000,0.0000,0.0055,no
u_egress.link_pending,1,1.0000,0.0000,0.0055,no
inject_single_q,1,1.0000,0.0000,0.0055,no
u_ingress.count_invalid,1,1.0000,0.0000,0.0055,no
u_pointers.egress_next,1,1.0000,0.0000,0.0055,no
u_egress.link_req,1,1.0000,0.0000,0.0055,no
inject_double_q,1,1.0000,0.0000,0.0055,no
u_ingress.cell_open,1,1.0000,0.0976,0.0055,no
pointer_corrected,1,1.0000,0.0000,0.0055,no
u_ingress.count_signaling,1,1.0000,0.0000,0.0055,no
u_queues.pending_valid,1,1.0000,0.0976,0.0055,no
u_egress.rx_valid,1,1.0000,0.0976,0.0054,no
u_egress.alloc_waiting,1,1.0000,0.0978,0.0054,no
u_queues.release_pending,1,1.0000,0.0976,0.0053,no
u_egress.u_read_buffer.read_arriving,1,1.0000,0.0978,0.0052,no
u_transmit.xbar_tx_valid,1,1.0000,0.0612,0.0051,no
u_egress.arrival_open,1,1.0000,0.0976,0.0051,no
u_ingress.header_priority,1,1.0000,0.0122,0.0051,no
u_egress.u_read_buffer.word_valid,1,1.0000,0.0976,0.0051,no
u_pointers.alloc_ok,1,1.0000,0.0978,0.0050,no
u_queues.leave_pending,1,1.0000,0.0976,0.0050,no
u_transmit.select_valid,1,1.0000,0.0612,0.0050,no
u_pointers.egress_alloc,1,1.0000,0.0978,0.0050,no
u_pointers.alloc_held_ok,1,1.0000,0.0978,0.0049,no
u_egress.es_write,1,1.0000,0.0976,0.0049,no
u_ingress.in_valid,1,1.0000,0.0001,0.0049,no
u_egress.u_read_buffer.read_edge,1,1.0000,0.0978,0.0049,no
u_egress.u_read_buffer.mod_valid,1,1.0000,0.0004,0.0047,no
u_egress.read_active,1,1.0000,0.0003,0.0047,no
u_egress.arrival_high,1,1.0000,0.0366,0.0047,no
u_transmit.pin_valid,1,1.0000,0.0612,0.0046,no
u_egress.es_enable,1,1.0000,0.0006,0.0046,no
u_queues.g_queue[*].head_cell,56,0.0061,0.0013,0.0040,no
u_queues.g_queue[*].tail_cell,56,0.0061,0.0013,0.0028,no
