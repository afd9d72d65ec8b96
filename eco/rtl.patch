diff --git a/rtl/branch/dpd_round.sv b/rtl/branch/dpd_round.sv
index b49c546..58dee82 100644
--- a/rtl/branch/dpd_round.sv
+++ b/rtl/branch/dpd_round.sv
@@ -15,8 +15,8 @@ module dpd_round (
       result <= '0;
     end else if (rounded > 20'sd32767) begin
       result <= 16'sd32767;
-    end else if (rounded < -20'sd32768) begin
-      result <= -16'sd32768;
+    end else if (rounded < -20'sd32767) begin
+      result <= -16'sd32767;
     end else begin
       result <= rounded[15:0];
     end
diff --git a/rtl/top/dpd_control.sv b/rtl/top/dpd_control.sv
index c59fd87..d624049 100644
--- a/rtl/top/dpd_control.sv
+++ b/rtl/top/dpd_control.sv
@@ -53,6 +53,7 @@ module dpd_control
 );
 
   localparam logic [23:0] IDENTITY = 24'h4B4450;
+  localparam logic [7:0]  REVISION = 8'd1;
   localparam logic [1:0]  MEMORY_LATENCY = 2'd2;
 
   // Word offsets of the registers
@@ -75,6 +76,7 @@ module dpd_control
   localparam logic [5:0] REG_FB_CTRL = 6'h12;
   localparam logic [5:0] REG_FB0_STATUS = 6'h13;
   localparam logic [5:0] REG_FB1_STATUS = 6'h14;
+  localparam logic [5:0] REG_REVISION = 6'h15;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -243,6 +245,7 @@ module dpd_control
         REG_FB_CTRL: register_value = {30'd0, receiver_reset};
         REG_FB0_STATUS: register_value = {3'd0, jump0, running0, 3'd0, fill0, slip_count0};
         REG_FB1_STATUS: register_value = {3'd0, jump1, running1, 3'd0, fill1, slip_count1};
+        REG_REVISION: register_value = {24'd0, REVISION};
         default: begin
           for (int tap = 0; tap < TAPS; tap++) begin
             if (register_index == REG_TAB_DATA0 + 6'(tap)) begin
