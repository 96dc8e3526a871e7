// Ingress buffer banks IB0 and IB1

module port_ingress_buffer
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // words from the ingress
  input  logic        word_valid,
  input  logic        word_bank,
  input  logic [8:0]  word_address,
  input  logic [63:0] word_data,

  // crossbar reads
  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [8:0]  read_address,
  output logic [63:0] bank0_data,
  output logic [63:0] bank1_data
);

  // write register
  logic        pending_valid;
  logic        pending_bank;
  logic [8:0]  pending_address;
  logic [63:0] pending_data;
  logic        pending_clk;
  logic        write_now;

  // banks
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [63:0] read_data [2];
  logic [63:0] bank_data [2];

  // Reads take the bank, so a write waits; the banks alternate under a crossbar read,
  // which bounds the wait to one cycle.
  assign write_now = pending_valid & ~(read_valid & (read_bank == pending_bank));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_bank <= 1'b0;
      pending_address <= 9'd0;
    end else begin
      pending_valid <= word_valid | (pending_valid & ~write_now);
      if (word_valid) begin
        pending_bank <= word_bank;
        pending_address <= word_address;
      end
    end
  end

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= word_data;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        read_last;
    logic        pin_clk;
    logic [63:0] pin_data;

    assign bank_read[bank] = read_valid & (read_bank == 1'(bank));
    assign bank_write[bank] = write_now & (pending_bank == 1'(bank));

    sram_512x64 u_sram (
      .clk        (clk),
      .enable     (bank_read[bank] | bank_write[bank]),
      .write      (bank_write[bank]),
      .address    (bank_read[bank] ? read_address : pending_address),
      .write_data (pending_data),
      .read_data  (read_data[bank])
    );

    // Note a read of this bank for the capture gate. The flag has no reset, so that a reset
    // right after a read still lets the word in, as the free-running register did.
    always_ff @(posedge clk) begin
      read_last <= bank_read[bank];
    end

    // Capture the read data at the pins, with nothing in front of the register, because
    // the read takes most of the period. The gate opens only in the cycle after a read of
    // this bank, which is the only edge at which its output changes, so the register holds
    // the same word as the bank in every cycle.
    clock_gate u_pin_gate (
      .clk       (clk),
      .enable    (read_last),
      .scan_en   (scan_en),
      .gated_clk (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_data <= read_data[bank];
    end

    assign bank_data[bank] = pin_data;
  end

  assign bank0_data = bank_data[0];
  assign bank1_data = bank_data[1];

  // Arm the checks at the first reset, because every register can power up in any state.
  // Those that look back a cycle start at the second edge after each reset, so that the
  // cycle lies after it.
  logic reset_seen;
  logic past_valid;

  initial reset_seen = 1'b0;

  // check that a write waits at most one cycle, so a new word never meets a waiting one
  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      past_valid <= 1'b0;
    end else if (reset_seen) begin
      past_valid <= 1'b1;
      if (past_valid) begin
        assert (!$past(pending_valid && !write_now) || write_now);
      end
      assert (!(word_valid && pending_valid && !write_now));
    end
  end

endmodule
