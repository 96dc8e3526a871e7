// Virtual output queues

module port_queues
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slot_cycle,
  input  logic [10:0] frame_time,
  input  logic        restart,
  input  logic        restart_active,

  // stored cells from the ingress
  input  logic        enqueue_valid,
  input  logic [6:0]  enqueue_cell,
  input  logic [2:0]  enqueue_queue,
  input  logic [3:0]  enqueue_bitmap,
  output logic [7:0]  occupancy,
  output logic [3:0]  beam_full,

  // registered grant
  input  logic        grant_take,
  input  logic [2:0]  taken_queue,
  input  logic [3:0]  taken_bitmap,
  output logic [6:0]  taken_cell,

  // pointer store
  output logic        link_valid,
  output logic [6:0]  link_tail,
  output logic [6:0]  link_cell,
  output logic [3:0]  link_bitmap,
  output logic        dequeue_valid,
  output logic [6:0]  dequeue_cell,
  input  logic        dequeue_done,
  input  logic [6:0]  dequeue_next,
  input  logic [3:0]  dequeue_bitmap,
  output logic        release_valid,
  output logic [6:0]  release_cell,

  // planner status
  output logic [7:0]  voq_valid,
  output logic [31:0] voq_bitmap,

  // residual beams dropped by an expiry
  output logic [2:0]  expired_beams
);

  typedef enum logic [1:0] {
    EXPIRY_IDLE,
    EXPIRY_WITHDRAW,
    EXPIRY_DROP
  } expiry_t;

  // queue state
  logic [6:0]  head [QUEUES];
  logic [6:0]  tail [QUEUES];
  logic [6:0]  count [QUEUES];
  logic [3:0]  residual [QUEUES];
  logic [10:0] stamp [QUEUES];
  logic [QUEUES-1:0] expired;
  logic [6:0]  beam_count [PORTS];

  // enqueue waiting for cycle 0
  logic        pending_valid;
  logic [6:0]  pending_cell;
  logic [2:0]  pending_queue;
  logic [3:0]  pending_bitmap;
  logic        enqueue_now;

  // service of a head in cycle 1
  expiry_t     expiry_state;
  logic        drop_now;
  logic [2:0]  drop_queue;
  logic        serve;
  logic [2:0]  serve_queue;
  logic [3:0]  remaining;
  logic        serve_empty;
  logic        dequeue_pending;
  logic [2:0]  dequeue_queue;
  logic        release_pending;
  logic        leave_pending;
  logic        leave_now;
  logic [2:0]  dropped_beams;

  // clock gates of the counts and the status bitmap
  logic        state_enable;
  logic        state_clk;
  logic        bitmap_enable;
  logic        bitmap_clk;

  // hold one enqueue until the next cycle 0
  assign enqueue_now = pending_valid && slot_cycle == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_cell <= 7'd0;
      pending_queue <= 3'd0;
      pending_bitmap <= 4'd0;
    end else if (restart) begin
      pending_valid <= 1'b0;
    end else if (enqueue_valid) begin
      pending_valid <= 1'b1;
      pending_cell <= enqueue_cell;
      pending_queue <= enqueue_queue;
      pending_bitmap <= enqueue_bitmap;
    end else if (enqueue_now) begin
      pending_valid <= 1'b0;
    end
  end

  // link behind the old tail
  assign link_valid = enqueue_now && count[pending_queue] != 7'd0;
  assign link_tail = tail[pending_queue];
  assign link_cell = pending_cell;
  assign link_bitmap = pending_bitmap;

  // pick the lowest expired queue
  always_comb begin
    drop_queue = 3'd0;
    for (int queue = QUEUES - 1; queue >= 0; queue--) begin
      if (expired[queue]) begin
        drop_queue = 3'(queue);
      end
    end
  end

  // serve a grant, or drop an expired head in a slot that has no grant
  assign drop_now = expiry_state == EXPIRY_DROP && slot_cycle == 3'd1 && expired != '0 &&
                    !grant_take && !restart_active;
  assign serve = grant_take | drop_now;
  assign serve_queue = grant_take ? taken_queue : drop_queue;
  assign remaining = grant_take ? (residual[serve_queue] & ~taken_bitmap) : 4'd0;
  assign serve_empty = serve && remaining == 4'd0;
  assign taken_cell = head[taken_queue];

  // count the residual beams of the expired head
  always_comb begin
    dropped_beams = 3'd0;
    for (int beam = 0; beam < PORTS; beam++) begin
      dropped_beams = dropped_beams + 3'(residual[drop_queue][beam]);
    end
  end

  // Present the dequeue read in cycle 4 and the free push in cycle 5, a cycle ahead of
  // their PR cycles. The occupancy drops at the end of cycle 0, as word 7 is read.
  assign dequeue_valid = dequeue_pending && slot_cycle == 3'd4;
  assign dequeue_cell = head[dequeue_queue];
  assign release_valid = release_pending && slot_cycle == 3'd5;
  assign leave_now = leave_pending && slot_cycle == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeue_pending <= 1'b0;
      dequeue_queue <= 3'd0;
      release_pending <= 1'b0;
      release_cell <= 7'd0;
      leave_pending <= 1'b0;
      expired_beams <= 3'd0;
    end else if (restart) begin
      dequeue_pending <= 1'b0;
      release_pending <= 1'b0;
      leave_pending <= 1'b0;
      expired_beams <= 3'd0;
    end else begin
      if (serve_empty) begin
        dequeue_pending <= count[serve_queue] > 7'd1;
        dequeue_queue <= serve_queue;
        release_pending <= 1'b1;
        release_cell <= head[serve_queue];
        leave_pending <= 1'b1;
      end else begin
        if (slot_cycle == 3'd7) begin
          dequeue_pending <= 1'b0;
        end
        if (release_valid) begin
          release_pending <= 1'b0;
        end
        if (leave_now) begin
          leave_pending <= 1'b0;
        end
      end
      expired_beams <= drop_now ? dropped_beams : 3'd0;
    end
  end

  // expire in two slots: every status withdrawn, then the drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expiry_state <= EXPIRY_IDLE;
    end else if (restart_active) begin
      expiry_state <= EXPIRY_IDLE;
    end else if (slot_cycle == 3'd7) begin
      if (expiry_state == EXPIRY_WITHDRAW) begin
        expiry_state <= EXPIRY_DROP;
      end else if (expired != '0) begin
        expiry_state <= EXPIRY_WITHDRAW;
      end else begin
        expiry_state <= EXPIRY_IDLE;
      end
    end
  end

  // Gate the counts and residuals on every event that can move them, or on its slot
  // cycle. The drop and the head advance are taken from their states, because the
  // expired heads and the pointer read settle late.
  assign state_enable = !rst_n || restart || enqueue_valid || enqueue_now || grant_take || leave_now ||
                        (expiry_state == EXPIRY_DROP && slot_cycle == 3'd1) ||
                        (dequeue_pending && slot_cycle == 3'd7);

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  // The status bitmap copies the residuals one edge later, so its gate opens in the cycle
  // after one of them could have changed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap_enable <= 1'b0;
    end else begin
      bitmap_enable <= restart || enqueue_now || serve || dequeue_done;
    end
  end

  clock_gate u_bitmap_gate (
    .clk       (clk),
    .enable    (!rst_n || bitmap_enable),
    .scan_en   (scan_en),
    .gated_clk (bitmap_clk)
  );

  // per-queue pointers, counts and residuals
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic enqueue_here;
    logic serve_here;
    logic advance_here;
    logic        head_set;
    logic        gated_clk;
    logic [6:0]  head_cell;
    logic [6:0]  tail_cell;
    logic [10:0] head_time;

    assign enqueue_here = enqueue_now && pending_queue == 3'(queue);
    assign serve_here = serve && serve_queue == 3'(queue);
    assign advance_here = dequeue_done && dequeue_queue == 3'(queue);
    assign head_set = (enqueue_here && count[queue] == 7'd0) || advance_here;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (enqueue_here | advance_here),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (head_set) begin
        head_cell <= advance_here ? dequeue_next : pending_cell;
        head_time <= frame_time;
      end
      if (enqueue_here) begin
        tail_cell <= pending_cell;
      end
    end

    assign head[queue] = head_cell;
    assign tail[queue] = tail_cell;
    assign stamp[queue] = head_time;

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        count[queue] <= 7'd0;
        residual[queue] <= 4'd0;
      end else if (restart) begin
        count[queue] <= 7'd0;
        residual[queue] <= 4'd0;
      end else begin
        // one enqueue in cycle 0, one departure in cycle 1
        if (enqueue_here) begin
          count[queue] <= count[queue] + 7'd1;
        end else if (serve_here && remaining == 4'd0) begin
          count[queue] <= count[queue] - 7'd1;
        end

        if (enqueue_here && count[queue] == 7'd0) begin
          residual[queue] <= pending_bitmap;
        end else if (advance_here) begin
          residual[queue] <= dequeue_bitmap;
        end else if (serve_here) begin
          residual[queue] <= remaining;
        end
      end
    end

    // flag a head that has waited one whole frame
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expired[queue] <= 1'b0;
      end else if (restart) begin
        expired[queue] <= 1'b0;
      end else begin
        if (head_set || (serve_here && remaining == 4'd0)) begin
          expired[queue] <= 1'b0;
        end else if (count[queue] != 7'd0 && residual[queue] != 4'd0 &&
                     frame_time == stamp[queue]) begin
          expired[queue] <= 1'b1;
        end
      end
    end

    // report the head, withdrawn while it expires or the buffer restarts
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        voq_valid[queue] <= 1'b0;
      end else begin
        voq_valid[queue] <= count[queue] != 7'd0 && residual[queue] != 4'd0 && !expired[queue] &&
                            expiry_state != EXPIRY_WITHDRAW && !restart_active;
      end
    end

    always_ff @(posedge bitmap_clk or negedge rst_n) begin
      if (!rst_n) begin
        voq_bitmap[4*queue +: 4] <= 4'd0;
      end else begin
        voq_bitmap[4*queue +: 4] <= residual[queue];
      end
    end
  end

  // count cells per destination beam and in the whole buffer
  for (genvar beam = 0; beam < PORTS; beam++) begin : g_beam
    logic arrive;
    logic depart;

    assign arrive = enqueue_valid && enqueue_queue[2:1] == 2'(beam);
    assign depart = serve_empty && serve_queue[2:1] == 2'(beam);

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        beam_count[beam] <= 7'd0;
      end else if (restart) begin
        beam_count[beam] <= 7'd0;
      end else if (arrive && !depart) begin
        beam_count[beam] <= beam_count[beam] + 7'd1;
      end else if (depart && !arrive) begin
        beam_count[beam] <= beam_count[beam] - 7'd1;
      end
    end

    assign beam_full[beam] = beam_count[beam] >= 7'(DESTINATION_LIMIT);
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 8'd0;
    end else if (restart) begin
      occupancy <= 8'd0;
    end else if (enqueue_valid && !leave_now) begin
      occupancy <= occupancy + 8'd1;
    end else if (leave_now && !enqueue_valid) begin
      occupancy <= occupancy - 8'd1;
    end
  end

  // Arm the checks at the first reset, because every register can power up in any state.
  // Those that look back a cycle start at the second edge after each reset, so that the
  // cycle lies after it.
  logic reset_seen;
  logic past_valid;

  initial reset_seen = 1'b0;

  // Check that a grant applies to a reported head and names only its residual beams,
  // that it reaches the residual at the end of cycle 1 and the status one edge later,
  // and that the new head arrives in cycle 7 of the same slot.
  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      past_valid <= 1'b0;
    end else if (reset_seen) begin
      past_valid <= 1'b1;
      assert (!grant_take ||
              (count[taken_queue] != 7'd0 && (taken_bitmap & ~residual[taken_queue]) == 4'd0));
      if (past_valid) begin
        assert (!$past(serve) || residual[$past(serve_queue)] == $past(remaining));
        assert (!$past(serve) || voq_bitmap[4*$past(serve_queue) +: 4] == $past(residual[serve_queue]));
      end
      assert (!(expiry_state == EXPIRY_DROP && slot_cycle == 3'd1 && grant_take));
      assert (!dequeue_done || (slot_cycle == 3'd7 && dequeue_pending));
      assert (!(enqueue_valid && pending_valid));
    end
  end

endmodule
