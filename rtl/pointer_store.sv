// Pointer RAM, free lists and allocation

module pointer_store
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slot_cycle,
  input  logic        restart,

  // ingress cells held for arrivals
  output logic        reserve_valid,
  output logic [6:0]  reserve_cell,
  input  logic        reserve_take,

  // ingress queues
  input  logic        link_valid,
  input  logic [6:0]  link_tail,
  input  logic [6:0]  link_cell,
  input  logic [3:0]  link_bitmap,
  input  logic        dequeue_valid,
  input  logic [6:0]  dequeue_cell,
  output logic        dequeue_done,
  output logic [6:0]  dequeue_next,
  output logic [3:0]  dequeue_bitmap,
  input  logic        release_valid,
  input  logic [6:0]  release_cell,

  // egress buffer
  input  logic        alloc_req,
  output logic        alloc_ok,
  output logic [5:0]  alloc_cell,
  input  logic        free_req,
  input  logic [5:0]  free_cell,
  input  logic        link_req,
  input  logic [5:0]  link_egress_tail,
  input  logic [5:0]  link_egress_cell,
  input  logic        next_req,
  input  logic [5:0]  next_head,
  output logic [5:0]  next_cell,

  // error injection
  input  logic        inject_single,
  input  logic        inject_double,
  input  logic [3:0]  inject_bit,

  // read errors
  output logic        error_corrected,
  output logic        error_double
);

  // access cycles of the slot, each the cycle in which PR samples the request
  localparam logic [2:0] CYCLE_INGRESS_POP = 3'd0;
  localparam logic [2:0] CYCLE_INGRESS_LINK = 3'd1;
  localparam logic [2:0] CYCLE_EGRESS_POP = 3'd2;
  localparam logic [2:0] CYCLE_EGRESS_LINK = 3'd3;
  localparam logic [2:0] CYCLE_EGRESS_NEXT = 3'd4;
  localparam logic [2:0] CYCLE_INGRESS_DEQUEUE = 3'd5;
  localparam logic [2:0] CYCLE_INGRESS_PUSH = 3'd6;
  localparam logic [2:0] CYCLE_EGRESS_PUSH = 3'd7;

  // code position of each payload bit
  function automatic int pointer_position(int index);
    int data_index;
    pointer_position = 0;
    data_index = 0;
    for (int position = 3; position < 16; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data_index == index) begin
          pointer_position = position;
        end
        data_index++;
      end
    end
  endfunction

  // SEC-DED (16,11): Hamming positions 1 to 15 and the overall parity in bit 0
  function automatic logic [15:0] pointer_encode(logic [10:0] payload);
    logic [15:0] word;
    word = 16'd0;
    for (int index = 0; index < 11; index++) begin
      word[pointer_position(index)] = payload[index];
    end
    for (int check = 0; check < 4; check++) begin
      for (int position = 3; position < 16; position++) begin
        if (((position >> check) & 1) != 0) begin
          word[1 << check] = word[1 << check] ^ word[position];
        end
      end
    end
    word[0] = ^word[15:1];
    return word;
  endfunction

  // egress requests, sampled at the end of cycle 0
  logic        egress_alloc;
  logic        egress_free;
  logic [5:0]  egress_free_cell;
  logic        egress_link;
  logic [5:0]  egress_link_tail;
  logic [5:0]  egress_link_cell;
  logic        egress_next;
  logic [5:0]  egress_next_head;

  // ingress free list
  logic [7:0]  ingress_count;
  logic [6:0]  ingress_top;
  logic [7:0]  ingress_depth;
  logic [6:0]  reserve_second;
  logic [1:0]  reserve_count;
  logic [1:0]  reserve_kept;
  logic        refill;
  logic        ingress_pop;
  logic [6:0]  refill_cell;

  // egress free list
  logic [6:0]  egress_count;
  logic [5:0]  egress_top;
  logic [6:0]  egress_depth;
  logic        egress_pop;
  logic        alloc_granted;
  logic [5:0]  alloc_choice;
  logic        alloc_held_ok;
  logic [5:0]  alloc_held_cell;

  // request for the next cycle
  logic [2:0]  next_cycle;
  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic [10:0] request_payload;
  logic [15:0] inject_mask;
  logic [1:0]  inject_pending;
  logic [3:0]  inject_position;

  // PR pins
  logic        pr_enable;
  logic        pr_write;
  logic [7:0]  pr_address;
  logic [15:0] pr_write_data;
  logic [15:0] pr_read_data;
  logic        read_issued;
  logic        raw_valid;
  logic [15:0] raw_data;
  logic        read_last;
  logic        raw_clk;

  // decode
  logic [3:0]  syndrome;
  logic        parity;
  logic [15:0] corrected;
  logic [10:0] payload;
  logic        read_single;
  logic        read_double;
  logic        read_good;

  // sample the egress requests at the end of cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_alloc <= 1'b0;
      egress_free <= 1'b0;
      egress_free_cell <= 6'd0;
      egress_link <= 1'b0;
      egress_link_tail <= 6'd0;
      egress_link_cell <= 6'd0;
      egress_next <= 1'b0;
      egress_next_head <= 6'd0;
    end else if (slot_cycle == 3'd0) begin
      egress_alloc <= alloc_req;
      egress_free <= free_req;
      egress_free_cell <= free_cell;
      egress_link <= link_req;
      egress_link_tail <= link_egress_tail;
      egress_link_cell <= link_egress_cell;
      egress_next <= next_req;
      egress_next_head <= next_head;
    end
  end

  // refill the reserve from the counter, then from the free list
  assign refill = (slot_cycle == CYCLE_INGRESS_POP - 3'd1) &&
                  (reserve_count != 2'd2 || reserve_take) &&
                  (!ingress_count[7] || ingress_depth != 8'd0);
  assign ingress_pop = refill & ingress_count[7];
  assign refill_cell = ingress_count[7] ? ingress_top : ingress_count[6:0];
  assign reserve_kept = reserve_count - {1'b0, reserve_take};

  // choose the egress cell in cycle 1
  assign alloc_granted = egress_alloc && (!egress_count[6] || egress_depth != 7'd0);
  assign egress_pop = egress_alloc & egress_count[6] & (egress_depth != 7'd0);
  assign alloc_choice = egress_count[6] ? egress_top : egress_count[5:0];

  // decode the read data registered at the pins
  always_comb begin
    syndrome = 4'd0;
    for (int position = 1; position < 16; position++) begin
      if (raw_data[position]) begin
        syndrome = syndrome ^ 4'(position);
      end
    end
    parity = ^raw_data;
    for (int position = 0; position < 16; position++) begin
      corrected[position] = raw_data[position] ^ (parity & (syndrome == 4'(position)));
    end
    for (int index = 0; index < 11; index++) begin
      payload[index] = corrected[pointer_position(index)];
    end
  end

  assign read_single = raw_valid & parity;
  assign read_double = raw_valid & ~parity & (syndrome != 4'd0);
  assign read_good = raw_valid & ~read_double;

  assign dequeue_done = read_good && slot_cycle == CYCLE_INGRESS_DEQUEUE + 3'd2;
  assign dequeue_next = payload[6:0];
  assign dequeue_bitmap = payload[10:7];
  assign error_corrected = read_single;
  assign error_double = read_double;

  // Empty a free list whose pop read fails, because the next pointer that would
  // replace its top is unknown; the restart then rebuilds both lists.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_count <= 8'd2;
      ingress_top <= 7'd0;
      ingress_depth <= 8'd0;
      reserve_cell <= 7'd0;
      reserve_second <= 7'd1;
      reserve_count <= 2'd2;
    end else if (restart) begin
      ingress_count <= 8'd2;
      ingress_top <= 7'd0;
      ingress_depth <= 8'd0;
      reserve_cell <= 7'd0;
      reserve_second <= 7'd1;
      reserve_count <= 2'd2;
    end else begin
      // hand reserved cells to the ingress in order
      if (reserve_take) begin
        reserve_cell <= reserve_second;
      end
      if (refill && reserve_kept == 2'd0) begin
        reserve_cell <= refill_cell;
      end else if (refill) begin
        reserve_second <= refill_cell;
      end
      reserve_count <= reserve_kept + {1'b0, refill};

      // count out the first cells
      if (refill && !ingress_count[7]) begin
        ingress_count <= ingress_count + 8'd1;
      end

      // pop, then push later in the slot
      if (ingress_pop) begin
        ingress_depth <= ingress_depth - 8'd1;
      end else if (slot_cycle == CYCLE_INGRESS_PUSH - 3'd1 && release_valid) begin
        ingress_top <= release_cell;
        ingress_depth <= ingress_depth + 8'd1;
      end else if (raw_valid && slot_cycle == CYCLE_INGRESS_POP + 3'd2) begin
        if (read_double) begin
          ingress_depth <= 8'd0;
        end else begin
          ingress_top <= payload[6:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_count <= 7'd0;
      egress_top <= 6'd0;
      egress_depth <= 7'd0;
      alloc_held_ok <= 1'b0;
      alloc_held_cell <= 6'd0;
      alloc_ok <= 1'b0;
      alloc_cell <= 6'd0;
    end else if (restart) begin
      egress_count <= 7'd0;
      egress_top <= 6'd0;
      egress_depth <= 7'd0;
      alloc_held_ok <= 1'b0;
      alloc_held_cell <= 6'd0;
      alloc_ok <= 1'b0;
      alloc_cell <= 6'd0;
    end else begin
      // allocate in cycle 1
      if (slot_cycle == CYCLE_EGRESS_POP - 3'd1) begin
        alloc_held_ok <= alloc_granted;
        alloc_held_cell <= alloc_choice;
        if (alloc_granted && !egress_count[6]) begin
          egress_count <= egress_count + 7'd1;
        end
      end

      // pop, then push later in the slot
      if (egress_pop && slot_cycle == CYCLE_EGRESS_POP - 3'd1) begin
        egress_depth <= egress_depth - 7'd1;
      end else if (slot_cycle == CYCLE_EGRESS_PUSH - 3'd1 && egress_free) begin
        egress_top <= egress_free_cell;
        egress_depth <= egress_depth + 7'd1;
      end else if (raw_valid && slot_cycle == CYCLE_EGRESS_POP + 3'd2) begin
        if (read_double) begin
          egress_depth <= 7'd0;
        end else begin
          egress_top <= payload[5:0];
        end
      end

      // present the results from cycle 7
      if (slot_cycle == 3'd6) begin
        alloc_ok <= alloc_held_ok;
        alloc_cell <= alloc_held_cell;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_cell <= 6'd0;
    end else if (raw_valid && slot_cycle == CYCLE_EGRESS_NEXT + 3'd2) begin
      next_cell <= payload[5:0];
    end
  end

  // form the access of the next cycle
  assign next_cycle = slot_cycle + 3'd1;

  always_comb begin
    request_enable = 1'b0;
    request_write = 1'b0;
    request_address = 8'd0;
    request_payload = 11'd0;
    case (next_cycle)
      CYCLE_INGRESS_POP: begin
        request_enable = ingress_pop;
        request_address = {1'b0, ingress_top};
      end
      CYCLE_INGRESS_LINK: begin
        request_enable = link_valid;
        request_write = 1'b1;
        request_address = {1'b0, link_tail};
        request_payload = {link_bitmap, link_cell};
      end
      CYCLE_EGRESS_POP: begin
        request_enable = egress_pop;
        request_address = {2'b10, egress_top};
      end
      CYCLE_EGRESS_LINK: begin
        request_enable = egress_link;
        request_write = 1'b1;
        request_address = {2'b10, egress_link_tail};
        request_payload = {5'd0, egress_link_cell};
      end
      CYCLE_EGRESS_NEXT: begin
        request_enable = egress_next;
        request_address = {2'b10, egress_next_head};
      end
      CYCLE_INGRESS_DEQUEUE: begin
        request_enable = dequeue_valid;
        request_address = {1'b0, dequeue_cell};
      end
      CYCLE_INGRESS_PUSH: begin
        request_enable = release_valid;
        request_write = 1'b1;
        request_address = {1'b0, release_cell};
        request_payload = {4'd0, ingress_top};
      end
      default: begin
        request_enable = egress_free;
        request_write = 1'b1;
        request_address = {2'b10, egress_free_cell};
        request_payload = {5'd0, egress_top};
      end
    endcase
  end

  // flip the injected bits of the next write
  always_comb begin
    inject_mask = 16'd0;
    if (inject_pending != 2'd0) begin
      inject_mask[inject_position] = 1'b1;
    end
    if (inject_pending[1]) begin
      inject_mask[inject_position + 4'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_pending <= 2'd0;
      inject_position <= 4'd0;
    end else if (inject_single || inject_double) begin
      inject_pending <= {inject_double, ~inject_double};
      inject_position <= inject_bit;
    end else if (request_enable && request_write) begin
      inject_pending <= 2'd0;
    end
  end

  // register the request at the PR pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_enable <= 1'b0;
      pr_write <= 1'b0;
      pr_address <= 8'd0;
      read_issued <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      pr_enable <= request_enable & ~restart;
      pr_write <= request_write;
      pr_address <= request_address;
      read_issued <= pr_enable & ~pr_write;
      raw_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    pr_write_data <= pointer_encode(request_payload) ^ (request_write ? inject_mask : 16'd0);
  end

  // Capture the read word only in the cycle after a read, the one edge at which the
  // output of the store changes. The flag of the read has no reset, so that a reset right
  // after a read still lets the word in, as the free-running register did.
  always_ff @(posedge clk) begin
    read_last <= pr_enable & ~pr_write;
  end

  clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (read_last),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data <= pr_read_data;
  end

  sram_256x16 u_sram (
    .clk        (clk),
    .enable     (pr_enable),
    .write      (pr_write),
    .address    (pr_address),
    .write_data (pr_write_data),
    .read_data  (pr_read_data)
  );

  assign reserve_valid = reserve_count != 2'd0;

  // Arm the checks at the first reset, because every register can power up in any state.
  // Those that look back a cycle start at the second edge after each reset, so that the
  // cycle lies after it.
  logic reset_seen;
  logic past_valid;

  initial reset_seen = 1'b0;

  // check that each read is decoded two cycles after PR samples it, in its own cycle
  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      past_valid <= 1'b0;
    end else if (reset_seen) begin
      past_valid <= 1'b1;
      if (past_valid) begin
        assert (!$past(pr_enable && !pr_write) || read_issued);
      end
      assert (!raw_valid || slot_cycle == CYCLE_INGRESS_POP + 3'd2 ||
              slot_cycle == CYCLE_EGRESS_POP + 3'd2 || slot_cycle == CYCLE_EGRESS_NEXT + 3'd2 ||
              slot_cycle == CYCLE_INGRESS_DEQUEUE + 3'd2);
      assert (!reserve_take || reserve_valid);
    end
  end

endmodule
