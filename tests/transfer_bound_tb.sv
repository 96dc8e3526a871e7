// Transfer bound check of the top

`timescale 1ns / 1ps

module transfer_bound_tb;

  import switch_tb_pkg::*;

  localparam real CLK_HALF_NS = 4.34;
  localparam real CTL_HALF_NS = 17.36;
  localparam int BEAMS = 4;
  localparam int TIMEOUT_CYCLES = 400;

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
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // Find word 0 at bank 0 address 4c of IB and at address 8c of ES, for cell c.
  // The SRAM wrappers' ports are sampled, since the 144 MHz derivative builds a bank of two macros.
  logic [BEAMS-1:0] ib_read_word0;
  logic [BEAMS-1:0] es_write_word0;

  assign ib_read_word0[0] = dut.u_port0.u_buffer.g_bank[0].u_sram.enable
                            && !dut.u_port0.u_buffer.g_bank[0].u_sram.write
                            && dut.u_port0.u_buffer.g_bank[0].u_sram.address[1:0] == 2'd0;
  assign ib_read_word0[1] = dut.u_port1.u_buffer.g_bank[0].u_sram.enable
                            && !dut.u_port1.u_buffer.g_bank[0].u_sram.write
                            && dut.u_port1.u_buffer.g_bank[0].u_sram.address[1:0] == 2'd0;
  assign ib_read_word0[2] = dut.u_port2.u_buffer.g_bank[0].u_sram.enable
                            && !dut.u_port2.u_buffer.g_bank[0].u_sram.write
                            && dut.u_port2.u_buffer.g_bank[0].u_sram.address[1:0] == 2'd0;
  assign ib_read_word0[3] = dut.u_port3.u_buffer.g_bank[0].u_sram.enable
                            && !dut.u_port3.u_buffer.g_bank[0].u_sram.write
                            && dut.u_port3.u_buffer.g_bank[0].u_sram.address[1:0] == 2'd0;

  assign es_write_word0[0] = dut.u_port0.u_egress.u_es.enable
                             && dut.u_port0.u_egress.u_es.write
                             && dut.u_port0.u_egress.u_es.address[2:0] == 3'd0;
  assign es_write_word0[1] = dut.u_port1.u_egress.u_es.enable
                             && dut.u_port1.u_egress.u_es.write
                             && dut.u_port1.u_egress.u_es.address[2:0] == 3'd0;
  assign es_write_word0[2] = dut.u_port2.u_egress.u_es.enable
                             && dut.u_port2.u_egress.u_es.write
                             && dut.u_port2.u_egress.u_es.address[2:0] == 3'd0;
  assign es_write_word0[3] = dut.u_port3.u_egress.u_es.enable
                             && dut.u_port3.u_egress.u_es.write
                             && dut.u_port3.u_egress.u_es.address[2:0] == 3'd0;

  // run state
  int limit = 7;
  int errors = 0;
  int worst = 0;
  int measured = 0;
  longint edges = 0;
  longint read_edge [BEAMS];
  longint write_edge [BEAMS];

  initial begin
    forever begin
      #(CLK_HALF_NS) clk = ~clk;
    end
  end

  initial begin
    #7.31;
    forever begin
      #(CTL_HALF_NS) ctl_clk = ~ctl_clk;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // Sample the SRAM pins between edges, for the next edge.
  always @(negedge clk) begin
    for (int p = 0; p < BEAMS; p++) begin
      if (ib_read_word0[p] === 1'b1 && read_edge[p] < 0) begin
        read_edge[p] = edges + 1;
      end
      if (es_write_word0[p] === 1'b1 && write_edge[p] < 0) begin
        write_edge[p] = edges + 1;
      end
    end
  end

  task automatic fail(input string message);
    errors++;
    $error("transfer: %s", message);
  endtask

  task automatic clear_marks();
    for (int p = 0; p < BEAMS; p++) begin
      read_edge[p] = -1;
      write_edge[p] = -1;
    end
  endtask

  // send one high-class cell
  task automatic send_cell(input int source, input logic [3:0] bitmap, input logic [15:0] label);
    for (int k = 0; k < 16; k++) begin
      @(negedge clk);
      dmd_valid[source] = 1'b1;
      dmd_first[source] = (k == 0);
      dmd_data[source] = (k == 0) ? header_encode(1'b1, bitmap, 3'd0, TYPE_USER, label)
                                  : payload_word({16'hC0DE, label}, k);
      @(posedge clk);
      while (dmd_ready[source] !== 1'b1) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    dmd_valid[source] = 1'b0;
    dmd_first[source] = 1'b0;
  endtask

  // time word 0 of a cell alone in the switch
  task automatic measure(input int source, input logic [3:0] bitmap);
    int waited;
    bit done;
    int latency;
    clear_marks();
    send_cell(source, bitmap, 16'(measured));
    waited = 0;
    done = 1'b0;
    while (!done && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
      done = read_edge[source] >= 0;
      for (int d = 0; d < BEAMS; d++) begin
        if (bitmap[d] && write_edge[d] < 0) begin
          done = 1'b0;
        end
      end
    end
    if (read_edge[source] < 0) begin
      fail($sformatf("port %0d never read word 0 of the cell for %b", source, bitmap));
      return;
    end
    for (int d = 0; d < BEAMS; d++) begin
      if (!bitmap[d]) begin
        continue;
      end
      if (write_edge[d] < 0) begin
        fail($sformatf("port %0d never wrote word 0 of the cell from port %0d", d, source));
        continue;
      end
      latency = int'(write_edge[d] - read_edge[source]);
      measured++;
      if (latency > worst) begin
        worst = latency;
      end
      if (latency < 1 || latency > limit) begin
        fail($sformatf("port %0d to %0d: IB read at edge %0d, ES write at edge %0d, %0d cycles, bound %0d",
                       source, d, read_edge[source], write_edge[d], latency, limit));
      end else begin
        $display("transfer: port %0d to %0d: IB read at edge %0d, ES write at edge %0d, %0d cycles",
                 source, d, read_edge[source], write_edge[d], latency);
      end
    end

    // let the cell drain before the next one
    repeat (64) @(posedge clk);
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("limit=%d", limit));
    for (int p = 0; p < BEAMS; p++) begin
      dmd_data[p] = '0;
    end
    clear_marks();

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
    $display("%t transfer: reset done, bound %0d cycles", $realtime, limit);

    // one cell at a time, every source to every beam, then to all four
    for (int source = 0; source < BEAMS; source++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        measure(source, 4'(1 << beam));
      end
      measure(source, 4'hF);
    end

    $display("transfer: %0d transfers measured, longest %0d cycles, bound %0d", measured, worst, limit);
    if (errors == 0 && measured == 2 * BEAMS * BEAMS) begin
      $display("TRANSFER PASS");
    end else begin
      if (measured != 2 * BEAMS * BEAMS) begin
        $error("transfer: %0d of %0d transfers measured", measured, 2 * BEAMS * BEAMS);
      end
      $display("TRANSFER FAIL");
    end
    $finish;
  end

endmodule
