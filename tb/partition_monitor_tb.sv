// Partition port monitor

`timescale 1ns / 1ps

module partition_monitor_tb;

  import switch_tb_pkg::*;

  cell_switch_tb bench ();

  // partition ports, one entry per port
  logic port_rst_n;
  logic slot_sync [4];
  logic grant_valid [4];
  logic [2:0] grant_queue [4];
  logic [3:0] grant_bitmap [4];
  logic [7:0] voq_valid [4];
  logic [31:0] voq_bitmap [4];
  logic [1:0] egress_xoff [4];
  logic bod_valid [4];
  logic [7:0] bod_slots [4];
  logic [1:0] bod_beam [4];
  logic bod_class [4];
  logic [63:0] tx_data [4];
  logic tx_valid [4];
  logic tx_first [4];
  logic [63:0] rx_data [4];
  logic rx_valid [4];
  logic rx_first [4];

  assign port_rst_n = bench.dut.u_port0.rst_n;

  // gather port 0
  assign slot_sync[0] = bench.dut.u_port0.slot_sync;
  assign grant_valid[0] = bench.dut.u_port0.grant_valid;
  assign grant_queue[0] = bench.dut.u_port0.grant_queue;
  assign grant_bitmap[0] = bench.dut.u_port0.grant_bitmap;
  assign voq_valid[0] = bench.dut.u_port0.voq_valid;
  assign voq_bitmap[0] = bench.dut.u_port0.voq_bitmap;
  assign egress_xoff[0] = bench.dut.u_port0.egress_xoff;
  assign bod_valid[0] = bench.dut.u_port0.bod_valid;
  assign bod_slots[0] = bench.dut.u_port0.bod_slots;
  assign bod_beam[0] = bench.dut.u_port0.bod_beam;
  assign bod_class[0] = bench.dut.u_port0.bod_class;
  assign tx_data[0] = bench.dut.u_port0.xbar_tx_data;
  assign tx_valid[0] = bench.dut.u_port0.xbar_tx_valid;
  assign tx_first[0] = bench.dut.u_port0.xbar_tx_first;
  assign rx_data[0] = bench.dut.u_port0.xbar_rx_data;
  assign rx_valid[0] = bench.dut.u_port0.xbar_rx_valid;
  assign rx_first[0] = bench.dut.u_port0.xbar_rx_first;

  // gather port 1
  assign slot_sync[1] = bench.dut.u_port1.slot_sync;
  assign grant_valid[1] = bench.dut.u_port1.grant_valid;
  assign grant_queue[1] = bench.dut.u_port1.grant_queue;
  assign grant_bitmap[1] = bench.dut.u_port1.grant_bitmap;
  assign voq_valid[1] = bench.dut.u_port1.voq_valid;
  assign voq_bitmap[1] = bench.dut.u_port1.voq_bitmap;
  assign egress_xoff[1] = bench.dut.u_port1.egress_xoff;
  assign bod_valid[1] = bench.dut.u_port1.bod_valid;
  assign bod_slots[1] = bench.dut.u_port1.bod_slots;
  assign bod_beam[1] = bench.dut.u_port1.bod_beam;
  assign bod_class[1] = bench.dut.u_port1.bod_class;
  assign tx_data[1] = bench.dut.u_port1.xbar_tx_data;
  assign tx_valid[1] = bench.dut.u_port1.xbar_tx_valid;
  assign tx_first[1] = bench.dut.u_port1.xbar_tx_first;
  assign rx_data[1] = bench.dut.u_port1.xbar_rx_data;
  assign rx_valid[1] = bench.dut.u_port1.xbar_rx_valid;
  assign rx_first[1] = bench.dut.u_port1.xbar_rx_first;

  // gather port 2
  assign slot_sync[2] = bench.dut.u_port2.slot_sync;
  assign grant_valid[2] = bench.dut.u_port2.grant_valid;
  assign grant_queue[2] = bench.dut.u_port2.grant_queue;
  assign grant_bitmap[2] = bench.dut.u_port2.grant_bitmap;
  assign voq_valid[2] = bench.dut.u_port2.voq_valid;
  assign voq_bitmap[2] = bench.dut.u_port2.voq_bitmap;
  assign egress_xoff[2] = bench.dut.u_port2.egress_xoff;
  assign bod_valid[2] = bench.dut.u_port2.bod_valid;
  assign bod_slots[2] = bench.dut.u_port2.bod_slots;
  assign bod_beam[2] = bench.dut.u_port2.bod_beam;
  assign bod_class[2] = bench.dut.u_port2.bod_class;
  assign tx_data[2] = bench.dut.u_port2.xbar_tx_data;
  assign tx_valid[2] = bench.dut.u_port2.xbar_tx_valid;
  assign tx_first[2] = bench.dut.u_port2.xbar_tx_first;
  assign rx_data[2] = bench.dut.u_port2.xbar_rx_data;
  assign rx_valid[2] = bench.dut.u_port2.xbar_rx_valid;
  assign rx_first[2] = bench.dut.u_port2.xbar_rx_first;

  // gather port 3
  assign slot_sync[3] = bench.dut.u_port3.slot_sync;
  assign grant_valid[3] = bench.dut.u_port3.grant_valid;
  assign grant_queue[3] = bench.dut.u_port3.grant_queue;
  assign grant_bitmap[3] = bench.dut.u_port3.grant_bitmap;
  assign voq_valid[3] = bench.dut.u_port3.voq_valid;
  assign voq_bitmap[3] = bench.dut.u_port3.voq_bitmap;
  assign egress_xoff[3] = bench.dut.u_port3.egress_xoff;
  assign bod_valid[3] = bench.dut.u_port3.bod_valid;
  assign bod_slots[3] = bench.dut.u_port3.bod_slots;
  assign bod_beam[3] = bench.dut.u_port3.bod_beam;
  assign bod_class[3] = bench.dut.u_port3.bod_class;
  assign tx_data[3] = bench.dut.u_port3.xbar_tx_data;
  assign tx_valid[3] = bench.dut.u_port3.xbar_tx_valid;
  assign tx_first[3] = bench.dut.u_port3.xbar_tx_first;
  assign rx_data[3] = bench.dut.u_port3.xbar_rx_data;
  assign rx_valid[3] = bench.dut.u_port3.xbar_rx_valid;
  assign rx_first[3] = bench.dut.u_port3.xbar_rx_first;

  // slot position
  int slot_count = -1;
  int cycle_in_slot = 0;

  // status sampled at the end of cycle 4, for the grants of the next slot
  logic [7:0] seen_valid [4];
  logic [3:0] seen_bitmap [4][8];
  logic [1:0] seen_xoff [4];
  bit seen_ready = 1'b0;

  // grants of this slot and the one before
  logic [3:0] granted_outputs = '0;
  logic [3:0] last_outputs = '0;
  int granted_queue [4] = '{-1, -1, -1, -1};
  int last_queue [4] = '{-1, -1, -1, -1};
  logic [3:0] granted_bitmap [4];
  logic [3:0] remaining_now [4];
  logic [3:0] remaining_after [4];
  bit first_cycle = 1'b0;

  // crossbar words of the slot's grants, source per output
  int source_of [4] = '{-1, -1, -1, -1};
  int last_source_of [4] = '{-1, -1, -1, -1};

  // request table and control as written through the ports
  request_table_t requests = empty_requests();
  logic [5:0] control = 6'h3F;
  int last_change_frame = -1;
  longint control_settled_cycle = 0;
  bit plan_known = 1'b1;
  plan_t plan;
  bit next_plan_known = 1'b0;
  plan_t next_plan;
  int plan_frame = -1;
  bit last_req = 1'b0;
  bit last_ack = 1'b0;

  // arbitration state
  int start_pointer [4] = '{-1, -1, -1, -1};
  // set while the pointer holds the turn of a port that another grant of the slot took
  bit pointer_held [4] = '{0, 0, 0, 0};
  // one past the last winner of each output
  int past_winner [4] = '{-1, -1, -1, -1};
  int overtaken [4][4];
  int wins [4][4];
  int last_win_class [4] = '{-1, -1, -1, -1};
  // set once a reservation may have granted an output with egress_xoff[1] high, until
  // egress_xoff[1] falls, while the planner may hold back its arbitration
  bit hold_possible [4] = '{0, 0, 0, 0};

  // results
  int error_count = 0;
  int reserved_served = 0;
  int reserved_idle = 0;
  int lost_to_queue_rule = 0;
  int arbitrated = 0;
  string fault = "none";
  string test_name = "workload";

  initial begin
    void'($value$plusargs("monitor_fault=%s", fault));
    void'($value$plusargs("test=%s", test_name));
    foreach (overtaken[o, p]) begin
      overtaken[o][p] = 0;
      wins[o][p] = 0;
    end
  end

  task automatic fail(input string message);
    error_count++;
    $display("%t ERROR [monitor] slot %0d of frame %0d: %s", $realtime, slot_count % 256,
             slot_count / 256, message);
    if (error_count == 40) begin
      $display("BENCH FAIL monitor stopped after %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endtask

  // request table and control through the register port and the bod_ ports

  task automatic table_changed();
    last_change_frame = slot_count < 0 ? 0 : slot_count / 256;
  endtask

  always @(posedge bench.clk) begin
    if (!port_rst_n) begin
      requests = empty_requests();
      control = 6'h3F;
      last_change_frame = -1;
    end else begin
      // register writes, applied when the request rises and again when it is acknowledged
      if ((bench.reg_req && !last_req) || (bench.reg_ack && !last_ack)) begin
        if (bench.reg_we && bench.reg_addr >= REG_REQUEST && bench.reg_addr < REG_REQUEST + 10'd32) begin
          int offset;
          int slots;
          offset = int'(bench.reg_addr - REG_REQUEST);
          slots = bench.reg_wdata[7:0] > 8'd128 ? 128 : int'(bench.reg_wdata[7:0]);
          if (requests[offset / 8][(offset % 8) / 2][offset % 2] != slots) begin
            requests[offset / 8][(offset % 8) / 2][offset % 2] = slots;
            table_changed();
          end
        end
        if (bench.reg_we && bench.reg_addr == REG_CONTROL) begin
          if (control[5] != bench.reg_wdata[5]) begin
            table_changed();
          end
          control = bench.reg_wdata[5:0];
          control_settled_cycle = bench.cycle + 64;
        end
      end
      last_req = bench.reg_req;
      last_ack = bench.reg_ack;

      // signaling cells
      for (int p = 0; p < 4; p++) begin
        if (bod_valid[p]) begin
          int slots;
          slots = bod_slots[p] > 8'd128 ? 128 : int'(bod_slots[p]);
          if (requests[p][bod_beam[p]][bod_class[p]] != slots) begin
            requests[p][bod_beam[p]][bod_class[p]] = slots;
            table_changed();
          end
        end
      end
    end
  end

  // plan of a frame, known when nothing changed the table or control in the frame before
  function automatic bit plan_of(input int frame, output plan_t result);
    foreach (result[slot]) begin
      result[slot] = 16'd0;
    end
    if (frame == 0) begin
      return 1'b1;
    end
    if (last_change_frame >= frame - 1) begin
      return 1'b0;
    end
    if (control[5]) begin
      result = allocate_plan(requests);
    end
    if (fault == "plan") begin
      foreach (result[slot]) begin
        result[slot] = result[slot] ^ ({result[slot][15], 3'd0, result[slot][11], 3'd0,
                                        result[slot][7], 3'd0, result[slot][3], 3'd0} >> 3);
      end
    end
    return 1'b1;
  endfunction

  // A queue may take output o when its sampled status holds o and neither the queue nor the
  // output was granted in the slot before. egress_xoff[1] holds back arbitration of the low
  // class but no reservation.
  function automatic bit may_take(input int port, input int queue, input int output_port,
                                  input bit reserved = 1'b0);
    if (!seen_valid[port][queue] || !seen_bitmap[port][queue][output_port]) begin
      return 1'b0;
    end
    if (last_queue[port] == queue || last_outputs[output_port]) begin
      return 1'b0;
    end
    if (seen_xoff[output_port][0] || (!reserved && queue % 2 == 0 && seen_xoff[output_port][1])) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int reserved_source(input logic [15:0] entry, input int output_port,
                                         output int cell_class);
    logic [3:0] nibble;
    nibble = entry[4 * output_port +: 4];
    cell_class = int'(nibble[2]);
    return nibble[3] ? int'(nibble[1:0]) : -1;
  endfunction

  // Return the class in which port p could win output o by arbitration, or -1.
  function automatic int arbitration_class(input int port, input int output_port);
    int best;
    best = -1;
    if (granted_queue[port] >= 0 && !granted_bitmap[port][output_port]) begin
      return -1;
    end
    for (int queue = 0; queue < 8; queue++) begin
      if (queue / 2 <= output_port && may_take(port, queue, output_port)
          && (granted_queue[port] < 0 || granted_queue[port] == queue)
          && queue % 2 > best) begin
        best = queue % 2;
      end
    end
    return best;
  endfunction

  // Return whether port p asked for output o in class c, whether or not another output of the
  // slot took it.
  function automatic bit asked_in_class(input int port, input int output_port, input int cell_class);
    for (int queue = 0; queue < 8; queue++) begin
      if (queue / 2 <= output_port && queue % 2 == cell_class && may_take(port, queue, output_port)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Return whether the plan of this slot reserves output o for queue q of port p.
  function automatic bit reserved_for(input int slot, input int port, input int queue, input int output_port);
    int source;
    int cell_class;
    source = reserved_source(plan[slot], output_port, cell_class);
    return source == port && queue == 2 * output_port + cell_class;
  endfunction

  // check the grants of one slot
  task automatic check_slot();
    int slot;
    int frame;
    int source;
    int cell_class;
    int queue;
    int winner;
    int winner_class;
    int candidate_class [4];
    bit reserved_grant [4];
    slot = slot_count % 256;
    frame = slot_count / 256;

    // take the plans of this frame and the next
    if (frame != plan_frame) begin
      plan_known = plan_of(frame, plan);
      plan_frame = frame;
    end
    if (slot == 255) begin
      next_plan_known = plan_of(frame + 1, next_plan);
    end

    // read the grants
    granted_outputs = '0;
    for (int p = 0; p < 4; p++) begin
      granted_queue[p] = -1;
      granted_bitmap[p] = '0;
      if (grant_valid[p] === 1'b1) begin
        granted_queue[p] = int'(grant_queue[p]);
        granted_bitmap[p] = grant_bitmap[p];
        if (grant_bitmap[p] == 4'd0) begin
          fail($sformatf("port %0d granted queue %0d with an empty bitmap", p, granted_queue[p]));
        end
        if ((granted_outputs & grant_bitmap[p]) != 4'd0) begin
          fail($sformatf("port %0d granted outputs %b that another port holds", p, grant_bitmap[p]));
        end
        granted_outputs |= grant_bitmap[p];
      end else if (grant_valid[p] !== 1'b0) begin
        fail($sformatf("grant_valid of port %0d is %b", p, grant_valid[p]));
      end
    end

    // check each grant against the sampled status and the last slot
    for (int p = 0; p < 4; p++) begin
      queue = granted_queue[p];
      remaining_now[p] = queue >= 0 ? seen_bitmap[p][queue] & ~granted_bitmap[p] : 4'd0;
      if (queue >= 0) begin
        if (!seen_valid[p][queue]) begin
          fail($sformatf("port %0d queue %0d granted without voq_valid", p, queue));
        end
        if ((granted_bitmap[p] & ~seen_bitmap[p][queue]) != 4'd0) begin
          fail($sformatf("port %0d queue %0d granted %b outside its residual %b", p, queue,
                         granted_bitmap[p], seen_bitmap[p][queue]));
        end
        if (last_queue[p] == queue) begin
          fail($sformatf("port %0d queue %0d granted in two consecutive slots", p, queue));
        end
        for (int o = 0; o < 4; o++) begin
          if (granted_bitmap[p][o] && last_outputs[o]) begin
            fail($sformatf("output %0d granted in two consecutive slots", o));
          end
          if (granted_bitmap[p][o] && seen_xoff[o][0]) begin
            fail($sformatf("output %0d granted to port %0d with egress_xoff[0] high", o, p));
          end
          if (granted_bitmap[p][o] && queue % 2 == 0 && seen_xoff[o][1] && plan_known
              && !reserved_for(slot, p, queue, o)) begin
            fail($sformatf("output %0d granted to low-class queue %0d of port %0d with egress_xoff[1] high",
                           o, queue, p));
          end
        end
      end
    end

    // check the reservations of this slot
    reserved_grant = '{0, 0, 0, 0};
    if (plan_known) begin
      for (int o = 0; o < 4; o++) begin
        source = reserved_source(plan[slot], o, cell_class);
        if (source >= 0) begin
          queue = 2 * o + cell_class;
          if (granted_queue[source] == queue && granted_bitmap[source][o]) begin
            reserved_grant[o] = 1'b1;
            reserved_served++;
          end else if (may_take(source, queue, o, 1'b1)) begin
            fail($sformatf("output %0d reserved for port %0d queue %0d, which may take it, went %s",
                           o, source, queue, granted_outputs[o] ? "to another queue" : "unused"));
          end else begin
            reserved_idle++;
            if (last_queue[source] == queue && seen_valid[source][queue]
                && seen_bitmap[source][queue][o] && !last_outputs[o]) begin
              lost_to_queue_rule++;
            end
          end
        end
      end
    end

    // check arbitration, the look-ahead and rotating start
    for (int o = 0; o < 4; o++) begin
      if (reserved_grant[o] || last_outputs[o]) begin
        continue;
      end

      // an output reserved in the next slot to a queue that can use it is left alone
      if (slot == 255 ? next_plan_known : plan_known) begin
        source = reserved_source(slot == 255 ? next_plan[0] : plan[slot + 1], o, cell_class);
        if (source >= 0 && seen_valid[source][2 * o + cell_class]
            && seen_bitmap[source][2 * o + cell_class][o]) begin
          if (granted_outputs[o]) begin
            fail($sformatf("output %0d granted although it is reserved in the next slot for port %0d",
                           o, source));
          end
          continue;
        end
      end else begin
        if (granted_outputs[o]) begin
          start_pointer[o] = -1;
          past_winner[o] = -1;
        end
        continue;
      end

      // find the winner and what each port could have taken
      winner = -1;
      winner_class = -1;
      for (int p = 0; p < 4; p++) begin
        candidate_class[p] = arbitration_class(p, o);
        if (granted_bitmap[p][o]) begin
          winner = p;
          winner_class = granted_queue[p] % 2;
        end
      end
      if (winner < 0) begin
        // after a reserved grant with egress_xoff[1] high the planner may hold the output back
        if (control[0] && bench.cycle > control_settled_cycle && !(seen_xoff[o][1] && hold_possible[o])) begin
          for (int p = 0; p < 4; p++) begin
            if (candidate_class[p] >= 0) begin
              fail($sformatf("output %0d left idle while port %0d could take it", o, p));
            end
          end
        end
        continue;
      end
      arbitrated++;
      for (int p = 0; p < 4; p++) begin
        if (candidate_class[p] > winner_class) begin
          fail($sformatf("output %0d went to port %0d in class %0d while port %0d waited in class %0d",
                         o, winner, winner_class, p, candidate_class[p]));
        end
      end
      // Rotating start from the pointer, or from one past the last winner while the pointer
      // holds the turn of a port that asked in the winner's class and is taken again.
      begin
        int from;
        from = start_pointer[o];
        if (start_pointer[o] >= 0 && pointer_held[o] && asked_in_class(start_pointer[o], o, winner_class)
            && candidate_class[start_pointer[o]] != winner_class) begin
          from = past_winner[o];
        end
        if (from >= 0) begin
          for (int step = 0; step < 4; step++) begin
            int p;
            p = (from + step) % 4;
            if (p == winner) begin
              break;
            end
            if (candidate_class[p] == winner_class) begin
              fail($sformatf("output %0d went to port %0d, rotating start from port %0d passes port %0d first",
                             o, winner, from, p));
            end
          end
        end
      end

      // Count the wins of others while a port waits in the same class. Both classes share
      // the start pointer, so a win in the other class starts the count again. Each other
      // port can win twice past a port that waits, in its own turn and while the pointer holds
      // a taken port's turn, so a port waits through at most 6 wins.
      for (int p = 0; p < 4; p++) begin
        if (last_win_class[o] != winner_class) begin
          overtaken[o][p] = 0;
        end
        if (p != winner && candidate_class[p] == winner_class) begin
          overtaken[o][p]++;
          if (overtaken[o][p] > (fault == "fair" ? 1 : 6)) begin
            fail($sformatf("port %0d waited through %0d wins on output %0d", p, overtaken[o][p], o));
          end
        end else if (candidate_class[p] < 0 || p == winner) begin
          overtaken[o][p] = 0;
        end
      end
      last_win_class[o] = winner_class;
      wins[o][winner]++;

      // The pointer moves past the winner when the first port from it that asked in the
      // winner's class won. When another grant of the slot took that port, the pointer holds
      // its turn: it moves onto that port and stays there until the port wins or stops asking.
      // With the pointer unknown, only a slot in which no other port asked in that class tells
      // where it goes.
      begin
        int next_pointer;
        bit next_held;
        next_pointer = (winner + 1) % 4;
        next_held = 1'b0;
        for (int step = 0; step < 4; step++) begin
          int p;
          p = ((start_pointer[o] >= 0 ? start_pointer[o] : winner + 1) + step) % 4;
          if (p == winner) begin
            break;
          end
          if (asked_in_class(p, o, winner_class)) begin
            next_pointer = start_pointer[o] >= 0 ? p : -1;
            next_held = 1'b1;
            break;
          end
        end
        start_pointer[o] = next_pointer < 0 ? -1 : (next_pointer + (fault == "start" ? 1 : 0)) % 4;
        pointer_held[o] = next_held;
        past_winner[o] = (winner + 1) % 4;
      end
    end

    // note the outputs that a reservation may have taken with egress_xoff[1] high
    for (int o = 0; o < 4; o++) begin
      hold_possible[o] = seen_xoff[o][1]
                       && (hold_possible[o] || reserved_grant[o] || (!plan_known && granted_outputs[o]));
    end
  endtask

  // Check that the status shows each grant of the last slot. A head that keeps beams keeps
  // its residual less the granted ones, unless the port has withdrawn the queue.
  task automatic check_status_effect();
    for (int p = 0; p < 4; p++) begin
      if (last_queue[p] >= 0 && remaining_after[p] != 4'd0 && voq_valid[p][last_queue[p]]
          && voq_bitmap[p][4 * last_queue[p] +: 4] !== remaining_after[p]) begin
        fail($sformatf("port %0d queue %0d shows residual %b after a grant, expected %b", p,
                       last_queue[p], voq_bitmap[p][4 * last_queue[p] +: 4], remaining_after[p]));
      end
    end
  endtask

  // Check one crossbar word k of the grants whose sources are in sources.
  task automatic check_crossbar(input int word, input int sources [4]);
    logic [3:0] sending;
    sending = '0;
    for (int o = 0; o < 4; o++) begin
      if (sources[o] >= 0) begin
        sending[sources[o]] = 1'b1;
        if (rx_valid[o] !== 1'b1 || rx_first[o] !== (word == 0) || rx_data[o] !== tx_data[sources[o]]) begin
          fail($sformatf("output %0d word %0d from port %0d: rx valid %b first %b, data %h against %h",
                         o, word, sources[o], rx_valid[o], rx_first[o], rx_data[o], tx_data[sources[o]]));
        end
      end else if (rx_valid[o] !== 1'b0) begin
        fail($sformatf("output %0d has xbar_rx_valid in cycle %0d without a grant", o, word + 4));
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (sending[p] && (tx_valid[p] !== 1'b1 || tx_first[p] !== (word == 0))) begin
        fail($sformatf("port %0d word %0d: xbar_tx valid %b first %b", p, word, tx_valid[p],
                       tx_first[p]));
      end
      if (!sending[p] && tx_valid[p] !== 1'b0) begin
        fail($sformatf("port %0d has xbar_tx_valid in cycle %0d without a grant", p, word + 4));
      end
    end
  endtask

  // slot by slot, at the edge that ends each cycle
  always @(posedge bench.clk) begin
    if (!port_rst_n) begin
      slot_count = -1;
      seen_ready = 1'b0;
      first_cycle = 1'b1;
      last_outputs = '0;
      granted_outputs = '0;
      plan_frame = -1;
      for (int k = 0; k < 4; k++) begin
        last_queue[k] = -1;
        granted_queue[k] = -1;
        source_of[k] = -1;
        last_source_of[k] = -1;
        start_pointer[k] = -1;
        pointer_held[k] = 1'b0;
        past_winner[k] = -1;
        hold_possible[k] = 1'b0;
        remaining_now[k] = '0;
        remaining_after[k] = '0;
        for (int p = 0; p < 4; p++) begin
          overtaken[k][p] = 0;
        end
      end
    end else begin
      if (first_cycle && slot_sync[0] !== 1'b1) begin
        fail("no slot_sync in the first cycle after the reset");
      end
      first_cycle = 1'b0;
      if (slot_sync[0] === 1'b1) begin
        slot_count++;
        cycle_in_slot = 0;
      end else if (slot_count >= 0) begin
        cycle_in_slot++;
      end
      for (int p = 1; p < 4; p++) begin
        if (slot_sync[p] !== slot_sync[0]) begin
          fail($sformatf("slot_sync of port %0d differs from port 0", p));
        end
      end
      if (slot_count >= 0 && cycle_in_slot > 7) begin
        fail($sformatf("slot_sync missing after %0d cycles", cycle_in_slot));
        cycle_in_slot = 0;
      end

      // crossbar words 4 to 7 of the last slot's grants
      if (slot_count >= 0 && cycle_in_slot == 0) begin
        check_crossbar(4, source_of);
      end else if (slot_count >= 0 && cycle_in_slot < 4) begin
        check_crossbar(cycle_in_slot + 4, last_source_of);
      end

      // grants, judged in cycle 0 alone because the top holds them for the whole slot
      if (slot_count >= 0 && cycle_in_slot == 0) begin
        last_queue = granted_queue;
        remaining_after = remaining_now;
        last_outputs = granted_outputs;
        last_source_of = source_of;
        if (seen_ready) begin
          check_slot();
        end else begin
          granted_outputs = '0;
          for (int p = 0; p < 4; p++) begin
            granted_queue[p] = -1;
            remaining_now[p] = '0;
            if (grant_valid[p] !== 1'b0) begin
              fail($sformatf("port %0d granted before any status was sampled", p));
            end
          end
        end
        for (int o = 0; o < 4; o++) begin
          source_of[o] = -1;
          for (int p = 0; p < 4; p++) begin
            if (granted_queue[p] >= 0 && granted_bitmap[p][o]) begin
              source_of[o] = p;
            end
          end
        end
      end

      // crossbar words 0 to 3 of this slot's grants
      if (slot_count >= 0 && cycle_in_slot >= 4) begin
        check_crossbar(cycle_in_slot - 4, source_of);
      end

      // sample the status at the end of cycle 4
      if (slot_count >= 0 && cycle_in_slot == 4) begin
        if (seen_ready) begin
          check_status_effect();
        end
        for (int p = 0; p < 4; p++) begin
          seen_valid[p] = voq_valid[p];
          seen_xoff[p] = egress_xoff[p];
          for (int q = 0; q < 8; q++) begin
            seen_bitmap[p][q] = voq_bitmap[p][4 * q +: 4];
          end
        end
        seen_ready = 1'b1;
      end
    end
  end

  // report at the end of the run
  final begin
    $display("[monitor] %0d reserved slots served, %0d reserved slots unused, %0d of them lost to a grant of the queue in the slot before",
             reserved_served, reserved_idle, lost_to_queue_rule);
    for (int o = 0; o < 4; o++) begin
      $display("[monitor] output %0d arbitration wins by port: %0d %0d %0d %0d", o, wins[o][0],
               wins[o][1], wins[o][2], wins[o][3]);
    end
    $display("[monitor] %0d arbitrated grants checked", arbitrated);
    if (error_count == 0) begin
      $display("MONITOR PASS");
    end else begin
      $display("MONITOR FAIL %0d errors in test %s", error_count, test_name);
    end
  end

endmodule
