// Beam port partition

module beam_port
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // demodulator
  input  logic [31:0] dmd_data,
  input  logic        dmd_first,
  input  logic        dmd_valid,
  output logic        dmd_ready,

  // modulator
  output logic [31:0] mod_data,
  output logic        mod_first,
  output logic        mod_valid,
  input  logic        mod_ready,

  // crossbar
  output logic [63:0] xbar_tx_data,
  output logic        xbar_tx_valid,
  output logic        xbar_tx_first,
  input  logic [63:0] xbar_rx_data,
  input  logic        xbar_rx_valid,
  input  logic        xbar_rx_first,

  // planner
  output logic [7:0]  voq_valid,
  output logic [31:0] voq_bitmap,
  input  logic        grant_valid,
  input  logic [2:0]  grant_queue,
  input  logic [3:0]  grant_bitmap,
  input  logic        slot_sync,
  output logic [1:0]  egress_xoff,

  // bandwidth requests
  output logic        bod_valid,
  output logic [7:0]  bod_slots,
  output logic [1:0]  bod_beam,
  output logic        bod_class,

  // configuration and counters
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_low_threshold,
  input  logic [6:0]  cfg_egress_reserve,
  input  logic        cfg_inject_single,
  input  logic        cfg_inject_double,
  input  logic [3:0]  cfg_inject_bit,
  input  logic [4:0]  csr_addr,
  input  logic        csr_we,
  output logic [15:0] csr_rdata
);

  // configuration registered at the pins
  logic        enable_q;
  logic [7:0]  low_threshold_q;
  logic [6:0]  egress_reserve_q;
  logic        inject_single_q;
  logic        inject_double_q;
  logic [3:0]  inject_bit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      low_threshold_q <= LOW_THRESHOLD_RESET;
      egress_reserve_q <= EGRESS_RESERVE_RESET;
      inject_single_q <= 1'b0;
      inject_double_q <= 1'b0;
      inject_bit_q <= 4'd0;
    end else begin
      enable_q <= cfg_enable;
      low_threshold_q <= cfg_low_threshold;
      egress_reserve_q <= cfg_egress_reserve;
      inject_single_q <= cfg_inject_single;
      inject_double_q <= cfg_inject_double;
      inject_bit_q <= cfg_inject_bit;
    end
  end

  // slot timing
  logic [2:0]  slot_cycle;
  logic [10:0] frame_time;

  // ingress to buffer and queues
  logic        word_valid;
  logic        word_bank;
  logic [8:0]  word_address;
  logic [63:0] word_data;
  logic        enqueue_valid;
  logic [6:0]  enqueue_cell;
  logic [2:0]  enqueue_queue;
  logic [3:0]  enqueue_bitmap;
  logic [7:0]  occupancy;
  logic [3:0]  beam_full;

  // reserve and pointer accesses
  logic        reserve_valid;
  logic [6:0]  reserve_cell;
  logic        link_valid;
  logic [6:0]  link_tail;
  logic [6:0]  link_cell;
  logic [3:0]  link_bitmap;
  logic        dequeue_valid;
  logic [6:0]  dequeue_cell;
  logic        dequeue_done;
  logic [6:0]  dequeue_next;
  logic [3:0]  dequeue_bitmap;
  logic        release_valid;
  logic [6:0]  release_cell;
  logic        error_corrected;
  logic        error_double;

  // transmit
  logic        grant_take;
  logic [2:0]  taken_queue;
  logic [3:0]  taken_bitmap;
  logic [6:0]  taken_cell;
  logic        read_valid;
  logic        read_bank;
  logic [8:0]  read_address;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  // egress side of the pointer store
  logic        alloc_req;
  logic        alloc_ok;
  logic [5:0]  alloc_cell;
  logic        free_req;
  logic [5:0]  free_cell;
  logic        egress_link_req;
  logic [5:0]  egress_link_tail;
  logic [5:0]  egress_link_cell;
  logic        next_req;
  logic [5:0]  next_head;
  logic [5:0]  next_cell;

  // restart
  logic        restart_active;
  logic        restart;
  logic        egress_quiet;
  logic [6:0]  egress_lost;

  // counter events
  logic        count_cells_in;
  logic        count_header_corrected;
  logic        count_header_uncorrectable;
  logic        count_invalid;
  logic        count_broken;
  logic        count_low_priority;
  logic        count_full;
  logic        count_destination;
  logic        count_signaling;
  logic        count_restart_lost;
  logic [2:0]  expired_beams;
  logic        cell_received;
  logic        cell_sent;
  logic [6:0]  egress_occupancy;
  logic        pointer_corrected;
  logic [7:0]  restart_lost_step;
  logic [15:0][7:0] counter_step;

  // Scan chains are stitched in the layout, so the outputs start tied off.
  assign scan_out = 4'd0;

  port_timer u_timer (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_sync  (slot_sync),
    .slot_cycle (slot_cycle),
    .frame_time (frame_time)
  );

  port_ingress u_ingress (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .scan_en                    (scan_en),
    .dmd_data                   (dmd_data),
    .dmd_first                  (dmd_first),
    .dmd_valid                  (dmd_valid),
    .dmd_ready                  (dmd_ready),
    .cfg_enable                 (enable_q),
    .cfg_low_threshold          (low_threshold_q),
    .occupancy                  (occupancy),
    .beam_full                  (beam_full),
    .restart_active             (restart_active),
    .reserve_cell               (reserve_cell),
    .word_valid                 (word_valid),
    .word_bank                  (word_bank),
    .word_address               (word_address),
    .word_data                  (word_data),
    .enqueue_valid              (enqueue_valid),
    .enqueue_cell               (enqueue_cell),
    .enqueue_queue              (enqueue_queue),
    .enqueue_bitmap             (enqueue_bitmap),
    .bod_valid                  (bod_valid),
    .bod_slots                  (bod_slots),
    .bod_beam                   (bod_beam),
    .bod_class                  (bod_class),
    .count_cells_in             (count_cells_in),
    .count_header_corrected     (count_header_corrected),
    .count_header_uncorrectable (count_header_uncorrectable),
    .count_invalid              (count_invalid),
    .count_broken               (count_broken),
    .count_low_priority         (count_low_priority),
    .count_full                 (count_full),
    .count_destination          (count_destination),
    .count_signaling            (count_signaling),
    .count_restart_lost         (count_restart_lost)
  );

  port_ingress_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_bank    (word_bank),
    .word_address (word_address),
    .word_data    (word_data),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_address (read_address),
    .bank0_data   (bank0_data),
    .bank1_data   (bank1_data)
  );

  port_queues u_queues (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot_cycle     (slot_cycle),
    .frame_time     (frame_time),
    .restart        (restart),
    .restart_active (restart_active),
    .enqueue_valid  (enqueue_valid),
    .enqueue_cell   (enqueue_cell),
    .enqueue_queue  (enqueue_queue),
    .enqueue_bitmap (enqueue_bitmap),
    .occupancy      (occupancy),
    .beam_full      (beam_full),
    .grant_take     (grant_take),
    .taken_queue    (taken_queue),
    .taken_bitmap   (taken_bitmap),
    .taken_cell     (taken_cell),
    .link_valid     (link_valid),
    .link_tail      (link_tail),
    .link_cell      (link_cell),
    .link_bitmap    (link_bitmap),
    .dequeue_valid  (dequeue_valid),
    .dequeue_cell   (dequeue_cell),
    .dequeue_done   (dequeue_done),
    .dequeue_next   (dequeue_next),
    .dequeue_bitmap (dequeue_bitmap),
    .release_valid  (release_valid),
    .release_cell   (release_cell),
    .voq_valid      (voq_valid),
    .voq_bitmap     (voq_bitmap),
    .expired_beams  (expired_beams)
  );

  pointer_store u_pointers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot_cycle       (slot_cycle),
    .restart          (restart),
    .reserve_valid    (reserve_valid),
    .reserve_cell     (reserve_cell),
    .reserve_take     (enqueue_valid),
    .link_valid       (link_valid),
    .link_tail        (link_tail),
    .link_cell        (link_cell),
    .link_bitmap      (link_bitmap),
    .dequeue_valid    (dequeue_valid),
    .dequeue_cell     (dequeue_cell),
    .dequeue_done     (dequeue_done),
    .dequeue_next     (dequeue_next),
    .dequeue_bitmap   (dequeue_bitmap),
    .release_valid    (release_valid),
    .release_cell     (release_cell),
    .alloc_req        (alloc_req),
    .alloc_ok         (alloc_ok),
    .alloc_cell       (alloc_cell),
    .free_req         (free_req),
    .free_cell        (free_cell),
    .link_req         (egress_link_req),
    .link_egress_tail (egress_link_tail),
    .link_egress_cell (egress_link_cell),
    .next_req         (next_req),
    .next_head        (next_head),
    .next_cell        (next_cell),
    .inject_single    (inject_single_q),
    .inject_double    (inject_double_q),
    .inject_bit       (inject_bit_q),
    .error_corrected  (error_corrected),
    .error_double     (error_double)
  );

  port_transmit u_transmit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant_valid   (grant_valid),
    .grant_queue   (grant_queue),
    .grant_bitmap  (grant_bitmap),
    .slot_sync     (slot_sync),
    .slot_cycle    (slot_cycle),
    .grant_take    (grant_take),
    .taken_queue   (taken_queue),
    .taken_bitmap  (taken_bitmap),
    .taken_cell    (taken_cell),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .bank0_data    (bank0_data),
    .bank1_data    (bank1_data),
    .xbar_tx_data  (xbar_tx_data),
    .xbar_tx_valid (xbar_tx_valid),
    .xbar_tx_first (xbar_tx_first)
  );

  port_restart u_restart (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_cycle     (slot_cycle),
    .error_double   (error_double),
    .egress_quiet   (egress_quiet),
    .restart_active (restart_active),
    .restart        (restart)
  );

  port_egress u_egress (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_sync          (slot_sync),
    .xbar_rx_data       (xbar_rx_data),
    .xbar_rx_valid      (xbar_rx_valid),
    .xbar_rx_first      (xbar_rx_first),
    .mod_data           (mod_data),
    .mod_first          (mod_first),
    .mod_valid          (mod_valid),
    .mod_ready          (mod_ready),
    .cfg_egress_reserve (egress_reserve_q),
    .force_xoff         (restart_active),
    .egress_xoff        (egress_xoff),
    .alloc_req          (alloc_req),
    .alloc_ok           (alloc_ok),
    .alloc_cell         (alloc_cell),
    .free_req           (free_req),
    .free_cell          (free_cell),
    .link_req           (egress_link_req),
    .link_tail          (egress_link_tail),
    .link_cell          (egress_link_cell),
    .next_req           (next_req),
    .next_head          (next_head),
    .next_cell          (next_cell),
    .quiet              (egress_quiet),
    .restart            (restart),
    .restart_lost       (egress_lost),
    .cell_received      (cell_received),
    .cell_sent          (cell_sent),
    .occupancy          (egress_occupancy)
  );

  // Register the pointer and restart events so that the decode and the sum of lost
  // cells stay out of the counter adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_corrected <= 1'b0;
      restart_lost_step <= 8'd0;
    end else begin
      pointer_corrected <= error_corrected;
      restart_lost_step <= (restart ? occupancy + {1'b0, egress_lost} : 8'd0) +
                           {7'd0, count_restart_lost};
    end
  end

  // gather the counter increments
  always_comb begin
    counter_step = '0;
    counter_step[CSR_CELLS_IN] = {7'd0, count_cells_in};
    counter_step[CSR_HEADER_CORRECTED] = {7'd0, count_header_corrected};
    counter_step[CSR_HEADER_UNCORRECTABLE] = {7'd0, count_header_uncorrectable};
    counter_step[CSR_INVALID_DROPS] = {7'd0, count_invalid};
    counter_step[CSR_BROKEN_CELLS] = {7'd0, count_broken};
    counter_step[CSR_LOW_PRIORITY_DROPS] = {7'd0, count_low_priority};
    counter_step[CSR_FULL_DROPS] = {7'd0, count_full};
    counter_step[CSR_DESTINATION_DROPS] = {7'd0, count_destination};
    counter_step[CSR_SIGNALING_CELLS] = {7'd0, count_signaling};
    counter_step[CSR_EXPIRY_DROPS] = {5'd0, expired_beams};
    counter_step[CSR_POINTER_CORRECTED] = {7'd0, pointer_corrected};
    counter_step[CSR_POINTER_RESTARTS] = {7'd0, restart};
    counter_step[CSR_RESTART_LOST] = restart_lost_step;
    counter_step[CSR_XBAR_SENT] = {7'd0, grant_take};
    counter_step[CSR_XBAR_RECEIVED] = {7'd0, cell_received};
    counter_step[CSR_MOD_SENT] = {7'd0, cell_sent};
  end

  port_counters u_counters (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .counter_step      (counter_step),
    .restart           (restart),
    .egress_xoff       (egress_xoff),
    .ingress_occupancy (occupancy),
    .egress_occupancy  (egress_occupancy),
    .csr_addr          (csr_addr),
    .csr_we            (csr_we),
    .csr_rdata         (csr_rdata)
  );

  // Arm the checks at the first reset, because every register can power up in any state.
  logic reset_seen;

  initial reset_seen = 1'b0;

  // check that a cell always finds a reserved cell number while the buffer is not full
  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (occupancy >= 8'(INGRESS_CELLS) || reserve_valid);
    end
  end

endmodule
