diff --git a/rtl/regs.v b/rtl/regs.v
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -178,6 +178,7 @@ module regs (
     end
 
     // STATUS COUNTERS
+    wire stats_clear = ctrl_write && wdata[10];
     wire [1:0] error_increment = rx_errors + {1'b0, address_error};
     wire [15:0] rpl_drop_count;
     wire [15:0] rx_error_count;
@@ -188,6 +189,7 @@ module regs (
     regs_counter u_rpl_drops (
         .clk       (clk),
         .rst_n     (rst_n),
+        .clear     (stats_clear),
         .increment ({1'b0, rpl_drop}),
         .count     (rpl_drop_count)
     );
@@ -195,6 +197,7 @@ module regs (
     regs_counter u_rx_errors (
         .clk       (clk),
         .rst_n     (rst_n),
+        .clear     (stats_clear),
         .increment (error_increment),
         .count     (rx_error_count)
     );
@@ -202,6 +205,7 @@ module regs (
     regs_counter u_peak_timeouts (
         .clk       (clk),
         .rst_n     (rst_n),
+        .clear     (stats_clear),
         .increment ({1'b0, peak_timeout_event}),
         .count     (peak_timeout_count)
     );
@@ -209,6 +213,7 @@ module regs (
     regs_counter u_fixes (
         .clk       (clk),
         .rst_n     (rst_n),
+        .clear     (stats_clear),
         .increment ({1'b0, fix_sent}),
         .count     (fix_count)
     );
@@ -220,6 +225,7 @@ module regs (
         .smp_channel  (smp_channel),
         .res_valid    (res_valid),
         .ctl_sweeping (ctl_sweeping),
+        .clear        (stats_clear),
         .sweep_max    (sweep_max)
     );
 
diff --git a/rtl/regs_counter.v b/rtl/regs_counter.v
--- a/rtl/regs_counter.v
+++ b/rtl/regs_counter.v
@@ -2,15 +2,20 @@
 module regs_counter (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        clear,
     input  wire [1:0]  increment,
     output reg  [15:0] count
 );
 
     wire [16:0] sum = {1'b0, count} + {15'd0, increment};
 
+    // The cycle's increment is counted on top of a clear, so no event is lost. The clear selects
+    // last, because it comes from the receive parser across the core.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             count <= 16'd0;
+        end else if (clear) begin
+            count <= {14'd0, increment};
         end else if (sum[16]) begin
             count <= 16'hFFFF;
         end else begin
diff --git a/rtl/regs_sweep_monitor.v b/rtl/regs_sweep_monitor.v
--- a/rtl/regs_sweep_monitor.v
+++ b/rtl/regs_sweep_monitor.v
@@ -6,6 +6,7 @@ module regs_sweep_monitor (
     input  wire [1:0]  smp_channel,
     input  wire        res_valid,
     input  wire        ctl_sweeping,
+    input  wire        clear,
     output reg  [15:0] sweep_max
 );
 
@@ -45,11 +46,14 @@ module regs_sweep_monitor (
         end
     end
 
+    // A sweep that ends in the cycle of a clear becomes the new maximum.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sweep_max <= 16'd0;
-        end else if (done && result_time > sweep_max) begin
+        end else if (done && (clear || result_time > sweep_max)) begin
             sweep_max <= result_time;
+        end else if (clear) begin
+            sweep_max <= 16'd0;
         end
     end
 
