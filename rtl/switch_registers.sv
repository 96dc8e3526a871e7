// Register block

module switch_registers
  import switch_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // access from the register port
  input  logic                            access_start,
  input  logic                            access_write,
  input  logic [9:0]                      access_address,
  input  logic [9:0]                      access_data,
  output logic                            access_done,
  output logic [15:0]                     access_read_data,

  // request table
  output logic                            request_write,
  output logic [4:0]                      request_index,
  output logic [7:0]                      request_value,
  input  logic [PORTS*PORTS*CLASSES*8-1:0] request_table,

  // plans and timer
  input  logic [3:0]                      plan_status,
  input  logic [15:0]                     swap_misses,
  output logic                            swap_misses_clear,
  input  logic [15:0]                     frame_count,

  // configuration
  output logic                            switch_enable,
  output logic                            allocator_enable,
  output logic [PORTS-1:0]                cfg_enable,
  output logic [7:0]                      cfg_low_threshold,
  output logic [6:0]                      cfg_egress_reserve,
  output logic [PORTS-1:0]                cfg_inject_single,
  output logic [PORTS-1:0]                cfg_inject_double,
  output logic [3:0]                      cfg_inject_bit,

  // port counters
  output logic [4:0]                      csr_addr,
  output logic [PORTS-1:0]                csr_we,
  input  logic [PORTS*16-1:0]             csr_rdata
);

  // register map
  localparam logic [9:0]  ADDRESS_ID = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0]  ADDRESS_LOW_THRESHOLD = 10'h002;
  localparam logic [9:0]  ADDRESS_EGRESS_RESERVE = 10'h003;
  localparam logic [9:0]  ADDRESS_SCRUB_COUNT = 10'h004;
  localparam logic [9:0]  ADDRESS_INJECT = 10'h005;
  localparam logic [9:0]  ADDRESS_PLAN_STATUS = 10'h006;
  localparam logic [9:0]  ADDRESS_SWAP_MISSES = 10'h007;
  localparam logic [9:0]  ADDRESS_FRAME_COUNT = 10'h008;
  localparam logic [9:0]  ADDRESS_STICKY = 10'h009;
  localparam logic [15:0] IDENTIFICATION = 16'h5053;
  localparam logic [5:0]  CONTROL_RESET = 6'h3F;
  localparam logic [4:0]  CSR_STATUS_ADDRESS = 5'd16;

  // injection kinds
  localparam logic [1:0]  INJECT_COPY = 2'd1;
  localparam logic [1:0]  INJECT_SINGLE = 2'd2;
  localparam logic [1:0]  INJECT_DOUBLE = 2'd3;

  logic                   write_pulse;
  logic                   hit_request;
  logic                   hit_counter;
  logic [1:0]             counter_port;
  logic                   control_write;
  logic                   threshold_write;
  logic                   reserve_write;
  logic                   inject_write;
  logic [1:0]             inject_kind;
  logic [1:0]             inject_target;
  logic [1:0]             inject_copy;
  logic [3:0]             inject_bit;
  logic [15:0]            flip_mask;
  logic [2:0]             control_flip;
  logic [2:0]             threshold_flip;
  logic [2:0]             reserve_flip;

  logic [5:0]             control_copy0;
  logic [5:0]             control_copy1;
  logic [5:0]             control_copy2;
  logic [7:0]             threshold_copy0;
  logic [7:0]             threshold_copy1;
  logic [7:0]             threshold_copy2;
  logic [6:0]             reserve_copy0;
  logic [6:0]             reserve_copy1;
  logic [6:0]             reserve_copy2;
  logic [5:0]             control_vote;
  logic [7:0]             threshold_vote;
  logic [6:0]             reserve_vote;
  logic                   unused_flip;
  logic                   scrub;
  logic [15:0]            scrub_count;

  logic [3:0]             done_delay;
  logic [3:0]             sticky;
  logic [15:0]            read_value;

  // Decode the access
  assign write_pulse = access_start & access_write;
  assign hit_request = access_address[9:5] == 5'b00010;
  assign hit_counter = access_address[9:7] == 3'b010;
  assign counter_port = access_address[6:5];

  assign control_write = write_pulse && access_address == ADDRESS_CONTROL;
  assign threshold_write = write_pulse && access_address == ADDRESS_LOW_THRESHOLD;
  assign reserve_write = write_pulse && access_address == ADDRESS_EGRESS_RESERVE;
  assign inject_write = write_pulse && access_address == ADDRESS_INJECT;
  assign swap_misses_clear = write_pulse && access_address == ADDRESS_SWAP_MISSES;

  assign inject_kind = access_data[1:0];
  assign inject_target = access_data[3:2];
  assign inject_copy = access_data[5:4];
  assign inject_bit = access_data[9:6];
  assign flip_mask = 16'd1 << inject_bit;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      control_flip[k] = inject_write && inject_kind == INJECT_COPY && inject_target == 2'd0 && inject_copy == 2'(k);
      threshold_flip[k] = inject_write && inject_kind == INJECT_COPY && inject_target == 2'd1 && inject_copy == 2'(k);
      reserve_flip[k] = inject_write && inject_kind == INJECT_COPY && inject_target == 2'd2 && inject_copy == 2'(k);
    end
  end

  // Flip a bit above a register's width: the other copies hold 0 there, so the copy is
  // rewritten in the next cycle like any other disagreeing copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unused_flip <= 1'b0;
    end else begin
      unused_flip <= (|control_flip && inject_bit >= 4'd6)
                   || (|threshold_flip && inject_bit >= 4'd8)
                   || (|reserve_flip && inject_bit >= 4'd7);
    end
  end

  // Vote the critical registers
  assign control_vote = (control_copy0 & control_copy1) | (control_copy0 & control_copy2) | (control_copy1 & control_copy2);
  assign threshold_vote = (threshold_copy0 & threshold_copy1) | (threshold_copy0 & threshold_copy2) | (threshold_copy1 & threshold_copy2);
  assign reserve_vote = (reserve_copy0 & reserve_copy1) | (reserve_copy0 & reserve_copy2) | (reserve_copy1 & reserve_copy2);

  // Every gate of a register with reset also opens while rst_n is low, so that a reset
  // that is already low when the clock starts still reaches the register in simulation.

  // Clock each voted register on a write and while its copies disagree. Agreeing copies
  // reload their own vote, and an upset copy still opens its gate for the scrub.
  logic control_clk;
  logic threshold_clk;
  logic reserve_clk;
  logic control_disagree;
  logic threshold_disagree;
  logic reserve_disagree;

  assign control_disagree = |((control_copy0 ^ control_copy1) | (control_copy1 ^ control_copy2));
  assign threshold_disagree = |((threshold_copy0 ^ threshold_copy1) | (threshold_copy1 ^ threshold_copy2));
  assign reserve_disagree = |((reserve_copy0 ^ reserve_copy1) | (reserve_copy1 ^ reserve_copy2));

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (!rst_n || write_pulse || control_disagree),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (!rst_n || write_pulse || threshold_disagree),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  clock_gate u_reserve_gate (
    .clk       (clk),
    .enable    (!rst_n || write_pulse || reserve_disagree),
    .scan_en   (scan_en),
    .gated_clk (reserve_clk)
  );

  // Keep three copies of CONTROL: write, then flip, then scrub
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_copy0 <= CONTROL_RESET;
    end else if (control_write) begin
      control_copy0 <= access_data[5:0];
    end else if (control_flip[0]) begin
      control_copy0 <= control_copy0 ^ flip_mask[5:0];
    end else begin
      control_copy0 <= control_vote;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_copy1 <= CONTROL_RESET;
    end else if (control_write) begin
      control_copy1 <= access_data[5:0];
    end else if (control_flip[1]) begin
      control_copy1 <= control_copy1 ^ flip_mask[5:0];
    end else begin
      control_copy1 <= control_vote;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_copy2 <= CONTROL_RESET;
    end else if (control_write) begin
      control_copy2 <= access_data[5:0];
    end else if (control_flip[2]) begin
      control_copy2 <= control_copy2 ^ flip_mask[5:0];
    end else begin
      control_copy2 <= control_vote;
    end
  end

  // Keep three copies of LOW_THRESHOLD
  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_copy0 <= LOW_THRESHOLD_RESET;
    end else if (threshold_write) begin
      threshold_copy0 <= access_data[7:0];
    end else if (threshold_flip[0]) begin
      threshold_copy0 <= threshold_copy0 ^ flip_mask[7:0];
    end else begin
      threshold_copy0 <= threshold_vote;
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_copy1 <= LOW_THRESHOLD_RESET;
    end else if (threshold_write) begin
      threshold_copy1 <= access_data[7:0];
    end else if (threshold_flip[1]) begin
      threshold_copy1 <= threshold_copy1 ^ flip_mask[7:0];
    end else begin
      threshold_copy1 <= threshold_vote;
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_copy2 <= LOW_THRESHOLD_RESET;
    end else if (threshold_write) begin
      threshold_copy2 <= access_data[7:0];
    end else if (threshold_flip[2]) begin
      threshold_copy2 <= threshold_copy2 ^ flip_mask[7:0];
    end else begin
      threshold_copy2 <= threshold_vote;
    end
  end

  // Keep three copies of EGRESS_RESERVE
  always_ff @(posedge reserve_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_copy0 <= EGRESS_RESERVE_RESET;
    end else if (reserve_write) begin
      reserve_copy0 <= access_data[6:0];
    end else if (reserve_flip[0]) begin
      reserve_copy0 <= reserve_copy0 ^ flip_mask[6:0];
    end else begin
      reserve_copy0 <= reserve_vote;
    end
  end

  always_ff @(posedge reserve_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_copy1 <= EGRESS_RESERVE_RESET;
    end else if (reserve_write) begin
      reserve_copy1 <= access_data[6:0];
    end else if (reserve_flip[1]) begin
      reserve_copy1 <= reserve_copy1 ^ flip_mask[6:0];
    end else begin
      reserve_copy1 <= reserve_vote;
    end
  end

  always_ff @(posedge reserve_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_copy2 <= EGRESS_RESERVE_RESET;
    end else if (reserve_write) begin
      reserve_copy2 <= access_data[6:0];
    end else if (reserve_flip[2]) begin
      reserve_copy2 <= reserve_copy2 ^ flip_mask[6:0];
    end else begin
      reserve_copy2 <= reserve_vote;
    end
  end

  // Count the cycles that rewrite a copy, except under a write to that register
  assign scrub = unused_flip
               || ((control_copy0 != control_vote || control_copy1 != control_vote || control_copy2 != control_vote) && !control_write)
               || ((threshold_copy0 != threshold_vote || threshold_copy1 != threshold_vote || threshold_copy2 != threshold_vote) && !threshold_write)
               || ((reserve_copy0 != reserve_vote || reserve_copy1 != reserve_vote || reserve_copy2 != reserve_vote) && !reserve_write);

  // A clearing write that meets a scrub leaves 1, so that the scrub is not lost. The gate
  // opens on every write and on every scrub, the clearing write among them.
  logic scrub_clk;

  clock_gate u_scrub_gate (
    .clk       (clk),
    .enable    (!rst_n || write_pulse || scrub),
    .scan_en   (scan_en),
    .gated_clk (scrub_clk)
  );

  always_ff @(posedge scrub_clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_count <= '0;
    end else if (write_pulse && access_address == ADDRESS_SCRUB_COUNT) begin
      scrub_count <= {15'd0, scrub};
    end else if (scrub && scrub_count != 16'hFFFF) begin
      scrub_count <= scrub_count + 16'd1;
    end
  end

  // Register the configuration for the planner, the allocator and the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_enable <= CONTROL_RESET[0];
      allocator_enable <= CONTROL_RESET[5];
      cfg_enable <= {PORTS{CONTROL_RESET[0]}} & CONTROL_RESET[4:1];
      cfg_low_threshold <= LOW_THRESHOLD_RESET;
      cfg_egress_reserve <= EGRESS_RESERVE_RESET;
    end else begin
      switch_enable <= control_vote[0];
      allocator_enable <= control_vote[5];
      cfg_enable <= {PORTS{control_vote[0]}} & control_vote[4:1];
      cfg_low_threshold <= threshold_vote;
      cfg_egress_reserve <= reserve_vote;
    end
  end

  // Pulse the pointer injections toward the target port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_inject_single <= '0;
      cfg_inject_double <= '0;
      cfg_inject_bit <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        cfg_inject_single[p] <= inject_write && inject_kind == INJECT_SINGLE && inject_target == 2'(p);
        cfg_inject_double[p] <= inject_write && inject_kind == INJECT_DOUBLE && inject_target == 2'(p);
      end
      if (inject_write && inject_kind[1]) begin
        cfg_inject_bit <= inject_bit;
      end
    end
  end

  // Set the counter address with the access, and clear with a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_addr <= '0;
      csr_we <= '0;
    end else begin
      if (access_start && access_address == ADDRESS_STICKY) begin
        csr_addr <= CSR_STATUS_ADDRESS;
      end else if (access_start && hit_counter) begin
        csr_addr <= access_address[4:0];
      end
      for (int p = 0; p < PORTS; p++) begin
        csr_we[p] <= write_pulse && ((hit_counter && counter_port == 2'(p)) || access_address == ADDRESS_STICKY);
      end
    end
  end

  // The port's counter is ready two edges after it samples csr_addr, one edge after
  // the top sets it, so the read is taken four edges after the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[2:0], access_start};
    end
  end

  assign access_done = done_delay[3];

  // Select the read data
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      sticky[p] = csr_rdata[16*p];
    end
    read_value = '0;
    if (hit_request) begin
      read_value = {8'd0, request_table[8*access_address[4:0] +: 8]};
    end else if (hit_counter) begin
      read_value = csr_rdata[16*counter_port +: 16];
    end else begin
      case (access_address)
        ADDRESS_ID: read_value = IDENTIFICATION;
        ADDRESS_CONTROL: read_value = {10'd0, control_vote};
        ADDRESS_LOW_THRESHOLD: read_value = {8'd0, threshold_vote};
        ADDRESS_EGRESS_RESERVE: read_value = {9'd0, reserve_vote};
        ADDRESS_SCRUB_COUNT: read_value = scrub_count;
        ADDRESS_PLAN_STATUS: read_value = {12'd0, plan_status};
        ADDRESS_SWAP_MISSES: read_value = swap_misses;
        ADDRESS_FRAME_COUNT: read_value = frame_count;
        ADDRESS_STICKY: read_value = {12'd0, sticky};
        default: read_value = '0;
      endcase
    end
  end

  assign access_read_data = read_value;

  // Take REQUEST writes above 128 as 128
  assign request_write = write_pulse & hit_request;
  assign request_index = access_address[4:0];
  assign request_value = (access_data[7:0] > 8'd128) ? 8'd128 : access_data[7:0];

  // Arm the checks at the first reset, because every register can power up in any state.
  // A check that looks back k cycles also waits until past_depth, the count of edges since
  // the reset, reaches k, so that its window lies after the reset.
  logic reset_seen;
  logic [2:0] past_depth;

  initial reset_seen = 1'b0;

  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      past_depth <= 3'd0;
    end else begin
      reset_seen <= reset_seen;
      if (past_depth != 3'd4) begin
        past_depth <= past_depth + 3'd1;
      end
    end
  end

  // start, counter address one edge later, read taken four edges after the start
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (past_depth == 3'd4) begin
        read_four_edges_after_start : assert (!access_done || $past(access_start, 4));
      end
      if (past_depth != 3'd0 && $past(scrub) && !$past(inject_write)) begin
        copies_agree_after_scrub : assert (control_copy0 == control_copy1 && control_copy1 == control_copy2
                                           && threshold_copy0 == threshold_copy1 && threshold_copy1 == threshold_copy2
                                           && reserve_copy0 == reserve_copy1 && reserve_copy1 == reserve_copy2);
      end
    end
  end

endmodule
