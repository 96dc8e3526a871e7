// Short switch resets under traffic

`timescale 1ns / 1ps

module short_reset_tb;

  import switch_tb_pkg::*;

  localparam int BEAMS = 4;
  localparam int RESETS = 32;
  localparam int RESUME_CYCLES = 300;
  localparam int RESUME_CELLS = 2;
  localparam int RATE_CYCLES = 1600;
  localparam int RATE_CELLS = 98;
  localparam real CTL_HALF_NS = 17.36;

  // low times of the reset pulses, from far below a clock period to about eight cycles
  localparam int WIDTHS = 16;
  localparam real WIDTH_NS [WIDTHS] = '{0.05, 0.1, 0.3, 0.7, 1.5, 2.5, 3.5, 4.5, 6.0, 7.5, 9.0,
                                       12.0, 18.0, 27.0, 40.0, 60.0};

  // In test mode rst_n bypasses the reset synchronizers, so a pulse shorter than a
  // period can reach the registers between two edges and meet none.
  real period_ns = 7.8125;
  logic test_mode = 1'b0;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n;
  logic ctl_rst_n;

  // modem buses
  logic [31:0] dmd_data [BEAMS];
  logic [BEAMS-1:0] dmd_first = '0;
  logic [BEAMS-1:0] dmd_valid = '0;
  logic [BEAMS-1:0] dmd_ready;
  logic [31:0] mod_data [BEAMS];
  logic [BEAMS-1:0] mod_first;
  logic [BEAMS-1:0] mod_valid;
  logic [19:0] scan_out;
  logic reg_ack;
  logic [15:0] reg_rdata;

  cell_switch dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .dmd0_data  (dmd_data[0]),
    .dmd0_first (dmd_first[0]),
    .dmd0_valid (dmd_valid[0]),
    .dmd0_ready (dmd_ready[0]),
    .dmd1_data  (dmd_data[1]),
    .dmd1_first (dmd_first[1]),
    .dmd1_valid (dmd_valid[1]),
    .dmd1_ready (dmd_ready[1]),
    .dmd2_data  (dmd_data[2]),
    .dmd2_first (dmd_first[2]),
    .dmd2_valid (dmd_valid[2]),
    .dmd2_ready (dmd_ready[2]),
    .dmd3_data  (dmd_data[3]),
    .dmd3_first (dmd_first[3]),
    .dmd3_valid (dmd_valid[3]),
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
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (16'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // run state
  int errors = 0;
  bit traffic_on = 1'b0;
  int shift = 1;
  int word_index [BEAMS];
  int cells_sent [BEAMS];
  int cells_delivered [BEAMS];
  int wrong_beam [BEAMS];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test_mode=%b", test_mode));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #7.31;
    forever begin
      #(CTL_HALF_NS) ctl_clk = ~ctl_clk;
    end
  end

  // Offer a word on every port in every cycle. Port p sends high-class cells to beam
  // p + shift, so that every beam takes the full line rate of one port.
  always @(posedge clk) begin
    for (int p = 0; p < BEAMS; p++) begin
      logic [3:0] bitmap;
      logic [15:0] label;
      if (dmd_valid[p] && dmd_ready[p] === 1'b1) begin
        word_index[p] = (word_index[p] + 1) % 16;
        if (word_index[p] == 0) begin
          cells_sent[p]++;
        end
      end
      bitmap = 4'(1 << ((p + shift) % BEAMS));
      label = 16'(cells_sent[p]);
      dmd_valid[p] <= traffic_on;
      dmd_first[p] <= word_index[p] == 0;
      dmd_data[p] <= (word_index[p] == 0) ? header_encode(1'b1, bitmap, 3'(cells_sent[p]), TYPE_USER, label)
                                          : payload_word({16'(p), label}, word_index[p]);
    end
  end

  // Count the cells that reach each modulator, by their word 0.
  always @(posedge clk) begin
    for (int b = 0; b < BEAMS; b++) begin
      if (mod_valid[b] === 1'b1 && mod_first[b] === 1'b1) begin
        cells_delivered[b]++;
        if (mod_data[b][27 + b] !== 1'b1) begin
          wrong_beam[b]++;
        end
      end
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endtask

  // Wait until every beam has delivered a number of cells more than at the call.
  task automatic wait_cells(input int cells, input int limit, output int waited);
    int start [BEAMS];
    bit done;
    start = cells_delivered;
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      for (int b = 0; b < BEAMS; b++) begin
        if (cells_delivered[b] - start[b] < cells) begin
          done = 1'b0;
        end
      end
    end
    if (!done) begin
      for (int b = 0; b < BEAMS; b++) begin
        if (cells_delivered[b] - start[b] < cells) begin
          fail($sformatf("beam %0d delivered %0d cells in %0d cycles, expected %0d",
                         b, cells_delivered[b] - start[b], limit, cells));
        end
      end
    end
  endtask

  initial begin
    int waited;
    int delivered [BEAMS];
    real width;
    real phase;
    $timeformat(-9, 3, " ns", 12);
    for (int p = 0; p < BEAMS; p++) begin
      dmd_data[p] = '0;
    end

    // reset both domains
    #1.5;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    traffic_on = 1'b1;
    wait_cells(4, 2 * RESUME_CYCLES, waited);
    $display("%t short_reset: traffic on every beam, period %0.4f ns, test_mode %b", $realtime, period_ns,
             test_mode);

    // Pulse rst_n low at a new phase of the clock each time, a few cells apart.
    for (int r = 0; r < RESETS; r++) begin
      repeat (80 + 37 * (r % 7)) @(posedge clk);
      width = WIDTH_NS[r % WIDTHS];
      phase = period_ns * (real'((7 * r) % 16) + 0.25) / 16.0;
      #(phase);
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
      shift = 1 + r % 3;
      wait_cells(RESUME_CELLS, RESUME_CYCLES, waited);
      $display("%t short_reset: reset %0d, %0.3f ns low at %0.3f ns after an edge, traffic back on every beam in %0d cycles",
               $realtime, r, width, phase, waited);
    end

    // full line rate after the last reset
    wait_cells(4, RESUME_CYCLES, waited);
    delivered = cells_delivered;
    repeat (RATE_CYCLES) @(posedge clk);
    for (int b = 0; b < BEAMS; b++) begin
      if (cells_delivered[b] - delivered[b] < RATE_CELLS) begin
        fail($sformatf("beam %0d delivered %0d cells in %0d cycles, expected %0d",
                       b, cells_delivered[b] - delivered[b], RATE_CYCLES, RATE_CELLS));
      end
      if (wrong_beam[b] != 0) begin
        fail($sformatf("beam %0d sent %0d cells addressed to other beams", b, wrong_beam[b]));
      end
    end
    $display("short_reset: %0d resets, cells delivered %0d %0d %0d %0d", RESETS,
             cells_delivered[0], cells_delivered[1], cells_delivered[2], cells_delivered[3]);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
