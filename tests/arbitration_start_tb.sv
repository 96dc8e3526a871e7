// Rotating start at an overloaded output

`timescale 1ns / 1ps

module arbitration_start_tb;

  import switch_tb_pkg::*;

  localparam int BEAMS = 4;
  localparam int CELLS = 1300;
  localparam int HOT = 3;
  localparam longint WINDOW_START = 4000;
  localparam longint WINDOW_END = 16000;
  localparam longint RUN_END = 20000;

  top_harness harness ();

  // Port p sends its i-th cell to beam (i (p + 1) + p) mod 4, so beam 3 is offered twice its rate.
  function automatic int beam_of(int port, int index);
    return (index * (port + 1) + port) % BEAMS;
  endfunction

  function automatic string share_line(longint from, longint till);
    int count [BEAMS];
    count = '{0, 0, 0, 0};
    for (int k = 0; k < harness.delivered[HOT].size(); k++) begin
      if (harness.delivered[HOT][k].cycle >= from && harness.delivered[HOT][k].cycle < till) begin
        count[harness.delivered[HOT][k].source]++;
      end
    end
    return $sformatf("%0d %0d %0d %0d", count[0], count[1], count[2], count[3]);
  endfunction

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog after 1 ms");
    $finish;
  end

  initial begin
    int count [BEAMS];
    int total;
    int others;
    real fair;
    int least;
    int offered;
    int expired;

    harness.begin_reset();
    for (int p = 0; p < BEAMS; p++) begin
      for (int i = 0; i < CELLS; i++) begin
        harness.send_queue[p].push_back(harness.user_cell(p, i, beam_of(p, i), 1'b1));
      end
    end
    harness.end_reset();
    $display("start: four ports at full rate, high class, reset configuration, period %0.4f ns",
             harness.period_ns);

    // progress of output 3 by source
    for (longint at = 4000; at <= RUN_END; at += 4000) begin
      harness.wait_cycle(at);
      $display("start: cycle %0d, cells taken %0d %0d %0d %0d, output %0d by source %s", at,
               harness.taken[0], harness.taken[1], harness.taken[2], harness.taken[3], HOT,
               share_line(0, at));
    end

    // count output 3 by source in the window
    count = '{0, 0, 0, 0};
    for (int k = 0; k < harness.delivered[HOT].size(); k++) begin
      if (harness.delivered[HOT][k].cycle >= WINDOW_START && harness.delivered[HOT][k].cycle < WINDOW_END) begin
        count[harness.delivered[HOT][k].source]++;
      end
    end
    total = count[0] + count[1] + count[2] + count[3];
    $display("start: output %0d in cycles %0d to %0d: %0d cells, by source %0d %0d %0d %0d", HOT,
             WINDOW_START, WINDOW_END - 1, total, count[0], count[1], count[2], count[3]);

    // Port 0 offers beam 3 one cell in 64 cycles, which is served whole but for a cell in
    // flight at each edge of the window.
    offered = int'((WINDOW_END - WINDOW_START) / 64);
    if (count[0] < offered - 2) begin
      harness.fail($sformatf("output %0d from port 0: %0d cells in cycles %0d to %0d, offered %0d",
                             HOT, count[0], WINDOW_START, WINDOW_END - 1, offered));
    end

    // Ports 1 to 3 always hold a backlog for beam 3 and share what port 0 leaves. A port
    // loses its turn only in slots in which its one grant goes to another beam, which
    // takes at most 3/8 of port 2's slots, so each must get 5/8 of the fair share, less a
    // cell at each edge of the window.
    others = total - count[0];
    fair = real'(others) / 3.0;
    least = int'($floor(fair * 5.0 / 8.0)) - 2;
    for (int p = 1; p < BEAMS; p++) begin
      if (count[p] < least) begin
        harness.fail($sformatf("output %0d from port %0d: %0d cells in cycles %0d to %0d, at least %0d (fair share %0.1f)",
                               HOT, p, count[p], WINDOW_START, WINDOW_END - 1, least, fair));
      end
    end

    // No output is in xoff, so no head may wait a frame.
    for (int p = 0; p < BEAMS; p++) begin
      harness.read_counter(p, CNT_EXPIRY_DROPS, expired);
      $display("start: port %0d EXPIRY_DROPS %0d", p, expired);
      if (expired != 0) begin
        harness.fail($sformatf("EXPIRY_DROPS of port %0d reads %0d by cycle %0d, expected 0", p, expired,
                               RUN_END));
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
