// Bandwidth request table

module switch_request_table
  import switch_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // register port write, value limited to 128
  input  logic                             register_write,
  input  logic [4:0]                       register_index,
  input  logic [7:0]                       register_value,

  // signaling requests from the partitions
  input  logic [PORTS-1:0]                 bod_valid,
  input  logic [PORTS*8-1:0]               bod_slots,
  input  logic [PORTS*2-1:0]               bod_beam,
  input  logic [PORTS-1:0]                 bod_class,

  // entry 8s + 2d + c in bits 8i+7:8i
  output logic [PORTS*PORTS*CLASSES*8-1:0] request_table
);

  localparam int ENTRIES = PORTS * PORTS * CLASSES;

  logic [PORTS-1:0]      signal_valid;
  logic [PORTS-1:0][7:0] signal_slots;
  logic [PORTS-1:0][2:0] signal_target;

  // Register the requests at the top's inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_valid <= '0;
    end else begin
      signal_valid <= bod_valid;
    end
  end

  // Take a port's request with its valid only, since the table reads it with signal_valid alone
  for (genvar p = 0; p < PORTS; p++) begin : signal
    logic signal_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (bod_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (signal_clk)
    );

    always_ff @(posedge signal_clk) begin
      signal_slots[p] <= bod_slots[8*p +: 8];
      signal_target[p] <= {bod_beam[2*p +: 2], bod_class[p]};
    end
  end

  // Write each entry, the register port first. The gate also opens while rst_n is low, so
  // that a reset that is already low when the clock starts still clears the entry in
  // simulation.
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic       register_hit;
    logic       signal_hit;
    logic       entry_clk;
    logic [7:0] slots;

    assign register_hit = register_write && register_index == 5'(i);
    assign signal_hit = signal_valid[i / 8] && signal_target[i / 8] == 3'(i % 8);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || register_hit || signal_hit),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        slots <= '0;
      end else if (register_hit) begin
        slots <= register_value;
      end else begin
        slots <= signal_slots[i / 8];
      end
    end

    assign request_table[8*i +: 8] = slots;
  end

endmodule
