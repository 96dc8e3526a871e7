// Slot planner

module switch_planner
  import switch_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [2:0]                    slot_cycle,
  input  logic                          switch_enable,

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

  // Take one output: rotating start over the inputs, high class first
  function automatic match_t arbitrate(
    input match_t                      incoming,
    input int                          output_index,
    input queue_map_t                  serve,
    input logic                        open,
    input logic [PORTS-1:0][PORTS-1:0] ahead
  );
    match_t            outgoing;
    queue_map_t        usable;
    logic [PORTS-1:0]  request_high;
    logic [PORTS-1:0]  request_low;
    logic [PORTS-1:0]  winner;
    logic              high_class;
    logic [QUEUES-1:0] class_queues;
    logic [QUEUES-1:0] chosen;
    logic              found;

    outgoing = incoming;

    // requests of each input by class
    for (int p = 0; p < PORTS; p++) begin
      usable[p] = serve[p] & incoming.allowed[p];
      request_high[p] = open & |(usable[p] & HIGH_QUEUES);
      request_low[p] = open & |(usable[p] & LOW_QUEUES);
    end
    high_class = |request_high;

    // first request from the start pointer
    for (int p = 0; p < PORTS; p++) begin
      if (high_class) begin
        winner[p] = request_high[p] & ~|(request_high & ahead[p]);
      end else begin
        winner[p] = request_low[p] & ~|(request_low & ahead[p]);
      end
    end

    // lowest beam of the class for the winner
    for (int p = 0; p < PORTS; p++) begin
      class_queues = usable[p] & (high_class ? HIGH_QUEUES : LOW_QUEUES);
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

    outgoing.assigned[output_index] = incoming.assigned[output_index] | winner;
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

  // decision
  logic [PORTS-1:0]                        output_busy;
  queue_map_t                              queue_busy;
  logic [PORTS-1:0][PORTS-1:0][QUEUES-1:0] serve;
  logic [PORTS-1:0][PORTS-1:0][1:0]        rank;
  logic [PORTS-1:0][PORTS-1:0][PORTS-1:0]  ahead;
  logic [PORTS-1:0]                        reserve_usable;
  logic [PORTS-1:0]                        reserve_taken;
  logic [PORTS-1:0]                        upcoming;
  logic [PORTS-1:0]                        open;
  match_t                                  reserved;
  logic [PORTS-1:0][PORTS-1:0][QUEUES-1:0] serve_q;
  logic [PORTS-1:0]                        open_q;
  match_t                                  reserved_q;
  match_t                                  match_output0;
  match_t                                  match_output1;
  match_t                                  half_match;
  match_t                                  match_output2;
  match_t                                  match_output3;

  // Sample the status once a slot, at the end of cycle 4
  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (slot_cycle == 3'd4),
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
    .enable    (slot_cycle == 3'd3),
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

  // Find the queues that may serve each output
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          serve[o][p][q] = switch_enable
                         & sample_valid[p][q]
                         & ~queue_busy[p][q]
                         & sample_bitmap[p][q][o]
                         & ~output_busy[o]
                         & ~sample_xoff[o][0]
                         & (q[0] | ~sample_xoff[o][1]);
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

  // Grant reservations, one queue per input, lowest output first
  always_comb begin
    reserved.allowed = '1;
    reserved.assigned = '0;
    for (int o = 0; o < PORTS; o++) begin
      reserve_usable[o] = entry_current[4*o+3]
                        & serve[o][entry_current[4*o +: 2]][2*o + int'(entry_current[4*o+2])];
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

  // Load the stage registers every cycle. Their inputs hold still from cycle 5 to 7,
  // and each stage is read only in the cycle after it loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_q <= '0;
      open_q <= '0;
      reserved_q <= '0;
      half_match <= '0;
    end else begin
      serve_q <= serve;
      open_q <= open;
      reserved_q <= reserved;
      half_match <= match_output1;
    end
  end

  // Arbitrate outputs 0 and 1 in cycle 6, outputs 2 and 3 in cycle 7
  assign match_output0 = arbitrate(reserved_q, 0, serve_q[0], open_q[0], ahead[0]);
  assign match_output1 = arbitrate(match_output0, 1, serve_q[1], open_q[1], ahead[1]);
  assign match_output2 = arbitrate(half_match, 2, serve_q[2], open_q[2], ahead[2]);
  assign match_output3 = arbitrate(match_output2, 3, serve_q[3], open_q[3], ahead[3]);

  // Register the grants and move the pointers at the end of cycle 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
      grant_queue_q <= '0;
      grant_bitmap_q <= '0;
      start_pointer <= '0;
    end else if (slot_cycle == 3'd7) begin
      for (int p = 0; p < PORTS; p++) begin
        grant_valid_q[p] <= 1'b0;
        grant_queue_q[p] <= '0;
        for (int o = 0; o < PORTS; o++) begin
          grant_bitmap_q[p][o] <= match_output3.assigned[o][p];
          if (match_output3.assigned[o][p]) begin
            grant_valid_q[p] <= 1'b1;
          end
        end
        for (int q = 0; q < QUEUES; q++) begin
          if (match_output3.allowed[p][q]) begin
            grant_queue_q[p] <= 3'(q);
          end
        end
      end
      for (int o = 0; o < PORTS; o++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (open_q[o] && match_output3.assigned[o][p]) begin
            start_pointer[o] <= 2'(p + 1);
          end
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
  always_ff @(posedge clk or negedge rst_n) begin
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
                                       && start_pointer === $past(start_pointer));
      end
      if (slot_cycle == 3'd7) begin
        for (int o = 0; o < PORTS; o++) begin
          one_input_per_output : assert ($onehot0(match_output3.assigned[o]));
          no_consecutive_output : assert (!(output_busy[o] && |match_output3.assigned[o]));
        end
      end
    end
  end

endmodule
