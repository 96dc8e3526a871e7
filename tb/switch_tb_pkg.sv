// Testbench package

`timescale 1ns / 1ps

package switch_tb_pkg;

  // register addresses
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_LOW_THRESHOLD = 10'h002;
  localparam logic [9:0] REG_EGRESS_RESERVE = 10'h003;
  localparam logic [9:0] REG_SCRUB_COUNT = 10'h004;
  localparam logic [9:0] REG_INJECT = 10'h005;
  localparam logic [9:0] REG_PLAN_STATUS = 10'h006;
  localparam logic [9:0] REG_SWAP_MISSES = 10'h007;
  localparam logic [9:0] REG_FRAME_COUNT = 10'h008;
  localparam logic [9:0] REG_STICKY = 10'h009;
  localparam logic [9:0] REG_REQUEST = 10'h040;
  localparam logic [9:0] REG_PORT_COUNTER = 10'h100;

  // port counter numbers
  localparam int CNT_CELLS_IN = 0;
  localparam int CNT_HEADER_CORRECTED = 1;
  localparam int CNT_HEADER_UNCORRECTABLE = 2;
  localparam int CNT_INVALID_DROPS = 3;
  localparam int CNT_BROKEN_CELLS = 4;
  localparam int CNT_LOW_PRIORITY_DROPS = 5;
  localparam int CNT_FULL_DROPS = 6;
  localparam int CNT_DESTINATION_DROPS = 7;
  localparam int CNT_SIGNALING_CELLS = 8;
  localparam int CNT_EXPIRY_DROPS = 9;
  localparam int CNT_POINTER_CORRECTED = 10;
  localparam int CNT_POINTER_RESTARTS = 11;
  localparam int CNT_RESTART_LOST = 12;
  localparam int CNT_XBAR_SENT = 13;
  localparam int CNT_XBAR_RECEIVED = 14;
  localparam int CNT_MOD_SENT = 15;
  localparam int CNT_STATUS = 16;
  localparam int CNT_INGRESS_OCCUPANCY = 17;
  localparam int CNT_EGRESS_OCCUPANCY = 18;
  localparam int COUNTERS = 19;

  // cell types and header outcomes, as the model numbers them
  localparam logic [1:0] TYPE_USER = 2'd0;
  localparam logic [1:0] TYPE_SIGNALING = 2'd1;
  localparam logic [1:0] TYPE_IDLE = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  localparam int OUTCOME_USER = 0;
  localparam int OUTCOME_SIGNALING = 1;
  localparam int OUTCOME_IDLE = 2;
  localparam int OUTCOME_INVALID = 3;
  localparam int OUTCOME_UNCORRECTABLE = 4;

  // cell expectations
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_DELIVER = 1;
  localparam int EXPECT_DROP = 2;

  localparam int FRAME_CYCLES = 2048;

  // Hamming syndrome over code positions 1 to 31
  function automatic logic [4:0] header_syndrome(logic [31:0] word);
    logic [4:0] syndrome;
    int index;
    syndrome = word[4:0];
    index = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (word[6 + index]) begin
          syndrome = syndrome ^ 5'(position);
        end
        index++;
      end
    end
    return syndrome;
  endfunction

  function automatic logic [31:0] header_encode(logic priority_bit, logic [3:0] bitmap,
                                                logic [2:0] channel, logic [1:0] cell_type,
                                                logic [15:0] label);
    logic [31:0] word;
    word = {priority_bit, bitmap, channel, cell_type, label, 6'd0};
    word[4:0] = header_syndrome(word);
    word[5] = ^{word[31:6], word[4:0]};
    return word;
  endfunction

  // Return 0 for a clean header, 1 for a corrected one and 2 for a double error.
  function automatic int header_decode(logic [31:0] word, output logic [31:0] fixed);
    logic [4:0] syndrome;
    int index;
    syndrome = header_syndrome(word);
    fixed = word;
    if (syndrome == 5'd0 && !(^word)) begin
      return 0;
    end
    if (!(^word)) begin
      return 2;
    end
    if (syndrome == 5'd0) begin
      fixed[5] = ~word[5];
      return 1;
    end
    if ((syndrome & (syndrome - 5'd1)) == 5'd0) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (syndrome == 5'(1 << bit_index)) begin
          fixed[bit_index] = ~word[bit_index];
        end
      end
      return 1;
    end
    index = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (5'(position) == syndrome) begin
          fixed[6 + index] = ~word[6 + index];
        end
        index++;
      end
    end
    return 1;
  endfunction

  function automatic int header_outcome(logic [31:0] word, output logic [31:0] fixed,
                                        output bit corrected);
    int status;
    status = header_decode(word, fixed);
    corrected = (status == 1);
    if (status == 2) begin
      return OUTCOME_UNCORRECTABLE;
    end
    if (fixed[23:22] == TYPE_RESERVED) begin
      return OUTCOME_INVALID;
    end
    if (fixed[23:22] == TYPE_IDLE) begin
      return OUTCOME_IDLE;
    end
    if (fixed[23:22] == TYPE_SIGNALING) begin
      return OUTCOME_SIGNALING;
    end
    if (fixed[30:27] == 4'd0 || int'(fixed[26:24]) >= switch_pkg::DOWNLINK_CHANNELS) begin
      return OUTCOME_INVALID;
    end
    return OUTCOME_USER;
  endfunction

  // Word 1 of a switched cell is its tag and the rest follow from it.
  function automatic logic [31:0] payload_word(logic [31:0] tag, int index);
    logic [31:0] spread;
    spread = 32'h9E37_79B9 * 32'(index);
    return {tag[15:0], tag[31:16]} ^ spread ^ 32'(index);
  endfunction

  function automatic logic [9:0] request_address(int source, int beam, int cell_class);
    return REG_REQUEST + 10'(8 * source + 2 * beam + cell_class);
  endfunction

  function automatic logic [9:0] counter_address(int port, int number);
    return REG_PORT_COUNTER + 10'(32 * port + number);
  endfunction

  // request table and plan, indexed [source][beam][class] and by slot
  typedef int request_table_t [4][4][2];
  typedef logic [15:0] plan_t [256];

  function automatic request_table_t empty_requests();
    request_table_t requests;
    foreach (requests[s, o, c]) begin
      requests[s][o][c] = 0;
    end
    return requests;
  endfunction

  // Build a plan by the allocator's walk over the slots.
  function automatic plan_t allocate_plan(request_table_t requests);
    plan_t plan;
    int remaining [4][4][2];
    int used [4];
    logic [3:0] busy;
    int best_source;
    int best_class;
    int best_amount;
    foreach (remaining[s, o, c]) begin
      remaining[s][o][c] = requests[s][o][c] > 128 ? 128 : requests[s][o][c];
    end
    used = '{0, 0, 0, 0};
    for (int slot = 0; slot < 256; slot++) begin
      plan[slot] = 16'd0;
      busy = 4'd0;
      for (int output_port = slot % 2; output_port < 4; output_port += 2) begin
        best_source = -1;
        best_class = 0;
        best_amount = 0;

        // largest remaining request, then high class, then lowest source
        for (int source = 0; source < 4; source++) begin
          if (!busy[source] && used[source] < 128) begin
            for (int cell_class = 1; cell_class >= 0; cell_class--) begin
              if (remaining[source][output_port][cell_class] > best_amount
                  || (remaining[source][output_port][cell_class] == best_amount
                      && best_amount > 0 && cell_class > best_class)) begin
                best_amount = remaining[source][output_port][cell_class];
                best_source = source;
                best_class = cell_class;
              end
            end
          end
        end
        if (best_source >= 0) begin
          remaining[best_source][output_port][best_class]--;
          used[best_source]++;
          busy[best_source] = 1'b1;
          plan[slot][4 * output_port +: 4] = {1'b1, 1'(best_class), 2'(best_source)};
        end
      end
    end
    return plan;
  endfunction

  // Count the slots that a plan reserves for one source, output and class.
  function automatic int plan_slots(plan_t plan, int source, int output_port, int cell_class);
    int count;
    count = 0;
    for (int slot = 0; slot < 256; slot++) begin
      if (plan[slot][4 * output_port +: 4] == {1'b1, 1'(cell_class), 2'(source)}) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int lowest_beam(logic [3:0] bitmap);
    for (int beam = 0; beam < 4; beam++) begin
      if (bitmap[beam]) begin
        return beam;
      end
    end
    return 0;
  endfunction

endpackage
