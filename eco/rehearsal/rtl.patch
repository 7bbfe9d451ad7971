--- a/rtl/ceq_regfile.sv
+++ b/rtl/ceq_regfile.sv
@@ -64,7 +64,7 @@
   localparam logic [9:0] MBIST_FAILURE_ADDRESS = 10'h00B;
 
   localparam logic [15:0] ID_CODE = 16'hCE01;
-  localparam logic [7:0] ID_VERSION = 8'd2;
+  localparam logic [7:0] ID_VERSION = 8'd3;
 
   // A reset row puts 1.0 on the tap of the group's own estimate.
   localparam logic [ROW_BITS-1:0] RESET_ROW = ROW_BITS'(1024) << ((TAPS - 2) * WEIGHT_BITS);
@@ -181,17 +181,27 @@
   end
 
   // interrupt sources, an event wins over its clear
+  // MARKER_ERROR is set by the first malformed RE of a transmission only.
   logic [2:0] irq_clear;
   logic [15:0] marker_errors;
+  logic marker_reported;
 
   assign irq_clear = write_irq_status ? request_data[2:0] : 3'b000;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      marker_reported <= 1'b0;
+    end else begin
+      marker_reported <= (marker_reported || marker_error) && !transmission_done;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       irq_status <= 3'b000;
       irq_enable <= 3'b000;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {test_finishing, marker_error, transmission_done};
+      irq_status <= (irq_status & ~irq_clear) | {test_finishing, marker_error && !marker_reported, transmission_done};
       if (write_irq_enable) begin
         irq_enable <= request_data[2:0];
       end
