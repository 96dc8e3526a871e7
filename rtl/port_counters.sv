// Port counters on the csr bus

module port_counters
  import switch_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // increments of counters 0 to 15
  input  logic [15:0][7:0] counter_step,

  // status and occupancy
  input  logic            restart,
  input  logic [1:0]      egress_xoff,
  input  logic [7:0]      ingress_occupancy,
  input  logic [6:0]      egress_occupancy,

  // csr bus
  input  logic [4:0]      csr_addr,
  input  logic            csr_we,
  output logic [15:0]     csr_rdata
);

  logic [4:0]  address;
  logic        clear;
  logic [15:0] counter [16];
  logic        sticky;
  logic [15:0] selected;

  // sample the address and the clear pulse at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 5'd0;
      clear <= 1'b0;
    end else begin
      address <= csr_addr;
      clear <= csr_we;
    end
  end

  // count and saturate; a clear in the same cycle wins
  for (genvar index = 0; index < 16; index++) begin : g_counter
    logic        cleared;
    logic [16:0] sum;
    logic        gated_clk;
    logic [15:0] value;

    assign cleared = clear && address == 5'(index);
    assign sum = {1'b0, value} + {9'd0, counter_step[index]};
    assign counter[index] = value;

    // The gate is also open while the reset is low, so that the counter sees clock edges
    // during every reset. A reset that is already low when the clock starts, as at power-up
    // behind a top register, then clears the counter at an edge, in simulation as well.
    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || cleared || counter_step[index] != 8'd0),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else if (cleared) begin
        value <= 16'd0;
      end else begin
        value <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // Hold the restart sticky bit until it is cleared. A restart in the clearing cycle
  // leaves the bit set, so that fault management sees it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 1'b0;
    end else if (restart) begin
      sticky <= 1'b1;
    end else if (clear && address == CSR_STATUS) begin
      sticky <= 1'b0;
    end
  end

  // select the addressed register
  always_comb begin
    selected = 16'd0;
    if (address < 5'd16) begin
      selected = counter[address[3:0]];
    end else if (address == CSR_STATUS) begin
      selected = {13'd0, egress_xoff[1], egress_xoff[0], sticky};
    end else if (address == CSR_INGRESS_OCCUPANCY) begin
      selected = {8'd0, ingress_occupancy};
    end else if (address == CSR_EGRESS_OCCUPANCY) begin
      selected = {9'd0, egress_occupancy};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_rdata <= 16'd0;
    end else begin
      csr_rdata <= selected;
    end
  end

  // Arm the checks at the first reset, because every register can power up in any state.
  // Those that look back a cycle start at the second edge after each reset, so that the
  // cycle lies after it.
  logic reset_seen;
  logic past_valid;

  initial reset_seen = 1'b0;

  // check that a clear leaves the counter at 0
  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      past_valid <= 1'b0;
    end else if (reset_seen) begin
      past_valid <= 1'b1;
      if (past_valid) begin
        assert (!$past(clear && address < 5'd16) || counter[$past(address[3:0])] == 16'd0);
      end
    end
  end

endmodule
