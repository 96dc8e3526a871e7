// Switch design package

package switch_pkg;

  // downlink channels per beam
  localparam int DOWNLINK_CHANNELS = 8;

  // switch geometry
  localparam int PORTS = 4;
  localparam int CLASSES = 2;
  localparam int QUEUES = PORTS * CLASSES;
  localparam int WORDS_PER_CELL = 8;

  // buffer sizes
  localparam int INGRESS_CELLS = 128;
  localparam int EGRESS_CELLS = 64;
  localparam int DESTINATION_LIMIT = 64;

  // slot and frame timing
  localparam int SLOT_CYCLES = 8;
  localparam int FRAME_SLOTS = 256;
  localparam int FRAME_CYCLES = SLOT_CYCLES * FRAME_SLOTS;

  // crossbar word k of a granted cell leaves the source in this slot cycle plus k
  localparam int XBAR_TX_CYCLE = 4;

  // register defaults
  localparam logic [7:0] LOW_THRESHOLD_RESET = 8'd96;
  localparam logic [6:0] EGRESS_RESERVE_RESET = 7'd16;
  localparam int EGRESS_STOP_FREE = 3;

  // cell types
  localparam logic [1:0] CELL_USER = 2'd0;
  localparam logic [1:0] CELL_SIGNALING = 2'd1;
  localparam logic [1:0] CELL_IDLE = 2'd2;
  localparam logic [1:0] CELL_RESERVED = 2'd3;

  // port counter addresses on the csr_ bus
  localparam logic [4:0] CSR_CELLS_IN = 5'd0;
  localparam logic [4:0] CSR_HEADER_CORRECTED = 5'd1;
  localparam logic [4:0] CSR_HEADER_UNCORRECTABLE = 5'd2;
  localparam logic [4:0] CSR_INVALID_DROPS = 5'd3;
  localparam logic [4:0] CSR_BROKEN_CELLS = 5'd4;
  localparam logic [4:0] CSR_LOW_PRIORITY_DROPS = 5'd5;
  localparam logic [4:0] CSR_FULL_DROPS = 5'd6;
  localparam logic [4:0] CSR_DESTINATION_DROPS = 5'd7;
  localparam logic [4:0] CSR_SIGNALING_CELLS = 5'd8;
  localparam logic [4:0] CSR_EXPIRY_DROPS = 5'd9;
  localparam logic [4:0] CSR_POINTER_CORRECTED = 5'd10;
  localparam logic [4:0] CSR_POINTER_RESTARTS = 5'd11;
  localparam logic [4:0] CSR_RESTART_LOST = 5'd12;
  localparam logic [4:0] CSR_XBAR_SENT = 5'd13;
  localparam logic [4:0] CSR_XBAR_RECEIVED = 5'd14;
  localparam logic [4:0] CSR_MOD_SENT = 5'd15;
  localparam logic [4:0] CSR_STATUS = 5'd16;
  localparam logic [4:0] CSR_INGRESS_OCCUPANCY = 5'd17;
  localparam logic [4:0] CSR_EGRESS_OCCUPANCY = 5'd18;

endpackage
