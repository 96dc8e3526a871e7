// Crossbar transmit

module port_transmit
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // planner
  input  logic        grant_valid,
  input  logic [2:0]  grant_queue,
  input  logic [3:0]  grant_bitmap,
  input  logic        slot_sync,
  input  logic [2:0]  slot_cycle,

  // registered grant for the queues
  output logic        grant_take,
  output logic [2:0]  taken_queue,
  output logic [3:0]  taken_bitmap,
  input  logic [6:0]  taken_cell,

  // ingress buffer reads
  output logic        read_valid,
  output logic        read_bank,
  output logic [8:0]  read_address,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,

  // crossbar
  output logic [63:0] xbar_tx_data,
  output logic        xbar_tx_valid,
  output logic        xbar_tx_first
);

  logic        send_active;
  logic [2:0]  send_word;
  logic [6:0]  send_cell;
  logic [2:0]  read_word;
  logic        pin_valid;
  logic [2:0]  pin_word;
  logic        select_valid;
  logic [2:0]  select_word;
  logic        xbar_clk;

  // register the grant at the pins in cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_take <= 1'b0;
      taken_queue <= 3'd0;
      taken_bitmap <= 4'd0;
    end else begin
      grant_take <= grant_valid & slot_sync;
      taken_queue <= grant_queue;
      taken_bitmap <= grant_bitmap;
    end
  end

  // The head cell comes straight from the queue registers in cycle 1, so the grant
  // pins see only a register and word 0 is read at the edge that ends cycle 1.
  assign read_word = grant_take ? 3'd0 : send_word;
  assign read_valid = grant_take | send_active;
  assign read_bank = read_word[0];
  assign read_address = grant_take ? {taken_cell, 2'd0} : {send_cell, send_word[2:1]};

  // step through words 1 to 7 of the granted cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_word <= 3'd0;
      send_cell <= 7'd0;
    end else if (grant_take) begin
      send_active <= 1'b1;
      send_word <= 3'd1;
      send_cell <= taken_cell;
    end else if (send_active) begin
      send_active <= (send_word != 3'd7);
      send_word <= send_word + 3'd1;
    end
  end

  // follow each word through the pin register and the bank select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_word <= 3'd0;
      select_valid <= 1'b0;
      select_word <= 3'd0;
      xbar_tx_valid <= 1'b0;
      xbar_tx_first <= 1'b0;
    end else begin
      pin_valid <= read_valid;
      pin_word <= read_word;
      select_valid <= pin_valid;
      select_word <= pin_word;
      xbar_tx_valid <= select_valid;
      xbar_tx_first <= select_valid & (select_word == 3'd0);
    end
  end

  clock_gate u_xbar_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (xbar_clk)
  );

  always_ff @(posedge xbar_clk) begin
    xbar_tx_data <= select_word[0] ? bank1_data : bank0_data;
  end

  // Arm the checks at the first reset, because every register can power up in any state.
  // Those that look back a cycle start at the second edge after each reset, so that the
  // cycle lies after it.
  logic reset_seen;
  logic past_valid;

  initial reset_seen = 1'b0;

  // Check the stages of word 0 (read in cycle 1, at the pins in cycle 2, selected in
  // cycle 3) and that word k leaves in cycle 4 + k.
  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      past_valid <= 1'b0;
    end else if (reset_seen) begin
      past_valid <= 1'b1;
      assert (!grant_take || (slot_cycle == 3'd1 && !send_active));
      if (past_valid) begin
        assert (!$past(grant_take) || (pin_valid && pin_word == 3'd0));
        assert (!$past(pin_valid && pin_word == 3'd0) || (select_valid && select_word == 3'd0));
        assert (!$past(select_valid && select_word == 3'd0) || xbar_tx_first);
        assert (!xbar_tx_valid || slot_cycle == 3'(XBAR_TX_CYCLE) + $past(select_word));
      end
    end
  end

endmodule
