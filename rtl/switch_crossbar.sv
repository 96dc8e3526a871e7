// Crossbar

module switch_crossbar
  import switch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             slot_cycle,

  // grant register of the planner, input p in slice p
  input  logic [PORTS-1:0]       grant_valid,
  input  logic [PORTS*PORTS-1:0] grant_bitmap,

  // words from the sources' xbar_tx registers
  input  logic [PORTS*64-1:0]    tx_data,
  input  logic [PORTS-1:0]       tx_valid,
  input  logic [PORTS-1:0]       tx_first,

  // words to the destinations' xbar_rx registers
  output logic [PORTS*64-1:0]    rx_data,
  output logic [PORTS-1:0]       rx_valid,
  output logic [PORTS-1:0]       rx_first
);

  logic [PORTS-1:0][PORTS-1:0] granted;
  logic [PORTS-1:0]            route_open;
  logic [PORTS-1:0][1:0]       route_source;
  logic [PORTS-1:0]            open_next;
  logic [PORTS-1:0][1:0]       source_next;

  // Decode the grants into one source per output
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      open_next[o] = 1'b0;
      source_next[o] = '0;
      for (int p = 0; p < PORTS; p++) begin
        granted[o][p] = grant_valid[p] & grant_bitmap[PORTS*p+o];
        if (granted[o][p]) begin
          open_next[o] = 1'b1;
          source_next[o] = 2'(p);
        end
      end
    end
  end

  // Hold the route for cycles 4 to 11 of the grant's slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_open <= '0;
      route_source <= '0;
    end else if (slot_cycle == 3'(XBAR_TX_CYCLE - 1)) begin
      route_open <= open_next;
      route_source <= source_next;
    end
  end

  // Select the source of every output
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      rx_data[64*o +: 64] = tx_data[64*route_source[o] +: 64];
      rx_valid[o] = route_open[o] & tx_valid[route_source[o]];
      rx_first[o] = route_open[o] & tx_first[route_source[o]];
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
      for (int o = 0; o < PORTS; o++) begin
        one_source_per_output : assert ($onehot0(granted[o]));
      end
    end
  end

endmodule
