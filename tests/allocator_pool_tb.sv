// Allocator slot pool counted down

`timescale 1ns / 1ps

module allocator_pool_tb;

  import switch_pkg::*;

  localparam int ENTRIES = PORTS * PORTS * CLASSES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 8.68;

  logic frame_start = 1'b0;
  logic allocator_enable = 1'b1;
  logic [ENTRIES*8-1:0] request_table = '0;
  logic entry_write;
  logic [7:0] entry_slot;
  logic [15:0] entry_data;
  logic rebuild_finished;

  // slots granted to each entry in the frame, entry 8s + 2d + c as in the request table
  int granted [ENTRIES];
  int writes = 0;
  int errors = 0;

  switch_allocator dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .frame_start      (frame_start),
    .allocator_enable (allocator_enable),
    .request_table    (request_table),
    .entry_write      (entry_write),
    .entry_slot       (entry_slot),
    .entry_data       (entry_data),
    .rebuild_finished (rebuild_finished)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog after 1 ms");
    $finish;
  end

  // Tally each written entry by its nibbles: output o in bits 4o+3 to 4o, as valid, high
  // class and source.
  always @(posedge clk) begin
    if (rst_n && entry_write) begin
      writes++;
      for (int o = 0; o < PORTS; o++) begin
        if (entry_data[4*o+3]) begin
          granted[8 * int'(entry_data[4*o +: 2]) + 2 * o + int'(entry_data[4*o+2])]++;
        end
      end
    end
  end

  // Rebuild one frame's plan from the table and compare each entry's slots with its request
  task automatic rebuild(input string name);
    foreach (granted[e]) begin
      granted[e] = 0;
    end
    writes = 0;

    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    @(posedge rebuild_finished);
    @(negedge clk);

    if (writes != FRAME_SLOTS) begin
      errors++;
      $display("BENCH FAIL %s: %0d entries written, expected %0d", name, writes, FRAME_SLOTS);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      int expected;
      expected = allocator_enable ? int'(request_table[8*e +: 8]) : 0;
      if (granted[e] != expected) begin
        errors++;
        $display("BENCH FAIL %s: entry %0d (source %0d, output %0d, class %0d) got %0d slots, requested %0d",
                 name, e, e / 8, (e / 2) % PORTS, e % 2, granted[e], expected);
      end
    end
    $display("pool: %s, %0d entries written, slots checked for all %0d requests", name, writes, ENTRIES);
  endtask

  initial begin
    #(period_ns * 3.3);
    rst_n = 1'b1;

    // Give every entry a small request, so that each output's 128 slots and each source's
    // charge limit of 128 hold all of them and every entry must end exactly at zero.
    for (int e = 0; e < ENTRIES; e++) begin
      request_table[8*e +: 8] = 8'(1 + (e * 7) % 5);
    end
    rebuild("frame 1, 1 to 5 slots each");

    // Reload the pool with other counts, entry 22 (source 2 to output 3, low class) the largest
    for (int e = 0; e < ENTRIES; e++) begin
      request_table[8*e +: 8] = 8'((e * 3) % 4);
    end
    request_table[8*22 +: 8] = 8'd9;
    rebuild("frame 2, 0 to 3 slots and 9 for entry 22");

    // A disabled allocator loads an empty pool
    allocator_enable = 1'b0;
    rebuild("frame 3, allocator disabled");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
