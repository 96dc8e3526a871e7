// Egress channel round robin

module egress_round_robin
  import switch_pkg::*;
(
  input  logic [DOWNLINK_CHANNELS-1:0]         eligible,
  input  logic [$clog2(DOWNLINK_CHANNELS)-1:0] last,
  output logic [DOWNLINK_CHANNELS-1:0]         grant,
  output logic [$clog2(DOWNLINK_CHANNELS)-1:0] grant_channel,
  output logic                                 found
);

  localparam int CHANNEL_BITS = $clog2(DOWNLINK_CHANNELS);

  logic [DOWNLINK_CHANNELS-1:0] after_last;
  logic [DOWNLINK_CHANNELS-1:0] candidates;

  // prefer channels above the last one served
  always_comb begin
    for (int c = 0; c < DOWNLINK_CHANNELS; c++) begin
      after_last[c] = eligible[c] && (CHANNEL_BITS'(c) > last);
    end
  end

  assign candidates = (after_last != '0) ? after_last : eligible;

  // keep the lowest candidate
  assign grant = candidates & (~candidates + 1'b1);
  assign found = eligible != '0;

  always_comb begin
    grant_channel = '0;
    for (int c = 0; c < DOWNLINK_CHANNELS; c++) begin
      if (grant[c]) begin
        grant_channel = CHANNEL_BITS'(c);
      end
    end
  end

endmodule
