// Turn of an input that another grant took

`timescale 1ns / 1ps

module skipped_turn_tb;

  import switch_tb_pkg::*;

  localparam int BEAMS = 4;
  localparam int CELLS = 1200;
  localparam longint WINDOW_START = 4000;
  localparam longint WINDOW_END = 16000;
  localparam longint RUN_END = WINDOW_END + FRAME_CYCLES + 64;
  localparam int WINDOW_CELLS = int'((WINDOW_END - WINDOW_START) / 16);
  localparam int WINDOW_FRAMES = int'((WINDOW_END - WINDOW_START) / FRAME_CYCLES);
  localparam int EDGE_CELLS = 2;
  localparam longint QUEUED_CYCLES = 64;
  localparam int PATTERNS = 640;
  localparam int LONGEST = 6;
  localparam logic [31:0] SEED = 32'h5EED_0034;

  top_harness harness ();

  // beams of each port in turn, and what the window held
  int beams [BEAMS][$];
  int offered [BEAMS][BEAMS];
  int got [BEAMS][BEAMS];
  int expired [BEAMS];
  longint taken_at [BEAMS][$];
  int backlogs;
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

  function automatic string output_line(int beam);
    return $sformatf("output %0d got %0d %0d %0d %0d of %0d %0d %0d %0d", beam, got[beam][0], got[beam][1],
                     got[beam][2], got[beam][3], offered[beam][0], offered[beam][1], offered[beam][2],
                     offered[beam][3]);
  endfunction

  // Send the pattern from reset at full rate and count the window at the modulators.
  task automatic run_pattern();
    int first [BEAMS];
    int last [BEAMS];

    harness.begin_reset();
    for (int p = 0; p < BEAMS; p++) begin
      taken_at[p].delete();
      for (int i = 0; i < CELLS && beams[p].size() > 0; i++) begin
        harness.send_queue[p].push_back(harness.user_cell(p, i, beams[p][i % beams[p].size()], 1'b1));
      end
    end
    harness.end_reset();

    harness.wait_cycle(WINDOW_START);
    first = harness.taken;
    harness.wait_cycle(WINDOW_END);
    last = harness.taken;
    harness.wait_cycle(RUN_END);

    // cells taken by the ingress in the window, by beam
    for (int o = 0; o < BEAMS; o++) begin
      offered[o] = '{0, 0, 0, 0};
      got[o] = '{0, 0, 0, 0};
    end
    for (int p = 0; p < BEAMS; p++) begin
      for (int i = first[p]; i < last[p]; i++) begin
        offered[beams[p][i % beams[p].size()]][p]++;
      end
    end

    // cells started at each modulator in the window, by source
    for (int o = 0; o < BEAMS; o++) begin
      for (int k = 0; k < harness.delivered[o].size(); k++) begin
        if (harness.delivered[o][k].cycle >= WINDOW_START && harness.delivered[o][k].cycle < WINDOW_END) begin
          got[o][harness.delivered[o][k].source]++;
        end
      end
    end

    for (int p = 0; p < BEAMS; p++) begin
      harness.read_counter(p, CNT_EXPIRY_DROPS, expired[p]);
    end
  endtask

  // No output is in xoff, so no head may wait a frame.
  task automatic check_expiry(input string name);
    for (int p = 0; p < BEAMS; p++) begin
      if (expired[p] != 0) begin
        harness.fail($sformatf("%s: EXPIRY_DROPS of port %0d reads %0d, expected 0", name, p, expired[p]));
      end
    end
  endtask

  // Port p held a backlog for output o all through the window when each of its cells
  // there, and its first cell after the window, was queued before the one ahead of it
  // left. A cell counts as queued 64 cycles after the ingress took its last word, which
  // covers its linking and the status sample. Such a port must get cells from o in the
  // window, and since a head that waits a frame is expired, at least one a frame.
  task automatic check_backlogs(input string name);
    longint ahead;
    longint queued;
    bit held;
    bit after;
    int count;

    for (int o = 0; o < BEAMS; o++) begin
      for (int p = 0; p < BEAMS; p++) begin
        if (!sends_to(p, o)) begin
          continue;
        end
        ahead = WINDOW_START;
        held = 1'b1;
        after = 1'b0;
        count = 0;
        for (int k = 0; k < harness.delivered[o].size(); k++) begin
          if (harness.delivered[o][k].source != p || harness.delivered[o][k].cycle < WINDOW_START) begin
            continue;
          end
          queued = taken_at[p][harness.delivered[o][k].serial] + QUEUED_CYCLES;
          if (queued > ahead) begin
            held = 1'b0;
          end
          if (harness.delivered[o][k].cycle >= WINDOW_END) begin
            after = 1'b1;
            break;
          end
          count++;
          ahead = harness.delivered[o][k].cycle;
        end
        if (held && after) begin
          backlogs++;
          if (count < WINDOW_FRAMES) begin
            harness.fail($sformatf("%s: output %0d from port %0d: %0d cells in cycles %0d to %0d with a backlog all through, at least %0d",
                                   name, o, p, count, WINDOW_START, WINDOW_END - 1, WINDOW_FRAMES));
          end
        end
      end
    end
  endtask

  initial begin
    int least;
    int errors;
    string name;

    // Let the harness read +period_ns before it is printed.
    #1;
    $display("turn: window cycles %0d to %0d, period %0.4f ns", WINDOW_START, WINDOW_END - 1, harness.period_ns);

    // two ports on beam 1 and one on beams 1 and 2 in turn
    beams[0] = '{1};
    beams[1] = '{1};
    beams[2] = {};
    beams[3] = '{1, 2};
    name = pattern_line();
    run_pattern();
    $display("turn: %s: %s, EXPIRY_DROPS %0d %0d %0d %0d", name, output_line(1), expired[0], expired[1],
             expired[2], expired[3]);

    // Ports 0, 1 and 3 hold a backlog for beam 1, a fair share of 250 cells each, and
    // each round of the start pointer gives all three a turn. Port 3 is passed over only
    // in a slot in which its input carries a beam-2 cell, and it keeps the pointer while
    // the next port takes that grant, so each of its beam-2 cells adds at most one grant
    // to a round. Each port thus gets at least a third of what the beam-2 cells leave of
    // the window, half its fair share, less a cell at each edge.
    least = (WINDOW_CELLS - offered[2][3]) / 3 - EDGE_CELLS;
    for (int p = 0; p < BEAMS; p++) begin
      if (sends_to(p, 1) && got[1][p] < least) begin
        harness.fail($sformatf("%s: output 1 from port %0d: %0d cells in cycles %0d to %0d, at least %0d (fair share %0d)",
                               name, p, got[1][p], WINDOW_START, WINDOW_END - 1, least, WINDOW_CELLS / 3));
      end
    end
    check_backlogs(name);
    check_expiry(name);

    // port 2 sends a sixth of its cells to beam 3, less than a share of output 3
    beams[0] = '{3, 3, 3, 2, 2};
    beams[1] = '{3};
    beams[2] = '{0, 2, 2, 1, 1, 3};
    beams[3] = '{2, 3, 2, 3, 2, 2};
    name = pattern_line();
    run_pattern();
    $display("turn: %s: %s, EXPIRY_DROPS %0d %0d %0d %0d", name, output_line(3), expired[0], expired[1],
             expired[2], expired[3]);

    // Port 2 gets every cell for beam 3 that it sent in the window, but for a cell in
    // flight at each edge.
    if (got[3][2] < offered[3][2] - EDGE_CELLS || got[3][2] > offered[3][2] + EDGE_CELLS) begin
      harness.fail($sformatf("%s: output 3 from port 2: %0d cells in cycles %0d to %0d, sent %0d",
                             name, got[3][2], WINDOW_START, WINDOW_END - 1, offered[3][2]));
    end
    check_backlogs(name);
    check_expiry(name);

    // random periodic patterns of one to six beams a port
    $display("turn: %0d random patterns from seed %h", PATTERNS, SEED);
    backlogs = 0;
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
      check_backlogs(name);
      check_expiry(name);
      if (harness.errors > errors) begin
        $display("turn: %s: EXPIRY_DROPS %0d %0d %0d %0d", name, expired[0], expired[1], expired[2], expired[3]);
        for (int o = 0; o < BEAMS; o++) begin
          $display("turn:   %s", output_line(o));
        end
      end
      if (n % 80 == 79) begin
        $display("turn: %0d patterns done, %0d outputs with a backlog all through the window, %0d checks failed so far",
                 n + 1, backlogs, harness.errors);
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
