// Scan shift check of a placed netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  // 4 chains for the partition, 20 for the top
  parameter int CHAINS = 4;

  localparam real HALF_PERIOD_NS = 20.0;
  localparam int PATTERN_BITS = 96;
  localparam int TAIL_BITS = 8;

  // each clock runs alone from one tick, switched while the tick is low
  logic tick = 1'b0;
  logic clk_run = 1'b0;
  logic ctl_clk_run = 1'b0;
  wire clk = tick & clk_run;
  wire ctl_clk = tick & ctl_clk_run;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // tie the functional inputs low
  if (CHAINS == 4) begin : g_partition
    beam_port dut (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .test_mode          (test_mode),
      .scan_in            (scan_in),
      .scan_out           (scan_out),
      .dmd_data           (32'd0),
      .dmd_first          (1'b0),
      .dmd_valid          (1'b0),
      .dmd_ready          (),
      .mod_data           (),
      .mod_first          (),
      .mod_valid          (),
      .mod_ready          (1'b0),
      .xbar_tx_data       (),
      .xbar_tx_valid      (),
      .xbar_tx_first      (),
      .xbar_rx_data       (64'd0),
      .xbar_rx_valid      (1'b0),
      .xbar_rx_first      (1'b0),
      .voq_valid          (),
      .voq_bitmap         (),
      .grant_valid        (1'b0),
      .grant_queue        (3'd0),
      .grant_bitmap       (4'd0),
      .slot_sync          (1'b0),
      .egress_xoff        (),
      .bod_valid          (),
      .bod_slots          (),
      .bod_beam           (),
      .bod_class          (),
      .cfg_enable         (1'b0),
      .cfg_low_threshold  (8'd0),
      .cfg_egress_reserve (7'd0),
      .cfg_inject_single  (1'b0),
      .cfg_inject_double  (1'b0),
      .cfg_inject_bit     (4'd0),
      .csr_addr           (5'd0),
      .csr_we             (1'b0),
      .csr_rdata          ()
    );
  end else begin : g_top
    cell_switch dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .ctl_clk    (ctl_clk),
      .ctl_rst_n  (rst_n),
      .dmd0_data  (32'd0),
      .dmd0_first (1'b0),
      .dmd0_valid (1'b0),
      .dmd0_ready (),
      .dmd1_data  (32'd0),
      .dmd1_first (1'b0),
      .dmd1_valid (1'b0),
      .dmd1_ready (),
      .dmd2_data  (32'd0),
      .dmd2_first (1'b0),
      .dmd2_valid (1'b0),
      .dmd2_ready (),
      .dmd3_data  (32'd0),
      .dmd3_first (1'b0),
      .dmd3_valid (1'b0),
      .dmd3_ready (),
      .mod0_data  (),
      .mod0_first (),
      .mod0_valid (),
      .mod0_ready (1'b0),
      .mod1_data  (),
      .mod1_first (),
      .mod1_valid (),
      .mod1_ready (1'b0),
      .mod2_data  (),
      .mod2_first (),
      .mod2_valid (),
      .mod2_ready (1'b0),
      .mod3_data  (),
      .mod3_first (),
      .mod3_valid (),
      .mod3_ready (1'b0),
      .reg_req    (1'b0),
      .reg_we     (1'b0),
      .reg_addr   (10'd0),
      .reg_wdata  (16'd0),
      .reg_ack    (),
      .reg_rdata  (),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  // chain lengths and clocks from the layout flow
  int length [CHAINS];
  string clock_name [CHAINS];
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;

  initial begin
    forever begin
      #(HALF_PERIOD_NS) tick = ~tick;
    end
  end

  // Feed zeros to fill the chain, then the pattern, then zeros.
  function automatic logic shift_bit(int c, int k);
    if (k < length[c] || k >= length[c] + PATTERN_BITS) begin
      return 1'b0;
    end
    return pattern[c][k - length[c]];
  endfunction

  // Set bit 0 of each pattern, so that an off-by-one length fails at the first one.
  function automatic bit [PATTERN_BITS-1:0] make_pattern(int c);
    bit [15:0] lfsr;
    bit [PATTERN_BITS-1:0] bits;
    lfsr = 16'hACE1 ^ 16'(c * 16'h1F3D);
    for (int k = 0; k < PATTERN_BITS; k++) begin
      bits[k] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    bits[0] = 1'b1;
    return bits;
  endfunction

  // Shift the chains of one clock with the other clock held low, so that a chain that
  // takes a flop of the other clock fails.
  task automatic shift_chains(string name);
    int chains = 0;
    int longest = 0;
    int total;
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (clock_name[c] == name) begin
        chains++;
        if (length[c] > longest) begin
          longest = length[c];
        end
      end
    end
    if (chains == 0) begin
      return;
    end
    total = 2 * longest + PATTERN_BITS + TAIL_BITS;
    @(negedge tick);
    clk_run = (name == "clk");
    ctl_clk_run = (name == "ctl_clk");
    $display("scan: %0d chains on %s alone, longest %0d flops, %0d shifts with scan_en and test_mode high",
             chains, name, longest, total);
    for (int k = 0; k <= total; k++) begin
      @(negedge tick);
      for (int c = 0; c < CHAINS; c++) begin
        if (clock_name[c] != name) begin
          continue;
        end
        if (k >= length[c] && k - length[c] <= length[c] + PATTERN_BITS + TAIL_BITS) begin
          expected = shift_bit(c, k - length[c]);
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 3) begin
              $display("scan: chain %0d after %0d shifts on %s gives %b, expected %b", c, k, name,
                       scan_out[c], expected);
            end
          end
        end
        scan_in[c] = shift_bit(c, k);
      end
      if (k > 0 && k % 256 == 0) begin
        $display("scan: %0d of %0d shifts on %s", k, total, name);
      end
    end
    scan_in = '0;
  endtask

  initial begin
    // read the chain lengths and clocks
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c]) || length[c] < 1) begin
        $error("scan: no length given for chain %0d", c);
        $display("SCAN FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("chain_clock_%0d=%%s", c), clock_name[c])
          || !(clock_name[c] == "clk" || (CHAINS > 4 && clock_name[c] == "ctl_clk"))) begin
        $error("scan: no clock of this level given for chain %0d", c);
        $display("SCAN FAIL");
        $finish;
      end
      pattern[c] = make_pattern(c);
      mismatches[c] = 0;
    end

    // shift and compare, one clock at a time
    shift_chains("clk");
    shift_chains("ctl_clk");

    // report each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        $display("scan: chain %0d passed, %0d flops on %s, pattern out after exactly %0d shifts", c,
                 length[c], clock_name[c], length[c]);
      end else begin
        errors++;
        $error("scan: chain %0d failed, %0d mismatches against %0d flops on %s", c, mismatches[c],
               length[c], clock_name[c]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
