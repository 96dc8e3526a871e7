// Bandwidth-on-demand allocator

module switch_allocator
  import switch_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            frame_start,
  input  logic                            allocator_enable,
  input  logic [PORTS*PORTS*CLASSES*8-1:0] request_table,

  // finished entries for the shadow plan
  output logic                            entry_write,
  output logic [7:0]                      entry_slot,
  output logic [15:0]                     entry_data,
  output logic                            rebuild_finished
);

  localparam int ENTRIES = PORTS * PORTS * CLASSES;
  localparam int CANDIDATES = PORTS * CLASSES;
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;
  localparam logic [CANDIDATES-1:0] HIGH_CANDIDATES = 8'b1010_1010;

  // Pick the one allowed candidate that is ahead of every other allowed one
  function automatic logic [CANDIDATES-1:0] pick(
    input logic [PAIRS-1:0]      ahead_of,
    input logic [CANDIDATES-1:0] allowed
  );
    logic [CANDIDATES-1:0] best;
    int                    pair;
    best = allowed;
    pair = 0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        if (allowed[j] && !ahead_of[pair]) begin
          best[i] = 1'b0;
        end
        if (allowed[i] && ahead_of[pair]) begin
          best[j] = 1'b0;
        end
        pair++;
      end
    end
    return best;
  endfunction

  // Encode a choice as a plan nibble: valid, class, source
  function automatic logic [3:0] nibble(input logic [CANDIDATES-1:0] choice);
    logic [1:0] source;
    source = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (choice[i]) begin
        source = 2'(i / 2);
      end
    end
    return {|choice, |(choice & HIGH_CANDIDATES), source};
  endfunction

  logic                          running;
  logic [7:0]                    slot;
  logic [1:0]                    step;
  logic [1:0]                    work_output;
  logic                          update;

  logic [ENTRIES-1:0][7:0]       remaining;
  logic [PORTS-1:0][7:0]         used;

  logic [CANDIDATES-1:0][7:0]    value;
  logic [PAIRS-1:0]              compare;
  logic [CANDIDATES-1:0]         within_limit;
  logic [PAIRS-1:0]              ahead;
  logic [CANDIDATES-1:0]         eligible;
  logic [CANDIDATES-1:0]         first_pick;
  logic [CANDIDATES-1:0]         second_pick;
  logic [CANDIDATES-1:0]         first_choice;
  logic [CANDIDATES-1:0]         second_choice;
  logic [CANDIDATES-1:0]         first_source;
  logic [CANDIDATES-1:0]         update_choice;
  logic [15:0]                   entry_next;

  // Walk four cycles a slot. Step 0 ranks the output of the slot's parity and step 1
  // picks it while ranking the output two above. Step 2 picks that one and charges the
  // first, step 3 charges the second and writes the entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= '0;
      step <= '0;
    end else if (frame_start) begin
      running <= 1'b1;
      slot <= '0;
      step <= '0;
    end else if (running) begin
      step <= step + 2'd1;
      if (step == 2'd3) begin
        slot <= slot + 8'd1;
        if (slot == 8'(FRAME_SLOTS - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign work_output = {step[0], slot[0]};
  assign update = running & step[1];

  // Rank the candidates of the output in work, ties to the high class, then the lower source
  always_comb begin
    int pair;
    for (int i = 0; i < CANDIDATES; i++) begin
      value[i] = remaining[{2'(i / 2), work_output, 1'(i % 2)}];
      within_limit[i] = used[i / 2] < 8'd128;
    end
    pair = 0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        if (i % 2 == 1 || j % 2 == 0) begin
          compare[pair] = value[i] >= value[j];
        end else begin
          compare[pair] = value[i] > value[j];
        end
        pair++;
      end
    end
  end

  // Every gate of a register with reset also opens while rst_n is low, so that a reset
  // that is already low when the clock starts still reaches the register in simulation.

  // Rank only while the pool, the counts or the work output can move. They move only in
  // a cycle with frame_start or running, and the cycle after the last step still loads
  // the wrapped slot, which rebuild_finished marks.
  logic rank_clk;

  clock_gate u_rank_gate (
    .clk       (clk),
    .enable    (!rst_n || frame_start || running || rebuild_finished),
    .scan_en   (scan_en),
    .gated_clk (rank_clk)
  );

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
      eligible <= '0;
    end else begin
      ahead <= compare;
      for (int i = 0; i < CANDIDATES; i++) begin
        eligible[i] <= (value[i] != 8'd0) & within_limit[i];
      end
    end
  end

  // Keep the second output off the first output's source
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      first_source[i] = first_choice[i] | first_choice[i ^ 1];
    end
  end

  assign first_pick = pick(ahead, eligible);
  assign second_pick = pick(ahead, eligible & ~first_source);

  // Place the two nibbles of the slot's parity
  always_comb begin
    if (slot[0]) begin
      entry_next = {nibble(second_pick), 4'd0, nibble(first_choice), 4'd0};
    end else begin
      entry_next = {4'd0, nibble(second_pick), 4'd0, nibble(first_choice)};
    end
  end

  // Load the first choice in step 1, the second and the entry in step 2
  logic first_clk;
  logic second_clk;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (!rst_n || (running && step == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (!rst_n || (running && step == 2'd2)),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_choice <= '0;
    end else begin
      first_choice <= first_pick;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_choice <= '0;
      entry_data <= '0;
    end else begin
      second_choice <= second_pick;
      entry_data <= entry_next;
    end
  end

  // Write the entry in step 3, and report the end once the last write is in the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
      rebuild_finished <= 1'b0;
    end else begin
      entry_write <= running & ~frame_start & (step == 2'd2);
      rebuild_finished <= entry_write & (slot == 8'(FRAME_SLOTS - 1));
    end
  end

  assign entry_slot = slot;

  // Charge the first choice in step 2 and the second in step 3
  assign update_choice = step[0] ? second_choice : first_choice;

  // Clock the pool by work output, at frame_start and when that output is charged
  logic [PORTS-1:0] pool_clk;

  for (genvar d = 0; d < PORTS; d++) begin : pool_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || frame_start || (update && work_output == 2'(d))),
      .scan_en   (scan_en),
      .gated_clk (pool_clk[d])
    );
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : pool
    logic       hit;
    logic [7:0] slots;

    assign hit = update && work_output == 2'((e / 2) % PORTS) && update_choice[2 * (e / 8) + e % 2];

    always_ff @(posedge pool_clk[(e / 2) % PORTS] or negedge rst_n) begin
      if (!rst_n) begin
        slots <= '0;
      end else if (frame_start) begin
        slots <= allocator_enable ? request_table[8*e +: 8] : 8'd0;
      end else if (hit) begin
        slots <= slots - 8'd1;
      end
    end

    assign remaining[e] = slots;
  end

  // Count the charges of each source
  logic used_clk;

  clock_gate u_used_gate (
    .clk       (clk),
    .enable    (!rst_n || frame_start || update),
    .scan_en   (scan_en),
    .gated_clk (used_clk)
  );

  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else if (frame_start) begin
      used <= '0;
    end else begin
      for (int s = 0; s < PORTS; s++) begin
        if (update_choice[2*s] || update_choice[2*s+1]) begin
          used[s] <= used[s] + 8'd1;
        end
      end
    end
  end

  // Arm the checks at the first reset, because every register can power up in any state.
  // Those that look back a cycle start at the second edge after each reset, so that the
  // cycle lies after it.
  logic reset_seen;
  logic past_valid;

  initial reset_seen = 1'b0;

  // picks in steps 1 and 2, entry written in step 3, finished one cycle after the last write
  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      past_valid <= 1'b0;
    end else if (reset_seen) begin
      past_valid <= 1'b1;
      entry_in_step_3 : assert (!entry_write || step == 2'd3);
      if (past_valid) begin
        finished_after_last_write : assert (rebuild_finished == ($past(entry_write) && $past(slot) == 8'(FRAME_SLOTS - 1)));
      end
      one_charge : assert (!update || $onehot0(update_choice));
    end
  end

endmodule
