// Egress buffer and modulator drain

module port_egress
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_sync,

  // crossbar words, straight from the partition pins
  input  logic [63:0] xbar_rx_data,
  input  logic        xbar_rx_valid,
  input  logic        xbar_rx_first,

  // modulator
  output logic [31:0] mod_data,
  output logic        mod_first,
  output logic        mod_valid,
  input  logic        mod_ready,

  // flow control
  input  logic [6:0]  cfg_egress_reserve,
  input  logic        force_xoff,
  output logic [1:0]  egress_xoff,

  // pointer store, egress side
  output logic        alloc_req,
  input  logic        alloc_ok,
  input  logic [5:0]  alloc_cell,
  output logic        free_req,
  output logic [5:0]  free_cell,
  output logic        link_req,
  output logic [5:0]  link_tail,
  output logic [5:0]  link_cell,
  output logic        next_req,
  output logic [5:0]  next_head,
  input  logic [5:0]  next_cell,

  // buffer restart
  output logic        quiet,
  input  logic        restart,
  output logic [6:0]  restart_lost,

  // events and occupancy for the counters
  output logic        cell_received,
  output logic        cell_sent,
  output logic [6:0]  occupancy
);

  localparam int QUEUE_COUNT = 2 * DOWNLINK_CHANNELS;
  localparam int QUEUE_BITS = $clog2(QUEUE_COUNT);
  localparam int CHANNEL_BITS = $clog2(DOWNLINK_CHANNELS);
  localparam logic [6:0] STOP_OCCUPANCY = 7'(EGRESS_CELLS - EGRESS_STOP_FREE);

  // Count up or down by one. The events select between precomputed sums, because they
  // settle late in the cycle.
  function automatic logic [6:0] step(logic [6:0] value, logic up, logic down);
    logic [6:0] more;
    logic [6:0] less;
    more = value + 7'd1;
    less = value - 7'd1;
    if (up && !down) begin
      return more;
    end else if (down && !up) begin
      return less;
    end else begin
      return value;
    end
  endfunction

  // slot timing
  logic       slot_sync_q;
  logic [2:0] slot_cycle;
  logic       slot_end;

  // receive stage
  logic        rx_valid;
  logic        rx_first;
  logic [63:0] rx_data;

  // arriving cell
  logic        arrival_open;
  logic        arrival_keep;
  logic [2:0]  arrival_word;
  logic [5:0]  arrival_cell;
  logic        arrival_high;
  logic [2:0]  arrival_channel;
  logic        start_cell;
  logic        continue_cell;
  logic        accept_cell;
  logic        write_now;
  logic [2:0]  write_word;
  logic [5:0]  write_cell;
  logic        enqueue;

  // spare cell indexes
  logic [1:0]  spare_valid;
  logic [5:0]  spare_cell [2];
  logic        spare_add;
  logic [1:0]  spare_total;
  logic        alloc_waiting;
  logic        alloc_wanted;

  // queues
  logic [5:0]             head [QUEUE_COUNT];
  logic [5:0]             tail [QUEUE_COUNT];
  logic [6:0]             count [QUEUE_COUNT];
  logic [QUEUE_COUNT-1:0] head_ready;
  logic [QUEUE_COUNT-1:0] queue_nonempty;
  logic [QUEUE_COUNT-1:0] queue_single;
  logic [QUEUE_COUNT-1:0] head_linked;
  logic [QUEUE_COUNT-1:0] enqueue_select;
  logic [QUEUE_COUNT-1:0] eligible;
  logic [QUEUE_COUNT-1:0] pop_select;
  logic [QUEUE_COUNT-1:0] next_select;
  logic [6:0]             cells_waiting;

  // departure selection
  logic [DOWNLINK_CHANNELS-1:0] high_grant;
  logic [DOWNLINK_CHANNELS-1:0] low_grant;
  logic [CHANNEL_BITS-1:0]      high_channel;
  logic [CHANNEL_BITS-1:0]      low_channel;
  logic [CHANNEL_BITS-1:0]      high_last;
  logic [CHANNEL_BITS-1:0]      low_last;
  logic                         high_found;
  logic                         low_found;
  logic [QUEUE_COUNT-1:0]       choice;
  logic                         pop_allowed;
  logic                         pop;
  logic [5:0]                   pop_cell;
  logic [QUEUE_BITS-1:0]        pop_queue;
  logic                         pop_single;
  logic                         pop_linked;

  // reads
  logic       read_active;
  logic       read_at_last;
  logic [5:0] read_cell;
  logic [2:0] read_word;
  logic       read_room;
  logic       read_go;
  logic       read_finishing;

  // ES port
  logic        es_enable;
  logic        es_write;
  logic [8:0]  es_address;
  logic [63:0] es_write_data;
  logic [63:0] es_read_data;
  logic        es_data_clk;
  logic        last_read_free;

  // pointer requests
  logic                  free_event;
  logic                  free_pending;
  logic [5:0]            free_pending_cell;
  logic                  link_event;
  logic [5:0]            link_event_tail;
  logic                  link_pending;
  logic [5:0]            link_pending_tail;
  logic [5:0]            link_pending_cell;
  logic                  next_event;
  logic                  next_pending;
  logic [5:0]            next_pending_head;
  logic [QUEUE_BITS-1:0] next_pending_queue;
  logic                  next_waiting;
  logic [QUEUE_BITS-1:0] next_waiting_queue;
  logic                  next_capture;

  // flow control and restart
  logic       low_stop;
  logic       all_stop;
  logic       window_closed;

  logic       count_enable;
  logic       count_clk;
  logic       head_clk;
  logic       tail_clk;
  logic       reset_seen;
  logic       checks_armed;
  logic [2:0] past_depth;

  // Register slot_sync at the pin, then count the slot. The registered pulse marks
  // cycle 1, so the count restarts at 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sync_q <= 1'b0;
      slot_cycle <= 3'd0;
    end else begin
      slot_sync_q <= slot_sync;
      slot_cycle <= slot_sync_q ? 3'd2 : slot_cycle + 3'd1;
    end
  end

  assign slot_end = slot_cycle == 3'd7;

  // register crossbar words at the pins (R+3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
    end else begin
      rx_valid <= xbar_rx_valid;
      rx_first <= xbar_rx_first;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= xbar_rx_data;
  end

  // place each word of the arriving cell
  assign start_cell = rx_valid && rx_first;
  assign continue_cell = rx_valid && !rx_first && arrival_open;
  assign accept_cell = start_cell && spare_valid[0];
  assign write_now = accept_cell || (continue_cell && arrival_keep);
  assign write_word = start_cell ? 3'd0 : arrival_word + 3'd1;
  assign write_cell = start_cell ? spare_cell[0] : arrival_cell;
  assign enqueue = continue_cell && arrival_keep && arrival_word == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_open <= 1'b0;
      arrival_keep <= 1'b0;
      arrival_word <= 3'd0;
    end else begin
      if (start_cell) begin
        arrival_open <= 1'b1;
        arrival_keep <= accept_cell;
        arrival_word <= 3'd0;
      end else if (continue_cell) begin
        arrival_open <= arrival_word != 3'd6;
        arrival_word <= arrival_word + 3'd1;
      end
    end
  end

  // keep the header fields of word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_cell <= 6'd0;
      arrival_high <= 1'b0;
      arrival_channel <= 3'd0;
    end else if (start_cell) begin
      arrival_cell <= spare_cell[0];
      arrival_high <= rx_data[31];
      arrival_channel <= rx_data[26:24];
    end
  end

  // hold up to two spare cells, refilled one per slot
  assign spare_add = slot_end && alloc_waiting && alloc_ok;
  assign spare_total = 2'(spare_valid[0]) + 2'(spare_valid[1]) + 2'(spare_add) - 2'(accept_cell);
  assign alloc_wanted = !force_xoff && spare_total < 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 2'b00;
    end else if (restart) begin
      spare_valid <= 2'b00;
    end else if (accept_cell && !spare_add) begin
      spare_valid <= {1'b0, spare_valid[1]};
    end else if (spare_add && !accept_cell) begin
      spare_valid <= {spare_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (accept_cell) begin
      spare_cell[0] <= spare_valid[1] ? spare_cell[1] : alloc_cell;
      spare_cell[1] <= alloc_cell;
    end else if (spare_add) begin
      if (spare_valid[0]) begin
        spare_cell[1] <= alloc_cell;
      end else begin
        spare_cell[0] <= alloc_cell;
      end
    end
  end

  // ask for a cell at the slot start while fewer than two are in hand
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_req <= 1'b0;
      alloc_waiting <= 1'b0;
    end else begin
      alloc_req <= slot_end && alloc_wanted;
      if (slot_end) begin
        alloc_waiting <= alloc_wanted;
      end
    end
  end

  // decode the queue of the arriving cell
  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      enqueue_select[q] = enqueue
                          && (arrival_high == (q >= DOWNLINK_CHANNELS))
                          && (arrival_channel == 3'(q % DOWNLINK_CHANNELS));
      queue_nonempty[q] = count[q] != 7'd0;
      queue_single[q] = count[q] == 7'd1;
      head_linked[q] = link_pending && (link_pending_tail == head[q]);
      eligible[q] = queue_nonempty[q] && head_ready[q];
    end
  end

  // choose the high class first, round robin over channels
  egress_round_robin u_high (
    .eligible      (eligible[QUEUE_COUNT-1:DOWNLINK_CHANNELS]),
    .last          (high_last),
    .grant         (high_grant),
    .grant_channel (high_channel),
    .found         (high_found)
  );

  egress_round_robin u_low (
    .eligible      (eligible[DOWNLINK_CHANNELS-1:0]),
    .last          (low_last),
    .grant         (low_grant),
    .grant_channel (low_channel),
    .found         (low_found)
  );

  assign read_go = read_active && !write_now && read_room;
  assign read_finishing = read_at_last && !write_now && read_room;

  // Hold a departure for the cycle of an enqueue, so that no queue sees both at once. An
  // enqueue comes with a write, which already stops the last read of a departing cell.
  assign pop_allowed = !force_xoff && (read_active ? read_finishing : !enqueue);

  assign choice = high_found ? {high_grant, {DOWNLINK_CHANNELS{1'b0}}}
                             : {{DOWNLINK_CHANNELS{1'b0}}, low_grant};
  assign pop = pop_allowed && (high_found || low_found);
  assign pop_select = pop ? choice : '0;
  assign pop_single = (choice & queue_single) != '0;
  assign pop_linked = (choice & head_linked) != '0;
  assign pop_queue = high_found ? QUEUE_BITS'(DOWNLINK_CHANNELS + int'(high_channel))
                                : QUEUE_BITS'(low_channel);

  always_comb begin
    pop_cell = 6'd0;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      pop_cell = pop_cell | (choice[q] ? head[q] : 6'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_last <= '0;
      low_last <= '0;
    end else if (pop) begin
      if (high_found) begin
        high_last <= high_channel;
      end else begin
        low_last <= low_channel;
      end
    end
  end

  // The new head normally comes back from the pointer store one slot later. When the
  // link for the popped head has not been sent yet, take the new head from it instead,
  // because the pointer store would read the entry before it is written.
  assign next_event = pop && !pop_single && !pop_linked;
  assign next_capture = slot_end && next_waiting;

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      next_select[q] = next_capture && (next_waiting_queue == QUEUE_BITS'(q));
    end
  end

  // Gate the queue counts, head flags and cell counts on any event that can move them. A
  // pop needs a ready head, so the gate takes the ready flags in place of the grant, which
  // settles late.
  assign count_enable = !rst_n || restart || enqueue || next_capture || accept_cell || free_event ||
                        (pop_allowed && head_ready != '0);

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // update counts and head state
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        count[q] <= 7'd0;
      end
      head_ready <= '0;
    end else if (restart) begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        count[q] <= 7'd0;
      end
      head_ready <= '0;
    end else begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        count[q] <= step(count[q], enqueue_select[q], pop_select[q]);
        if (enqueue_select[q] && !queue_nonempty[q]) begin
          head_ready[q] <= 1'b1;
        end else if (pop_select[q]) begin
          head_ready[q] <= !queue_single[q] && head_linked[q];
        end else if (next_select[q]) begin
          head_ready[q] <= 1'b1;
        end
      end
    end
  end

  // write the head bank
  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (enqueue || pop || next_capture),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (enqueue_select[q] && !queue_nonempty[q]) begin
        head[q] <= arrival_cell;
      end else if (pop_select[q] && head_linked[q]) begin
        head[q] <= link_pending_cell;
      end else if (next_select[q]) begin
        head[q] <= next_cell;
      end
    end
  end

  // write the tail bank
  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (enqueue),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (enqueue_select[q]) begin
        tail[q] <= arrival_cell;
      end
    end
  end

  // link behind the old tail
  assign link_event = (enqueue_select & queue_nonempty) != '0;

  always_comb begin
    link_event_tail = 6'd0;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      link_event_tail = link_event_tail | (enqueue_select[q] ? tail[q] : 6'd0);
    end
  end

  // count cells that a restart would drop, queued or still arriving
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cells_waiting <= 7'd0;
    end else if (restart) begin
      cells_waiting <= 7'd0;
    end else begin
      cells_waiting <= step(cells_waiting, accept_cell, pop);
    end
  end

  assign restart_lost = cells_waiting;

  // step through the departing cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_at_last <= 1'b0;
      read_word <= 3'd0;
    end else if (pop) begin
      read_active <= 1'b1;
      read_at_last <= 1'b0;
      read_word <= 3'd0;
    end else if (read_go) begin
      read_active <= !read_at_last;
      read_at_last <= read_word == 3'd6;
      read_word <= read_word + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cell <= 6'd0;
    end else if (pop) begin
      read_cell <= pop_cell;
    end
  end

  // load the ES port register, crossbar writes first (R+4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      es_enable <= 1'b0;
      es_write <= 1'b0;
      es_address <= 9'd0;
      last_read_free <= 1'b0;
    end else begin
      es_enable <= write_now || read_go;
      es_write <= write_now;
      if (write_now) begin
        es_address <= {write_cell, write_word};
      end else if (read_go) begin
        es_address <= {read_cell, read_word};
      end
      last_read_free <= read_finishing;
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_now),
    .scan_en   (scan_en),
    .gated_clk (es_data_clk)
  );

  always_ff @(posedge es_data_clk) begin
    es_write_data <= rx_data;
  end

  // write and read ES (R+5)
  sram_512x64 u_es (
    .clk        (clk),
    .enable     (es_enable),
    .write      (es_write),
    .address    (es_address),
    .write_data (es_write_data),
    .read_data  (es_read_data)
  );

  egress_read_buffer u_read_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_issue (read_go),
    .read_data  (es_read_data),
    .read_room  (read_room),
    .mod_data   (mod_data),
    .mod_first  (mod_first),
    .mod_valid  (mod_valid),
    .mod_ready  (mod_ready),
    .cell_sent  (cell_sent)
  );

  // free the cell once its last word has been read
  assign free_event = last_read_free;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 7'd0;
    end else if (restart) begin
      occupancy <= 7'd0;
    end else begin
      occupancy <= step(occupancy, accept_cell, free_event);
    end
  end

  // Events between slot starts wait in a pending register. An event in cycle 7 goes
  // straight to the request register, so that no slot is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pending <= 1'b0;
      link_pending <= 1'b0;
      next_pending <= 1'b0;
    end else if (slot_end) begin
      free_pending <= 1'b0;
      link_pending <= 1'b0;
      next_pending <= 1'b0;
    end else begin
      free_pending <= free_pending || free_event;
      link_pending <= link_pending || link_event;
      next_pending <= next_pending || next_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pending_cell <= 6'd0;
      link_pending_tail <= 6'd0;
      link_pending_cell <= 6'd0;
      next_pending_head <= 6'd0;
      next_pending_queue <= '0;
    end else begin
      if (free_event) begin
        free_pending_cell <= es_address[8:3];
      end
      if (link_event) begin
        link_pending_tail <= link_event_tail;
        link_pending_cell <= arrival_cell;
      end
      if (next_event) begin
        next_pending_head <= pop_cell;
        next_pending_queue <= pop_queue;
      end
    end
  end

  // present the requests in cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_req <= 1'b0;
      link_req <= 1'b0;
      next_req <= 1'b0;
      free_cell <= 6'd0;
      link_tail <= 6'd0;
      link_cell <= 6'd0;
      next_head <= 6'd0;
    end else begin
      free_req <= slot_end && (free_event || free_pending);
      link_req <= slot_end && (link_event || link_pending);
      next_req <= slot_end && (next_event || next_pending);
      if (slot_end) begin
        free_cell <= free_event ? es_address[8:3] : free_pending_cell;
        link_tail <= link_event ? link_event_tail : link_pending_tail;
        link_cell <= link_event ? arrival_cell : link_pending_cell;
        next_head <= next_event ? pop_cell : next_pending_head;
      end
    end
  end

  // take the new head at the end of the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_waiting <= 1'b0;
      next_waiting_queue <= '0;
    end else if (slot_end) begin
      next_waiting <= next_event || next_pending;
      next_waiting_queue <= next_event ? pop_queue : next_pending_queue;
    end
  end

  // A cell index in hand is needed before any grant, so xoff[0] also stays up while no
  // spare is held, as after a reset or a restart.
  assign low_stop = ({1'b0, occupancy} + {1'b0, cfg_egress_reserve}) >= 8'(EGRESS_CELLS);
  assign all_stop = occupancy >= STOP_OCCUPANCY || force_xoff || !spare_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_xoff <= 2'b00;
      cell_received <= 1'b0;
    end else begin
      egress_xoff <= {low_stop, all_stop};
      cell_received <= enqueue;
    end
  end

  // The planner takes xoff at the end of cycle 4, so once xoff[0] has been up then, no
  // grant after the one of the current slot can still arrive. Quiet also checks xoff[0]
  // itself, because a one-cycle drop in cycle 4 clears this flag only a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_closed <= 1'b0;
    end else if (!egress_xoff[0]) begin
      window_closed <= 1'b0;
    end else if (slot_cycle == 3'd4) begin
      window_closed <= 1'b1;
    end
  end

  // report quiet under force_xoff once nothing is moving
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= force_xoff
               && egress_xoff[0]
               && window_closed
               && !rx_valid
               && !arrival_open
               && !es_enable
               && !read_active
               && !free_pending
               && !link_pending
               && !next_pending
               && !alloc_waiting
               && !next_waiting
               && !alloc_req
               && !free_req
               && !link_req
               && !next_req;
    end
  end

  // Arm the checks one edge after the first reset, because every register can power up
  // in any state. A check that looks back k cycles before it starts also waits until
  // past_depth, the count of edges since the reset, reaches k. A short reset clears only
  // a few cycles, and the window would otherwise reach the requests made before it.
  initial reset_seen = 1'b0;

  initial checks_armed = 1'b0;

  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      checks_armed <= 1'b0;
      past_depth <= 3'd0;
    end else begin
      checks_armed <= reset_seen;
      if (past_depth != 3'd7) begin
        past_depth <= past_depth + 3'd1;
      end
    end
  end

  // stage latencies: pins to rx register (R+3), rx to ES port register (R+4)
  assert property (@(posedge clk) disable iff (!checks_armed)
                   xbar_rx_valid |=> rx_valid && rx_data == $past(xbar_rx_data))
    else $error("receive register latency");

  assert property (@(posedge clk) disable iff (!checks_armed)
                   write_now |=> es_enable && es_write && es_write_data == $past(rx_data)
                                 && es_address == $past({write_cell, write_word}))
    else $error("egress write register latency");

  // ES write edge (R+5) ends the second cycle after the word was at the pins
  assert property (@(posedge clk) disable iff (!checks_armed)
                   past_depth >= 3'd2 && es_enable && es_write
                   |-> $past(xbar_rx_valid, 2) && es_write_data == $past(xbar_rx_data, 2))
    else $error("crossbar word to ES write latency");

  assert property (@(posedge clk) disable iff (!checks_armed)
                   read_go |=> es_enable && !es_write && es_address == $past({read_cell, read_word}))
    else $error("read issue latency");

  // crossbar cells come whole, eight words in a row
  assert property (@(posedge clk) disable iff (!checks_armed) arrival_open |-> rx_valid && !rx_first)
    else $error("crossbar cell cut short");

  assert property (@(posedge clk) disable iff (!checks_armed) rx_valid && !rx_first |-> arrival_open)
    else $error("crossbar word outside a cell");

  // an arriving cell always finds a spare index
  assert property (@(posedge clk) disable iff (!checks_armed) start_cell |-> spare_valid[0])
    else $error("crossbar cell dropped: no egress cell in hand");

  assert property (@(posedge clk) disable iff (!checks_armed) enqueue |-> enqueue_select != '0)
    else $error("downlink channel out of range");

  // one request of each kind per slot
  assert property (@(posedge clk) disable iff (!checks_armed) free_event |-> !free_pending)
    else $error("two frees in one slot");

  assert property (@(posedge clk) disable iff (!checks_armed) link_event |-> !link_pending)
    else $error("two links in one slot");

  assert property (@(posedge clk) disable iff (!checks_armed) next_event |-> !next_pending)
    else $error("two head reads in one slot");

  assert property (@(posedge clk) disable iff (!checks_armed) spare_add |-> spare_valid != 2'b11 || accept_cell)
    else $error("spare cell overflow");

  // the restart control waits for quiet
  assert property (@(posedge clk) disable iff (!checks_armed) restart |-> quiet)
    else $error("restart without quiet");

  // pointer store results are taken in cycle 7
  assert property (@(posedge clk) disable iff (!checks_armed)
                   past_depth == 3'd7 && $past(next_req, 7) |-> slot_end && next_waiting)
    else $error("head read result not taken in cycle 7");

  assert property (@(posedge clk) disable iff (!checks_armed)
                   past_depth == 3'd7 && $past(alloc_req, 7) |-> slot_end && alloc_waiting)
    else $error("allocation result not taken in cycle 7");

  assert property (@(posedge clk) disable iff (!checks_armed) slot_sync_q |-> slot_cycle == 3'd1)
    else $error("slot counter out of step with slot_sync");

endmodule
