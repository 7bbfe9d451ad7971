--- a/rtl/ceq_regfile.sv
+++ b/rtl/ceq_regfile.sv
@@ -49,7 +49,7 @@
   localparam logic [9:0] MARKER_ERRORS_ADDRESS = 10'h008;
 
   localparam logic [15:0] ID_CODE = 16'hCE01;
-  localparam logic [7:0] ID_VERSION = 8'd1;
+  localparam logic [7:0] ID_VERSION = 8'd2;
 
   // A reset row puts 1.0 on the tap of the group's own estimate.
   localparam logic [ROW_BITS-1:0] RESET_ROW = ROW_BITS'(1024) << ((TAPS - 2) * WEIGHT_BITS);
@@ -138,17 +138,27 @@
   assign staging_load = weight_write && !request_address[0];
 
   // interrupt sources, an event wins over its clear
+  // MARKER_ERROR is set by the first malformed RE of a transmission only.
   logic [1:0] irq_clear;
   logic [15:0] marker_errors;
+  logic marker_reported;
 
   assign irq_clear = write_irq_status ? request_data[1:0] : 2'b00;
 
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
       irq_status <= 2'b00;
       irq_enable <= 2'b00;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | {marker_error, transmission_done};
+      irq_status <= (irq_status & ~irq_clear) | {marker_error && !marker_reported, transmission_done};
       if (write_irq_enable) begin
         irq_enable <= request_data[1:0];
       end
