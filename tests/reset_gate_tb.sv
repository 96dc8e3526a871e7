// Gated partition counts under a reset with no falling edge

`timescale 1ns / 1ps

module reset_gate_tb;

  import switch_pkg::*;

  // The reset starts low and never falls, as a partition's reset does in a gate-level run
  // whose top reset register powers up at 0.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 8.68;

  int errors = 0;

  // queue outputs
  logic [7:0] queue_occupancy;
  logic [3:0] beam_full;
  logic [6:0] taken_cell;
  logic link_valid;
  logic [6:0] link_tail;
  logic [6:0] link_cell;
  logic [3:0] link_bitmap;
  logic dequeue_valid;
  logic [6:0] dequeue_cell;
  logic release_valid;
  logic [6:0] release_cell;
  logic [7:0] voq_valid;
  logic [31:0] voq_bitmap;
  logic [2:0] expired_beams;

  // egress outputs
  logic [31:0] mod_data;
  logic mod_first;
  logic mod_valid;
  logic [1:0] egress_xoff;
  logic alloc_req;
  logic free_req;
  logic [5:0] free_cell;
  logic egress_link_req;
  logic [5:0] egress_link_tail;
  logic [5:0] egress_link_cell;
  logic next_req;
  logic [5:0] next_head;
  logic quiet;
  logic [6:0] restart_lost;
  logic cell_received;
  logic cell_sent;
  logic [6:0] egress_occupancy;

  port_queues queues (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .slot_cycle      (3'd0),
    .frame_time      (11'd0),
    .restart         (1'b0),
    .restart_active  (1'b0),
    .enqueue_valid   (1'b0),
    .enqueue_cell    (7'd0),
    .enqueue_queue   (3'd0),
    .enqueue_bitmap  (4'd0),
    .occupancy       (queue_occupancy),
    .beam_full       (beam_full),
    .grant_take      (1'b0),
    .taken_queue     (3'd0),
    .taken_bitmap    (4'd0),
    .taken_cell      (taken_cell),
    .link_valid      (link_valid),
    .link_tail       (link_tail),
    .link_cell       (link_cell),
    .link_bitmap     (link_bitmap),
    .dequeue_valid   (dequeue_valid),
    .dequeue_cell    (dequeue_cell),
    .dequeue_done    (1'b0),
    .dequeue_next    (7'd0),
    .dequeue_bitmap  (4'd0),
    .release_valid   (release_valid),
    .release_cell    (release_cell),
    .voq_valid       (voq_valid),
    .voq_bitmap      (voq_bitmap),
    .expired_beams   (expired_beams)
  );

  port_egress egress (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .slot_sync          (1'b0),
    .xbar_rx_data       (64'd0),
    .xbar_rx_valid      (1'b0),
    .xbar_rx_first      (1'b0),
    .mod_data           (mod_data),
    .mod_first          (mod_first),
    .mod_valid          (mod_valid),
    .mod_ready          (1'b1),
    .cfg_egress_reserve (EGRESS_RESERVE_RESET),
    .force_xoff         (1'b0),
    .egress_xoff        (egress_xoff),
    .alloc_req          (alloc_req),
    .alloc_ok           (1'b0),
    .alloc_cell         (6'd0),
    .free_req           (free_req),
    .free_cell          (free_cell),
    .link_req           (egress_link_req),
    .link_tail          (egress_link_tail),
    .link_cell          (egress_link_cell),
    .next_req           (next_req),
    .next_head          (next_head),
    .next_cell          (6'd0),
    .quiet              (quiet),
    .restart            (1'b0),
    .restart_lost       (restart_lost),
    .cell_received      (cell_received),
    .cell_sent          (cell_sent),
    .occupancy          (egress_occupancy)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  task automatic check(input string what, input logic [31:0] seen);
    if (seen !== 32'd0) begin
      errors++;
      $display("BENCH FAIL %s after the reset: read %0h, expected 0", what, seen);
    end else begin
      $display("reset: %s reads 0", what);
    end
  endtask

  initial begin
    // Power up with every event flop low and the gated counts at 5, a start that the
    // random starts of the gate-level runs can draw. The forces come after time 0, so
    // that no reset edge at time 0 can clear the counts.
    #0.1;
    force queues.pending_valid = 1'b0;
    force queues.leave_pending = 1'b0;
    force queues.dequeue_pending = 1'b0;
    force queues.expiry_state = queues.EXPIRY_IDLE;
    force queues.bitmap_enable = 1'b0;
    force queues.occupancy = 8'd5;
    force queues.voq_bitmap = 32'h5555_5555;
    force egress.rx_valid = 1'b0;
    force egress.next_waiting = 1'b0;
    force egress.last_read_free = 1'b0;
    force egress.head_ready = '0;
    force egress.occupancy = 7'd5;
    force egress.cells_waiting = 7'd5;
    #0.1;
    release queues.pending_valid;
    release queues.leave_pending;
    release queues.dequeue_pending;
    release queues.expiry_state;
    release queues.bitmap_enable;
    release queues.occupancy;
    release queues.voq_bitmap;
    release egress.rx_valid;
    release egress.next_waiting;
    release egress.last_read_free;
    release egress.head_ready;
    release egress.occupancy;
    release egress.cells_waiting;
    $display("reset: powered up with the counts at 5, rst_n low with no falling edge");

    // hold the reset for 16 cycles, then release it between edges
    repeat (16) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    $display("reset: rst_n released");
    repeat (4) @(posedge clk);

    check("queue occupancy", 32'(queue_occupancy));
    check("beam_full", 32'(beam_full));
    check("voq_bitmap", voq_bitmap);
    check("voq_valid", 32'(voq_valid));
    check("egress occupancy", 32'(egress_occupancy));
    check("restart_lost", 32'(restart_lost));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
