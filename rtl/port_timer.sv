// Slot and frame timer

module port_timer
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_sync,
  output logic [2:0]  slot_cycle,
  output logic [10:0] frame_time
);

  logic [7:0] slot_count;

  // count cycles of the slot, restarting at each slot_sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 3'd0;
      slot_count <= 8'd0;
    end else begin
      if (slot_sync) begin
        slot_cycle <= 3'd1;
      end else begin
        slot_cycle <= slot_cycle + 3'd1;
      end
      if (slot_cycle == 3'(SLOT_CYCLES - 1)) begin
        slot_count <= slot_count + 8'd1;
      end
    end
  end

  assign frame_time = {slot_count, slot_cycle};

endmodule
