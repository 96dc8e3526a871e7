// Scrub count against its clearing write

`timescale 1ns / 1ps

module scrub_clear_tb;

  import switch_pkg::*;

  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_LOW_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDRESS_SCRUB_COUNT = 10'h004;
  localparam logic [9:0] ADDRESS_INJECT = 10'h005;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 8.68;

  logic access_start = 1'b0;
  logic access_write = 1'b0;
  logic [9:0] access_address = 10'd0;
  logic [9:0] access_data = 10'd0;
  logic access_done;
  logic [15:0] access_read_data;

  logic request_write;
  logic [4:0] request_index;
  logic [7:0] request_value;
  logic swap_misses_clear;
  logic switch_enable;
  logic allocator_enable;
  logic [PORTS-1:0] cfg_enable;
  logic [7:0] cfg_low_threshold;
  logic [6:0] cfg_egress_reserve;
  logic [PORTS-1:0] cfg_inject_single;
  logic [PORTS-1:0] cfg_inject_double;
  logic [3:0] cfg_inject_bit;
  logic [4:0] csr_addr;
  logic [PORTS-1:0] csr_we;

  int errors = 0;

  switch_registers dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_value      (request_value),
    .request_table      ('0),
    .plan_status        (4'd0),
    .swap_misses        (16'd0),
    .swap_misses_clear  (swap_misses_clear),
    .frame_count        (16'd0),
    .switch_enable      (switch_enable),
    .allocator_enable   (allocator_enable),
    .cfg_enable         (cfg_enable),
    .cfg_low_threshold  (cfg_low_threshold),
    .cfg_egress_reserve (cfg_egress_reserve),
    .cfg_inject_single  (cfg_inject_single),
    .cfg_inject_double  (cfg_inject_double),
    .cfg_inject_bit     (cfg_inject_bit),
    .csr_addr           (csr_addr),
    .csr_we             (csr_we),
    .csr_rdata          ('0)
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
      $display("scrub: %s reads %0d", what, seen);
    end
  endtask

  // Inputs change at the falling edge, so every rising edge samples one settled cycle.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      access_start = 1'b0;
      access_write = 1'b0;
    end
  endtask

  // one write access, one cycle long
  task automatic write(input logic [9:0] address, input logic [9:0] data);
    @(negedge clk);
    access_start = 1'b1;
    access_write = 1'b1;
    access_address = address;
    access_data = data;
  endtask

  // read the register at its address, between accesses
  task automatic read(input logic [9:0] address, output logic [15:0] value);
    idle(1);
    access_address = address;
    idle(1);
    value = access_read_data;
  endtask

  // Build the injection word that flips one copy of CONTROL at one bit. A bit from 6 up
  // lies above the register, so it counts a scrub and changes no copy.
  function automatic logic [9:0] flip_control(input int copy, input int bit_number);
    return 10'(1 | (copy << 4) | (bit_number << 6));
  endfunction

  // Flip a copy and write SCRUB_COUNT lag cycles after the flip. The copy is rewritten
  // in the cycle after the flip, so the scrub meets the clear at lag 1.
  task automatic flip_then_clear(input int lag);
    write(ADDRESS_INJECT, flip_control(1, 2));
    idle(lag - 1);
    write(ADDRESS_SCRUB_COUNT, 10'd0);
    idle(3);
  endtask

  initial begin
    logic [15:0] value;

    // release the reset between edges
    #(period_ns * 3.3);
    rst_n = 1'b1;
    idle(2);

    $display("scrub: reset, scrub and clear");
    read(ADDRESS_SCRUB_COUNT, value);
    check("SCRUB_COUNT after reset", value, 0);
    write(ADDRESS_INJECT, flip_control(0, 1));
    idle(3);
    read(ADDRESS_SCRUB_COUNT, value);
    check("SCRUB_COUNT after a flip of CONTROL bit 1", value, 1);
    read(ADDRESS_CONTROL, value);
    check("CONTROL after its scrub", value, 'h3F);
    write(ADDRESS_SCRUB_COUNT, 10'd0);
    idle(3);
    read(ADDRESS_SCRUB_COUNT, value);
    check("SCRUB_COUNT after a clearing write", value, 0);

    // sweep the clearing write across the scrub
    $display("scrub: clearing write swept across a scrub");
    flip_then_clear(1);
    read(ADDRESS_SCRUB_COUNT, value);
    check("SCRUB_COUNT cleared in the cycle of the scrub", value, 1);
    flip_then_clear(2);
    read(ADDRESS_SCRUB_COUNT, value);
    check("SCRUB_COUNT cleared in the cycle after the scrub", value, 0);

    // write other registers in the cycle of a scrub
    $display("scrub: other writes in the cycle of a scrub");
    write(ADDRESS_INJECT, flip_control(2, 0));
    write(ADDRESS_LOW_THRESHOLD, 10'h60);
    idle(3);
    read(ADDRESS_SCRUB_COUNT, value);
    check("SCRUB_COUNT with a LOW_THRESHOLD write in the scrub's cycle", value, 1);
    write(ADDRESS_INJECT, flip_control(0, 3));
    write(ADDRESS_CONTROL, 10'h3F);
    idle(3);
    read(ADDRESS_SCRUB_COUNT, value);
    check("SCRUB_COUNT with a CONTROL write in the scrub's cycle", value, 1);

    // Saturate with a flip above CONTROL's width in every cycle, which scrubs in
    // every cycle after the first.
    $display("scrub: count saturated at 0xFFFF");
    write(ADDRESS_SCRUB_COUNT, 10'd0);
    for (int flip = 0; flip < 'hFFFF + 2; flip++) begin
      write(ADDRESS_INJECT, flip_control(flip % 3, 6 + flip % 10));
    end
    idle(3);
    read(ADDRESS_SCRUB_COUNT, value);
    check("SCRUB_COUNT after 65,537 scrubs", value, 'hFFFF);
    write(ADDRESS_INJECT, flip_control(0, 7));
    write(ADDRESS_SCRUB_COUNT, 10'd0);
    idle(3);
    read(ADDRESS_SCRUB_COUNT, value);
    check("SCRUB_COUNT saturated and cleared in the cycle of a scrub", value, 1);
    write(ADDRESS_INJECT, flip_control(0, 7));
    idle(3);
    read(ADDRESS_SCRUB_COUNT, value);
    check("SCRUB_COUNT after one more scrub", value, 2);

    idle(2);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
