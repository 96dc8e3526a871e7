diff --git a/model/switch_model.py b/model/switch_model.py
index 047d449..5361ca9 100644
--- a/model/switch_model.py
+++ b/model/switch_model.py
@@ -505,7 +505,10 @@ REGISTER_RESET = {
     0x009: 0x0000,
 }
 CRITICAL_MASKS = {0x001: 0x003F, 0x002: 0x00FF, 0x003: 0x007F}
-CLEAR_ON_WRITE = {0x004, 0x007, 0x009}
+CLEAR_ON_WRITE = {0x004, 0x007}
+SCRUB_COUNT = 0x004
+SWAP_MISSES = 0x007
+STICKY = 0x009
 
 
 class Registers:
@@ -522,6 +525,9 @@ class Registers:
             self.copies[address] = [data & CRITICAL_MASKS[address]] * 3
         elif address in CLEAR_ON_WRITE:
             self.values[address] = 0
+        elif address == STICKY:
+            for counters in self.counters:
+                counters.values[COUNTER["STATUS"]] &= ~1
         elif address == 0x005:
             self.inject(data)
         elif 0x040 <= address <= 0x05F:
@@ -531,6 +537,39 @@ class Registers:
             port, number = divmod(address - 0x100, 32)
             if number < COUNTER["STATUS"]:
                 self.counters[port].values[number] = 0
+            elif number == COUNTER["STATUS"]:
+                self.counters[port].values[number] &= ~1
+
+    def cycle(self, write=None, scrub=False, restarts=(), swap_miss=False, increments=()):
+        """Run one clk cycle in which a write (address, data) meets the events given.
+
+        The write goes first and the scrub, restarts and swap miss after it, so an event
+        outlives the write that clears its register. A port counter's clear still wins
+        over an increment (port, name, amount) of the same cycle.
+        """
+        cleared = None
+        if write is not None:
+            address, data = write
+            self.write(address, data)
+            if 0x100 <= address <= 0x17F:
+                cleared = divmod(address - 0x100, 32)
+        for port, name, amount in increments:
+            if cleared != (port, COUNTER[name]):
+                self.counters[port].bump(name, amount)
+        if scrub:
+            self.scrub()
+        for port in restarts:
+            self.restart(port)
+        if swap_miss:
+            self.swap_miss()
+
+    def restart(self, port):
+        """Set the restart sticky bit of port, bit 0 of its STATUS."""
+        self.counters[port].values[COUNTER["STATUS"]] |= 1
+
+    def swap_miss(self):
+        """Count a frame boundary at which the rebuild had not finished."""
+        self.values[SWAP_MISSES] = min(COUNTER_MAX, self.values[SWAP_MISSES] + 1)
 
     def inject(self, data):
         kind = data & 3
@@ -548,7 +587,7 @@ class Registers:
             for index in range(3):
                 if copies[index] != value:
                     copies[index] = value
-                    self.values[0x004] = min(COUNTER_MAX, self.values[0x004] + 1)
+                    self.values[SCRUB_COUNT] = min(COUNTER_MAX, self.values[SCRUB_COUNT] + 1)
 
     def majority(self, address):
         a, b, c = self.copies[address]
@@ -559,6 +598,9 @@ class Registers:
             return self.majority(address)
         if address == 0x005:
             return 0
+        if address == STICKY:
+            return sum((counters.values[COUNTER["STATUS"]] & 1) << port
+                       for port, counters in enumerate(self.counters))
         if address in self.values:
             return self.values[address]
         if 0x040 <= address <= 0x05F:
diff --git a/rtl/port_counters.sv b/rtl/port_counters.sv
index 4288c87..9f4eea7 100644
--- a/rtl/port_counters.sv
+++ b/rtl/port_counters.sv
@@ -71,14 +71,15 @@ module port_counters
     end
   end
 
-  // hold the restart sticky bit until it is cleared
+  // Hold the restart sticky bit until it is cleared. A restart in the clearing cycle
+  // leaves the bit set, so that fault management sees it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sticky <= 1'b0;
-    end else if (clear && address == CSR_STATUS) begin
-      sticky <= 1'b0;
     end else if (restart) begin
       sticky <= 1'b1;
+    end else if (clear && address == CSR_STATUS) begin
+      sticky <= 1'b0;
     end
   end
 
