// Reserved low-class queue after a modulator stall

`timescale 1ns / 1ps

module stall_reservation_tb;

  import switch_tb_pkg::*;

  localparam int BEAMS = 4;
  localparam int CELLS = 1400;
  localparam int FRAMES = 9;
  localparam int STALL_FRAME = 4;
  localparam int STALL_OFFSET = 200;
  localparam int EDGE_CELLS = 2;

  // output, high-class source, reserved low-class source, reserved slots, stall cycles
  localparam int CASES = 4;
  localparam int CASE_OUTPUT [CASES] = '{0, 1, 2, 3};
  localparam int CASE_HIGH [CASES] = '{1, 0, 2, 0};
  localparam int CASE_LOW [CASES] = '{2, 1, 3, 2};
  localparam int CASE_SLOTS [CASES] = '{20, 40, 33, 60};
  localparam int CASE_STALL [CASES] = '{1300, 1500, 1600, 1700};

  // frames whose reserved cells are counted, two before the stall and two after it
  localparam int CHECKED [4] = '{2, 3, 7, 8};

  top_harness harness ();

  initial begin
    #3ms;
    $display("BENCH FAIL watchdog after 3 ms");
    $finish;
  end

  // Stall modulator o in frame 4, then let it take every word again.
  task automatic stall(input int beam, input int cycles);
    harness.wait_cycle(longint'(STALL_FRAME) * FRAME_CYCLES + STALL_OFFSET);
    harness.mod_ready[beam] = 1'b0;
    harness.wait_cycles(cycles);
    harness.mod_ready[beam] = 1'b1;
    $display("stall: modulator %0d held from cycle %0d for %0d cycles", beam,
             STALL_FRAME * FRAME_CYCLES + STALL_OFFSET, cycles);
  endtask

  task automatic run_case(input int output_port, input int high, input int low, input int slots,
                          input int stall_cycles);
    int count [FRAMES][BEAMS];
    int occupancy;
    int status;
    int expired;
    int frame;
    string name;

    name = $sformatf("output %0d, port %0d reserved for %0d slots beside port %0d", output_port, low,
                     slots, high);
    harness.begin_reset();
    for (int i = 0; i < CELLS; i++) begin
      harness.send_queue[high].push_back(harness.user_cell(high, i, output_port, 1'b1));
      harness.send_queue[low].push_back(harness.user_cell(low, i, output_port, 1'b0));
    end
    harness.end_reset();
    harness.reg_write(REG_LOW_THRESHOLD, 16'd255);
    harness.reg_write(request_address(low, output_port, 0), 16'(slots));
    $display("stall: %s, REQUEST written by cycle %0d", name, harness.ack_cycle);

    fork
      stall(output_port, stall_cycles);
    join_none

    // count each frame at the modulator, by the cycle of word 0
    for (int f = 0; f < FRAMES; f++) begin
      harness.wait_cycle(longint'(f) * FRAME_CYCLES + FRAME_CYCLES / 2);
      harness.read_counter(output_port, CNT_EGRESS_OCCUPANCY, occupancy);
      harness.read_counter(output_port, CNT_STATUS, status);
      harness.wait_cycle(longint'(f + 1) * FRAME_CYCLES + 4 * 16);
      count[f] = '{0, 0, 0, 0};
      for (int k = 0; k < harness.delivered[output_port].size(); k++) begin
        frame = int'(harness.delivered[output_port][k].cycle / FRAME_CYCLES);
        if (frame == f) begin
          count[f][harness.delivered[output_port][k].source]++;
        end
      end
      $display("stall: output %0d frame %0d: port %0d high %0d, port %0d low %0d, mid-frame egress %0d and STATUS 0x%0h",
               output_port, f, high, count[f][high], low, count[f][low], occupancy, status);
    end

    // Reserved cells take the first slots of each frame, and a cell in flight at either
    // frame edge may fall in the next frame, so each frame holds the reservation give or
    // take two cells.
    foreach (CHECKED[k]) begin
      frame = CHECKED[k];
      if (count[frame][low] < slots - EDGE_CELLS || count[frame][low] > slots + EDGE_CELLS) begin
        harness.fail($sformatf("%s: %0d reserved cells at modulator %0d in frame %0d, expected %0d %s the stall",
                               name, count[frame][low], output_port, frame, slots,
                               frame < STALL_FRAME ? "before" : "after"));
      end
    end
    harness.read_counter(low, CNT_EXPIRY_DROPS, expired);
    $display("stall: port %0d EXPIRY_DROPS %0d by frame %0d", low, expired, FRAMES);
  endtask

  initial begin
    for (int k = 0; k < CASES; k++) begin
      run_case(CASE_OUTPUT[k], CASE_HIGH[k], CASE_LOW[k], CASE_SLOTS[k], CASE_STALL[k]);
      $display("stall: case %0d of %0d done, %0d checks failed so far", k + 1, CASES, harness.errors);
    end

    if (harness.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", harness.errors);
    end
    $finish;
  end

endmodule
