// Buffer restart after a double pointer error

module port_restart
  import switch_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] slot_cycle,
  input  logic       error_double,
  input  logic       egress_quiet,
  output logic       restart_active,
  output logic       restart
);

  logic [1:0] boundaries;

  // Wait three slot boundaries after the status is withdrawn, because a grant decided
  // on the old status can still arrive in the slot after the withdrawal is sampled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_active <= 1'b0;
      restart <= 1'b0;
      boundaries <= 2'd0;
    end else begin
      restart <= restart_active && boundaries == 2'd3 && egress_quiet &&
                 slot_cycle == 3'(SLOT_CYCLES - 2);
      if (restart) begin
        restart_active <= 1'b0;
      end else if (error_double && !restart_active) begin
        restart_active <= 1'b1;
        boundaries <= 2'd0;
      end else if (restart_active && slot_cycle == 3'(SLOT_CYCLES - 1) && boundaries != 2'd3) begin
        boundaries <= boundaries + 2'd1;
      end
    end
  end

  // Arm the checks at the first reset, because every register can power up in any state.
  logic reset_seen;

  initial reset_seen = 1'b0;

  // check that the restart takes effect at the end of a slot
  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!restart || (slot_cycle == 3'(SLOT_CYCLES - 1) && restart_active));
    end
  end

endmodule
