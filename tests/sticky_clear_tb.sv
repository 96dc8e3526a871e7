// Restart sticky bit against its clearing write

`timescale 1ns / 1ps

module sticky_clear_tb;

  import switch_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 8.68;

  logic [15:0][7:0] counter_step = '0;
  logic restart = 1'b0;
  logic [1:0] egress_xoff = 2'b00;
  logic [7:0] ingress_occupancy = 8'd0;
  logic [6:0] egress_occupancy = 7'd0;
  logic [4:0] csr_addr = 5'd0;
  logic csr_we = 1'b0;
  logic [15:0] csr_rdata;

  int errors = 0;

  port_counters dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .counter_step      (counter_step),
    .restart           (restart),
    .egress_xoff       (egress_xoff),
    .ingress_occupancy (ingress_occupancy),
    .egress_occupancy  (egress_occupancy),
    .csr_addr          (csr_addr),
    .csr_we            (csr_we),
    .csr_rdata         (csr_rdata)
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

  task automatic check(input string what, input int seen, input int expected);
    if (seen != expected) begin
      errors++;
      $display("BENCH FAIL %s: read %0d, expected %0d", what, seen, expected);
    end else begin
      $display("sticky: %s reads %0d", what, seen);
    end
  endtask

  // Inputs change at the falling edge, so every rising edge samples one settled cycle.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      csr_we = 1'b0;
      restart = 1'b0;
      counter_step = '0;
    end
  endtask

  // read a register two edges after its address is set at the pins
  task automatic read(input logic [4:0] address, output logic [15:0] value);
    @(negedge clk);
    csr_addr = address;
    csr_we = 1'b0;
    restart = 1'b0;
    counter_step = '0;
    repeat (2) @(negedge clk);
    value = csr_rdata;
  endtask

  // Write address, and raise restart for one cycle at lag cycles after the clearing
  // cycle. The port samples csr_we at the edge that ends the write's cycle, so the
  // clearing cycle is the one after it.
  task automatic write_with_restart(input logic [4:0] address, input int lag);
    @(negedge clk);
    csr_addr = address;
    csr_we = 1'b1;
    restart = (lag == -1);
    for (int cycle = 0; cycle <= 2; cycle++) begin
      @(negedge clk);
      csr_we = 1'b0;
      restart = (lag == cycle);
    end
    @(negedge clk);
    restart = 1'b0;
  endtask

  task automatic set_sticky();
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
  endtask

  initial begin
    logic [15:0] value;

    // release the reset between edges
    #(period_ns * 3.3);
    rst_n = 1'b1;
    idle(2);

    $display("sticky: reset, restart and clear");
    read(CSR_STATUS, value);
    check("STATUS bit 0 after reset", value[0], 0);
    set_sticky();
    read(CSR_STATUS, value);
    check("STATUS bit 0 after a restart", value[0], 1);
    write_with_restart(CSR_STATUS, -2);
    read(CSR_STATUS, value);
    check("STATUS bit 0 after a clearing write", value[0], 0);

    // sweep the restart across the clearing cycle
    $display("sticky: restart swept across the clearing write");
    write_with_restart(CSR_STATUS, -1);
    read(CSR_STATUS, value);
    check("STATUS bit 0 with the restart one cycle before the clear", value[0], 0);
    write_with_restart(CSR_STATUS, 0);
    read(CSR_STATUS, value);
    check("STATUS bit 0 with the restart in the clearing cycle", value[0], 1);
    write_with_restart(CSR_STATUS, -2);
    read(CSR_STATUS, value);
    check("STATUS bit 0 cleared again", value[0], 0);
    write_with_restart(CSR_STATUS, 1);
    read(CSR_STATUS, value);
    check("STATUS bit 0 with the restart one cycle after the clear", value[0], 1);

    // a restart in the clearing cycle of a set bit keeps it set
    write_with_restart(CSR_STATUS, 0);
    read(CSR_STATUS, value);
    check("STATUS bit 0 set, with the restart in the clearing cycle", value[0], 1);

    // clear another address with the bit set
    $display("sticky: writes to other addresses");
    set_sticky();
    write_with_restart(CSR_CELLS_IN, -2);
    write_with_restart(CSR_INGRESS_OCCUPANCY, -2);
    read(CSR_STATUS, value);
    check("STATUS bit 0 after writes to counter 0 and occupancy", value[0], 1);
    write_with_restart(CSR_STATUS, -2);
    read(CSR_STATUS, value);
    check("STATUS bit 0 after the last clearing write", value[0], 0);

    // check that a counter's clear still wins over an increment in the same cycle
    $display("sticky: counter increment in the clearing cycle");
    @(negedge clk);
    counter_step[CSR_POINTER_RESTARTS] = 8'd3;
    repeat (2) @(negedge clk);
    counter_step[CSR_POINTER_RESTARTS] = 8'd0;
    read(CSR_POINTER_RESTARTS, value);
    check("POINTER_RESTARTS after two steps of 3", value, 6);
    @(negedge clk);
    csr_we = 1'b1;
    counter_step[CSR_POINTER_RESTARTS] = 8'd3;
    @(negedge clk);
    csr_we = 1'b0;
    @(negedge clk);
    counter_step[CSR_POINTER_RESTARTS] = 8'd0;
    read(CSR_POINTER_RESTARTS, value);
    check("POINTER_RESTARTS with an increment in the clearing cycle", value, 0);

    // saturate a counter with the largest step of a cycle, then clear it under a step
    $display("sticky: counter saturated at 0xFFFF");
    @(negedge clk);
    csr_addr = CSR_XBAR_RECEIVED;
    counter_step[CSR_XBAR_RECEIVED] = 8'd8;
    repeat (8200) @(negedge clk);
    counter_step[CSR_XBAR_RECEIVED] = 8'd0;
    read(CSR_XBAR_RECEIVED, value);
    check("XBAR_RECEIVED after 8,200 steps of 8", value, 'hFFFF);
    @(negedge clk);
    csr_we = 1'b1;
    @(negedge clk);
    csr_we = 1'b0;
    counter_step[CSR_XBAR_RECEIVED] = 8'd8;
    @(negedge clk);
    counter_step[CSR_XBAR_RECEIVED] = 8'd0;
    read(CSR_XBAR_RECEIVED, value);
    check("XBAR_RECEIVED saturated, with an increment in the clearing cycle", value, 0);

    idle(2);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
