// Gated top registers under a reset with no falling edge

`timescale 1ns / 1ps

module top_reset_gate_tb;

  import switch_pkg::*;

  localparam int ENTRIES = PORTS * PORTS * CLASSES;

  // The reset starts low and never falls, as the top's reset does in a gate-level run
  // whose reset synchronizer powers up at 0.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 7.8125;

  int errors = 0;

  logic [ENTRIES*8-1:0] request_table;
  logic [PORTS-1:0] grant_valid;
  logic [PORTS*3-1:0] grant_queue;
  logic [PORTS*PORTS-1:0] grant_bitmap;

  switch_request_table table_under_test (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .register_write (1'b0),
    .register_index (5'd0),
    .register_value (8'd0),
    .bod_valid      ('0),
    .bod_slots      ('0),
    .bod_beam       ('0),
    .bod_class      ('0),
    .request_table  (request_table)
  );

  // The slot timer holds slot_cycle at 0 in reset.
  switch_planner planner (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .slot_cycle    (3'd0),
    .switch_enable (1'b1),
    .voq_valid     ('0),
    .voq_bitmap    ('0),
    .egress_xoff   ('0),
    .plan_entry    (16'd0),
    .grant_valid   (grant_valid),
    .grant_queue   (grant_queue),
    .grant_bitmap  (grant_bitmap)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Start every REQUEST entry at a5.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    initial begin
      #0.1;
      force table_under_test.entry[i].slots = 8'hA5;
      #0.1;
      release table_under_test.entry[i].slots;
    end
  end

  task automatic check(input string what, input logic [255:0] seen);
    if (seen !== 256'd0) begin
      errors++;
      $display("BENCH FAIL %s during the reset: read %0h, expected 0", what, seen);
    end else begin
      $display("reset: %s reads 0", what);
    end
  endtask

  initial begin
    // Power up with the event flops low and the gated registers at a pattern that a random
    // start can draw. The forces come after time 0, so that no reset edge at time 0 can
    // clear the registers.
    #0.1;
    force table_under_test.signal_valid = '0;
    force planner.sample_valid = '1;
    force planner.sample_xoff = '1;
    force planner.entry_current = 16'hA5A5;
    force planner.entry_next = 16'h5A5A;
    #0.1;
    release table_under_test.signal_valid;
    release planner.sample_valid;
    release planner.sample_xoff;
    release planner.entry_current;
    release planner.entry_next;
    $display("reset: powered up with the REQUEST entries at a5, rst_n low with no falling edge");

    // hold the reset for 16 cycles and check between edges
    repeat (16) @(posedge clk);
    #(period_ns / 4.0);

    for (int i = 0; i < ENTRIES; i++) begin
      check($sformatf("REQUEST entry %0d", i), 256'(request_table[8*i +: 8]));
    end
    check("planner sample_valid", 256'(planner.sample_valid));
    check("planner sample_xoff", 256'(planner.sample_xoff));
    check("planner entry_current", 256'(planner.entry_current));
    check("planner entry_next", 256'(planner.entry_next));
    check("grant_valid", 256'(grant_valid));
    check("grant_bitmap", 256'(grant_bitmap));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
