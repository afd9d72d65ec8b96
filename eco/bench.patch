diff --git a/designs/dpd_branch.json b/designs/dpd_branch.json
index 3298fe6..4f92dba 100644
--- a/designs/dpd_branch.json
+++ b/designs/dpd_branch.json
@@ -72,7 +72,8 @@
       "+test=ahb_reset",
       "+test=fb_reset",
       "+test=busy_irq",
-      "+test=gaps"
+      "+test=gaps",
+      "+test=clip"
     ]
   },
   "macros": [
diff --git a/designs/dpd_top.json b/designs/dpd_top.json
index d8446c4..fb450f3 100644
--- a/designs/dpd_top.json
+++ b/designs/dpd_top.json
@@ -93,7 +93,8 @@
       "+test=ahb_reset",
       "+test=fb_reset",
       "+test=busy_irq",
-      "+test=gaps"
+      "+test=gaps",
+      "+test=clip"
     ]
   },
   "macros": [
diff --git a/tb/dpd_ref_pkg.sv b/tb/dpd_ref_pkg.sv
index d74e9ca..bcbd27b 100644
--- a/tb/dpd_ref_pkg.sv
+++ b/tb/dpd_ref_pkg.sv
@@ -353,8 +353,8 @@ package dpd_ref_pkg;
         acc_i += longint'(coef[0]) * d_i - longint'(coef[1]) * d_q;
         acc_q += longint'(coef[0]) * d_q + longint'(coef[1]) * d_i;
       end
-      y_i = int'(saturate((acc_i + 512) >>> 10, -32768, 32767));
-      y_q = int'(saturate((acc_q + 512) >>> 10, -32768, 32767));
+      y_i = int'(saturate((acc_i + 512) >>> 10, -32767, 32767));
+      y_q = int'(saturate((acc_q + 512) >>> 10, -32767, 32767));
       return known;
     endfunction
 
diff --git a/tb/dpd_tb.sv b/tb/dpd_tb.sv
index 8ae9a38..e3ab17a 100644
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -23,11 +23,13 @@ module dpd_tb;
   localparam logic [31:0] CORR_CYCLES = 32'h0044;
   localparam logic [31:0] FB_CTRL     = 32'h0048;
   localparam logic [31:0] FB0_STATUS  = 32'h004C;
+  localparam logic [31:0] REVISION    = 32'h0054;
   localparam logic [31:0] GAIN0       = 32'h0400;
   localparam logic [31:0] CAPTURE     = 32'h10000;
   localparam logic [31:0] CORRELATION = 32'h20000;
 
   localparam logic [31:0] ID_VALUE = {24'h4B4450, 8'(TAPS)};
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
   localparam int NEVER = 32'h7FFF_FFFF;
 
   // TRAFFIC MODES
@@ -36,6 +38,7 @@ module dpd_tb;
   localparam int FULL_SCALE = 2;
   localparam int CLUSTERED = 3;
   localparam int VECTORS = 4;
+  localparam int HELD = 5;
 
   // FEEDBACK SOURCES
   localparam int LOOP_INPUT = 0;
@@ -159,6 +162,7 @@ module dpd_tb;
   int traffic[2];
   int gap_percent[2];
   int traffic_hold;                     // antennas held invalid, one bit each
+  int held_sample[2][2];                // I and Q of HELD traffic
   bit marker_request;
   int marker_slot;
   int cluster_level[2][2];
@@ -196,6 +200,8 @@ module dpd_tb;
   bit expect_quiet;
   bit expect_clock;
   int expect_ready;
+  int pin_samples;
+  int pin_code_hits[4];                 // samples carrying 0x8000, per lane
 
   // lane records per slot (slot = I launch cycle - (LATENCY - 1))
   logic [15:0] record_i[4][RING];
@@ -284,6 +290,11 @@ module dpd_tb;
         sample_i = full_scale_sample();
         sample_q = full_scale_sample();
       end
+      HELD: begin
+        valid = 1;
+        sample_i = held_sample[ant][0];
+        sample_q = held_sample[ant][1];
+      end
       CLUSTERED: begin
         if (cluster_left[ant] == 0) begin
           cluster_left[ant] = $urandom_range(24, 4);
@@ -413,8 +424,18 @@ module dpd_tb;
       end
   endfunction
 
+  // Code 0x8000 must never reach a DAC, in reset, idle or invalid slots included. These samples are
+  // counted apart from the checks, so that they never make up a run's minimum, and only the first hit
+  // of a lane is printed, so that the lane checker's own reports stay in view.
   function automatic void check_pins(bit first_half);
     for (int lane = 0; lane < 4; lane++) begin
+      pin_samples++;
+      if (dac_data[lane] === 16'h8000) begin
+        if (pin_code_hits[lane] == 0) fail($sformatf("lane %0d carries 0x8000 in the %s half", lane,
+                                                     first_half ? "I" : "Q"));
+        else errors++;
+        pin_code_hits[lane]++;
+      end
       if (expect_quiet) begin
         checks++;
         if (tx_fclk[lane] !== 1'b0 || dac_data[lane] !== 16'd0 || dac_frame[lane] !== 1'b0)
@@ -1986,7 +2007,9 @@ module dpd_tb;
 
     // bus rules
     reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
-    reg_expect(32'h0054, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0054");
+    reg_expect(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION");
+    reg_write(REVISION, 32'hFFFF_FFFE);
+    reg_expect(REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after a write");
     reg_expect(32'h0500, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0500");
     reg_expect(32'h3FFFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0x3FFFC");
     reg_expect(32'hFFFC_0000, ID_VALUE, 32'hFFFF_FFFF, "ID with haddr[31:18] set");
@@ -2164,11 +2187,87 @@ module dpd_tb;
       check(frames[lane] > 150, $sformatf("lane %0d carried only %0d frame marks", lane, frames[lane]));
   endtask
 
+  // TAP SATURATION
+  // Every node that the coordinates can reach holds 2047 (1.999) on tap 0 and zero elsewhere, the gains
+  // are one and the shifts 31, so both coordinates stay 0 and every lane sends sat(2047 * d / 1024).
+  // A held input makes the peaking drive equal to it after four slots.
+  localparam int HOLD_SLOTS = 32;
+
+  task automatic hold_input(input int sample_i, input int sample_q, input int pin_i, input int pin_q,
+                            input string what);
+    int first;
+    int last;
+    string pins;
+    held_sample = '{'{sample_i, sample_q}, '{sample_i, sample_q}};
+    first = cycle + 8;
+    wait_cycles(8 + HOLD_SLOTS + LATENCY + 4);
+    last = (first + HOLD_SLOTS - 1) & (RING - 1);
+    pins = "";
+    for (int lane = 0; lane < 4; lane++)
+      pins = {pins, $sformatf(" %0d/%0d", $signed(record_i[lane][last]), $signed(record_q[lane][last]))};
+    $display("dpd_tb: %s, input I %0d Q %0d, last pins I/Q of lanes 0 to 3:%s", what, sample_i, sample_q, pins);
+
+    for (int lane = 0; lane < 4; lane++) begin
+      int matched;
+      matched = 0;
+      for (int slot = first; slot < first + HOLD_SLOTS; slot++) begin
+        int index;
+        index = slot & (RING - 1);
+        checks++;
+        if (record_slot[lane][index] == slot && record_i[lane][index] === 16'(pin_i) &&
+            record_q[lane][index] === 16'(pin_q))
+          matched++;
+      end
+      check(matched == HOLD_SLOTS, $sformatf("%s: input I %0d Q %0d, lane %0d sent I %0d Q %0d in %0d of %0d slots",
+                                             what, sample_i, sample_q, lane, pin_i, pin_q, matched, HOLD_SLOTS));
+    end
+  endtask
+
+  task automatic test_clip();
+    logic [71:0] word;
+    int gains[32];
+    power_on_reset();
+    min_checks = 2000;
+    expect_clock = 1;
+    expect_ready = 1;
+    for (int entry = 0; entry < 32; entry++) gains[entry] = 16384;
+    for (int ant = 0; ant < 2; ant++) begin
+      write_gains(ant, gains);
+      write_shift(ant, 31, 31, 31);
+    end
+    word = '0;
+    word[11:0] = 12'd2047;
+    for (int branch = 0; branch < 4; branch++)
+      for (int a = 0; a < 2; a++)
+        for (int b = 0; b < 2; b++) write_node(branch, a, b, word);
+    write_lane_enable(4'hF);
+    check_lanes_from_now();
+    commit_in_gap(3);
+    traffic = '{HELD, HELD};
+
+    // negative saturation, also from the clipped input code
+    hold_input(-32767, -32767, -32767, -32767, "full scale negative");
+    hold_input(-32768, -32768, -32767, -32767, "clipped input");
+
+    // 2047 * -16392 rounds to -32768 exactly, in range for release 1.x and saturated now.
+    hold_input(-16392, -16392, -32767, -32767, "rounded to -32768");
+    hold_input(-16391, -16391, -32766, -32766, "rounded to -32766");
+
+    // positive saturation and mixed signs
+    hold_input(32767, 32767, 32767, 32767, "full scale positive");
+    hold_input(-32767, 32767, -32767, 32767, "I negative, Q positive");
+    hold_input(32767, -16392, 32767, -32767, "I positive, Q rounded to -32768");
+    traffic = '{IDLE, IDLE};
+    wait_cycles(LATENCY + 8);
+  endtask
+
   // MAIN
   function automatic void finish_run();
     errors += u_ahb.protocol_errors;
     $display("dpd_tb: %0d checks, %0d failures; lane samples compared %0d %0d %0d %0d, unknown to the bench %0d",
              checks, errors, lane_checked[0], lane_checked[1], lane_checked[2], lane_checked[3], unknown_slots);
+    $display("dpd_tb: %0d DAC pin samples checked, carrying 0x8000 on lanes 0 to 3: %0d %0d %0d %0d", pin_samples,
+             pin_code_hits[0], pin_code_hits[1], pin_code_hits[2], pin_code_hits[3]);
     if (errors == 0 && checks < min_checks) fail($sformatf("only %0d checks ran, %0d required", checks, min_checks));
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -2196,6 +2295,9 @@ module dpd_tb;
     traffic = '{IDLE, IDLE};
     gap_percent = '{0, 0};
     traffic_hold = 0;
+    held_sample = '{'{0, 0}, '{0, 0}};
+    pin_samples = 0;
+    pin_code_hits = '{0, 0, 0, 0};
     marker_request = 0;
     marker_slot = -1;
     cluster_left = '{0, 0};
@@ -2273,6 +2375,7 @@ module dpd_tb;
       "fb_reset": test_fb_reset();
       "busy_irq": test_busy_irq();
       "gaps": test_gaps();
+      "clip": test_clip();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff --git a/tb/runs.txt b/tb/runs.txt
index 1bdc562..2e475bd 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,4 @@
 +test=fb_reset
 +test=busy_irq +hclk_ns=4.0125
 +test=gaps
++test=clip
