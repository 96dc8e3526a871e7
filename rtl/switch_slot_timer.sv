// Slot and frame timer

module switch_slot_timer
  import switch_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic [2:0]       slot_cycle,
  output logic [7:0]       slot_index,
  output logic [15:0]      frame_count,
  output logic [PORTS-1:0] slot_sync,
  output logic             frame_start
);

  logic slot_end;
  logic frame_end;

  assign slot_end = slot_cycle == 3'(SLOT_CYCLES - 1);
  assign frame_end = slot_end && slot_index == 8'(FRAME_SLOTS - 1);

  // Every gate of a register with reset also opens while rst_n is low, so that a reset
  // that is already low when the clock starts still reaches the register in simulation.

  // Count cycles, slots and frames, the slots and frames behind gates of their own
  logic slot_clk;
  logic frame_clk;

  clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (!rst_n || slot_end),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (!rst_n || frame_end),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle + 3'd1;
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index <= '0;
    end else begin
      slot_index <= slot_index + 8'd1;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Mark cycle 0 for every port, from its own register, and the first cycle of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sync <= '1;
      frame_start <= 1'b1;
    end else begin
      slot_sync <= {PORTS{slot_end}};
      frame_start <= frame_end;
    end
  end

  // Arm the checks at the first reset, because every register can power up in any state.
  logic reset_seen;

  initial reset_seen = 1'b0;

  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      slot_sync_in_cycle_0 : assert (slot_sync[0] == (slot_cycle == 3'd0));
      frame_start_in_slot_0 : assert (frame_start == (slot_cycle == 3'd0 && slot_index == 8'd0));
    end
  end

endmodule
