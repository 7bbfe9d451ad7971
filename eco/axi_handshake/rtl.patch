diff --git a/rtl/ceq_axi_slave.sv b/rtl/ceq_axi_slave.sv
index 4e4884b..d62d3cb 100644
--- a/rtl/ceq_axi_slave.sv
+++ b/rtl/ceq_axi_slave.sv
@@ -73,19 +73,25 @@ module ceq_axi_slave (
       core_active <= core_reset_early_n && core_reset_n;
       irq <= |(irq_status & irq_enable);
 
+      // A transfer takes place only at an edge where ready and valid are both
+      // high. A master drops its valid before the handshake only as it enters
+      // its reset, which reaches this slave two edges later; the slave then
+      // drops its ready and takes nothing.
       if (s_axi_arready) begin
         s_axi_arready <= 1'b0;
-        request <= 1'b1;
+        request <= s_axi_arvalid;
       end else if (s_axi_awready) begin
         // Every register is written as a whole word, so a partial strobe is
         // refused here and never reaches the register file.
         s_axi_awready <= 1'b0;
         s_axi_wready <= 1'b0;
-        if (&s_axi_wstrb) begin
-          request <= 1'b1;
-        end else begin
-          s_axi_bvalid <= 1'b1;
-          s_axi_bresp <= SLVERR;
+        if (s_axi_awvalid && s_axi_wvalid) begin
+          if (&s_axi_wstrb) begin
+            request <= 1'b1;
+          end else begin
+            s_axi_bvalid <= 1'b1;
+            s_axi_bresp <= SLVERR;
+          end
         end
       end else if (request) begin
         // A core reset seen here wins over an acknowledge in the same cycle.
@@ -130,8 +136,9 @@ module ceq_axi_slave (
     .gated_clk (capture_clock)
   );
 
-  // The capture registers load at the handshake edge of either channel and
-  // are read only while the request is up, so they need no reset.
+  // The capture registers load at every edge where either channel's ready is
+  // high and are read only while a request raised at that edge is up, so
+  // they need no reset.
   always_ff @(posedge capture_clock) begin
     request_write <= s_axi_awready;
     request_address <= s_axi_awready ? s_axi_awaddr : s_axi_araddr;
diff --git a/rtl/ceq_regfile.sv b/rtl/ceq_regfile.sv
index 95da86e..d02db15 100644
--- a/rtl/ceq_regfile.sv
+++ b/rtl/ceq_regfile.sv
@@ -64,7 +64,7 @@ module ceq_regfile
   localparam logic [9:0] MBIST_FAILURE_ADDRESS = 10'h00B;
 
   localparam logic [15:0] ID_CODE = 16'hCE01;
-  localparam logic [7:0] ID_VERSION = 8'd2;
+  localparam logic [7:0] ID_VERSION = 8'd3;
 
   // A reset row puts 1.0 on the tap of the group's own estimate.
   localparam logic [ROW_BITS-1:0] RESET_ROW = ROW_BITS'(1024) << ((TAPS - 2) * WEIGHT_BITS);
diff --git a/tb/ceq_tb.sv b/tb/ceq_tb.sv
index c24cb38..f1708c5 100644
--- a/tb/ceq_tb.sv
+++ b/tb/ceq_tb.sv
@@ -34,7 +34,7 @@ module `CEQ_BENCH_TOP;
   localparam int WEIGHT_ROWS = 15;
   localparam logic [15:0] ID_CODE = 16'hCE01;
   localparam logic [31:0] ID_MASK = 32'hFFFF_FF00;
-  localparam int ID_VERSION = 2;
+  localparam int ID_VERSION = 3;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -69,6 +69,11 @@ module `CEQ_BENCH_TOP;
   localparam int MID_TRAFFIC_RESETS = 10;
   localparam int AXI_RESETS = 9;
 
+  // Accesses withdrawn by the AXI reset
+  localparam logic [31:0] WITHDRAWN_GROUPS = 32'h0000_001A;
+  localparam int WITHDRAWN_ROW = 13;
+  localparam int WITHDRAWN_QUIET_EDGES = 8;
+
   // Owners of the AXI master
   localparam int PLAYER = 1;
   localparam int BENCH = 2;
@@ -304,6 +309,7 @@ module `CEQ_BENCH_TOP;
   int slowest_axi_accept = 0;
   int slowest_in_ready = 0;
   int offered_after_axi_reset = 0;
+  int withdrawn_writes = 0;
   int core_resets = 0;
   int res_taken = 0;
   int group_closes = 0;
@@ -2423,6 +2429,165 @@ module `CEQ_BENCH_TOP;
     end
   endtask
 
+  // Access offered on a quiet block from a clk_axi edge. At edge A, the
+  // first at which the slave's ready is seen high, the AXI reset is set to
+  // fall in the first or the second clk_core cycle before edge B. As it
+  // falls the master drops its valids and its lines take another address
+  // and data. Edge B then has ready high and valid low, so no transfer takes
+  // place, and no response may follow the reset.
+  task automatic withdraw_access(input bit write, input bit late, input logic [11:0] line_address,
+                                 input logic [31:0] line_data);
+    int waited;
+    bit raised;
+    bit quiet;
+
+    axi_sync();
+    if (write) begin
+      s_axi_awaddr_next = NEXT_GROUPS_ADDRESS;
+      s_axi_wdata_next = WITHDRAWN_GROUPS;
+      s_axi_wstrb_next = 4'hF;
+      s_axi_awvalid_next = 1'b1;
+      s_axi_wvalid_next = 1'b1;
+      s_axi_bready_next = 1'b1;
+    end else begin
+      s_axi_araddr_next = ID_ADDRESS;
+      s_axi_arvalid_next = 1'b1;
+      s_axi_rready_next = 1'b1;
+    end
+
+    // Edge A
+    waited = 0;
+    do begin
+      @(posedge clk_axi);
+      #(period_ns * 0.05);
+      raised = write ? (s_axi_awready && s_axi_wready) : s_axi_arready;
+      waited++;
+    end while (!raised && waited <= READY_CYCLES);
+    if (!raised) begin
+      fail($sformatf("%s offered on a quiet block not readied within %0d clk_axi cycles", write ? "NEXT_GROUPS write" : "ID read", READY_CYCLES));
+      axi_idle_outputs();
+      return;
+    end
+
+    fork
+      begin
+        if (late) @(posedge clk_core);
+        drive_reset_pins(1'b0, 1'b1, 2 * AXI_RESET_CYCLES);
+      end
+      begin
+        wait (rst_axi_n == 1'b0);
+        axi_idle_outputs();
+        s_axi_awaddr_next = line_address;
+        s_axi_araddr_next = line_address;
+        s_axi_wdata_next = line_data;
+        s_axi_wstrb_next = 4'hF;
+
+        // A late fall may come after the last falling clk_core edge before
+        // edge B, so the ports take the lines at once.
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+        s_axi_arvalid = 1'b0;
+        s_axi_bready = 1'b0;
+        s_axi_rready = 1'b0;
+        s_axi_awaddr = line_address;
+        s_axi_araddr = line_address;
+        s_axi_wdata = line_data;
+        s_axi_wstrb = 4'hF;
+
+        // Edge B
+        @(posedge clk_axi);
+        if (write ? !(s_axi_awready && s_axi_wready) : !s_axi_arready) begin
+          fail($sformatf("ready raised for the %s fell before the next clk_axi edge, so its withdrawal went untested", write ? "NEXT_GROUPS write" : "ID read"));
+        end
+      end
+    join
+
+    quiet = 1'b1;
+    repeat (WITHDRAWN_QUIET_EDGES) begin
+      @(posedge clk_axi);
+      if (quiet && (s_axi_bvalid || s_axi_rvalid)) begin
+        fail($sformatf("%s response after the AXI reset withdrew the %s", s_axi_bvalid ? "write" : "read", write ? "NEXT_GROUPS write" : "ID read"));
+        quiet = 1'b0;
+      end
+    end
+  endtask
+
+  task automatic withdrawn_read(input logic [11:0] address, output logic [31:0] data);
+    logic [1:0] response;
+    bit completed;
+    axi_read(address, data, response, completed);
+    if (!completed || response != OKAY) fail($sformatf("read of %s after a withdrawn access answered %0d", register_name(address), response));
+  endtask
+
+  task automatic withdrawn_write(input logic [11:0] address, input logic [31:0] data);
+    logic [1:0] response;
+    bit completed;
+    axi_write(address, data, 4'hF, response, completed);
+    if (!completed || response != OKAY) fail($sformatf("write of %h to %s after a withdrawn access answered %0d", data, register_name(address), response));
+  endtask
+
+  // Offered NEXT_GROUPS write, never performed
+  task automatic check_withdrawn_groups(input logic [31:0] old_groups);
+    logic [31:0] data;
+    withdrawn_writes++;
+    withdrawn_read(NEXT_GROUPS_ADDRESS, data);
+    if (data == old_groups) return;
+    fail($sformatf("NEXT_GROUPS reads %h after the AXI reset withdrew its write of %h, was %h", data, WITHDRAWN_GROUPS, old_groups));
+    withdrawn_write(NEXT_GROUPS_ADDRESS, old_groups);
+  endtask
+
+  // Withdrawn read and writes, the reset falling early and late
+  task automatic withdrawn_accesses();
+    logic [31:0] data;
+    logic [31:0] enable;
+    logic [31:0] groups;
+    logic [31:0] weight_low;
+    logic [31:0] weight_high;
+    logic [31:0] low_after;
+    logic [31:0] high_after;
+    logic [31:0] line_data;
+    logic [11:0] row_address;
+
+    wait_idle(epoch);
+    axi_acquire(BENCH);
+    row_address = WEIGHT_ADDRESS + 12'(8 * WITHDRAWN_ROW);
+    for (int late = 0; late < 2; late++) begin
+      withdraw_access(1'b0, late != 0, STATUS_ADDRESS, '0);
+      withdrawn_read(ID_ADDRESS, data);
+      if ((data & ID_MASK) != id_value) fail($sformatf("ID reads %h after the AXI reset withdrew a read of it", data));
+
+      // IRQ_ENABLE on the lines
+      withdrawn_read(IRQ_ENABLE_ADDRESS, enable);
+      withdrawn_read(NEXT_GROUPS_ADDRESS, groups);
+      line_data = enable ^ 32'h1;
+      withdraw_access(1'b1, late != 0, IRQ_ENABLE_ADDRESS, line_data);
+      withdrawn_read(IRQ_ENABLE_ADDRESS, data);
+      if (data != enable) begin
+        fail($sformatf("IRQ_ENABLE reads %h, was %h, after the AXI reset withdrew a write while the lines carried %h for it", data, enable, line_data));
+        withdrawn_write(IRQ_ENABLE_ADDRESS, enable);
+      end
+      check_withdrawn_groups(groups);
+
+      // WEIGHT_HI(13) on the lines
+      withdrawn_read(row_address, weight_low);
+      withdrawn_read(row_address + 12'd4, weight_high);
+      line_data = random_word();
+      if (line_data[11:0] == weight_high[11:0]) line_data[11:0] = ~weight_high[11:0];
+      withdraw_access(1'b1, late != 0, row_address + 12'd4, line_data);
+      withdrawn_read(row_address, low_after);
+      withdrawn_read(row_address + 12'd4, high_after);
+      if (low_after != weight_low || high_after != weight_high) begin
+        fail($sformatf("weight row %0d reads %h %h, was %h %h, after the AXI reset withdrew a write while the lines carried %h for WEIGHT_HI(%0d)",
+                       WITHDRAWN_ROW, low_after, high_after, weight_low, weight_high, line_data, WITHDRAWN_ROW));
+        withdrawn_write(row_address, weight_low);
+        withdrawn_write(row_address + 12'd4, weight_high);
+      end
+      check_withdrawn_groups(groups);
+    end
+    axi_release();
+    $display("writes withdrawn by the AXI reset before their handshake: %0d", withdrawn_writes);
+  endtask
+
   task automatic run_reset_axi();
     string name;
     name = (case_name == "") ? "hop" : case_name;
@@ -2433,6 +2598,7 @@ module `CEQ_BENCH_TOP;
     join
     if (offered_after_axi_reset == 0) fail("no AXI reset ended with an RE offered");
     $display("AXI resets with an RE offered at release: %0d of %0d", offered_after_axi_reset, AXI_RESETS);
+    withdrawn_accesses();
   endtask
 
   // Length of one access in clk_core cycles, block quiet
