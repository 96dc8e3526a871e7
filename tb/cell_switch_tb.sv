// Cell switch testbench

`timescale 1ns / 1ps

module cell_switch_tb;

  import switch_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n;
  logic ctl_rst_n;
  real clk_period_ns = 8.68;
  real ctl_period_ns = 34.72;
  string test_name = "workload";

  // modem buses, one entry per beam
  logic [31:0] dmd_data [4];
  logic dmd_first [4];
  logic dmd_valid [4];
  logic dmd_ready [4];
  logic [31:0] mod_data [4];
  logic mod_first [4];
  logic mod_valid [4];
  logic mod_ready [4];

  // register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;

  logic test_mode = 1'b0;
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
    .test_mode  (test_mode),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // cells offered to a demodulator bus
  typedef struct {
    logic [31:0] header;
    logic [31:0] word1;
    logic [31:0] tag;
    int length;
    bit stray;
    logic [3:0] must;
    logic [3:0] never;
    int latency_limit;
  } send_t;

  // cells the switch has taken whole
  typedef struct {
    int source;
    int serial;
    int epoch;
    logic [31:0] header;
    logic [3:0] bitmap;
    logic cell_class;
    logic [2:0] channel;
    logic [3:0] delivered;
    logic [3:0] must;
    logic [3:0] never;
    int latency_limit;
    longint sent_cycle;
    longint delivered_cycle;
  } record_t;

  // run state
  int error_count = 0;
  longint cycle = 0;
  longint frame_start_cycle = 0;
  longint last_activity_cycle = 0;
  int epoch = 0;
  bit in_reset = 1'b1;
  bit checks_armed = 1'b0;
  int ready_holdoff = 0;
  bit port_enabled [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  // demodulator drivers
  send_t send_queue [4][$];
  send_t current_send [4];
  bit sending [4];
  int word_index [4];
  int started_epoch [4];
  int pause_percent [4];
  int cell_gap [4];
  int gap_left [4];
  int next_serial [4];

  // traffic generators
  localparam int GEN_OFF = 0;
  localparam int GEN_ROTATE = 1;
  localparam int GEN_LIST = 2;
  localparam int GEN_RANDOM = 3;
  int gen_mode [4];
  int gen_left [4];
  int gen_count [4];
  logic [4:0] gen_list [4][4];
  int gen_list_size [4];
  logic [3:0] gen_must_mask [4];
  int gen_latency_limit [4];

  // modulator monitors
  int ready_percent [4];
  int mod_index [4];
  logic [31:0] mod_words [4][16];
  bit mod_hold [4];
  logic [31:0] held_data [4];
  logic held_first [4];

  // scoreboard
  record_t records [logic [31:0]];
  int last_sequence [int];
  int delivered_at [4];
  int delivered_by [4][4][2];
  int sent_user [4];
  int sent_corrected [4];
  int sent_uncorrectable [4];
  int sent_invalid [4];
  int sent_signaling [4];
  int sent_broken [4];
  int broken_open [4];

  // drain order of one stalled egress
  localparam int CHANNELS = switch_pkg::DOWNLINK_CHANNELS;
  localparam int FILL_CELLS = 61;
  localparam int FILL_LOW_CELLS = 21;
  bit order_check [4];
  bit order_first [4];
  int order_left [4];
  int last_channel [4][2];
  logic [31:0] order_queue [4][2][CHANNELS][$];

  // expired beams of multicast cells that expired whole, less one each
  int expiry_credit [4] = '{0, 0, 0, 0};

  // REQUEST entries as written, and the bound on a reserved multicast cell
  request_table_t request_mirror = empty_requests();
  int multicast_latency_limit = 240;

  // register port checks
  longint access_start_cycle;
  longint access_end_cycle;
  logic ack_seen;
  logic [15:0] rdata_seen;
  int reset_ctl_edges = 0;
  int access_limit = 13;

  // fixed test values
  localparam int WINDOW = 4 * FRAME_CYCLES;
  localparam int LAG = 48;
  localparam logic [9:0] UNUSED_ADDRESSES [9] = '{10'h00A, 10'h03F, 10'h060, 10'h0FF, 10'h113,
                                                  10'h13F, 10'h180, 10'h2AA, 10'h3FF};

  // reporting
  task automatic fail(input string message);
    error_count++;
    $display("%t ERROR [%s] %s", $realtime, test_name, message);
    if (error_count == 40) begin
      $display("BENCH FAIL stopped after %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("%t [%s] %s", $realtime, test_name, message);
  endtask

  task automatic check_equal(input string what, input int seen, input int expected);
    if (seen != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
    end
  endtask

  // clocks
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("multicast_limit=%d", multicast_latency_limit));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // Start the controller clock 7.31 ns late so that its edges never line up with clk.
  initial begin
    #7.31;
    forever begin
      #(ctl_period_ns / 2.0) ctl_clk = ~ctl_clk;
    end
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // cell contents

  function automatic logic [31:0] make_tag(int source, int serial);
    return {4'hA, 2'(source), 2'(epoch), 24'(serial)};
  endfunction

  function automatic logic [31:0] send_word(send_t item, int index);
    if (item.stray) begin
      return payload_word(item.tag, index + 2);
    end
    if (index == 0) begin
      return item.header;
    end
    if (index == 1) begin
      return item.word1;
    end
    return payload_word(item.tag, index);
  endfunction

  function automatic send_t user_cell(int source, logic [3:0] bitmap, logic cell_class,
                                      logic [2:0] channel, logic [3:0] must);
    send_t item;
    int serial;
    serial = next_serial[source];
    next_serial[source]++;
    item.tag = make_tag(source, serial);
    item.header = header_encode(cell_class, bitmap, channel, TYPE_USER, 16'(serial));
    item.word1 = item.tag;
    item.length = 16;
    item.stray = 1'b0;
    item.must = must;
    item.never = ~bitmap;
    item.latency_limit = 0;
    return item;
  endfunction

  function automatic send_t signaling_cell(int source, int slots, int beam, int cell_class);
    send_t item;
    item = user_cell(source, 4'b0001, 1'b1, 3'd0, 4'd0);
    item.header = header_encode(1'b1, 4'b0001, 3'd0, TYPE_SIGNALING, 16'h5100);
    item.word1 = {21'd0, 1'(cell_class), 2'(beam), 8'(slots)};
    return item;
  endfunction

  function automatic send_t stray_words(int source, int count);
    send_t item;
    item = user_cell(source, 4'b0001, 1'b0, 3'd0, 4'd0);
    item.stray = 1'b1;
    item.length = count;
    return item;
  endfunction

  function automatic send_t generated_cell(int source);
    send_t item;
    int count;
    logic [3:0] bitmap;
    logic cell_class;
    logic [4:0] entry;
    count = gen_count[source];
    gen_count[source]++;
    case (gen_mode[source])
      GEN_ROTATE: begin
        bitmap = 4'(1 << ((source + count) % 4));
        cell_class = 1'((count >> 2) ^ source);
      end
      GEN_LIST: begin
        entry = gen_list[source][count % gen_list_size[source]];
        bitmap = entry[3:0];
        cell_class = entry[4];
      end
      default: begin
        bitmap = 4'($urandom_range(15, 1));
        if ($urandom_range(99) < 70) begin
          bitmap = 4'(1 << $urandom_range(3));
        end
        cell_class = 1'($urandom_range(1));
      end
    endcase
    item = user_cell(source, bitmap, cell_class, 3'((count >> 3) % switch_pkg::DOWNLINK_CHANNELS), bitmap & gen_must_mask[source]);
    item.latency_limit = gen_latency_limit[source];
    return item;
  endfunction

  // scoreboard entry for a whole cell taken by the switch

  task automatic cell_accepted(input int source);
    send_t item;
    record_t record;
    logic [31:0] fixed;
    bit corrected;
    int outcome;
    item = current_send[source];
    if (item.stray || started_epoch[source] != epoch) begin
      return;
    end
    if (broken_open[source] != 0) begin
      sent_broken[source]++;
      broken_open[source] = 0;
    end
    if (item.length < 16) begin
      broken_open[source] = 1;
      return;
    end
    outcome = header_outcome(item.header, fixed, corrected);
    if (corrected) begin
      sent_corrected[source]++;
    end
    case (outcome)
      OUTCOME_UNCORRECTABLE: sent_uncorrectable[source]++;
      OUTCOME_INVALID: sent_invalid[source]++;
      OUTCOME_SIGNALING: sent_signaling[source]++;
      OUTCOME_USER: begin
        sent_user[source]++;
        record.source = source;
        record.serial = int'(item.tag[23:0]);
        record.epoch = epoch;
        record.header = fixed;
        record.bitmap = fixed[30:27];
        record.cell_class = fixed[31];
        record.channel = fixed[26:24];
        record.delivered = 4'd0;
        record.must = item.must & fixed[30:27];
        record.never = item.never | ~fixed[30:27];
        record.latency_limit = item.latency_limit;
        record.sent_cycle = cycle;
        record.delivered_cycle = 0;
        records[item.tag] = record;
      end
      default: ;
    endcase
  endtask

  // drivers, one word per cycle per demodulator
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      // refill from the generator
      if (gen_mode[p] != GEN_OFF && gen_left[p] != 0 && send_queue[p].size() < 2) begin
        send_queue[p].push_back(generated_cell(p));
        if (gen_left[p] > 0) begin
          gen_left[p]--;
        end
      end

      // account for the word taken at this edge
      if (dmd_valid[p] && dmd_ready[p] === 1'b1) begin
        last_activity_cycle = cycle;
        if (word_index[p] == 0) begin
          started_epoch[p] = epoch;
        end
        word_index[p]++;
        if (word_index[p] == current_send[p].length) begin
          sending[p] = 1'b0;
          cell_accepted(p);
          gap_left[p] = cell_gap[p];
        end
      end

      // hold an offered word until it is taken, else pick the next one
      if (!(dmd_valid[p] && dmd_ready[p] !== 1'b1)) begin
        if (!sending[p] && gap_left[p] > 0) begin
          gap_left[p]--;
        end else if (!sending[p] && send_queue[p].size() > 0) begin
          current_send[p] = send_queue[p].pop_front();
          sending[p] = 1'b1;
          word_index[p] = 0;
        end
        if (sending[p] && $urandom_range(99) >= pause_percent[p]) begin
          dmd_valid[p] <= 1'b1;
          dmd_data[p] <= send_word(current_send[p], word_index[p]);
          dmd_first[p] <= (word_index[p] == 0) && !current_send[p].stray;
        end else begin
          dmd_valid[p] <= 1'b0;
          dmd_first[p] <= 1'b0;
        end
      end
    end
  end

  // delivered cell checks

  // The first cell left before the others arrived, so only its place in its own queue is
  // checked.
  task automatic check_drain_order(input int beam, input logic [31:0] tag, input record_t record);
    int cell_class;
    int channel;
    int expected_class;
    int expected_channel;
    int last;
    cell_class = int'(record.cell_class);
    channel = int'(record.channel);

    // find the queue that the round robin serves next
    expected_class = -1;
    for (int c = 1; c >= 0; c--) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (expected_class < 0 && order_queue[beam][c][ch].size() > 0) begin
          expected_class = c;
        end
      end
    end
    expected_channel = -1;
    if (expected_class >= 0) begin
      last = last_channel[beam][expected_class];
      for (int step = 1; step <= CHANNELS; step++) begin
        int candidate;
        candidate = (last + step) % CHANNELS;
        if (expected_channel < 0 && order_queue[beam][expected_class][candidate].size() > 0) begin
          expected_channel = candidate;
        end
      end
    end

    // compare, then take the cell out of its queue
    if (order_queue[beam][cell_class][channel].size() == 0
        || order_queue[beam][cell_class][channel][0] !== tag) begin
      fail($sformatf("beam %0d sent cell %h out of its queue order (class %0d, channel %0d)",
                     beam, tag, cell_class, channel));
    end else if (!order_first[beam] && cell_class != expected_class) begin
      fail($sformatf("beam %0d sent a class %0d cell while class %0d cells waited", beam,
                     cell_class, expected_class));
    end else if (!order_first[beam] && last_channel[beam][cell_class] >= 0
                 && channel != expected_channel) begin
      fail($sformatf("beam %0d served channel %0d after channel %0d, round robin expects %0d",
                     beam, channel, last_channel[beam][cell_class], expected_channel));
    end
    for (int k = 0; k < order_queue[beam][cell_class][channel].size(); k++) begin
      if (order_queue[beam][cell_class][channel][k] === tag) begin
        order_queue[beam][cell_class][channel].delete(k);
        break;
      end
    end
    order_first[beam] = 1'b0;
    order_left[beam]--;
    if (order_left[beam] == 0) begin
      order_check[beam] = 1'b0;
    end
  endtask

  task automatic cell_delivered(input int beam);
    logic [31:0] tag;
    record_t record;
    int key;
    int queue;
    tag = mod_words[beam][1];
    delivered_at[beam]++;
    if (!records.exists(tag)) begin
      fail($sformatf("beam %0d delivered a cell with unknown tag %h, header %h", beam, tag,
                     mod_words[beam][0]));
      return;
    end
    record = records[tag];
    if (record.epoch != epoch) begin
      fail($sformatf("beam %0d delivered cell %h that was taken before the last switch reset",
                     beam, tag));
    end
    if (mod_words[beam][0] !== record.header) begin
      fail($sformatf("beam %0d cell %h header %h, expected %h", beam, tag, mod_words[beam][0],
                     record.header));
    end
    for (int k = 2; k < 16; k++) begin
      if (mod_words[beam][k] !== payload_word(tag, k)) begin
        fail($sformatf("beam %0d cell %h word %0d is %h, expected %h", beam, tag, k,
                       mod_words[beam][k], payload_word(tag, k)));
        break;
      end
    end
    if (!record.bitmap[beam] || record.never[beam]) begin
      fail($sformatf("cell %h from port %0d with bitmap %b reached beam %0d", tag, record.source,
                     record.bitmap, beam));
    end
    if (record.delivered[beam]) begin
      fail($sformatf("cell %h from port %0d reached beam %0d twice", tag, record.source, beam));
    end
    queue = 2 * lowest_beam(record.bitmap) + int'(record.cell_class);
    key = ((record.source * 8 + queue) * 4 + beam) * 8 + int'(record.channel);
    if (last_sequence.exists(key) && last_sequence[key] >= record.serial) begin
      fail($sformatf("cell %h from port %0d queue %0d overtook an earlier one at beam %0d",
                     tag, record.source, queue, beam));
    end
    last_sequence[key] = record.serial;
    if (record.latency_limit > 0 && cycle - record.sent_cycle > record.latency_limit) begin
      fail($sformatf("cell %h from port %0d took %0d cycles to beam %0d", tag, record.source,
                     cycle - record.sent_cycle, beam));
    end
    if (order_check[beam]) begin
      check_drain_order(beam, tag, record);
    end
    last_channel[beam][record.cell_class] = int'(record.channel);
    record.delivered[beam] = 1'b1;
    record.delivered_cycle = cycle;
    records[tag] = record;
    delivered_by[beam][record.source][record.cell_class]++;
  endtask

  // modulator monitors
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        mod_index[b] = 0;
        mod_hold[b] = 1'b0;
        if (checks_armed && (mod_valid[b] !== 1'b0 || dmd_ready[b] !== 1'b0)) begin
          fail($sformatf("beam %0d mod_valid %b dmd_ready %b during the switch reset", b,
                         mod_valid[b], dmd_ready[b]));
        end
      end else begin
        if (!in_reset && ($isunknown(mod_valid[b]) || $isunknown(dmd_ready[b]))) begin
          fail($sformatf("beam %0d handshake unknown", b));
        end

        // check that an offered word stays until taken
        if (mod_hold[b] && (mod_valid[b] !== 1'b1 || mod_data[b] !== held_data[b]
                            || mod_first[b] !== held_first[b])) begin
          fail($sformatf("beam %0d modulator word changed before mod_ready took it", b));
        end

        // collect the word taken at this edge
        if (mod_valid[b] === 1'b1 && mod_ready[b]) begin
          last_activity_cycle = cycle;
          if (mod_first[b] && mod_index[b] != 0) begin
            fail($sformatf("beam %0d word 0 after %0d words of a cell", b, mod_index[b]));
            mod_index[b] = 0;
          end
          if (!mod_first[b] && mod_index[b] == 0) begin
            fail($sformatf("beam %0d cell starts without mod_first", b));
          end else begin
            mod_words[b][mod_index[b]] = mod_data[b];
            mod_index[b]++;
            if (mod_index[b] == 16) begin
              mod_index[b] = 0;
              cell_delivered(b);
            end
          end
        end
        mod_hold[b] = (mod_valid[b] === 1'b1) && !mod_ready[b];
        held_data[b] = mod_data[b];
        held_first[b] = mod_first[b];

        // check that an enabled port keeps dmd_ready high
        if (ready_holdoff == 0 && port_enabled[b] && dmd_ready[b] !== 1'b1) begin
          fail($sformatf("beam %0d dmd_ready low outside reset", b));
        end
      end
      mod_ready[b] <= ($urandom_range(99) < ready_percent[b]);
    end
    if (ready_holdoff > 0) begin
      ready_holdoff--;
    end
  end

  // Record the register port just after each ctl_clk edge and compare just after each clk
  // and rst_n edge. The clocks never share an edge, so a difference there is a change
  // between ctl_clk edges.
  always @(ctl_clk or negedge ctl_rst_n) begin
    #0.01;
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
  end

  always @(clk or rst_n) begin
    #0.01;
    if (checks_armed && (reg_ack !== ack_seen || reg_rdata !== rdata_seen)) begin
      fail($sformatf("reg_ack or reg_rdata changed between ctl_clk edges (%b %h, was %b %h)",
                     reg_ack, reg_rdata, ack_seen, rdata_seen));
      ack_seen = reg_ack;
      rdata_seen = reg_rdata;
    end
  end

  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      reset_ctl_edges++;
    end else begin
      reset_ctl_edges = 0;
    end
    if (checks_armed && reset_ctl_edges >= 4 && reg_ack !== 1'b0) begin
      fail("reg_ack high three ctl_clk cycles into the switch reset");
    end
  end

  // reset handling

  task automatic begin_switch_reset();
    rst_n = 1'b0;
    in_reset = 1'b1;
    epoch++;
    for (int p = 0; p < 4; p++) begin
      sent_user[p] = 0;
      sent_corrected[p] = 0;
      sent_uncorrectable[p] = 0;
      sent_invalid[p] = 0;
      sent_signaling[p] = 0;
      sent_broken[p] = 0;
      broken_open[p] = 0;
      delivered_at[p] = 0;
      expiry_credit[p] = 0;
      port_enabled[p] = 1'b1;
      last_channel[p] = '{-1, -1};
      order_check[p] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        delivered_by[p][s][0] = 0;
        delivered_by[p][s][1] = 0;
      end
    end
    last_sequence.delete();
    ready_holdoff = 1000000;
  endtask

  task automatic check_reset_outputs();
    #1;
    for (int b = 0; b < 4; b++) begin
      if (dmd_ready[b] !== 1'b0 || mod_valid[b] !== 1'b0) begin
        fail($sformatf("beam %0d did not drop dmd_ready and mod_valid at the reset", b));
      end
    end
  endtask

  // Release rst_n away from a clk edge and find the first cycle in which the ports accept.
  task automatic end_switch_reset();
    int waited;
    bit seen;
    rst_n = 1'b1;
    waited = 0;
    seen = 1'b0;
    while (!seen && waited < 10) begin
      @(posedge clk);
      waited++;
      seen = dmd_ready[0] === 1'b1 || dmd_ready[1] === 1'b1 || dmd_ready[2] === 1'b1
             || dmd_ready[3] === 1'b1;
    end
    if (!seen) begin
      fail("no port raised dmd_ready within 10 cycles of the reset release");
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (dmd_ready[b] !== 1'b1) begin
          fail($sformatf("port %0d left the reset in another cycle than the first port", b));
        end
        if (dmd_valid[b] && dmd_ready[b] === 1'b1) begin
          note($sformatf("port %0d took a word in the first cycle after the reset", b));
        end
      end
    end
    frame_start_cycle = cycle - 1;
    in_reset = 1'b0;
    ready_holdoff = 0;
  endtask

  // register port accesses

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
    access_start_cycle = cycle;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    access_end_cycle = cycle;
    read_data = reg_rdata;
    reg_req <= 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
      return;
    end
    if (waited > access_limit) begin
      fail($sformatf("access to %h took %0d ctl_clk cycles", address, waited));
    end
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stayed high after reg_req fell, address %h", address));
    end
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [15:0] data);
    logic [15:0] unused;

    // CONTROL acts in the switch domain before the acknowledge comes back
    if (address == REG_CONTROL) begin
      ready_holdoff = 1000000;
    end
    reg_access(1'b1, address, data, unused);
    if (address == REG_CONTROL) begin
      ready_holdoff = 16;
      for (int p = 0; p < 4; p++) begin
        port_enabled[p] = data[0] && data[p + 1];
      end
    end
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [15:0] data);
    reg_access(1'b0, address, 16'd0, data);
  endtask

  task automatic reg_check(input logic [9:0] address, input logic [15:0] expected,
                           input string what);
    logic [15:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic read_counter(input int port, input int number, output int value);
    logic [15:0] data;
    reg_read(counter_address(port, number), data);
    value = int'(data);
  endtask

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  function automatic int frame_now();
    return int'((cycle - frame_start_cycle) / FRAME_CYCLES);
  endfunction

  task automatic wait_frame(input int frame);
    wait_until_cycle(frame_start_cycle + longint'(frame) * FRAME_CYCLES);
  endtask

  function automatic int frame_at(input longint at_cycle);
    return int'((at_cycle - frame_start_cycle) / FRAME_CYCLES);
  endfunction

  // Poll FRAME_COUNT across the next frame boundary. A read may give the frame of any
  // cycle from its request to its acknowledge, give or take two cycles.
  task automatic check_frame_steps(input string phase);
    longint boundary;
    logic [15:0] data;
    int lowest;
    int highest;
    int reads;
    boundary = frame_start_cycle + longint'(frame_now() + 1) * FRAME_CYCLES;
    wait_until_cycle(boundary - 300);
    reads = 0;
    while (cycle < boundary + 300) begin
      reg_read(REG_FRAME_COUNT, data);
      reads++;
      lowest = frame_at(access_start_cycle - 2);
      highest = frame_at(access_end_cycle + 2);
      if (int'(data) < lowest || int'(data) > highest) begin
        fail($sformatf("%s: FRAME_COUNT read %0d between cycles %0d and %0d, expected %0d to %0d",
                       phase, data, access_start_cycle - frame_start_cycle,
                       access_end_cycle - frame_start_cycle, lowest, highest));
      end
    end
    note($sformatf("%s: %0d reads of FRAME_COUNT across the boundary at cycle %0d", phase, reads,
                   boundary - frame_start_cycle));
  endtask

  task automatic wait_sent(input int port);
    while (send_queue[port].size() > 0 || sending[port]) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_all_sent();
    for (int p = 0; p < 4; p++) begin
      wait_sent(p);
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++) begin
      gen_mode[p] = GEN_OFF;
    end
    wait_all_sent();
  endtask

  task automatic poll_counter(input int port, input int number, input int at_least,
                              input int limit_cycles, input string what);
    int value;
    longint deadline;
    deadline = cycle + limit_cycles;
    read_counter(port, number, value);
    while (value < at_least && cycle < deadline) begin
      wait_cycles(64);
      read_counter(port, number, value);
    end
    if (value < at_least) begin
      fail($sformatf("%s of port %0d stayed at %0d", what, port, value));
    end
  endtask

  // Wait for the modem buses to go quiet, then for both buffers of every port to be empty.
  task automatic drain(input int limit_cycles);
    longint deadline;
    int ingress;
    int egress;
    bit empty;
    deadline = cycle + limit_cycles;
    empty = 1'b0;
    while (!empty && cycle < deadline) begin
      while (cycle - last_activity_cycle < 300 && cycle < deadline) begin
        wait_cycles(50);
      end
      empty = 1'b1;
      for (int p = 0; p < 4; p++) begin
        read_counter(p, CNT_INGRESS_OCCUPANCY, ingress);
        read_counter(p, CNT_EGRESS_OCCUPANCY, egress);
        if (ingress != 0 || egress != 0) begin
          empty = 1'b0;
        end
      end
    end
    if (!empty) begin
      for (int p = 0; p < 4; p++) begin
        read_counter(p, CNT_INGRESS_OCCUPANCY, ingress);
        read_counter(p, CNT_EGRESS_OCCUPANCY, egress);
        fail($sformatf("port %0d still holds %0d ingress and %0d egress cells", p, ingress,
                       egress));
      end
    end
  endtask

  // Compare the scoreboard with every port counter, after the buffers have drained.
  task automatic check_accounting(input string phase, input bit restarts);
    int value [4][COUNTERS];
    int undelivered [4];
    int missing [4];
    int reached [4];
    int beams [4];
    int admitted;
    int drops;
    int total_undelivered;
    int total_lost;
    record_t record;
    note($sformatf("%s: reading port counters", phase));
    for (int p = 0; p < 4; p++) begin
      undelivered[p] = 0;
      missing[p] = 0;
      reached[p] = 0;
      beams[p] = 0;
      for (int n = 0; n < COUNTERS; n++) begin
        read_counter(p, n, value[p][n]);
      end
    end

    foreach (records[tag]) begin
      record = records[tag];
      if (record.epoch == epoch) begin
        if (record.delivered == 4'd0) begin
          undelivered[record.source]++;
        end else begin
          reached[record.source]++;
          missing[record.source] += $countones(record.bitmap & ~record.delivered);
        end
        beams[record.source] += $countones(record.delivered);
        if ((record.must & ~record.delivered) != 4'd0) begin
          fail($sformatf("%s: cell %h from port %0d, bitmap %b, reached only %b", phase, tag,
                         record.source, record.bitmap, record.delivered));
        end
      end
    end

    total_undelivered = 0;
    total_lost = 0;
    for (int p = 0; p < 4; p++) begin
      string name;
      name = $sformatf("%s: port %0d", phase, p);
      check_equal({name, " HEADER_CORRECTED"}, value[p][CNT_HEADER_CORRECTED], sent_corrected[p]);
      check_equal({name, " HEADER_UNCORRECTABLE"}, value[p][CNT_HEADER_UNCORRECTABLE],
                  sent_uncorrectable[p]);
      check_equal({name, " INVALID_DROPS"}, value[p][CNT_INVALID_DROPS], sent_invalid[p]);
      check_equal({name, " BROKEN_CELLS"}, value[p][CNT_BROKEN_CELLS], sent_broken[p]);
      check_equal({name, " SIGNALING_CELLS"}, value[p][CNT_SIGNALING_CELLS], sent_signaling[p]);
      drops = value[p][CNT_LOW_PRIORITY_DROPS] + value[p][CNT_FULL_DROPS]
              + value[p][CNT_DESTINATION_DROPS];
      admitted = value[p][CNT_CELLS_IN];

      // A restart drops the cells arriving while it runs and counts them as lost.
      if (!restarts) begin
        check_equal({name, " CELLS_IN plus admission drops"}, admitted + drops, sent_user[p]);
      end else if (admitted + drops > sent_user[p]
                   || sent_user[p] - admitted - drops > value[p][CNT_RESTART_LOST]) begin
        fail($sformatf("%s CELLS_IN %0d and admission drops %0d against %0d sent and %0d lost",
                       name, admitted, drops, sent_user[p], value[p][CNT_RESTART_LOST]));
      end
      check_equal({name, " MOD_SENT"}, value[p][CNT_MOD_SENT], delivered_at[p]);
      check_equal({name, " INGRESS_OCCUPANCY"}, value[p][CNT_INGRESS_OCCUPANCY], 0);
      check_equal({name, " EGRESS_OCCUPANCY"}, value[p][CNT_EGRESS_OCCUPANCY], 0);
      // A head that waits a frame loses its residual beams, unicast heads included.
      if (restarts) begin
        total_undelivered += undelivered[p] + missing[p];
        total_lost += drops + value[p][CNT_EXPIRY_DROPS] + value[p][CNT_RESTART_LOST];
      end else begin
        check_equal({name, " POINTER_RESTARTS"}, value[p][CNT_POINTER_RESTARTS], 0);
        check_equal({name, " RESTART_LOST"}, value[p][CNT_RESTART_LOST], 0);
        check_equal({name, " undelivered cells and beams against drops and EXPIRY_DROPS"},
                    undelivered[p] + missing[p] + expiry_credit[p],
                    drops + value[p][CNT_EXPIRY_DROPS]);
        check_equal({name, " XBAR_RECEIVED"}, value[p][CNT_XBAR_RECEIVED], delivered_at[p]);
        if (value[p][CNT_XBAR_SENT] < reached[p] || value[p][CNT_XBAR_SENT] > beams[p]) begin
          fail($sformatf("%s XBAR_SENT %0d outside %0d to %0d", name, value[p][CNT_XBAR_SENT],
                         reached[p], beams[p]));
        end
      end
      note($sformatf("%s: %0d cells in, %0d delivered, %0d admission drops, %0d expired, %0d lost",
                     name, admitted, reached[p], drops, value[p][CNT_EXPIRY_DROPS],
                     value[p][CNT_RESTART_LOST]));
    end
    if (restarts) begin
      check_equal({phase, ": undelivered cells and beams against drops, EXPIRY_DROPS and RESTART_LOST"},
                  total_undelivered, total_lost);
    end
  endtask

  // traffic set-up

  task automatic set_ready(input int percent);
    for (int b = 0; b < 4; b++) begin
      ready_percent[b] = percent;
    end
  endtask

  // send rotating cells and wait for all
  task automatic send_rotating(input int count);
    for (int p = 0; p < 4; p++) begin
      start_generator(p, GEN_ROTATE, count, 4'hF);
    end
    for (int p = 0; p < 4; p++) begin
      while (gen_left[p] != 0) begin
        @(posedge clk);
      end
    end
    stop_traffic();
  endtask

  task automatic start_generator(input int port, input int mode, input int count,
                                 input logic [3:0] must_mask);
    gen_count[port] = 0;
    gen_left[port] = count;
    gen_must_mask[port] = must_mask;
    gen_latency_limit[port] = 0;
    gen_mode[port] = mode;
  endtask

  task automatic set_list(input int port, input logic [4:0] first_entry,
                          input logic [4:0] second_entry, input logic [4:0] third_entry,
                          input logic [4:0] fourth_entry);
    gen_list[port][0] = first_entry;
    gen_list[port][1] = second_entry;
    gen_list[port][2] = third_entry;
    gen_list[port][3] = fourth_entry;
    gen_list_size[port] = 4;
  endtask

  task automatic push(input int port, input send_t item);
    send_queue[port].push_back(item);
  endtask

  // shared phases

  // Stall one modulator until its egress is full, then check the drain. EGRESS_RESERVE is
  // lowered to the xoff[0] level so that no low-class cell stays behind in the ingress.
  task automatic fill_egress(input int beam, input string phase);
    int source;
    int high_count;
    int low_count;
    int value;
    logic [15:0] status;
    longint deadline;
    send_t item;
    logic cell_class;
    logic [2:0] channel;
    source = (beam + 1) % 4;
    drain(4000);
    note($sformatf("%s: filling egress %0d from port %0d with its modulator stalled", phase, beam,
                   source));
    reg_write(REG_EGRESS_RESERVE, 16'd3);
    ready_percent[beam] = 0;
    wait_cycles(4);
    for (int c = 0; c < 2; c++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        order_queue[beam][c][ch].delete();
      end
    end

    // send even high-class queues on every channel and uneven low-class ones
    high_count = 0;
    low_count = 0;
    for (int k = 0; k < FILL_CELLS; k++) begin
      cell_class = !(k % 3 == 0 && low_count < FILL_LOW_CELLS);
      if (cell_class) begin
        channel = 3'(high_count % CHANNELS);
        high_count++;
      end else begin
        channel = 3'((3 * low_count) % CHANNELS);
        low_count++;
      end
      item = user_cell(source, 4'(1 << beam), cell_class, channel, 4'(1 << beam));
      order_queue[beam][cell_class][channel].push_back(item.tag);
      push(source, item);
    end

    // wait for both xoff bits with the buffer full
    deadline = cycle + 3000;
    status = 16'd0;
    value = 0;
    while (!(status[1] && status[2] && value >= FILL_CELLS) && cycle < deadline) begin
      wait_cycles(64);
      reg_read(counter_address(beam, CNT_STATUS), status);
      read_counter(beam, CNT_EGRESS_OCCUPANCY, value);
    end
    if (!(status[1] && status[2] && value >= FILL_CELLS)) begin
      fail($sformatf("%s: egress %0d holds %0d cells with STATUS %h, expected xoff at %0d",
                     phase, beam, value, status, FILL_CELLS));
    end else begin
      note($sformatf("%s: egress %0d in xoff with %0d cells", phase, beam, value));
    end

    // release and follow the drain
    order_first[beam] = 1'b1;
    order_left[beam] = FILL_CELLS;
    order_check[beam] = 1'b1;
    ready_percent[beam] = 100;
    deadline = cycle + 2000;
    while (order_check[beam] && cycle < deadline) begin
      wait_cycles(16);
    end
    if (order_check[beam]) begin
      fail($sformatf("%s: %0d cells stayed in egress %0d after the release", phase,
                     order_left[beam], beam));
      order_check[beam] = 1'b0;
    end
    reg_write(REG_EGRESS_RESERVE, 16'h0010);
  endtask

  // Hold 128 low-class cells in every ingress behind egress_xoff[1]. Filling takes a
  // frame, so some heads expire and occupancy plus expiries must make 128.
  task automatic fill_ingress(input string phase);
    int held;
    int expired_before [4];
    int expired_after;
    drain(4000);
    note($sformatf("%s: filling every ingress buffer", phase));
    reg_write(REG_EGRESS_RESERVE, 16'd127);
    reg_write(REG_LOW_THRESHOLD, 16'd255);
    for (int p = 0; p < 4; p++) begin
      read_counter(p, CNT_EXPIRY_DROPS, expired_before[p]);
      for (int k = 0; k < 128; k++) begin
        push(p, user_cell(p, 4'(1 << (2 + k % 2)), 1'b0, 3'(k % CHANNELS), 4'b0000));
      end
    end
    wait_all_sent();
    wait_cycles(40);
    for (int p = 0; p < 4; p++) begin
      read_counter(p, CNT_INGRESS_OCCUPANCY, held);
      read_counter(p, CNT_EXPIRY_DROPS, expired_after);
      note($sformatf("%s: port %0d holds %0d cells after %0d expiries", phase, p, held,
                     expired_after - expired_before[p]));
      check_equal($sformatf("%s: INGRESS_OCCUPANCY of port %0d plus expiries", phase, p),
                  held + expired_after - expired_before[p], 128);
    end
    reg_write(REG_EGRESS_RESERVE, 16'h0010);
    reg_write(REG_LOW_THRESHOLD, 16'h0060);
  endtask

  // test: sustained workload

  task automatic test_workload();
    int start_count [4];
    real interval;
    real worst;
    longint window_start;
    note("full line rate on all four ports, unicast over every beam, both classes");
    set_ready(100);
    for (int p = 0; p < 4; p++) begin
      start_generator(p, GEN_ROTATE, -1, 4'hF);
      wait_cycles(4);
    end

    // measure after two frames of warm-up
    wait_cycles(2 * FRAME_CYCLES);
    window_start = cycle;
    for (int b = 0; b < 4; b++) begin
      start_count[b] = delivered_at[b];
    end
    note("warm-up done, measuring four frames");
    wait_until_cycle(window_start + WINDOW);
    worst = 0.0;
    for (int b = 0; b < 4; b++) begin
      interval = real'(WINDOW) / real'(delivered_at[b] - start_count[b]);
      note($sformatf("beam %0d: %0d cells in %0d cycles, %0.3f cycles per cell", b,
                     delivered_at[b] - start_count[b], WINDOW, interval));
      if (interval > worst) begin
        worst = interval;
      end
    end
    $display("FIGURE cell_interval %0.2f", worst);

    stop_traffic();
    drain(4000);
    check_accounting("workload", 1'b0);
  endtask

  // test: switch and controller resets in mid-traffic

  task automatic test_reset();
    int earlier [4];
    int after;
    int reset_phase;
    logic [15:0] data;
    send_t item;
    reset_phase = 0;
    void'($value$plusargs("reset_phase=%d", reset_phase));
    note($sformatf("switch reset in mid-cell on every beam, phase %0d", reset_phase));
    set_ready(100);
    reg_write(REG_LOW_THRESHOLD, 16'h0050);

    // count one of each header and framing event on every port, for the reset to clear
    for (int p = 0; p < 4; p++) begin
      item = user_cell(p, 4'b0001, 1'b1, 3'd0, 4'h0);
      item.header = item.header ^ 32'h0000_0100;
      push(p, item);
      item = user_cell(p, 4'b0001, 1'b1, 3'd0, 4'h0);
      item.header = item.header ^ 32'h0001_8000;
      push(p, item);
      item = user_cell(p, 4'b0010, 1'b0, 3'd1, 4'h0);
      item.header = header_encode(1'b0, 4'b0010, 3'd1, TYPE_RESERVED, 16'h0077);
      push(p, item);
      item = user_cell(p, 4'b0100, 1'b0, 3'd2, 4'h0);
      item.length = 5;
      push(p, item);
      push(p, signaling_cell(p, 0, 0, 0));
    end
    for (int p = 0; p < 4; p++) begin
      start_generator(p, GEN_ROTATE, -1, 4'hF);
      wait_cycles(5);
    end
    wait_cycles(800 + reset_phase);

    // reset while port 0 offers word 5 (moved by the phase), holding a read across the reset
    while (!(sending[0] && word_index[0] == (5 + reset_phase) % 16)) begin
      @(posedge clk);
    end
    #2.11;
    for (int b = 0; b < 4; b++) begin
      if (!(mod_valid[b] === 1'b1 && mod_index[b] != 0)) begin
        note($sformatf("beam %0d modulator is not in mid-cell at the reset", b));
      end
    end
    begin_switch_reset();
    check_reset_outputs();
    access_limit = 40;
    fork
      begin
        wait_cycles(6);
        reg_check(REG_LOW_THRESHOLD, 16'h0060, "read held across the switch reset");
      end
      begin
        wait_cycles(24);
        #1.93;
        end_switch_reset();
      end
    join
    access_limit = 13;
    note("first reset done, traffic continues");
    wait_cycles(1000 + reset_phase);
    reg_write(REG_LOW_THRESHOLD, 16'h0050);

    // reset while port 2 offers a word 0, and read in the first ctl_clk cycle afterwards
    while (!(sending[2] && word_index[2] == 0 && dmd_valid[2])) begin
      @(posedge clk);
    end
    #3.07;
    begin_switch_reset();
    check_reset_outputs();
    wait_cycles(20);
    #1.93;
    access_limit = 16;
    fork
      end_switch_reset();
      reg_check(REG_LOW_THRESHOLD, 16'h0060, "first read after the switch reset");
    join
    access_limit = 13;
    reg_check(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT in frame 0");
    note("second reset done, traffic continues");
    check_frame_steps("reset");

    // reset the controller alone in mid-traffic
    note("controller reset in mid-traffic");
    reg_write(REG_LOW_THRESHOLD, 16'h0044);
    for (int p = 0; p < 4; p++) begin
      read_counter(p, CNT_CELLS_IN, earlier[p]);
    end
    @(posedge ctl_clk);
    #11.3;
    ctl_rst_n = 1'b0;
    repeat (5) @(posedge ctl_clk);
    #5.2;
    ctl_rst_n = 1'b1;
    access_limit = 16;
    reg_check(REG_ID, 16'h5053, "first read after the controller reset");
    access_limit = 13;
    reg_check(REG_LOW_THRESHOLD, 16'h0044, "LOW_THRESHOLD after the controller reset");
    for (int p = 0; p < 4; p++) begin
      read_counter(p, CNT_CELLS_IN, after);
      if (after <= earlier[p]) begin
        fail($sformatf("CELLS_IN of port %0d went from %0d to %0d over the controller reset", p,
                       earlier[p], after));
      end
    end
    wait_cycles(1000);
    reg_read(REG_CONTROL, data);
    check_equal("CONTROL after the controller reset", int'(data), 16'h003F);

    stop_traffic();
    drain(4000);
    check_accounting("reset", 1'b0);
    for (int b = 0; b < 4; b++) begin
      fill_egress(b, "after the resets");
    end
    drain(4000);
    check_accounting("full egress after the resets", 1'b0);

    // reset and run in test mode
    note("switch reset in test mode");
    begin_switch_reset();
    check_reset_outputs();
    test_mode = 1'b1;
    wait_cycles(8);
    #1.93;
    end_switch_reset();
    reg_check(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT in test mode");
    send_rotating(40);
    drain(4000);
    check_accounting("test mode", 1'b0);

    // return to functional mode through another reset
    begin_switch_reset();
    check_reset_outputs();
    test_mode = 1'b0;
    wait_cycles(8);
    #1.93;
    end_switch_reset();
    reg_check(REG_ID, 16'h5053, "ID after leaving test mode");
  endtask

  // reserved flows

  task automatic set_request(input int source, input int beam, input int cell_class,
                             input int slots);
    if (request_mirror[source][beam][cell_class] != slots) begin
      reg_write(request_address(source, beam, cell_class), 16'(slots));
      request_mirror[source][beam][cell_class] = slots;
    end
  endtask

  task automatic clear_requests();
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        set_request(s, b, 0, 0);
        set_request(s, b, 1, 0);
      end
    end
  endtask

  // Reserve the even slots of outputs 0 and 2 for four low-class flows and count what each
  // carries. Port 1 keeps a high-class queue for beam 2 and port 2 one for beam 0, so that
  // they take every slot that the plan leaves to arbitration and the low-class counts show
  // the plan alone. One port cannot contend for both outputs, because it gets one grant a
  // slot and the other output would go to a low-class queue. Port 2 contends only when the
  // plan leaves output 0 a slot, because an expiry of its starved head would withdraw its
  // reserved queue for a slot.
  task automatic filled_parity(input string phase, input int requests [4], input bit in_full);
    int sources [4];
    int beams [4];
    int expected [4];
    int start [4];
    int served [4];
    int total [4];
    int frame;
    plan_t plan;
    sources = '{0, 2, 3, 3};
    beams = '{0, 2, 0, 2};
    stop_traffic();
    drain(12000);
    clear_requests();
    for (int f = 0; f < 4; f++) begin
      set_request(sources[f], beams[f], 0, requests[f]);
    end
    plan = allocate_plan(request_mirror);
    for (int f = 0; f < 4; f++) begin
      expected[f] = plan_slots(plan, sources[f], beams[f], 0);
      if (in_full && expected[f] != requests[f]) begin
        fail($sformatf("%s: the walk gives port %0d %0d of %0d slots on output %0d", phase,
                       sources[f], expected[f], requests[f], beams[f]));
      end
    end
    note($sformatf("%s: requests %0d %0d %0d %0d, plan %0d %0d %0d %0d", phase, requests[0],
                   requests[1], requests[2], requests[3], expected[0], expected[1], expected[2],
                   expected[3]));

    // keep every reserved queue backlogged
    reg_write(REG_LOW_THRESHOLD, 16'd255);
    set_list(0, 5'b0_0001, 5'b0_0001, 5'b0_0001, 5'b0_0001);
    set_list(1, 5'b1_0100, 5'b1_0100, 5'b1_0100, 5'b1_0100);
    if (expected[0] + expected[2] < 128) begin
      set_list(2, 5'b0_0100, 5'b0_0100, 5'b0_0100, 5'b1_0001);
    end else begin
      set_list(2, 5'b0_0100, 5'b0_0100, 5'b0_0100, 5'b0_0100);
    end
    set_list(3, 5'b0_0001, 5'b0_0100, 5'b0_0001, 5'b0_0100);
    for (int p = 0; p < 4; p++) begin
      start_generator(p, GEN_LIST, -1, 4'h0);
    end
    frame = frame_now();

    // count two frames once the plan holds the table
    total = '{0, 0, 0, 0};
    for (int k = frame + 2; k < frame + 4; k++) begin
      wait_until_cycle(frame_start_cycle + longint'(k) * FRAME_CYCLES + LAG);
      for (int f = 0; f < 4; f++) begin
        start[f] = delivered_by[beams[f]][sources[f]][0];
      end
      wait_until_cycle(frame_start_cycle + longint'(k + 1) * FRAME_CYCLES + LAG);
      for (int f = 0; f < 4; f++) begin
        served[f] = delivered_by[beams[f]][sources[f]][0] - start[f];
        total[f] += served[f];
        if (served[f] < expected[f] - 1 || served[f] > expected[f] + 1) begin
          fail($sformatf("%s: frame %0d carried %0d cells from port %0d to beam %0d, plan %0d",
                         phase, k, served[f], sources[f], beams[f], expected[f]));
        end
      end
      note($sformatf("%s: frame %0d carried %0d %0d %0d %0d", phase, k, served[0], served[1],
                     served[2], served[3]));
    end
    for (int f = 0; f < 4; f++) begin
      if (total[f] < 2 * expected[f] - 1 || total[f] > 2 * expected[f] + 1) begin
        fail($sformatf("%s: two frames carried %0d cells from port %0d to beam %0d, plan %0d",
                       phase, total[f], sources[f], beams[f], 2 * expected[f]));
      end
    end
    stop_traffic();
    drain(12000);
    reg_write(REG_LOW_THRESHOLD, 16'h0060);
  endtask

  // Reserve output 1 for a low-class queue of port 0 whose cells also go to beam 3. The
  // cells arrive five slots apart in the reserved window, so that heads appear in slots of
  // both parities and some are granted output 3 in the slot before a reserved one.
  task automatic reserved_multicast();
    int frame;
    int earlier;
    int cells;
    longint longest;
    logic [31:0] tags [$];
    send_t item;
    stop_traffic();
    drain(12000);
    clear_requests();
    set_request(0, 1, 0, 16);
    set_list(2, 5'b1_0010, 5'b1_0010, 5'b1_0010, 5'b1_0010);
    set_list(3, 5'b1_0010, 5'b1_0010, 5'b1_0010, 5'b1_0010);
    start_generator(2, GEN_LIST, -1, 4'h0);
    start_generator(3, GEN_LIST, -1, 4'h0);
    frame = frame_now();
    earlier = delivered_by[1][0][0];
    cells = 0;
    cell_gap[0] = 24;
    for (int k = frame + 2; k < frame + 4; k++) begin
      wait_until_cycle(frame_start_cycle + longint'(k) * FRAME_CYCLES - 24);
      for (int n = 0; n < 4; n++) begin
        item = user_cell(0, 4'b1010, 1'b0, 3'(n), 4'b1010);
        item.latency_limit = multicast_latency_limit;
        tags.push_back(item.tag);
        push(0, item);
        cells++;
      end
      wait_sent(0);
    end
    wait_cycles(400);
    cell_gap[0] = 0;
    longest = 0;
    foreach (tags[k]) begin
      if (records.exists(tags[k]) && records[tags[k]].delivered_cycle - records[tags[k]].sent_cycle > longest) begin
        longest = records[tags[k]].delivered_cycle - records[tags[k]].sent_cycle;
      end
    end
    note($sformatf("reserved multicast: %0d of %0d cells reached beam 1, the slowest in %0d cycles",
                   delivered_by[1][0][0] - earlier, cells, longest));
    check_equal("cells of the reserved multicast queue at beam 1", delivered_by[1][0][0] - earlier,
                cells);
    stop_traffic();
    drain(12000);
    clear_requests();
  endtask

  // test: reservations under best-effort contention

  task automatic test_reservation();
    int served_start [2];
    int served [2];
    int total [2];
    int frame;
    int reservation [2];
    int latest [2];
    int parity [2];
    int value;
    int offset;
    note("reservations of output 3 (odd slots) and output 2 (even slots) under contention");
    reservation[0] = 40;
    reservation[1] = 24;
    parity = '{1, 0};
    set_request(0, 3, 0, reservation[0]);
    set_request(1, 2, 0, reservation[1]);
    frame = frame_now();
    set_ready(100);

    // reserve port 0 low to beam 3 and port 1 low to beam 2, and contend in the high class
    set_list(0, 5'b0_1000, 5'b1_0100, 5'b0_1000, 5'b1_0100);
    set_list(1, 5'b0_0100, 5'b1_1000, 5'b0_0100, 5'b1_1000);
    set_list(2, 5'b1_1000, 5'b1_0100, 5'b1_1000, 5'b1_0100);
    set_list(3, 5'b1_0100, 5'b1_1000, 5'b1_0100, 5'b1_1000);
    for (int p = 0; p < 4; p++) begin
      wait_cycles(8);
      start_generator(p, GEN_LIST, -1, 4'h0);
    end

    // measure three frames once the plan holds the reservations
    total = '{0, 0};
    for (int k = frame + 3; k < frame + 6; k++) begin
      served = '{0, 0};
      wait_until_cycle(frame_start_cycle + longint'(k) * FRAME_CYCLES + LAG);
      served_start[0] = delivered_by[3][0][0];
      served_start[1] = delivered_by[2][1][0];

      // note the frame offset of each reserved cell as it reaches its modulator
      latest = '{-1, -1};
      while (cycle < frame_start_cycle + longint'(k + 1) * FRAME_CYCLES + LAG) begin
        @(posedge clk);
        for (int r = 0; r < 2; r++) begin
          value = (r == 0) ? delivered_by[3][0][0] : delivered_by[2][1][0];
          if (value != served_start[r] + served[r]) begin
            served[r] = value - served_start[r];
            offset = int'((cycle - frame_start_cycle) % FRAME_CYCLES);
            if (offset > latest[r]) begin
              latest[r] = offset;
            end
          end
        end
      end
      served[0] = delivered_by[3][0][0] - served_start[0];
      served[1] = delivered_by[2][1][0] - served_start[1];
      note($sformatf("frame %0d: port 0 got %0d of 40 on output 3, port 1 got %0d of 24 on output 2",
                     k, served[0], served[1]));
      note($sformatf("frame %0d: the last reserved cells left at frame offsets %0d and %0d", k,
                     latest[0], latest[1]));

      // The walk puts reservation r in the first slots of its parity, so each reserved
      // cell is out within 64 cycles of the end of the last such slot.
      for (int r = 0; r < 2; r++) begin
        if (latest[r] > 8 * (parity[r] + 2 * reservation[r] - 1) + 64) begin
          fail($sformatf("frame %0d: reservation %0d had a cell leave at frame offset %0d",
                         k, reservation[r], latest[r]));
        end
      end
      for (int r = 0; r < 2; r++) begin
        total[r] += served[r];
        if (served[r] < reservation[r] - 1 || served[r] > reservation[r] + 1) begin
          fail($sformatf("frame %0d: reservation %0d served %0d times", k, reservation[r],
                         served[r]));
        end
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (total[r] < 3 * reservation[r] - 1 || total[r] > 3 * reservation[r] + 1) begin
        fail($sformatf("reservation %0d served %0d times in three frames", reservation[r],
                       total[r]));
      end
    end
    reg_check(REG_SWAP_MISSES, 16'h0000, "SWAP_MISSES");
    begin
      logic [15:0] status;
      reg_read(REG_PLAN_STATUS, status);
      if (!status[1]) begin
        fail($sformatf("PLAN_STATUS %h has no valid active plan", status));
      end
    end

    // fill one parity of two outputs, then reserve a multicast queue
    filled_parity("parity at 112", '{56, 48, 56, 56}, 1'b1);
    filled_parity("parity at 128", '{84, 68, 44, 60}, 1'b0);
    reserved_multicast();
    set_list(0, 5'b0_1000, 5'b1_0100, 5'b0_1000, 5'b1_0100);
    set_list(1, 5'b0_0100, 5'b1_1000, 5'b0_0100, 5'b1_1000);
    set_list(2, 5'b1_1000, 5'b1_0100, 5'b1_1000, 5'b1_0100);
    set_list(3, 5'b1_0100, 5'b1_1000, 5'b1_0100, 5'b1_1000);
    for (int p = 0; p < 4; p++) begin
      start_generator(p, GEN_LIST, -1, 4'h0);
    end
    set_request(0, 3, 0, reservation[0]);
    set_request(1, 2, 0, reservation[1]);

    // turn the allocator off, so that the low-class queues lose every slot
    note("allocator disabled");
    reg_write(REG_CONTROL, 16'h001F);
    frame = frame_now();
    wait_until_cycle(frame_start_cycle + longint'(frame + 2) * FRAME_CYCLES + LAG);
    served_start[0] = delivered_by[3][0][0];
    served_start[1] = delivered_by[2][1][0];
    wait_until_cycle(frame_start_cycle + longint'(frame + 3) * FRAME_CYCLES + LAG);
    served[0] = delivered_by[3][0][0] - served_start[0];
    served[1] = delivered_by[2][1][0] - served_start[1];
    note($sformatf("allocator off: port 0 got %0d, port 1 got %0d", served[0], served[1]));
    if (served[0] > 1 || served[1] > 1) begin
      fail("low-class queues were served with the allocator disabled");
    end

    stop_traffic();
    drain(12000);
    check_accounting("reservation", 1'b0);
  endtask

  // test: multicast with a stalled destination and a reserved one

  task automatic test_multicast();
    logic [31:0] tags [4];
    logic [31:0] head_tags [4];
    logic [31:0] behind_tags [4];
    longint waited;
    longint times [4];
    longint deadline;
    logic [15:0] status;
    send_t item;
    note("multicast to beams 1 and 3 with beam 3 stalled and beam 1 reserved");
    reg_write(request_address(0, 1, 1), 16'd16);
    set_ready(100);
    ready_percent[3] = 0;

    // fill egress 3 from port 2, with light traffic from port 1
    for (int k = 0; k < 72; k++) begin
      push(2, user_cell(2, 4'b1000, 1'b1, 3'(k % switch_pkg::DOWNLINK_CHANNELS), 4'b0000));
    end
    set_list(1, 5'b1_0010, 5'b0_0001, 5'b1_0001, 5'b0_0010);
    cell_gap[1] = 16;
    start_generator(1, GEN_LIST, 200, 4'hF);
    status = 16'd0;
    deadline = cycle + 3000;
    while (!status[1] && cycle < deadline) begin
      wait_cycles(100);
      reg_read(counter_address(3, CNT_STATUS), status);
    end
    if (!status[1]) begin
      fail("egress 3 never raised egress_xoff[0] with its modulator stalled");
    end
    wait_frame(2);
    note("egress 3 in xoff, sending three multicast cells and a unicast one behind them");

    // queue three multicast heads on port 0 with a unicast cell behind them
    for (int k = 0; k < 3; k++) begin
      item = user_cell(0, 4'b1010, 1'b1, 3'd1, 4'b0010);
      item.never = 4'b1000;
      tags[k] = item.tag;
      push(0, item);
    end
    item = user_cell(0, 4'b0010, 1'b1, 3'd1, 4'b0010);
    tags[3] = item.tag;
    push(0, item);
    set_list(0, 5'b1_0001, 5'b0_0100, 5'b0_0001, 5'b1_0100);
    cell_gap[0] = 48;
    start_generator(0, GEN_LIST, 60, 4'hF);
    gen_latency_limit[0] = 600;

    // give every other port a multicast head for beams 2 and 3 with a cell behind it
    for (int p = 1; p < 4; p++) begin
      item = user_cell(p, 4'b1100, 1'b1, 3'd2, 4'b0100);
      item.never = 4'b1000;
      head_tags[p] = item.tag;
      push(p, item);
      item = user_cell(p, 4'b0100, 1'b1, 3'd2, 4'b0100);
      behind_tags[p] = item.tag;
      push(p, item);
    end

    deadline = cycle + 5 * FRAME_CYCLES;
    for (int k = 0; k < 4; k++) begin
      while (cycle < deadline && !(records.exists(tags[k]) && records[tags[k]].delivered[1])) begin
        wait_cycles(16);
      end
      if (records.exists(tags[k]) && records[tags[k]].delivered[1]) begin
        times[k] = records[tags[k]].delivered_cycle;
        note($sformatf("cell %0d reached beam 1 at cycle %0d", k, times[k]));
      end else begin
        fail($sformatf("cell %0d behind the multicast heads never reached beam 1", k));
        times[k] = 0;
      end
    end
    for (int k = 1; k < 4; k++) begin
      if (times[k] - times[k - 1] < FRAME_CYCLES - 64 || times[k] - times[k - 1] > FRAME_CYCLES + 320) begin
        fail($sformatf("head %0d waited %0d cycles, expected one frame", k - 1,
                       times[k] - times[k - 1]));
      end
    end

    // time the expiry on the other ports from the head's copy to beam 2
    for (int p = 1; p < 4; p++) begin
      wait_delivered(behind_tags[p], 2, FRAME_CYCLES);
      if (records.exists(head_tags[p]) && records.exists(behind_tags[p])
          && records[head_tags[p]].delivered[2] && records[behind_tags[p]].delivered[2]) begin
        waited = records[behind_tags[p]].delivered_cycle - records[head_tags[p]].delivered_cycle;
        note($sformatf("port %0d head expired after %0d cycles", p, waited));
        if (waited < FRAME_CYCLES - 64 || waited > FRAME_CYCLES + 320) begin
          fail($sformatf("head of port %0d waited %0d cycles, expected one frame", p, waited));
        end
      end else begin
        fail($sformatf("multicast head of port %0d or the cell behind it missed beam 2", p));
      end
    end

    // release beam 3 and multicast with every beam ready
    note("beam 3 released, multicast with all beams ready");
    ready_percent[3] = 100;
    wait_all_sent();
    cell_gap[0] = 0;
    cell_gap[1] = 0;
    for (int k = 0; k < 4; k++) begin
      push(0, user_cell(0, 4'b1010, 1'b1, 3'(k), 4'b1010));
      push(0, user_cell(0, 4'b1111, 1'b0, 3'(k), 4'b1111));
      push(3, user_cell(3, 4'b1100, 1'b1, 3'(k), 4'b1100));
      push(3, user_cell(3, 4'b0101, 1'b0, 3'(k), 4'b0101));
      push(1, user_cell(1, 4'b0110, 1'b0, 3'(k), 4'b0110));
    end
    stop_traffic();
    drain(8000);
    check_accounting("multicast", 1'b0);
  endtask

  // register port tests

  // Run one access while the switch reset hits it reset_cycle ctl_clk cycles after reg_req rose.
  task automatic access_across_switch_reset(input bit write, input logic [15:0] data,
                                            input int reset_cycle, input real offset,
                                            output logic [15:0] read_data, output int phase);
    bit asserted;
    bit released;
    asserted = 1'b0;
    released = 1'b0;
    phase = -1;
    @(posedge ctl_clk);
    fork
      begin
        int waited;
        reg_we <= write;
        reg_addr <= REG_LOW_THRESHOLD;
        reg_wdata <= data;
        reg_req <= 1'b1;
        waited = 0;
        do begin
          @(posedge ctl_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < 120);
        read_data = reg_rdata;
        phase = released ? 2 : (asserted ? 1 : 0);
        reg_req <= 1'b0;
        if (reg_ack !== 1'b1) begin
          fail($sformatf("access with a reset at cycle %0d never acknowledged", reset_cycle));
          phase = -1;
        end
        while (reg_ack !== 1'b0) begin
          @(posedge ctl_clk);
        end
      end
      begin
        repeat (reset_cycle) @(posedge ctl_clk);
        #(offset);
        begin_switch_reset();
        asserted = 1'b1;
        repeat (6) @(posedge ctl_clk);
        #1.93;
        end_switch_reset();
        released = 1'b1;
      end
    join
  endtask

  task automatic register_resets();
    logic [15:0] data;
    int phase;
    real offsets [2];
    offsets[0] = 3.3;
    offsets[1] = 21.7;
    access_limit = 16;

    // reset the switch at each phase of a read and of a write
    for (int write = 0; write < 2; write++) begin
      for (int k = 0; k < 12; k++) begin
        for (int o = 0; o < 2; o++) begin
          reg_write(REG_LOW_THRESHOLD, 16'h0055);
          access_across_switch_reset(1'(write), 16'(8'h20 + k), k, offsets[o], data, phase);
          if (write == 1) begin
            reg_read(REG_LOW_THRESHOLD, data);
            if (phase == 2 && data !== 16'(8'h20 + k)) begin
              fail($sformatf("write acknowledged after the reset (cycle %0d) left %h", k, data));
            end
            if ((phase == 0 || phase == 1) && data !== 16'h0060) begin
              fail($sformatf("write acknowledged before the reset (cycle %0d) left %h", k, data));
            end
          end else begin
            if (phase == 2 && data !== 16'h0060) begin
              fail($sformatf("read acknowledged after the reset (cycle %0d) returned %h", k, data));
            end
            if ((phase == 0 || phase == 1) && data !== 16'h0055) begin
              fail($sformatf("read acknowledged before the reset (cycle %0d) returned %h", k,
                             data));
            end
          end
        end
      end
      note($sformatf("switch reset at every phase of a %s done", write ? "write" : "read"));
    end

    // reset the controller at each phase of an access, then read back at once
    reg_write(REG_EGRESS_RESERVE, 16'h0021);
    for (int write = 1; write >= 0; write--) begin
      for (int k = 0; k < 10; k++) begin
        for (int o = 0; o < 2; o++) begin
          bit acknowledged;
          logic [15:0] old_value;
          logic [15:0] new_value;
          old_value = 16'(8'h40 + 2 * k + o);
          new_value = 16'(8'h80 + 2 * k + o);
          reg_write(REG_LOW_THRESHOLD, old_value);
          acknowledged = 1'b0;
          @(posedge ctl_clk);
          fork
            begin
              reg_we <= 1'(write);
              reg_addr <= REG_LOW_THRESHOLD;
              reg_wdata <= new_value;
              reg_req <= 1'b1;
              do begin
                @(posedge ctl_clk);
                if (reg_ack === 1'b1 && ctl_rst_n) begin
                  acknowledged = 1'b1;
                  reg_req <= 1'b0;
                end
              end while (ctl_rst_n && !acknowledged);
            end
            begin
              repeat (k) @(posedge ctl_clk);
              #(offsets[o]);
              ctl_rst_n = 1'b0;
              reg_req = 1'b0;
              repeat (4) @(posedge ctl_clk);
              #(offsets[1 - o]);
              ctl_rst_n = 1'b1;
            end
          join
          reg_read(REG_LOW_THRESHOLD, data);
          if (write == 1) begin
            if (data !== old_value && data !== new_value) begin
              fail($sformatf("controller reset at cycle %0d of a write left %h", k, data));
            end
            if (acknowledged && data !== new_value) begin
              fail($sformatf("acknowledged write lost to a controller reset at cycle %0d", k));
            end
          end else if (data !== old_value) begin
            fail($sformatf("read with a controller reset at cycle %0d changed the register to %h",
                           k, data));
          end
          reg_check(REG_EGRESS_RESERVE, 16'h0021, "EGRESS_RESERVE after a controller reset");
          reg_check(REG_CONTROL, 16'h003F, "CONTROL after a controller reset");
        end
      end
      note($sformatf("controller reset at every phase of a %s done", write ? "write" : "read"));
    end
  endtask

  // Sweep a signaling cell for REQUEST entry (1, 2, low) across a register write of the same
  // entry, one clk cycle a step, from 20 cycles ahead of the write to 20 after it. The cycle in which both reach the table is not visible at the
  // ports, so each step must end with one of the two values, the write's for early cells and
  // the cell's for late ones, and the sweep must pass from one to the other exactly once.
  task automatic meet_request_write();
    logic [15:0] data;
    int cell_wins;
    int changes;
    int last;
    note("signaling cell against a register write of the same REQUEST entry");
    cell_wins = 0;
    changes = 0;
    last = 0;
    for (int offset = 10; offset < 50; offset++) begin
      reg_write(request_address(1, 2, 0), 16'd0);
      @(posedge ctl_clk);
      fork
        begin
          wait_cycles(30);
          reg_write(request_address(1, 2, 0), 16'd77);
        end
        begin
          wait_cycles(offset);
          push(1, signaling_cell(1, 33, 2, 0));
        end
      join
      wait_sent(1);
      wait_cycles(30);
      reg_read(request_address(1, 2, 0), data);
      if (data != 16'd77 && data != 16'd33) begin
        fail($sformatf("REQUEST entry holds %0d after a write of 77 met a signaling cell of 33", data));
      end
      if (int'(data == 16'd33) != last) begin
        changes++;
      end
      last = int'(data == 16'd33);
      cell_wins += last;
    end
    note($sformatf("the signaling cell set the entry in %0d of 40 steps, %0d changes of outcome",
                   cell_wins, changes));
    if (changes != 1 || cell_wins == 0 || cell_wins == 40) begin
      fail($sformatf("the sweep changed outcome %0d times with the cell ahead in %0d of 40 steps",
                     changes, cell_wins));
    end
    reg_write(request_address(1, 2, 0), 16'd0);
  endtask

  // Sweep an invalid cell on port 3 across a clearing write of INVALID_DROPS. The counter
  // holds at least one count before each step, so an increment that beat the clear would read
  // 2 or more. Each step must read 0, or 1 once the cell comes after the write.
  task automatic meet_counter_clear();
    int value;
    int late;
    int changes;
    int last;
    send_t item;
    note("counter increment against a clearing write");
    late = 0;
    changes = 0;
    last = 0;
    for (int offset = 10; offset < 50; offset++) begin
      item = user_cell(3, 4'b0010, 1'b0, 3'd1, 4'd0);
      item.header = header_encode(1'b0, 4'b0010, 3'd1, TYPE_RESERVED, 16'(offset));
      push(3, item);
      wait_sent(3);
      wait_cycles(20);
      item.header = header_encode(1'b0, 4'b0010, 3'd1, TYPE_RESERVED, 16'(offset + 64));
      @(posedge ctl_clk);
      fork
        begin
          wait_cycles(30);
          reg_write(counter_address(3, CNT_INVALID_DROPS), 16'h0000);
        end
        begin
          wait_cycles(offset);
          push(3, item);
        end
      join
      wait_sent(3);
      wait_cycles(20);
      read_counter(3, CNT_INVALID_DROPS, value);
      if (value > 1) begin
        fail($sformatf("INVALID_DROPS reads %0d after a clearing write met an increment", value));
      end
      if (value != last) begin
        changes++;
      end
      last = value;
      late += value;
    end
    note($sformatf("the increment came after the clear in %0d of 40 steps, %0d changes of outcome",
                   late, changes));
    if (changes != 1 || late == 0 || late == 40) begin
      fail($sformatf("the sweep changed outcome %0d times with the increment late in %0d of 40 steps",
                     changes, late));
    end
    reg_write(counter_address(3, CNT_INVALID_DROPS), 16'h0000);
    sent_invalid[3] = 0;
  endtask

  // A flip and a write of one critical register cannot share a cycle at the ports, because
  // each needs its own access. Flip a copy and write the register at once after it, then
  // write first and flip after.
  task automatic meet_flip_write();
    int scrubs;
    logic [15:0] data;
    note("copy flip and write of LOW_THRESHOLD back to back");
    reg_write(REG_SCRUB_COUNT, 16'h0000);
    reg_write(REG_INJECT, 16'(1 | (1 << 2) | (2 << 4) | (6 << 6)));
    reg_write(REG_LOW_THRESHOLD, 16'h0041);
    reg_check(REG_LOW_THRESHOLD, 16'h0041, "LOW_THRESHOLD written after a flip");
    reg_check(REG_SCRUB_COUNT, 16'h0001, "SCRUB_COUNT after a flip and a write");
    reg_write(REG_LOW_THRESHOLD, 16'h0042);
    reg_write(REG_INJECT, 16'(1 | (1 << 2) | (0 << 4) | (0 << 6)));
    reg_check(REG_LOW_THRESHOLD, 16'h0042, "LOW_THRESHOLD flipped after a write");
    reg_check(REG_SCRUB_COUNT, 16'h0002, "SCRUB_COUNT after a write and a flip");
    reg_write(REG_LOW_THRESHOLD, 16'h0060);
  endtask

  task automatic test_register();
    logic [15:0] data;
    logic [15:0] expected;
    logic [15:0] reset_table [0:19];
    logic [15:0] full_values [3];
    int widths [3];
    logic [9:0] address;
    int scrubs;
    int frames;
    int value;

    // read the reset values from the first ctl_clk cycle after the reset
    note("register reset values");
    $readmemh("tests/cases/register_reset.hex", reset_table);
    for (int k = 0; k < 10; k++) begin
      address = reset_table[2 * k][9:0];
      reg_read(address, data);
      if (address == REG_PLAN_STATUS) begin
        data = data & 16'h0003;
      end
      if (data !== reset_table[2 * k + 1]) begin
        fail($sformatf("register %h resets to %h, expected %h", address, data,
                       reset_table[2 * k + 1]));
      end
    end

    // check writable bits, read-only and unused addresses
    note("register access rules");
    reg_write(REG_CONTROL, 16'hFFFF);
    reg_check(REG_CONTROL, 16'h003F, "CONTROL unused bits");
    reg_write(REG_LOW_THRESHOLD, 16'hFF55);
    reg_check(REG_LOW_THRESHOLD, 16'h0055, "LOW_THRESHOLD unused bits");
    reg_write(REG_EGRESS_RESERVE, 16'hFFAA);
    reg_check(REG_EGRESS_RESERVE, 16'h002A, "EGRESS_RESERVE unused bits");
    reg_write(REG_ID, 16'h1234);
    reg_check(REG_ID, 16'h5053, "ID after a write");
    reg_write(REG_INJECT, 16'h0000);
    reg_check(REG_INJECT, 16'h0000, "INJECT");
    foreach (UNUSED_ADDRESSES[k]) begin
      reg_write(UNUSED_ADDRESSES[k], 16'hFFFF);
      reg_check(UNUSED_ADDRESSES[k], 16'h0000, "unused address");
    end
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d < 4; d++) begin
        for (int c = 0; c < 2; c++) begin
          value = (37 * (8 * s + 2 * d + c) + 11) % 256;
          reg_write(request_address(s, d, c), 16'(value));
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d < 4; d++) begin
        for (int c = 0; c < 2; c++) begin
          value = (37 * (8 * s + 2 * d + c) + 11) % 256;
          reg_check(request_address(s, d, c), 16'(value > 128 ? 128 : value), "REQUEST");
          reg_write(request_address(s, d, c), 16'h0000);
        end
      end
    end
    reg_write(request_address(2, 1, 1), 16'd128);
    reg_check(request_address(2, 1, 1), 16'd128, "REQUEST at 128");
    reg_write(request_address(2, 1, 1), 16'd129);
    reg_check(request_address(2, 1, 1), 16'd128, "REQUEST written with 129");
    reg_write(request_address(2, 1, 1), 16'd0);
    reg_write(REG_LOW_THRESHOLD, 16'h0060);
    reg_write(REG_EGRESS_RESERVE, 16'h0010);

    // flip every copy of every critical register once
    note("critical register copies");
    set_ready(100);
    start_generator(0, GEN_ROTATE, -1, 4'hF);
    start_generator(3, GEN_ROTATE, -1, 4'hF);
    scrubs = 0;
    for (int target = 0; target < 3; target++) begin
      for (int copy = 0; copy < 3; copy++) begin
        int flip;

        // flip bits 0, 3, 4 of CONTROL, 1, 3, 5 of LOW_THRESHOLD and 3, 4, 5 of EGRESS_RESERVE
        flip = (target == 0) ? (copy == 0 ? 0 : copy + 2) : (target == 1 ? 2 * copy + 1 : copy + 3);
        reg_write(REG_INJECT, 16'(1 | (target << 2) | (copy << 4) | (flip << 6)));
        scrubs++;
        reg_check(REG_CONTROL + 10'(target), target == 0 ? 16'h003F : (target == 1 ? 16'h0060 : 16'h0010),
                  "critical register after a copy flip");
        reg_check(REG_SCRUB_COUNT, 16'(scrubs), "SCRUB_COUNT");
        reg_check(REG_INJECT, 16'h0000, "INJECT after a write");
      end
    end
    reg_write(REG_SCRUB_COUNT, 16'h0001);
    reg_check(REG_SCRUB_COUNT, 16'h0000, "SCRUB_COUNT after a clearing write");
    stop_traffic();
    drain(3000);
    check_accounting("register traffic", 1'b0);

    // clear counters by writing them
    reg_read(counter_address(0, CNT_CELLS_IN), data);
    if (data == 16'd0) begin
      fail("CELLS_IN of port 0 is zero after traffic");
    end
    reg_write(counter_address(0, CNT_CELLS_IN), 16'h1234);
    reg_check(counter_address(0, CNT_CELLS_IN), 16'h0000, "CELLS_IN after a clearing write");
    reg_read(counter_address(0, CNT_MOD_SENT), expected);
    reg_write(counter_address(1, CNT_MOD_SENT), 16'h0000);
    reg_check(counter_address(0, CNT_MOD_SENT), expected, "MOD_SENT of another port");
    reg_check(counter_address(1, CNT_MOD_SENT), 16'h0000, "MOD_SENT after a clearing write");

    // check the frame counter and plan status
    reg_read(REG_FRAME_COUNT, data);
    frames = int'(data);
    wait_frame(frame_now() + 2);
    reg_read(REG_FRAME_COUNT, data);
    if (int'(data) < frames + 1 || int'(data) > frames + 3) begin
      fail($sformatf("FRAME_COUNT went from %0d to %0d over two frames", frames, data));
    end
    reg_read(REG_PLAN_STATUS, data);
    if (!data[1]) begin
      fail($sformatf("PLAN_STATUS %h has no valid active plan after two frames", data));
    end
    reg_check(REG_SWAP_MISSES, 16'h0000, "SWAP_MISSES");
    check_frame_steps("register");

    // flip each bit of each copy with every writable bit set
    note("critical register copies with every bit set");
    full_values = '{16'h003F, 16'h00FF, 16'h007F};
    widths = '{6, 8, 7};
    for (int target = 0; target < 3; target++) begin
      reg_write(REG_CONTROL + 10'(target), full_values[target]);
    end
    reg_write(REG_SCRUB_COUNT, 16'h0000);
    reg_check(REG_SCRUB_COUNT, 16'h0000, "SCRUB_COUNT with every bit set");
    scrubs = 0;
    for (int target = 0; target < 3; target++) begin
      for (int flip = 0; flip < widths[target]; flip++) begin
        for (int copy = 0; copy < 3; copy++) begin
          reg_write(REG_INJECT, 16'(1 | (target << 2) | (copy << 4) | (flip << 6)));
          scrubs++;
          reg_check(REG_CONTROL + 10'(target), full_values[target],
                    $sformatf("critical register after a flip of copy %0d bit %0d", copy, flip));
          reg_check(REG_SCRUB_COUNT, 16'(scrubs), "SCRUB_COUNT");
        end
      end
    end
    note($sformatf("%0d copy flips scrubbed", scrubs));
    reg_write(REG_LOW_THRESHOLD, 16'h0060);
    reg_write(REG_EGRESS_RESERVE, 16'h0010);

    // requests that meet on one entry, register or counter
    meet_request_write();
    meet_counter_clear();
    meet_flip_write();

    register_resets();

    // check the first access after the last controller reset
    reg_check(REG_ID, 16'h5053, "ID at the end");
  endtask

  // test: pointer RAM errors

  task automatic test_pointer();
    int bits [4];
    int from_before [4];
    int to_before [4];
    int value;
    int counted_corrections;
    logic [15:0] data;
    bits = '{0, 7, 11, 15};
    note("single-bit pointer errors");
    set_ready(100);
    for (int p = 0; p < 4; p++) begin
      cell_gap[p] = 16;
      start_generator(p, GEN_ROTATE, -1, 4'hF);
    end
    wait_cycles(1500);

    // An error is seen only when its entry is read, and an entry deep in a free list may
    // wait long for that, so inject again until the port counts a correction.
    for (int p = 0; p < 4; p++) begin
      int injections;
      injections = 0;
      value = 0;
      while (value == 0 && injections < 6) begin
        reg_write(REG_INJECT, 16'(2 | (p << 2) | (((bits[p] + 3 * injections) % 16) << 6)));
        injections++;
        wait_cycles(700);
        read_counter(p, CNT_POINTER_CORRECTED, value);
      end
      note($sformatf("port %0d counted %0d corrections after %0d injections", p, value,
                     injections));
      if (value == 0 || value > injections) begin
        fail($sformatf("POINTER_CORRECTED of port %0d is %0d after %0d injections", p, value,
                       injections));
      end
    end
    // take POINTER_CORRECTED of port 1 past 32
    read_counter(1, CNT_POINTER_CORRECTED, counted_corrections);
    for (int k = 0; k < 40; k++) begin
      reg_write(REG_INJECT, 16'(2 | (1 << 2) | ((k % 16) << 6)));
      wait_cycles(100);
    end
    wait_cycles(1500);
    read_counter(1, CNT_POINTER_CORRECTED, value);
    note($sformatf("port 1 counted %0d corrections after 40 more injections",
                   value - counted_corrections));
    if (value - counted_corrections < 33 || value - counted_corrections > 40) begin
      fail($sformatf("POINTER_CORRECTED of port 1 rose by %0d after 40 injections",
                     value - counted_corrections));
    end
    stop_traffic();
    drain(4000);
    check_accounting("single pointer errors", 1'b0);
    reg_check(REG_STICKY, 16'h0000, "STICKY after single errors");

    // fill every egress once its free list is in use
    for (int b = 0; b < 4; b++) begin
      fill_egress(b, "before the restarts");
    end
    drain(4000);
    check_accounting("full egress before the restarts", 1'b0);

    // inject double errors at full rate with modulators 2 and 3 stalling
    note("double-bit pointer errors");
    ready_percent[2] = 70;
    ready_percent[3] = 60;
    for (int p = 0; p < 4; p++) begin
      cell_gap[p] = 0;
      start_generator(p, GEN_ROTATE, -1, 4'h0);
    end
    wait_cycles(400);
    for (int p = 0; p < 4; p++) begin
      // The restart comes once the damaged entry is read and the departing cell has left,
      // which depends on the traffic and the modulator's stalls and has no specified bound.
      // One gate-level start took 8,830 cycles, so the poll allows 20,000.
      reg_write(REG_INJECT, 16'(3 | (p << 2) | (bits[3 - p] << 6)));
      poll_counter(p, CNT_POINTER_RESTARTS, 1, 20000, "POINTER_RESTARTS");
      for (int b = 0; b < 4; b++) begin
        from_before[b] = delivered_by[b][p][0] + delivered_by[b][p][1];
        to_before[b] = delivered_at[b];
      end
      wait_cycles(800);
      value = 0;
      for (int b = 0; b < 4; b++) begin
        value += delivered_by[b][p][0] + delivered_by[b][p][1] - from_before[b];
      end
      if (value == 0 || delivered_at[p] == to_before[p]) begin
        fail($sformatf("traffic through port %0d did not resume after its restart", p));
      end
      read_counter(p, CNT_STATUS, value);
      if ((value & 1) == 0) begin
        fail($sformatf("STATUS of port %0d has no restart bit", p));
      end
      note($sformatf("port %0d restarted", p));
    end
    reg_check(REG_STICKY, 16'h000F, "STICKY after four restarts");
    for (int p = 0; p < 4; p++) begin
      read_counter(p, CNT_POINTER_RESTARTS, value);
      check_equal($sformatf("POINTER_RESTARTS of port %0d", p), value, 1);
    end
    stop_traffic();
    set_ready(100);
    drain(8000);
    check_accounting("double pointer errors", 1'b1);

    // check that traffic after the restarts is lossless
    reg_write(REG_STICKY, 16'h0001);
    reg_read(REG_STICKY, data);
    check_equal("STICKY after a clearing write", int'(data), 0);
    note("lossless traffic after the restarts");
    for (int p = 0; p < 4; p++) begin
      start_generator(p, GEN_ROTATE, 40, 4'hF);
    end
    wait_cycles(200);
    stop_traffic();
    drain(4000);
    check_accounting("after restarts", 1'b1);

    // fill every egress from its counter, then from its free list
    for (int b = 0; b < 4; b++) begin
      fill_egress(b, "after the restarts");
    end
    send_rotating(40);
    drain(4000);
    for (int b = 0; b < 4; b++) begin
      fill_egress(b, "free list after the restarts");
    end
    drain(4000);
    check_accounting("full egress after restarts", 1'b1);
    fill_ingress("after the restarts");
    drain(8000);
    check_accounting("full ingress after restarts", 1'b1);

    // Restart each port while its own egress is idle, so that only the wait for grants
    // decided on the old status holds the restart back.
    for (int p = 0; p < 4; p++) begin
      note($sformatf("restart of port %0d with its egress idle", p));
      for (int q = 0; q < 4; q++) begin
        set_list(q, 5'(5'b1_0000 | (1 << ((p + 1) % 4))), 5'(1 << ((p + 2) % 4)),
                 5'(5'b1_0000 | (1 << ((p + 3) % 4))), 5'(1 << ((p + 1) % 4)));
        start_generator(q, GEN_LIST, -1, 4'h0);
      end
      wait_cycles(300);
      read_counter(p, CNT_POINTER_RESTARTS, value);
      reg_write(REG_INJECT, 16'(3 | (p << 2) | (bits[p] << 6)));
      poll_counter(p, CNT_POINTER_RESTARTS, value + 1, 8000, "POINTER_RESTARTS");
      stop_traffic();
      drain(4000);
    end
    check_accounting("restarts with an idle egress", 1'b1);
  endtask

  // congestion and long counts

  // A multicast cell that never left counts once as undelivered but once a beam in
  // EXPIRY_DROPS. Credit the difference for held cells that may expire whole.
  task automatic credit_whole_expiry(input logic [31:0] tags [$]);
    foreach (tags[k]) begin
      if (records.exists(tags[k]) && records[tags[k]].delivered == 4'd0) begin
        expiry_credit[records[tags[k]].source] += $countones(records[tags[k]].bitmap) - 1;
      end
    end
  endtask

  // Stall modulators in stalled and wait until each of their egress buffers is in xoff.
  task automatic hold_egress(input logic [3:0] stalled, input string phase);
    logic [15:0] status;
    longint deadline;
    bit held;
    reg_write(REG_EGRESS_RESERVE, 16'd3);
    for (int b = 0; b < 4; b++) begin
      if (stalled[b]) begin
        ready_percent[b] = 0;
        for (int k = 0; k < 62; k++) begin
          push(b ^ 1, user_cell(b ^ 1, 4'(1 << b), 1'b1, 3'(k % CHANNELS), 4'd0));
        end
      end
    end
    deadline = cycle + 3000;
    held = 1'b0;
    while (!held && cycle < deadline) begin
      wait_cycles(64);
      held = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (stalled[b]) begin
          reg_read(counter_address(b, CNT_STATUS), status);
          held &= status[1];
        end
      end
    end
    if (!held) begin
      fail($sformatf("%s: the stalled egress buffers %b did not reach xoff", phase, stalled));
    end
  endtask

  // Send cells to beams 2 and 3, whose egress buffers are held in xoff, so that nothing
  // leaves the ingress and each cell's fate follows from the admission order alone. Every
  // cell predicted as dropped must never arrive, and each drop counter must match. Held
  // low-class cells wait behind the high class once the beams are released and may expire.
  task automatic congestion_drops();
    int occupancy [2];
    int beam_cells [2][4];
    int expected [2][3];
    int counted [2][3];
    int value;
    int port;
    send_t item;
    logic [3:0] bitmap;
    logic cell_class;
    logic [31:0] held_tags [$];
    note("congestion on ports 0 and 1 with beams 2 and 3 held");
    drain(4000);
    hold_egress(4'b1100, "congestion");
    reg_write(REG_LOW_THRESHOLD, 16'd8);
    for (int n = 0; n < 2; n++) begin
      occupancy[n] = 0;
      beam_cells[n] = '{0, 0, 0, 0};
      expected[n] = '{0, 0, 0};
      read_counter(n, CNT_LOW_PRIORITY_DROPS, counted[n][0]);
      read_counter(n, CNT_DESTINATION_DROPS, counted[n][1]);
      read_counter(n, CNT_FULL_DROPS, counted[n][2]);
    end

    // port 0 mostly low class over both beams, port 1 mostly high class to beam 2
    for (int k = 0; k < 110; k++) begin
      for (int n = 0; n < 2; n++) begin
        port = n;
        if (n == 0 && k >= 100) begin
          continue;
        end
        if (n == 0) begin
          cell_class = 1'(k % 3 == 2);
          bitmap = (k % 4 == 1) ? 4'b1100 : 4'(1 << (2 + k % 2));
        end else begin
          cell_class = 1'(k % 10 != 9);
          bitmap = (k % 5 == 3) ? 4'b1100 : 4'b0100;
        end
        item = user_cell(port, bitmap, cell_class, 3'(k % CHANNELS), 4'd0);
        if (occupancy[n] >= 128) begin
          expected[n][2]++;
          item.never = 4'hF;
        end else if (beam_cells[n][lowest_beam(bitmap)] >= 64) begin
          expected[n][1]++;
          item.never = 4'hF;
        end else if (!cell_class && occupancy[n] >= 8) begin
          expected[n][0]++;
          item.never = 4'hF;
        end else begin
          occupancy[n]++;
          beam_cells[n][lowest_beam(bitmap)]++;
          held_tags.push_back(item.tag);
          if (cell_class) begin
            item.must = bitmap;
          end
        end
        push(port, item);
      end
    end
    wait_sent(0);
    wait_sent(1);
    wait_cycles(40);

    // Read the occupancy and release the modulators before the first head has waited a frame.
    for (int n = 0; n < 2; n++) begin
      read_counter(n, CNT_INGRESS_OCCUPANCY, value);
      check_equal($sformatf("INGRESS_OCCUPANCY of port %0d under congestion", n), value,
                  occupancy[n]);
    end
    ready_percent[2] = 100;
    ready_percent[3] = 100;

    // compare the drop counters with the prediction
    for (int n = 0; n < 2; n++) begin
      read_counter(n, CNT_LOW_PRIORITY_DROPS, value);
      check_equal($sformatf("LOW_PRIORITY_DROPS of port %0d under congestion", n),
                  value - counted[n][0], expected[n][0]);
      read_counter(n, CNT_DESTINATION_DROPS, value);
      check_equal($sformatf("DESTINATION_DROPS of port %0d under congestion", n),
                  value - counted[n][1], expected[n][1]);
      read_counter(n, CNT_FULL_DROPS, value);
      check_equal($sformatf("FULL_DROPS of port %0d under congestion", n), value - counted[n][2],
                  expected[n][2]);
      if (expected[n][n] < 33) begin
        fail($sformatf("port %0d congestion case has only %0d drops", n, expected[n][n]));
      end
      note($sformatf("port %0d: %0d held, %0d low-priority and %0d destination drops as predicted",
                     n, occupancy[n], expected[n][0], expected[n][1]));
    end
    reg_write(REG_EGRESS_RESERVE, 16'h0010);
    reg_write(REG_LOW_THRESHOLD, 16'h0060);
    drain(8000);
    credit_whole_expiry(held_tags);
  endtask

  // Hold every egress in xoff and give each port two multicast cells in every queue, from
  // the queue's beam up to beam 3. Each head then expires with all its beams after a frame,
  // 20 beams a frame and port, and two frames take EXPIRY_DROPS past 32. The second head of a
  // queue starts its frame only when the first expires, so a port can fall a few beams short
  // of 40.
  task automatic expiry_past_32();
    int counted [4];
    int value;
    send_t item;
    logic [31:0] held_tags [$];
    note("EXPIRY_DROPS past 32 with every egress held");
    drain(4000);
    for (int p = 0; p < 4; p++) begin
      read_counter(p, CNT_EXPIRY_DROPS, counted[p]);
    end
    hold_egress(4'b1111, "expiry");
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 2; n++) begin
        for (int q = 0; q < 8; q++) begin
          item = user_cell(p, 4'(4'b1111 << (q / 2)), 1'(q % 2), 3'(q), 4'd0);
          held_tags.push_back(item.tag);
          push(p, item);
        end
      end
    end
    wait_all_sent();
    wait_cycles(2 * FRAME_CYCLES + 600);
    for (int p = 0; p < 4; p++) begin
      read_counter(p, CNT_EXPIRY_DROPS, value);
      note($sformatf("port %0d counted %0d expired beams", p, value - counted[p]));
      if (value - counted[p] < 33) begin
        fail($sformatf("EXPIRY_DROPS of port %0d rose by %0d, expected at least 33", p,
                       value - counted[p]));
      end
    end
    set_ready(100);
    reg_write(REG_EGRESS_RESERVE, 16'h0010);
    drain(8000);
    credit_whole_expiry(held_tags);
  endtask

  // test: one stalled modulator

  task automatic test_backpressure();
    int value;
    note("modulator 3 stalled, traffic to every beam in both classes");
    set_ready(100);
    ready_percent[3] = 0;
    for (int p = 0; p < 4; p++) begin
      set_list(p, 5'b0_1000, 5'(5'b1_0000 | (1 << (p % 3))), 5'b1_1000,
               5'(1 << ((p + 1) % 3)));
      start_generator(p, GEN_LIST, -1, 4'b0111);
    end
    wait_cycles(5000);
    for (int p = 0; p < 4; p++) begin
      read_counter(p, CNT_DESTINATION_DROPS, value);
      if (value == 0) begin
        fail($sformatf("port %0d never reached the destination limit", p));
      end
      read_counter(p, CNT_INGRESS_OCCUPANCY, value);
      if (value < 64 || value > 70) begin
        fail($sformatf("port %0d holds %0d cells with beam 3 stalled", p, value));
      end
    end
    stop_traffic();
    note("modulator 3 released");
    ready_percent[3] = 100;
    drain(12000);
    check_accounting("backpressure", 1'b0);
    for (int p = 0; p < 4; p++) begin
      read_counter(p, CNT_LOW_PRIORITY_DROPS, value);
      check_equal($sformatf("LOW_PRIORITY_DROPS of port %0d", p), value, 0);
      read_counter(p, CNT_FULL_DROPS, value);
      check_equal($sformatf("FULL_DROPS of port %0d", p), value, 0);
    end

    // Pause both buses a little, so that each queue holds one or two cells and its head
    // leaves at every phase of an arrival.
    note("one queue per beam at line rate with pauses on both buses");
    set_ready(97);
    for (int p = 0; p < 4; p++) begin
      pause_percent[p] = 3;
      for (int k = 0; k < 150; k++) begin
        push(p, user_cell(p, 4'(1 << ((p + 1) % 4)), 1'b1, 3'd5, 4'hF));
      end
    end
    wait_all_sent();
    set_ready(100);
    drain(4000);
    check_accounting("single queues", 1'b0);
    congestion_drops();
    expiry_past_32();
    check_accounting("congestion and expiry", 1'b0);
  endtask

  // test: ingress checks

  task automatic wait_delivered(input logic [31:0] tag, input int beam, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline && !(records.exists(tag) && records[tag].delivered[beam])) begin
      wait_cycles(8);
    end
    if (!(records.exists(tag) && records[tag].delivered[beam])) begin
      fail($sformatf("cell %h never reached beam %0d", tag, beam));
    end
  endtask

  task automatic test_ingress();
    logic [31:0] vectors [0:152];
    logic [31:0] fixed;
    bit corrected;
    int outcome;
    int value;
    int count;
    int expired;
    int earlier;
    send_t item;

    // send the model's header vectors
    note("header vectors");
    set_ready(100);
    $readmemh("tests/cases/header_vectors.hex", vectors);
    for (int k = 0; k < 51; k++) begin
      outcome = header_outcome(vectors[3 * k], fixed, corrected);
      if (outcome != int'(vectors[3 * k + 2]) || fixed !== vectors[3 * k + 1]) begin
        fail($sformatf("bench decodes %h as %0d/%h, model says %0d/%h", vectors[3 * k],
                       outcome, fixed, vectors[3 * k + 2], vectors[3 * k + 1]));
      end
      item = user_cell(k % 4, 4'hF, 1'b1, 3'd0, 4'hF);
      item.header = vectors[3 * k];
      if (outcome == OUTCOME_SIGNALING) begin
        item.word1 = 32'd0;
      end
      push(k % 4, item);
    end
    wait_all_sent();

    // send broken cells and stray words
    note("broken cells and stray words");
    item = user_cell(0, 4'b0010, 1'b1, 3'd0, 4'hF);
    item.length = 7;
    push(0, item);
    push(0, user_cell(0, 4'b0010, 1'b1, 3'd0, 4'hF));
    push(0, stray_words(0, 3));
    push(0, user_cell(0, 4'b0100, 1'b0, 3'd1, 4'hF));
    item = user_cell(0, 4'b0100, 1'b1, 3'd2, 4'hF);
    item.length = 1;
    push(0, item);
    push(0, user_cell(0, 4'b1000, 1'b1, 3'd2, 4'hF));
    item = user_cell(1, 4'b0001, 1'b0, 3'd3, 4'hF);
    item.length = 15;
    push(1, item);
    push(1, user_cell(1, 4'b0001, 1'b0, 3'd3, 4'hF));
    pause_percent[1] = 30;
    for (int k = 0; k < 6; k++) begin
      push(1, user_cell(1, 4'(1 << (k % 4)), 1'(k), 3'(k % switch_pkg::DOWNLINK_CHANNELS), 4'hF));
    end
    wait_all_sent();
    pause_percent[1] = 0;

    // send signaling cells on all four ports in one cycle
    note("signaling cells");
    for (int p = 0; p < 4; p++) begin
      push(p, signaling_cell(p, 10 + p, (p + 1) % 4, p % 2));
    end
    wait_all_sent();
    push(3, signaling_cell(3, 200, 2, 1));
    wait_all_sent();
    wait_cycles(40);
    for (int p = 0; p < 3; p++) begin
      reg_check(request_address(p, (p + 1) % 4, p % 2), 16'(10 + p), "REQUEST from a signaling cell");
    end
    reg_check(request_address(3, 2, 1), 16'd128, "REQUEST from a signaling cell over 128");
    reg_check(request_address(3, 0, 1), 16'd13, "REQUEST of port 3 to beam 0");

    // take the header and framing counters past 32 on every port
    note("header and framing counters past 32");
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 36; k++) begin
        item = user_cell(p, 4'(1 << (k % 4)), 1'(k), 3'(k % CHANNELS), 4'hF);
        item.header = item.header ^ (32'd1 << ((k + 9 * p) % 32));
        push(p, item);
        item = user_cell(p, 4'b0001, 1'b1, 3'd0, 4'd0);
        item.header = item.header ^ (32'd3 << ((k + 5 * p) % 31));
        push(p, item);
        item = user_cell(p, 4'b0010, 1'b0, 3'd1, 4'd0);
        item.header = header_encode(1'b0, 4'b0010, 3'd1, TYPE_RESERVED, 16'(k));
        push(p, item);
        item = user_cell(p, 4'b0100, 1'b0, 3'd2, 4'd0);
        item.length = 5;
        push(p, item);
        push(p, signaling_cell(p, 0, k % 4, k % 2));
      end
    end
    wait_all_sent();
    drain(3000);
    check_accounting("header and framing checks", 1'b0);

    // test the admission order on port 2 with egress_xoff[1] raised everywhere
    note("admission: full, destination limit, low threshold");
    earlier = delivered_by[0][2][0];
    reg_write(REG_EGRESS_RESERVE, 16'd127);
    reg_write(REG_LOW_THRESHOLD, 16'd64);
    for (int k = 0; k < 64; k++) begin
      push(2, user_cell(2, 4'b0001, 1'b0, 3'(k % switch_pkg::DOWNLINK_CHANNELS), 4'b0001));
    end
    wait_sent(2);
    wait_cycles(40);
    read_counter(2, CNT_INGRESS_OCCUPANCY, value);
    check_equal("INGRESS_OCCUPANCY of port 2 with 64 held cells", value, 64);
    item = user_cell(2, 4'b0001, 1'b0, 3'd0, 4'd0);
    item.never = 4'hF;
    push(2, item);
    item = user_cell(2, 4'b0010, 1'b0, 3'd0, 4'd0);
    item.never = 4'hF;
    push(2, item);
    item = user_cell(2, 4'b0001, 1'b1, 3'd0, 4'd0);
    item.never = 4'hF;
    push(2, item);
    item = user_cell(2, 4'b0010, 1'b1, 3'd1, 4'b0010);
    push(2, item);
    wait_delivered(item.tag, 1, 400);
    check_equal("port 2 cells reaching beam 0 with egress_xoff[1] raised",
                delivered_by[0][2][0] - earlier, 0);
    reg_write(REG_EGRESS_RESERVE, 16'h0010);
    drain(3000);

    // Filling takes a frame at line rate, so the first held head expires as the buffer
    // fills. Top up to exactly 128 before the next head can expire.
    reg_write(REG_EGRESS_RESERVE, 16'd127);
    reg_write(REG_LOW_THRESHOLD, 16'd255);
    read_counter(2, CNT_EXPIRY_DROPS, expired);
    for (int k = 0; k < 64; k++) begin
      push(2, user_cell(2, 4'b0001, 1'b0, 3'(k % switch_pkg::DOWNLINK_CHANNELS), 4'b0000));
    end
    for (int k = 0; k < 64; k++) begin
      push(2, user_cell(2, 4'b0010, 1'b0, 3'(k % 4), 4'b0000));
    end
    wait_sent(2);
    wait_cycles(40);
    read_counter(2, CNT_INGRESS_OCCUPANCY, value);
    read_counter(2, CNT_EXPIRY_DROPS, count);
    note($sformatf("port 2 holds %0d cells after %0d expiries", value, count - expired));
    check_equal("INGRESS_OCCUPANCY of port 2 plus expiries after 128 cells",
                value + count - expired, 128);
    for (int k = value; k < 128; k++) begin
      push(2, user_cell(2, 4'b0100, 1'b0, 3'(k % 4), 4'b0000));
    end
    wait_sent(2);
    wait_cycles(40);
    read_counter(2, CNT_INGRESS_OCCUPANCY, value);
    check_equal("INGRESS_OCCUPANCY of port 2 when full", value, 128);
    item = user_cell(2, 4'b0100, 1'b1, 3'd0, 4'd0);
    item.never = 4'hF;
    push(2, item);
    item = user_cell(2, 4'b0001, 1'b0, 3'd0, 4'd0);
    item.never = 4'hF;
    push(2, item);
    item = user_cell(2, 4'b0101, 1'b1, 3'd0, 4'd0);
    item.never = 4'hF;
    push(2, item);
    wait_sent(2);
    wait_cycles(40);
    read_counter(2, CNT_FULL_DROPS, value);
    check_equal("FULL_DROPS of port 2", value, 3);
    read_counter(2, CNT_DESTINATION_DROPS, value);
    check_equal("DESTINATION_DROPS of port 2", value, 2);
    read_counter(2, CNT_LOW_PRIORITY_DROPS, value);
    check_equal("LOW_PRIORITY_DROPS of port 2", value, 1);

    // disable a port that still holds cells
    note("port and switch enables");
    for (int k = 0; k < 5; k++) begin
      push(1, user_cell(1, 4'b0100, 1'b0, 3'(k % 4), 4'b0100));
    end
    wait_sent(1);
    wait_cycles(40);
    reg_write(REG_CONTROL, 16'h003B);
    wait_cycles(20);
    if (dmd_ready[1] !== 1'b0) begin
      fail("port 1 keeps dmd_ready high with its enable clear");
    end
    reg_write(REG_LOW_THRESHOLD, 16'h0060);
    reg_write(REG_EGRESS_RESERVE, 16'h0010);
    drain(6000);
    reg_write(REG_CONTROL, 16'h003F);

    // clear the switch enable with cells queued
    reg_write(REG_EGRESS_RESERVE, 16'd127);
    for (int k = 0; k < 4; k++) begin
      push(3, user_cell(3, 4'(1 << k), 1'b0, 3'(k), 4'hF));
    end
    wait_sent(3);
    wait_cycles(40);
    reg_write(REG_CONTROL, 16'h003E);
    wait_cycles(20);
    for (int b = 0; b < 4; b++) begin
      if (dmd_ready[b] !== 1'b0) begin
        fail($sformatf("port %0d keeps dmd_ready high with the switch enable clear", b));
      end
    end
    value = delivered_by[0][3][0] + delivered_by[1][3][0] + delivered_by[2][3][0]
            + delivered_by[3][3][0];
    reg_write(REG_EGRESS_RESERVE, 16'h0010);
    wait_cycles(600);
    check_equal("cells granted with the switch enable clear",
                delivered_by[0][3][0] + delivered_by[1][3][0] + delivered_by[2][3][0]
                + delivered_by[3][3][0] - value, 0);
    reg_write(REG_CONTROL, 16'h003F);
    drain(3000);
    check_accounting("admission and enables", 1'b0);
  endtask

  // test: random mixed traffic

  task automatic test_mixed();
    note("random traffic with multicast, pauses and modulator stalls");
    reg_write(request_address(0, 2, 1), 16'd20);
    reg_write(request_address(3, 1, 0), 16'd30);
    reg_write(request_address(2, 3, 1), 16'd12);
    set_ready(85);
    for (int p = 0; p < 4; p++) begin
      pause_percent[p] = 10;
      cell_gap[p] = 6 + 4 * p;
      start_generator(p, GEN_RANDOM, -1, 4'h0);
    end
    wait_cycles(3 * FRAME_CYCLES);
    stop_traffic();
    set_ready(100);
    drain(8000);
    check_accounting("mixed", 1'b0);
  endtask

  // Drive INVALID_DROPS of every port past 0xFFFF with reserved-type cells, then check that it
  // holds 0xFFFF and that a clearing write starts it again. It takes 9.1 ms of simulation, so
  // it runs apart from the sign-off runs.
  task automatic test_saturation();
    send_t item;
    int value;
    int target;
    target = 65535 + 16;
    note($sformatf("counter saturation, %0d reserved-type cells on every port", target));
    for (int sent = 0; sent < target; sent += 256) begin
      for (int index = sent; index < sent + 256 && index < target; index++) begin
        for (int p = 0; p < 4; p++) begin
          item = user_cell(p, 4'b0010, 1'b0, 3'd1, 4'd0);
          item.header = header_encode(1'b0, 4'b0010, 3'd1, TYPE_RESERVED, 16'(index));
          push(p, item);
        end
      end
      for (int p = 0; p < 4; p++) begin
        wait_sent(p);
      end
      if (sent == 65280) begin
        read_counter(0, CNT_INVALID_DROPS, value);
        note($sformatf("port 0 INVALID_DROPS reads 0x%04h after %0d cells", value, sent + 256));
      end
    end
    wait_cycles(40);
    for (int p = 0; p < 4; p++) begin
      read_counter(p, CNT_INVALID_DROPS, value);
      check_equal($sformatf("port %0d INVALID_DROPS past 0xFFFF", p), value, 16'hFFFF);
      read_counter(p, CNT_CELLS_IN, value);
      check_equal($sformatf("port %0d CELLS_IN", p), value, 0);
    end
    reg_write(counter_address(2, CNT_INVALID_DROPS), 16'h0000);
    item = user_cell(2, 4'b0010, 1'b0, 3'd1, 4'd0);
    item.header = header_encode(1'b0, 4'b0010, 3'd1, TYPE_RESERVED, 16'(target));
    push(2, item);
    wait_sent(2);
    wait_cycles(40);
    read_counter(2, CNT_INVALID_DROPS, value);
    check_equal("port 2 INVALID_DROPS after a clearing write and one cell", value, 1);
  endtask

  // test: buffer restart under a backlog

  // Restart a port while two backlogged queues take its grants in turn, so that a cell is
  // still on the crossbar when the restart begins. That cell is delivered and must not be
  // counted in RESTART_LOST.
  task automatic restart_with_backlog(input int port);
    int value;
    drain(4000);
    note($sformatf("restart of port %0d while it is granted in every slot", port));
    reg_write(REG_EGRESS_RESERVE, 16'd127);
    reg_write(REG_LOW_THRESHOLD, 16'd255);

    // queue low-class cells for the next two beams, with a double error on one link
    for (int k = 0; k < 48; k++) begin
      if (k == 24) begin
        wait_sent(port);
        wait_cycles(40);
        reg_write(REG_INJECT, 16'(3 | (port << 2) | (5 << 6)));
      end
      push(port, user_cell(port, 4'(1 << ((port + 1 + k % 2) % 4)), 1'b0, 3'(k % CHANNELS),
                           4'b0000));
    end
    wait_sent(port);
    wait_cycles(40);
    read_counter(port, CNT_INGRESS_OCCUPANCY, value);
    check_equal($sformatf("INGRESS_OCCUPANCY of port %0d with the backlog", port), value, 48);

    // open the low class and let the backlog drain into the restart
    reg_write(REG_EGRESS_RESERVE, 16'h0010);
    reg_write(REG_LOW_THRESHOLD, 16'h0060);
    poll_counter(port, CNT_POINTER_RESTARTS, 1, 4000, "POINTER_RESTARTS");
    drain(4000);
    read_counter(port, CNT_POINTER_RESTARTS, value);
    check_equal($sformatf("POINTER_RESTARTS of port %0d", port), value, 1);
  endtask

  task automatic test_backlog();
    set_ready(100);
    for (int p = 0; p < 4; p++) begin
      restart_with_backlog(p);
    end
    check_accounting("restarts with a backlog", 1'b1);
  endtask

  // run control

  initial begin
    longint limit_ns;
    limit_ns = 1_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("%t BENCH FAIL watchdog after %0d ns in test %s", $realtime, limit_ns, test_name);
    $finish;
  end

  initial begin
    for (int p = 0; p < 4; p++) begin
      dmd_data[p] = '0;
      dmd_first[p] = 1'b0;
      dmd_valid[p] = 1'b0;
      mod_ready[p] = 1'b0;
      sending[p] = 1'b0;
      word_index[p] = 0;
      started_epoch[p] = -1;
      pause_percent[p] = 0;
      cell_gap[p] = 0;
      gap_left[p] = 0;
      next_serial[p] = 0;
      gen_mode[p] = GEN_OFF;
      gen_left[p] = 0;
      gen_count[p] = 0;
      gen_list_size[p] = 1;
      gen_list[p][0] = 5'b1_0001;
      gen_must_mask[p] = 4'h0;
      gen_latency_limit[p] = 0;
      ready_percent[p] = 100;
      mod_index[p] = 0;
      mod_hold[p] = 1'b0;
    end

    // reset both domains at power-on, judging no output before the reset has acted
    ctl_rst_n = 1'b0;
    begin_switch_reset();
    #1;
    note($sformatf("clk period %0.3f ns, ctl_clk period %0.3f ns", clk_period_ns, ctl_period_ns));
    repeat (12) @(posedge ctl_clk);
    #3.1;
    ctl_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #2.7;
    end_switch_reset();
    checks_armed = 1'b1;
    note("out of reset");

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "reservation": test_reservation();
      "multicast": test_multicast();
      "register": test_register();
      "pointer": test_pointer();
      "backpressure": test_backpressure();
      "ingress": test_ingress();
      "mixed": test_mixed();
      "saturation": test_saturation();
      "backlog": test_backlog();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0) begin
      $display("%t [%s] done", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  end

endmodule
