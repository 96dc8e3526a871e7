// Register port clock crossing

module switch_register_port (
  // controller side
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // switch side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        access_start,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [9:0]  access_data,
  input  logic        access_done,
  input  logic [15:0] access_read_data
);

  typedef enum logic [1:0] {
    CTL_IDLE,
    CTL_BUSY,
    CTL_DONE
  } ctl_state_t;

  typedef enum logic [1:0] {
    SWITCH_IDLE,
    SWITCH_ACCESS,
    SWITCH_ACK
  } switch_state_t;

  // controller side
  ctl_state_t    ctl_state;
  logic          ctl_start;
  logic          ctl_complete;
  logic          hold_write;
  logic [9:0]    hold_address;
  logic [9:0]    hold_data;
  logic          request;
  logic          ack_seen;
  logic          switch_up_seen;

  // switch side
  switch_state_t switch_state;
  logic          request_seen;
  logic          capture;
  logic          switch_ack;
  logic [15:0]   switch_read_data;
  logic [3:0]    settle_count;
  logic          switch_up;

  // Accept a request once the previous handshake has returned to zero
  assign ctl_start = ctl_state == CTL_IDLE && reg_req && !ack_seen;

  // Complete on the synchronized acknowledge. A switch reset clears the acknowledge at
  // once, so one that still arrives was raised before the reset.
  assign ctl_complete = ctl_state == CTL_BUSY && ack_seen;

  // Hold the access for the switch side, with the ten data bits that registers use.
  // The controller reset leaves these alone, so a write already taken by the switch
  // side never sees them change.
  always_ff @(posedge ctl_clk) begin
    if (ctl_start) begin
      hold_write <= reg_we;
      hold_address <= reg_addr;
      hold_data <= reg_wdata[9:0];
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_state <= CTL_IDLE;
      request <= 1'b0;
    end else begin
      case (ctl_state)
        CTL_IDLE: begin
          if (ctl_start) begin
            ctl_state <= CTL_BUSY;
            request <= 1'b1;
          end
        end
        CTL_BUSY: begin
          if (ctl_complete) begin
            ctl_state <= CTL_DONE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!reg_req) begin
            ctl_state <= CTL_IDLE;
          end
        end
      endcase
    end
  end

  // Raise the acknowledge once, and drop it with the request or a switch reset
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ctl_complete | (reg_ack & reg_req & switch_up_seen);
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_complete) begin
      reg_rdata <= switch_read_data;
    end
  end

  sync_bit u_ack_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (switch_ack),
    .q     (ack_seen)
  );

  sync_bit u_switch_up_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (switch_up),
    .q     (switch_up_seen)
  );

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Take the held access when the request arrives and the switch side is up
  assign capture = switch_state == SWITCH_IDLE && request_seen && switch_up;

  logic access_clk;

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= hold_write;
    access_address <= hold_address;
    access_data <= hold_data;
  end

  // Acknowledge only a request that is still up when the access ends. One dropped by
  // a controller reset is performed but not acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_state <= SWITCH_IDLE;
      switch_ack <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= capture;
      case (switch_state)
        SWITCH_IDLE: begin
          if (capture) begin
            switch_state <= SWITCH_ACCESS;
          end
        end
        SWITCH_ACCESS: begin
          if (access_done) begin
            switch_state <= request_seen ? SWITCH_ACK : SWITCH_IDLE;
            switch_ack <= request_seen;
          end
        end
        default: begin
          if (!request_seen) begin
            switch_state <= SWITCH_IDLE;
            switch_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Take the read data when the access ends
  logic read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_done),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    switch_read_data <= access_read_data;
  end

  // Hold the running flag low after the switch reset, and take no request until it rises.
  // A reset shorter than its own propagation can leave an acknowledge that the controller
  // side still completes, and that request must be seen low first, or it is performed
  // again and switch_read_data changes while reg_rdata takes it. With c1 the first clk edge
  // after the reset pin rises, the request drops within two ctl_clk periods and the reset's
  // propagation, before c12 at 6.944 ns. It crosses before c13, so the synchronizer reads
  // it low from c15 on. This module leaves the reset at c3 and counts to 15, so the flag
  // rises at c19, four cycles in hand. The hold also lets the shortest reset reach ctl_clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      switch_up <= 1'b0;
    end else begin
      if (settle_count != 4'd15) begin
        settle_count <= settle_count + 4'd1;
      end
      switch_up <= settle_count == 4'd15;
    end
  end

  // Arm the controller side checks at the first controller reset, because every register
  // can power up in any state. Those that look back a cycle start at the second edge after
  // each reset, so that the cycle lies after it.
  logic ctl_reset_seen;
  logic ctl_past_valid;

  initial ctl_reset_seen = 1'b0;

  // a plain always process, because the initial statement also writes the flag
  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_reset_seen <= 1'b1;
      ctl_past_valid <= 1'b0;
    end else begin
      ctl_reset_seen <= ctl_reset_seen;
      ctl_past_valid <= 1'b1;
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst_n && ctl_reset_seen) begin
      if (ctl_past_valid && ctl_state == CTL_BUSY && $past(ctl_state) == CTL_BUSY) begin
        held_while_busy : assert (hold_address === $past(hold_address)
                                  && hold_data === $past(hold_data)
                                  && hold_write === $past(hold_write));
      end
    end
  end

  // Arm the checks at the first reset, because every register can power up in any state.
  // Those that look back a cycle start at the second edge after each reset.
  logic reset_seen;
  logic past_valid;

  initial reset_seen = 1'b0;

  // a plain always process, because the initial statement also writes the flag
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      past_valid <= 1'b0;
    end else if (reset_seen) begin
      past_valid <= 1'b1;
      start_in_access : assert (!access_start || switch_state == SWITCH_ACCESS);
      if (past_valid) begin
        acknowledge_with_request : assert (!switch_ack || $past(request_seen));
      end
    end
  end

endmodule
