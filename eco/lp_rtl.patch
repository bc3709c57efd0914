Low-power spin RTL: the idle channel banks' write buses are held low outside write-back cycles, and the
loader's and the input link's copies load only when a transfer is on, so that synthesis can gate their clocks
(Gloxinia-DSRC specification, section Low-power spin of the compact derivative).

--- a/rtl/dsrc_cic.v
+++ b/rtl/dsrc_cic.v
@@ -261,7 +261,8 @@
     // Integrator banks, written once per word
     wire [95:0] bank_write;
 
-    assign bank_write = ctl_start ? 96'd0 : {integ1, integ2, integ3};
+    // Hold the write bus low outside write-back cycles, so that the idle banks' inputs do not follow the integrators
+    assign bank_write = (writeback & ~ctl_start) ? {integ1, integ2, integ3} : 96'd0;
 
     generate
         for (chan = 0; chan < 8; chan = chan + 1) begin : bank
--- a/rtl/dsrc_fir.v
+++ b/rtl/dsrc_fir.v
@@ -62,11 +62,14 @@
         end
     end
 
+    // Copy the loader's access only while it requests, since the copy is read only in a load sequence
     always @(posedge clock) begin
-        load_write   <= ld_write;
-        load_mem     <= ld_mem;
-        load_address <= ld_addr;
-        load_data    <= ld_wdata[15:0];
+        if (ld_req) begin
+            load_write   <= ld_write;
+            load_mem     <= ld_mem;
+            load_address <= ld_addr;
+            load_data    <= ld_wdata[15:0];
+        end
     end
 
     // Load sequence: issue, macro cycle, capture, acknowledge, then one
--- a/rtl/dsrc_input.v
+++ b/rtl/dsrc_input.v
@@ -45,9 +45,12 @@
         end
     end
 
+    // Register a word only when the link transfers one, since the word is read only behind link_take
     always @(posedge clock) begin
-        link_data <= in_data;
-        link_chan <= in_chan;
+        if (in_valid & in_ready) begin
+            link_data <= in_data;
+            link_chan <= in_chan;
+        end
     end
 
     // Frame order check
--- a/rtl/dsrc_resampler.v
+++ b/rtl/dsrc_resampler.v
@@ -101,11 +101,14 @@
         end
     end
 
+    // Copy the loader's access only while it requests, since the copy is read only in a load sequence
     always @(posedge clock) begin
-        load_write   <= ld_write;
-        load_mem     <= ld_mem;
-        load_address <= ld_addr;
-        load_data    <= ld_wdata;
+        if (ld_req) begin
+            load_write   <= ld_write;
+            load_mem     <= ld_mem;
+            load_address <= ld_addr;
+            load_data    <= ld_wdata;
+        end
     end
 
     // Load sequence as in the FIR: issue, macro cycle, capture, acknowledge, skip
--- a/rtl/dsrc_shaper.v
+++ b/rtl/dsrc_shaper.v
@@ -609,7 +609,8 @@
     wire [BANK_BITS-1:0] bank_write;
     wire [BANK_BITS-1:0] bank_state [0:7];
 
-    assign bank_write = ctl_start ? {BANK_BITS{1'b0}} : {~sign_copy[COPIES-1], state};
+    // Hold the write bus low outside write-back cycles, so that the idle banks' inputs do not follow the loop
+    assign bank_write = (writeback & ~ctl_start) ? {~sign_copy[COPIES-1], state} : {BANK_BITS{1'b0}};
     assign bank_read = bank_state[load_chan];
 
     generate
