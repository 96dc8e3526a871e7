// Egress read buffer and modulator output

module egress_read_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ES reads
  input  logic        read_issue,
  input  logic [63:0] read_data,
  output logic        read_room,

  // modulator
  output logic [31:0] mod_data,
  output logic        mod_first,
  output logic        mod_valid,
  input  logic        mod_ready,

  output logic        cell_sent
);

  // Five entries, because a word spends three cycles from its read issue to the word
  // being sent, and the buffer must cover that and the eight cycles of a write burst
  // at line rate. Four held a cell every 18 cycles.
  localparam int BUFFER_WORDS = 5;

  // A word holds a credit from its read issue until it moves into the word being sent,
  // so a word still in flight always finds an entry even if the modulator stops taking
  // words.
  localparam logic [2:0] READ_CREDITS = 3'(BUFFER_WORDS);

  // Count up or down by one, with the late modulator handshake as the select.
  function automatic logic [2:0] step(logic [2:0] value, logic up, logic down);
    logic [2:0] more;
    logic [2:0] less;
    more = value + 3'd1;
    less = value - 3'd1;
    if (up && !down) begin
      return more;
    end else if (down && !up) begin
      return less;
    end else begin
      return value;
    end
  endfunction

  // Step an entry pointer round the buffer.
  function automatic logic [2:0] next_entry(logic [2:0] entry);
    return (entry == 3'(BUFFER_WORDS - 1)) ? 3'd0 : entry + 3'd1;
  endfunction

  logic        read_edge;
  logic        read_arriving;

  logic [63:0] buffer_data [BUFFER_WORDS];
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [2:0]  buffer_count;
  logic        buffer_empty;
  logic        buffer_pop;
  logic [2:0]  credits_used;

  logic        source_valid;
  logic [63:0] source_data;

  logic        word_clk;
  logic        word_valid;
  logic        word_high;
  logic        word_load;
  logic [63:0] word_data;
  logic [2:0]  word_index;
  logic [2:0]  next_index;

  logic        mod_free;
  logic        mod_last;
  logic        reset_seen;
  logic        checks_armed;
  logic [1:0]  past_depth;

  // follow each read to the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_edge <= 1'b0;
      read_arriving <= 1'b0;
    end else begin
      read_edge <= read_issue;
      read_arriving <= read_edge;
    end
  end

  // pick the oldest word waiting
  assign buffer_empty = buffer_count == 3'd0;
  assign source_valid = !buffer_empty;
  assign source_data = buffer_data[buffer_read];

  assign mod_free = !mod_valid || mod_ready;
  assign word_load = source_valid && (!word_valid || (mod_free && word_high));
  assign buffer_pop = word_load;

  // Load the entries straight from the SRAM pins
  //
  // Each entry is the read's only register, with nothing in front of it, because the
  // read takes most of the period. A register between the pins and the entries would
  // hold one more word in flight, which the credits would have to count.
  for (genvar k = 0; k < BUFFER_WORDS; k++) begin : g_buffer
    logic        entry_clk;
    logic [63:0] entry_data;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (read_arriving && (buffer_write == 3'(k))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= read_data;
    end

    assign buffer_data[k] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 3'd0;
      buffer_read <= 3'd0;
      buffer_count <= 3'd0;
      credits_used <= 3'd0;
    end else begin
      if (read_arriving) begin
        buffer_write <= next_entry(buffer_write);
      end
      if (buffer_pop) begin
        buffer_read <= next_entry(buffer_read);
      end
      buffer_count <= step(buffer_count, read_arriving, buffer_pop);
      credits_used <= step(credits_used, read_issue, word_load);
    end
  end

  assign read_room = credits_used != READ_CREDITS;

  // load the word being sent
  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= source_data;
  end

  // An empty word stage passes the low half straight to the modulator register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_high <= 1'b0;
      word_index <= 3'd0;
      next_index <= 3'd0;
    end else if (word_load) begin
      word_valid <= 1'b1;
      word_high <= !word_valid && mod_free;
      word_index <= next_index;
      next_index <= next_index + 3'd1;
    end else if (mod_free && word_valid) begin
      word_valid <= !word_high;
      word_high <= 1'b1;
    end
  end

  // drive the modulator halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_valid <= 1'b0;
      mod_first <= 1'b0;
      mod_last <= 1'b0;
      cell_sent <= 1'b0;
    end else begin
      if (mod_free) begin
        mod_valid <= word_valid || source_valid;
        mod_first <= word_valid ? (!word_high && word_index == 3'd0) : (next_index == 3'd0);
        mod_last <= word_valid && word_high && word_index == 3'd7;
      end
      cell_sent <= mod_valid && mod_ready && mod_last;
    end
  end

  always_ff @(posedge clk) begin
    if (mod_free && (word_valid || source_valid)) begin
      if (!word_valid) begin
        mod_data <= source_data[31:0];
      end else if (word_high) begin
        mod_data <= word_data[63:32];
      end else begin
        mod_data <= word_data[31:0];
      end
    end
  end

  // Arm the checks one edge after the first reset, because every register can power up
  // in any state. The check that looks back two cycles also waits until past_depth, the
  // count of edges since the reset, reaches 2, so that its window lies after the reset.
  initial reset_seen = 1'b0;

  initial checks_armed = 1'b0;

  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      checks_armed <= 1'b0;
      past_depth <= 2'd0;
    end else begin
      checks_armed <= reset_seen;
      if (past_depth != 2'd2) begin
        past_depth <= past_depth + 2'd1;
      end
    end
  end

  // check the buffer bounds
  assert property (@(posedge clk) disable iff (!checks_armed) credits_used <= READ_CREDITS)
    else $error("read credits above the buffer size");

  assert property (@(posedge clk) disable iff (!checks_armed) buffer_count <= 3'(BUFFER_WORDS))
    else $error("read buffer overflow");

  assert property (@(posedge clk) disable iff (!checks_armed)
                   read_arriving |-> buffer_count != 3'(BUFFER_WORDS) || buffer_pop)
    else $error("read data arrived at a full buffer");

  // read edge one cycle after issue, data at the pins one cycle after the edge
  assert property (@(posedge clk) disable iff (!checks_armed)
                   past_depth == 2'd2 |-> read_arriving == $past(read_issue, 2))
    else $error("read pipeline latency");

  assert property (@(posedge clk) disable iff (!checks_armed) read_arriving |=> source_valid)
    else $error("read data not registered at the pins");

  assert property (@(posedge clk) disable iff (!checks_armed)
                   read_arriving |=> buffer_data[$past(buffer_write)] == $past(read_data))
    else $error("entry missed the read data");

  // hold a word until the modulator takes it
  assert property (@(posedge clk) disable iff (!checks_armed)
                   mod_valid && !mod_ready |=> mod_valid && $stable(mod_data) && $stable(mod_first))
    else $error("modulator word changed before it was taken");

endmodule
