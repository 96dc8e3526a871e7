// Slot planner

module switch_planner
  import switch_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [2:0]                    slot_cycle,
  input  logic                          switch_enable,
  // EGRESS_RESERVE is the egress's size or more, so that egress_xoff[1] cannot fall
  input  logic                          reserve_whole,

  // port status, port p in slice p
  input  logic [PORTS*QUEUES-1:0]       voq_valid,
  input  logic [PORTS*QUEUES*PORTS-1:0] voq_bitmap,
  input  logic [PORTS*2-1:0]            egress_xoff,

  // plan entry read in this slot, settled in cycle 3
  input  logic [15:0]                   plan_entry,

  // grants presented in cycle 0
  output logic [PORTS-1:0]              grant_valid,
  output logic [PORTS*3-1:0]            grant_queue,
  output logic [PORTS*PORTS-1:0]        grant_bitmap
);

  localparam logic [QUEUES-1:0] HIGH_QUEUES = 8'b1010_1010;
  localparam logic [QUEUES-1:0] LOW_QUEUES = 8'b0101_0101;

  typedef logic [PORTS-1:0][QUEUES-1:0] queue_map_t;

  // queues each input may still use, one-hot once the input has its queue
  typedef struct packed {
    queue_map_t                  allowed;
    logic [PORTS-1:0][PORTS-1:0] assigned;
  } match_t;

  // requests of one turn in the class that it serves
  typedef struct packed {
    logic             high_class;
    logic [PORTS-1:0] requesting;
  } turn_request_t;

  // Find the class of one turn and the inputs that can take the output in it
  function automatic turn_request_t turn_requests(
    input match_t     incoming,
    input queue_map_t serve,
    input logic       open
  );
    turn_request_t    result;
    queue_map_t       usable;
    logic [PORTS-1:0] request_high;
    logic [PORTS-1:0] request_low;

    for (int p = 0; p < PORTS; p++) begin
      usable[p] = serve[p] & incoming.allowed[p];
      request_high[p] = open & |(usable[p] & HIGH_QUEUES);
      request_low[p] = open & |(usable[p] & LOW_QUEUES);
    end
    result.high_class = |request_high;
    result.requesting = result.high_class ? request_high : request_low;
    return result;
  endfunction

  // Take one output: rotating start over the inputs, high class first
  // While the pointer holds the turn of an input that asked in the turn's class, the
  // ranking from one past the last winner stands in, with the held input first.
  function automatic match_t arbitrate(
    input match_t                      incoming,
    input logic [1:0]                  output_index,
    input queue_map_t                  serve,
    input logic                        open,
    input logic [PORTS-1:0][PORTS-1:0] ahead,
    input logic [PORTS-1:0][PORTS-1:0] stand_in_ahead,
    input logic [1:0]                  stand_in
  );
    match_t                      outgoing;
    turn_request_t               request;
    logic [PORTS-1:0][PORTS-1:0] ranking;
    logic [PORTS-1:0]            winner;
    logic [QUEUES-1:0]           class_queues;
    logic [QUEUES-1:0]           chosen;
    logic                        found;

    outgoing = incoming;
    request = turn_requests(incoming, serve, open);

    // first request from the start pointer, or from the stand-in
    ranking = stand_in[request.high_class] ? stand_in_ahead : ahead;
    for (int p = 0; p < PORTS; p++) begin
      winner[p] = request.requesting[p] & ~|(request.requesting & ranking[p]);
    end

    // lowest beam of the class for the winner
    for (int p = 0; p < PORTS; p++) begin
      class_queues = serve[p] & incoming.allowed[p] & (request.high_class ? HIGH_QUEUES : LOW_QUEUES);
      chosen = '0;
      found = 1'b0;
      for (int q = 0; q < QUEUES; q++) begin
        if (class_queues[q] && !found) begin
          chosen[q] = 1'b1;
          found = 1'b1;
        end
      end
      if (winner[p]) begin
        outgoing.allowed[p] = chosen;
      end
    end

    for (int o = 0; o < PORTS; o++) begin
      if (output_index == 2'(o)) begin
        outgoing.assigned[o] = incoming.assigned[o] | winner;
      end
    end
    return outgoing;
  endfunction

  // status sample
  logic                                    sample_clk;
  logic [PORTS-1:0][QUEUES-1:0]            sample_valid;
  logic [PORTS-1:0][QUEUES-1:0][PORTS-1:0] sample_bitmap;
  logic [PORTS-1:0][1:0]                   sample_xoff;

  // plan entries of the slot being decided and the slot after it
  logic        entry_clk;
  logic [15:0] entry_current;
  logic [15:0] entry_next;

  // grant register and start pointers
  logic [PORTS-1:0]            grant_valid_q;
  logic [PORTS-1:0][2:0]       grant_queue_q;
  logic [PORTS-1:0][PORTS-1:0] grant_bitmap_q;
  logic [PORTS-1:0][1:0]       start_pointer;
  logic [PORTS-1:0]            turn_held;
  logic [PORTS-1:0][1:0]       past_winner;

  // decision
  logic [PORTS-1:0]                        output_busy;
  queue_map_t                              queue_busy;
  logic [PORTS-1:0][PORTS-1:0][QUEUES-1:0] serve_ready;
  logic [PORTS-1:0][PORTS-1:0][QUEUES-1:0] serve_reserved;
  logic [PORTS-1:0]                        reserve_held;
  logic [PORTS-1:0][PORTS-1:0][QUEUES-1:0] serve;
  logic [PORTS-1:0][PORTS-1:0][1:0]        rank;
  logic [PORTS-1:0][PORTS-1:0][PORTS-1:0]  ahead;
  logic [PORTS-1:0][PORTS-1:0][1:0]        past_rank;
  logic [PORTS-1:0][PORTS-1:0][PORTS-1:0]  stand_in_ahead;
  logic [PORTS-1:0][1:0]                   stand_in;
  logic [PORTS-1:0]                        reserve_usable;
  logic [PORTS-1:0]                        reserve_taken;
  logic [PORTS-1:0]                        upcoming;
  logic [PORTS-1:0]                        open;
  match_t                                  reserved;
  match_t                                  reserved_q;

  // arbitration turns, output turn_output[k] in turn k
  logic [1:0]                              first_output;
  logic [1:0]                              next_first_output;
  logic [PORTS-1:0][1:0]                   turn_output;
  logic [PORTS-1:0][PORTS-1:0][QUEUES-1:0] turn_serve;
  logic [PORTS-1:0]                        turn_open;
  logic [PORTS-1:0][PORTS-1:0][PORTS-1:0]  turn_ahead;
  logic [PORTS-1:0][PORTS-1:0][PORTS-1:0]  turn_stand_in_ahead;
  logic [PORTS-1:0][1:0]                   turn_stand_in;
  logic [PORTS-1:0][PORTS-1:0][QUEUES-1:0] serve_q;
  logic [PORTS-1:0]                        open_q;
  logic [PORTS-1:0][PORTS-1:0][PORTS-1:0]  ahead_q;
  logic [PORTS-1:0][PORTS-1:0][PORTS-1:0]  stand_in_ahead_q;
  logic [PORTS-1:0][1:0]                   stand_in_q;
  match_t                                  match_turn0;
  match_t                                  match_turn1;
  match_t                                  half_match;
  match_t                                  match_turn2;
  match_t                                  match_turn3;

  // pointer moves
  logic [PORTS-1:0][PORTS-1:0]             asked_high;
  logic [PORTS-1:0][PORTS-1:0]             asked_low;
  logic [PORTS-1:0][PORTS-1:0]             first_high;
  logic [PORTS-1:0][PORTS-1:0]             first_low;
  logic [PORTS-1:0][PORTS-1:0]             first_asker;
  turn_request_t [PORTS-1:0]               turn_request;
  logic [PORTS-1:0]                        pointer_moves;
  logic [PORTS-1:0][1:0]                   next_pointer;
  logic [PORTS-1:0]                        next_held;
  logic [PORTS-1:0]                        output_arbitrated;

  // Sample the status once a slot, at the end of cycle 4
  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (!rst_n || slot_cycle == 3'd4),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
      sample_xoff <= '0;
    end else begin
      sample_valid <= voq_valid;
      sample_xoff <= egress_xoff;
    end
  end

  always_ff @(posedge sample_clk) begin
    sample_bitmap <= voq_bitmap;
  end

  // Shift the plan entries at the end of cycle 3
  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (!rst_n || slot_cycle == 3'd3),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_current <= '0;
      entry_next <= '0;
    end else begin
      entry_current <= entry_next;
      entry_next <= plan_entry;
    end
  end

  // Find what the previous grant blocks
  always_comb begin
    output_busy = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < PORTS; o++) begin
        output_busy[o] = output_busy[o] | (grant_valid_q[p] & grant_bitmap_q[p][o]);
      end
      for (int q = 0; q < QUEUES; q++) begin
        queue_busy[p][q] = grant_valid_q[p] & (grant_queue_q[p] == 3'(q));
      end
    end
  end

  // Find the queues that may serve each output, by reservation and by arbitration
  // Only egress_xoff[0] holds back a reservation. egress_xoff[1] holds back low-class
  // arbitration, and high-class arbitration too once the output has taken a reserved cell
  // above the reserve, until the egress is below the reserve again, so that the egress
  // drains and reserved cells do not wait behind unreserved ones. Where the reserve is the
  // whole egress, the egress cannot fall below it and no hold starts.
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          serve_ready[o][p][q] = switch_enable
                               & sample_valid[p][q]
                               & ~queue_busy[p][q]
                               & sample_bitmap[p][q][o]
                               & ~output_busy[o];
          serve_reserved[o][p][q] = serve_ready[o][p][q] & ~sample_xoff[o][0];
          serve[o][p][q] = serve_reserved[o][p][q]
                         & (~sample_xoff[o][1] | (q[0] & ~reserve_held[o]));
        end
      end
    end
  end

  // Rank the inputs of each output from its start pointer
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int p = 0; p < PORTS; p++) begin
        rank[o][p] = 2'(p) - start_pointer[o];
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < PORTS; r++) begin
          ahead[o][p][r] = rank[o][r] < rank[o][p];
        end
      end
    end
  end

  // Rank them for the stand-in: the held input first, then from one past the last winner
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int p = 0; p < PORTS; p++) begin
        past_rank[o][p] = 2'(p) - past_winner[o];
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < PORTS; r++) begin
          stand_in_ahead[o][p][r] = start_pointer[o] != 2'(p)
                                  && (start_pointer[o] == 2'(r) || past_rank[o][r] < past_rank[o][p]);
        end
      end
    end
  end

  // Find the classes in which the stand-in ranks: the pointer holds a turn, and its input asked
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      stand_in[o][1] = turn_held[o] & |(serve[o][start_pointer[o]] & HIGH_QUEUES);
      stand_in[o][0] = turn_held[o] & |(serve[o][start_pointer[o]] & LOW_QUEUES);
    end
  end

  // Grant reservations, one queue per input, lowest output first
  always_comb begin
    reserved.allowed = '1;
    reserved.assigned = '0;
    for (int o = 0; o < PORTS; o++) begin
      reserve_usable[o] = entry_current[4*o+3]
                        & serve_reserved[o][entry_current[4*o +: 2]][2*o + int'(entry_current[4*o+2])];

      reserve_taken[o] = reserve_usable[o];
      for (int earlier = 0; earlier < o; earlier++) begin
        if (reserve_usable[earlier] && entry_current[4*earlier +: 2] == entry_current[4*o +: 2]) begin
          reserve_taken[o] = 1'b0;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (reserve_taken[o] && entry_current[4*o +: 2] == 2'(p)) begin
          reserved.allowed[p] = '0;
          reserved.allowed[p][2*o + int'(entry_current[4*o+2])] = 1'b1;
          reserved.assigned[o][p] = 1'b1;
        end
      end
    end
  end

  // Leave an output to the next slot's reservation when that queue can use it
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      upcoming[o] = entry_next[4*o+3]
                  & sample_valid[entry_next[4*o +: 2]][2*o + int'(entry_next[4*o+2])]
                  & sample_bitmap[entry_next[4*o +: 2]][2*o + int'(entry_next[4*o+2])][o];
      open[o] = ~reserve_taken[o] & ~upcoming[o];
    end
  end

  // Order the outputs of this slot's arbitration from the first turn's output
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      turn_output[k] = first_output + 2'(k);
      turn_serve[k] = serve[turn_output[k]];
      turn_open[k] = open[turn_output[k]];
      turn_ahead[k] = ahead[turn_output[k]];
      turn_stand_in_ahead[k] = stand_in_ahead[turn_output[k]];
      turn_stand_in[k] = stand_in[turn_output[k]];
    end
  end

  // Every gate of a register with reset also opens while rst_n is low, so that a reset
  // that is already low when the clock starts still reaches the register in simulation.

  // Load the stage registers in the cycles after their inputs move: the grants and pointers
  // at the end of cycle 7, the plan entries at the end of cycle 3, the status at the end of
  // cycle 4, and switch_enable in any cycle. Each stage is read only in the cycle after it loads.
  logic switch_enable_previous;
  logic enable_change;
  logic serve_clk;
  logic reserve_enable;
  logic reserve_clk;
  logic stage_loaded;
  logic half_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_enable_previous <= 1'b0;
      stage_loaded <= 1'b0;
    end else begin
      switch_enable_previous <= switch_enable;
      stage_loaded <= reserve_enable;
    end
  end

  assign enable_change = switch_enable ^ switch_enable_previous;
  assign reserve_enable = slot_cycle == 3'd0 || slot_cycle == 3'd4 || slot_cycle == 3'd5 || enable_change;

  clock_gate u_serve_gate (
    .clk       (clk),
    .enable    (!rst_n || slot_cycle == 3'd0 || slot_cycle == 3'd5 || enable_change),
    .scan_en   (scan_en),
    .gated_clk (serve_clk)
  );

  clock_gate u_reserve_gate (
    .clk       (clk),
    .enable    (!rst_n || reserve_enable),
    .scan_en   (scan_en),
    .gated_clk (reserve_clk)
  );

  always_ff @(posedge serve_clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_q <= '0;
      ahead_q <= '0;
      stand_in_ahead_q <= '0;
      stand_in_q <= '0;
    end else begin
      serve_q <= turn_serve;
      ahead_q <= turn_ahead;
      stand_in_ahead_q <= turn_stand_in_ahead;
      stand_in_q <= turn_stand_in;
    end
  end

  always_ff @(posedge reserve_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= '0;
      reserved_q <= '0;
    end else begin
      open_q <= turn_open;
      reserved_q <= reserved;
    end
  end

  // Load the half match after a stage load, and after the pointers move
  clock_gate u_half_gate (
    .clk       (clk),
    .enable    (!rst_n || stage_loaded || slot_cycle == 3'd0),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_match <= '0;
    end else begin
      half_match <= match_turn1;
    end
  end

  // Arbitrate the first two turns in cycle 6 and the last two in cycle 7
  assign match_turn0 = arbitrate(reserved_q, turn_output[0], serve_q[0], open_q[0], ahead_q[0],
                                 stand_in_ahead_q[0], stand_in_q[0]);
  assign match_turn1 = arbitrate(match_turn0, turn_output[1], serve_q[1], open_q[1], ahead_q[1],
                                 stand_in_ahead_q[1], stand_in_q[1]);
  assign match_turn2 = arbitrate(half_match, turn_output[2], serve_q[2], open_q[2], ahead_q[2],
                                 stand_in_ahead_q[2], stand_in_q[2]);
  assign match_turn3 = arbitrate(match_turn2, turn_output[3], serve_q[3], open_q[3], ahead_q[3],
                                 stand_in_ahead_q[3], stand_in_q[3]);

  // Find, for each turn and class, the first input from the start pointer that asked for the
  // output, whether or not the reservations or an earlier turn took it
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        asked_high[k][p] = |(serve_q[k][p] & HIGH_QUEUES);
        asked_low[k][p] = |(serve_q[k][p] & LOW_QUEUES);
      end
      for (int p = 0; p < PORTS; p++) begin
        first_high[k][p] = asked_high[k][p] & ~|(asked_high[k] & ahead_q[k][p]);
        first_low[k][p] = asked_low[k][p] & ~|(asked_low[k] & ahead_q[k][p]);
      end
    end
  end

  // Find each turn's class and requests again, for the pointer moves
  assign turn_request[0] = turn_requests(reserved_q, serve_q[0], open_q[0]);
  assign turn_request[1] = turn_requests(match_turn0, serve_q[1], open_q[1]);
  assign turn_request[2] = turn_requests(half_match, serve_q[2], open_q[2]);
  assign turn_request[3] = turn_requests(match_turn2, serve_q[3], open_q[3]);

  // Move each arbitrated output's pointer to the first input from it that asked in the
  // turn's class: past it when it could take the output, since it then won, and onto it
  // when another grant of the slot took it, so that the pointer holds its turn
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      pointer_moves[k] = |turn_request[k].requesting;
      first_asker[k] = turn_request[k].high_class ? first_high[k] : first_low[k];
      next_pointer[k] = '0;
      next_held[k] = |(first_asker[k] & ~turn_request[k].requesting);
      for (int p = 0; p < PORTS; p++) begin
        if (first_asker[k][p]) begin
          next_pointer[k] = 2'(p) + 2'(turn_request[k].requesting[p]);
        end
      end
    end
  end

  // Find the outputs that arbitration granted, each to its only assigned input
  always_comb begin
    output_arbitrated = '0;
    for (int k = 0; k < PORTS; k++) begin
      for (int o = 0; o < PORTS; o++) begin
        if (pointer_moves[k] && turn_output[k] == 2'(o)) begin
          output_arbitrated[o] = 1'b1;
        end
      end
    end
  end

  // Start the next slot's turns after the first output that arbitration granted
  always_comb begin
    next_first_output = first_output;
    for (int k = PORTS - 1; k >= 0; k--) begin
      if (pointer_moves[k]) begin
        next_first_output = turn_output[k] + 2'd1;
      end
    end
  end

  // Register the grants and move the pointers at the end of cycle 7
  logic grant_clk;

  clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (!rst_n || slot_cycle == 3'd7),
    .scan_en   (scan_en),
    .gated_clk (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
      grant_queue_q <= '0;
      grant_bitmap_q <= '0;
      start_pointer <= '0;
      turn_held <= '0;
      past_winner <= '0;
      first_output <= '0;
      reserve_held <= '0;
    end else begin
      first_output <= next_first_output;
      for (int o = 0; o < PORTS; o++) begin
        reserve_held[o] <= sample_xoff[o][1] & ~reserve_whole & (reserve_held[o] | reserve_taken[o]);
      end
      for (int p = 0; p < PORTS; p++) begin
        grant_valid_q[p] <= 1'b0;
        grant_queue_q[p] <= '0;
        for (int o = 0; o < PORTS; o++) begin
          grant_bitmap_q[p][o] <= match_turn3.assigned[o][p];
          if (match_turn3.assigned[o][p]) begin
            grant_valid_q[p] <= 1'b1;
          end
        end
        for (int q = 0; q < QUEUES; q++) begin
          if (match_turn3.allowed[p][q]) begin
            grant_queue_q[p] <= 3'(q);
          end
        end
      end
      for (int k = 0; k < PORTS; k++) begin
        if (pointer_moves[k]) begin
          start_pointer[turn_output[k]] <= next_pointer[k];
          turn_held[turn_output[k]] <= next_held[k];
        end
      end
      for (int o = 0; o < PORTS; o++) begin
        if (output_arbitrated[o]) begin
          past_winner[o] <= {match_turn3.assigned[o][3] | match_turn3.assigned[o][2],
                             match_turn3.assigned[o][3] | match_turn3.assigned[o][1]} + 2'd1;
        end
      end
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_queue = grant_queue_q;
  assign grant_bitmap = grant_bitmap_q;

  // Arm the checks at the first reset, because every register can power up in any state.
  logic reset_seen;

  initial reset_seen = 1'b0;

  // sample at the end of cycle 4, usable queues at 5, outputs 0 and 1 at 6, grants at 7
  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      if (slot_cycle == 3'd6 || slot_cycle == 3'd7) begin
        decision_inputs_hold : assert (sample_valid === $past(sample_valid)
                                       && sample_bitmap === $past(sample_bitmap)
                                       && sample_xoff === $past(sample_xoff)
                                       && entry_current === $past(entry_current)
                                       && entry_next === $past(entry_next)
                                       && grant_valid_q === $past(grant_valid_q)
                                       && start_pointer === $past(start_pointer)
                                       && turn_held === $past(turn_held)
                                       && past_winner === $past(past_winner));
      end
      if (slot_cycle == 3'd7) begin
        for (int o = 0; o < PORTS; o++) begin
          one_input_per_output : assert ($onehot0(match_turn3.assigned[o]));
          no_consecutive_output : assert (!(output_busy[o] && |match_turn3.assigned[o]));
        end
      end
    end
  end

endmodule
