Revision D1 RTL: a start clears STATUS.overload and every OVERLOAD bit, and REVISION reads 0x02
(Gloxinia-DSRC specification, section Revision D1).

--- a/rtl/dsrc_loader.v
+++ b/rtl/dsrc_loader.v
@@ -216,12 +216,17 @@
     end
 
     // Sticky flags, a new event wins over a clear
+    // A start clears the overload flags as a clear through CLEAR bit 1 does.
+    wire overload_clear;
+
+    assign overload_clear = (take_clear & rc_memory[0]) | begin_start;
+
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
             rc_overload <= 1'b0;
         end else if (ev_overload) begin
             rc_overload <= 1'b1;
-        end else if (take_clear & rc_memory[0]) begin
+        end else if (overload_clear) begin
             rc_overload <= 1'b0;
         end
     end
@@ -231,7 +236,7 @@
     wire       channel_clear;
 
     assign channel_event = {8{ev_overload}} & (8'd1 << ev_channel);
-    assign channel_clear = take_clear & rc_memory[0];
+    assign channel_clear = overload_clear;
 
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
--- a/rtl/dsrc_ring.v
+++ b/rtl/dsrc_ring.v
@@ -42,7 +42,7 @@
     localparam [7:0] ADDRESS_TDATA7 = 8'h0F;
     localparam [7:0] ADDRESS_ID = 8'h10;
     localparam [7:0] ID_VALUE = 8'hD5;
-    localparam [7:0] REVISION_VALUE = 8'h01;
+    localparam [7:0] REVISION_VALUE = 8'h02;
 
     // Synchronise core levels
     wire acknowledge;
