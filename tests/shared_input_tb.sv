// Outputs served in turn by a shared input

`timescale 1ns / 1ps

module shared_input_tb;

  import switch_tb_pkg::*;

  localparam int BEAMS = 4;
  localparam int CELLS = 1060;
  localparam longint WINDOW_START = 4000;
  localparam longint WINDOW_END = 16000;
  localparam longint QUEUED_CYCLES = 64;
  localparam int PATTERNS = 800;
  localparam int LONGEST = 6;
  localparam logic [31:0] SEED = 32'h5EED_0034;

  top_harness harness ();

  int beams [BEAMS][$];
  longint taken_at [BEAMS][$];
  int least_margin;
  longint failed_cycle;
  logic [31:0] state = SEED;

  initial begin
    #200ms;
    $display("BENCH FAIL watchdog after 200 ms");
    $finish;
  end

  // Keep the cycle in which the ingress took the last word of each cell.
  always @(negedge harness.clk) begin
    for (int p = 0; p < BEAMS; p++) begin
      while (taken_at[p].size() < harness.taken[p]) begin
        taken_at[p].push_back(harness.cycle);
      end
    end
  end

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit sends_to(int port, int beam);
    for (int k = 0; k < beams[port].size(); k++) begin
      if (beams[port][k] == beam) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // outputs that want the input of a port
  function automatic int wanted(int port);
    int count;
    count = 0;
    for (int o = 0; o < BEAMS; o++) begin
      count += sends_to(port, o);
    end
    return count;
  endfunction

  function automatic string pattern_line();
    string line;
    line = "beams";
    for (int p = 0; p < BEAMS; p++) begin
      line = {line, beams[p].size() == 0 ? " (none" : " ("};
      for (int k = 0; k < beams[p].size(); k++) begin
        line = {line, $sformatf(k == 0 ? "%0d" : " %0d", beams[p][k])};
      end
      line = {line, ")"};
    end
    return line;
  endfunction

  task automatic run_pattern();
    harness.begin_reset();
    for (int p = 0; p < BEAMS; p++) begin
      taken_at[p].delete();
      for (int i = 0; i < CELLS && beams[p].size() > 0; i++) begin
        harness.send_queue[p].push_back(harness.user_cell(p, i, beams[p][i % beams[p].size()], 1'b1));
      end
    end
    harness.end_reset();
    harness.wait_cycle(WINDOW_END + 32);
  endtask

  // Count the other ports' cells at output o between two cells of port p, from the time
  // that p's next cell was queued. A round of o's start pointer gives each sender one
  // turn. A sender whose input another output took in that slot keeps the pointer, and
  // the next sender takes the grant. An input that several outputs want serves them in
  // turn, so a sender that m outputs want is passed over at most m - 1 times a round.
  // Between two cells of p the other senders thus get at most the sum of m over all
  // senders, less one. A cell counts as queued 64 cycles after the ingress took its last
  // word, which covers its linking, the status sample and a cell granted ahead of it.
  task automatic check_turns(input string name);
    int limit;
    int others;
    int passed;
    int most;
    longint previous;
    longint from;
    longint most_cycle;
    longint other_cycles [$];

    for (int o = 0; o < BEAMS; o++) begin
      limit = -1;
      for (int p = 0; p < BEAMS; p++) begin
        if (sends_to(p, o)) begin
          limit += wanted(p);
        end
      end

      for (int p = 0; p < BEAMS; p++) begin
        if (!sends_to(p, o)) begin
          continue;
        end
        previous = -1;
        most = 0;
        most_cycle = 0;
        other_cycles.delete();
        passed = 0;
        for (int k = 0; k < harness.delivered[o].size(); k++) begin
          if (harness.delivered[o][k].cycle < WINDOW_START || harness.delivered[o][k].cycle >= WINDOW_END) begin
            continue;
          end
          if (harness.delivered[o][k].source != p) begin
            other_cycles.push_back(harness.delivered[o][k].cycle);
            continue;
          end

          // others since the later of p's last cell and the queueing of this one
          from = taken_at[p][harness.delivered[o][k].serial] + QUEUED_CYCLES;
          if (from < previous) begin
            from = previous;
          end
          if (previous >= 0) begin
            while (passed < other_cycles.size() && other_cycles[passed] <= from) begin
              passed++;
            end
            others = other_cycles.size() - passed;
            if (others > most) begin
              most = others;
              most_cycle = harness.delivered[o][k].cycle;
            end
          end
          previous = harness.delivered[o][k].cycle;
        end

        if (limit - most < least_margin) begin
          least_margin = limit - most;
        end
        if (most > limit) begin
          failed_cycle = most_cycle;
          harness.fail($sformatf("%s: output %0d from port %0d: %0d cells of other ports before its cell at cycle %0d, at most %0d",
                                 name, o, p, most, most_cycle, limit));
        end
      end
    end
  endtask

  // Print the sources at output o in the 128 cycles up to a cycle.
  task automatic show_sequence(input int beam, input longint at);
    string line;
    line = "";
    for (int k = 0; k < harness.delivered[beam].size(); k++) begin
      if (harness.delivered[beam][k].cycle > at - 128 && harness.delivered[beam][k].cycle <= at) begin
        line = {line, $sformatf(" %0d@%0d", harness.delivered[beam][k].source, harness.delivered[beam][k].cycle)};
      end
    end
    $display("shared:   output %0d, source@cycle:%s", beam, line);
  endtask

  initial begin
    int errors;
    string name;

    // Let the harness read +period_ns before it is printed.
    #1;
    $display("shared: %0d random patterns from seed %h, window cycles %0d to %0d, period %0.4f ns", PATTERNS,
             SEED, WINDOW_START, WINDOW_END - 1, harness.period_ns);
    least_margin = 4 * BEAMS;
    for (int n = 0; n < PATTERNS; n++) begin
      for (int p = 0; p < BEAMS; p++) begin
        beams[p].delete();
        repeat (1 + int'(next_random() % LONGEST)) begin
          beams[p].push_back(int'(next_random() % BEAMS));
        end
      end
      name = $sformatf("pattern %0d, %s", n, pattern_line());
      errors = harness.errors;
      run_pattern();
      check_turns(name);

      // show every output before the last failing cell
      if (harness.errors > errors) begin
        for (int o = 0; o < BEAMS; o++) begin
          show_sequence(o, failed_cycle);
        end
      end
      if (n % 100 == 99) begin
        $display("shared: %0d patterns done, least margin to the turn limit %0d cells, %0d checks failed so far",
                 n + 1, least_margin, harness.errors);
      end
    end

    if (harness.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", harness.errors);
    end
    $finish;
  end

endmodule
