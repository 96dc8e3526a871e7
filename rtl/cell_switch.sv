// Four-beam cell switch

module cell_switch
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  // demodulators
  input  logic [31:0] dmd0_data,
  input  logic        dmd0_first,
  input  logic        dmd0_valid,
  output logic        dmd0_ready,
  input  logic [31:0] dmd1_data,
  input  logic        dmd1_first,
  input  logic        dmd1_valid,
  output logic        dmd1_ready,
  input  logic [31:0] dmd2_data,
  input  logic        dmd2_first,
  input  logic        dmd2_valid,
  output logic        dmd2_ready,
  input  logic [31:0] dmd3_data,
  input  logic        dmd3_first,
  input  logic        dmd3_valid,
  output logic        dmd3_ready,

  // modulators
  output logic [31:0] mod0_data,
  output logic        mod0_first,
  output logic        mod0_valid,
  input  logic        mod0_ready,
  output logic [31:0] mod1_data,
  output logic        mod1_first,
  output logic        mod1_valid,
  input  logic        mod1_ready,
  output logic [31:0] mod2_data,
  output logic        mod2_first,
  output logic        mod2_valid,
  input  logic        mod2_ready,
  output logic [31:0] mod3_data,
  output logic        mod3_first,
  output logic        mod3_valid,
  input  logic        mod3_ready,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int REQUEST_BITS = PORTS * PORTS * CLASSES * 8;

  // resets
  logic                            top_rst_n;
  logic [PORTS-1:0]                port_rst_n;
  logic                            controller_rst_n;

  // timing
  logic [2:0]                      slot_cycle;
  logic [7:0]                      slot_index;
  logic [15:0]                     frame_count;
  logic [PORTS-1:0]                slot_sync;
  logic                            frame_start;

  // partition buses, port p in slice p
  logic [PORTS*32-1:0]             dmd_data;
  logic [PORTS-1:0]                dmd_first;
  logic [PORTS-1:0]                dmd_valid;
  logic [PORTS-1:0]                dmd_ready;
  logic [PORTS*32-1:0]             mod_data;
  logic [PORTS-1:0]                mod_first;
  logic [PORTS-1:0]                mod_valid;
  logic [PORTS-1:0]                mod_ready;
  logic [PORTS*64-1:0]             xbar_tx_data;
  logic [PORTS-1:0]                xbar_tx_valid;
  logic [PORTS-1:0]                xbar_tx_first;
  logic [PORTS*64-1:0]             xbar_rx_data;
  logic [PORTS-1:0]                xbar_rx_valid;
  logic [PORTS-1:0]                xbar_rx_first;
  logic [PORTS*QUEUES-1:0]         voq_valid;
  logic [PORTS*QUEUES*PORTS-1:0]   voq_bitmap;
  logic [PORTS-1:0]                grant_valid;
  logic [PORTS*3-1:0]              grant_queue;
  logic [PORTS*PORTS-1:0]          grant_bitmap;
  logic [PORTS*2-1:0]              egress_xoff;
  logic [PORTS-1:0]                bod_valid;
  logic [PORTS*8-1:0]              bod_slots;
  logic [PORTS*2-1:0]              bod_beam;
  logic [PORTS-1:0]                bod_class;
  logic [PORTS-1:0]                cfg_enable;
  logic [7:0]                      cfg_low_threshold;
  logic [6:0]                      cfg_egress_reserve;
  logic                            reserve_whole;
  logic [PORTS-1:0]                cfg_inject_single;
  logic [PORTS-1:0]                cfg_inject_double;
  logic [3:0]                      cfg_inject_bit;
  logic [4:0]                      csr_addr;
  logic [PORTS-1:0]                csr_we;
  logic [PORTS*16-1:0]             csr_rdata;

  // plans and allocator
  logic [15:0]                     plan_entry;
  logic                            entry_write;
  logic [7:0]                      entry_slot;
  logic [15:0]                     entry_data;
  logic                            rebuild_finished;
  logic [3:0]                      plan_status;
  logic [15:0]                     swap_misses;
  logic                            swap_misses_clear;
  logic [REQUEST_BITS-1:0]         request_table;
  logic                            request_write;
  logic [4:0]                      request_index;
  logic [7:0]                      request_value;

  // configuration and register access
  logic                            switch_enable;
  logic                            allocator_enable;
  logic                            access_start;
  logic                            access_write;
  logic [9:0]                      access_address;
  logic [9:0]                      access_data;
  logic                            access_done;
  logic [15:0]                     access_read_data;

  // Gather the modem buses
  assign dmd_data = {dmd3_data, dmd2_data, dmd1_data, dmd0_data};
  assign dmd_first = {dmd3_first, dmd2_first, dmd1_first, dmd0_first};
  assign dmd_valid = {dmd3_valid, dmd2_valid, dmd1_valid, dmd0_valid};
  assign {dmd3_ready, dmd2_ready, dmd1_ready, dmd0_ready} = dmd_ready;
  assign {mod3_data, mod2_data, mod1_data, mod0_data} = mod_data;
  assign {mod3_first, mod2_first, mod1_first, mod0_first} = mod_first;
  assign {mod3_valid, mod2_valid, mod1_valid, mod0_valid} = mod_valid;
  assign mod_ready = {mod3_ready, mod2_ready, mod1_ready, mod0_ready};

  // Tie off the outputs of the top's own chains, which the layout stitches
  assign scan_out[4*PORTS +: 4] = '0;

  switch_reset u_reset (
    .clk              (clk),
    .ctl_clk          (ctl_clk),
    .rst_n            (rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .test_mode        (test_mode),
    .top_rst_n        (top_rst_n),
    .port_rst_n       (port_rst_n),
    .controller_rst_n (controller_rst_n)
  );

  switch_slot_timer u_timer (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .slot_cycle  (slot_cycle),
    .slot_index  (slot_index),
    .frame_count (frame_count),
    .slot_sync   (slot_sync),
    .frame_start (frame_start)
  );

  // Partitions
  beam_port u_port0 (
    .clk                (clk),
    .rst_n              (port_rst_n[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .dmd_data           (dmd_data[31:0]),
    .dmd_first          (dmd_first[0]),
    .dmd_valid          (dmd_valid[0]),
    .dmd_ready          (dmd_ready[0]),
    .mod_data           (mod_data[31:0]),
    .mod_first          (mod_first[0]),
    .mod_valid          (mod_valid[0]),
    .mod_ready          (mod_ready[0]),
    .xbar_tx_data       (xbar_tx_data[63:0]),
    .xbar_tx_valid      (xbar_tx_valid[0]),
    .xbar_tx_first      (xbar_tx_first[0]),
    .xbar_rx_data       (xbar_rx_data[63:0]),
    .xbar_rx_valid      (xbar_rx_valid[0]),
    .xbar_rx_first      (xbar_rx_first[0]),
    .voq_valid          (voq_valid[7:0]),
    .voq_bitmap         (voq_bitmap[31:0]),
    .grant_valid        (grant_valid[0]),
    .grant_queue        (grant_queue[2:0]),
    .grant_bitmap       (grant_bitmap[3:0]),
    .slot_sync          (slot_sync[0]),
    .egress_xoff        (egress_xoff[1:0]),
    .bod_valid          (bod_valid[0]),
    .bod_slots          (bod_slots[7:0]),
    .bod_beam           (bod_beam[1:0]),
    .bod_class          (bod_class[0]),
    .cfg_enable         (cfg_enable[0]),
    .cfg_low_threshold  (cfg_low_threshold),
    .cfg_egress_reserve (cfg_egress_reserve),
    .cfg_inject_single  (cfg_inject_single[0]),
    .cfg_inject_double  (cfg_inject_double[0]),
    .cfg_inject_bit     (cfg_inject_bit),
    .csr_addr           (csr_addr),
    .csr_we             (csr_we[0]),
    .csr_rdata          (csr_rdata[15:0])
  );

  beam_port u_port1 (
    .clk                (clk),
    .rst_n              (port_rst_n[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .dmd_data           (dmd_data[63:32]),
    .dmd_first          (dmd_first[1]),
    .dmd_valid          (dmd_valid[1]),
    .dmd_ready          (dmd_ready[1]),
    .mod_data           (mod_data[63:32]),
    .mod_first          (mod_first[1]),
    .mod_valid          (mod_valid[1]),
    .mod_ready          (mod_ready[1]),
    .xbar_tx_data       (xbar_tx_data[127:64]),
    .xbar_tx_valid      (xbar_tx_valid[1]),
    .xbar_tx_first      (xbar_tx_first[1]),
    .xbar_rx_data       (xbar_rx_data[127:64]),
    .xbar_rx_valid      (xbar_rx_valid[1]),
    .xbar_rx_first      (xbar_rx_first[1]),
    .voq_valid          (voq_valid[15:8]),
    .voq_bitmap         (voq_bitmap[63:32]),
    .grant_valid        (grant_valid[1]),
    .grant_queue        (grant_queue[5:3]),
    .grant_bitmap       (grant_bitmap[7:4]),
    .slot_sync          (slot_sync[1]),
    .egress_xoff        (egress_xoff[3:2]),
    .bod_valid          (bod_valid[1]),
    .bod_slots          (bod_slots[15:8]),
    .bod_beam           (bod_beam[3:2]),
    .bod_class          (bod_class[1]),
    .cfg_enable         (cfg_enable[1]),
    .cfg_low_threshold  (cfg_low_threshold),
    .cfg_egress_reserve (cfg_egress_reserve),
    .cfg_inject_single  (cfg_inject_single[1]),
    .cfg_inject_double  (cfg_inject_double[1]),
    .cfg_inject_bit     (cfg_inject_bit),
    .csr_addr           (csr_addr),
    .csr_we             (csr_we[1]),
    .csr_rdata          (csr_rdata[31:16])
  );

  beam_port u_port2 (
    .clk                (clk),
    .rst_n              (port_rst_n[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .dmd_data           (dmd_data[95:64]),
    .dmd_first          (dmd_first[2]),
    .dmd_valid          (dmd_valid[2]),
    .dmd_ready          (dmd_ready[2]),
    .mod_data           (mod_data[95:64]),
    .mod_first          (mod_first[2]),
    .mod_valid          (mod_valid[2]),
    .mod_ready          (mod_ready[2]),
    .xbar_tx_data       (xbar_tx_data[191:128]),
    .xbar_tx_valid      (xbar_tx_valid[2]),
    .xbar_tx_first      (xbar_tx_first[2]),
    .xbar_rx_data       (xbar_rx_data[191:128]),
    .xbar_rx_valid      (xbar_rx_valid[2]),
    .xbar_rx_first      (xbar_rx_first[2]),
    .voq_valid          (voq_valid[23:16]),
    .voq_bitmap         (voq_bitmap[95:64]),
    .grant_valid        (grant_valid[2]),
    .grant_queue        (grant_queue[8:6]),
    .grant_bitmap       (grant_bitmap[11:8]),
    .slot_sync          (slot_sync[2]),
    .egress_xoff        (egress_xoff[5:4]),
    .bod_valid          (bod_valid[2]),
    .bod_slots          (bod_slots[23:16]),
    .bod_beam           (bod_beam[5:4]),
    .bod_class          (bod_class[2]),
    .cfg_enable         (cfg_enable[2]),
    .cfg_low_threshold  (cfg_low_threshold),
    .cfg_egress_reserve (cfg_egress_reserve),
    .cfg_inject_single  (cfg_inject_single[2]),
    .cfg_inject_double  (cfg_inject_double[2]),
    .cfg_inject_bit     (cfg_inject_bit),
    .csr_addr           (csr_addr),
    .csr_we             (csr_we[2]),
    .csr_rdata          (csr_rdata[47:32])
  );

  beam_port u_port3 (
    .clk                (clk),
    .rst_n              (port_rst_n[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .dmd_data           (dmd_data[127:96]),
    .dmd_first          (dmd_first[3]),
    .dmd_valid          (dmd_valid[3]),
    .dmd_ready          (dmd_ready[3]),
    .mod_data           (mod_data[127:96]),
    .mod_first          (mod_first[3]),
    .mod_valid          (mod_valid[3]),
    .mod_ready          (mod_ready[3]),
    .xbar_tx_data       (xbar_tx_data[255:192]),
    .xbar_tx_valid      (xbar_tx_valid[3]),
    .xbar_tx_first      (xbar_tx_first[3]),
    .xbar_rx_data       (xbar_rx_data[255:192]),
    .xbar_rx_valid      (xbar_rx_valid[3]),
    .xbar_rx_first      (xbar_rx_first[3]),
    .voq_valid          (voq_valid[31:24]),
    .voq_bitmap         (voq_bitmap[127:96]),
    .grant_valid        (grant_valid[3]),
    .grant_queue        (grant_queue[11:9]),
    .grant_bitmap       (grant_bitmap[15:12]),
    .slot_sync          (slot_sync[3]),
    .egress_xoff        (egress_xoff[7:6]),
    .bod_valid          (bod_valid[3]),
    .bod_slots          (bod_slots[31:24]),
    .bod_beam           (bod_beam[7:6]),
    .bod_class          (bod_class[3]),
    .cfg_enable         (cfg_enable[3]),
    .cfg_low_threshold  (cfg_low_threshold),
    .cfg_egress_reserve (cfg_egress_reserve),
    .cfg_inject_single  (cfg_inject_single[3]),
    .cfg_inject_double  (cfg_inject_double[3]),
    .cfg_inject_bit     (cfg_inject_bit),
    .csr_addr           (csr_addr),
    .csr_we             (csr_we[3]),
    .csr_rdata          (csr_rdata[63:48])
  );

  switch_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .slot_cycle   (slot_cycle),
    .grant_valid  (grant_valid),
    .grant_bitmap (grant_bitmap),
    .tx_data      (xbar_tx_data),
    .tx_valid     (xbar_tx_valid),
    .tx_first     (xbar_tx_first),
    .rx_data      (xbar_rx_data),
    .rx_valid     (xbar_rx_valid),
    .rx_first     (xbar_rx_first)
  );

  // A reserve of the egress's size or more keeps the whole egress for high-class and
  // reserved cells.
  assign reserve_whole = cfg_egress_reserve >= 7'(EGRESS_CELLS);

  switch_planner u_planner (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .slot_cycle    (slot_cycle),
    .switch_enable (switch_enable),
    .reserve_whole (reserve_whole),
    .voq_valid     (voq_valid),
    .voq_bitmap    (voq_bitmap),
    .egress_xoff   (egress_xoff),
    .plan_entry    (plan_entry),
    .grant_valid   (grant_valid),
    .grant_queue   (grant_queue),
    .grant_bitmap  (grant_bitmap)
  );

  switch_plan_store u_plans (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .slot_cycle        (slot_cycle),
    .slot_index        (slot_index),
    .entry_write       (entry_write),
    .entry_slot        (entry_slot),
    .entry_data        (entry_data),
    .rebuild_finished  (rebuild_finished),
    .plan_entry        (plan_entry),
    .plan_status       (plan_status),
    .swap_misses       (swap_misses),
    .swap_misses_clear (swap_misses_clear)
  );

  switch_allocator u_allocator (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .allocator_enable (allocator_enable),
    .request_table    (request_table),
    .entry_write      (entry_write),
    .entry_slot       (entry_slot),
    .entry_data       (entry_data),
    .rebuild_finished (rebuild_finished)
  );

  switch_request_table u_requests (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .register_write (request_write),
    .register_index (request_index),
    .register_value (request_value),
    .bod_valid      (bod_valid),
    .bod_slots      (bod_slots),
    .bod_beam       (bod_beam),
    .bod_class      (bod_class),
    .request_table  (request_table)
  );

  switch_register_port u_register_port (
    .ctl_clk          (ctl_clk),
    .ctl_rst_n        (controller_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  switch_registers u_registers (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_value      (request_value),
    .request_table      (request_table),
    .plan_status        (plan_status),
    .swap_misses        (swap_misses),
    .swap_misses_clear  (swap_misses_clear),
    .frame_count        (frame_count),
    .switch_enable      (switch_enable),
    .allocator_enable   (allocator_enable),
    .cfg_enable         (cfg_enable),
    .cfg_low_threshold  (cfg_low_threshold),
    .cfg_egress_reserve (cfg_egress_reserve),
    .cfg_inject_single  (cfg_inject_single),
    .cfg_inject_double  (cfg_inject_double),
    .cfg_inject_bit     (cfg_inject_bit),
    .csr_addr           (csr_addr),
    .csr_we             (csr_we),
    .csr_rdata          (csr_rdata)
  );

endmodule
