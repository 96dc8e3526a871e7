// Register port read data across a short switch reset

`timescale 1ns / 1ps

module read_data_reset_tb;

  import switch_tb_pkg::*;

  // The derivative's clock is the fastest that a product runs, and ctl_clk is five of its
  // periods, so the two keep their phase until the bench shifts it.
  localparam real CLK_PERIOD_NS = 6.944;
  localparam real CTL_PERIOD_NS = 34.72;
  localparam int BEAMS = 4;
  localparam int PHASES = 4;
  localparam real RESET_DELAY_NS = 3.0;
  localparam real PULSE_NS = 2.0;
  localparam real STEP_NS = 0.5;
  localparam real FIRST_OFFSET_NS = -11.0;
  localparam real LAST_OFFSET_NS = 8.0;
  localparam int TIMEOUT_CYCLES = 40;
  localparam logic [15:0] WRITTEN = 16'h0055;
  localparam logic [15:0] RESET_VALUE = 16'h0060;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;

  // modem buses, idle
  logic [31:0] dmd_data [BEAMS];
  logic [BEAMS-1:0] dmd_ready;
  logic [31:0] mod_data [BEAMS];
  logic [BEAMS-1:0] mod_first;
  logic [BEAMS-1:0] mod_valid;
  logic [19:0] scan_out;

  // register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;

  cell_switch dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .dmd0_data  (32'd0),
    .dmd0_first (1'b0),
    .dmd0_valid (1'b0),
    .dmd0_ready (dmd_ready[0]),
    .dmd1_data  (32'd0),
    .dmd1_first (1'b0),
    .dmd1_valid (1'b0),
    .dmd1_ready (dmd_ready[1]),
    .dmd2_data  (32'd0),
    .dmd2_first (1'b0),
    .dmd2_valid (1'b0),
    .dmd2_ready (dmd_ready[2]),
    .dmd3_data  (32'd0),
    .dmd3_first (1'b0),
    .dmd3_valid (1'b0),
    .dmd3_ready (dmd_ready[3]),
    .mod0_data  (mod_data[0]),
    .mod0_first (mod_first[0]),
    .mod0_valid (mod_valid[0]),
    .mod0_ready (1'b1),
    .mod1_data  (mod_data[1]),
    .mod1_first (mod_first[1]),
    .mod1_valid (mod_valid[1]),
    .mod1_ready (1'b1),
    .mod2_data  (mod_data[2]),
    .mod2_first (mod_first[2]),
    .mod2_valid (mod_valid[2]),
    .mod2_ready (1'b1),
    .mod3_data  (mod_data[3]),
    .mod3_first (mod_first[3]),
    .mod3_valid (mod_valid[3]),
    .mod3_ready (1'b1),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // Delay the top's switch reset by its propagation in the netlist. A pulse on rst_n that
  // is shorter than this delay has ended before it clears switch_ack, as in the layout.
  logic delayed_top_rst_n;

  assign #(RESET_DELAY_NS) delayed_top_rst_n = dut.u_reset.top_stage;

  initial begin
    force dut.top_rst_n = delayed_top_rst_n;
  end

  // clocks
  // ctl_clk stretches one low phase by ctl_stretch, which moves its edges against clk.
  real ctl_stretch = 0.0;

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  initial begin
    real stretch;
    #7.31;
    forever begin
      #(CTL_PERIOD_NS / 2.0) ctl_clk = 1'b1;
      stretch = ctl_stretch;
      ctl_stretch = 0.0;
      #(CTL_PERIOD_NS / 2.0 + stretch) ctl_clk = 1'b0;
    end
  end

  // run state
  int errors = 0;
  int trials = 0;
  int wake_reads = 0;
  int held_reads = 0;
  real closest_ns = 1.0e9;
  int longest_cycles = 0;

  // Record every change of the switch side's read data and every ctl_clk edge that loads
  // reg_rdata, both by time.
  real data_changes [$];
  real load_edges [$];

  always @(dut.u_register_port.switch_read_data) begin
    data_changes.push_back($realtime);
  end

  always @(posedge ctl_clk) begin
    if (dut.u_register_port.ctl_complete === 1'b1) begin
      load_edges.push_back($realtime);
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("%t BENCH FAIL %s", $realtime, message);
  endtask

  // Hold switch_read_data still from one clk period before each load of reg_rdata to one
  // clk period after it.
  task automatic check_loads(input string trial_name);
    foreach (load_edges[l]) begin
      foreach (data_changes[c]) begin
        real distance;
        real magnitude;
        distance = data_changes[c] - load_edges[l];
        magnitude = distance < 0.0 ? -distance : distance;
        if (magnitude < closest_ns) begin
          closest_ns = magnitude;
        end
        if (distance > -CLK_PERIOD_NS && distance < CLK_PERIOD_NS) begin
          fail($sformatf("switch_read_data changed %+.3f ns from the ctl_clk edge that loaded reg_rdata (%s)",
                         distance, trial_name));
        end
      end
    end
    data_changes.delete();
    load_edges.delete();
  endtask

  // Run one access and return the read data and the ctl_clk cycles that it took
  task automatic access(input bit write, input logic [9:0] address, input logic [15:0] data,
                        output logic [15:0] read_data, output int cycles);
    @(posedge ctl_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    cycles = 0;
    do begin
      @(negedge ctl_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < TIMEOUT_CYCLES);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for the %s of %h", write ? "write" : "read", address));
    end
    while (reg_ack !== 1'b0) begin
      @(negedge ctl_clk);
    end
  endtask

  task automatic wait_idle();
    repeat (12) @(posedge ctl_clk);
    while (dut.u_register_port.switch_up_seen !== 1'b1) begin
      @(posedge ctl_clk);
    end
    repeat (4) @(posedge ctl_clk);
  endtask

  // Time a plain read from the ctl_clk edge after which reg_req rises to the first ctl_clk
  // edge that can see its acknowledge
  task automatic time_acknowledge(output real ack_edge_ns);
    logic [15:0] data;
    int cycles;
    real start;
    real acknowledge;
    access(1'b1, REG_LOW_THRESHOLD, WRITTEN, data, cycles);
    wait_idle();
    start = -1.0;
    acknowledge = -1.0;
    fork
      access(1'b0, REG_LOW_THRESHOLD, 16'd0, data, cycles);
      begin
        @(posedge reg_req);
        start = $realtime;
        @(posedge dut.u_register_port.switch_ack);
        @(posedge ctl_clk);
        acknowledge = $realtime;
      end
    join
    if (data !== WRITTEN) begin
      fail($sformatf("plain read returned %h, expected %h", data, WRITTEN));
    end
    ack_edge_ns = acknowledge - start;
    wait_idle();
    check_loads("plain read");
  endtask

  // Read with a reset pulse offset_ns from the first ctl_clk edge that can see the acknowledge
  task automatic trial(input int phase, input real ack_edge_ns, input real offset_ns);
    logic [15:0] data;
    int cycles;
    real reset_time;
    real acknowledge_time;
    string name;
    name = $sformatf("phase %0d, reset %+.2f ns", phase, offset_ns);
    access(1'b1, REG_LOW_THRESHOLD, WRITTEN, data, cycles);
    wait_idle();
    data_changes.delete();
    load_edges.delete();
    fork
      access(1'b0, REG_LOW_THRESHOLD, 16'd0, data, cycles);
      begin
        @(posedge reg_req);
        #(ack_edge_ns + offset_ns);
        rst_n = 1'b0;
        reset_time = $realtime;
        #(PULSE_NS);
        rst_n = 1'b1;
      end
    join
    wait_idle();
    trials++;
    acknowledge_time = load_edges.size() > 0 ? load_edges[load_edges.size() - 1] : -1.0;
    if (cycles > longest_cycles) begin
      longest_cycles = cycles;
    end
    if (data === WRITTEN && acknowledge_time > reset_time) begin
      wake_reads++;
      $display("%t read: %s, %h acknowledged in the reset's wake, %0d ctl_clk cycles", $realtime,
               name, data, cycles);
    end else if (data === RESET_VALUE) begin
      held_reads++;
      $display("%t read: %s, %h performed after the reset, %0d ctl_clk cycles", $realtime, name, data,
               cycles);
    end else if (data === WRITTEN) begin
      $display("%t read: %s, %h acknowledged before the reset, %0d ctl_clk cycles", $realtime, name, data,
               cycles);
    end else begin
      fail($sformatf("reg_rdata read %h, neither %h from before the reset nor %h after it (%s)", data,
                     WRITTEN, RESET_VALUE, name));
    end
    check_loads(name);
  endtask

  initial begin
    real ack_edge_ns;
    $timeformat(-9, 2, " ns", 12);

    // reset both domains
    #1.5;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #2.1;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    while (dmd_ready !== 4'hF) begin
      @(posedge clk);
    end
    wait_idle();
    $display("%t read: reset done, rst_n pulse %.1f ns, its propagation %.1f ns", $realtime, PULSE_NS,
             RESET_DELAY_NS);

    // sweep the pulse across the acknowledge's first ctl_clk edge at each phase of ctl_clk
    for (int phase = 0; phase < PHASES; phase++) begin
      time_acknowledge(ack_edge_ns);
      $display("%t read: phase %0d, acknowledge first seen %.3f ns after reg_req rises", $realtime, phase,
               ack_edge_ns);
      for (int step = 0; FIRST_OFFSET_NS + step * STEP_NS <= LAST_OFFSET_NS; step++) begin
        trial(phase, ack_edge_ns, FIRST_OFFSET_NS + step * STEP_NS);
      end
      @(posedge ctl_clk);
      ctl_stretch = CLK_PERIOD_NS / PHASES;
      repeat (2) @(posedge ctl_clk);
    end

    $display("read: %0d trials, %0d reads acknowledged in a reset's wake, %0d performed after the reset",
             trials, wake_reads, held_reads);
    $display("read: closest change of switch_read_data to a reg_rdata load %.3f ns, longest access %0d ctl_clk cycles",
             closest_ns, longest_cycles);
    if (wake_reads == 0) begin
      fail("no read was acknowledged in a reset's wake, so the sweep missed the case");
    end
    if (held_reads == 0) begin
      fail("no read was held over a reset, so the sweep missed the case");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
