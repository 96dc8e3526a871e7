// Plan SRAMs and swap

module switch_plan_store
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slot_cycle,
  input  logic [7:0]  slot_index,

  // allocator writes into the shadow plan
  input  logic        entry_write,
  input  logic [7:0]  entry_slot,
  input  logic [15:0] entry_data,
  input  logic        rebuild_finished,

  // entry for the planner, settled in cycle 3
  output logic [15:0] plan_entry,

  output logic [3:0]  plan_status,
  output logic [15:0] swap_misses,
  input  logic        swap_misses_clear
);

  localparam logic [7:0] LOOK_AHEAD = 8'd2;

  logic             active_select;
  logic [1:0]       plan_valid;
  logic             rebuild_done;
  logic             swap_pending;
  logic             shadow_select;
  logic             read_issue;
  logic             read_target;
  logic             frame_end;
  logic             swap_decision;

  logic [1:0]       memory_enable;
  logic [1:0]       memory_write;
  logic [1:0][7:0]  memory_address;
  logic [15:0]      memory_data;
  logic [1:0][15:0] memory_read_data;

  logic             read_select;
  logic             read_valid;
  logic [1:0][15:0] captured;

  assign shadow_select = ~active_select;
  assign frame_end = slot_cycle == 3'd7 && slot_index == 8'(FRAME_SLOTS - 1);
  assign swap_decision = slot_cycle == 3'd7 && slot_index == 8'(FRAME_SLOTS - 3);

  // Read two slots ahead. Entries 0 and 1 of the next frame come from the plan that
  // will then be active, as fixed at the start of slot 254.
  assign read_issue = slot_cycle == 3'd0;
  assign read_target = (slot_index >= 8'(FRAME_SLOTS - 2)) ? (active_select ^ swap_pending) : active_select;

  // Drive each SRAM from registers, the planner's read first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (read_issue && read_target == 1'(i)) begin
          memory_enable[i] <= 1'b1;
          memory_write[i] <= 1'b0;
        end else if (entry_write && shadow_select == 1'(i)) begin
          memory_enable[i] <= 1'b1;
          memory_write[i] <= 1'b1;
        end else begin
          memory_enable[i] <= 1'b0;
          memory_write[i] <= 1'b0;
        end
      end
    end
  end

  // Every gate of a register with reset also opens while rst_n is low, so that a reset
  // that is already low when the clock starts still reaches the register in simulation.

  // Set the addresses on an access only
  logic address_clk;

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (!rst_n || read_issue || entry_write),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_address <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (read_issue && read_target == 1'(i)) begin
          memory_address[i] <= slot_index + LOOK_AHEAD;
        end else if (entry_write && shadow_select == 1'(i)) begin
          memory_address[i] <= entry_slot;
        end
      end
    end
  end

  // Take the write data with the allocator's write
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (entry_write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    memory_data <= entry_data;
  end

  sram_256x16 u_plan0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (memory_data),
    .read_data  (memory_read_data[0])
  );

  sram_256x16 u_plan1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (memory_data),
    .read_data  (memory_read_data[1])
  );

  // Remember which plan was read and whether it was valid then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      read_valid <= 1'b0;
    end else if (read_issue) begin
      read_select <= read_target;
      read_valid <= plan_valid[read_target];
    end
  end

  // Capture the read data at the SRAM pins
  //
  // Each register takes its SRAM's pins with nothing in front of them, in the cycle after
  // that SRAM reads. A plan SRAM's output holds from its read until its next read, and
  // reads come a slot apart, so the pins never move at the edge that captures them.
  logic [1:0] read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= memory_enable & ~memory_write;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : capture
    logic        capture_clk;
    logic [15:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (read_done[i]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= memory_read_data[i];
    end

    assign captured[i] = word;
  end

  // Hide the contents of a plan without its valid flag
  assign plan_entry = read_valid ? captured[read_select] : '0;

  // Swap at the frame boundary only if the rebuild finished by slot 254
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_select <= 1'b0;
      plan_valid <= '0;
      rebuild_done <= 1'b0;
      swap_pending <= 1'b0;
    end else if (frame_end) begin
      rebuild_done <= 1'b0;
      swap_pending <= 1'b0;
      if (swap_pending) begin
        active_select <= shadow_select;
        plan_valid[active_select] <= 1'b0;
      end else begin
        plan_valid[shadow_select] <= 1'b0;
      end
    end else begin
      if (rebuild_finished) begin
        rebuild_done <= 1'b1;
        plan_valid[shadow_select] <= 1'b1;
      end
      if (swap_decision) begin
        swap_pending <= rebuild_done;
      end
    end
  end

  // Count the frames that kept the old plan. A clearing write at such a frame boundary
  // leaves 1, so the gate opens on the miss and on the clearing write alike.
  logic miss_clk;

  clock_gate u_miss_gate (
    .clk       (clk),
    .enable    (!rst_n || swap_misses_clear || (frame_end && !swap_pending)),
    .scan_en   (scan_en),
    .gated_clk (miss_clk)
  );

  always_ff @(posedge miss_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_misses <= '0;
    end else if (swap_misses_clear) begin
      swap_misses <= {15'd0, frame_end && !swap_pending};
    end else if (frame_end && !swap_pending && swap_misses != 16'hFFFF) begin
      swap_misses <= swap_misses + 16'd1;
    end
  end

  assign plan_status = {rebuild_done, plan_valid[shadow_select], plan_valid[active_select], active_select};

  // Arm the checks at the first reset, because every register can power up in any state.
  logic reset_seen;

  initial reset_seen = 1'b0;

  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      planner_and_allocator_apart : assert (!(read_issue && entry_write && read_target == shadow_select));
    end
  end

endmodule
