// Swap-miss count against its clearing write

`timescale 1ns / 1ps

module swap_clear_tb;

  import switch_pkg::*;

  localparam int FRAME_END = FRAME_CYCLES - 1;
  localparam int REBUILD_END = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 8.68;

  logic [2:0] slot_cycle = 3'd0;
  logic [7:0] slot_index = 8'd0;
  logic rebuild_finished = 1'b0;
  logic swap_misses_clear = 1'b0;
  logic [15:0] plan_entry;
  logic [3:0] plan_status;
  logic [15:0] swap_misses;

  // cycle of the frame that the pins show, 0 to 2047
  int position = 0;
  int errors = 0;

  switch_plan_store dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .slot_cycle        (slot_cycle),
    .slot_index        (slot_index),
    .entry_write       (1'b0),
    .entry_slot        (8'd0),
    .entry_data        (16'd0),
    .rebuild_finished  (rebuild_finished),
    .plan_entry        (plan_entry),
    .plan_status       (plan_status),
    .swap_misses       (swap_misses),
    .swap_misses_clear (swap_misses_clear)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog after 5 ms");
    $finish;
  end

  task automatic check(input string what, input int seen, input int expected);
    if (seen != expected) begin
      errors++;
      $display("BENCH FAIL %s: read %0d, expected %0d", what, seen, expected);
    end else begin
      $display("swap: %s reads %0d", what, seen);
    end
  endtask

  // Step the slot timer at the falling edge, with the clearing write in the cycle at
  // clear_at and the end of a rebuild in the cycle at finish_at, both cycles of the frame.
  task automatic run(input int cycles, input int clear_at = -1, input int finish_at = -1);
    repeat (cycles) begin
      @(negedge clk);
      position = (position + 1) % FRAME_CYCLES;
      slot_cycle = 3'(position % SLOT_CYCLES);
      slot_index = 8'(position / SLOT_CYCLES);
      swap_misses_clear = (position == clear_at);
      rebuild_finished = (position == finish_at);
    end
  endtask

  // run on to cycle 0 of the next frame
  task automatic finish_frame(input int clear_at = -1, input int finish_at = -1);
    run(FRAME_CYCLES - position, clear_at, finish_at);
  endtask

  // Hold the frame's last cycle, which misses a swap in every cycle, with the clearing
  // write in the last cycle when clear is set.
  task automatic hold_frame_end(input int cycles, input logic clear = 1'b0);
    run(FRAME_END - position);
    repeat (cycles - 1) @(negedge clk);
    swap_misses_clear = clear;
    run(1);
  endtask

  initial begin
    // release the reset between edges, at cycle 0 of frame 0
    #(period_ns * 3.3);
    rst_n = 1'b1;

    $display("swap: misses counted and cleared");
    check("SWAP_MISSES after reset", swap_misses, 0);
    finish_frame();
    check("SWAP_MISSES after a frame without a rebuild", swap_misses, 1);
    finish_frame();
    check("SWAP_MISSES after two frames", swap_misses, 2);
    run(500, 300);
    check("SWAP_MISSES cleared in mid-frame", swap_misses, 0);
    finish_frame();
    finish_frame();
    check("SWAP_MISSES after two more frames", swap_misses, 2);

    // sweep the clearing write across the frame boundary
    $display("swap: clearing write swept across a missed frame boundary");
    finish_frame(FRAME_END - 1);
    check("SWAP_MISSES cleared one cycle before the frame boundary", swap_misses, 1);
    finish_frame();
    check("SWAP_MISSES after one more frame", swap_misses, 2);
    finish_frame(FRAME_END);
    check("SWAP_MISSES cleared at the frame boundary", swap_misses, 1);
    finish_frame(0);
    run(1);
    check("SWAP_MISSES cleared one cycle after the frame boundary", swap_misses, 0);

    // A frame whose rebuild finished swaps and is not counted.
    $display("swap: clearing write at a swap");
    finish_frame();
    check("SWAP_MISSES after one more frame", swap_misses, 1);
    check("PLAN_STATUS before a swap", plan_status, 'b0000);
    finish_frame(FRAME_END, REBUILD_END);
    check("SWAP_MISSES cleared at a frame boundary that swaps", swap_misses, 0);
    check("PLAN_STATUS after a swap", plan_status, 'b0011);
    finish_frame(-1, REBUILD_END);
    check("SWAP_MISSES after a second swap", swap_misses, 0);
    check("PLAN_STATUS after a second swap", plan_status, 'b0010);
    finish_frame();
    check("SWAP_MISSES after a frame without a rebuild", swap_misses, 1);

    // saturate, then clear at a missed boundary
    $display("swap: count saturated at 0xFFFF");
    hold_frame_end('hFFFF + 1);
    check("SWAP_MISSES after 65,537 misses", swap_misses, 'hFFFF);
    hold_frame_end(1, 1'b1);
    check("SWAP_MISSES saturated and cleared at a missed frame boundary", swap_misses, 1);
    run(10, 5);
    check("SWAP_MISSES cleared in mid-frame", swap_misses, 0);

    run(2);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
