// Rounds over three backlogged queues of one port

`timescale 1ns / 1ps

module backlog_rounds_tb;

  import switch_tb_pkg::*;

  localparam int BEAMS = 4;
  localparam int BACKLOG = 60;
  localparam int SLOT = 8;
  localparam int HOLD_ALL = 127;
  localparam int RESERVE = 16;
  localparam int SPAN_LIMIT = SLOT * (BACKLOG - 1) + SLOT;

  top_harness harness ();

  int serial [BEAMS] = '{0, 0, 0, 0};
  real worst_interval = 0.0;
  int cases = 0;

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog after 2 ms");
    $finish;
  end

  // Hold a backlog of low-class cells for beams a, b and c in turn, release it and time it.
  task automatic backlog(input int port, input int a, input int b, input int c);
    int beams [3];
    int already [BEAMS];
    int count [BEAMS];
    int left;
    int waited;
    longint first;
    longint last;
    longint release_ack;
    real interval;
    string name;

    beams = '{a, b, c};
    name = $sformatf("port %0d to beams %0d %0d %0d", port, a, b, c);
    for (int o = 0; o < BEAMS; o++) begin
      already[o] = harness.delivered[o].size();
    end

    // build the backlog under xoff[1]
    for (int i = 0; i < BACKLOG; i++) begin
      harness.send_queue[port].push_back(harness.user_cell(port, serial[port], beams[i % 3], 1'b0));
      serial[port]++;
    end
    waited = 0;
    while (harness.send_queue[port].size() > 0 && waited < 2 * 16 * BACKLOG) begin
      harness.wait_cycles(1);
      waited++;
    end
    harness.wait_cycles(4 * SLOT);
    left = 0;
    for (int o = 0; o < BEAMS; o++) begin
      left += harness.delivered[o].size() - already[o];
    end
    if (harness.send_queue[port].size() > 0 || left > 0) begin
      harness.fail($sformatf("%s: %0d cells still to send and %0d delivered while EGRESS_RESERVE was %0d",
                             name, harness.send_queue[port].size(), left, HOLD_ALL));
      return;
    end

    // release it and wait for every cell at the modulators
    harness.reg_write(REG_EGRESS_RESERVE, 16'(RESERVE));
    release_ack = harness.ack_cycle;
    waited = 0;
    do begin
      harness.wait_cycles(1);
      waited++;
      left = BACKLOG;
      for (int o = 0; o < BEAMS; o++) begin
        left -= harness.delivered[o].size() - already[o];
      end
    end while (left > 0 && waited < 4 * SLOT * BACKLOG);

    first = -1;
    last = -1;
    for (int o = 0; o < BEAMS; o++) begin
      count[o] = harness.delivered[o].size() - already[o];
      for (int k = already[o]; k < harness.delivered[o].size(); k++) begin
        if (first < 0 || harness.delivered[o][k].cycle < first) begin
          first = harness.delivered[o][k].cycle;
        end
        if (harness.delivered[o][k].cycle > last) begin
          last = harness.delivered[o][k].cycle;
        end
      end
    end
    cases++;
    if (left > 0) begin
      harness.fail($sformatf("%s: %0d of %0d cells left in %0d cycles after the release", name,
                             BACKLOG - left, BACKLOG, waited));
    end else begin
      interval = real'(last - first) / real'(BACKLOG - 1);
      if (interval > worst_interval) begin
        worst_interval = interval;
      end
      $display("rounds: %s: cells at beams %0d %0d %0d, first at %0d cycles and last at %0d cycles after the write, %0.2f cycles a cell",
               name, count[a], count[b], count[c], first - release_ack, last - release_ack, interval);

      // Each beam gets one cell in three slots and its modulator takes one in two, so every
      // cell reaches the modulator a fixed time after its transfer, give or take one write
      // burst (8 cycles) that goes ahead of the drain. The first and last cells are then at
      // most 59 slots and 8 cycles apart.
      if (last - first > SPAN_LIMIT) begin
        harness.fail($sformatf("%s: %0.2f cycles a cell, %0d cycles from the first cell to the last, expected one a slot (at most %0d)",
                               name, interval, last - first, SPAN_LIMIT));
      end
      for (int k = 0; k < 3; k++) begin
        if (count[beams[k]] != BACKLOG / 3) begin
          harness.fail($sformatf("%s: %0d cells at beam %0d, sent %0d", name, count[beams[k]],
                                 beams[k], BACKLOG / 3));
        end
      end
    end

    harness.reg_write(REG_EGRESS_RESERVE, 16'(HOLD_ALL));
    harness.wait_cycles(4 * SLOT);
  endtask

  initial begin
    harness.begin_reset();
    harness.end_reset();
    harness.reg_write(REG_LOW_THRESHOLD, 16'd255);
    harness.reg_write(REG_EGRESS_RESERVE, 16'(HOLD_ALL));
    $display("rounds: %0d low-class cells a case held at EGRESS_RESERVE %0d and released at %0d, period %0.4f ns",
             BACKLOG, HOLD_ALL, RESERVE, harness.period_ns);

    for (int port = 0; port < BEAMS; port++) begin
      for (int a = 0; a < BEAMS; a++) begin
        for (int b = a + 1; b < BEAMS; b++) begin
          for (int c = b + 1; c < BEAMS; c++) begin
            backlog(port, a, b, c);
          end
        end
      end
      $display("rounds: port %0d done, %0d cases, worst %0.2f cycles a cell", port, cases, worst_interval);
    end

    if (harness.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", harness.errors);
    end
    $finish;
  end

endmodule
