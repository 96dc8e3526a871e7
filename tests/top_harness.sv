// Top harness of the directed benches

`timescale 1ns / 1ps

module top_harness;

  import switch_tb_pkg::*;

  localparam int BEAMS = 4;

  // clocks and resets
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  real period_ns = 7.8125;
  real ctl_period_ns = 34.72;

  // modem buses
  logic [31:0] dmd_data [BEAMS];
  logic dmd_first [BEAMS];
  logic dmd_valid [BEAMS];
  logic dmd_ready [BEAMS];
  logic [31:0] mod_data [BEAMS];
  logic mod_first [BEAMS];
  logic mod_valid [BEAMS];
  logic mod_ready [BEAMS];

  // register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic [19:0] scan_out;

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
    .mod0_ready (mod_ready[0]),
    .mod1_data  (mod_data[1]),
    .mod1_first (mod_first[1]),
    .mod1_valid (mod_valid[1]),
    .mod1_ready (mod_ready[1]),
    .mod2_data  (mod_data[2]),
    .mod2_first (mod_first[2]),
    .mod2_valid (mod_valid[2]),
    .mod2_ready (mod_ready[2]),
    .mod3_data  (mod_data[3]),
    .mod3_first (mod_first[3]),
    .mod3_valid (mod_valid[3]),
    .mod3_ready (mod_ready[3]),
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

  // cells to send and cells delivered
  typedef struct {
    logic [31:0] header;
    logic [31:0] tag;
  } cell_t;

  typedef struct {
    int source;
    int serial;
    logic cell_class;
    longint cycle;
  } arrival_t;

  cell_t send_queue [BEAMS][$];
  arrival_t delivered [BEAMS][$];
  int taken [BEAMS];
  int word_index [BEAMS];
  int mod_index [BEAMS];
  logic [31:0] mod_words [BEAMS][16];
  longint mod_start [BEAMS];
  int last_sequence [BEAMS][BEAMS][2];

  // Cycle n is the n-th cycle after the switch reset, counted from 0.
  bit started = 1'b0;
  longint cycle = 0;
  longint request_cycle = 0;
  longint ack_cycle = 0;
  int errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Start the controller clock 7.31 ns late so that its edges never line up with clk.
  initial begin
    #7.31;
    forever begin
      #(ctl_period_ns / 2.0) ctl_clk = ~ctl_clk;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endtask

  // Tag in word 1: source, class and sequence, and every later word follows from it.
  function automatic cell_t user_cell(int source, int serial, int beam, logic cell_class);
    cell_t item;
    item.header = header_encode(cell_class, 4'(1 << beam), 3'd0, TYPE_USER, 16'(serial));
    item.tag = {4'hC, 2'(source), cell_class, 1'b0, 24'(serial)};
    return item;
  endfunction

  function automatic logic [31:0] cell_word(cell_t item, int index);
    if (index == 0) begin
      return item.header;
    end
    if (index == 1) begin
      return item.tag;
    end
    return payload_word(item.tag, index);
  endfunction

  // The first cycle with every dmd_ready high is cycle 1.
  always @(negedge clk) begin
    if (!started && rst_n === 1'b1 && dmd_ready[0] === 1'b1 && dmd_ready[1] === 1'b1
        && dmd_ready[2] === 1'b1 && dmd_ready[3] === 1'b1) begin
      started = 1'b1;
      cycle = 1;
    end
  end

  // Demodulators send their queues back to back, and modulators are checked word by word.
  always @(posedge clk) begin
    longint ended;
    ended = cycle;
    if (started) begin
      cycle = cycle + 1;
    end

    for (int p = 0; p < BEAMS; p++) begin
      if (dmd_valid[p] === 1'b1 && dmd_ready[p] === 1'b1) begin
        if (word_index[p] == 15) begin
          word_index[p] = 0;
          void'(send_queue[p].pop_front());
          taken[p]++;
        end else begin
          word_index[p]++;
        end
      end
      if (send_queue[p].size() > 0) begin
        dmd_valid[p] <= 1'b1;
        dmd_first[p] <= (word_index[p] == 0);
        dmd_data[p] <= cell_word(send_queue[p][0], word_index[p]);
      end else begin
        dmd_valid[p] <= 1'b0;
        dmd_first[p] <= 1'b0;
        dmd_data[p] <= '0;
      end
    end

    for (int b = 0; b < BEAMS; b++) begin
      if (started && mod_valid[b] === 1'b1 && mod_ready[b] === 1'b1) begin
        if ((mod_first[b] === 1'b1) != (mod_index[b] == 0)) begin
          fail($sformatf("modulator %0d: first flag %b on word %0d", b, mod_first[b], mod_index[b]));
          mod_index[b] = mod_first[b] === 1'b1 ? 0 : mod_index[b];
        end
        if (mod_index[b] == 0) begin
          mod_start[b] = ended;
        end
        mod_words[b][mod_index[b]] = mod_data[b];
        if (mod_index[b] == 15) begin
          mod_index[b] = 0;
          cell_arrived(b);
        end else begin
          mod_index[b]++;
        end
      end
    end
  end

  // check a whole cell at a modulator and log its source and sequence
  task automatic cell_arrived(input int beam);
    logic [31:0] fixed;
    logic [31:0] tag;
    arrival_t arrival;
    int source;
    int cell_class;
    tag = mod_words[beam][1];
    if (header_decode(mod_words[beam][0], fixed) != 0 || !fixed[27 + beam] || tag[31:28] != 4'hC) begin
      fail($sformatf("modulator %0d: cell with header %h and tag %h was not sent to it", beam,
                     mod_words[beam][0], tag));
      return;
    end
    for (int k = 2; k < 16; k++) begin
      if (mod_words[beam][k] !== payload_word(tag, k)) begin
        fail($sformatf("modulator %0d: word %0d of the cell tagged %h reads %h", beam, k, tag,
                       mod_words[beam][k]));
        return;
      end
    end
    source = int'(tag[27:26]);
    cell_class = int'(tag[25]);
    arrival.source = source;
    arrival.serial = int'(tag[23:0]);
    arrival.cell_class = tag[25];
    arrival.cycle = mod_start[beam];
    if (arrival.serial <= last_sequence[beam][source][cell_class]) begin
      fail($sformatf("modulator %0d: cell %0d of port %0d after cell %0d", beam, arrival.serial,
                     source, last_sequence[beam][source][cell_class]));
    end
    last_sequence[beam][source][cell_class] = arrival.serial;
    delivered[beam].push_back(arrival);
  endtask

  // waiting

  task automatic wait_cycle(input longint target);
    do begin
      @(negedge clk);
    end while (!started || cycle < target);
  endtask

  task automatic wait_cycles(input int count);
    wait_cycle(cycle + count);
  endtask

  // Hold both domains in reset and empty the demodulator queues, which may then be filled.
  task automatic begin_reset();
    @(negedge clk);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    started = 1'b0;
    for (int p = 0; p < BEAMS; p++) begin
      send_queue[p].delete();
      delivered[p].delete();
      taken[p] = 0;
      word_index[p] = 0;
      mod_index[p] = 0;
      mod_ready[p] = 1'b1;
      for (int s = 0; s < BEAMS; s++) begin
        last_sequence[p][s] = '{-1, -1};
      end
    end
    repeat (8) @(posedge clk);
  endtask

  // Release both resets away from a clk edge and wait for cycle 1.
  task automatic end_reset();
    #(period_ns * 0.27);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (20) begin
      if (!started) begin
        @(negedge clk);
      end
    end
    if (!started) begin
      fail("the ports did not raise dmd_ready within 20 cycles of the reset");
      $display("BENCH FAIL %0d checks failed", errors);
      $finish;
    end
  endtask

  // Four-phase register access; the clk cycles of the request and of the acknowledge are kept.
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [15:0] data,
                            output logic [15:0] read_data);
    int waited;
    @(posedge ctl_clk);
    while (reg_ack !== 1'b0) begin
      @(posedge ctl_clk);
    end
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    request_cycle = cycle;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    ack_cycle = cycle;
    read_data = reg_rdata;
    reg_req <= 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for the %s of %h", write ? "write" : "read", address));
      return;
    end
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stayed high after the %s of %h", write ? "write" : "read", address));
    end
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [15:0] data);
    logic [15:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic read_counter(input int port, input int number, output int value);
    logic [15:0] data;
    reg_access(1'b0, counter_address(port, number), 16'd0, data);
    value = int'(data);
  endtask

  initial begin
    for (int p = 0; p < BEAMS; p++) begin
      dmd_data[p] = '0;
      dmd_first[p] = 1'b0;
      dmd_valid[p] = 1'b0;
      mod_ready[p] = 1'b1;
      taken[p] = 0;
      word_index[p] = 0;
      mod_index[p] = 0;
      for (int s = 0; s < BEAMS; s++) begin
        last_sequence[p][s] = '{-1, -1};
      end
    end
  end

endmodule
