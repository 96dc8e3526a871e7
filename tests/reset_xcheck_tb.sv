// Reset X check of the top

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_HALF_NS = 4.34;
  localparam real CTL_HALF_NS = 17.36;
  localparam int BEAMS = 4;

  // clocks and resets
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n;
  logic ctl_rst_n;

  // modem buses, idle
  logic [31:0] dmd0_data = '0;
  logic [31:0] dmd1_data = '0;
  logic [31:0] dmd2_data = '0;
  logic [31:0] dmd3_data = '0;
  logic dmd0_first = 1'b0;
  logic dmd1_first = 1'b0;
  logic dmd2_first = 1'b0;
  logic dmd3_first = 1'b0;
  logic dmd0_valid = 1'b0;
  logic dmd1_valid = 1'b0;
  logic dmd2_valid = 1'b0;
  logic dmd3_valid = 1'b0;
  logic dmd0_ready;
  logic dmd1_ready;
  logic dmd2_ready;
  logic dmd3_ready;
  logic [31:0] mod0_data;
  logic [31:0] mod1_data;
  logic [31:0] mod2_data;
  logic [31:0] mod3_data;
  logic mod0_first;
  logic mod1_first;
  logic mod2_first;
  logic mod3_first;
  logic mod0_valid;
  logic mod1_valid;
  logic mod2_valid;
  logic mod3_valid;
  logic mod0_ready = 1'b1;
  logic mod1_ready = 1'b1;
  logic mod2_ready = 1'b1;
  logic mod3_ready = 1'b1;

  // register port, idle
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;

  // test pins in functional mode
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  cell_switch dut (.*);

  // run state
  int idle_cycles = 6500;
  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;
  longint cycle = 0;

  // outputs by beam
  logic [BEAMS-1:0] dmd_ready;
  logic [BEAMS-1:0] mod_valid;
  logic [BEAMS-1:0] mod_first;
  logic [31:0] mod_data [BEAMS];

  assign dmd_ready = {dmd3_ready, dmd2_ready, dmd1_ready, dmd0_ready};
  assign mod_valid = {mod3_valid, mod2_valid, mod1_valid, mod0_valid};
  assign mod_first = {mod3_first, mod2_first, mod1_first, mod0_first};
  assign mod_data = '{mod0_data, mod1_data, mod2_data, mod3_data};

  // clocks
  initial begin
    forever begin
      #(CLK_HALF_NS) clk = ~clk;
    end
  end

  // Start the controller clock off the switch clock's edges, so that no check meets an edge.
  initial begin
    #7.31;
    forever begin
      #(CTL_HALF_NS) ctl_clk = ~ctl_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic unknown(input string name, input logic [31:0] value);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR cycle %0d: %s is %0b", $realtime, cycle, name, value);
    end
  endtask

  // check the outputs
  task automatic check_outputs();
    checks++;
    for (int b = 0; b < BEAMS; b++) begin
      if ($isunknown(dmd_ready[b])) begin
        unknown($sformatf("dmd%0d_ready", b), 32'(dmd_ready[b]));
      end
      if ($isunknown(mod_valid[b])) begin
        unknown($sformatf("mod%0d_valid", b), 32'(mod_valid[b]));
      end
      if ($isunknown(mod_first[b])) begin
        unknown($sformatf("mod%0d_first", b), 32'(mod_first[b]));
      end
      if (mod_valid[b] === 1'b1 && $isunknown(mod_data[b])) begin
        unknown($sformatf("mod%0d_data with mod%0d_valid high", b, b), mod_data[b]);
      end
    end
    if ($isunknown(reg_ack)) begin
      unknown("reg_ack", 32'(reg_ack));
    end
    if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      unknown("reg_rdata with reg_ack high", 32'(reg_rdata));
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge ctl_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    // Assert both resets after time 0, so that the fall from X is an edge.
    #1.5;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    $display("%t xcheck: both resets asserted, registers and SRAMs unknown", $realtime);

    // Allow reg_ack three controller cycles to fall, as the interface gives it.
    repeat (3) @(posedge ctl_clk);
    #1;
    checking = 1'b1;
    $display("%t xcheck: checking control outputs from here on", $realtime);
    repeat (16) @(posedge clk);

    // release the switch reset, then the controller's
    #2.1;
    rst_n = 1'b1;
    $display("%t xcheck: rst_n released", $realtime);
    repeat (3) @(posedge ctl_clk);
    #3.3;
    ctl_rst_n = 1'b1;
    $display("%t xcheck: ctl_rst_n released", $realtime);

    // run idle for three frames
    for (int done = 0; done < idle_cycles; done += 2048) begin
      repeat ((idle_cycles - done < 2048) ? idle_cycles - done : 2048) @(posedge clk);
      $display("%t xcheck: %0d idle cycles, %0d checks, %0d unknown", $realtime,
               (idle_cycles - done < 2048) ? idle_cycles : done + 2048, checks, errors);
    end

    if (errors != 0) begin
      $error("xcheck: %0d unknown control or valid data outputs", errors);
      $display("XCHECK FAIL");
    end else if (dmd_ready !== 4'hF) begin
      $error("xcheck: dmd_ready is %b after the resets, expected 1111", dmd_ready);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
