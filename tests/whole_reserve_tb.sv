// Reserved grants with the reserve over the whole egress

`timescale 1ns / 1ps

module whole_reserve_tb;

  import switch_tb_pkg::*;

  localparam int BEAMS = 4;
  localparam int CELLS = 1200;
  localparam int FRAMES = 8;
  localparam int FIRST_CHECKED = 2;
  localparam int FRAME_CELLS = FRAME_CYCLES / 16;
  localparam int EDGE_CELLS = 2;
  localparam int PHASE_CELLS = 1;

  // output, high-class source, reserved low-class source, reserved slots, EGRESS_RESERVE
  localparam int CASES = 4;
  localparam int CASE_OUTPUT [CASES] = '{0, 1, 2, 3};
  localparam int CASE_HIGH [CASES] = '{1, 3, 0, 2};
  localparam int CASE_LOW [CASES] = '{2, 0, 3, 1};
  localparam int CASE_SLOTS [CASES] = '{20, 60, 41, 33};
  localparam int CASE_RESERVE [CASES] = '{64, 127, 96, 64};

  top_harness harness ();

  initial begin
    #3ms;
    $display("BENCH FAIL watchdog after 3 ms");
    $finish;
  end

  task automatic run_case(input int output_port, input int high, input int low, input int slots,
                          input int reserve);
    int count [FRAMES][BEAMS];
    int status;
    int expired;
    int frame;
    int least;
    string name;

    name = $sformatf("output %0d, port %0d beside port %0d reserved for %0d slots at EGRESS_RESERVE %0d",
                     output_port, high, low, slots, reserve);
    harness.begin_reset();
    for (int i = 0; i < CELLS; i++) begin
      harness.send_queue[high].push_back(harness.user_cell(high, i, output_port, 1'b1));
      harness.send_queue[low].push_back(harness.user_cell(low, i, output_port, 1'b0));
    end
    harness.end_reset();
    harness.reg_write(REG_LOW_THRESHOLD, 16'd255);
    harness.reg_write(REG_EGRESS_RESERVE, 16'(reserve));
    harness.reg_write(request_address(low, output_port, 0), 16'(slots));
    $display("reserve: %s, registers written by cycle %0d", name, harness.ack_cycle);

    // count each frame at the modulator, by the cycle of word 0
    for (int f = 0; f < FRAMES; f++) begin
      harness.wait_cycle(longint'(f) * FRAME_CYCLES + FRAME_CYCLES / 2);
      harness.read_counter(output_port, CNT_STATUS, status);
      harness.wait_cycle(longint'(f + 1) * FRAME_CYCLES + 4 * 16);
      count[f] = '{0, 0, 0, 0};
      for (int k = 0; k < harness.delivered[output_port].size(); k++) begin
        frame = int'(harness.delivered[output_port][k].cycle / FRAME_CYCLES);
        if (frame == f) begin
          count[f][harness.delivered[output_port][k].source]++;
        end
      end
      $display("reserve: output %0d frame %0d: port %0d high %0d, port %0d low %0d, mid-frame STATUS 0x%0h",
               output_port, f, high, count[f][high], low, count[f][low], status);

      // The reserve covers the whole egress, so egress_xoff[1] (STATUS bit 2) never falls.
      if (f >= FIRST_CHECKED && status[2] != 1'b1) begin
        harness.fail($sformatf("%s: STATUS of port %0d reads 0x%0h in frame %0d, egress_xoff[1] low", name,
                               output_port, status, f));
      end
    end

    // The output carries one cell every 16 cycles, 128 a frame. The reserved cells take
    // the first slots of their parity in each frame, and a cell in flight at either frame
    // edge may fall in the next frame, so the reserved source gets N give or take two
    // cells. The high-class source gets the rest, less those two edge cells and the one
    // slot that its grants lose where they move to the reserved parity.
    least = FRAME_CELLS - slots - EDGE_CELLS - PHASE_CELLS;
    for (int f = FIRST_CHECKED; f < FRAMES; f++) begin
      if (count[f][low] < slots - EDGE_CELLS || count[f][low] > slots + EDGE_CELLS) begin
        harness.fail($sformatf("%s: %0d reserved cells of port %0d in frame %0d, expected %0d",
                               name, count[f][low], low, f, slots));
      end
      if (count[f][high] < least) begin
        harness.fail($sformatf("%s: %0d cells of port %0d in frame %0d, expected at least %0d",
                               name, count[f][high], high, f, least));
      end
    end

    // No output is in xoff[0], so no head of the high-class source may wait a frame.
    harness.read_counter(high, CNT_EXPIRY_DROPS, expired);
    $display("reserve: port %0d EXPIRY_DROPS %0d by frame %0d", high, expired, FRAMES);
    if (expired != 0) begin
      harness.fail($sformatf("%s: EXPIRY_DROPS of port %0d reads %0d by frame %0d, expected 0", name, high,
                             expired, FRAMES));
    end
  endtask

  initial begin
    // Let the harness read +period_ns before it is printed.
    #1;
    $display("reserve: high class and reserved low class at full rate on one output, period %0.4f ns",
             harness.period_ns);
    for (int k = 0; k < CASES; k++) begin
      run_case(CASE_OUTPUT[k], CASE_HIGH[k], CASE_LOW[k], CASE_SLOTS[k], CASE_RESERVE[k]);
      $display("reserve: case %0d of %0d done, %0d checks failed so far", k + 1, CASES, harness.errors);
    end

    if (harness.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", harness.errors);
    end
    $finish;
  end

endmodule
