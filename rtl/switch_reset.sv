// Reset synchronizers and distribution

module switch_reset
  import switch_pkg::*;
(
  input  logic             clk,
  input  logic             ctl_clk,
  input  logic             rst_n,
  input  logic             ctl_rst_n,
  input  logic             test_mode,
  output logic             top_rst_n,
  output logic [PORTS-1:0] port_rst_n,
  output logic             controller_rst_n
);

  logic             switch_rst_n;
  logic             top_stage;
  logic [PORTS-1:0] port_stage;

  // Synchronize the switch reset
  reset_sync u_switch_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (switch_rst_n)
  );

  // Distribute through one register per destination
  always_ff @(posedge clk or negedge switch_rst_n) begin
    if (!switch_rst_n) begin
      top_stage <= 1'b0;
    end else begin
      top_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge switch_rst_n) begin
    if (!switch_rst_n) begin
      port_stage <= '0;
    end else begin
      port_stage <= '1;
    end
  end

  // Take the reset from the pin in test mode, as the synchronizer does
  assign top_rst_n = test_mode ? rst_n : top_stage;
  assign port_rst_n = test_mode ? {PORTS{rst_n}} : port_stage;

  // Synchronize the controller reset
  reset_sync u_controller_sync (
    .clk         (ctl_clk),
    .async_rst_n (ctl_rst_n),
    .test_mode   (test_mode),
    .rst_n       (controller_rst_n)
  );

endmodule
