// Ingress framing, header check and admission

module port_ingress
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // demodulator
  input  logic [31:0] dmd_data,
  input  logic        dmd_first,
  input  logic        dmd_valid,
  output logic        dmd_ready,

  // configuration
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_low_threshold,

  // admission state
  input  logic [7:0]  occupancy,
  input  logic [3:0]  beam_full,
  input  logic        restart_active,
  input  logic [6:0]  reserve_cell,

  // words for the ingress buffer
  output logic        word_valid,
  output logic        word_bank,
  output logic [8:0]  word_address,
  output logic [63:0] word_data,

  // stored cells
  output logic        enqueue_valid,
  output logic [6:0]  enqueue_cell,
  output logic [2:0]  enqueue_queue,
  output logic [3:0]  enqueue_bitmap,

  // bandwidth requests
  output logic        bod_valid,
  output logic [7:0]  bod_slots,
  output logic [1:0]  bod_beam,
  output logic        bod_class,

  // counter events
  output logic        count_cells_in,
  output logic        count_header_corrected,
  output logic        count_header_uncorrectable,
  output logic        count_invalid,
  output logic        count_broken,
  output logic        count_low_priority,
  output logic        count_full,
  output logic        count_destination,
  output logic        count_signaling,
  output logic        count_restart_lost
);

  typedef enum logic [2:0] {
    VERDICT_STORE,
    VERDICT_IDLE,
    VERDICT_SIGNALING,
    VERDICT_UNCORRECTABLE,
    VERDICT_INVALID,
    VERDICT_FULL,
    VERDICT_DESTINATION,
    VERDICT_LOW_PRIORITY
  } verdict_t;

  // code position of each header bit, 0 for the overall parity bit 5
  function automatic logic [4:0] header_position(int index);
    int data_index;
    header_position = 5'd0;
    if (index < 5) begin
      header_position = 5'(1 << index);
    end
    data_index = 6;
    for (int position = 3; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data_index == index) begin
          header_position = 5'(position);
        end
        data_index++;
      end
    end
  endfunction

  // pins
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_data;
  logic [7:0]  low_threshold;

  // framing
  logic        cell_open;
  logic [3:0]  word_index;
  logic        cell_start;
  logic        cell_word;
  logic        cell_last;
  logic [31:0] low_half;
  logic        low_enable;
  logic        low_clk;

  // header
  logic [4:0]  syndrome;
  logic        parity;
  logic [31:0] flip;
  logic [31:0] corrected;
  logic        header_double;
  logic        header_priority;
  logic [3:0]  header_bitmap;
  logic [2:0]  header_channel;
  logic [1:0]  header_type;

  // admission
  logic        deciding;
  logic [1:0]  queue_beam;
  verdict_t    verdict;
  verdict_t    cell_verdict;
  logic        keep_now;
  logic        cell_lost;
  logic        stored;

  // register the demodulator bus at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmd_ready <= 1'b0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      low_threshold <= LOW_THRESHOLD_RESET;
    end else begin
      dmd_ready <= cfg_enable;
      in_valid <= dmd_valid & dmd_ready;
      in_first <= dmd_first;
      low_threshold <= cfg_low_threshold;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= dmd_data;
  end

  assign cell_start = in_valid & in_first;
  assign cell_word = in_valid & ~in_first & cell_open;
  assign cell_last = cell_word & (word_index == 4'd15);

  // follow the word count of the open cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
      word_index <= 4'd0;
    end else if (cell_start) begin
      cell_open <= 1'b1;
      word_index <= 4'd1;
    end else if (cell_word) begin
      cell_open <= ~cell_last;
      word_index <= word_index + 4'd1;
    end
  end

  // correct the header
  always_comb begin
    syndrome = 5'd0;
    for (int index = 0; index < 32; index++) begin
      if (in_data[index]) begin
        syndrome = syndrome ^ header_position(index);
      end
    end
    parity = ^in_data;
    for (int index = 0; index < 32; index++) begin
      flip[index] = parity & (header_position(index) == syndrome);
    end
    corrected = in_data ^ flip;
  end

  // hold the corrected header and the even bus words
  assign low_enable = cell_start | (cell_word & ~word_index[0]);

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_enable),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (cell_start) begin
      low_half <= corrected;
    end else if (cell_word & ~word_index[0]) begin
      low_half <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      header_double <= 1'b0;
      header_priority <= 1'b0;
      header_bitmap <= 4'd0;
      header_channel <= 3'd0;
      header_type <= CELL_IDLE;
    end else begin
      deciding <= cell_start;
      if (cell_start) begin
        header_double <= ~parity & (syndrome != 5'd0);
        header_priority <= corrected[31];
        header_bitmap <= corrected[30:27];
        header_channel <= corrected[26:24];
        header_type <= corrected[23:22];
      end
    end
  end

  // find the queue's beam, the lowest in the bitmap
  always_comb begin
    queue_beam = 2'd3;
    for (int beam = 3; beam >= 0; beam--) begin
      if (header_bitmap[beam]) begin
        queue_beam = 2'(beam);
      end
    end
  end

  // classify the cell and test admission in order
  always_comb begin
    if (header_double) begin
      verdict = VERDICT_UNCORRECTABLE;
    end else if (header_type == CELL_RESERVED) begin
      verdict = VERDICT_INVALID;
    end else if (header_type == CELL_IDLE) begin
      verdict = VERDICT_IDLE;
    end else if (header_type == CELL_SIGNALING) begin
      verdict = VERDICT_SIGNALING;
    end else if (header_bitmap == 4'd0 || int'(header_channel) >= DOWNLINK_CHANNELS) begin
      verdict = VERDICT_INVALID;
    end else if (occupancy >= 8'(INGRESS_CELLS)) begin
      verdict = VERDICT_FULL;
    end else if (beam_full[queue_beam]) begin
      verdict = VERDICT_DESTINATION;
    end else if (~header_priority && occupancy >= low_threshold) begin
      verdict = VERDICT_LOW_PRIORITY;
    end else begin
      verdict = VERDICT_STORE;
    end
  end

  // Mark a cell that overlaps a buffer restart as lost, because the cell number it
  // writes may be handed out again once the free lists restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_verdict <= VERDICT_IDLE;
      cell_lost <= 1'b0;
    end else begin
      if (deciding) begin
        cell_verdict <= verdict;
      end
      if (cell_start) begin
        cell_lost <= restart_active;
      end else if (restart_active) begin
        cell_lost <= 1'b1;
      end
    end
  end

  // pass each odd bus word up as a 64-bit word for the buffer
  assign keep_now = deciding ? (verdict == VERDICT_STORE) : (cell_verdict == VERDICT_STORE);
  assign word_valid = cell_word & word_index[0] & keep_now;
  assign word_bank = word_index[1];
  assign word_address = {reserve_cell, word_index[3:2]};
  assign word_data = {in_data, low_half};

  // settle the cell's fate on its last word
  assign stored = cell_last & (cell_verdict == VERDICT_STORE) & ~cell_lost & ~restart_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
      enqueue_cell <= 7'd0;
      enqueue_queue <= 3'd0;
      enqueue_bitmap <= 4'd0;
      bod_valid <= 1'b0;
      count_cells_in <= 1'b0;
      count_header_corrected <= 1'b0;
      count_header_uncorrectable <= 1'b0;
      count_invalid <= 1'b0;
      count_broken <= 1'b0;
      count_low_priority <= 1'b0;
      count_full <= 1'b0;
      count_destination <= 1'b0;
      count_signaling <= 1'b0;
      count_restart_lost <= 1'b0;
    end else begin
      enqueue_valid <= stored;
      enqueue_cell <= reserve_cell;
      enqueue_queue <= {queue_beam, header_priority};
      enqueue_bitmap <= header_bitmap;
      bod_valid <= cell_last & (cell_verdict == VERDICT_SIGNALING);
      count_cells_in <= stored;
      count_header_corrected <= cell_start & parity;
      count_header_uncorrectable <= cell_last & (cell_verdict == VERDICT_UNCORRECTABLE);
      count_invalid <= cell_last & (cell_verdict == VERDICT_INVALID);
      count_broken <= cell_start & cell_open;
      count_low_priority <= cell_last & (cell_verdict == VERDICT_LOW_PRIORITY);
      count_full <= cell_last & (cell_verdict == VERDICT_FULL);
      count_destination <= cell_last & (cell_verdict == VERDICT_DESTINATION);
      count_signaling <= cell_last & (cell_verdict == VERDICT_SIGNALING);
      count_restart_lost <= cell_last & (cell_verdict == VERDICT_STORE) & ~stored;
    end
  end

  // take the bandwidth request from bus word 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bod_slots <= 8'd0;
      bod_beam <= 2'd0;
      bod_class <= 1'b0;
    end else if (cell_word && word_index == 4'd1) begin
      bod_slots <= (in_data[7:0] > 8'd128) ? 8'd128 : in_data[7:0];
      bod_beam <= in_data[9:8];
      bod_class <= in_data[10];
    end
  end

  // Arm the checks at the first reset, because every register can power up in any state.
  // Those that look back a cycle start at the second edge after each reset, so that the
  // cycle lies after it.
  logic reset_seen;
  logic past_valid;

  initial reset_seen = 1'b0;

  // check the stage latencies
  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      past_valid <= 1'b0;
    end else if (reset_seen) begin
      past_valid <= 1'b1;
      if (past_valid) begin
        assert (deciding == $past(cell_start));
        assert (enqueue_valid == $past(stored));
      end
    end
  end

endmodule
