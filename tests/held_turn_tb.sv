// Turn held for a reserved input

`timescale 1ns / 1ps

module held_turn_tb;

  import switch_tb_pkg::*;

  localparam int BEAMS = 4;
  localparam int FRAME_CELLS = FRAME_CYCLES / 16;
  localparam int MAX_FRAMES = 12;
  localparam int LEAST_CELLS = 32;
  localparam int CHECKED_FRAMES = 4;
  localparam int PATTERNS = 200;
  localparam int REPORT_EVERY = 20;
  localparam int START_CYCLES = 16;
  localparam logic [31:0] SEED = 32'h5EED_0047;

  top_harness harness ();

  // cells by frame and source, and counters
  int count [MAX_FRAMES][BEAMS];
  int reserved_count [MAX_FRAMES];
  int expired [BEAMS];
  int least_seen;
  logic [31:0] state = SEED;

  initial begin
    #60ms;
    $display("BENCH FAIL watchdog after 60 ms");
    $finish;
  end

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string frame_line(int frame, int source, int reserved, int burst_beam);
    return $sformatf("frame %0d: output %0d got %0d %0d %0d %0d from ports 0 to 3, output %0d got %0d from port %0d",
                     frame, burst_beam, count[frame][0], count[frame][1], count[frame][2], count[frame][3],
                     reserved, reserved_count[frame], source);
  endfunction

  // Send the load from cycle start, reserve output r for port s and count the outputs by
  // frame. Port s sends to r but for cells first to first + cells - 1, which go to b, and
  // every other port sends to b. Frames first_frame to last_frame are checked.
  task automatic run_load(input string name, input int start, input int source, input int reserved,
                          input int burst_beam, input int burst_first, input int burst_cells,
                          input int first_frame, input int last_frame);
    int beam;
    int frame;
    int taken;

    harness.begin_reset();
    harness.end_reset();
    harness.wait_cycle(start);
    for (int p = 0; p < BEAMS; p++) begin
      for (int i = 0; i < (last_frame + 2) * FRAME_CELLS; i++) begin
        beam = burst_beam;
        if (p == source && (i < burst_first || i >= burst_first + burst_cells)) begin
          beam = reserved;
        end
        harness.send_queue[p].push_back(harness.user_cell(p, i, beam, 1'b1));
      end
    end

    // write the registers in frame 0
    harness.reg_write(REG_LOW_THRESHOLD, 16'd255);
    harness.reg_write(request_address(source, reserved, 1), 16'd128);
    if (harness.ack_cycle >= FRAME_CYCLES) begin
      harness.fail($sformatf("%s: REQUEST written in cycle %0d, after frame 0", name, harness.ack_cycle));
    end

    // check that the burst is over before the checked frames
    harness.wait_cycle(longint'(first_frame) * FRAME_CYCLES);
    taken = harness.taken[source];
    if (taken < burst_first + burst_cells) begin
      harness.fail($sformatf("%s: port %0d took %0d cells by frame %0d, the burst ends at cell %0d", name,
                             source, taken, first_frame, burst_first + burst_cells - 1));
    end

    // read the counters once the last checked frame has started its cells
    harness.wait_cycle(longint'(last_frame + 1) * FRAME_CYCLES + 4 * 16);
    for (int p = 0; p < BEAMS; p++) begin
      harness.read_counter(p, CNT_EXPIRY_DROPS, expired[p]);
    end

    // count both outputs by the cycle of word 0
    for (int f = 0; f < MAX_FRAMES; f++) begin
      count[f] = '{0, 0, 0, 0};
      reserved_count[f] = 0;
    end
    for (int k = 0; k < harness.delivered[burst_beam].size(); k++) begin
      frame = int'(harness.delivered[burst_beam][k].cycle / FRAME_CYCLES);
      if (frame <= last_frame) begin
        count[frame][harness.delivered[burst_beam][k].source]++;
      end
    end
    for (int k = 0; k < harness.delivered[reserved].size(); k++) begin
      frame = int'(harness.delivered[reserved][k].cycle / FRAME_CYCLES);
      if (frame <= last_frame && harness.delivered[reserved][k].source == source) begin
        reserved_count[frame]++;
      end
    end
  endtask

  // Output b starts a cell every 16 cycles, 128 a frame, and the three ports that send only
  // to b hold a backlog there all through. From two frames after the burst, port s has few
  // or no cells left for b, so a fair turn gives each of the three about 42 cells a frame.
  // The bound, a quarter of the frame, leaves room for port s's last cells and the frame
  // edges, while a turn held on port s hands the output to one port and leaves the other
  // two a cell or none. No output is in xoff, so no head of the three may wait a frame.
  // Port s itself is left out: while its reservation takes its input in every slot in
  // which b is free, its cells for b expire.
  task automatic check_load(input string name, input int source, input int burst_beam, input int first_frame,
                            input int last_frame);
    for (int f = first_frame; f <= last_frame; f++) begin
      for (int p = 0; p < BEAMS; p++) begin
        if (p == source) begin
          continue;
        end
        if (count[f][p] < least_seen) begin
          least_seen = count[f][p];
        end
        if (count[f][p] < LEAST_CELLS) begin
          harness.fail($sformatf("%s: output %0d from port %0d: %0d cells in frame %0d, at least %0d", name,
                                 burst_beam, p, count[f][p], f, LEAST_CELLS));
        end
      end
    end
    for (int p = 0; p < BEAMS; p++) begin
      if (p != source && expired[p] != 0) begin
        harness.fail($sformatf("%s: EXPIRY_DROPS of port %0d reads %0d at frame %0d, expected 0", name, p,
                               expired[p], last_frame + 1));
      end
    end
  endtask

  initial begin
    string name;
    int source;
    int reserved;
    int burst_beam;
    int burst_first;
    int burst_cells;
    int first_frame;
    int start;
    int errors;
    int failed;

    // Let the harness read +period_ns before it is printed.
    #1;
    $display("held: high class at full rate from every port, one output reserved, period %0.4f ns",
             harness.period_ns);
    least_seen = FRAME_CELLS;

    // Port 3 on reserved output 1, with a burst to beam 3 in frame 3. Start the cells in
    // cycle 8: every output then takes its first grant, and a full output every later one,
    // in the odd slots, which output 1's reservations take, so port 3's input is never free
    // for output 3, and so does any start in cycles 5 to 12.
    name = "port 3 reserved at output 1, cells 387 to 429 to beam 3";
    run_load(name, 8, 3, 1, 3, 387, 43, 4, 9);
    for (int f = 1; f <= 9; f++) begin
      $display("held: %s", frame_line(f, 3, 1, 3));
    end
    $display("held: EXPIRY_DROPS %0d %0d %0d %0d at frame 10", expired[0], expired[1], expired[2], expired[3]);
    check_load(name, 3, 3, 4, 9);

    // Draw sources, outputs and bursts, and a start in the first 16 cycles, which sets the
    // parity of the slots in which each full output is granted.
    $display("held: %0d random patterns from seed %h", PATTERNS, SEED);
    failed = 0;
    for (int n = 0; n < PATTERNS; n++) begin
      source = int'(next_random() % BEAMS);
      reserved = int'(next_random() % BEAMS);
      burst_beam = (reserved + 1 + int'(next_random() % (BEAMS - 1))) % BEAMS;
      burst_first = 192 + int'(next_random() % 256);
      burst_cells = 20 + int'(next_random() % 41);
      start = 1 + int'(next_random() % START_CYCLES);
      first_frame = ((burst_first + burst_cells) * 16 + start) / FRAME_CYCLES + 2;
      name = $sformatf("pattern %0d, start %0d, port %0d reserved at output %0d, cells %0d to %0d to beam %0d", n,
                       start, source, reserved, burst_first, burst_first + burst_cells - 1, burst_beam);
      errors = harness.errors;
      run_load(name, start, source, reserved, burst_beam, burst_first, burst_cells, first_frame,
               first_frame + CHECKED_FRAMES - 1);
      check_load(name, source, burst_beam, first_frame, first_frame + CHECKED_FRAMES - 1);
      if (harness.errors > errors) begin
        failed++;
        for (int f = first_frame; f < first_frame + CHECKED_FRAMES; f++) begin
          $display("held:   %s", frame_line(f, source, reserved, burst_beam));
        end
        $display("held:   EXPIRY_DROPS %0d %0d %0d %0d at frame %0d", expired[0], expired[1], expired[2],
                 expired[3], first_frame + CHECKED_FRAMES);
      end
      if (n % REPORT_EVERY == REPORT_EVERY - 1) begin
        $display("held: %0d patterns done, %0d failed, least share %0d cells a frame so far", n + 1, failed,
                 least_seen);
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