diff --git a/rtl/switch_plan_store.sv b/rtl/switch_plan_store.sv
index 6f9f3c8..1fbbdfc 100644
--- a/rtl/switch_plan_store.sv
+++ b/rtl/switch_plan_store.sv
@@ -158,12 +158,13 @@ module switch_plan_store
     end
   end
 
-  // Count the frames that kept the old plan
+  // Count the frames that kept the old plan. A clearing write at such a frame boundary
+  // leaves 1.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       swap_misses <= '0;
     end else if (swap_misses_clear) begin
-      swap_misses <= '0;
+      swap_misses <= {15'd0, frame_end && !swap_pending};
     end else if (frame_end && !swap_pending && swap_misses != 16'hFFFF) begin
       swap_misses <= swap_misses + 16'd1;
     end
diff --git a/rtl/switch_registers.sv b/rtl/switch_registers.sv
index 25e5dfa..e317c3e 100644
--- a/rtl/switch_registers.sv
+++ b/rtl/switch_registers.sv
@@ -259,11 +259,12 @@ module switch_registers
                || ((threshold_copy0 != threshold_vote || threshold_copy1 != threshold_vote || threshold_copy2 != threshold_vote) && !threshold_write)
                || ((reserve_copy0 != reserve_vote || reserve_copy1 != reserve_vote || reserve_copy2 != reserve_vote) && !reserve_write);
 
+  // A clearing write that meets a scrub leaves 1, so that the scrub is not lost.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       scrub_count <= '0;
     end else if (write_pulse && access_address == ADDRESS_SCRUB_COUNT) begin
-      scrub_count <= '0;
+      scrub_count <= {15'd0, scrub};
     end else if (scrub && scrub_count != 16'hFFFF) begin
       scrub_count <= scrub_count + 16'd1;
     end
diff --git a/tests/scrub_clear_tb.sv b/tests/scrub_clear_tb.sv
new file mode 100644
index 0000000..b54e276
--- /dev/null
+++ b/tests/scrub_clear_tb.sv
@@ -0,0 +1,208 @@
+// Scrub count against its clearing write
+
+`timescale 1ns / 1ps
+
+module scrub_clear_tb;
+
+  import switch_pkg::*;
+
+  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
+  localparam logic [9:0] ADDRESS_LOW_THRESHOLD = 10'h002;
+  localparam logic [9:0] ADDRESS_SCRUB_COUNT = 10'h004;
+  localparam logic [9:0] ADDRESS_INJECT = 10'h005;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  real period_ns = 8.68;
+
+  logic access_start = 1'b0;
+  logic access_write = 1'b0;
+  logic [9:0] access_address = 10'd0;
+  logic [9:0] access_data = 10'd0;
+  logic access_done;
+  logic [15:0] access_read_data;
+
+  logic request_write;
+  logic [4:0] request_index;
+  logic [7:0] request_value;
+  logic swap_misses_clear;
+  logic switch_enable;
+  logic allocator_enable;
+  logic [PORTS-1:0] cfg_enable;
+  logic [7:0] cfg_low_threshold;
+  logic [6:0] cfg_egress_reserve;
+  logic [PORTS-1:0] cfg_inject_single;
+  logic [PORTS-1:0] cfg_inject_double;
+  logic [3:0] cfg_inject_bit;
+  logic [4:0] csr_addr;
+  logic [PORTS-1:0] csr_we;
+
+  int errors = 0;
+
+  switch_registers dut (
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .access_start       (access_start),
+    .access_write       (access_write),
+    .access_address     (access_address),
+    .access_data        (access_data),
+    .access_done        (access_done),
+    .access_read_data   (access_read_data),
+    .request_write      (request_write),
+    .request_index      (request_index),
+    .request_value      (request_value),
+    .request_table      ('0),
+    .plan_status        (4'd0),
+    .swap_misses        (16'd0),
+    .swap_misses_clear  (swap_misses_clear),
+    .frame_count        (16'd0),
+    .switch_enable      (switch_enable),
+    .allocator_enable   (allocator_enable),
+    .cfg_enable         (cfg_enable),
+    .cfg_low_threshold  (cfg_low_threshold),
+    .cfg_egress_reserve (cfg_egress_reserve),
+    .cfg_inject_single  (cfg_inject_single),
+    .cfg_inject_double  (cfg_inject_double),
+    .cfg_inject_bit     (cfg_inject_bit),
+    .csr_addr           (csr_addr),
+    .csr_we             (csr_we),
+    .csr_rdata          ('0)
+  );
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever begin
+      #(period_ns / 2.0) clk = ~clk;
+    end
+  end
+
+  initial begin
+    #5ms;
+    $display("BENCH FAIL watchdog after 5 ms");
+    $finish;
+  end
+
+  task automatic check(input string what, input int seen, input int expected);
+    if (seen != expected) begin
+      errors++;
+      $display("BENCH FAIL %s: read %0d, expected %0d", what, seen, expected);
+    end else begin
+      $display("scrub: %s reads %0d", what, seen);
+    end
+  endtask
+
+  // Inputs change at the falling edge, so every rising edge samples one settled cycle.
+  task automatic idle(input int cycles);
+    repeat (cycles) begin
+      @(negedge clk);
+      access_start = 1'b0;
+      access_write = 1'b0;
+    end
+  endtask
+
+  // one write access, one cycle long
+  task automatic write(input logic [9:0] address, input logic [9:0] data);
+    @(negedge clk);
+    access_start = 1'b1;
+    access_write = 1'b1;
+    access_address = address;
+    access_data = data;
+  endtask
+
+  // read the register at its address, between accesses
+  task automatic read(input logic [9:0] address, output logic [15:0] value);
+    idle(1);
+    access_address = address;
+    idle(1);
+    value = access_read_data;
+  endtask
+
+  // Build the injection word that flips one copy of CONTROL at one bit. A bit from 6 up
+  // lies above the register, so it counts a scrub and changes no copy.
+  function automatic logic [9:0] flip_control(input int copy, input int bit_number);
+    return 10'(1 | (copy << 4) | (bit_number << 6));
+  endfunction
+
+  // Flip a copy and write SCRUB_COUNT lag cycles after the flip. The copy is rewritten
+  // in the cycle after the flip, so the scrub meets the clear at lag 1.
+  task automatic flip_then_clear(input int lag);
+    write(ADDRESS_INJECT, flip_control(1, 2));
+    idle(lag - 1);
+    write(ADDRESS_SCRUB_COUNT, 10'd0);
+    idle(3);
+  endtask
+
+  initial begin
+    logic [15:0] value;
+
+    // release the reset between edges
+    #(period_ns * 3.3);
+    rst_n = 1'b1;
+    idle(2);
+
+    $display("scrub: reset, scrub and clear");
+    read(ADDRESS_SCRUB_COUNT, value);
+    check("SCRUB_COUNT after reset", value, 0);
+    write(ADDRESS_INJECT, flip_control(0, 1));
+    idle(3);
+    read(ADDRESS_SCRUB_COUNT, value);
+    check("SCRUB_COUNT after a flip of CONTROL bit 1", value, 1);
+    read(ADDRESS_CONTROL, value);
+    check("CONTROL after its scrub", value, 'h3F);
+    write(ADDRESS_SCRUB_COUNT, 10'd0);
+    idle(3);
+    read(ADDRESS_SCRUB_COUNT, value);
+    check("SCRUB_COUNT after a clearing write", value, 0);
+
+    // sweep the clearing write across the scrub
+    $display("scrub: clearing write swept across a scrub");
+    flip_then_clear(1);
+    read(ADDRESS_SCRUB_COUNT, value);
+    check("SCRUB_COUNT cleared in the cycle of the scrub", value, 1);
+    flip_then_clear(2);
+    read(ADDRESS_SCRUB_COUNT, value);
+    check("SCRUB_COUNT cleared in the cycle after the scrub", value, 0);
+
+    // write other registers in the cycle of a scrub
+    $display("scrub: other writes in the cycle of a scrub");
+    write(ADDRESS_INJECT, flip_control(2, 0));
+    write(ADDRESS_LOW_THRESHOLD, 10'h60);
+    idle(3);
+    read(ADDRESS_SCRUB_COUNT, value);
+    check("SCRUB_COUNT with a LOW_THRESHOLD write in the scrub's cycle", value, 1);
+    write(ADDRESS_INJECT, flip_control(0, 3));
+    write(ADDRESS_CONTROL, 10'h3F);
+    idle(3);
+    read(ADDRESS_SCRUB_COUNT, value);
+    check("SCRUB_COUNT with a CONTROL write in the scrub's cycle", value, 1);
+
+    // Saturate with a flip above CONTROL's width in every cycle, which scrubs in
+    // every cycle after the first.
+    $display("scrub: count saturated at 0xFFFF");
+    write(ADDRESS_SCRUB_COUNT, 10'd0);
+    for (int flip = 0; flip < 'hFFFF + 2; flip++) begin
+      write(ADDRESS_INJECT, flip_control(flip % 3, 6 + flip % 10));
+    end
+    idle(3);
+    read(ADDRESS_SCRUB_COUNT, value);
+    check("SCRUB_COUNT after 65,537 scrubs", value, 'hFFFF);
+    write(ADDRESS_INJECT, flip_control(0, 7));
+    write(ADDRESS_SCRUB_COUNT, 10'd0);
+    idle(3);
+    read(ADDRESS_SCRUB_COUNT, value);
+    check("SCRUB_COUNT saturated and cleared in the cycle of a scrub", value, 1);
+    write(ADDRESS_INJECT, flip_control(0, 7));
+    idle(3);
+    read(ADDRESS_SCRUB_COUNT, value);
+    check("SCRUB_COUNT after one more scrub", value, 2);
+
+    idle(2);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/sticky_clear_tb.sv b/tests/sticky_clear_tb.sv
new file mode 100644
index 0000000..8b1ee82
--- /dev/null
+++ b/tests/sticky_clear_tb.sv
@@ -0,0 +1,200 @@
+// Restart sticky bit against its clearing write
+
+`timescale 1ns / 1ps
+
+module sticky_clear_tb;
+
+  import switch_pkg::*;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  real period_ns = 8.68;
+
+  logic [15:0][7:0] counter_step = '0;
+  logic restart = 1'b0;
+  logic [1:0] egress_xoff = 2'b00;
+  logic [7:0] ingress_occupancy = 8'd0;
+  logic [6:0] egress_occupancy = 7'd0;
+  logic [4:0] csr_addr = 5'd0;
+  logic csr_we = 1'b0;
+  logic [15:0] csr_rdata;
+
+  int errors = 0;
+
+  port_counters dut (
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .scan_en           (1'b0),
+    .counter_step      (counter_step),
+    .restart           (restart),
+    .egress_xoff       (egress_xoff),
+    .ingress_occupancy (ingress_occupancy),
+    .egress_occupancy  (egress_occupancy),
+    .csr_addr          (csr_addr),
+    .csr_we            (csr_we),
+    .csr_rdata         (csr_rdata)
+  );
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever begin
+      #(period_ns / 2.0) clk = ~clk;
+    end
+  end
+
+  initial begin
+    #1ms;
+    $display("BENCH FAIL watchdog after 1 ms");
+    $finish;
+  end
+
+  task automatic check(input string what, input int seen, input int expected);
+    if (seen != expected) begin
+      errors++;
+      $display("BENCH FAIL %s: read %0d, expected %0d", what, seen, expected);
+    end else begin
+      $display("sticky: %s reads %0d", what, seen);
+    end
+  endtask
+
+  // Inputs change at the falling edge, so every rising edge samples one settled cycle.
+  task automatic idle(input int cycles);
+    repeat (cycles) begin
+      @(negedge clk);
+      csr_we = 1'b0;
+      restart = 1'b0;
+      counter_step = '0;
+    end
+  endtask
+
+  // read a register two edges after its address is set at the pins
+  task automatic read(input logic [4:0] address, output logic [15:0] value);
+    @(negedge clk);
+    csr_addr = address;
+    csr_we = 1'b0;
+    restart = 1'b0;
+    counter_step = '0;
+    repeat (2) @(negedge clk);
+    value = csr_rdata;
+  endtask
+
+  // Write address, and raise restart for one cycle at lag cycles after the clearing
+  // cycle. The port samples csr_we at the edge that ends the write's cycle, so the
+  // clearing cycle is the one after it.
+  task automatic write_with_restart(input logic [4:0] address, input int lag);
+    @(negedge clk);
+    csr_addr = address;
+    csr_we = 1'b1;
+    restart = (lag == -1);
+    for (int cycle = 0; cycle <= 2; cycle++) begin
+      @(negedge clk);
+      csr_we = 1'b0;
+      restart = (lag == cycle);
+    end
+    @(negedge clk);
+    restart = 1'b0;
+  endtask
+
+  task automatic set_sticky();
+    @(negedge clk);
+    restart = 1'b1;
+    @(negedge clk);
+    restart = 1'b0;
+  endtask
+
+  initial begin
+    logic [15:0] value;
+
+    // release the reset between edges
+    #(period_ns * 3.3);
+    rst_n = 1'b1;
+    idle(2);
+
+    $display("sticky: reset, restart and clear");
+    read(CSR_STATUS, value);
+    check("STATUS bit 0 after reset", value[0], 0);
+    set_sticky();
+    read(CSR_STATUS, value);
+    check("STATUS bit 0 after a restart", value[0], 1);
+    write_with_restart(CSR_STATUS, -2);
+    read(CSR_STATUS, value);
+    check("STATUS bit 0 after a clearing write", value[0], 0);
+
+    // sweep the restart across the clearing cycle
+    $display("sticky: restart swept across the clearing write");
+    write_with_restart(CSR_STATUS, -1);
+    read(CSR_STATUS, value);
+    check("STATUS bit 0 with the restart one cycle before the clear", value[0], 0);
+    write_with_restart(CSR_STATUS, 0);
+    read(CSR_STATUS, value);
+    check("STATUS bit 0 with the restart in the clearing cycle", value[0], 1);
+    write_with_restart(CSR_STATUS, -2);
+    read(CSR_STATUS, value);
+    check("STATUS bit 0 cleared again", value[0], 0);
+    write_with_restart(CSR_STATUS, 1);
+    read(CSR_STATUS, value);
+    check("STATUS bit 0 with the restart one cycle after the clear", value[0], 1);
+
+    // a restart in the clearing cycle of a set bit keeps it set
+    write_with_restart(CSR_STATUS, 0);
+    read(CSR_STATUS, value);
+    check("STATUS bit 0 set, with the restart in the clearing cycle", value[0], 1);
+
+    // clear another address with the bit set
+    $display("sticky: writes to other addresses");
+    set_sticky();
+    write_with_restart(CSR_CELLS_IN, -2);
+    write_with_restart(CSR_INGRESS_OCCUPANCY, -2);
+    read(CSR_STATUS, value);
+    check("STATUS bit 0 after writes to counter 0 and occupancy", value[0], 1);
+    write_with_restart(CSR_STATUS, -2);
+    read(CSR_STATUS, value);
+    check("STATUS bit 0 after the last clearing write", value[0], 0);
+
+    // check that a counter's clear still wins over an increment in the same cycle
+    $display("sticky: counter increment in the clearing cycle");
+    @(negedge clk);
+    counter_step[CSR_POINTER_RESTARTS] = 8'd3;
+    repeat (2) @(negedge clk);
+    counter_step[CSR_POINTER_RESTARTS] = 8'd0;
+    read(CSR_POINTER_RESTARTS, value);
+    check("POINTER_RESTARTS after two steps of 3", value, 6);
+    @(negedge clk);
+    csr_we = 1'b1;
+    counter_step[CSR_POINTER_RESTARTS] = 8'd3;
+    @(negedge clk);
+    csr_we = 1'b0;
+    @(negedge clk);
+    counter_step[CSR_POINTER_RESTARTS] = 8'd0;
+    read(CSR_POINTER_RESTARTS, value);
+    check("POINTER_RESTARTS with an increment in the clearing cycle", value, 0);
+
+    // saturate a counter with the largest step of a cycle, then clear it under a step
+    $display("sticky: counter saturated at 0xFFFF");
+    @(negedge clk);
+    csr_addr = CSR_XBAR_RECEIVED;
+    counter_step[CSR_XBAR_RECEIVED] = 8'd8;
+    repeat (8200) @(negedge clk);
+    counter_step[CSR_XBAR_RECEIVED] = 8'd0;
+    read(CSR_XBAR_RECEIVED, value);
+    check("XBAR_RECEIVED after 8,200 steps of 8", value, 'hFFFF);
+    @(negedge clk);
+    csr_we = 1'b1;
+    @(negedge clk);
+    csr_we = 1'b0;
+    counter_step[CSR_XBAR_RECEIVED] = 8'd8;
+    @(negedge clk);
+    counter_step[CSR_XBAR_RECEIVED] = 8'd0;
+    read(CSR_XBAR_RECEIVED, value);
+    check("XBAR_RECEIVED saturated, with an increment in the clearing cycle", value, 0);
+
+    idle(2);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/swap_clear_tb.sv b/tests/swap_clear_tb.sv
new file mode 100644
index 0000000..c73c9ce
--- /dev/null
+++ b/tests/swap_clear_tb.sv
@@ -0,0 +1,154 @@
+// Swap-miss count against its clearing write
+
+`timescale 1ns / 1ps
+
+module swap_clear_tb;
+
+  import switch_pkg::*;
+
+  localparam int FRAME_END = FRAME_CYCLES - 1;
+  localparam int REBUILD_END = 100;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  real period_ns = 8.68;
+
+  logic [2:0] slot_cycle = 3'd0;
+  logic [7:0] slot_index = 8'd0;
+  logic rebuild_finished = 1'b0;
+  logic swap_misses_clear = 1'b0;
+  logic [15:0] plan_entry;
+  logic [3:0] plan_status;
+  logic [15:0] swap_misses;
+
+  // cycle of the frame that the pins show, 0 to 2047
+  int position = 0;
+  int errors = 0;
+
+  switch_plan_store dut (
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .scan_en           (1'b0),
+    .slot_cycle        (slot_cycle),
+    .slot_index        (slot_index),
+    .entry_write       (1'b0),
+    .entry_slot        (8'd0),
+    .entry_data        (16'd0),
+    .rebuild_finished  (rebuild_finished),
+    .plan_entry        (plan_entry),
+    .plan_status       (plan_status),
+    .swap_misses       (swap_misses),
+    .swap_misses_clear (swap_misses_clear)
+  );
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever begin
+      #(period_ns / 2.0) clk = ~clk;
+    end
+  end
+
+  initial begin
+    #5ms;
+    $display("BENCH FAIL watchdog after 5 ms");
+    $finish;
+  end
+
+  task automatic check(input string what, input int seen, input int expected);
+    if (seen != expected) begin
+      errors++;
+      $display("BENCH FAIL %s: read %0d, expected %0d", what, seen, expected);
+    end else begin
+      $display("swap: %s reads %0d", what, seen);
+    end
+  endtask
+
+  // Step the slot timer at the falling edge, with the clearing write in the cycle at
+  // clear_at and the end of a rebuild in the cycle at finish_at, both cycles of the frame.
+  task automatic run(input int cycles, input int clear_at = -1, input int finish_at = -1);
+    repeat (cycles) begin
+      @(negedge clk);
+      position = (position + 1) % FRAME_CYCLES;
+      slot_cycle = 3'(position % SLOT_CYCLES);
+      slot_index = 8'(position / SLOT_CYCLES);
+      swap_misses_clear = (position == clear_at);
+      rebuild_finished = (position == finish_at);
+    end
+  endtask
+
+  // run on to cycle 0 of the next frame
+  task automatic finish_frame(input int clear_at = -1, input int finish_at = -1);
+    run(FRAME_CYCLES - position, clear_at, finish_at);
+  endtask
+
+  // Hold the frame's last cycle, which misses a swap in every cycle, with the clearing
+  // write in the last cycle when clear is set.
+  task automatic hold_frame_end(input int cycles, input logic clear = 1'b0);
+    run(FRAME_END - position);
+    repeat (cycles - 1) @(negedge clk);
+    swap_misses_clear = clear;
+    run(1);
+  endtask
+
+  initial begin
+    // release the reset between edges, at cycle 0 of frame 0
+    #(period_ns * 3.3);
+    rst_n = 1'b1;
+
+    $display("swap: misses counted and cleared");
+    check("SWAP_MISSES after reset", swap_misses, 0);
+    finish_frame();
+    check("SWAP_MISSES after a frame without a rebuild", swap_misses, 1);
+    finish_frame();
+    check("SWAP_MISSES after two frames", swap_misses, 2);
+    run(500, 300);
+    check("SWAP_MISSES cleared in mid-frame", swap_misses, 0);
+    finish_frame();
+    finish_frame();
+    check("SWAP_MISSES after two more frames", swap_misses, 2);
+
+    // sweep the clearing write across the frame boundary
+    $display("swap: clearing write swept across a missed frame boundary");
+    finish_frame(FRAME_END - 1);
+    check("SWAP_MISSES cleared one cycle before the frame boundary", swap_misses, 1);
+    finish_frame();
+    check("SWAP_MISSES after one more frame", swap_misses, 2);
+    finish_frame(FRAME_END);
+    check("SWAP_MISSES cleared at the frame boundary", swap_misses, 1);
+    finish_frame(0);
+    run(1);
+    check("SWAP_MISSES cleared one cycle after the frame boundary", swap_misses, 0);
+
+    // A frame whose rebuild finished swaps and is not counted.
+    $display("swap: clearing write at a swap");
+    finish_frame();
+    check("SWAP_MISSES after one more frame", swap_misses, 1);
+    check("PLAN_STATUS before a swap", plan_status, 'b0000);
+    finish_frame(FRAME_END, REBUILD_END);
+    check("SWAP_MISSES cleared at a frame boundary that swaps", swap_misses, 0);
+    check("PLAN_STATUS after a swap", plan_status, 'b0011);
+    finish_frame(-1, REBUILD_END);
+    check("SWAP_MISSES after a second swap", swap_misses, 0);
+    check("PLAN_STATUS after a second swap", plan_status, 'b0010);
+    finish_frame();
+    check("SWAP_MISSES after a frame without a rebuild", swap_misses, 1);
+
+    // saturate, then clear at a missed boundary
+    $display("swap: count saturated at 0xFFFF");
+    hold_frame_end('hFFFF + 1);
+    check("SWAP_MISSES after 65,537 misses", swap_misses, 'hFFFF);
+    hold_frame_end(1, 1'b1);
+    check("SWAP_MISSES saturated and cleared at a missed frame boundary", swap_misses, 1);
+    run(10, 5);
+    check("SWAP_MISSES cleared in mid-frame", swap_misses, 0);
+
+    run(2);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/test_model.py b/tests/test_model.py
index 40233c1..608c912 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -342,6 +342,73 @@ def test_injection_flips_one_copy_and_scrub_counts():
     assert registers.read(0x004) == 0
 
 
+def test_sticky_follows_restarts_and_clearing_writes():
+    registers = model.Registers()
+    registers.restart(1)
+    registers.restart(3)
+    assert registers.read(0x009) == 0b1010
+    assert registers.read(0x100 + 32 * 3 + 16) == 1
+    registers.write(0x100 + 32 * 3 + 16, 0)
+    assert registers.read(0x009) == 0b0010
+    registers.write(0x009, 0)
+    assert registers.read(0x009) == 0
+
+
+def saturated_registers():
+    registers = model.Registers()
+    registers.values[0x004] = model.COUNTER_MAX
+    registers.values[0x007] = model.COUNTER_MAX
+    return registers
+
+
+def flip_low_threshold(registers):
+    registers.write(0x005, 1 | (1 << 2) | (0 << 4) | (2 << 6))
+
+
+def test_scrub_outlives_a_clearing_write_in_its_cycle():
+    registers = saturated_registers()
+    flip_low_threshold(registers)
+    registers.cycle(write=(0x004, 0), scrub=True)
+    assert registers.read(0x004) == 1
+    registers.cycle(write=(0x004, 0))
+    assert registers.read(0x004) == 0
+
+
+def test_swap_miss_outlives_a_clearing_write_in_its_cycle():
+    registers = saturated_registers()
+    registers.cycle(write=(0x007, 0), swap_miss=True)
+    assert registers.read(0x007) == 1
+    registers.cycle(swap_miss=True)
+    assert registers.read(0x007) == 2
+    registers.cycle(write=(0x007, 0))
+    assert registers.read(0x007) == 0
+
+
+@pytest.mark.parametrize("address", [0x009, 0x100 + 32 * 2 + 16])
+def test_restart_outlives_a_clearing_write_in_its_cycle(address):
+    registers = model.Registers()
+    registers.cycle(write=(address, 0), restarts=[2])
+    assert registers.read(0x009) == 0b0100
+    registers.cycle(write=(address, 0))
+    assert registers.read(0x009) == 0
+
+
+def test_counter_clear_wins_over_an_increment_in_its_cycle():
+    registers = model.Registers()
+    registers.cycle(increments=[(1, "CELLS_IN", 5), (1, "MOD_SENT", 2)])
+    registers.cycle(write=(0x100 + 32 * 1 + 0, 0), increments=[(1, "CELLS_IN", 8), (1, "MOD_SENT", 1)])
+    assert registers.read(0x100 + 32 * 1 + 0) == 0
+    assert registers.read(0x100 + 32 * 1 + 15) == 3
+
+
+def test_critical_write_hides_a_scrub_of_its_register():
+    registers = model.Registers()
+    flip_low_threshold(registers)
+    registers.cycle(write=(0x002, 0x0041), scrub=True)
+    assert registers.read(0x002) == 0x0041
+    assert registers.read(0x004) == 0
+
+
 # directed cases
 
 def test_cases_are_generated_with_banner(tmp_path):
